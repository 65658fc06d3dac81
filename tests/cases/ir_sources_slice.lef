VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO stlf_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 130.336 BY 82.208 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT 1.080 3.080 129.222 3.680 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT 1.080 3.848 129.222 4.448 ;
    END
  END VSS
END stlf_slice
END LIBRARY
