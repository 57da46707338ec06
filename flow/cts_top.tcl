# Clock trunks, register trees and timing repair of qra_top
source [file dirname [info script]]/setup_top.tcl

read_db $top_dir/3_scan.odb
read_top_libs
set_top_rc
read_top_constraints
apply_dont_use
keep_crossings_straight
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Clock wires
# The trees are estimated on M6 (12 ohm/um), not at the platform's 51 ohm/um, because their long horizontal
# wires go to M6.
set_wire_rc -clock -layer M6

proc microns {value} {
  global dbu
  expr {$value / double($dbu)}
}

# Placement buffers on the clock nets
# repair_design buffered the ideal clock nets as long wires. Those buffers go, and their loads return to the
# port's net, before the trees are built.
proc flatten_clock {port} {
  global block
  set net [[$block findBTerm $port] getNet]
  set removed 0
  set buffers [list NULL]
  while {[llength $buffers]} {
    set buffers {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend buffers $inst
      }
    }
    foreach inst $buffers {
      set output [[$inst findITerm Y] getNet]
      set loads {}
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      foreach iterm $loads {
        $iterm connect $net
      }
      incr removed
    }
  }
  puts "$port: removed $removed placement buffers"
}
flatten_clock clk
flatten_clock hclk

# Sinks of clk
set clock_net [[$block findBTerm clk] getNet]
set tile_pins {}
set gate_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master getName] eq "qra_tile"} {
    lappend tile_pins $iterm
  } elseif {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
    lappend gate_pins $iterm
  } elseif {[string match SDFH* [$master getName]]} {
    lappend register_pins $iterm
  } else {
    error "clk reaches [$inst getName]/[[$iterm getMTerm] getName] ([$master getName]), which no tree serves"
  }
}

# Bank clock pins
# Each macro clock pin hangs on its own gate, which stays beside it. The gates' clock pins are the sinks of the
# bank pair heads, and the macro pins are the ones aimed and reported.
set bank_pins {}
foreach iterm $gate_pins {
  set loads {}
  foreach load [[[[$iterm getInst] findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal]} { lappend loads $load }
  }
  if {[llength $loads] != 1 || [[[[lindex $loads 0] getInst] getMaster] getName] ne "fakeregfile_128x64"} {
    error "the gate [[$iterm getInst] getName] does not drive exactly one bank clock pin"
  }
  lappend bank_pins [lindex $loads 0]
}
foreach iterm [concat $tile_pins $gate_pins $register_pins] {
  $iterm disconnect
}
puts "clk sinks: [llength $tile_pins] tiles, [llength $gate_pins] bank clock gates, [llength $register_pins] registers"

# Trunk geometry
# The south trunk runs in the gap between the banks and the south tiles, and the middle trunk in the channel
# between the rows. Each tile's clock pin is at the centre of its south edge, next to its trunk.
set south_bottom [tcl::mathfunc::min {*}[lmap iterm $tile_pins {[[$iterm getInst] getBBox] yMin}]]
set south_row {}
set north_row {}
foreach iterm $tile_pins {
  set pin [$iterm getBBox]
  set entry [list [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]] $iterm]
  if {[[[$iterm getInst] getBBox] yMin] == $south_bottom} {
    lappend south_row $entry
  } else {
    lappend north_row $entry
  }
}
set south_row [lsort -real -index 0 $south_row]
set north_row [lsort -real -index 0 $north_row]
if {[llength $south_row] != [llength $north_row]} {
  error "[llength $south_row] south tiles against [llength $north_row] north tiles"
}
set south_tile_box [[[lindex $south_row 0 1] getInst] getBBox]
set north_tile_box [[[lindex $north_row 0 1] getInst] getBBox]
set bank_top [tcl::mathfunc::max {*}[lmap iterm $bank_pins {[[$iterm getInst] getBBox] yMax}]]
set south_y [expr {([microns $bank_top] + $bank_halo + [microns [$south_tile_box yMin]]) / 2}]
set middle_y [expr {([microns [$south_tile_box yMax]] + [microns [$north_tile_box yMin]]) / 2}]
set array_west [microns [$south_tile_box xMin]]
set split_x [expr {$array_west / 2}]
set split_y [expr {($south_y + $middle_y) / 2}]
set row_centre [expr {([lindex $south_row 0 0] + [lindex $south_row end 0]) / 2}]

