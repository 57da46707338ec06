# Insertion delay and skew of clk from the top's port to every register and bank clock pin, tiles flat

set flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

# The specification's limits in ps
set insertion_limit 595.0
set skew_limit 100.0

# Instances of each cell in a netlist, read from the file itself
proc netlist_cells {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set cells {}
  foreach {line cell name} [regexp -all -line -inline {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $text] {
    if {$cell ne "module"} {
      dict incr cells $cell
    }
  }
  return $cells
}

# Clock sinks in a netlist: register clock pins, and both clock pins of each bank
proc netlist_sinks {path} {
  set sinks 0
  dict for {cell count} [netlist_cells $path] {
    if {$cell eq "qra_tile"} {
      continue
    }
    set lib_cell [get_lib_cells -quiet */$cell]
    if {$lib_cell eq ""} {
      fail "$path holds $cell, which has no Liberty view"
    }
    foreach lib_pin [get_lib_pins -of_objects [lindex $lib_cell 0]] {
      if {[get_property $lib_pin is_register_clock]
          || ($cell eq "fakeregfile_128x64" && [get_property $lib_pin is_clock])} {
        incr sinks $count
      }
    }
  }
  return $sinks
}

# Earliest and latest arrival of one edge over the sinks, from that edge at the port:
# {earliest earliest_pin latest latest_pin}, with min or max naming the timer's analysis
proc sink_arrivals {pins edge analysis} {
  global fall_time
  set edge_time [expr {$edge eq "rise" ? 0.0 : $fall_time}]
  set earliest {}
  set latest {}
  foreach pin $pins {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge $analysis]
    if {$path eq "NULL"} {
      fail "no $edge arrival of clk at [get_full_name $pin]"
    }
    set arrival [sta::time_sta_ui [$path arrival]]
    if {![string is double -strict $arrival] || abs($arrival) > 1e5} {
      fail "cannot read the $edge arrival at [get_full_name $pin]: $arrival"
    }
    set arrival [expr {$arrival - $edge_time}]
    if {$earliest eq {} || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival [get_full_name $pin]]
    }
    if {$latest eq {} || $arrival > [lindex $latest 0]} {
      set latest [list $arrival [get_full_name $pin]]
    }
  }
  return [concat $earliest $latest]
}

if {$tile_lib ne ""} {
  fail "the clock tree is measured on the tiles' netlists, not on the view $tile_lib"
}

if {[catch {

set clock [get_clocks clk]
set fabric_clock [get_clocks hclk]

# Sinks the timer sees, by level
set tile_names {}
dict for {index cell} $tiles {
  dict set tile_names [get_full_name $cell] $index
}
set banks [get_cells -filter "ref_name == fakeregfile_128x64" -hierarchical *]
set bank_pins [get_pins -of_objects $banks -filter "name == rclk || name == wclk"]
set sinks {}
foreach pin [concat [all_registers -clock_pins -clock $clock] $bank_pins] {
  dict set sinks [get_full_name $pin] $pin
}
set fabric_sinks {}
foreach pin [all_registers -clock_pins -clock $fabric_clock] {
  set name [get_full_name $pin]
  if {[dict exists $sinks $name]} {
    fail "$name is clocked by both clk and hclk"
  }
  dict set fabric_sinks $name $pin
}
set top_count 0
set tile_counts {}
foreach name [concat [dict keys $sinks] [dict keys $fabric_sinks]] {
  set head [lindex [split $name /] 0]
  if {[dict exists $tile_names $head]} {
    dict incr tile_counts [dict get $tile_names $head]
  } else {
    incr top_count
  }
}

# Sinks the netlists hold
# A register that no clock reaches drops out of the timer's lists, so both levels are counted apart.
set top_expected [netlist_sinks $top_netlist]
set tile_expected [netlist_sinks $tile_netlist]
set tile_instances [dict get [netlist_cells $top_netlist] qra_tile]
if {$tile_instances != $tile_count} {
  fail "the top's netlist holds $tile_instances tiles, the timer links $tile_count"
}
if {$top_count != $top_expected} {
  fail "clk and hclk reach $top_count clock sinks of the top, its netlist holds $top_expected"
}
dict for {index cell} $tiles {
  set count [expr {[dict exists $tile_counts $index] ? [dict get $tile_counts $index] : 0}]
  if {$count != $tile_expected} {
    fail "clk reaches $count clock sinks in tile $index, the tile's netlist holds $tile_expected"
  }
}
set pins [dict values $sinks]
set tile_sinks [expr {[dict size $sinks] + [dict size $fabric_sinks] - $top_count}]

# Arrivals with the constraints' derates, reported only
set fall_time [sta::time_sta_ui [lindex [$clock waveform] 1]]
sta::find_timing_cmd 0
set derated_rise [concat [lrange [sink_arrivals $pins rise min] 0 1] [lrange [sink_arrivals $pins rise max] 2 3]]
set derated_fall [concat [lrange [sink_arrivals $pins fall min] 0 1] [lrange [sink_arrivals $pins fall max] 2 3]]

# Arrivals without derates
# The Liberty gives pin capacitance as a range, so the min and max analyses still differ. The limits are held
# on the max analysis alone, and the spread from the min analysis's earliest is reported beside it.
unset_timing_derate
sta::find_timing_cmd 0
set rise [sink_arrivals $pins rise max]
set mixed_rise [concat [lrange [sink_arrivals $pins rise min] 0 1] [lrange $rise 2 3]]
set fall [sink_arrivals $pins fall max]

}]} {
  fail "cannot measure the clock tree: $::errorInfo"
}

puts "clk tree, corner $corner ($process): [llength $pins] clock sinks, $tile_sinks in $tile_count tiles and\
  [llength $bank_pins] on banks, and [dict size $fabric_sinks] on hclk; the netlists hold\
  [expr {$top_expected + $tile_count * $tile_expected}] in all"
puts [format "%-5s %-30s %9s %9s %9s" edge arrivals earliest latest skew]
set rows [list \
  rise "max, no derates (judged)" $rise \
  rise "min to max, no derates" $mixed_rise \
  rise "min to max, 5% derates" $derated_rise \
  fall "max, no derates" $fall \
  fall "min to max, 5% derates" $derated_fall]
foreach {edge label figures} $rows {
  lassign $figures early early_pin late late_pin
  puts [format "%-5s %-30s %9.1f %9.1f %9.1f" $edge $label $early $late [expr {$late - $early}]]
}
foreach {edge label figures} $rows {
  lassign $figures early early_pin late late_pin
  puts "$edge, $label: earliest $early_pin, latest $late_pin"
}
if {$top_spef eq "none"} {
  puts "note: the top's nets carry no parasitics in this run"
}

# Insertion delay is held at the slow corner, where it is longest, and skew at every corner
lassign $rise early early_pin late late_pin
set skew [expr {$late - $early}]
set problems {}
if {$corner eq "slow" && $late > $insertion_limit} {
  lappend problems [format "insertion delay %.1f ps at %s, limit %.0f ps" $late $late_pin $insertion_limit]
}
if {$skew > $skew_limit} {
  lappend problems [format "skew %.1f ps from %s to %s, limit %.0f ps" $skew $early_pin $late_pin $skew_limit]
}

if {[llength $problems]} {
  foreach problem $problems {
    puts "FAIL: $problem"
  }
  exit 1
}
puts "PASS: clk [expr {$corner eq "slow" ? "insertion delay and skew are" : "skew is"}] within the limits at $corner"
exit 0
