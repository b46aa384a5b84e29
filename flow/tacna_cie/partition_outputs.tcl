# ============================================================================
# partition_outputs.tcl
# A buffer at each partition output that the top carries to an output port
# ============================================================================

# A scan chain that ends in a partition leaves it at a west pin and runs
# through buffers across the column and a channel to the scan pins. Repair
# put that net's first load up to 200 um from the partition's pin, and on
# such a net the view writer's timer takes the load as one capacitance
# where sta takes an effective one: 0.035 against 0.024 pF at
# u_partition_1/scan_out[1], which moved scan_out[3] in the top's view
# 0.072 ns against the netlist (run back_top_49). Each such pin now drives
# one buffer beside it, which repair may not move or take out.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_cell sg13g2_buf_4

# The top's output ports that a net reaches through buffers and inverters.
proc reaches_output_port {net} {
  set seen [dict create]
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        return 1
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal] || ![regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return 0
}

set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cie_partition"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" ||
        ![reaches_output_port $net]} {
      continue
    }
    set loads {}
    foreach load [$net getITerms] {
      if {![$load isOutputSignal]} {
        lappend loads [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      }
    }
    # Beside the pin, outside the partition's keep-out.
    lassign [$iterm getAvgXY] found x y
    set box [$inst getBBox]
    set side [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
    set location [list [expr {($x + $side * 25 * $dbu) / double($dbu)}] [expr {double($y) / $dbu}]]
    set name [get_full_name [insert_buffer -buffer_cell $buffer_cell -load_pins $loads -location $location \
      -buffer_name partition_output -net_name partition_output]]
    [$block findInst $name] setDoNotTouch 1
    $net setDoNotTouch 1
    incr count
  }
}
utl::info FLW 962 "Partition outputs to output ports: $count buffers beside the pins."
