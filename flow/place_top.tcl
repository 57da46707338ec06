# Placement of qra_top with timing at the slow corner
source [file dirname [info script]]/setup_top.tcl

read_db $top_dir/2_4_pdn.odb
read_top_libs
set_top_rc
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Constraints
# A constraint whose object is missing stops the run, as does an endpoint that nothing constrains.
utl::teeStringBegin
read_sdc [file join $project_root constraints qra_top.func.sdc]
set messages [utl::teeStringEnd]
if {[regexp -line {^.*not found.*$} $messages line]} {
  error "the constraints name an object that does not exist: $line"
}
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set messages [utl::teeStringEnd]
if {[regexp -line {^.*unconstrained endpoint.*$} $messages line]} {
  error "before placement: $line"
}

# Macro legality
set grid [[ord::get_db_tech] getManufacturingGrid]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  lassign [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]] x1 y1 x2 y2
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { error "macro $name is not fixed" }
  if {$x1 < [$die xMin] || $y1 < [$die yMin] || $x2 > [$die xMax] || $y2 > [$die yMax]} {
    error "macro $name lies outside the die"
  }
  if {$x1 % $grid || $y1 % $grid} { error "macro $name is off the manufacturing grid" }
  foreach {other ox1 oy1 ox2 oy2} $macros {
    if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} { error "macros $name and $other overlap" }
  }
  lappend macros $name $x1 $y1 $x2 $y2
}

# Supply connections
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} { error "[$inst getName]/[[$iterm getMTerm] getName] has no supply net" }
  }
}
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} { error "the $net grid is open" }
}

apply_dont_use

# Port buffers
# buffer_ports leaves out inputs under case analysis, so scan_en gets its buffer by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net scan_en -buffer_name scan_en_buffer -net_name scan_en_buffered

# Egress output control
# The output stage's control registers and m_axis_r_tready (375 ps budget) set the load enable of the 256
# data registers beside the port. Left to the placer they sat halfway to the sequencer, 170 um west of the
# port, and the enable crossed that distance twice. They are set three to a row just north of the data
# registers in the bank gap at the port, held there through global placement, and legalised with the rest.
set egress_pins {}
foreach bterm [$block getBTerms] {
  if {[string match m_axis_r_* [$bterm getName]]} {
    lappend egress_pins [[$bterm getBBox] xMin]
  }
}
set egress_x [expr {([tcl::mathfunc::min {*}$egress_pins] + [tcl::mathfunc::max {*}$egress_pins]) / 2}]
set egress_y [expr {[[$block getCoreArea] yMin] + round(41.0 * $dbu)}]
set egress_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $egress_y && [$box xMin] < $egress_x - 5 * $dbu && [$box xMax] > $egress_x + 5 * $dbu} {
    lappend egress_rows [list [$box yMin] $row]
  }
}
set egress_rows [lsort -integer -index 0 $egress_rows]
set egress_control {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_egress\.(beat|half|first_beat|lower_ready|upper_ready|out_start|row|phase)_q|m_axis_r_t(valid|last|user))} \
        [$inst getName]]} {
    lappend egress_control $inst
  }
}
foreach inst $egress_control index [lsearch -all $egress_control *] {
  lassign [lindex $egress_rows [expr {$index / 3}]] y row
  set site [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set x [expr {$origin + (($egress_x + ($index % 3 - 1) * 3 * $dbu - $origin) / $site) * $site}]
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}
puts "egress control: [llength $egress_control] registers set beside the port"

# Bank clock gates
# Each gate drives one macro clock pin (about 25 fF) and must stand beside it, on the bank pair's clock head in
# the gap between the pair. The gates are set at the height of their pin, just outside the bank's halo, held
# there through global placement and legalised with the rest.
set bank_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {![regexp {^(.*)u_(read|write)_gate\.u_cell$} [$inst getName] match prefix port]} {
    error "clock gate [$inst getName] is not a bank gate"
  }
  set macro [$block findInst ${prefix}u_macro]
  if {$macro eq "NULL"} { error "no bank macro ${prefix}u_macro for [$inst getName]" }
  set pin [$macro findITerm [expr {$port eq "read" ? "rclk" : "wclk"}]]
  set pin_box [$pin getBBox]
  set macro_box [$macro getBBox]
  set width [[$inst getMaster] getWidth]
  set halo [expr {round($bank_halo * $dbu)}]
  set west [expr {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]}]
  if {$west} {
    set x [expr {[$macro_box xMin] - $halo - $width}]
  } else {
    set x [expr {[$macro_box xMax] + $halo}]
  }
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x + $width > [$box xMax]} continue
    set target [expr {$port eq "read" ? $pin_y : $pin_y - [$box dy]}]
    set distance [expr {abs([$box yMin] - $target)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $row]
    }
  }
  set row [lindex $best 1]
  set site [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set x [expr {$origin + (($x - $origin + ($west ? 0 : $site - 1)) / $site) * $site}]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  lappend bank_gates $inst
}
if {[llength $bank_gates] != 32} {
  error "found [llength $bank_gates] bank clock gates, not 32"
}
puts "bank clock gates: [llength $bank_gates] set beside their macro clock pins"

