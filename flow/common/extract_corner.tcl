# ============================================================================
# extract_corner.tcl
# Parasitics of a routed level at one corner
# ============================================================================

# Inputs from the environment: LEF_FILES, DEF_FILE, RULES_FILE, CORNER
# (slow, typ or fast) and SPEF_FILE.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# ----------------------------------------------------------------------------
# Corner factors
# ----------------------------------------------------------------------------
# The flow's rules hold the nominal model alone. Sign-off times its slow and
# fast corners with the capacitance 12% above and below nominal, and the
# resistance takes the same factor here, inside the 17% spread of wire
# resistance between the kit's minimum and maximum rule sets.
set corner_factors {
  slow  1.12
  typ   1.00
  fast  0.88
}
set corner $::env(CORNER)
if {![dict exists $corner_factors $corner]} {
  error "extract_corner: corner '$corner' is none of [dict keys $corner_factors]"
}
set factor [dict get $corner_factors $corner]

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RULES_FILE)
adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor

# Every routed signal net must come out with a network, or the timer would
# take it as ideal without a word.
set missing {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  if {![llength [$net getRSegs]]} {
    lappend missing [$net getName]
  }
}
if {[llength $missing]} {
  error "extract_corner: [llength $missing] routed nets without parasitics, such as [lrange $missing 0 4]"
}

write_spef $::env(SPEF_FILE)
