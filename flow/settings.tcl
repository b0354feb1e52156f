# PLATFORM
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { string cat $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x21}
set macro_lefs [lmap name $macro_masters { string cat $platform_dir/lef/$name.lef }]

# Slow corner only: SS, 0.63 V, 100 C.
set lib_dir $platform_dir/lib/NLDM
set slow_libs {}
foreach group {SEQ INVBUF SIMPLE AO OA} {
  foreach vt {LVT RVT SLVT} {
    lappend slow_libs [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]] 0]
  }
}
foreach name $macro_masters {
  lappend slow_libs $lib_dir/$name.lib
}

set site_name asap7sc7p5t
set thread_count 8

# DESIGN
set design_name dpi_slice
set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/layout"}]

# FLOORPLAN
set target_utilization 0.63            ;# cells and macros over the core
set die_aspect 1.45                    ;# width over height
set core_inset 1.08                    ;# four rows, room for the rail ends
set frozen_die {397.602 274.050}       ;# um, fixed at RTL freeze (63.0% of the frozen netlist at 1.451:1)

# MACROS
set macro_halo 1.08                    ;# keep-out on every side of every macro
set pin_channel 8.0                    ;# between the pin edges of a face-to-face pair
set corridor_width 30.0
set band_macro_gap 8.0                 ;# routing room between the south row and the tracker memories above it
set transition_master fakeram_256x128
set class_map_master fakeram7_64x21
set list_head_master fakeram7_256x32
set node_master fakeram_256x64
set engine_pattern {engine[^0-9]*([0-9]+)}   ;# engine index from the instance name
set engine_count 7
set north_engines {0 1 2 3}
set south_engines {4 5}
set south_engines_east {6}
set north_orients {MY R0}              ;# pin edges face each other, read pins face the band
set south_orients {R180 MX}

# PINS
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set west_pins {core_clk ring_clk core_rst_n ring_rst_n seg_* ring_* scan_* test_mode mbist_mode}
set east_pins {evt_*}
set south_bus {pbuf_in_data pbuf_in_side}
set north_bus {pbuf_out_data pbuf_out_side}
set bus_tracks_apart 2                 ;# tracks between through-bus pins on one layer
set frozen_pins views/dpi_slice.pins  ;# pin order handed off at RTL freeze

# POWER
set power_net VDD
set ground_net VSS
set rail_width 0.018
set mesh_layers {M8 M9}                ;# M8 straps over the rails, M9 mesh
set strap_width 0.2                     ;# one M8 strap over every rail, across the core
set macro_foot_pitch 0.4               ;# stacks along a macro supply bar that lies under an M8 strap of its net
set mesh_width 1.5
set mesh_pitch [expr {50.0 / 9}]        ;# one VSS and one VDD M9 strap per pitch, nine to the bump pitch
set mesh_phase 0.0                      ;# VSS straps at die x = k pitches, VDD half a pitch on, under the bumps
set stack_columns 3                     ;# cut columns at each level of a rail or macro stack
set stack_cut_pitch 0.078               ;# V6 spacing of the DRC deck (45 nm) with its 32 nm cuts
set rail_end_stack 2.0                  ;# farthest a rail end lies from a stack
set mesh_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25.0
set tap_reach 30.0                     ;# every cell within this of a tap along its row

# SCAN
set scan_chain_count 24
set scan_balance 0.05
set scan_flop_pairs {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
  DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}
set sync_first_stage {[./]capture(\$|$)}   ;# first flop of sync_2ff, kept out of the chains
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set ring_clock ring_clk                ;# flops on this clock lead one chain together

# PLACEMENT
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}
set place_density 0.70
set corridor_stage_depth 24.0          ;# height of each through-bus stage area at the corridor ends
set east_slice_depth 16.0              ;# width of the event output area along the east edge
set detail_max_displacement 40

# ROUTING LAYERS
set signal_layers {M2 M7}              ;# supply alone above, on the mesh layers