# Global placement
# Signals stay on M2 to M7, because M8 and M9 carry the supply mesh.
set_routing_layers -signal M2-M7 -clock M4-M7
global_placement -density 0.6 -timing_driven
foreach inst [concat $egress_control $bank_gates] {
  $inst setPlacementStatus PLACED
}

# Tie cells next to their loads
foreach {cell port} [list $tie_high_cell H $tie_low_cell L] {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$port
}

# Electrical repair
estimate_parasitics -placement
repair_design

# Row-load enable trees
# The ingress loads its held row with two enables decoded from s_axis_row_tvalid. repair_design gives each a
# tree of a few buffers of up to 118 loads, and after routing the far loads of one (net9919 in release 1.1)
# took 143 ps from their buffer and reached 313 ps of slew at FF, on the top's worst flat path. Every net of
# more than 48 loads within seven cells of the port gets one more level, planned here: its loads are taken in
# order along the net's longer side, cut into groups of at most 24, and each group is driven by a buffer at
# its centre.
proc row_load_nets {} {
  global block
  set found {}
  set nets [list [[$block findBTerm s_axis_row_tvalid] getNet]]
  for {set level 0} {$level < 8} {incr level} {
    set next {}
    foreach net $nets {
      set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
      if {[llength $loads] > 48} {
        dict set found [$net getName] $net
      }
      if {$level == 7} continue
      foreach iterm $loads {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets [lsort -unique $next]
  }
  return [dict values $found]
}
set row_load_buffers 0
foreach net [row_load_nets] {
  set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
  set box [$net getTermBBox]
  set axis [expr {[$box dy] > [$box dx] ? 2 : 1}]
  set points [lsort -integer -index $axis [lmap iterm $loads {
    lassign [$iterm getAvgXY] found x y
    list $iterm $x $y
  }]]
  set groups [expr {int(ceil([llength $points] / 24.0))}]
  set size [expr {int(ceil([llength $points] / double($groups)))}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $points [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap point $members {lindex $point 1}]] / [llength $members] / double($dbu)}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $members {lindex $point 2}]] / [llength $members] / double($dbu)}]
    set pins [lmap point $members {
      set iterm [lindex $point 0]
      sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [$net getName] -load_pins $pins \
      -location [list $x $y] -buffer_name row_load_${row_load_buffers} -net_name row_load_net_${row_load_buffers}
    incr row_load_buffers
  }
  puts "row-load enable [$net getName]: [llength $loads] loads in $groups groups"
}
if {!$row_load_buffers} {
  error "found no row-load enable net of more than 48 loads"
}
estimate_parasitics -placement
repair_design

# Legalisation
detailed_placement

# Mirroring
# optimize_mirroring visits nets of equal length in the order of their addresses in memory, and that order
# decided whether row_occupancy[5] was flipped in two builds of the same flow. The same greedy pass is made
# here, nets of over 100 pins left out as there, with ties taken by net id, so that every build flips the
# same cells.
set net_length {}
set boxes {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [llength [$net getITerms]] > 100} continue
  set box [$net getTermBBox]
  dict set net_length $net [expr {[$box dx] + [$box dy]}]
  lappend boxes [list [dict get $net_length $net] [$net getId] $net $box]
}
set candidates {}
set seen {}
foreach entry [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $boxes]] {
  lassign $entry length id net box
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$inst isCore] || [$inst isFixed] || [dict exists $seen $inst]} continue
    lassign [$iterm getAvgXY] found x y
    if {$found && ($x == [$box xMin] || $x == [$box xMax] || $y == [$box yMin] || $y == [$box yMax])} {
      lappend candidates $inst
      dict set seen $inst 1
    }
  }
}
set length_before [tcl::mathop::+ {*}[dict values $net_length]]
set mirrored 0
foreach inst $candidates {
  set nets {}
  set saved {}
  set before 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![dict exists $net_length $net]} continue
    lappend nets $net
    lappend saved $net [dict get $net_length $net]
    incr before [dict get $net_length $net]
  }
  set orient [$inst getOrient]
  $inst setLocationOrient [dict get {R0 MY MY R0 MX R180 R180 MX R90 MXR90 MXR90 R90 R270 MYR90 MYR90 R270} $orient]
  set after 0
  foreach net $nets {
    set box [$net getTermBBox]
    dict set net_length $net [expr {[$box dx] + [$box dy]}]
    incr after [dict get $net_length $net]
  }
  if {$after > $before} {
    $inst setLocationOrient $orient
    foreach {net length} $saved {
      dict set net_length $net $length
    }
  } else {
    incr mirrored
  }
}
puts [format "mirroring: %d of %d cells mirrored, net length %.1f to %.1f um" $mirrored [llength $candidates] \
  [expr {$length_before / double($dbu)}] [expr {[tcl::mathop::+ {*}[dict values $net_length]] / double($dbu)}]]

