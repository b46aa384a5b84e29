# ============================================================================
# cie_partition.func.sdc
# Partition constraints, functional mode
# ============================================================================

set sdc_mode func
source [file join [file dirname [info script]] cie_partition.sdc]
