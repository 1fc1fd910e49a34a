VERSION 5.8 ;
MACRO bad_view
  CLASS BLOCK ;
  SIZE 10 BY 8.64 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
  END clk
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
  END a
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
  END VSS
END bad_view
END LIBRARY