# Buffers by hand
# The trunk nets get twice the spacing but the default width, because M4 to M7 allow only the widths of their
# width tables (a doubled width left 97 shorts and rect-only markers on M5).
create_ndr -name clock_trunk -spacing {M4:M7 *2}
proc clock_buffer {name master x y input} {
  global db block dbu
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_out]
  [$inst findITerm Y] connect $net
  $net setSigType CLOCK
  return $net
}

# A straight run of equal repeaters, spaced at most feed_step apart and ending at the row tree's root
set trunk_buffer BUFx12f_ASAP7_75t_SL
set feed_step 130.0
proc feed {name from_x to_x y input} {
  global feed_step trunk_buffer
  set stages [expr {int(ceil(($to_x - $from_x) / $feed_step)) - 1}]
  set net $input
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$from_x + $stage * ($to_x - $from_x) / ($stages + 1)}]
    set net [clock_buffer ${name}_$stage $trunk_buffer $x $y $net]
  }
  return $net
}

# A binary tree along one row, with a buffer at the midpoint of each span and a tap under each clock pin,
# so every tile of the row sees the same wire and the same buffers.
proc row_tree {name positions y input} {
  global trunk_buffer
  set x [expr {([lindex $positions 0] + [lindex $positions end]) / 2}]
  set net [clock_buffer $name $trunk_buffer $x $y $input]
  if {[llength $positions] == 1} {
    return [list $net]
  }
  set half [expr {[llength $positions] / 2}]
  concat [row_tree ${name}_0 [lrange $positions 0 $half-1] $y $net] \
    [row_tree ${name}_1 [lrange $positions $half end] $y $net]
}

