# Worst setup and hold of one level, mode and corner under one SDC, overall and for each port bus

set started [clock seconds]
set output_file [file normalize $::env(CHECK_OUT)]
set written [open $output_file.new w]

proc record {args} {
    puts $::written [join $args \t]
}

proc ps {value} {
    format %.3f $value
}

if {[catch {
    set session_views [file normalize $::env(CHECK_VIEWS)]
    set session_level $::env(CHECK_LEVEL)
    set session_corner $::env(CHECK_CORNER)
    set session_load $::env(CHECK_LOAD)
    set session_sdc [file normalize $::env(CHECK_SDC)]
    source [file join [file dirname [info script]] .. flow handoff_session.tcl]
    record sdc $session_sdc
    record load $session_load
    record loaded [expr {[clock seconds] - $started}]

    # Reference registers that the project's SDC chose, if it is that form
    if {[array exists ::clock_arrival::chosen]} {
        foreach key [lsort [array names ::clock_arrival::chosen]] {
            regexp {^([^,]+),(.+)$} $key -> clock label
            set pin $::clock_arrival::chosen($key)
            record reference $clock $label [ps [get_property $pin arrival_max_rise]] [ps [get_property $pin arrival_min_rise]]
        }
    }

    record worst setup [ps [worst_slack -max]]
    record worst hold [ps [worst_slack -min]]

    # Port buses
    # Every path from an input bus or to an output bus moves with that bus's budget, so a budget that is wrong
    # on any bus shows in its own worst slack even where the design's worst path lies elsewhere.
    set buses {}
    foreach port [get_ports *] {
        set direction [get_property $port direction]
        if {$direction ni {input output}} continue
        regsub {\[[0-9]+\]$} [get_full_name $port] {} bus
        dict lappend buses [list $direction $bus] $port
    }
    dict for {key ports} $buses {
        lassign $key direction bus
        set slacks {}
        foreach path_delay {max min} {
            set worst -
            set ends [find_timing_paths [expr {$direction eq "input" ? "-from" : "-to"}] $ports \
                          -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1]
            foreach path_end $ends {
                set slack [get_property $path_end slack]
                if {$worst eq "-" || $slack < $worst} {
                    set worst $slack
                }
            }
            if {$worst ne "-"} {
                set worst [ps $worst]
            }
            lappend slacks $worst
        }
        record bus $direction $bus {*}$slacks
    }
    record seconds [expr {[clock seconds] - $started}]
    record end
} message]} {
    record error [string map {\n { }} $message]
    close $written
    file rename -force $output_file.new $output_file
    puts "handoff_sdc_timing: $message"
    exit 1
}
close $written
file rename -force $output_file.new $output_file
exit 0
