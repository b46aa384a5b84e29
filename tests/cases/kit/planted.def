# ============================================================================
# planted.def
# Placed strip with a placeholder macro master
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN planted_strip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 800000 300000 ) ;
COMPONENTS 1 ;
    - u_macro @MACRO@ + FIXED ( 20000 20000 ) N ;
END COMPONENTS
END DESIGN
