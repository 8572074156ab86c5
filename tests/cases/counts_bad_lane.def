# counts_bad_lane.def : partition that the bad top case places
# Two of its ten standard cells are SLVT (20 %), within the limit.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hase_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 106218 72090 ) ;
ROW ROW_1_1 asap7sc7p5t 2160 2430 FS DO 964 BY 1 STEP 54 0 ;
ROW ROW_2_1 asap7sc7p5t 2160 2700 N DO 964 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - g_eb_bank\[0\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 55296 2160 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2430 ) FS ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2700 ) N ;
    - _001_ SDFHx1_ASAP7_75t_R + PLACED ( 3240 2430 ) FS ;
    - _002_ SDFHx1_ASAP7_75t_R + PLACED ( 5400 2430 ) FS ;
    - _003_ INVx1_ASAP7_75t_R + PLACED ( 7560 2430 ) FS ;
    - _004_ OA22x2_ASAP7_75t_R + PLACED ( 8640 2430 ) FS ;
    - _005_ AO21x1_ASAP7_75t_R + PLACED ( 10800 2430 ) FS ;
    - _006_ BUFx2_ASAP7_75t_R + PLACED ( 3240 2700 ) N ;
    - _007_ TIEHIx1_ASAP7_75t_L + PLACED ( 4320 2700 ) N ;
    - _008_ INVx1_ASAP7_75t_L + PLACED ( 5400 2700 ) N ;
    - _009_ INVx1_ASAP7_75t_SL + PLACED ( 6480 2700 ) N ;
    - _010_ BUFx2_ASAP7_75t_SL + PLACED ( 7560 2700 ) N ;
END COMPONENTS
END DESIGN
