# ------------------------------------------------------------------
# idm_slice.tcl : slice partition layout settings
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

set site                  asap7sc7p5t
set die_size              {185.856 185.856}
set core_margin           1.08
set utilization_target    62.0
set utilization_tolerance 1.0

# Rows keep this far from a macro (x y). The column channel leaves rows of
# at least 14 um between two halos, because shorter pieces get no tap.
set macro_halo            {2.16 1.08}
set column_channel        18.36
# Stacked stores keep ten M4 tracks apart: pins at a store's bottom edge
# are otherwise too close to the store below for the spacing rule.
set column_gap            0.48

# M4 pitch: a store's origin on it keeps its pins on tracks
set macro_pitch_y         0.048

# Columns of macros, listed from the core edge inward. Members are stacked
# from the north edge, each found by master and instance name.
#   edge  orientation  alignment  members {master pattern}
set macro_columns {
  {west  MY  north  {{fakeram_256x128 {\mu_sym0\M}} {fakeram_256x128 {\mu_sym1\M}}}}
  {west  MY  north  {{fakeram_256x128 {\mu_sym2\M}} {fakeram_256x128 {\mu_sym3\M}}}}
  {east  R0  north  {{fakeram_256x128 {\mu_pri0\M}} {fakeram_256x128 {\mu_pri1\M}}}}
  {east  R0  north  {{fakeram_256x128 {\mu_pri2\M}} {fakeram7_64x256 {\mu_fwd\M}}}}
}

# ------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------

set tap_cell              TAPCELL_ASAP7_75t_R
set tap_distance          25
set row_min_width         4.0

# ------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------

# M2 follows the cell pins, seven tracks in each 0.27 um row. M6 leaves
# out every third track (offset 0.144 in each 0.192 period), so neither the
# router nor the pin placer uses it: the top routes its buses there.
#   layer  x_offset  x_pitch  y_offsets  y_pitch
set track_grid {
  M1  0.009  0.036  {0.009}                                    0.036
  M2  0.009  0.036  {0.045 0.081 0.117 0.153 0.189 0.225 0.270}  0.270
  M3  0.009  0.036  {0.009}                                    0.036
  M4  0.009  0.036  {0.012}                                    0.048
  M5  0.012  0.048  {0.012}                                    0.048
  M6  0.012  0.048  {0.016 0.080}                              0.192
}

#   layer  y_offset  y_pitch
set reserved_tracks       {M6 0.144 0.192}

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

set pin_layers            {M6 M5}

# Pins are spread so that the top's wires reach them without crowding
# the channel in front of the control edge.
set pin_min_distance      0.5
set pin_sides {
  west   {ld_*}
  east   {pri_* llr_*}
  south  {clk rst_n cmd_* cfg_* sts_* scan_*}
}

# The top takes each scan input to the foot of the channel or column
# nearer its pin, so the inputs are held at the ends of the control edge
# rather than left where the pin placer's name order puts them.
#   edge  from   to     ports
set pin_stretches {
  south    0.5   12.0  {scan_in[0:5] scan_in[10:23]}
  south  180.5  185.3  {scan_in[6:9]}
}

# clock pin: edge and position along it in microns
set clock_pin             [list clk south [expr {[lindex $die_size 0] / 2.0}]]

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

set routing_layers        {M2 M6}
set clock_layers          {M4 M6}

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

set pdn_pin_layers        {M6}
set pdn_rails             {M1 M2}
set rail_width            0.018

# Each M6 strap is centred between the two own tracks of a period, where
# with its wide-metal spacing (0.072 um) it takes two reserved tracks, the
# fewest possible. Strap centres lie at the core edge plus the offset, the
# pitch is 28 track periods and VDD sits half a pitch above VSS.
#   layer  width  spacing  pitch  offset
set pdn_straps {
  M5  0.12   1.23  2.70   0.30
  M6  0.288  2.40  5.376  0.12
}

#   layers  cut pitch (0: the rule's own)
set pdn_connects {
  {M1 M2}  0
  {M2 M5}  0
  {M5 M6}  0
}

# Macro grids: the stores' supply pins are M4 bars, joined by the M5 straps.
#   name  masters  connects
set pdn_macro_grids {
  {stores {fakeram_256x128 fakeram7_64x256} {{M4 M5} 0}}
}

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

set scan_enable_port      scan_en
set lockup_latch_cell     DLLx1_ASAP7_75t_R
set scan_chains           24

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

set place_density         0.70

# idm_soft's input register takes the prior port, which leaves the slice a
# quarter of the cycle, so each bit stands at the height of its pin, west
# of the halo of the east store column.
#   register bus              bits       columns (um)
set port_registers {
  u_soft.in_data              0 127    153.7 165.7
  u_soft.in_tag               0   1    153.7 165.7
  u_soft.in_slot              0   1    153.7 165.7
}

# ------------------------------------------------------------------
# Views for the top
# ------------------------------------------------------------------

set view_stage            route
set abstract_closed_layers {M1 M2 M3 M4 M5}

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# Stores join the register tree at a leaf once it is built.
set tree_late_macros      {fakeram_256x128 fakeram7_64x256}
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

# Every stage from placement on stops if its repairs take the SLVT share
# of instances over the budget, which keeps well below the 28% cap.
set slvt_cells            {*_ASAP7_75t_SL}
set slvt_budget           20.0
set flow_max_transition   300
set hold_margin           12

# ------------------------------------------------------------------
# Routing and fill
# ------------------------------------------------------------------

set route_adjustments     {M2-M3 0.30 M4-M6 0.10}
# Fillers of every threshold flavour, since each row piece takes the
# implant of the cells beside it
set filler_cells          {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                           FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set physical_cells        [concat TAPCELL_ASAP7_75t_R $filler_cells]
