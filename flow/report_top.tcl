# Final timing of the routed qra_top in one mode at one corner (REPORT_MODE, REPORT_CORNER)
source [file dirname [info script]]/setup_top.tcl

set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
set prefix $top_dir/8_report_${mode}_$corner

# One corner a session
# The port budgets count from the register nearest the clock's mean arrival at every corner loaded. With slow
# and fast loaded, as in the layout stages, that register sat 17 ps earlier at SS than the one picked with SS
# alone, so the stages read input paths 15 ps better than sign-off did.
read_db $top_dir/final.odb
source $platform_dir/liberty_suppressions.tcl
foreach lib [corner_libraries $process] {
  read_liberty $lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $::env(TILE_LIB_[string toupper $corner])
read_spef $top_dir/final.spef
set ::clock_tree_built 1
read_sdc [file join $project_root constraints qra_top.$mode.sdc]
set_propagated_clock [all_clocks]

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} \
  -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} \
  -digits 1 > $prefix.hold.rpt

set summary [open $prefix.rpt w]
puts $summary [format "%-8s %-8s setup %8.1f ps  hold %8.1f ps" $mode $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]
close $summary
puts [exec cat $prefix.rpt]
