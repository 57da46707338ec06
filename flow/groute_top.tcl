# Global routing and repair of qra_top
source [file dirname [info script]]/setup_top.tcl

read_db $top_dir/4_cts.odb
read_top_libs
set_top_rc
set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]
apply_dont_use
keep_crossings_straight
set block [ord::get_db_block]

# Global routing
# Signals stay on M2 to M7 with M1 for pin access only, and M8 and M9 carry the supply mesh. The tree keeps to
# M4 to M7. A quarter of each layer is held back for the detailed router.
set_wire_rc -clock -layer M6
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50 -congestion_report_file $top_dir/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing
write_top_summary $top_dir/5_1_global_route_before_repair.rpt
puts [exec cat $top_dir/5_1_global_route_before_repair.rpt]

# Repair on global routes
# Repair inside an incremental global route stopped with GRT-0228 (an edge usage of 65535) on this design, so
# the repair works on the routed estimates and the design is routed again from scratch afterwards.
# A fresh route after repair moved setup by 55 ps on this design, so a second round repairs on the new routes.
repair_design
foreach round {1 2} {
  repair_timing -setup -setup_margin 20 -repair_tns 100
  repair_timing -hold -hold_margin 15 -max_buffer_percent 20
  detailed_placement
  check_placement -verbose
  global_connect
  global_route -congestion_iterations 50 -congestion_report_file $top_dir/5_route_congestion_repair_$round.rpt \
    -verbose
  estimate_parasitics -global_routing
  write_top_summary $top_dir/5_1_global_route_$round.rpt
  puts [exec cat $top_dir/5_1_global_route_$round.rpt]
}
write_top_summary $top_dir/5_1_global_route.rpt
puts [exec cat $top_dir/5_1_global_route.rpt]
write_db $top_dir/5_1_global_route.odb
