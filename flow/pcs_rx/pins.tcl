# Top-level pins by interface

set db [ord::get_db]
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x0 [ord::dbu_to_microns [$die xMin]]
set die_y0 [ord::dbu_to_microns [$die yMin]]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]

# Tracks of one layer across an edge, in microns
proc edge_tracks { layer_name } {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if { [$layer getDirection] == "VERTICAL" } {
    set coordinates [$grid getGridX]
  } else {
    set coordinates [$grid getGridY]
  }
  set tracks {}
  foreach coordinate $coordinates {
    lappend tracks [ord::dbu_to_microns $coordinate]
  }
  return $tracks
}

proc nearest_track { tracks target } {
  set low 0
  set high [expr { [llength $tracks] - 1 }]
  while { $high - $low > 1 } {
    set middle [expr { ($low + $high) / 2 }]
    if { [lindex $tracks $middle] < $target } {
      set low $middle
    } else {
      set high $middle
    }
  }
  if { abs([lindex $tracks $low] - $target) <= abs([lindex $tracks $high] - $target) } {
    return [lindex $tracks $low]
  }
  return [lindex $tracks $high]
}

proc pin_size { layer_name edge } {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set width [ord::dbu_to_microns [$layer getWidth]]
  set length [expr { 8 * $width }]
  if { $edge == "north" || $edge == "south" } {
    return [list $width $length]
  }
  return [list $length $width]
}

proc place_on_edge { name layer_name edge position } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  switch $edge {
    north { set location [list $position [ord::dbu_to_microns [$die yMax]]] }
    south { set location [list $position [ord::dbu_to_microns [$die yMin]]] }
    east { set location [list [ord::dbu_to_microns [$die xMax]] $position] }
    west { set location [list [ord::dbu_to_microns [$die xMin]] $position] }
  }
  if { [$block findBTerm $name] == "NULL" } {
    utl::error FLW 910 "no port $name"
  }
  place_pin -pin_name $name -layer $layer_name -location $location \
    -pin_size [pin_size $layer_name $edge] -force_to_die_boundary
}

# Spread pins in order from one end of a span to the other. With two layers
# the pins alternate between them, and each layer keeps two tracks between
# its pins at least.
proc spread_pins { names layers edge from to } {
  set count [llength $names]
  set step [expr { ($to - $from) / double($count) }]
  foreach layer_name $layers {
    set tracks($layer_name) [edge_tracks $layer_name]
    set pitch($layer_name) [expr { [lindex $tracks($layer_name) 1] - [lindex $tracks($layer_name) 0] }]
    set previous($layer_name) ""
  }
  set index 0
  foreach name $names {
    set layer_name [lindex $layers [expr { $index % [llength $layers] }]]
    set position [nearest_track $tracks($layer_name) [expr { $from + ($index + 0.5) * $step }]]
    if { $previous($layer_name) != ""
      && abs($position - $previous($layer_name)) < 1.99 * $pitch($layer_name) } {
      utl::error FLW 911 "pins too dense on $edge $layer_name at $name"
    }
    place_on_edge $name $layer_name $edge $position
    set previous($layer_name) $position
    incr index
  }
}

set partition_master [$db findMaster pcs_lane]
set partition_width [ord::dbu_to_microns [$partition_master getWidth]]
for { set i 0 } { $i < 8 } { incr i } {
  set partition($i) [$block findInst u_lane_$i]
  set partition_x0($i) [ord::dbu_to_microns [[$partition($i) getBBox] xMin]]
  set partition_y0($i) [ord::dbu_to_microns [[$partition($i) getBBox] yMin]]
  set partition_x1($i) [expr { $partition_x0($i) + $partition_width }]
}

# SerDes lanes, south, under their partitions
# Each port sits straight below the partition pin that it drives when that
# pin is on the partition's south edge. Otherwise the lane's pins are spread
# across the partition's width in bit order.
set m5_tracks [edge_tracks M5]
for { set i 0 } { $i < 8 } { incr i } {
  set names [list lane_clk_$i lane_rst_n_$i]
  set inner [list lane_clk lane_rst_n]
  for { set bit 0 } { $bit < 160 } { incr bit } {
    lappend names "serdes_data_$i\[$bit\]"
    lappend inner "serdes_data\[$bit\]"
  }

  set aligned 1
  set positions {}
  foreach pin $inner {
    set iterm [$partition($i) findITerm $pin]
    set box [$iterm getBBox]
    if { abs([ord::dbu_to_microns [$box yMin]] - $partition_y0($i)) > 0.5 } {
      set aligned 0
      break
    }
    lappend positions [nearest_track $m5_tracks [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]]
  }

  if { $aligned } {
    foreach name $names position $positions {
      place_on_edge $name M5 south $position
    }
  } else {
    spread_pins $names M5 south $partition_x0($i) $partition_x1($i)
  }
}

