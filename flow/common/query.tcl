# ============================================================================
# query.tcl
# Instance lookup by master and hierarchical path
# ============================================================================

# Flat netlists keep the hierarchy in escaped names (a\/b) or with a dot
# separator, so both are brought to a/b before matching.
proc plain_path {inst} {
  set name [string map {\\ {}} [$inst getName]]
  regsub -all {\.} $name / name
  return $name
}

# Instances of the given master whose paths end in the given path.
proc find_instances {master_name path} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set name [plain_path $inst]
    if {$name eq $path || [string match "*/$path" $name]} {
      lappend found $inst
    }
  }
  return $found
}

proc find_instance {master_name path} {
  set found [find_instances $master_name $path]
  if {[llength $found] != 1} {
    utl::error FLW 940 "Expected one $master_name at $path, found [llength $found]."
  }
  return [lindex $found 0]
}
