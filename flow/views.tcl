# Liberty view of the routed qra_tile at one corner (VIEW_CORNER slow, typical or fast)
source [file join [file dirname [info script]] common.tcl]

# One corner a session
# With several corners loaded, write_timing_model gives every view the slow
# corner's clock to output, which would hide hold misses at the top.
set corner $::env(VIEW_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
set view_dir $build_dir
set view_report $report_dir/view_$corner.txt
if {[info exists ::env(VIEW_DIR)]} {
    set view_dir [file normalize $::env(VIEW_DIR)]
    set view_report $view_dir/view_$corner.txt
}

read_db $build_dir/final.odb
set_thread_count $threads
source $platform_dir/liberty_suppressions.tcl
foreach lib [corner_libraries $process] {
    read_liberty $lib
}
read_spef $build_dir/final.spef

# Constraints of the built tree, without the boundary driving cell
set ::env(TILE_TIMING_VIEW) 1
set ::clock_tree_built 1
read_tile_constraints func

# Input slews
# The view's checks are scalars and cannot follow the slew that the top delivers. Setup is taken with the
# sign-off's slowest legal edge (320 ps) and hold with an ideal one, so each check holds for any slew at the
# pin. The east turn alone reaches tile 8 with about 260 ps at SS.
set data_inputs [all_inputs -no_clocks]
set_input_transition -max 320 $data_inputs
set_input_transition -min 0 $data_inputs

# Early view
# write_timing_model gives each arc to an output the latest arrival at that output, and a top that reads one view
# takes the same table for hold: on the fifth layout pass the hops read up to 16.3 ps more hold through the view
# than flat at SS. With VIEW_SIDE=early the session writes ${design}_${corner}_early.lib: the view written before
# at this corner, with each arc to an output made earlier by the gap between the output's latest and earliest
# arrival from the arc's start (the registers for an arc from clk, the input for a feedthrough). Both arrivals are
# measured without derates, as the model's are. A top reads it with read_liberty -min and the view with -max.
# The top's own wire delay from a view's arc differs a little from flat timing's, which sees the tile's last
# driver: on the fifth layout pass two hops still read up to 1.4 ps more hold through the moved arcs than flat
# at SS. Each moved arc is taken 3 ps earlier again for that.
set early_guard 3.0
if {[info exists ::env(VIEW_SIDE)] && $::env(VIEW_SIDE) eq "early"} {
    set late_file $view_dir/${design}_$corner.lib
    if {![file readable $late_file]} {
        error "the early view starts from $late_file, which is not there"
    }
    foreach kind {cell_delay net_delay} {
        set_timing_derate -early -$kind 1.0
        set_timing_derate -late -$kind 1.0
    }
    set clocked_starts [all_registers -clock_pins]
    # Arrival at the output on its worst path from a start, in ps: from the clock edge for a register path, as
    # in the model's arc from clk, and from the input's own arrival for a feedthrough. A search filtered by its
    # start is slow, so a register path is first taken unfiltered and kept when it starts at a register.
    proc output_arrival {output start edge path_delay} {
        global clocked_starts
        set path_ends {}
        if {$start eq "clk"} {
            set path_ends [find_timing_paths -${edge}_to $output -path_delay $path_delay \
                -group_path_count 1 -endpoint_path_count 1]
            if {[llength $path_ends] && [[get_property [lindex $path_ends 0] startpoint] is_top_level_port]} {
                set path_ends [find_timing_paths -from $clocked_starts -${edge}_to $output \
                    -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1]
            }
        } else {
            set path_ends [find_timing_paths -from [get_ports $start] -${edge}_to $output \
                -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1]
        }
        if {[llength $path_ends] == 0} {
            return ""
        }
        set points [get_property [lindex $path_ends 0] points]
        set arrival [get_property [lindex $points end] arrival]
        if {$start ne "clk"} {
            set arrival [expr {$arrival - [get_property [lindex $points 0] arrival]}]
        }
        return $arrival
    }
    # Gap between the latest and earliest arrival, by output, arc start and edge
    proc arc_gap {output start edge} {
        set port [get_ports $output]
        set late [output_arrival $port $start $edge max]
        set early [output_arrival $port $start $edge min]
        if {$late eq "" || $early eq ""} {
            error "the arc from $start to $output has no $edge path to measure"
        }
        expr {max(0.0, $late - $early) + $::early_guard}
    }

    set model [open $late_file]
    set lines [split [read $model] \n]
    close $model
    set pin ""
    set start ""
    set arc_kind ""
    set edge ""
    set shifted 0
    set gaps {}
    set written {}
    foreach line $lines {
        if {[regexp {^library \(([^)]+)\)} $line -> name]} {
            set line "library (${name}_early) \{"
        } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set start ""
            set arc_kind ""
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set start ""
            set arc_kind ""
        } elseif {[regexp {related_pin : "([^"]+)";} $line -> start]} {
        } elseif {[regexp {timing_type : (\w+);} $line -> arc_kind]} {
        } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
        } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
            set edge ""
        } elseif {$edge ne "" && $arc_kind in {rising_edge combinational} &&
                  [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head values tail]} {
            if {![dict exists $gaps $pin $start $edge]} {
                dict set gaps $pin $start $edge [arc_gap $pin $start $edge]
            }
            set gap [dict get $gaps $pin $start $edge]
            set moved [lmap value [split $values ,] {format %.5f [expr {[string trim $value] - $gap}]}]
            set line "$head[join $moved ,]$tail"
            set edge ""
            incr shifted
        }
        lappend written $line
    }
    set early_file $view_dir/${design}_${corner}_early.lib
    set model [open $early_file w]
    puts -nonewline $model [join $written \n]
    close $model
    set largest 0.0
    dict for {pin starts} $gaps {
        dict for {start edges} $starts {
            dict for {edge gap} $edges {
                set largest [expr {max($largest, $gap)}]
            }
        }
    }
    puts [format "early view: %d tables moved earlier, by up to %.1f ps with the %.1f ps guard" $shifted $largest \
        $early_guard]
    exit
}

