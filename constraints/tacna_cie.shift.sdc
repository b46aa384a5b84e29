# ============================================================================
# tacna_cie.shift.sdc
# Top-level constraints, scan shift mode
# ============================================================================

set sdc_mode shift
source [file join [file dirname [info script]] tacna_cie.sdc]
