# Power grid of qra_top and the bump sources for sign-off
source [file dirname [info script]]/setup_top.tcl

read_db $top_dir/2_3_pins.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bumps
# Each rail has a bump every 50 um in both directions, VSS offset by half a pitch from VDD (a checkerboard).
# A bump sits between two M9 straps of its own net, 5 um either side of its centre, so both lie under the 16 um pad.
set bump_pitch 50.0
set bump_pad 16.0
set columns [expr {int(($die_width - $bump_pad) / $bump_pitch) + 1}]
set bump_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set rows [expr {int(($die_height - $bump_pad) / ($bump_pitch / 2)) + 1}]
set bump_y [expr {($die_height - ($rows - 1) * $bump_pitch / 2) / 2}]

# M9 straps: VDD centred at bump_x - 5 + 10k, VSS 5 um east of each (pdngen offsets count to the centre)
set mesh_pitch 10.0
set mesh_width 1.6
set m9_offset [expr {fmod($bump_x - 5.0 - $core_x + 10 * $mesh_pitch, $mesh_pitch)}]

# Standard-cell grid and the M8/M9 mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -pitch $mesh_pitch \
  -offset $m9_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts need 45 nm of space, more than the LEF's 34 nm that pdngen uses by default.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# Denser V8 arrays fail the GDS wire check.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tiles: M7 stubs onto their M6 supply pins
define_pdn_grid -name tile -macro -cells qra_tile -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid tile -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tile -layers {M7 M8}

# Banks: each draws about 9 mW through the M4 strips of its pins, several times a tile's share of the strip,
# so each gets its own dense M5, M6 and M7 straps down to M8. With only the core's two M5 straps over a bank,
# the static drop at the banks was 2.5%.
define_pdn_grid -name bank -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid bank -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid bank -layer M7 -width 0.544 -spacing 0.8 -pitch 2.7 -offset 0.3
add_pdn_connect -grid bank -layers {M4 M5}
add_pdn_connect -grid bank -layers {M5 M6}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid bank -layers {M7 M8}

# Keep M6 straps out of the channels between tiles, where the hops cross on M4 and M6 at the tiles' pin pitch.
# The channel cells take their supply from the M5 straps, which reach M6 in the strips and the middle channel.
set tile_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "qra_tile"} continue
  set box [$inst getBBox]
  set key [$box yMin]
  if {![dict exists $tile_rows $key]} { dict set tile_rows $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
  lassign [dict get $tile_rows $key] x1 y1 x2 y2
  dict set tile_rows $key [list [expr {min($x1, [$box xMin])}] $y1 [expr {max($x2, [$box xMax])}] $y2]
}
set m6 [[ord::get_db_tech] findLayer M6]
set keepouts [lmap span [dict values $tile_rows] { odb::dbObstruction_create $block $m6 {*}$span }]

# Spans of x (lists of two) merged where less than room lies between them
proc merge_spans {spans room} {
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x1 x2
    if {[llength $merged] && $x1 - [lindex $merged end 1] < $room} {
      lset merged end 1 [expr {max([lindex $merged end 1], $x2)}]
    } else {
      lappend merged [list $x1 $x2]
    }
  }
  return $merged
}

# Keep M5 straps off the pin tracks in the middle channel. There the south tiles' north-edge feedthrough pins
# face the north tiles' south-edge pins on M5, and a strap on or beside their tracks blocks the straight
# crossing (the router left shorts to VSS at the channel's bottom edge). Straps stay in the channel beside
# these pin groups, where the channel's cells reach them.
set m5 [[ord::get_db_tech] findLayer M5]
set row_bottoms [lsort -integer [dict keys $tile_rows]]
set south_top [lindex [dict get $tile_rows [lindex $row_bottoms 0]] 3]
set north_bottom [lindex $row_bottoms end]
set pin_keep [expr {round(0.35 * $dbu)}]
set strap_room [expr {round(0.6 * $dbu)}]
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "qra_tile"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    if {[$box yMax] != $south_top && [$box yMin] != $north_bottom} continue
    # Only the two-pin nets from a south tile to a north tile cross the channel; the rest reach their pins from
    # the side.
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} continue
    set rows_joined {}
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] getName] eq "qra_tile"} {
        dict set rows_joined [[[$other getInst] getBBox] yMin] 1
      }
    }
    if {[dict size $rows_joined] < 2} continue
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend spans [list [expr {$centre - $pin_keep}] [expr {$centre + $pin_keep}]]
  }
}
set merged [merge_spans $spans $strap_room]
foreach span $merged {
  lassign $span x1 x2
  lappend keepouts [odb::dbObstruction_create $block $m5 $x1 $south_top $x2 $north_bottom]
  puts [format "grid: no M5 strap in the middle channel from x %.3f to %.3f um" [expr {$x1 / double($dbu)}] [expr {$x2 / double($dbu)}]]
}
puts [format "grid: %d M5 keep-outs over %d pins in the middle channel" [llength $merged] [llength $spans]]

