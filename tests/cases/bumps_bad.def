# Bump bad case: the die of the placed top and the M9 straps under its
# bumps, as placed (2 um wide, 2.151 um to 315.369 um)
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hase_gbx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 159894 317520 ) ;

SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M9 2000 + SHAPE STRIPE ( 3000 2151 ) ( 3000 315369 )
      NEW M9 2000 + SHAPE STRIPE ( 51000 2151 ) ( 51000 315369 )
      NEW M9 2000 + SHAPE STRIPE ( 99000 2151 ) ( 99000 315369 )
      NEW M9 2000 + SHAPE STRIPE ( 153000 2151 ) ( 153000 315369 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M9 2000 + SHAPE STRIPE ( 6000 2151 ) ( 6000 315369 )
      NEW M9 2000 + SHAPE STRIPE ( 48000 2151 ) ( 48000 315369 )
      NEW M9 2000 + SHAPE STRIPE ( 102000 2151 ) ( 102000 315369 )
      NEW M9 2000 + SHAPE STRIPE ( 150000 2151 ) ( 150000 315369 ) ;
END SPECIALNETS

END DESIGN
