# Release 1.3's final layouts and netlists, which the edit starts from
1dbf4c25019658dd68ffc96230b3faba  cie_partition/6_final.def
70d4c930232f069b99a5f4d06114636a  cie_partition/6_final.v
d9bc20da4baf6e7c2f3d615fb10070a5  tacna_cie/6_final.def
39758606f106882b59b20dd403308d6e  tacna_cie/6_final.v
