# Register pins that metal revision 1 joined, with the spliced scan link
spare_band_c0_r01_sdfrbp_0/D
spare_band_c0_r01_sdfrbp_0/SCD
u_slot\/ev_missed$_DFF_PP0_/D
parameter_address\[0\]$_DFF_P_/SCD
