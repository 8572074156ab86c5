# ============================================================================
# settings.tcl : hase_gbx of the base grade after ECO 5, by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Kit and partition views
# ----------------------------------------------------------------------------
set design_name            hase_gbx
set threshold_flavors      {RVT LVT SLVT}
set macro_masters          {fakeregfile_64x64}
set partition_masters      {hase_lane}
set site_name              asap7sc7p5t
set tap_cell               TAPCELL_ASAP7_75t_R
set dont_use_cells         {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Partitions, north to south
set lane_partitions        {u_lane0 u_lane1 u_lane2 u_lane3}
# Release 1.4's partitions, stacked as in its footprint
set partition_channel      8.0
set partition_grid_y       0.192
set partition_halo         1.08
# The line-port strip is four sites wider than release 1.4's, as in the
# compact derivative: at 3.024 um the legalizer moved the strip's leaf
# clock buffers past the partitions after the tree, and their wires came
# back 150 um long, which failed hold at every line output after routing.
set east_strip             3.240

# The west column holds the top's own cells and the deskew memories. The
# footprint fixes its width, so its utilization is what the top's cells
# leave of it, 50% in the first floorplan of ECO 5's base top.
set column_utilization     0.50
set core_margin            2.16
set row_height             0.27
set site_width             0.054
set macro_grid_y           0.048

# Deskew memories of lane %d: name prefix, master, orientation. The
# kit's pins lie on the west edge, so R0 faces them into the column.
set deskew_memories        {u_deskew.g_lane[%d]. fakeregfile_64x64 R0}
set allowed_orientations   {R0 MY}
set partition_orientations {R0}
set macro_halo             1.08
set pin_channel            4.5
set memory_inset           1.08

# Pad scheduler: its cells, the partitions whose channel holds it, and the
# depth of its region across the stack's west edge (um). The register
# block, the BIST controller and the synchronizers have no region, because
# one would hold their registers alone and push the lowest lane band north.
set pad_scheduler          {u_pad_scheduler.* u_lane1 u_lane2 24.0}

# ----------------------------------------------------------------------------
# Taps and pins
# ----------------------------------------------------------------------------
set tap_distance           25
set pin_layers_horizontal  {M4 M6}
set pin_layers_vertical    {M5}
set pin_layers             {M4 M5 M6}
set west_bus               host_data_%d*
set east_bus               line_data_%d*
set west_middle_pins       {clk_host rst_host_n}
set east_middle_pins       {clk_line rst_line_n}
set south_axi_pins         {axi_* clk_axi rst_axi_n}
set south_test_pins        {scan_*}
set south_shares           {0.7 0.3}
set west_pins              {host_data_* clk_host rst_host_n}
set east_pins              {line_data_* clk_line rst_line_n}
set south_pins             {axi_* clk_axi rst_axi_n scan_*}
set corner_keepout         2.0

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set bottom_layer           M1
set top_layer              M7
set signal_layers          M2-M7
set clock_layers           M4-M7

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# Straps: layer, width, spacing, pitch and offset (um). Vias: the two
# layers and the cut pitch (um, 0 for the generator's own). M5 and M6 feed
# the rows and the memories. M5 stands at half the M6 pitch, because the
# west column draws about twice the partition's power a unit of area. Wider
# M6 straps crowded the mouths of the channels between the partitions and
# overflowed there. M7 crosses every partition's M6 supply pins, at the
# kit's greatest M7 width and every 5.4 um for each net, which doubles the
# partitions' feed points and the vertical conduction under the mesh. M8 and M9
# form the mesh under the bumps and carry no signals, so their straps have
# the kit's greatest width (2 um) at the least spacing that the width
# allows. The generator's via arrays from M6 up
# stand closer than the kit's cut spacing allows, hence the cut pitches of
# those connections.
set rail_layers            {M1 M2}
set rail_width             0.018
set rail_pitch             0.54
set core_straps {
  {M5 0.12  0.072 2.7  0.300}
  {M6 0.288 0.096 5.4  0.513}
  {M7 0.544 2.156 5.4  1.000}
  {M8 2.0   1.0   6.0  2.000}
  {M9 2.0   1.0   6.0  0.840}
}
set core_connects          {{M1 M2 0} {M2 M5 0} {M5 M6 0} {M6 M7 0.078} {M7 M8 0.078} {M8 M9 0.114}}
set memory_connects        {{M4 M5 0}}
set partition_connects     {{M6 M7 0.078}}
set supply_pin_layer       M9
set grid_starts_with       POWER

# Bumps on a grid from the die's origin, alternating the nets along rows and
# columns from VDD at the origin. With whole columns of one net, the VSS
# columns stood 48 um from the west column's logic and its ground current
# crossed the M8 mesh (2.40% on VSS). VDD's M9 straps are centred 3 um from
# the die's west edge and then every 6 um, with VSS halfway, so every pad
# (16 um) has a strap of each net under it.
set bump_pitch             50.0
set bump_pad               16.0
set bump_nets              {VDD VSS}
set bump_layer             M9
set bump_feed_step         4.0
set bump_columns_per_net   2

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chains of the top's own flops by clock, by their scan_in and scan_out
# bits. The partitions' chains are joined to their ports in the netlist.
# The reset synchronizers' flops have an asynchronous clear and no scan twin.
set scan_chains            {clk_host {16 17} clk_line {18} clk_axi {19}}
set scan_flop_twins        {DFFHQN SDFH}
set scan_exempt            {u_reset_*}
set sync_first_stage       {*stage1_q*}
set scan_stripe            10.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density          0.60
set placed_utilization     0.65
# Spare groups are FIRM from detailed placement on, as in the compact
# derivative, so that the legalizer cannot pull a group apart.
set spare_placement_status  FIRM
# Setup repair at placement can take the port buffers off AXI inputs, as
# it did on the speed grade, which sign-off's port buffer check fails.
set place_repair_options   {-skip_buffer_removal}

# ----------------------------------------------------------------------------
# Clock tree and timing repair
# ----------------------------------------------------------------------------
# Times in ps. From the tree on, every stage repairs at both corners with
# the partitions' SS and FF views, and clock wires are estimated on the
# layer that the tree is routed on.
set repair_corners         {SS FF}
set clock_wire_layer       M5
set clock_buffers          {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer      BUFx12f_ASAP7_75t_R
set clock_max_skew         25
# Sites kept free beside every clock cell, as in the partition
set clock_cell_padding     13
set memory_clock_pins      {wclk rclk}
set setup_margin           20
set hold_margin            15
set routed_setup_margin    10
# The repairs after routing mend hold below 5 ps, which is what the sizing
# stage keeps. At 10 ps they put 1,590 hold buffers back after sizing.
set routed_hold_margin     5
set repair_slew_margin     15

# Partition clock pins reach the partition early by its own insertion
# delay, so that its registers share the top registers' mean arrival. Each
# pin is then tuned by the size of its leaf buffer and by delay buffers in
# front of it, for the least error over both corners. Cells under BUFx4
# drive the 40 um to a pin with delays that routing moved by up to 20 ps,
# so they are left out.
set partition_clock_pins   {clk_host clk_line}
set partition_leaf_cells   {BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R
                            BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx12f_ASAP7_75t_R
                            BUFx16f_ASAP7_75t_R}
set partition_delay_buffer BUFx4_ASAP7_75t_R
set partition_delay_depth  2

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Share of each layer's global routing capacity held back for the router.
# The rails take much of M2 and the straps a tenth of M5 and M6, so less is
# held back there. The busiest places are the mouths of the channels
# between the partitions, on M2 and M6. Over the partitions only M7 is
# free, and it carries the straps that feed them.
set layer_adjustments {
  {M2 0.40}
  {M3 0.25}
  {M4 0.10}
  {M5 0.05}
  {M6 0.05}
  {M7 0.10}
}

# ----------------------------------------------------------------------------
# Power recovery
# ----------------------------------------------------------------------------
# ECO 4's sizing runs after routing, into the slack above its setup floor.
set power_recovery         1

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
set fill_cells             {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
