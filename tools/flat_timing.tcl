# Flat setup and hold of every tile-to-tile hop, of the paths inside each tile and of the whole design, one
# mode and one corner per session

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc require_file {path} {
  if {![file readable $path]} {
    fail "missing $path"
  }
  return $path
}

if {[catch {

set project_root [file normalize [file join [file dirname [info script]] ..]]
source $project_root/flow/common.tcl

set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow]
set processes {slow SS typical TT fast FF}
if {![dict exists $processes $corner]} {
  fail "corner $corner is none of [dict keys $processes]"
}
set process [dict get $processes $corner]
set sdc_file [require_file $project_root/constraints/qra_top.$mode.sdc]

# Views written by sign-off, or the flow's own when named
set signoff_dir $project_root/build/signoff
set top_netlist [require_file [setting FLAT_TOP_NETLIST $signoff_dir/qra_top/layout/final.v]]
# FLAT_TILE_LIB times the tiles through their Liberty view instead, to hold the view against the flat run.
# FLAT_TILE_LIB_EARLY names the early view that goes with it, for the earliest arrivals.
set tile_lib [setting FLAT_TILE_LIB ""]
set tile_lib_early [setting FLAT_TILE_LIB_EARLY ""]
if {$tile_lib eq ""} {
  set tile_netlist [require_file [setting FLAT_TILE_NETLIST $signoff_dir/qra_tile/layout/final.v]]
  set tile_spef [require_file [setting FLAT_TILE_SPEF $signoff_dir/qra_tile/parasitics/$process.spef]]
} else {
  require_file $tile_lib
  if {$tile_lib_early eq ""} {
    fail "FLAT_TILE_LIB is set without its early view FLAT_TILE_LIB_EARLY"
  }
  require_file $tile_lib_early
}
# A top placed but not yet routed has no SPEF. FLAT_TOP_SPEF=none times its nets as ideal wires and says so.
set top_spef [setting FLAT_TOP_SPEF $signoff_dir/qra_top/parasitics/$process.spef]
if {$top_spef ne "none"} {
  require_file $top_spef
}

# Libraries of one corner
# Only one corner is loaded, because with several every cell would take the slow clock-to-output.
foreach lib [corner_libraries $process] {
  read_liberty $lib
}
read_liberty [require_file $lib_dir/fakeregfile_128x64.lib]
if {$tile_lib ne ""} {
  read_liberty -max $tile_lib
  read_liberty -min $tile_lib_early
}

# Both netlists, linked flat
# The tile is read last so that its netlist replaces any empty qra_tile module in the top's.
read_verilog $top_netlist
if {$tile_lib eq ""} {
  read_verilog $tile_netlist
}
link_design qra_top

# Tile copies by index
set tiles {}
foreach cell [get_cells -filter "ref_name == qra_tile" *] {
  set name [get_full_name $cell]
  if {![regexp {g_tile\[(\d+)\]} $name -> index]} {
    fail "tile instance $name has no index in its name"
  }
  dict set tiles $index $cell
}
set tile_count [dict size $tiles]
if {$tile_count < 2 || $tile_count % 2} {
  fail "found $tile_count tile instances, expected an even number of at least 2"
}

# Parasitics
if {$top_spef ne "none"} {
  read_spef $top_spef
}
if {$tile_lib eq ""} {
  dict for {index cell} $tiles {
    read_spef -path [get_full_name $cell] $tile_spef
  }
}

# A SPEF whose names miss the netlist only warns, so the annotation is counted. An input port that drives
# nothing (an address bit above the decoded window, say) has no wire and so no parasitics, and is not counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set partial 0
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
set unannotated 0
set unloaded 0
set section [lindex [split [string map {"Found " \x01} $annotation] \x01] 1]
foreach line [lrange [split $section \n] 1 end] {
  set driver [string trim $line]
  if {$driver eq ""} continue
  # A port's net carries the port's name.
  set port [get_ports -quiet $driver]
  set net [get_nets -quiet $driver]
  if {$port ne "" && ($net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0)} {
    incr unloaded
    continue
  }
  # With tile views, the north row's feedthrough outputs drive nothing in the top either.
  set pin [get_pins -quiet $driver]
  if {$tile_lib ne "" && $pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] < 2} {
      incr unloaded
      continue
    }
  }
  incr unannotated
}
puts "parasitics: $unannotated drivers unannotated, $partial partially, $unloaded ports and pins without loads left out"
if {$top_spef ne "none" && $unannotated > 0} {
  fail "$unannotated drivers have no parasitics"
}

# Constraints of the mode, with the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

}]} {
  fail "cannot load the flat design: $::errorInfo"
}

if {[info exists flat_load_only]} {
  return
}

# Port pins of a tile copy whose names match the pattern
proc tile_pins {cell pattern} {
  set found {}
  foreach pin [get_pins -of_objects $cell] {
    if {[regexp $pattern [get_property $pin name]]} {
      lappend found $pin
    }
  }
  return $found
}

