# Setup ECO by threshold-voltage swap on the routed qra_top
# Each cell on a data path that misses setup at SS by less than the margin takes the SLVT cell of the same
# function and drive. The kit's flavours share one footprint and one set of pins, so the swap moves no cell and
# touches no wire: the ECO stage's routing and extracted wires stand, and only the GDS is streamed again.
source [file dirname [info script]]/setup_top.tcl

read_db $top_dir/6_eco.odb
read_top_libs
set_top_rc
set ::clock_tree_built 1
# A swap drops the extracted wires of the nets on the swapped cell, so the SPEF is read again after each batch.
proc read_eco_spef {} {
  global top_dir
  foreach corner {slow fast} {
    read_spef -corner $corner $top_dir/6_eco.spef
  }
}

# Constraints on extracted wires
# The reference registers of the port budgets are picked when the constraints are read, so the SPEF comes first,
# as at sign-off. Picked on a tree without wires, the core clock's register sat 4.1 ps after its mean at SS on the
# release build's ECO database, and the stage read 3.8 ps of setup where the one-corner report reads 8.5 ps.
read_eco_spef
read_top_constraints
set_propagated_clock [all_clocks]
read_eco_spef
set block [ord::get_db_block]

# Straight crossings
# A database from an ECO stage without the straightening gets it here. Only the wires of such nets change,
# and the final extraction below reads them.
keep_crossings_straight
set blockers [crossing_track_blockers [lay_crossings_straight]]
if {[dict size $blockers]} {
  error "hops laid straight here run over other nets, which this stage cannot route: $blockers"
}
write_top_summary $top_dir/7_vt_before.rpt
puts [exec cat $top_dir/7_vt_before.rpt]

# Setup margin in ps: paths under it are swapped. Sign-off reads input paths worse by the reference-register
# offset at SS (15.4 ps on the second layout pass), and 5 ps covers what is left between the two timers. The
# flat run across both levels counts the port budgets from the mean arrival of every register, the tiles' among
# them, and read input paths 5.5 ps worse than sign-off on release 1.0 and 12.3 ps worse on the build of
# 24b1c5c (-10.5 against +1.8 ps at SS), so 15 ps more go on top.
set setup_margin [expr {20.0 + max(0.0, [dict get [reference_offsets] slow])}]
puts [format "vt: setup margin %.1f ps" $setup_margin]
# Hold floor in ps at FF: a swap that takes an endpoint's hold slack below it is undone.
set hold_floor 5.0

# The SLVT twin of a cell, or nothing for a cell that is SLVT already, a macro or a tile
proc slvt_twin {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.+)_ASAP7_75t_(L|R)$} $master -> base]} {
    return {}
  }
  set twin ${base}_ASAP7_75t_SL
  if {[[ord::get_db] findMaster $twin] eq "NULL" || [get_lib_cells -quiet */$twin] eq ""} {
    return {}
  }
  return $twin
}

# Cells on the data part of a path: every instance whose pin the path passes, except those that drive a clock
# net (the trees stay as they are)
proc path_cells {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port]} continue
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set clock_cell 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock_cell 1
      }
    }
    if {!$clock_cell} {
      dict set cells [$inst getName] $inst
    }
  }
  return [dict values $cells]
}

# Worst hold slack through a cell's output pins at FF, in ps
proc cell_hold_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set swapped {}
set undone 0
for {set pass 1} {$pass <= 8} {incr pass} {
  set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $setup_margin -sort_by_slack]
  set candidates {}
  foreach path_end $ends {
    foreach inst [path_cells $path_end] {
      set twin [slvt_twin $inst]
      if {$twin ne "" && ![dict exists $candidates [$inst getName]]} {
        dict set candidates [$inst getName] [list $inst [[$inst getMaster] getName] $twin]
      }
    }
  }
  puts [format "vt: pass %d, %d endpoints under %.0f ps (worst %.1f ps), %d cells to swap" $pass [llength $ends] \
    $setup_margin [sta::worst_slack -max -corner slow] [dict size $candidates]]
  if {![dict size $candidates]} break
  dict for {name entry} $candidates {
    lassign $entry inst master twin
    replace_cell $name $twin
  }
  read_eco_spef
  # A swap that costs hold at FF is undone.
  dict for {name entry} $candidates {
    lassign $entry inst master twin
    if {[cell_hold_slack $inst] < $hold_floor} {
      replace_cell $name $master
      incr undone
    } else {
      dict set swapped $name [list $master $twin]
    }
  }
  read_eco_spef
}
puts [format "vt: %d cells swapped to SLVT, %d swaps undone for hold; setup %.1f ps at SS, hold %.1f ps at FF" \
  [dict size $swapped] $undone [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
set listing [open $top_dir/7_vt_swaps.rpt w]
puts $listing "# cell, flavour before, flavour after"
dict for {name entry} $swapped {
  puts $listing "$name [join $entry { }]"
}
close $listing

write_db $top_dir/final.odb
write_def $top_dir/final.def
write_verilog $top_dir/final.v
check_scan_chains
write_routed_reports final 7_vt
# A swap changes the input capacitance of its cell, so the limits are judged again on the final wires.
if {[catch {stop_on_electrical $top_dir/7_vt_electrical.rpt $top_dir/final.odb $top_dir/final_failed.odb} message]} {
  file delete $top_dir/final.def
  error $message
}
