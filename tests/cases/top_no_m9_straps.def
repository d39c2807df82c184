VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l2_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 752868 382320 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 2700 0 ) ( 2700 382320 )
      NEW M8 1600 + SHAPE STRIPE ( 0 5000 ) ( 752868 5000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M7 544 + SHAPE STRIPE ( 8100 0 ) ( 8100 382320 )
      NEW M8 1600 + SHAPE STRIPE ( 0 15000 ) ( 752868 15000 ) ;
END SPECIALNETS
END DESIGN
