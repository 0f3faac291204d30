# Layout settings of ite, by stage

# libraries
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_flavours {L SL}
set lib_flavours {LVT SLVT}
set macro_masters {fakeram_256x128 fakeram7_128x64 fakeram7_64x28 fakeregfile_128x64}
set flow_threads 8

# Cells that repair may not pick. Plain flops without a scan twin and new
# clock gates stay out, next to the platform's own bars.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF* ICG*}

# floorplan
set target_utilization 0.52
set width_over_height 1.2
set notch_x_fraction 0.6
set notch_y_fraction 0.55
set site_name asap7sc7p5t
set core_margin_rows 8
set core_margin_sites 40
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Outline fixed at RTL freeze (RTL of commit 82a650a at 52%): W, H and the
# notch corner in um. Empty, the floorplan derives it from the netlist.
set frozen_outline {248.184 206.820 148.932 113.670}

# scan
set scan_enable_port scan_en
set scan_chain_count 16
set scan_swap_map {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
    DFFLQNx1 SDFLx1
    DFFLQNx2 SDFLx2
    DFFLQNx3 SDFLx3
}

# macros: master, instance pattern and orientations allowed
set macro_orientations {R0 MX MY R180}
set data_macro {fakeram_256x128 {u_data}}
set tag_macro {fakeram7_64x28 {u_tag}}
set root_macro {fakeram7_128x64 {u_root}}
set plq_macro {fakeregfile_128x64 {u_rf}}
set data_row_west 25.0
set data_row_orientations {MY R0 MY R0}
set west_strip_x 2.16
set west_strip_gap 1.08
set plq_row_west 45.0
set plq_row_south 16.2
set macro_halo 1.08

# pins
set horizontal_pin_layer M4
set vertical_pin_layer M5
set pin_corner_avoidance 2.0
set clock_pin clk
set ch_in_west 80.0
set south_west_split 80.0
source [file join [file dirname [info script]] pins notch_pins.tcl]

# power grid
set power_net VDD
set ground_net VSS
set rail_width 0.018
set m5_strap_pitch 1.056
set m6_strap_pitch 1.024
set m7_strap_pitch 1.024
set mesh_width 1.6
set mesh_pitch 6.0
set mesh_offset 1.0
set cut_pitch_m6_m7 0.078
# 20 cuts across a 1.6 um strap instead of 21, which leaves 24 nm of M7
# beyond the array where an M7 strap ends under a mesh strap (11 nm needed)
set cut_pitch_m7_m8 0.080
set cut_pitch_m8_m9 0.114
# kohm/um at the 40 nm minimum width, which is 0.40 ohm a square, the value
# that sign-off takes for M8 and M9
set m8_m9_resistance {M8 1.0e-2 M9 1.0e-2}

# Bumps: VDD and VSS alternate in a checkerboard on a square pitch, centred
# over the block, each a square pad on M9. The analysis feeds every pad at
# points on the straps of its own net inside it.
set bump_pitch 25.0
set bump_pad 16.0
set bump_points_per_pad 3
set ir_limit_pct 1.5
set macro_power_mw {fakeram_256x128 6.0 fakeram7_128x64 3.0 fakeregfile_128x64 3.0 fakeram7_64x28 1.5}

# The grid is checked at each corner's own supply, with the macros and the
# logic at the same estimates at every corner.
set supply_volts {slow 0.63 typical 0.70 fast 0.77}
set logic_power_mw {slow 23.0 typical 23.0 fast 23.0}

# manufacturability rules
set reserved_track_layers {M6 M7}
set reserved_track_period 4
set reserved_track_index 3
set padding_signal_pins 5
set padding_sites 1
set gate_padding_sites 4
# M1 is left to the cells' own pins.
set signal_layers M2-M7
set clock_trunk_layers M6-M7
set clock_trunk_rule clock_trunk

# clock tree: trunk, gates and leaf buffers in SLVT, which cuts about a
# fifth of the insertion delay for a few thousand cells
set clock_cell_flavour SL

# placement
set place_density 0.62
set lane_pattern {^g_lane\\?\[(\d+)\\?\]\.}
set lane_density 0.60
set place_seed 1
set report_path_count 20

# Stitching by location after global placement; empty until the chains are
# built, so every SI still loops to its own QN.
set scan_stitch_script ""
