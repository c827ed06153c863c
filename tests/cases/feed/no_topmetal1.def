# the block's outline and supply straps with the TopMetal1 straps left out
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN capon ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5328480 1217160 ) ;
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 3840 11340 ) ( 5324640 11340 )
      NEW TopMetal2 2200 + SHAPE STRIPE ( 3840 55180 ) ( 5324640 55180 )
      NEW TopMetal2 2200 + SHAPE STRIPE ( 3840 130780 ) ( 5324640 130780 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 3840 7560 ) ( 5324640 7560 )
      NEW TopMetal2 2200 + SHAPE STRIPE ( 3840 17380 ) ( 5324640 17380 )
      NEW TopMetal2 2200 + SHAPE STRIPE ( 3840 92980 ) ( 5324640 92980 ) ;
END SPECIALNETS
END DESIGN
