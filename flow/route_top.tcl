# Detailed routing and fill of qra_top
source [file dirname [info script]]/setup_top.tcl

read_db $top_dir/5_1_global_route.odb
read_top_libs
set_top_rc
set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]
apply_dont_use
set block [ord::get_db_block]

# Guides
# The global route stage's last route is made again on its database, with the same settings, for the guides.
set_wire_rc -clock -layer M6
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50 -congestion_report_file $top_dir/5_2_route_congestion.rpt -verbose

# Detailed routing
# The router stops after its sixth pass, because later passes took eight minutes each on the first layout
# without clearing the last markers. The ECO stage reroutes any net a marker names.
detailed_route -output_drc $top_dir/5_route_drc.rpt -droute_end_iter 6 -verbose 1
if {![design_is_routed]} {
  error "detailed routing left open nets"
}
write_db $top_dir/5_2_route.odb

# Fill
# Every row is closed with plain fill, so the wells and rails run through. Decap would put M1 next to
# finished wires.
filler_placement [top_fillers]
global_connect
check_placement -verbose

# The database is written before extraction, which drops the router's patches. The ECO stage takes it from here.
write_db $top_dir/5_3_route.odb
check_scan_chains
write_routed_reports 5_3_route 5_route
