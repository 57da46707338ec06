# One level of the hand-off views at one corner, timed with one SDC as sign-off times it

set project_root [file normalize [file join [file dirname [info script]] ..]]
source $project_root/flow/common.tcl

set process [dict get {slow SS typical TT fast FF} $session_corner]
set tile_view [expr {$session_level eq "qra_top" && $session_load ne "flat"}]

# Abstracts
# The mean clock arrival leaves out the instances that the database holds as blocks, so an openroad session
# reads the LEFs before the netlist, as sign-off's database has them. A flat session runs in sta, which has
# no database, and then the banks count among the registers.
if {[info commands ::ord::get_db] ne ""} {
    read_tile_lefs
    if {$session_level eq "qra_top"} {
        read_lef $lef_dir/fakeregfile_128x64.lef
    }
    if {$tile_view} {
        read_lef $session_views/qra_tile.lef
    }
}

# Libraries
# The kit's clock gates carry a second, conditional arc from CLK to GCLK with the falling edge alone. With
# scan_en held high its condition (ENA + !ENA * SE) is true, so the timer drops the unconditional arc and no
# rising edge passes a gate. The sequential libraries are therefore read from copies without that condition,
# as sign-off reads them.
if {[info commands suppress_message] ne ""} {
    source $platform_dir/liberty_suppressions.tcl
}
set fixed_dir $project_root/build/liberty
file mkdir $fixed_dir
foreach lib [corner_libraries $process] {
    if {[string match *_SEQ_* [file tail $lib]]} {
        set fixed $fixed_dir/[file tail $lib]
        if {![file exists $fixed] || [file mtime $fixed] < [file mtime $lib]} {
            set input [open $lib]
            set text [read $input]
            close $input
            regsub -all {(timing_type : combinational_fall;\n)[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} $text {\1} text
            set output [open $fixed.[pid] w]
            puts -nonewline $output $text
            close $output
            file rename -force $fixed.[pid] $fixed
        }
        set lib $fixed
    }
    read_liberty $lib
}

# The tile is "level". The top reads the tile through its late view alone as sign-off does ("view"), with the
# early view beside it for hold ("early"), or as the tile netlist and SPEF in every copy ("flat").
if {$session_level eq "qra_top"} {
    read_liberty $lib_dir/fakeregfile_128x64.lib
}
switch $session_load {
    view {
        read_liberty $session_views/qra_tile_$session_corner.lib
    }
    early {
        read_liberty -max $session_views/qra_tile_$session_corner.lib
        read_liberty -min $session_views/qra_tile_${session_corner}_early.lib
    }
}

# Netlists and parasitics
read_verilog $session_views/$session_level.v
if {$session_load eq "flat"} {
    read_verilog $session_views/qra_tile.v
}
link_design $session_level
read_spef $session_views/${session_level}_$session_corner.spef
if {$session_load eq "flat"} {
    foreach tile [get_cells -filter "ref_name == qra_tile" *] {
        read_spef -path [get_full_name $tile] $session_views/qra_tile_$session_corner.spef
    }
}

# Constraints and analysis
# The SDC is sourced at the global level from the project's root, after the parasitics and with the tree
# taken as built, and the settings after it are those of sign-off's timing sessions.
set ::clock_tree_built 1
set session_start [pwd]
cd $project_root
uplevel #0 [list source $session_sdc]
cd $session_start
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
