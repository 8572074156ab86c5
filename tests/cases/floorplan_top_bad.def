# floorplan_top_bad.def : top floorplan with misplaced partitions and pins
# u_lane1 stands north of u_lane0, u_lane2 sits 10.026 um under u_lane0,
# one deskew memory is turned R90, host_data_0[0] leaves on the east edge,
# a signal net runs on M8, and chain 16 runs on clk_line.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hase_gbx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 158220 310770 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 2850 BY 1 STEP 54 0 ;
ROW ROW_1134 asap7sc7p5t 2160 308340 N DO 2850 BY 1 STEP 54 0 ;
COMPONENTS 17 ;
    - u_lane1 hase_lane + FIXED ( 48384 237888 ) N ;
    - u_lane0 hase_lane + FIXED ( 48384 159360 ) N ;
    - u_lane2 hase_lane + FIXED ( 48384 78864 ) N ;
    - u_lane3 hase_lane + FIXED ( 48384 2304 ) N ;
    - u_deskew.g_lane\[0\].g_slot\[0\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 12096 259104 ) N ;
    - u_deskew.g_lane\[0\].g_slot\[1\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 24948 259104 ) N ;
    - u_deskew.g_lane\[0\].g_slot\[2\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 37800 259104 ) N ;
    - u_deskew.g_lane\[1\].g_slot\[0\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 12096 180576 ) N ;
    - u_deskew.g_lane\[1\].g_slot\[1\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 24948 180576 ) N ;
    - u_deskew.g_lane\[1\].g_slot\[2\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 37800 180576 ) N ;
    - u_deskew.g_lane\[2\].g_slot\[0\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 12096 102048 ) N ;
    - u_deskew.g_lane\[2\].g_slot\[1\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 24948 102048 ) W ;
    - u_deskew.g_lane\[2\].g_slot\[2\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 37800 102048 ) N ;
    - u_deskew.g_lane\[3\].g_slot\[0\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 12096 23520 ) N ;
    - u_deskew.g_lane\[3\].g_slot\[1\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 24948 23520 ) N ;
    - u_deskew.g_lane\[3\].g_slot\[2\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 37800 23520 ) N ;
    - u_axi_regs.w_data_q\[4\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 30024 10260 ) N ;
END COMPONENTS
PINS 5 ;
    - host_data_0[0] + NET host_data_0[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 158178 250000 ) N ;
    - clk_line + NET clk_line + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 158178 155000 ) N ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -42 -12 ) ( 42 12 )
        + PLACED ( 40000 42 ) N ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -42 -12 ) ( 42 12 )
        + PLACED ( 41000 42 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -153000 ) ( 800 153000 )
        + FIXED ( 3000 155385 ) N ;
END PINS
NETS 4 ;
    - scan_in[16] ( PIN scan_in[16] ) ( u_axi_regs.w_data_q\[4\]$_DFFE_PP_ SI ) + USE SIGNAL ;
    - scan_out[16] ( PIN scan_out[16] ) ( u_axi_regs.w_data_q\[4\]$_DFFE_PP_ QN ) + USE SIGNAL ;
    - clk_line ( PIN clk_line ) ( u_axi_regs.w_data_q\[4\]$_DFFE_PP_ CLK ) + USE SIGNAL
      + ROUTED M8 ( 31000 10400 ) ( 158178 * ) ;
    - host_data_0[0] ( PIN host_data_0[0] ) + USE SIGNAL ;
END NETS
END DESIGN
