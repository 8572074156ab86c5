# counts_bad_top.def : top with too many SLVT cells and a wide channel
# Five of its ten standard cells are SLVT (50 %), and u_lane2 stands
# 12.0 um under u_lane1. Read with counts_bad_lane.def as its partition.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hase_gbx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 159894 317520 ) ;
ROW ROW_1_1 asap7sc7p5t 2160 2430 FS DO 818 BY 1 STEP 54 0 ;
ROW ROW_2_1 asap7sc7p5t 2160 2700 N DO 818 BY 1 STEP 54 0 ;
ROW ROW_3_1 asap7sc7p5t 2160 2970 FS DO 818 BY 1 STEP 54 0 ;
COMPONENTS 19 ;
    - u_lane0 hase_lane + FIXED ( 47412 243072 ) N ;
    - u_lane1 hase_lane + FIXED ( 47412 162816 ) N ;
    - u_lane2 hase_lane + FIXED ( 47412 78726 ) N ;
    - u_lane3 hase_lane + FIXED ( 47412 2304 ) N ;
    - u_deskew.g_lane\[3\].g_slot\[0\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 12096 20000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2430 ) FS ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2700 ) N ;
    - input1 BUFx2_ASAP7_75t_R + PLACED ( 3240 2430 ) FS ;
    - input2 BUFx2_ASAP7_75t_R + PLACED ( 4320 2430 ) FS ;
    - _001_ INVx1_ASAP7_75t_R + PLACED ( 5400 2430 ) FS ;
    - _002_ NAND2x1_ASAP7_75t_L + PLACED ( 6480 2430 ) FS ;
    - _003_ INVx1_ASAP7_75t_R + PLACED ( 7560 2430 ) FS ;
    - _004_ INVx1_ASAP7_75t_SL + PLACED ( 3240 2700 ) N ;
    - _005_ NAND2x1_ASAP7_75t_SL + PLACED ( 4320 2700 ) N ;
    - _006_ BUFx4_ASAP7_75t_SL + PLACED ( 5400 2700 ) N ;
    - _007_ INVx2_ASAP7_75t_SL + PLACED ( 7560 2700 ) N ;
    - _008_ AND2x2_ASAP7_75t_SL + PLACED ( 3240 2970 ) FS ;
    - FILLER_0 FILLER_ASAP7_75t_SL + PLACED ( 6480 2970 ) FS ;
    - FILLER_1 FILLER_ASAP7_75t_SL + PLACED ( 6588 2970 ) FS ;
END COMPONENTS
END DESIGN
