# floorplan_bad.def : lane floorplan with a turned memory and a stray pin
# Buffer bank 2 stands in R90, and host_word[0] leaves on the east edge.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hase_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 102816 70200 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 1824 BY 1 STEP 54 0 ;
ROW ROW_243 asap7sc7p5t 2160 67770 N DO 1824 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_interleaver.g_branch\[0\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 7128 34416 ) FN ;
    - u_interleaver.g_branch\[1\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 19980 34416 ) FN ;
    - u_interleaver.g_branch\[2\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 32832 34416 ) FN ;
    - g_eb_bank\[0\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 52164 2160 ) N ;
    - g_eb_bank\[1\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 65016 2160 ) N ;
    - g_eb_bank\[2\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 77868 2160 ) W ;
    - g_eb_bank\[3\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 90720 2160 ) N ;
END COMPONENTS
PINS 3 ;
    - host_word[0] + NET host_word[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 102774 35244 ) N ;
    - line_word[0] + NET line_word[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 102774 20244 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -48627 -144 ) ( 48627 144 )
        + FIXED ( 50787 3057 ) N ;
END PINS
END DESIGN
