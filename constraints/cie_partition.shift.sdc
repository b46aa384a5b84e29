# ============================================================================
# cie_partition.shift.sdc
# Partition constraints, scan shift mode
# ============================================================================

set sdc_mode shift
source [file join [file dirname [info script]] cie_partition.sdc]
