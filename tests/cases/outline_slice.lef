VERSION 5.8 ;
MACRO qm_slice
  CLASS BLOCK ;
  SIZE 100.008 BY 150.12 ;
END qm_slice
END LIBRARY