# Worst path of one kind out of a tile's east pins: {slack startpoint endpoint}, or empty
# The timer finds no path through two hierarchical pins on one net, so only the driving side is named and the
# endpoint is checked afterwards.
proc hop_path {from_pins path_delay} {
  set worst {}
  foreach path_end [find_timing_paths -through $from_pins -path_delay $path_delay \
                      -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq {} || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path_end startpoint]] \
                   [get_full_name [get_property $path_end endpoint]]]
    }
  }
  return $worst
}

# Worst path of one kind from a tile's registers to its own: {slack startpoint endpoint}, or empty
proc internal_path {cells path_delay} {
  set worst {}
  foreach path_end [find_timing_paths -from $cells -to $cells -path_delay $path_delay \
                      -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq {} || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path_end startpoint]] \
                   [get_full_name [get_property $path_end endpoint]]]
    }
  }
  return $worst
}

set problems {}

# Paths inside each tile copy need its netlist, so a run on the tile's Liberty view leaves them out.
if {$tile_lib eq ""} {
  # Registers of each tile copy
  set tile_names {}
  dict for {index cell} $tiles {
    dict set tile_names [get_full_name $cell] $index
  }
  set tile_registers {}
  foreach cell [all_registers -cells] {
    set head [lindex [split [get_full_name $cell] /] 0]
    if {[dict exists $tile_names $head]} {
      dict lappend tile_registers [dict get $tile_names $head] $cell
    }
  }

  # Paths inside each tile, register to register, with the clock through both levels' trees
  set worst_internal {setup {} hold {}}
  puts "tile internal paths, register to register"
  puts [format "%-9s %12s %12s" tile "setup (ps)" "hold (ps)"]
  foreach index [lsort -integer [dict keys $tiles]] {
    if {![dict exists $tile_registers $index]} {
      lappend problems "tile $index has no registers in the flat design"
      continue
    }
    set slacks {}
    foreach {check path_delay} {setup max hold min} {
      set path [internal_path [dict get $tile_registers $index] $path_delay]
      if {$path eq {}} {
        lappend problems "tile $index has no internal $check path"
        lappend slacks -
        continue
      }
      lassign $path slack startpoint endpoint
      lappend slacks [format %.1f $slack]
      if {$slack < 0} {
        lappend problems [format "tile %d internal %s slack %.1f ps, %s to %s" $index $check $slack $startpoint $endpoint]
      }
      set best [dict get $worst_internal $check]
      if {$best eq {} || $slack < [lindex $best 0]} {
        dict set worst_internal $check [list $slack $index $startpoint $endpoint]
      }
    }
    puts [format "%-9s %12s %12s" $index {*}$slacks]
  }
  foreach check {setup hold} {
    if {[dict get $worst_internal $check] ne {}} {
      lassign [dict get $worst_internal $check] slack index startpoint endpoint
      puts [format "worst internal %s: %.1f ps (tile %d), %s to %s" $check $slack $index $startpoint $endpoint]
    }
  }
}

set east_hop [expr {$tile_count / 2 - 1}]
set worst {setup {} hold {}}
if {$tile_lib eq ""} {
  puts "flat hops, mode $mode, corner $corner ($process), $tile_count tiles"
} else {
  puts "hops through the tile view [file tail $tile_lib], mode $mode, corner $corner ($process), $tile_count tiles"
}
puts [format "%-9s %12s %12s" hop "setup (ps)" "hold (ps)"]

for {set index 0} {$index < $tile_count - 1} {incr index} {
  set source [dict get $tiles $index]
  set sink [dict get $tiles [expr {$index + 1}]]
  set source_name [get_full_name $source]
  set sink_name [get_full_name $sink]
  set from_pins [tile_pins $source {^(chain_out_|row_out_data)}]
  set label "$index -> [expr {$index + 1}]"
  set slacks {}

  foreach {check path_delay} {setup max hold min} {
    set path [hop_path $from_pins $path_delay]
    if {$path eq {}} {
      lappend problems "hop $label has no $check path"
      lappend slacks -
      continue
    }
    lassign $path slack startpoint endpoint
    lappend slacks [format %.1f $slack]

    # A hop runs from a register in one tile straight into a register of the next.
    if {[string first "$source_name/" $startpoint] != 0 || [string first "$sink_name/" $endpoint] != 0} {
      lappend problems "hop $label $check path runs from $startpoint to $endpoint"
    }
    if {$slack < 0} {
      lappend problems [format "hop %s %s slack %.1f ps, %s to %s" $label $check $slack $startpoint $endpoint]
    }
    set best [dict get $worst $check]
    if {$best eq {} || $slack < [lindex $best 0]} {
      dict set worst $check [list $slack $label]
    }
    if {$index == $east_hop} {
      dict set east $check $slack
    }
  }
  puts [format "%-9s %12s %12s%s" $label {*}$slacks [expr {$index == $east_hop ? "   east turn" : ""}]]
}

