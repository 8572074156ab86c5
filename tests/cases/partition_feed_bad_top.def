# Partition feed bad case: the four partitions of the placed top and four
# M7 straps of each net, as placed. Two of each cross the partitions' M6
# pins, VSS at 151.66 um overlaps the east ends of the VSS pins, and the
# others pass beside the pins.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hase_gbx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 159894 317520 ) ;

COMPONENTS 4 ;
    - u_lane0 hase_lane + FIXED ( 47466 243072 ) N ;
    - u_lane1 hase_lane + FIXED ( 47466 162816 ) N ;
    - u_lane2 hase_lane + FIXED ( 47466 82560 ) N ;
    - u_lane3 hase_lane + FIXED ( 47466 2304 ) N ;
END COMPONENTS

SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 46360 2529 ) ( 46360 311160 )
      NEW M7 544 + SHAPE STRIPE ( 51760 3160 ) ( 51760 311265 )
      NEW M7 544 + SHAPE STRIPE ( 57160 3160 ) ( 57160 311265 )
      NEW M7 544 + SHAPE STRIPE ( 154360 3160 ) ( 154360 311160 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M7 544 + SHAPE STRIPE ( 49060 6160 ) ( 49060 314160 )
      NEW M7 544 + SHAPE STRIPE ( 54460 4769 ) ( 54460 314160 )
      NEW M7 544 + SHAPE STRIPE ( 59860 4769 ) ( 59860 314160 )
      NEW M7 544 + SHAPE STRIPE ( 151660 4769 ) ( 151660 314160 ) ;
END SPECIALNETS

END DESIGN
