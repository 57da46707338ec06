# Session of the ECO's route stages on qra_top: the database eco_input of the build folder, with the libraries,
# the repairs' parasitics, the constraints and the hops held by the repair stage
source [file dirname [info script]]/setup_top.tcl

read_db $top_dir/$eco_input
read_top_libs
set_top_rc
set ::clock_tree_built 1
apply_dont_use
keep_crossings_straight
set block [ord::get_db_block]

# Constraints on the wires that the repairs judged
# The reference registers of the port budgets are picked when the constraints are read, as in the repair stage.
set repair_spef $top_dir/6_eco_balance.spef
if {![file exists $repair_spef]} {
  set repair_spef $top_dir/5_3_route.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $repair_spef
}
read_top_constraints
set_propagated_clock [all_clocks]

# Hops held by the repair stage
# Their guides were taken away when they were first held, so they stay held in every route here.
set file [open $top_dir/6_eco_held_hops.txt]
set held_hops [split [string trim [read $file]] \n]
close $file

# Router markers
# The router writes its report on every run, empty when it found nothing.
proc route_marker_count {report} {
  if {![file exists $report]} {
    error "the ECO route wrote no marker report"
  }
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}
