# u_partition_1 moved 50 um south, onto u_partition_0.
# expect: FAIL overlap: u_partition_0 on u_partition_1
VERSION 5.8 ;
DESIGN tacna_cie ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2056800 4407480 ) ;
COMPONENTS 5 ;
- u_partition_0 cie_partition + FIXED ( 543840 3780 ) N ;
- u_partition_1 cie_partition + FIXED ( 543840 1063520 ) N ;
- u_partition_2 cie_partition + FIXED ( 543840 2223260 ) N ;
- u_partition_3 cie_partition + FIXED ( 543840 3333000 ) N ;
- u_navbits/u_memory/u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 112200 2044480 ) N ;
END COMPONENTS
END DESIGN
