# ============================================================================
# settings.tcl : hase_lane of the low-power release, by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
set design_name          hase_lane
set threshold_flavors    {RVT LVT SLVT}
set macro_masters        {fakeregfile_64x64 fakeregfile_128x64}
set partition_masters    {}
set site_name            asap7sc7p5t
set tap_cell             TAPCELL_ASAP7_75t_R
set dont_use_cells       {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set core_utilization     0.52
# 3:2 keeps the elastic-buffer memories and their pin channels in the east
# half of the core, with 0.2 um to spare
set core_aspect          1.50
# The margin is a whole number of rows, sites and M4 tracks, and memories
# stand on the M4 track pitch, so that their pins lie on tracks.
set core_margin          2.16
set row_height           0.27
set site_width           0.054
set macro_grid_y         0.048

# Memory groups: instance pattern, master, core edge, half, orientation.
# The pins of both masters lie on their west edge, so MY turns them east.
set interleaver_memories {*u_interleaver*g_branch*u_ram* fakeregfile_128x64 north west MY}
set buffer_memories      {*g_eb_bank*u_ram*               fakeregfile_64x64  south east R0}
set allowed_orientations {R0 MY}
set macro_halo           1.08
set pin_channel          4.6
set interleaver_inset    5.0
set buffer_inset         1.5

# ----------------------------------------------------------------------------
# Taps and pins
# ----------------------------------------------------------------------------
set tap_distance         25
set pin_layers           {M4 M6}
set west_pins            {host_* ctl_host_* bist_* ctl_line_* sched_* rst_line_n clk_host rst_host_n scan_en scan_in[0] scan_in[1] scan_out[0] scan_out[1]}
set east_pins            {line_word* clk_line scan_in[2] scan_in[3] scan_out[2] scan_out[3]}
set ordered_buses        {host_word line_word}
set corner_keepout       2.0
# Pins keep release 1.4's order on each edge, at least this far apart on a
# layer (um)
set pin_order_spacing    0.192

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set bottom_layer         M1
set top_layer            M6
set signal_layers        M2-M6
set clock_layers         M4-M6

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# Straps: layer, width, spacing, pitch and offset (um). Vias: the two
# layers and the cut pitch (um, 0 for the generator's own).
set rail_layers          {M1 M2}
set rail_width           0.018
set rail_pitch           0.54
# M5 stands at a quarter of the M6 pitch, so that every pin channel and
# the short rows beside the memories hold straps of both nets. The top
# feeds the M6 straps only where its M7 straps cross them, every 10.8 um,
# and each memory draws its current along them, hence their width.
set core_straps {
  {M5 0.12  0.072 1.35 0.300}
  {M6 0.416 0.096 2.7 0.513}
}
set core_connects        {{M1 M2 0} {M2 M5 0} {M5 M6 0}}
# Straps over each memory, from its west edge, and their vias down to the
# memory's M4 bars and up to the core's M6 straps
set memory_straps {
  {M5 0.12  0.072 1.08 0.300}
}
set memory_connects      {{M4 M5 0} {M5 M6 0}}
# The core straps run up to each memory's edge. With the placement halo
# they would stop short of it, and a pin channel, which holds the memory's
# clock and hold buffers, would be left without an M5 strap.
set memory_grid_halo     0.0
set supply_pin_layer     M6
set grid_starts_with     GROUND

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chains of each clock, by their scan_in and scan_out bits
set scan_chains          {clk_host {0 1} clk_line {2 3}}
set scan_flop_twins      {DFFHQN SDFH}
set scan_exempt          {}
set sync_first_stage     {*stage1_q*}
set scan_stripe          10.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density        0.62
set placed_utilization   0.70
# Spare groups are FIRM from detailed placement on, as in the compact
# derivative, so that the legalizer cannot pull a group apart.
set spare_placement_status FIRM

# ----------------------------------------------------------------------------
# Clock tree and timing repair
# ----------------------------------------------------------------------------
# Times in ps. From the tree on, every stage repairs at both corners, and
# clock wires are estimated on the layer that the tree is routed on.
set repair_corners       {SS FF}
set clock_wire_layer     M5
set clock_buffers        {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer    BUFx12f_ASAP7_75t_R
set clock_max_skew       20
# Sites kept free beside every clock cell: with 13 a BUFx12f (18 sites)
# no longer fits the 43-site rows between interleaver memories.
set clock_cell_padding   13
set memory_clock_pins    {wclk rclk}
set setup_margin         20
set hold_margin          15
set routed_setup_margin  10
# The repairs after routing mend hold below 5 ps, which is what the sizing
# stage keeps. At 10 ps the ECO stage put 651 hold buffers back into a
# partition from which sizing had taken 459.
set routed_hold_margin   5
set repair_slew_margin   15

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Share of each layer's global routing capacity held back for the router.
# The rails and their vias already take half of M2. The busiest places are
# the memories' pin channels, where the vertical layers M3 and M5 also
# carry the supply straps, so those two keep little back.
set layer_adjustments {
  {M2 0.50}
  {M3 0.10}
  {M4 0.15}
  {M5 0.05}
  {M6 0.10}
}

# ----------------------------------------------------------------------------
# Power recovery
# ----------------------------------------------------------------------------
# ECO 4's sizing runs after routing, into the slack above its setup floor.
set power_recovery       1

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# One pair a threshold flavour, since a row of one flavour's implant takes
# only its own fillers
set fill_cells           {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