# Codewords, north, above the columns of their logical lanes
# Egress switch h, in the column of partition h, gives logical lanes 4h to
# 4h + 3. Lane l carries symbols 8s + l/2 of codeword A (l even) or B (l odd)
# of flow l/16, s = 0 to 3.
for { set column 0 } { $column < 8 } { incr column } {
  set names {}
  for { set lane [expr { 4 * $column }] } { $lane < 4 * $column + 4 } { incr lane } {
    set flow [expr { $lane / 16 }]
    set codeword [expr { $lane % 2 }]
    for { set symbol 0 } { $symbol < 4 } { incr symbol } {
      set position [expr { 8 * $symbol + ($lane % 16) / 2 }]
      for { set bit 0 } { $bit < 10 } { incr bit } {
        lappend names "cw_data\[[expr { 640 * $flow + 320 * $codeword + 10 * $position + $bit }]\]"
      }
    }
  }
  spread_pins $names M5 north $partition_x0($column) $partition_x1($column)
}

# Core clock, reset and row flags, north centre
set center [expr { ($die_x0 + $die_x1) / 2 }]
spread_pins {cw_valid cw_start cw_am core_rst_n core_clk} M5 north [expr { $center - 2 }] [expr { $center + 2 }]

# Corrected blocks, north, east of the keep-out
set keepout_x1 $die_x0
foreach obstruction [$block getObstructions] {
  set keepout_x1 [expr { max($keepout_x1, [ord::dbu_to_microns [[$obstruction getBBox] xMax]]) }]
}
set names {}
for { set slot 0 } { $slot < 4 } { incr slot } {
  lappend names "fec_valid\[$slot\]" "fec_am\[$slot\]"
  for { set bit [expr { 257 * $slot }] } { $bit < 257 * $slot + 257 } { incr bit } {
    lappend names "fec_data\[$bit\]"
  }
}
spread_pins $names M7 north $keepout_x1 [expr { $die_x1 - 2 }]

# MAC blocks, east, block 0 at the north end
# Pack the pins from the north corner down at the least pitch that two layers
# allow, so that the block receiver's output stage stays in the strip rather
# than follow them down beside u_lane_7.
set names {}
for { set block_index 0 } { $block_index < 16 } { incr block_index } {
  lappend names "mac_valid\[$block_index\]"
  for { set bit [expr { 66 * $block_index + 65 }] } { $bit >= 66 * $block_index } { incr bit -1 } {
    lappend names "mac_data\[$bit\]"
  }
}
set m6_tracks [edge_tracks M6]
set m6_pitch [expr { [lindex $m6_tracks 1] - [lindex $m6_tracks 0] }]
set mac_span [expr { 1.05 * $m6_pitch * [llength $names] }]
spread_pins $names {M4 M6} east [expr { $die_y1 - 1 }] [expr { $die_y1 - 1 - $mac_span }]

# Ring and scan, west, beside the strip
set strip_y0 $die_y1
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeregfile_128x64" } {
    set strip_y0 [expr { min($strip_y0, [ord::dbu_to_microns [[$inst getBBox] yMin]]) }]
  }
}
set names {ring_clk ring_rst_n}
for { set bit 0 } { $bit < 8 } { incr bit } {
  lappend names "ring_in\[$bit\]"
}
for { set bit 0 } { $bit < 8 } { incr bit } {
  lappend names "ring_out\[$bit\]"
}
lappend names scan_en
for { set chain 0 } { [$block findBTerm "scan_in\[$chain\]"] != "NULL" } { incr chain } {
  lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread_pins $names {M4 M6} west [expr { $die_y1 - 2 }] $strip_y0

# Every port placed
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "SIGNAL" && [$bterm getFirstPinPlacementStatus] == "NONE" } {
    utl::error FLW 912 "port [$bterm getName] has no place"
  }
}
