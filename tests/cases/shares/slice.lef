VERSION 5.8 ;
MACRO dwc_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20.000 BY 10.000 ;
END dwc_slice
END LIBRARY
