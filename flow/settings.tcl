# Flow settings by stage

# Platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set macro_masters {fakeram_256x64 fakeregfile_128x64 fakeram7_64x28}
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# Floorplan
# The outline is the bounding box of the L. The trial outline of 202 um placed 20,450 um2
# of cells, taps and macros, which fill 52% of the L at 219 um. The floorplan check prints
# that size for each placement, and IQT_WIDTH and IQT_HEIGHT override it for a trial.
set block_width [expr {[info exists ::env(IQT_WIDTH)] ? $::env(IQT_WIDTH) : 219.0}]
set block_height [expr {[info exists ::env(IQT_HEIGHT)] ? $::env(IQT_HEIGHT) : 219.0}]
set notch_width_share 0.40
set notch_height_share 0.45
set core_margin 1.08
set target_utilization 52.0

# Macros
set macro_halo 2.0
set macro_channel 20.0
set back_to_back_gap 0.216
set allowed_orientations {R0 MY MX R180}

# Taps
# Row pieces under 14 um beside a macro get no tap, so they are dropped.
set tap_distance 25
set row_min_width 14.0

# Pins
set pin_depth 0.5
set vertical_edge_layer M4
set horizontal_edge_layer M3
set pin_pitch_tracks 4

# Power grid
set rail_width 0.018
set m5_mesh_pitch 10.8
set m6_mesh_pitch 5.4
set macro_strap_pitch 2.16
set top_strap_width 1.6
set top_strap_pitch 21.6
set m7_strap_width 0.544

# Routing
set signal_min_layer M2
set signal_max_layer M7
set clock_min_layer M5

# Placement
set place_density 0.60
set scan_chain_count 8
set dont_use_cells {*x1p*_ASAP7* *xp33_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* ICG* SDFL*}

# Spare cells
# Each pair of rows of an island holds one gate of each type and a tie cell, and an island has two
# such pairs (1.6 um2). Islands at the control logic add rows of spare flops.
set spare_row_gates {{NAND2xp5 NAND2xp5 NOR2xp67 NOR2xp67 INVx1} {INVx1 BUFx2 AOI22xp5 OAI22xp5 XOR2xp5}}
set spare_gate_types {NAND2 NOR2 INV BUF AOI22 OAI22 XOR2}
set spare_flop_cell SDFHx1
set spare_clock_gate_cell ICGx1

# Every cell of these retire stages and every port register lies within 5 um of a spare of each
# type. Placement puts an island centre within the control radius of each, which leaves about a
# micron within the island and a micron for the moves of repair and legalization.
set spare_retire_stages {request lookup address}
set spare_control_distance 5.0
set spare_control_radius 3.0

# Repair changes which path into a retire register is the worst, so placement covers the worst few
set spare_retire_paths 3

# Placement moves the targets as it goes on around the islands, so it is run again for at most
# this many rounds, each adding islands for targets that moved out of reach
set spare_place_rounds 3

# The intake's packet and header decode and the coefficient buffer's descriptor registers get
# islands within a looser radius
set spare_decode_patterns {u_intake.* u_coefbuf.head_* u_coefbuf.queue_* u_coefbuf.slot_* u_coefbuf.read_*
    u_coefbuf.write_* u_coefbuf.stored* u_coefbuf.unit_pointer*}
set spare_decode_radius 6.0

# Every standard cell lies within 15 um of a spare of each type. Grid islands stand on a square
# pitch, whose widest gap is 13.4 um from a centre, and rows are sampled every 2 um for gaps
# that the macros and the notch leave.
set spare_grid_distance 15.0
set spare_grid_pitch 19.0
set spare_grid_radius 13.5
set spare_sample_step 2.0
set spare_island_gap 0.216

# Spare flops: ungated ones at each port side, and gated ones in groups of islands under one
# spare clock gate, whose enable is tied low
set spare_port_flops_per_island 2
set spare_port_flops 8
set spare_gated_flops_per_island 3
set spare_gated_flops 84
set spare_islands_per_gate 3
set spare_gate_reach 20.0

# Clock tree
# Buffers are LVT and SLVT only. SRAM clock pins lead the flops that launch into them by the
# window below, so that their input hold needs about one delay cell a pin.
set clock_estimate_layer M5
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
    BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set sram_clock_lead_min 20.0
