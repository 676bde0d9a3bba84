VERSION 5.8 ;
BUSBITCHARS "[]" ;

MACRO test_ram
  CLASS BLOCK ;
  SIZE 12.000 BY 43.740 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
  END clk
END test_ram

END LIBRARY