# Trunks
# The root buffer stands in the west strip halfway between the two trunks, so both feeds are equally long.
# The rows' trees start at the middle of the array.
set root_net [clock_buffer clock_root BUFx16f_ASAP7_75t_SL $split_x $split_y $clock_net]
set south_taps {}
foreach {row y} [list south $south_y middle $middle_y] {
  set tiles [expr {$row eq "south" ? $south_row : $north_row}]
  set feed_net [feed clock_${row}_feed $split_x $row_centre $y $root_net]
  set taps [row_tree clock_${row}_tree [lmap tile $tiles {lindex $tile 0}] $y $feed_net]
  foreach tile $tiles tap $taps {
    [lindex $tile 1] connect $tap
  }
  set ${row}_taps $taps
}
foreach net [$block getNets] {
  if {[string match clock_root* [$net getName]] || [string match clock_*_feed* [$net getName]] ||
      [string match clock_*_tree* [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# Register groups
# Registers west of the array form two groups, split at the height of the root, and every other register joins
# the column whose tile clock pin is nearest in x, on the south trunk or, above the root's height, on the
# middle one. On the first build with gated bank clocks a register in the middle channel hung on column 0's
# south tree, 110 um from its leaf buffers, with 107 ps of clock slew at TT against sign-off's 60 ps. The southern west group and the columns hang on south taps,
# and the northern west group on the first north tile's tap, so each latency is made of the same wire and
# buffers as the tiles' and follows them from corner to corner. One west group hung on the south trunk left
# the registers at the strip's north end 70 ps after the rest.
set group_pins {}
foreach iterm $register_pins {
  set box [[$iterm getInst] getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {$x < $array_west} {
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set group [expr {$y < $split_y ? "west_south" : "west_north"}]
  } else {
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set row [expr {$y < $split_y ? $south_row : $north_row}]
    set column 0
    for {set index 1} {$index < [llength $row]} {incr index} {
      if {abs([lindex $row $index 0] - $x) < abs([lindex $row $column 0] - $x)} {
        set column $index
      }
    }
    set group [expr {$y < $split_y ? "column_$column" : "middle_$column"}]
  }
  dict lappend group_pins $group $iterm
}
puts "register groups: [dict map {group pins} $group_pins {llength $pins}]"

# Each group has a head buffer, whose net the tree builder takes as its root. Delay buffers go in front of
# the head later.
set group_heads {}
set group_delays {}
dict for {group pins} $group_pins {
  if {$group eq "west_south"} {
    set feed_net [lindex $south_taps 0]
    set x [expr {$array_west - 4.0}]
    set y $south_y
  } elseif {$group eq "west_north"} {
    set feed_net [lindex $middle_taps 0]
    set x [expr {$array_west - 4.0}]
    set y $middle_y
  } elseif {[string match middle_* $group]} {
    set column [string range $group 7 end]
    set feed_net [lindex $middle_taps $column]
    set x [expr {[lindex $north_row $column 0] + 2.0}]
    set y $middle_y
  } else {
    set column [string range $group 7 end]
    set feed_net [lindex $south_taps $column]
    set x [expr {[lindex $south_row $column 0] + 2.0}]
    set y $south_y
  }
  set net [clock_buffer clock_$group BUFx4_ASAP7_75t_SL $x $y $feed_net]
  dict set group_heads $group [$block findInst clock_$group]
  dict set group_delays $group {}
  foreach iterm $pins {
    $iterm connect $net
  }
}

# Bank pairs
# The four clock gates of a bank pair get a head of their own in the pair's gap, fed from the column's south
# tap. The banks' clock pins, behind their gates, are aimed at the tiles' earliest registers, because every
# bank input comes straight from a tile register and the macro needs 50 ps of hold.
set bank_columns {}
foreach iterm $gate_pins {
  set x [microns [[$iterm getBBox] xMin]]
  set column 0
  for {set index 1} {$index < [llength $south_row]} {incr index} {
    if {abs([lindex $south_row $index 0] - $x) < abs([lindex $south_row $column 0] - $x)} {
      set column $index
    }
  }
  dict lappend bank_columns $column $iterm
}
dict for {column pins} $bank_columns {
  set box [[lindex $pins 0] getBBox]
  set xs [lmap iterm $pins {microns [[$iterm getBBox] xMin]}]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set net [clock_buffer clock_banks_$column BUFx8_ASAP7_75t_SL $x [microns [$box yMin]] [lindex $south_taps $column]]
  dict set group_heads banks_$column [$block findInst clock_banks_$column]
  dict set group_delays banks_$column {}
  foreach iterm $pins {
    $iterm connect $net
  }
}

# Register trees
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set tree_roots [concat hclk [lmap group [dict keys $group_pins] {string cat clock_ $group _out}]]
clock_tree_synthesis -clk_nets $tree_roots \
  -root_buf BUFx16f_ASAP7_75t_SL -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -balance_levels -dont_use_dummy_load

# Tree timing
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Tile register latency
set tile_trees {}
foreach corner {slow fast} {
  dict set tile_trees $corner [tile_tree $corner]
}

# Arrival of the rising clock edge at a pin, in ps, once the timing is up to date
proc arrival {iterm corner} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  expr {[dict get $times clk $corner] * 1e12}
}

# Latency figures of clk at both corners, in ps: every top register by group, the banks, the tile pins and
# the tiles' registers
proc clock_figures {} {
  global tile_pins bank_pins tile_trees
  set all_latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set latencies [dict get $all_latencies clk]
  set fabric_latencies [dict get $all_latencies hclk]
  set figures {}
  foreach corner {slow fast} {
    set groups {}
    set registers {}
    dict for {pin corners} $latencies {
      set value [expr {[dict get $corners $corner] * 1e12}]
      set inst [[sta::sta_to_db_pin $pin] getInst]
      lappend registers $value
      dict lappend groups [register_group [$inst findITerm CLK]] $value
    }
    set banks {}
    foreach iterm $bank_pins {
      set value [arrival $iterm $corner]
      lappend banks $value
      dict lappend groups [register_group $iterm] $value
    }
    set tiles [lmap iterm $tile_pins {arrival $iterm $corner}]
    lassign [dict get $tile_trees $corner] tree_min tree_max
    set tile_mean [expr {[tcl::mathop::+ {*}$tiles] / [llength $tiles] + ($tree_min + $tree_max) / 2}]
    set means [dict map {group values} $groups {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
    set fabric [lmap corners [dict values $fabric_latencies] {expr {[dict get $corners $corner] * 1e12}}]
    dict set means hclk [expr {[tcl::mathop::+ {*}$fabric] / [llength $fabric]}]
    set tile_first [expr {[tcl::mathop::+ {*}$tiles] / [llength $tiles] + $tree_min}]
    set earliest [tcl::mathfunc::min {*}$registers {*}$banks [expr {[tcl::mathfunc::min {*}$tiles] + $tree_min}]]
    set latest [tcl::mathfunc::max {*}$registers {*}$banks [expr {[tcl::mathfunc::max {*}$tiles] + $tree_max}]]
    dict set figures $corner [dict create registers $registers banks $banks tiles $tiles tile_mean $tile_mean \
      tile_first $tile_first group_means $means earliest $earliest latest $latest]
  }
  return $figures
}

# Group of a register or bank clock pin, from the head buffer above its tree
proc register_group {iterm} {
  global group_of_head
  set net [$iterm getNet]
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} {
      return none
    }
    if {[dict exists $group_of_head [$driver getName]]} {
      return [dict get $group_of_head [$driver getName]]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    set net [$input getNet]
  }
}
set group_of_head {}
dict for {group head} $group_heads {
  dict set group_of_head [$head getName] $group
}

# Fabric clock root
# In shift one tester edge clocks both trees, and the capture paths between them are timed for hold. hclk's
# tree reaches its 90 registers far sooner than clk's reaches the core's, so its root gets a delay chain like
# any register group, aimed at the same mean arrival.
set fabric_loads [[[$block findBTerm hclk] getNet] getITerms]
set fabric_root [[lindex $fabric_loads 0] getInst]
if {[llength $fabric_loads] != 1 || ![string match BUF* [[$fabric_root getMaster] getName]]} {
  error "hclk's port should drive one tree root buffer, and drives [llength $fabric_loads] pins"
}
dict set group_heads hclk $fabric_root
dict set group_delays hclk {}

# Group delay
# Each group gets the number of delay buffers that brings its mean arrival closest to its target at both
# corners: the tiles' mean register arrival for register groups, and their earliest for bank pairs.
proc add_delay {group} {
  global block db group_heads group_delays dbu
  set head [dict get $group_heads $group]
  set count [llength [dict get $group_delays $group]]
  # hclk's long chain is built of the trunks' flavour, so that it tracks them from SS to FF.
  set master [expr {$group eq "hclk" ? "BUFx2_ASAP7_75t_SL" : "BUFx2_ASAP7_75t_L"}]
  set inst [odb::dbInst_create $block [$db findMaster $master] clock_${group}_delay_$count]
  lassign [$head getLocation] x y
  $inst setLocation $x [expr {$y + ($count + 1) * round(0.27 * $dbu)}]
  $inst setPlacementStatus PLACED
  set input [$head findITerm A]
  set upstream [$input getNet]
  $input disconnect
  [$inst findITerm A] connect $upstream
  set net [odb::dbNet_create $block clock_${group}_delay_${count}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $input connect $net
  dict lappend group_delays $group $inst
}
proc remove_delay {group} {
  global group_heads group_delays
  set inst [lindex [dict get $group_delays $group] end]
  set head [dict get $group_heads $group]
  set net [[$inst findITerm Y] getNet]
  set upstream [[$inst findITerm A] getNet]
  set input [$head findITerm A]
  $input disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  $input connect $upstream
  dict set group_delays $group [lrange [dict get $group_delays $group] 0 end-1]
}

# One delay buffer more on every group gives each group's step. The count is then chosen from the present
# arrivals, legalised, and chosen again, because legalising spreads the delay buffers apart.
set before [clock_figures]
dict for {group head} $group_heads {
  add_delay $group
}
estimate_parasitics -placement
set after [clock_figures]
set steps {}
dict for {group head} $group_heads {
  foreach corner {slow fast} {
    dict set steps $group $corner [expr {max(1.0, [dict get $after $corner group_means $group] - \
      [dict get $before $corner group_means $group])}]
  }
}
foreach pass {1 2} {
  set now [clock_figures]
  set delay_report {}
  dict for {group head} $group_heads {
    set target [expr {[string match banks_* $group] ? "tile_first" : "tile_mean"}]
    set present [llength [dict get $group_delays $group]]
    set best {}
    set most [expr {$group eq "hclk" ? 100 : 40}]
    for {set count 0} {$count <= $most} {incr count} {
      set worst 0.0
      foreach corner {slow fast} {
        set gap [expr {[dict get $now $corner $target] - [dict get $now $corner group_means $group] - \
          ($count - $present) * [dict get $steps $group $corner]}]
        set worst [expr {max($worst, abs($gap))}]
      }
      if {![llength $best] || $worst < [lindex $best 1]} {
        set best [list $count $worst]
      }
    }
    lassign $best count worst
    while {[llength [dict get $group_delays $group]] > $count} {
      remove_delay $group
    }
    while {[llength [dict get $group_delays $group]] < $count} {
      add_delay $group
    }
    lappend delay_report [format "%-10s %3d delay buffers, predicted gap %5.1f ps" $group $count $worst]
  }
  detailed_placement
  estimate_parasitics -placement
}
puts [join $delay_report \n]

# Legal sites for the tree
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Tile balance
# The tiles' clock pins must lie within 30 ps of each other at every corner, or the hops between tiles lose hold.
proc tree_report {channel stage} {
  puts $channel "$stage"
  puts $channel [format "%-8s %9s %9s %9s %9s %9s %9s %9s %9s" corner tile_pin tile_pin tile_skew reg_min reg_max \
    tile_mean insertion skew]
  set figures [clock_figures]
  foreach corner {slow fast} {
    set tiles [dict get $figures $corner tiles]
    set registers [concat [dict get $figures $corner registers] [dict get $figures $corner banks]]
    puts $channel [format "%-8s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $corner \
      [tcl::mathfunc::min {*}$tiles] [tcl::mathfunc::max {*}$tiles] \
      [expr {[tcl::mathfunc::max {*}$tiles] - [tcl::mathfunc::min {*}$tiles]}] \
      [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] [dict get $figures $corner tile_mean] \
      [dict get $figures $corner latest] \
      [expr {[dict get $figures $corner latest] - [dict get $figures $corner earliest]}]]
  }
  foreach corner {slow fast} {
    puts $channel "$corner group means: [dict map {group value} [dict get $figures $corner group_means] {format %.1f $value}]"
  }
  return $figures
}
set balance [open $top_dir/4_cts_clock.rpt w]
set figures [tree_report $balance "after the trees"]
flush $balance
puts $balance [join $delay_report \n]
foreach corner {slow fast} {
  set tiles [dict get $figures $corner tiles]
  set spread [expr {[tcl::mathfunc::max {*}$tiles] - [tcl::mathfunc::min {*}$tiles]}]
  if {$spread > 30.0} {
    close $balance
    error [format "the tiles' clock pins spread over %.1f ps at the %s corner, above 30 ps" $spread $corner]
  }
}

# Constraints against the built tree
# Port budgets count from the registers' mean clock arrival once the tree exists, so the SDC is read again
# before any repair.
set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Timing repair at both corners
# Hold keeps 15 ps for the change from estimated to extracted wires and for flat timing across the tiles.
repair_design
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 15 -max_buffer_percent 20
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Reports
tree_report $balance "after timing repair"
close $balance
puts [exec cat $top_dir/4_cts_clock.rpt]
report_clock_latency -clocks hclk -scenes slow -digits 1 > $top_dir/4_cts_hclk.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $top_dir/4_cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $top_dir/4_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $top_dir/4_cts_electrical.rpt
close [open $top_dir/4_cts_crossing_hold.rpt w]
foreach {from to} {hclk clk clk hclk} {
  foreach corner {fast slow} {
    report_checks -path_delay min -from [get_clocks $from] -to [get_clocks $to] -scenes $corner \
      -format full_clock_expanded -digits 1 >> $top_dir/4_cts_crossing_hold.rpt
  }
}
write_top_summary $top_dir/4_cts_summary.rpt
puts [exec cat $top_dir/4_cts_summary.rpt]

write_db $top_dir/4_cts.odb
