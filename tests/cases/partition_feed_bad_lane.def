# Partition feed bad case: the partition's supply pins from its routed DEF,
# cut to the two southmost M6 straps of each net
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hase_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 106164 72090 ) ;

PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -50922 -62308 ) ( 50922 -61892 )
        + LAYER M6 ( -50922 -65008 ) ( 50922 -64592 )
        + FIXED ( 53082 67985 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -50922 -62308 ) ( 50922 -61892 )
        + LAYER M6 ( -50922 -65008 ) ( 50922 -64592 )
        + FIXED ( 53082 67473 ) N ;
END PINS

END DESIGN
