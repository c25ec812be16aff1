# ------------------------------------------------------------------
# idm_top.tcl : top level layout settings
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# 60 um west column, two 186 um slices with a 10 um channel, 15 um east
# column; 5 um margins north and south of the two slice rows. The staging
# stores take 36 um of the west column; the rest is a channel for their
# pins, which face the slices, and for the load registers.
set site                  asap7sc7p5t
set die_size              {456.712 391.712}
set core_margin           1.08

set macro_halo            {2.16 1.08}
set column_channel        0.0
set column_gap            0.48
set macro_pitch_y         0.048

# Staging stores in the west column, mirrored so that their pins face the
# slices, and stacked about the horizontal channel.
#   edge  orientation  alignment  members {master pattern}
set macro_columns {
  {west  MY  centre  {{fakeram7_256x256 {\mu_stage0\M}} {fakeram7_256x256 {\mu_stage1\M}}}}
}

# Slices in a 2x2 array. The north row is placed R0 and the south row MX,
# so that the control edge of every slice faces the horizontal channel.
#   slice: column row (row 0 is south)
set partition_cell        idm_slice
set partition_pattern     {\mu_slice%d\M}
set partition_origin      {60.0 5.0}
set partition_channel     10.0
set partition_width       185.856
set partition_array       {0 {0 1}  1 {1 1}  2 {0 0}  3 {1 0}}
set partition_orient      {0 MX  1 R0}

# The slice's M6 grid (offset and pitch) must fall on the top's in both
# orientations: the reserved tracks then carry the top's buses. The x
# step keeps the slice's M5 pins on the top's M5 tracks.
set partition_track       {0.016 0.064}
set partition_pitch_x     0.048

# ------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------

set tap_cell              TAPCELL_ASAP7_75t_R
set tap_distance          25
set row_min_width         4.0

# ------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------

#   layer  x_offset  x_pitch  y_offsets  y_pitch
set track_grid {
  M1  0.009  0.036  {0.009}                                    0.036
  M2  0.009  0.036  {0.045 0.081 0.117 0.153 0.189 0.225 0.270}  0.270
  M3  0.009  0.036  {0.009}                                    0.036
  M4  0.009  0.036  {0.012}                                    0.048
  M5  0.012  0.048  {0.012}                                    0.048
  M6  0.012  0.048  {0.016}                                    0.064
  M7  0.016  0.064  {0.016}                                    0.064
  M8  0.116  0.080  {0.116}                                    0.080
  M9  0.116  0.080  {0.116}                                    0.080
}

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

set pin_layers            {M6 M5}
set pin_min_distance      0
set pin_sides {
  west   {sym_*}
  east   {pri_* llr_*}
  south  {apb_* scan_* clk rst_n pclk presetn}
}

# Each lane's pins face the slice pins of its lane on the east edge. The
# west slices' lanes reach them through the horizontal channel, since the
# top routes no signal over a slice. The prior and LLR controls sit at
# the mouth of the horizontal channel, midway between the LLR lanes that
# llr_ready selects. Positions are in um from the south or west end.
#
# A south pin under a slice is reached only over it, so the south pins
# stand under the west column, at the foot of the vertical channel and
# under the east column. A slice's scan inputs sit at both ends of its
# control edge and its scan outputs in the middle, and the horizontal
# channel east of the vertical one is nearly full with the west slices'
# lanes. Each scan port of a slice therefore goes to the foot nearer its
# slice pin, and the west slices' scan outputs take the emptier channel
# to the west column.
#   edge  from   to     ports
set pin_stretches {
  east  290.6  389.4  {llr_data[0:319]}
  east  218.4  290.6  {pri_data[0:255]}
  east  173.0  218.4  {pri_valid pri_ready pri_sof pri_tag* llr_valid llr_ready llr_sof llr_tag* llr_pass*}
  east   98.8  173.0  {pri_data[256:511]}
  east    2.0   98.8  {llr_data[320:639]}
  south   2.0   58.0  {apb_* pclk presetn rst_n scan_en scan_in[0:13] scan_in[18:31] scan_out[0:31]
                        scan_in[56:61] scan_in[66:79] scan_out[56:79]}
  south 246.0  255.7  {scan_in[14:17] scan_in[62:65]
                        scan_in[32:37] scan_in[42:55] scan_out[32:35] scan_out[41:43] scan_out[48:48]
                        scan_out[50:51] scan_out[54:54]
                        scan_in[80:85] scan_in[90:103] scan_out[80:83] scan_out[89:91] scan_out[96:96]
                        scan_out[98:99] scan_out[102:102]}
  south 442.2  456.2  {scan_in[38:41] scan_out[36:40] scan_out[44:47] scan_out[49:49] scan_out[52:53]
                        scan_out[55:55]
                        scan_in[86:89] scan_out[84:88] scan_out[92:95] scan_out[97:97] scan_out[100:101]
                        scan_out[103:103]}
}

# The clock enters at the foot of the vertical channel.
set clock_pin [list clk south [expr {
  [lindex $partition_origin 0] + $partition_width + [lindex $partition_channel 0] / 2.0}]]

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