foreach check {setup hold} {
  if {[dict get $worst $check] ne {}} {
    lassign [dict get $worst $check] slack label
    puts [format "worst hop %s: %.1f ps (hop %s)" $check $slack $label]
  }
  if {[info exists east] && [dict exists $east $check]} {
    puts [format "east turn %s: %.1f ps" $check [dict get $east $check]]
  }
}

# Worst path of the whole design
# This also covers the paths between the levels (top registers and ports to a tile, a tile to the banks and
# the egress), which neither the hops nor the tiles' internal paths include.
foreach {check path_delay} {setup max hold min} {
  set path {}
  foreach path_end [find_timing_paths -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$path eq {} || $slack < [lindex $path 0]} {
      set path [list $slack [get_full_name [get_property $path_end startpoint]] \
                  [get_full_name [get_property $path_end endpoint]]]
    }
  }
  if {$path eq {}} {
    lappend problems "the design has no $check path"
    continue
  }
  lassign $path slack startpoint endpoint
  puts [format "worst path %s: %.1f ps, %s to %s" $check $slack $startpoint $endpoint]
  if {$slack < 0} {
    lappend problems [format "%s slack %.1f ps, %s to %s" $check $slack $startpoint $endpoint]
  }
}

# Scan enable across both levels
# The shift mode leaves scan_en free, so its tree from the port through the top and into every tile is timed to
# each SE pin and clock-gate test pin. Each group gets its worst setup and hold slack, latest arrival and worst
# slew, and every pin of the tree is held to the kit's 320 ps slew limit.
if {$mode eq "shift" && $tile_lib eq ""} {
  set enable_port [get_ports scan_en]
  set slew_limit 320.0
  # The tree is traced from the port through buffers, inverters and the tiles' boundaries to its last pins.
  set groups {}
  set tree_pins {}
  set nets [list [get_nets scan_en]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} continue
      if {[get_property $pin is_hierarchical]} {
        set inner [get_nets -quiet [get_full_name $pin]]
        if {$inner ne ""} {
          lappend nets $inner
        }
        continue
      }
      lappend tree_pins $pin
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set level [expr {[string first / [get_full_name $cell]] >= 0 ? "tile" : "top"}]
      if {[string match SDFH* $master] && [get_property $pin name] eq "SE"} {
        dict lappend groups "$level scan flops" $pin
      } elseif {[string match ICG* $master] && [get_property $pin name] eq "SE"} {
        dict lappend groups "$level clock gates" $pin
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend nets [get_nets -of_objects $output]
        }
      } else {
        lappend problems "scan_en reaches [get_full_name $pin] ($master), which is no SE pin"
      }
    }
  }
  foreach group {"top scan flops" "top clock gates" "tile scan flops" "tile clock gates"} {
    if {![dict exists $groups $group]} {
      dict set groups $group {}
    }
  }
  puts "scan enable, mode $mode, corner $corner ($process)"
  puts [format "%-18s %6s %12s %12s %14s %12s" group pins "setup (ps)" "hold (ps)" "arrival (ps)" "slew (ps)"]
  dict for {group pins} $groups {
    if {![llength $pins]} {
      puts [format "%-18s %6d %12s %12s %14s %12s" $group 0 - - - -]
      continue
    }
    set figures {}
    foreach path_delay {max min} {
      set path_ends [find_timing_paths -from $enable_port -to $pins -path_delay $path_delay \
        -group_path_count 1 -endpoint_path_count 1]
      if {![llength $path_ends]} {
        lappend problems "scan_en has no [dict get {max setup min hold} $path_delay] path to the $group"
        lappend figures {}
        continue
      }
      set path_end [lindex $path_ends 0]
      lappend figures [list [get_property $path_end slack] [get_property [lindex [get_property $path_end points] end] arrival]]
    }
    lassign $figures setup hold
    set worst_slew 0.0
    foreach pin $pins {
      set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
    }
    puts [format "%-18s %6d %12.1f %12.1f %14.1f %12.1f" $group [llength $pins] [lindex $setup 0] [lindex $hold 0] \
      [lindex $setup 1] $worst_slew]
    foreach check {setup hold} {
      set slack [lindex [set $check] 0]
      if {$slack ne "" && $slack < 0} {
        lappend problems [format "scan_en %s slack %.1f ps at the %s" $check $slack $group]
      }
    }
  }
  set worst_pin {}
  set worst_slew 0.0
  foreach pin $tree_pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "scan enable tree: worst slew %.1f ps at %s" $worst_slew $worst_pin]
  if {$worst_slew > $slew_limit} {
    lappend problems [format "scan_en tree slew %.1f ps at %s, over %.0f ps" $worst_slew $worst_pin $slew_limit]
  }
}

if {$top_spef eq "none"} {
  puts "note: the top's nets carry no parasitics in this run"
}

if {[llength $problems]} {
  foreach problem $problems {
    puts "FAIL: $problem"
  }
  exit 1
}
puts "PASS: every path of the design, the hops and every tile's internal paths among them, meets setup and hold in mode $mode at $corner"
exit 0
