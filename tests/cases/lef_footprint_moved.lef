# abstract cut down to three pins of the partition, the footprint check's bad case, host_valid moved 0.864 um north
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
  PIN host_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 27.232 0.069 27.264 ;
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
        RECT  2.16 67.777 104.004 68.193 ;
        RECT  2.16 65.077 104.004 65.493 ;
    END
  END VDD
END hase_lane

END LIBRARY
