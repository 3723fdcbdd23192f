# two straps 3 um apart along 300 um, which check_tm2_spacing.py must reject
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tm2_spacing_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 50000 100000 ) ( 350000 100000 )
      NEW TopMetal2 10000 + SHAPE STRIPE ( 50000 200000 ) ( 350000 200000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 50000 113000 ) ( 350000 113000 )
      NEW TopMetal2 10000 + SHAPE STRIPE ( 50000 220000 ) ( 350000 220000 ) ;
END SPECIALNETS
END DESIGN