set routing_layers        {M2 M7}

# Layers closed to the top's signals over each slice, and the margin kept
# open inside the slice's edges for the pin landings (um)
set partition_route_blockages {{M6 M7} 1.0}
set clock_layers          {M4 M7}

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

# M8 and M9 carry the mesh, fed at the M9 straps under the bumps, one
# per rail every 40 um. M7 reaches the slices' M6 straps.
#
# The drop analysis draws a slice's current at the middle of each of its
# M6 pin straps, 92.907 um from the slice's west edge. The M7 pitch is a
# 36th of the 195.84 um step between the slice columns, and the offset
# puts a VSS and a VDD strap 0.308 um either side of that line over every
# slice. M8 and M9 keep 1.2 um between the rails, above the 1.0 um that
# wide metal needs (at 0.92 um the router marked every pair).
set pdn_pin_layers        {M9}
set pdn_rails             {M1 M2}
set rail_width            0.018

#   layer  width  spacing  pitch  offset
set pdn_straps {
  M5  0.12   2.58   5.40   0.30
  M6  0.288  2.40   5.376  0.072
  M7  0.544  0.072  5.440  4.639
  M8  1.60   1.20   5.60   2.00
  M9  1.60   1.20   5.60   2.00
}

# The cut pitches keep V6 and V8 arrays at the spacing of the DRC deck.
#   layers  cut pitch (0: the rule's own)
set pdn_connects {
  {M1 M2}  0
  {M2 M5}  0
  {M5 M6}  0
  {M6 M7}  0.078
  {M7 M8}  0
  {M8 M9}  0.114
}

#   name  masters  connects
set pdn_macro_grids {
  {stages  {fakeram7_256x256}  {{M4 M5} 0}}
  {slices  {idm_slice}         {{M6 M7} 0.078}}
}

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

set scan_enable_port      scan_en
set lockup_latch_cell     DLLx1_ASAP7_75t_R
set scan_chains           8

# Registers that may end a clock's run within a chain. Their paths into
# the other clock are bounded by the crossing constraints.
set scan_clock_exits      {*.sts_data* *.xfer_cfg* *.xfer_flush*}

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

set place_density         0.60

# Prior controls feed all four slices from the east column; the placer
# may copy such registers toward their far loads.
set register_copies       any

# Registers on the lanes between the east edge and the slices stand at
# the height of the slice pin that they serve, so that every crossing of
# an east slice is a straight run. Both entries of the LLR output buffer
# stand in the east column, where the port pins are. The load registers
# stand in the west column beside the staging macros, because the macro's
# 218 ps access leaves the read side less of the cycle than the slice side.
#   register bus              bits       columns (um)
set pin_registers {
  u_llr_merge.entry0_data     0 639    442.4 454.4
  u_llr_merge.entry1_data     0 639    442.4 454.4
  u_stage.pair0_data          0 255     37.0  59.5
  u_stage.pair1_data          0 255     37.0  59.5
}

# The prior input register stands at its port pins in the east column.
#   register bus              bits       columns (um)
set port_registers {
  u_pri_split.in_data         0 511    442.4 454.4
}

# The prior port's control registers, the stream checks and the LLR
# buffer's port controls stand in the east column at the mouth of the
# horizontal channel, beside the control pins.
#   registers                                                columns (um)   height (um)
set corner_registers {
  {^u_pri_split\.(?!lane_|in_data)}                         442.4 454.4    195.8
  {^u_llr_merge\.(read_entry|fill|llr_valid|sent_reg)}      442.4 454.4    195.8
}

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# Stores join the register tree at a leaf once it is built.
set tree_late_macros      {fakeram7_256x256}
set macro_clock_pin       clk
set store_clock_levels_up 2

set clock_root_buffer     BUFx12_ASAP7_75t_L
set clock_buffers         {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_buffer_pattern  BUFx*
set clock_max_skew        25

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

set setup_margin          5
set flow_max_transition   300
set hold_margin           12

# The LLR outputs leave the east column with a 0 ps hold budget against
# the mean clock arrival. The repair at global route still put four to
# six hold buffers on 620 of the 640 LLR lanes (run N1), about 150 ps
# at SS on paths that end 320 ps before the edge, and sign-off read
# +141 ps of hold at FF on such a lane with them. The outputs are left
# out of the flow's hold repair, and sign-off judges their hold.
set hold_repair_skips_outputs 1

# The repair on routed wires times by a quick extraction, which read a
# prior lane to a west slice 40 ps better than the full one (run M3).
# The top therefore repairs setup once more on the full extraction.
set late_setup_repair     1

# ------------------------------------------------------------------
# Routing and fill
# ------------------------------------------------------------------

set route_adjustments     {M2-M3 0.30 M4-M7 0.10}

# The hold repair on extracted wires adds buffers into full rows of the
# channels. Without global routes for their nets the router left two of
# them open beside the prior turn registers (run F5).
set late_repair_global_route 1

# Fillers of every threshold flavour, since each row piece takes the
# implant of the cells beside it
set filler_cells          {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                           FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set physical_cells        [concat TAPCELL_ASAP7_75t_R $filler_cells]
