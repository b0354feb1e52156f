source [file join [file dirname [info script]] open.tcl]

open_stage 4_taps

# SUPPLY NETS
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# CORE GRID
# Strap offsets count from the core edge, the bump grid from the die origin.
set core [[ord::get_db_block] getCoreArea]
set offset_x [expr {fmod($mesh_phase - [microns [$core xMin]] + $mesh_pitch, $mesh_pitch)}]
set offset_y [expr {fmod($mesh_phase - [microns [$core yMin]] + $mesh_pitch, $mesh_pitch)}]
lassign $mesh_layers horizontal_mesh vertical_mesh
define_pdn_grid -name core -voltage_domains CORE -pins $vertical_mesh
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $stack_layer -width $stack_width -pitch $mesh_pitch \
  -offset $offset_x -spacing [expr {$mesh_pitch / 2.0 - $stack_width}] -starts_with GROUND
add_pdn_stripe -grid core -layer $horizontal_mesh -width $mesh_width -pitch $mesh_pitch \
  -offset $offset_y -spacing [expr {$mesh_pitch / 2.0 - $mesh_width}] -starts_with GROUND -extend_to_boundary
add_pdn_stripe -grid core -layer $vertical_mesh -width $mesh_width -pitch $mesh_pitch \
  -offset $offset_x -spacing [expr {$mesh_pitch / 2.0 - $mesh_width}] -starts_with GROUND -extend_to_boundary

# The rail stacks stop on M7. A stack through M8 would meet M8 straps of the
# other net, which run parallel to the rails, and the grid builder refuses any
# rail that it cannot join to the first strap layer above it.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $stack_layer] -cut_pitch $stack_cut_pitch -max_columns 2
add_pdn_connect -grid core -layers [list $stack_layer $horizontal_mesh] -cut_pitch $stack_cut_pitch
add_pdn_connect -grid core -layers $mesh_layers -cut_pitch $mesh_cut_pitch

# MACRO GRID
# The macros' supply pins are M4 bars across their width, joined up to the M7
# straps that cross them.
define_pdn_grid -name macros -macro -cells [join $macro_masters |] -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers [list M4 $stack_layer] -cut_pitch $stack_cut_pitch -max_columns 2

pdngen -failed_via_report $layout_dir/5_pdn_failed_vias.rpt
check_power_grid -net $power_net
check_power_grid -net $ground_net

save_stage 5_pdn
