# ============================================================================
# eco.tcl
# Scripted change on a routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE)/6_final.odb
read_sdc $::env(ECO_BASE)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set base_faults [check_wiring]
set ::eco_nets {}
set ::eco_cells {}

# ----------------------------------------------------------------------------
# Edit helpers
# ----------------------------------------------------------------------------
# Ties, spares and the scan enable tree are dont_touch, and odb refuses to
# rewire such a cell or net, so the hold is lifted for the one connection
# and put back after it.

proc eco_touch {net} {
  if {$net ne "NULL" && [lsearch -exact $::eco_nets $net] < 0} {
    lappend ::eco_nets $net
  }
}

proc eco_find_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  return $inst
}

proc eco_find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name"
  }
  return $net
}

proc eco_release {inst net} {
  set held [list [$inst isDoNotTouch] [expr {$net ne "NULL" && [$net isDoNotTouch]}]]
  $inst setDoNotTouch 0
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
  }
  return $held
}

proc eco_restore {inst net held} {
  $inst setDoNotTouch [lindex $held 0]
  if {$net ne "NULL"} {
    $net setDoNotTouch [lindex $held 1]
  }
}

# Moves pin PIN of instance INST onto net NET (a name), or leaves it open
# where NET is empty.
proc eco_connect {inst_name pin net_name} {
  set inst [eco_find_instance $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: no pin $inst_name/$pin"
  }
  set old [$iterm getNet]
  set new [expr {$net_name eq "" ? "NULL" : [eco_find_net $net_name]}]
  eco_touch $old
  eco_touch $new
  set held_old [eco_release $inst $old]
  set held_new [eco_release $inst $new]
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  if {$new ne "NULL"} {
    $iterm connect $new
  }
  eco_restore $inst $new $held_new
  eco_restore $inst $old $held_old
  puts "ECO: $inst_name/$pin from [expr {$old eq "NULL" ? "open" : [$old getName]}] to\
    [expr {$new eq "NULL" ? "open" : [$new getName]}]"
}

proc eco_create_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "ECO: net $name exists"
  }
  eco_touch $net
  return $net
}

# Moves REVISION bit BIT from its low tie to its high tie. The low tie takes
# over the high tie's open net, so that each tie keeps a net of its own as
# synthesis leaves them.
proc eco_revision_bit_high {bit} {
  set bit_net  "u_registers\\/revision\\\[$bit\\\]"
  set high     "u_registers\\/u_revision\\/g_bit\\\[$bit\\\].u_high"
  set low      "u_registers\\/u_revision\\/g_bit\\\[$bit\\\].u_low"
  set open_net [[[eco_find_instance $high] findITerm L_HI] getNet]
  set driven   [[[eco_find_instance $low] findITerm L_LO] getNet]
  if {$driven eq "NULL" || [$driven getName] ne [[eco_find_net $bit_net] getName]} {
    error "ECO: REVISION bit $bit is not on its low tie"
  }
  eco_connect $low  L_LO ""
  eco_connect $high L_HI $bit_net
  eco_connect $low  L_LO [$open_net getName]
}

# Returns the spare cell of MASTER nearest to instance NEAR, measured along x
# plus y between origins, whose outputs are all open, and its distance in um.
proc eco_nearest_spare {near master} {
  set block [ord::get_db_block]
  set origin [[eco_find_instance $near] getLocation]
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} {
      continue
    }
    set open 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set open 0
      }
    }
    if {!$open} {
      continue
    }
    set location [$inst getLocation]
    set distance [expr {abs([lindex $location 0] - [lindex $origin 0]) + abs([lindex $location 1] - [lindex $origin 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best [$inst getName]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "ECO: no unused spare $master"
  }
  return [list $best [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# ----------------------------------------------------------------------------
# Routing set-up
# ----------------------------------------------------------------------------
# The level's layers and capacities, without its global-route hook, whose
# diodes are already in the database.
source $::env(FASTROUTE_TCL)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------
global_route -start_incremental
source $::env(ECO_EDIT)

set cells_before [llength [$block getInsts]]
foreach net $::eco_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength $::eco_nets] nets unrouted: [lmap net $::eco_nets {$net getName}]"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Antennas are cured by metal bridges alone, so that the router adds no
# diode to a change that is meant to be metal-only.
global_route -end_incremental
detailed_route {*}$::env(DETAILED_ROUTE_ARGS) -bridge_antennas

# ----------------------------------------------------------------------------
# Fill and checks
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
# Rings of wire that the base layout already holds are no opens, so only
# new faults stop the change.
set faults [check_wiring]
if {$faults > $base_faults} {
  error "ECO: $faults wiring faults, $base_faults before the change"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
puts "ECO: cells [llength [$block getInsts]], [expr {[llength [$block getInsts]] - $cells_before}] of them fill added"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_BASE)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(ECO_BASE)/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc
