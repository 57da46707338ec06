# Hand-off SDC of one level, mode and corner, with every port budget a plain number against its clock

proc fail {message} {
    puts "handoff_sdc: $message"
    exit 1
}

set level $::env(HANDOFF_SDC_LEVEL)
set mode $::env(HANDOFF_SDC_MODE)
set corner $::env(HANDOFF_SDC_CORNER)
set output_file [file normalize $::env(HANDOFF_SDC_OUT)]
set project_sdc [file normalize [file join [file dirname [info script]] .. constraints $level.$mode.sdc]]

# Project SDC on the hand-off views, as sign-off reads it
set session_views [file normalize $::env(HANDOFF_SDC_VIEWS)]
set session_level $level
set session_corner $corner
set session_load [expr {$level eq "qra_top" ? "view" : "level"}]
set session_sdc $project_sdc
if {[catch {source [file join [file dirname [info script]] handoff_session.tcl]} message]} {
    fail "cannot time $project_sdc: $message"
}

# Reference registers
# The input and output delays of the project's SDC name the register that at_mean_arrival chose for each
# clock. OpenSTA counts a -max delay from that register's late arrival and a -min delay from its early one.
set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
    if {![regexp {^([^,]+),(.+)$} $key -> clock label]} {
        fail "cannot read the reference register $key"
    }
    if {[dict exists $references $clock]} {
        fail "$clock has two reference registers, [lindex [dict get $references $clock] 0] and $label"
    }
    set pin $::clock_arrival::chosen($key)
    set reaching [lmap found [get_property $pin clocks] { get_name $found }]
    if {$reaching ne [list $clock]} {
        fail "the reference register $label of $clock is clocked by [join $reaching {, }]"
    }
    dict set references $clock [list $label [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

# Text of the project's SDC, command by command
set input [open $project_sdc]
set text [read $input]
close $input

set lines {}
set clock_variables {}
set explained 0

proc number {value} {
    set written [format %.3f $value]
    regsub {0+$} $written {} written
    regsub {\.$} $written {} written
    if {$written eq "-0"} {
        set written 0
    }
    return $written
}

# A delay against a clock variable becomes one line for each side, with the clock named and the reference
# register's arrival folded into the number.
proc fold {command} {
    global clock_variables references lines
    if {![regexp {^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(.*)$} $command -> name variable rest]} {
        fail "cannot fold: $command"
    }
    if {![dict exists $clock_variables $variable]} {
        fail "\$$variable is not the result of at_mean_arrival: $command"
    }
    set clock [dict get $clock_variables $variable]
    set sides {}
    set flags {}
    while {[regexp {^(-[a-z_]+)\s+(.*)$} $rest -> option rest]} {
        switch -- $option {
            -max - -min { lappend sides [string range $option 1 end] }
            -rise - -fall - -add_delay { lappend flags $option }
            default { fail "cannot fold $option: $command" }
        }
    }
    if {![regexp {^(-?[0-9]+(?:\.[0-9]*)?)\s+(\S.*)$} $rest -> delay objects] || [regexp {[;#]} $objects]} {
        fail "cannot read the delay and objects: $command"
    }
    if {![llength $sides]} {
        set sides {max min}
    }
    lassign [dict get $references $clock] label late early
    foreach side $sides {
        set arrival [expr {$side eq "max" ? $late : $early}]
        set folded [expr {$name eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
        set words [list $name -clock $clock {*}$flags -$side [number $folded]]
        lappend lines "[join $words] $objects"
    }
}

set allowed {set create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_clock_groups set_propagated_clock set_case_analysis set_timing_derate set_driving_cell set_load
    set_input_transition set_input_delay set_output_delay set_false_path set_multicycle_path set_max_delay
    set_min_delay set_disable_timing set_max_transition set_max_capacitance set_max_fanout group_path
    set_clock_gating_check set_sense}

proc transform {text} {
    global allowed clock_variables references lines explained
    set command ""
    foreach line [split $text \n] {
        if {$command eq "" && [regexp {^\s*(#.*)?$} $line]} {
            lappend lines $line
            continue
        }
        append command $line \n
        if {![info complete $command]} {
            continue
        }
        set command [string trimright $command \n]
        set word [lindex [regexp -inline {^\s*(\S+)} $command] 1]

        if {$word eq "source" && [regexp {^source\s+/opt/signoff/sdc\.tcl$} $command]} {
            # The source of sdc.tcl goes, with the comment lines right above it, which tell what it does.
            while {[llength $lines] && [string match #* [lindex $lines end]]} {
                set lines [lrange $lines 0 end-1]
            }
        } elseif {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $command -> variable clock]} {
            if {![dict exists $references $clock]} {
                fail "at_mean_arrival chose no register for $clock"
            }
            dict set clock_variables $variable $clock
            lassign [dict get $references $clock] label late early
            if {!$explained} {
                lappend lines "# Each -max delay below carries its reference register's late clock arrival and each -min delay the early one, added"
                lappend lines "# to an input delay and taken from an output delay. OpenSTA times that exactly as the project's SDC, which names the register."
                set explained 1
            }
            lappend lines "# $clock: reference register $label, clock edge at [number $late] ps late and [number $early] ps early."
        } elseif {[regexp {^if\s+\{!\[info exists ::env\((\w+)\)\]\}\s+\{\n(.*)\n\}$} $command -> variable body]} {
            # Sign-off sets no such variable, so the body stands.
            if {[info exists ::env($variable)] || [string match SIGNOFF_* $variable]} {
                fail "the session does not read the sign-off form of: $command"
            }
            regsub -all -line {^    } $body {} body
            transform $body
        } elseif {[regexp {\{\*\}} $command]} {
            fold $command
        } elseif {[regexp {reference_pin|at_mean_arrival|mean_clock_arrival|::env|\mproc\M|\msource\M|\{\*\}} $command]} {
            fail "cannot transform: $command"
        } elseif {$word ni $allowed} {
            fail "$word is not a constraint command: $command"
        } else {
            foreach variable [dict keys $clock_variables] {
                if {[regexp "\\\$$variable\\M" $command]} {
                    fail "\$$variable is used outside a delay: $command"
                }
            }
            lappend lines $command
        }
        set command ""
    }
    if {$command ne ""} {
        fail "unterminated command at the end: $command"
    }
}

transform $text
if {[dict size $references] != [dict size $clock_variables]} {
    fail "the SDC names [dict size $clock_variables] clocks by at_mean_arrival and the session chose [dict size $references]"
}

# Generated file
set process [dict get {slow SS typical TT fast FF} $corner]
set header "# Generated by flow/handoff_sdc.tcl from constraints/$level.$mode.sdc, mode $mode, corner $process,\
on $::env(HANDOFF_SDC_ORIGIN). Times in ps, loads in fF."
while {[lindex $lines end] eq ""} {
    set lines [lrange $lines 0 end-1]
}
set written [open $output_file.new w]
puts $written $header
puts $written [join $lines \n]
close $written
file rename -force $output_file.new $output_file
puts "handoff_sdc: wrote [file tail $output_file] with [dict size $references] reference clocks"
exit 0
