VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stlf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 449280 299520 ) ;
COMPONENTS 4 ;
    - u_slice0 stlf_slice + FIXED ( 6144 215808 ) N ;
    - u_slice1 stlf_slice + FIXED ( 6144 122880 ) N ;
    - u_slice2 stlf_slice + FIXED ( 148224 66048 ) N ;
    - u_slice3 stlf_slice + FIXED ( 288000 66048 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 16880 1071 ) ( 16880 298359 ) ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 19680 1071 ) ( 19680 298359 ) ;
END SPECIALNETS
END DESIGN