# Keep M5 straps off the north tiles' north-edge pins in the north strip. The router leaves each of these M5
# pins upwards on M5 and turns onto the first free M4 track above the tile; a strap piece on or beside the pin's
# track, ending at the strip's first rail 0.16 um above the tile, took that via's enclosure as a short, and one
# over the track pushed the turn onto the track beside the tile's edge (20 markers that detailed routing did
# not clear, top-route-8). The strip's rows hold only tie cells and taps, which the followpins feed from the
# straps left between the pin groups and in the side strips.
set north_top [lindex [dict get $tile_rows $north_bottom] 3]
set core_top [[$block getCoreArea] yMax]
set north_spans {}
set north_pins 0
if {$core_top > $north_top} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "qra_tile" || [[$inst getBBox] yMin] != $north_bottom} continue
    foreach iterm [$inst getITerms] {
      set box [$iterm getBBox]
      if {[$box yMax] != $north_top} continue
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend north_spans [list [expr {$centre - $pin_keep}] [expr {$centre + $pin_keep}]]
      incr north_pins
    }
  }
}
set merged [merge_spans $north_spans $strap_room]
foreach span $merged {
  lassign $span x1 x2
  lappend keepouts [odb::dbObstruction_create $block $m5 $x1 $north_top $x2 $core_top]
  puts [format "grid: no M5 strap in the north strip from x %.3f to %.3f um" [expr {$x1 / double($dbu)}] [expr {$x2 / double($dbu)}]]
}
puts [format "grid: %d M5 keep-outs over %d pins in the north strip" [llength $merged] $north_pins]

# No M5 strap in the channels between the tiles of a row either: they hold no rows to feed, and the hops cross
# them on M4 and M6.
set tile_boxes [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "qra_tile"} continue
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
foreach box $tile_boxes {
  lassign $box x1 y1 x2 y2
  set next_x {}
  foreach other $tile_boxes {
    if {[lindex $other 1] == $y1 && [lindex $other 0] > $x2} { lappend next_x [lindex $other 0] }
  }
  if {[llength $next_x] == 0} continue
  lappend keepouts [odb::dbObstruction_create $block $m5 $x2 $y1 [tcl::mathfunc::min {*}$next_x] $y2]
}

# Keep M5 straps off the banks' pin edges, where the router reaches their M4 pins.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set box [$inst getBBox]
  set halo [expr {round($bank_halo * $dbu)}]
  set reach [expr {round(0.6 * $dbu)}]
  if {[$inst getOrient] eq "MY"} {
    set x1 [expr {[$box xMax] - $reach}]
    set x2 [expr {[$box xMax] + $halo}]
  } else {
    set x1 [expr {[$box xMin] - $halo}]
    set x2 [expr {[$box xMin] + $reach}]
  }
  lappend keepouts [odb::dbObstruction_create $block $m5 $x1 [expr {[$box yMin] - $halo}] $x2 [expr {[$box yMax] + $halo}]]
}
pdngen
foreach obstruction $keepouts { odb::dbObstruction_destroy $obstruction }
write_db $top_dir/2_4_pdn.odb

# Bump source points for sign-off
# Every point must fall on an M9 strap of its own net, or sign-off would feed the grid from nowhere.
set m9_straps {VDD {} VSS {}}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        dict lappend m9_straps $net [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
proc on_m9_strap {net x y} {
  global m9_straps dbu
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  foreach strap [dict get $m9_straps $net] {
    lassign $strap x1 y1 x2 y2
    if {$px > $x1 && $px < $x2 && $py > $y1 && $py < $y2} { return 1 }
  }
  return 0
}
set points {VDD {} VSS {}}
for {set row 0} {$row < $rows} {incr row} {
  set y [expr {$bump_y + $row * $bump_pitch / 2}]
  set net [expr {$row % 2 ? "VSS" : "VDD"}]
  set shift [expr {$row % 2 ? $bump_pitch / 2 : 0}]
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$bump_x + $shift + $column * $bump_pitch}]
    if {$x + $bump_pad / 2 > $die_width} continue
    foreach side {-5.0 5.0} {
      foreach step {-6.0 -3.0 0.0 3.0 6.0} {
        set point_x [expr {$x + $side}]
        set point_y [expr {$y + $step}]
        if {![on_m9_strap $net $point_x $point_y]} {
          error [format "bump point (%.3f, %.3f) is on no M9 strap of %s" $point_x $point_y $net]
        }
        dict lappend points $net [format {["M9", %.3f, %.3f]} $point_x $point_y]
      }
    }
  }
}
set out [open $top_dir/bumps.toml w]
puts $out "\[power.sources\]"
foreach net {VDD VSS} {
  puts $out "$net = \[\n  [join [dict get $points $net] ",\n  "],\n\]"
}
close $out
puts "bumps: [expr {[llength [dict get $points VDD]] / 10}] VDD and [expr {[llength [dict get $points VSS]] / 10}] VSS, written to $top_dir/bumps.toml"
