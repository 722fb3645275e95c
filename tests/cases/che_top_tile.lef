VERSION 5.8 ;
MACRO che_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 75.006 BY 75.060 ;
END che_tile
END LIBRARY
