VERSION 5.8 ;
MACRO cie_partition
  CLASS BLOCK ;
  SIZE 1388.64 BY 1069.74 ;
END cie_partition
END LIBRARY
