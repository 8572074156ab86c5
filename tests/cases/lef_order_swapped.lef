# the reference's pins on a smaller outline with host_word[0] and host_word[1] swapped, the pin-order check's bad case
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO hase_lane
  FOREIGN hase_lane 0 0 ;
  CLASS BLOCK ;
  SIZE 102.87 BY 65.07 ;
  PIN host_word[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.624 0.084 9.648 ;
    END
  END host_word[0]
  PIN host_word[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.384 0.084 9.408 ;
    END
  END host_word[1]
  PIN host_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 23.808 0.069 23.84 ;
    END
  END host_valid
  PIN clk_line
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  102.801 16.448 102.87 16.48 ;
    END
  END clk_line
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  2.16 60.777 98.004 61.193 ;
    END
  END VDD
END hase_lane

END LIBRARY
