# clock periods with one given as an expression, which the grade's reader
# must refuse
set line_period  735.8
set host_period  [expr {735.8 * 363 / 340}]
set axi_period   1471.6
set shift_period 5000
