# Detailed route of the ECO on qra_top, from the repairs' guides, with the hops held straight
# The stage writes the routed database 6_eco_routed.odb and the router's marker report 6_eco_route_drc.rpt;
# the finishing stage (eco_finish_top.tcl) reads both in a session of its own.
set eco_input 6_eco_guided.odb
source [file dirname [info script]]/eco_session_top.tcl

# Wires
# The repair stage's database holds wires that its extraction has reordered and stripped of the router's patches,
# and a router in a new session that kept them met 306,380 violations in the first tenth of its first pass. So
# every signal net but the held hops loses its wire, and the router routes the design again from the repair
# stage's guides, on the route stage's layers.
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {[$net getName] in $held_hops} continue
  odb::dbWire_destroy [$net getWire]
  incr unrouted
}
puts "eco route: $unrouted nets unrouted, [llength $held_hops] held hops kept"
set_routing_layers -signal M2-M7 -clock M4-M7

# Detailed routing
route_holding_hops $top_dir/6_eco_route_drc.rpt
if {![design_is_routed]} {
  error "the ECO route left open nets"
}
puts "eco route: [route_marker_count $top_dir/6_eco_route_drc.rpt] router markers left for the finishing stage"
write_db $top_dir/6_eco_routed.odb