check_placement -verbose

# Tie cells at tile pins
# A tied tile input is a constant in every mode, but the tile's view gives it a slew limit, and a tie cell drives
# its wire with no buffer. Each must therefore stand beside its pin: before the north strip existed, the ties of
# the north tiles' feedthrough inputs were legalised 100 um away in the middle channel and reached 510 ps.
set tie_reach [expr {round(5.0 * $dbu)}]
set tie_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [list $tie_high_cell $tie_low_cell]} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![[[$load getInst] getMaster] isBlock]} continue
      set pin [$load getBBox]
      set distance [expr {abs(([$pin xMin] + [$pin xMax] - [$box xMin] - [$box xMax]) / 2) + \
        abs(([$pin yMin] + [$pin yMax] - [$box yMin] - [$box yMax]) / 2)}]
      if {$distance > $tie_reach} {
        error "tie cell [$inst getName] stands [expr {$distance / double($dbu)}] um from its pin\
          [[$load getInst] getName]/[[$load getMTerm] getName]"
      }
      incr tie_count
    }
  }
}
puts "tie cells: $tie_count tile pins tied, each within 5 um of its tie cell"
write_db $top_dir/3_place.odb
write_def $top_dir/3_place.def

# Reports
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 \
  > $top_dir/3_place_setup.rpt
report_checks -path_delay max -scenes slow -group_path_count 50 -format end > $top_dir/3_place_setup_ends.rpt
report_checks -path_delay max -scenes slow -format summary
report_worst_slack -max
report_tns -max
check_setup -verbose -unconstrained_endpoints > $top_dir/3_place_unconstrained.rpt

# Utilisation of the strips and channels
# A cell counts in the region that holds its centre; macros are taken out of the free area.
set core [$block getCoreArea]
lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] core_x1 core_y1 core_x2 core_y2
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "qra_tile"} { lappend tiles [$inst getBBox] }
}
set array_x1 [tcl::mathfunc::min {*}[lmap box $tiles {$box xMin}]]
set array_x2 [tcl::mathfunc::max {*}[lmap box $tiles {$box xMax}]]
set south_y [tcl::mathfunc::min {*}[lmap box $tiles {$box yMin}]]
set north_y [tcl::mathfunc::max {*}[lmap box $tiles {$box yMin}]]
set south_top [expr {$south_y + [[lindex $tiles 0] getDY]}]
set regions [list \
  west [list $core_x1 $core_y1 $array_x1 $core_y2] \
  south [list $array_x1 $core_y1 $array_x2 $south_y] \
  east [list $array_x2 $core_y1 $core_x2 $core_y2] \
  middle [list $array_x1 $south_top $array_x2 $north_y] \
  channels [list $array_x1 $south_y $array_x2 $core_y2]]

proc overlap {box x1 y1 x2 y2} {
  set dx [expr {min([$box xMax], $x2) - max([$box xMin], $x1)}]
  set dy [expr {min([$box yMax], $y2) - max([$box yMin], $y1)}]
  expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}
}

set report [open $top_dir/3_place_regions.rpt w]
puts $report [format "%-10s %12s %12s %8s" region free_um2 cells_um2 util_pct]
dict for {name box} $regions {
  lassign $box x1 y1 x2 y2
  set free [expr {double($x2 - $x1) * ($y2 - $y1)}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set inst_box [$inst getBBox]
    if {[$master isBlock]} {
      set free [expr {$free - [overlap $inst_box $x1 $y1 $x2 $y2]}]
      continue
    }
    if {$name eq "channels" && ([$inst_box yMin] >= $south_top && [$inst_box yMax] <= $north_y)} continue
    lassign [$inst getLocation] x y
    set x [expr {$x + [$master getWidth] / 2}]
    set y [expr {$y + [$master getHeight] / 2}]
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  if {$name eq "channels"} {
    set free [expr {$free - double($array_x2 - $array_x1) * ($north_y - $south_top)}]
  }
  set scale [expr {double($dbu) * $dbu}]
  puts $report [format "%-10s %12.1f %12.1f %8.1f" $name [expr {$free / $scale}] [expr {$used / $scale}] \
    [expr {100.0 * $used / $free}]]
}
close $report
puts [exec cat $top_dir/3_place_regions.rpt]
