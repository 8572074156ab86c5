# ============================================================================
# clocks.tcl : clock periods of the speed grade
# ============================================================================
# Times in ps. The grade's constraints at both levels and in both modes
# source this file, and the project's own checks of the grade read their
# periods from it, so the periods stand here alone. The specification's
# speed-grade section gives them: both functional clocks 15% faster than the
# base grade, clk_host in the base grade's ratio to clk_line, clk_axi at
# half of clk_line, scan shift unchanged.
set line_period  735.8
set host_period  785.6
set axi_period   1471.6
set shift_period 5000
