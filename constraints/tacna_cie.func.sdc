# ============================================================================
# tacna_cie.func.sdc
# Top-level constraints, functional mode
# ============================================================================

set sdc_mode func
source [file join [file dirname [info script]] tacna_cie.sdc]
