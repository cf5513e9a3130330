VERSION 5.7 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO RM_IHPSG13_1P_512x64_c2_bm_bist
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 784.48 BY 191.38 ;
  SYMMETRY X Y R90 ;
END RM_IHPSG13_1P_512x64_c2_bm_bist

END LIBRARY
