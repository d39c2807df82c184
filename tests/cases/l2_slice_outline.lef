# Slice outline for the check cases
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO l2_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 176.000 BY 132.000 ;
END l2_slice
END LIBRARY
