# Finishing stage of the ECO on qra_top: the route's markers, the straight hops, fill, the final ECO database and
# its reports
# It reads the ECO route's database, with the router's wires, in a session of its own: rerouting the marked nets
# in the route's own session gives the router back the same neighbours and the same markers, while from the
# database read anew its first pass sweeps the whole design.
set eco_input 6_eco_routed.odb
source [file dirname [info script]]/eco_session_top.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Router markers
# The route may leave markers for this stage to clear, but no later stage routes. The signal nets that the route
# left with a marker lose their wires and are routed again, keeping their guides and with the hops held, twice at
# most. A marker left after that stops the flow.
file copy -force $top_dir/6_eco_route_drc.rpt $top_dir/6_eco_drc.rpt
set marker_count [route_marker_count $top_dir/6_eco_drc.rpt]
for {set round 1} {$marker_count && $round <= 2} {incr round} {
  set marked [unroute_marked_nets $top_dir/6_eco_drc.rpt]
  if {![llength $marked]} break
  puts "eco route: $marker_count router markers, [llength $marked] signal nets routed again: $marked"
  route_holding_hops $top_dir/6_eco_drc.rpt
  set marker_count [route_marker_count $top_dir/6_eco_drc.rpt]
  if {![design_is_routed]} {
    error "the ECO route left open nets"
  }
}
# The routed database is kept, so that the markers can be looked at where the router left them.
if {$marker_count} {
  write_db $top_dir/6_eco_failed.odb
  error "the ECO route left $marker_count router markers, listed in 6_eco_drc.rpt (database in 6_eco_failed.odb)"
}

# Straight crossings
# The held hops come out of the route straight. A hop that the route bent is laid straight here; a net left on
# its track loses its wire, and the route runs again from the guides with that hop held too, twice at most.
for {set round 1} {1} {incr round} {
  foreach name [lay_crossings_straight] {
    if {$name ni $held_hops} {
      lappend held_hops $name
    }
  }
  set blockers [crossing_track_blockers $held_hops]
  if {![dict size $blockers]} break
  if {$round > 2} {
    error "nets still on the tracks of hops laid straight: [dict keys $blockers]"
  }
  puts "straight crossings: [dict size $blockers] nets on the tracks of hops laid straight, routed again:\
    [dict keys $blockers]"
  route_holding_hops $top_dir/6_eco_tracks_drc.rpt
  set report [open $top_dir/6_eco_tracks_drc.rpt]
  set marker_count [regexp -all -line {^violation type:} [read $report]]
  close $report
  if {$marker_count} {
    error "the route that cleared the hops' tracks left $marker_count router markers"
  }
}
puts "straight crossings: [llength $held_hops] hops held straight through the stage's routes"

# Fill
filler_placement [top_fillers]
global_connect
check_placement -verbose

write_db $top_dir/6_eco.odb
check_scan_chains
write_routed_reports 6_eco 6_eco

# Slew and capacitance on the ECO's own wires
# No later stage routes, so a pin over its limit here stops the flow, as a router marker does, and the database
# is kept as 6_eco_failed.odb.
stop_on_electrical $top_dir/6_eco_electrical.rpt $top_dir/6_eco.odb $top_dir/6_eco_failed.odb
