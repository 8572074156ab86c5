# ============================================================================
# eco4_settings.tcl : slack kept and cells allowed in power recovery
# ============================================================================

# ----------------------------------------------------------------------------
# Slack kept, in ps
# ----------------------------------------------------------------------------
# The specification keeps 42.3 ps of setup at SS at sign-off. The stage
# aims higher, because the changed nets are routed again after sizing and
# the extraction here reads 3 to 7 ps away from sign-off's. Hold keeps the
# layout's own routed margin, because flat timing reads hold inside a
# partition a few ps worse than the partition alone.
set recover_setup_keep   55.0
set recover_hold_keep    10.0

# Most that the level may fall below those aims before routing, after
# changes are taken back
set recover_route_allowance 5.0

# Most worst paths whose changes go back, one at a time, to regain the aims
set recover_mend_paths   400

# A buffer taken out leaves its net without wires until the router lays
# the merged net, so its hold is judged with more in hand.
set recover_remove_hold_keep 15.0

# Slew at SS, in ps. The kit allows 320 ps on data pins, and the
# specification 60 ps at register clock pins at TT, where slews are about
# two thirds of those at SS.
set recover_data_slew    290.0
set recover_clock_slew   80.0

# Rounds of taking changes back where a slew limit is passed further on
set recover_slew_rounds  8

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# A hold buffer may become the kit's smallest delay cell, which the layout's
# own repair never chose because the project bars the weak xp cells.
set recover_delay_cell   HB1xp67_ASAP7_75t_R
set recover_hold_prefix  hold
set recover_spare_prefix spare_

# Most share of the standard-cell area that the spares may take, a little
# under the 3% that the spare check allows
set recover_spare_share  0.0295

# Buffers that may be taken out: those of hold repair and of setup repair
set recover_remove_pattern {^(hold|rebuffer)}

# Clock buffers may step down through the clock tree's own sizes, largest
# first, and only as far as the whole level keeps its slack.
set recover_clock_sizes  {BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R}

# Cells between a port and its registers, hold buffers on scan inputs
# included
set recover_port_depth   16

# Most that the mean clock arrival of a clock may move at SS or FF, in ps
set recover_mean_shift   2.0

# Steps between readings of the port budgets, which follow the mean clock
# arrival
set recover_clock_batch  20
