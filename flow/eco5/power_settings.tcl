# ============================================================================
# power_settings.tcl : power recovery of the tops of ECO 5
# ============================================================================

source [file join [file dirname [info script]] .. eco4_settings.tcl]

# A path that falls short of the setup aim after buffers were taken out
# gets its buffers back too, not only its cells' sizes. On the low-power
# top of ECO 5, taking back sizes alone stopped at 24.8 ps of setup.
set recover_setup_puts_back 1