set lib_file $view_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $lib_file
report_checks -path_delay min_max -format end -digits 1 > $view_report

# Checks with on-chip variation
# write_timing_model sets the derates aside, and the top derates only the view's arcs, never its checks. A
# hold check would then miss 5% of the tile's clock latency and of its input path (about 17 ps at FF on the
# short hops). Each check is measured again with the derates, from the input's own arrival, and the larger
# value is written over the model's.
set_clock_uncertainty 0 [get_clocks clk]
set_false_path -to [all_outputs]
set period [get_property [get_clocks clk] period]
set measured {}
foreach port [get_ports $data_inputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        foreach {check path_delay} {setup max hold min} {
            set path_ends [find_timing_paths -${edge}_from $port -path_delay $path_delay \
                -group_path_count 1 -endpoint_path_count 1]
            if {[llength $path_ends] == 0} continue
            set path_end [lindex $path_ends 0]
            set slack [get_property $path_end slack]
            set input_arrival [get_property [lindex [get_property $path_end points] 0] arrival]
            if {$check eq "setup"} {
                set margin [expr {$period - $input_arrival - $slack}]
            } else {
                set margin [expr {$input_arrival - $slack}]
            }
            dict set measured $name $check $edge $margin
        }
    }
}

# Pin limits
# Each input gets the tightest Liberty slew limit of its first cells inside the tile, less what the tile's own wire
# adds to a 320 ps edge on the way there. Each output gets its last cell's capacitance limit, less the tile's own
# wire and loads on that net. Without them the top judges no net at a tile pin, and its flow read 1.66 ns at the
# scan_en pins of the north row. The Liberty limits are read from a report with every pin overdriven.
proc limit_report {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -digits 3
    set text [sta::redirect_string_end]
    set limits {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+[-0-9.eE+]+\s+\(VIOLATED\)} $line -> name limit value]} {
            dict set limits $name [list $limit $value]
        }
    }
    return $limits
}
proc port_net {port} {
    set net [get_nets -quiet [get_full_name $port]]
    if {$net eq ""} {
        error "port [get_full_name $port] has no net of its name"
    }
    return $net
}
set overload 1e6
set all_data_inputs [all_inputs]
set_input_transition 1e5 $all_data_inputs
set_load $overload [all_outputs]
set overdriven [limit_report]
set_input_transition 320 $all_data_inputs
set_load 0 [all_outputs]
set pin_limits {}
foreach port [get_ports $all_data_inputs] {
    set name [get_full_name $port]
    set limit ""
    set slew 320.0
    foreach pin [get_pins -quiet -of_objects [port_net $port]] {
        if {[get_property $pin direction] ne "input"} continue
        set pin_name [get_full_name $pin]
        if {![dict exists $overdriven $pin_name]} {
            error "input $name: load $pin_name shows no slew limit"
        }
        set pin_limit [lindex [dict get $overdriven $pin_name] 0]
        set limit [expr {$limit eq "" ? $pin_limit : min($limit, $pin_limit)}]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    if {$limit eq ""} {
        error "input $name drives no cell inside the tile"
    }
    dict set pin_limits $name [format "max_transition : %.3f;" [expr {$limit - ($slew - 320.0)}]]
}
foreach port [get_ports [all_outputs]] {
    set name [get_full_name $port]
    set drivers [get_pins -quiet -of_objects [port_net $port] -filter "direction == output"]
    if {[llength $drivers] != 1} {
        error "output $name has [llength $drivers] drivers inside the tile"
    }
    set driver_name [get_full_name [lindex $drivers 0]]
    if {![dict exists $overdriven $driver_name]} {
        error "output $name: driver $driver_name shows no capacitance limit"
    }
    lassign [dict get $overdriven $driver_name] limit load
    dict set pin_limits $name [format "max_capacitance : %.3f;" [expr {$limit - ($load - $overload)}]]
}
set tightest {}
dict for {name text} $pin_limits {
    regexp {^(\w+) : ([-0-9.]+);} $text -> kind value
    if {![dict exists $tightest $kind] || $value < [lindex [dict get $tightest $kind] 1]} {
        dict set tightest $kind [list $name $value]
    }
}
dict for {kind entry} $tightest {
    puts "pin limits: tightest $kind [lindex $entry 1] at [lindex $entry 0]"
}

set model [open $lib_file]
set lines [split [read $model] \n]
close $model
set pin ""
set check ""
set edge ""
set raised 0
set kept 0
set written {}
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin] || [regexp {^\s*timing\(\)} $line]} {
        set check ""
    } elseif {[regexp {^\s*bus\(} $line]} {
        set pin ""
        set check ""
    } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> check]} {
    } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge]} {
    } elseif {$check ne "" && [regexp {^(\s*values\(")([-0-9.eE+]+)("\);.*)$} $line -> head value tail]} {
        if {![dict exists $measured $pin $check $edge]} {
            error "$pin $edge $check is in the model but was not measured"
        }
        set margin [dict get $measured $pin $check $edge]
        if {$margin > $value} {
            set line [format "%s%.5f%s" $head $margin $tail]
            incr raised
        } else {
            incr kept
        }
    }
    lappend written $line
    if {[regexp {^(\s*)direction : (input|output);} $line -> indent] && $pin ni {"" VDD VSS}} {
        if {![dict exists $pin_limits $pin]} {
            error "pin $pin of the model has no measured limit"
        }
        lappend written "$indent[dict get $pin_limits $pin]"
        dict unset pin_limits $pin
    }
}
if {[dict size $pin_limits]} {
    error "[dict size $pin_limits] ports are missing from the model, such as [lindex [dict keys $pin_limits] 0]"
}
set model [open $lib_file w]
puts -nonewline $model [join $written \n]
close $model
puts "checks with derates: $raised raised, $kept kept from the model"
