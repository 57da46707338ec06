# Tile array, R banks, keep-outs and tap cells of qra_top
source [file dirname [info script]]/setup_top.tcl

read_db $top_dir/2_1_floorplan.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  expr {$value / double($dbu)}
}

# Index of a tile or bank, from the first subscript in its instance name (escaped in the netlist)
proc instance_index {inst} {
  if {![regexp {\[(\d+)\\?\]} [$inst getName] -> index]} {
    error "no index in the instance name [$inst getName]"
  }
  return $index
}

# Objects by master
set tile_insts {}
set bank_insts {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    qra_tile { lappend tile_insts $inst }
    fakeregfile_128x64 { lappend bank_insts $inst }
  }
}
set tiles [llength $tile_insts]
set columns [expr {$tiles / 2}]
if {[llength $bank_insts] != $tiles} {
  error "found [llength $bank_insts] banks for $tiles tiles"
}

set tile_master [[ord::get_db] findMaster qra_tile]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set bank_master [[ord::get_db] findMaster fakeregfile_128x64]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]

# Tile origins on the tracks
# A tile's pins sit on its own M4, M5 and M6 tracks (0.048, 0.048 and 0.064 um pitch), so its origin goes on a
# multiple of 0.048 um in x and 0.192 um in y. Rounding down keeps every channel within its planned width.
proc snap_down {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}
set core [$block getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]
set south_row_y [snap_down [expr {$core_y + $south_strip}] 0.192]
set north_row_y [expr {$south_row_y + [snap_down [expr {$tile_height + $channel}] 0.192]}]
set array_x [snap_down [expr {$core_x + $west_strip}] 0.048]
set column_pitch [snap_down [expr {$tile_width + $channel}] 0.048]

proc column_x {column} {
  global array_x column_pitch
  expr {$array_x + $column * $column_pitch}
}

# Tiles
# The south row runs west to east, and the north row comes back east to west mirrored, so the chain turns at the east end.
foreach inst $tile_insts {
  set index [instance_index $inst]
  if {$index < $columns} {
    place_macro -macro_name [$inst getName] -location [list [column_x $index] $south_row_y] -orientation R0
  } else {
    set column [expr {$tiles - 1 - $index}]
    place_macro -macro_name [$inst getName] -location [list [column_x $column] $north_row_y] -orientation MY
  }
}

# Bank pairs
# Bank c serves the south tile's own bank pins and bank TILES-1-c its feedthrough pins, so each bank goes on the
# side of the column where those pins leave the tile. Both banks turn their pin edge to the gap between them.
proc mean_pin_x {master prefix} {
  set sum 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {![string match $prefix* [$mterm getName]]} continue
    set box [$mterm getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    incr count
  }
  if {!$count} { error "[$master getName] has no pin named $prefix*" }
  expr {$sum / $count}
}
set own_bank_west [expr {[mean_pin_x $tile_master bank_] < [mean_pin_x $tile_master ft_s_]}]

set pair_offset [snap_down [expr {($tile_width - 2 * $bank_width - $bank_gap) / 2}] 0.054]
set bank_y [snap_down [expr {$south_row_y - $bank_clearance - $bank_height}] 0.048]
foreach inst $bank_insts {
  set index [instance_index $inst]
  set own [expr {$index < $columns}]
  set column [expr {$own ? $index : $tiles - 1 - $index}]
  set west_x [expr {[column_x $column] + $pair_offset}]
  set east_x [expr {$west_x + $bank_width + $bank_gap}]
  if {$own == $own_bank_west} {
    place_macro -macro_name [$inst getName] -location [list $west_x $bank_y] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] -location [list $east_x $bank_y] -orientation R0
  }
}

# Rows, keep-outs and halos
cut_rows
# The channels between the tiles of a row hold only the hops, which cross them straight on M4 and M6. A row
# there would bring its rails and the via stacks that feed them from M5, whose M4 pads stood on the hops'
# tracks and turned a sixth of the hops down to M3.
set band_x1 [tcl::mathfunc::min {*}[lmap inst $tile_insts {[$inst getBBox] xMin}]]
set band_x2 [tcl::mathfunc::max {*}[lmap inst $tile_insts {[$inst getBBox] xMax}]]
set bands {}
foreach inst $tile_insts {
  set box [$inst getBBox]
  dict set bands [$box yMin] [$box yMax]
}
set channel_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < $band_x1 || [$box xMax] > $band_x2} continue
  dict for {y1 y2} $bands {
    if {[$box yMax] > $y1 && [$box yMin] < $y2} {
      odb::dbRow_destroy $row
      incr channel_rows
      break
    }
  }
}
puts "rows: $channel_rows row segments taken out of the channels between tiles"

# North strip
# cut_rows keeps about 2 um clear round each tile, which empties the north strip above the tiles and leaves short
# row pieces in its channels and at the edges of the middle channel, with no strap to feed them. The pieces
# go, and the strip's rows are laid again from the west strip to the east strip, so that the tie cells of the
# north tiles' feedthrough inputs stand beside their pins. Those rails reach the grid in both strips.
set north_top [tcl::mathfunc::max {*}[lmap inst $tile_insts {[$inst getBBox] yMax}]]
set south_top [tcl::mathfunc::min {*}[lmap inst $tile_insts {[$inst getBBox] yMax}]]
set strip_rows {}
set pieces 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $north_top} {
    dict set strip_rows [$box yMin] [list [$row getOrient] [$row getSite]]
    odb::dbRow_destroy $row
  } elseif {[$box yMax] > $south_top && [$box xMin] >= $band_x1 && [$box xMax] <= $band_x2} {
    odb::dbRow_destroy $row
    incr pieces
  }
}
set core [$block getCoreArea]
dict for {y entry} $strip_rows {
  lassign $entry orient site
  set sites [expr {([$core xMax] - [$core xMin]) / [$site getWidth]}]
  odb::dbRow_create $block NORTH_STRIP_$y $site [$core xMin] $y $orient \
    HORIZONTAL $sites [$site getWidth]
}
puts "rows: $pieces channel pieces taken out, [dict size $strip_rows] rows laid across the north strip"
if {[dict size $strip_rows] < 2} {
  error "the north strip holds [dict size $strip_rows] rows above the tiles"
}
foreach inst $tile_insts {
  set box [$inst getBBox]
  create_blockage -region [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
foreach inst $bank_insts {
  set box [$inst getBBox]
  create_blockage -region [list [expr {[microns [$box xMin]] - $bank_halo}] [expr {[microns [$box yMin]] - $bank_halo}] \
    [expr {[microns [$box xMax]] + $bank_halo}] [expr {[microns [$box yMax]] + $bank_halo}]]
}

# cut_rows above has cut every row round the tiles, so tapcell cuts nothing more, and the north strip keeps
# its rows over the tiles.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_y 0

write_db $top_dir/2_2_macros.odb
