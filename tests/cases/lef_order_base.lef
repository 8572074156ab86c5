# abstract cut down to four pins of the partition, the pin-order check's reference
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO hase_lane
  FOREIGN hase_lane 0 0 ;
  CLASS BLOCK ;
  SIZE 106.164 BY 72.09 ;
  PIN host_word[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10.008 0.084 10.032 ;
    END
  END host_word[0]
  PIN host_word[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10.296 0.084 10.32 ;
    END
  END host_word[1]
  PIN host_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 26.368 0.069 26.4 ;
    END
  END host_valid
  PIN clk_line
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  106.095 18.048 106.164 18.08 ;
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
