# ----------------------------------------------------------------------------
# mcr_top.tcl  Layout settings of the top, by stage
# ----------------------------------------------------------------------------

# ============================================================================
# Design and libraries
# ============================================================================
set design            mcr_top
set slice_master      mcr_slice
set threads           4
set site_name         asap7sc7p5t
set cell_vts          {R L}
set tap_master        TAPCELL_ASAP7_75t_R
set dont_use          {*x1p*_ASAP7* *xp*_ASAP7*}

# ============================================================================
# Floorplan
# ============================================================================
set channel_width     12.0
set edge_margin       1.08
set row_halo          1.08
set tap_distance      25

# Rows between each slice's outer edge and the die's edge, beyond the halo,
# for the buffers of the ingress and copy ports (about 1,070 a slice).
# Without them those ports met the slice pins directly, which the sign-off
# fails, and no hold cell could stand near them.
set port_rows         8

# Every header-vector wire and every spine pin of the eight slices may cross
# the middle of the spine, on the M4 and M6 tracks, at this share of them.
set spine_layers      {M4 M6}
set spine_track_use   0.50

# Top logic in the middle third, and each header-vector stage in a column
# around its centre, as shares of the die width. The stages stand where the
# bus's three wires get the same time for each um.
set logic_span        {0.3333 0.6667}
set hv_stages         {u_hv_stage0* 0.246 u_hv_stage1* 0.754}
set hv_stage_width    10.8

# ============================================================================
# Pins
# ============================================================================
set edge_pin_layer    M5
set spine_pin_layers  {M4 M6}
set clock_pins        {core_clk core_rst_n}
set clock_pin_gap     2.0

set port_buffer       BUFx4f_ASAP7_75t_R

# ============================================================================
# Scan
# ============================================================================
# Chains hold the core clock's flops, less the reset synchronizer
set scan_clock        core_clk
set scan_exclude      {u_reset_sync*}
set slice_chains      8
set lockup_master     DLLx1_ASAP7_75t_R
set scan_buffer_cell  BUFx2_ASAP7_75t_R
set scan_no_tail      {u_sync_*.meta_q*}

# ============================================================================
# Power grid
# ============================================================================
# Straps of VDD and VSS alternate at half the pitch, but for M7, whose pairs
# stand over the slices' centre lines. M8 and M9 follow the bump grid, so
# that both nets have straps under every bump.
#                     layer  width  pitch
set grid_straps {
                      M5     0.120  10.8
                      M6     0.288  10.8
                      M7     0.544  10.8
                      M8     2.000  6.25
                      M9     2.000  6.25
}
set pair_gap_m7       0.160

# Pairs in the cluster on each slice's centre line, and their pitch (um).
# The pairs abut at the pair gap. Three pairs 2.2 um apart read 1.61% of
# drop in the grid estimate, five abutting 1.52%, and seven or nine 1.51%.
set m7_centre_pairs   5
set m7_centre_pitch   1.408
set cut_pitch_m6_m7   0.078
set cut_pitch_m8_m9   0.114

# M8 and M9 have no resistance in the platform: values of the kit's
# extraction rules
set supply_layer_rc   {M8 8.4e-3 M9 8.9e-3}

set bump_pitch        50.0
set bump_pad          20.0

# The rail of the bump in the first column and row. With VDD there the
# grid estimate read 1.53% on VDD and 1.68% on VSS, with VSS 1.61% and 1.60%.
set bump_first_net    VSS

# Load of the grid estimate: each slice at its own sign-off power
set supply_volts      0.70
set slice_power_mw    64.3

# ============================================================================
# Routing
# ============================================================================
# M8 and M9 carry the supply alone
set signal_bottom     M2
set signal_top        M7
set clock_bottom      M4
set layer_adjustment  {}

# Slew kept in hand by repairs on routes (%): the sign-off's extraction
# read 383 ps on a net that the flow's own read under the 320 ps limit
set slew_margin       20
# The spine's rows are mostly empty: one- and half-site fillers alone took
# 2.57 million cells and a 650 MB database, so the wider decap cells go first
set fill_cells        {}
foreach vt $cell_vts {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}

# ============================================================================
# Placement
# ============================================================================
set place_density     0.60

