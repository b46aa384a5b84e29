# ============================================================================
# supply.tcl
# Supply nets of cells and SRAMs
# ============================================================================

# The SRAMs' array supply runs on VDD with the periphery.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# An SRAM's supply pins stand upright on Metal4, and its array supply covers
# only the part away from the pin edge. Metal5 straps at the given pitch
# (um) cross both parts of every pin in either orientation and reach the
# TopMetal1 straps above.
proc sram_grid {name master pitch} {
  define_pdn_grid -name $name -macro -cells $master -voltage_domains CORE -halo {0 0 0 0} -grid_over_boundary
  add_pdn_stripe -grid $name -layer Metal5 -width 2.0 -spacing 2.0 -pitch $pitch -offset [expr {$pitch / 5.0}]
  add_pdn_connect -grid $name -layers {Metal4 Metal5}
  add_pdn_connect -grid $name -layers {Metal5 TopMetal1}
}