set sram_clock_lead_max 30.0
set sram_clock_advance 25.0

# The port registers are asked to come this much ahead of the other sinks. The gated branches put
# the tree's free-running flops about 20 ps later than release 1.0's tree, and this brings the port
# registers back to the mean arrival that release 1.0 handed off at the notch. The tree builds only
# part of what it is asked: with release 2.2's cells an advance of 32 ps left the mean 10.9 ps late
# after routing, and 36 ps brings it within 1.5 ps, where 38 ps and more take the global skew near
# its 80 ps limit.
set notch_clock_advance 39.0

# A register clock gate whose flops come later than the free-running flops by more than this
# moves up the tree, about half a leaf stage.
set gate_clock_lag 10.0

# The branch buffer below a register clock gate takes the smallest clock buffer that moves its
# flops' mean arrival by at most this much and keeps their clock slew under the bound.
set branch_buffer_tolerance 3.0
set branch_buffer_slew 40.0

# A register clock gate that drives its flops without a branch buffer takes the smallest of these
# that keeps their clock slew at SS under the bound, or keeps its buffer. The x2 gate of the RTL
# reaches about 150 ps at 32 flops. Sign-off holds the clock slew at typical to 60 ps.
set gate_drive_cells {ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
set gate_drive_slew 55.0

# The lanes of both passes, whose register clock gates share one leaf buffer
set lane_pattern {u_pass_[a-z]+\.g_lanes\[[0-9]+\]\.u_lane}

# The lead trim after the tree trims pins outside the window less its guard, and delays no flop
# past the earliest sink by more than the skew target less its guard. It aims 2 ps below the
# middle, because the routed leaf nets of trimmed pins read 0.4 to 6.3 ps longer leads than their
# estimates. The routed design trims again, on extracted wires, the pins outside the window less
# the routed guard.
set sram_clock_lead_guard 4.0
set sram_clock_lead_aim 23.0
set sram_clock_lead_routed_guard 1.0

# The routed design delays the launching flops of a short lead in groups of at most this many,
# since one buffer ahead of all of them overshoots the window.
set lead_trim_group 16
set clock_skew_target 80.0
set clock_skew_guard 10.0

# Scan enable tree
# A leaf buffer drives up to this many scan and test enable pins, and a branch buffer up to this many
# buffers below it. scan_en has five functional periods to settle, so the tree takes regular cells.
# Halving leaves 24 to 48 pins a leaf. Leaves of up to 50 pins, one x4 buffer each, were slow enough
# that repair put 103 buffers of its own into the tree and saved no area.
set scan_enable_leaf_pins 48
set scan_enable_leaf_cell BUFx3_ASAP7_75t_R
set scan_enable_branch_pins 8
set scan_enable_branch_cell BUFx8_ASAP7_75t_R

# Timing repair
# Hold is repaired with a margin at the fast corner after the tree, and the routed design again
# on its extracted wires up to a margin of its own. Release 2.0's layout, repaired to 8 ps,
# read 12.6 ps at sign-off, so 6 ps leaves sign-off about 10 ps and takes out a sixth of the
# hold buffers, which the utilization of the frozen outline needs.
set setup_margin 5.0
set hold_margin 8.0
set hold_routed_margin 6.0

# The routed design is measured up to this many times, and repaired and routed again after each
# measurement but the last. A trim that a round adds is timed on its own wires only in the next.
set eco_rounds 4

# Release 1.0 handed off the clock at the notch as the port registers' mean arrival. The routed
# design brings its own back within this tolerance of it at SS.
set notch_clock_slow 198.0
set notch_clock_fast 126.4
set notch_clock_tolerance 1.5

# Global and detailed routing
# Global routing keeps a quarter of each signal layer's tracks in hand for the detailed router.
# Each threshold voltage has its own fill, since a gap takes the implant of the cells beside it.
set route_layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set route_repeats 2
set fill_cells {}
foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}

# Synthesis and placement timing margins
# Synthesis times register paths this share longer than the sign-off clock, because placement
# wires added 50 to 130 ps to adders that it had sized with no margin. The constraints stay as written.
set synthesis_derate 0.05

# Placement repairs setup at the slow corner up to this slack, to leave room for the clock tree
# and the routed wires.
set placement_setup_margin 10.0

