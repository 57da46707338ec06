# Timing ECO on the routed qra_top
source [file dirname [info script]]/setup_top.tcl

read_db $top_dir/5_3_route.odb
read_top_libs
set_top_rc
set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]
apply_dont_use
set block [ord::get_db_block]

# Global routes, then extracted wires
# The resizer keeps its trees on global routes, so the session routes the design globally first, on the route
# stage's settings. The route stage's SPEF then replaces those estimates on every net; only nets that the repair
# changes go back to estimates. The SPEF goes into both corners, because the kit has one set of extraction rules.
remove_fillers
set_wire_rc -clock -layer M6
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50 -congestion_report_file $top_dir/6_eco_congestion.rpt -verbose
estimate_parasitics -global_routing
foreach corner {slow fast} {
  read_spef -corner $corner $top_dir/5_3_route.spef
}
write_top_summary $top_dir/6_eco_before.rpt
puts [exec cat $top_dir/6_eco_before.rpt]

# Cells before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair
# Buffer removal is left out: on a routed database it builds its trees from global routes that the detailed
# wires replaced, and stopped this OpenROAD with a segmentation fault. Where rebuffering stops on a net whose
# global route is incomplete (RSZ-0074), the repair runs again without buffering.
global_route -start_incremental
# Slew and capacitance first: the route stage left input pins up to 70 ps over the 320 ps limit, at input
# buffers far from their ports and on one net of high fanout. Where a net's global route does not reach all
# its pins (RSZ-0074), the repair runs on placement estimates instead, and the extracted wires are read again.
if {[catch {repair_design -slew_margin 5 -cap_margin 5} message]} {
  puts "eco: slew repair on global routes stopped ($message); repairing on placement estimates"
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $top_dir/5_3_route.spef
  }
  repair_design -slew_margin 5 -cap_margin 5
  estimate_parasitics -global_routing
  foreach corner {slow fast} {
    read_spef -corner $corner $top_dir/5_3_route.spef
  }
}
if {[catch {repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal} message]} {
  puts "eco: setup repair stopped ($message); repairing again without buffering"
  repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal -skip_buffering
}
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
write_top_summary $top_dir/6_eco_repaired.rpt
puts [exec cat $top_dir/6_eco_repaired.rpt]

# Only new and resized cells move: every other cell is locked while the rows are legalised.
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets on a new, resized or moved cell lose their wires and are routed again, and so do the signal nets of
# the cells beside them in the row: a new cell can cover the access point that a neighbour's pin was routed
# to, and the router then stops with DRT-1231 on a net that nothing else touched.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  lappend changed $inst
}
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set reach 1080
set neighbours {}
foreach inst $changed {
  set box [$inst getBBox]
  if {![dict exists $rows [$box yMin]]} continue
  foreach entry [dict get $rows [$box yMin]] {
    lassign $entry x0 x1 other
    if {$x1 >= [$box xMin] - $reach && $x0 <= [$box xMax] + $reach} {
      lappend neighbours $other
    }
  }
}

proc unroute_nets {insts skip_clocks} {
  set count 0
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {$skip_clocks && [$net getSigType] eq "CLOCK"} continue
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
  }
  return $count
}
set rerouted [unroute_nets $changed 0]
incr rerouted [unroute_nets $neighbours 1]
puts "eco: [llength $changed] cells new, resized or moved, [llength $neighbours] beside them, $rerouted nets\
  unrouted"

# Signal nets that the route stage left with a marker are routed again as well.
set report [open $top_dir/5_route_drc.rpt]
set markers [read $report]
close $report
set marked {}
foreach {match name} [regexp -all -inline {net:(\S+)} $markers] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $marked $name]} continue
  dict set marked $name 1
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $marked] signal nets with a router marker unrouted"
global_connect
global_route -end_incremental

# Detailed routing
# The router stops after its sixth pass, as in the route stage. Where it still finds a pin without an access
# point (DRT-1231), the nets of that pin's cell lose their wires too and the router runs again, three times at
# most.
set attempt 0
while {1} {
  incr attempt
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $top_dir/6_eco_drc.rpt -droute_end_iter 6 -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} break
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
  if {$attempt >= 3 || [llength $pins] == 0} {
    error "the ECO route stopped: $message"
  }
  set stuck {}
  foreach {line pin} $pins {
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "the ECO route stopped on $pin, a cell that the database does not hold"
    }
    lappend stuck $inst
  }
  puts "eco: route attempt $attempt stopped on [llength $stuck] pins without access; [unroute_nets $stuck 0] more\
    nets unrouted"
}
if {![design_is_routed]} {
  error "the ECO route left open nets"
}

# Fill
filler_placement [top_fillers]
global_connect
check_placement -verbose

write_db $top_dir/6_eco.odb
check_scan_chains
write_routed_reports 6_eco 6_eco
