# ============================================================================
# spares_used.txt
# Spare cells that metal revision 1 puts to use
# ============================================================================
# level         instance                      function

cie_partition   spare_band_c0_r01_sdfrbp_0    register u_slot overflow, in scan chain 0 between u_slot/ev_missed and parameter_address[0]
cie_partition   spare_band_c0_r01_buf_0       scan enable of the overflow register and u_slot/port_marker, from scan_en_tree_0_17
cie_partition   spare_band_c0_r01_inv_0       !(pending == 7 and a marker)
cie_partition   spare_band_c0_r01_nand2_0     overflow_seen = overflow | (pending == 7 and a marker)
cie_partition   spare_band_c0_r01_a21oi_0     next overflow = overflow_seen & !(start or a sample takes the count)
cie_partition   spare_band_c0_r01_nand2_1     !(overflow_seen & (start or a sample takes the count))
cie_partition   spare_band_c0_r01_nor2_0      next ev_missed = overflow_seen & count taken & !start

tacna_cie       spare_west_c1_r09_nor2_0      !(accept | !running)
tacna_cie       spare_west_c1_r09_inv_0       accept | !running, input A of the drop register's driver