# The bus's spans get a repeater at least every 150 um, which keeps the
# estimated slew near 130 ps against the kit's 320 ps limit
set hv_repeater_cell  BUFx4f_ASAP7_75t_R
set hv_inverter_cell  INVx4_ASAP7_75t_R
set hv_repeater_pitch 150.0

# ============================================================================
# Timing scenes
# ============================================================================
# Repairs time these modes at both corners. The memory test and TAP modes
# hold the same case analysis as the functional mode.
set timing_modes      {func shift capture}
set scene_corners     {SS FF}

# ============================================================================
# Clock tree
# ============================================================================
# The clock enters under its pin at the north edge of the spine and the
# root stands at the middle of the spine. Clock wires are estimated on M5.
set clock_entry_cell  BUFx24_ASAP7_75t_L
set clock_root_cell   BUFx24_ASAP7_75t_L
set clock_buffers     {BUFx12f_ASAP7_75t_L}
set clock_wire_layer  M5
set clock_max_skew    30

# The register tree's longest unbuffered hop. The header-vector columns lie
# 230 um either side of the root, which took over 200 ps in one hop without
# a limit. At 60 um the tree grew 13 to 15 levels deep and spread its
# registers over 60 to 100 ps, at 100 um 11 to 13 levels and 18 ps.
set clock_buffer_distance 100

# Leaves of the register tree that come early get delay cells of this
# nominal delay at the slow corner (ps). The delay cells are the tree's own
# buffer. Leaves padded with RVT cells to the mean at the slow corner came
# 30 ps early at the fast one, and BUFx4 pads of 30 ps left the top's
# registers 26 ps further behind the slices' at SS than at FF.
set clock_pad_step    17.0

# The slice trunk: repeaters at most this far apart, and delay cells ahead
# of the trunk or of the root until the slices' registers, through the
# insertion delay of their view, meet the top's mean register arrival
# within the tolerance (ps) or within half a delay cell. The delay cells
# are the register tree's buffer, so that both sides scale alike from FF
# to SS.
set trunk_cell        BUFx24_ASAP7_75t_L
set trunk_delay_cell  BUFx12f_ASAP7_75t_L
set trunk_pitch       100.0
set trunk_tolerance   5.0

# What one delay cell ahead of the root or the trunk moves the slices'
# clock against the top's, the mean of SS and FF (ps), as the tree stage
# measured it
set trunk_delay_step  12.5

# Hold margins are kept small, and the repair pads only the ends that miss
# them: the slices' 8,500 port paths stand a few ps above zero once
# levelled, and a margin of 10 ps (5 in the ECO) padded 1,600 of them at
# the tree stage, 2,000 on global routes and 7,600 in the ECO, which took
# the top to 38,800 cells
set hold_margin       5

# ============================================================================
# ECO
# ============================================================================
# On extracted wires the hold repair aims lower still
set eco_hold_margin   2

# Scan inputs and the header-vector stages' data inputs get a guard of
# their own. On the top of commit a32786b the sign-off read 12.6 ps of hold
# missed at FF on 24 scan inputs of the second header-vector column that
# this flow's extraction read as met by 1.3 ps, since their flops sit on
# leaves with different delay cells; and the routed ECO read the bus inputs
# of the first column 13 ps worse than its repair on global routes. Shift
# paths have over 200 ps of setup in hand, the bus inputs over 80 ps.
set hold_guard        15.0

# Those pins again, once detailed routes are extracted
set routed_hold_guard 5.0

# The first header-vector stage's inputs from the bus ports, at both
# steps. The sign-off times them without the clock's reconvergence credit
# and read them 18.6 ps under this flow on the top of commit a0172f9.
set port_hold_guard        30.0
set routed_port_hold_guard 22.0

# Every other register data input on the detailed routes: hold under this
# margin (ps) gets one buffer where setup has the floor (ps) in hand
set routed_data_hold_margin 3.0
set routed_data_setup_floor 40.0

# The slices' data inputs read 4.3 ps worse in flat timing than in the
# sign-off at FF, and this flow read them 5 ps or more better than the
# sign-off: on the layout of run 29 three ingress data inputs stood at
# -1.1 ps flat and +3.2 ps in the sign-off, where this flow read 8 ps or more
set routed_slice_hold_margin 15.0

