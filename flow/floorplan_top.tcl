# Die, core and rows of qra_top, sized from the tile abstract
source [file dirname [info script]]/setup_top.tcl

read_top_lefs
read_top_libs
read_verilog $top_dir/synth.v
link_design qra_top

# Tile size and count
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tile_master [[ord::get_db] findMaster qra_tile]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]
set tiles [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] qra_tile]]
if {$tiles < 2 || $tiles % 2} {
  error "qra_top holds $tiles tiles, and the floorplan needs an even number"
}
set columns [expr {$tiles / 2}]

# Outline
set die_width [expr {2 * $margin + $west_strip + $columns * $tile_width + ($columns - 1) * $channel + $east_strip}]
set die_height [expr {2 * $margin + $south_strip + 2 * $tile_height + $channel}]
puts [format "floorplan: %d tiles of %.3f x %.3f um, die %.3f x %.3f um, aspect %.2f" \
  $tiles $tile_width $tile_height $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin + $north_strip}]]
source $platform_dir/openRoad/make_tracks.tcl

write_db $top_dir/2_1_floorplan.odb
