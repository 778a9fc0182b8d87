# Hold-buffer share, SLVT share and utilization of one level's database

proc need_env { name } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    utl::error FLW 1101 "environment variable $name is not set"
  }
  return $::env($name)
}

proc area { box } {
  return [expr { [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]] }]
}

# Overlap of a box with the core, so that nothing outside it is subtracted
proc core_overlap { box } {
  global core
  set width [expr { min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin]) }]
  set height [expr { min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin]) }]
  if { $width <= 0 || $height <= 0 } {
    return 0.0
  }
  return [expr { [ord::dbu_to_microns $width] * [ord::dbu_to_microns $height] }]
}

set database [need_env SHARES_ODB]
set out_file [need_env SHARES_OUT]

if { ![file exists $database] } {
  utl::error FLW 1102 "database $database does not exist"
}
read_db $database
set block [ord::get_db_block]
if { $block == "NULL" } {
  utl::error FLW 1103 "$database holds no block"
}
set design [$block getName]
set stage [file rootname [file tail $database]]

# Limits by level
# Percent. The utilization figures are the specification's starting points
# and carry no pass or miss.
set limits {
  pcs_lane { hold 8 slvt 32 utilization 58 }
  pcs_rx   { hold 10 slvt 32 utilization 52 }
}
if { ![dict exists $limits $design] } {
  utl::error FLW 1104 "no limits for design $design"
}
set hold_limit [dict get $limits $design hold]
set slvt_limit [dict get $limits $design slvt]
set utilization_start [dict get $limits $design utilization]

set core [$block getCoreArea]
set core_area [area $core]
if { $core_area <= 0 } {
  utl::error FLW 1105 "$design has no core area"
}

# Cell census
# Fill and decap cells (CORE_SPACER) are left out of every figure. Taps and
# end caps (CORE_WELLTAP, ENDCAP) are left out of the shares but kept in the
# utilization, because they take row space like any cell.
set cell_count 0
set cell_area 0.0
set physical_area 0.0
set fill_count 0
set hold_count 0
set hold_area 0.0
set macro_area 0.0
set flavour_count [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + [core_overlap [$inst getBBox]] }]
    continue
  }
  set cell [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  if { $type == "CORE_SPACER" } {
    incr fill_count
    continue
  }
  if { $type == "CORE_WELLTAP" || [string match ENDCAP* $type] } {
    set physical_area [expr { $physical_area + $cell }]
    continue
  }
  incr cell_count
  set cell_area [expr { $cell_area + $cell }]

  # Repair names every hold buffer it inserts hold<N>, in the hierarchy of
  # the pin it buffers. The top's last ECO round names its delay cells for
  # hold eco_mend_<pass>_<N>.
  if { [regexp {(^|/)(hold\d+|eco_mend_\d+_\d+)$} [$inst getName]] } {
    incr hold_count
    set hold_area [expr { $hold_area + $cell }]
  }

  if { ![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour] } {
    utl::error FLW 1106 "cell [$inst getName] has master [$master getName], which is neither _L, _R nor _SL"
  }
  dict incr flavour_count $flavour
}

if { $cell_count == 0 } {
  utl::error FLW 1107 "$database holds no standard cells"
}

# Placement blockages
# A hard blockage (the top's keep-out) takes area from the level. Partial
# blockages only cap the density, so they stay in.
set blocked_area 0.0
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] && [$blockage getMaxDensity] == 0 } {
    set blocked_area [expr { $blocked_area + [core_overlap [$blockage getBBox]] }]
  }
}

set owned_area [expr { $core_area - $macro_area - $blocked_area }]
if { $owned_area <= 0 } {
  utl::error FLW 1108 "macros and blockages cover the whole core of $design"
}

set hold_share [expr { 100.0 * $hold_area / $cell_area }]
set slvt_share [expr { 100.0 * [dict get $flavour_count SL] / $cell_count }]
set utilization [expr { 100.0 * ($cell_area + $physical_area) / $owned_area }]

proc verdict { ok } {
  return [expr { $ok ? "PASS" : "MISS" }]
}
set hold_result [verdict [expr { $hold_share < $hold_limit }]]
set slvt_result [verdict [expr { $slvt_share <= $slvt_limit }]]

puts "Cell shares of $design at $stage ($database)"
puts [format "  %-22s %8.2f %%  limit < %d %%   %s  (%d buffers, %.1f of %.1f um2)" \
  "hold buffers" $hold_share $hold_limit $hold_result $hold_count $hold_area $cell_area]
puts [format "  %-22s %8.2f %%  limit <= %d %%  %s  (%d of %d cells, LVT %d, RVT %d)" \
  "SLVT cells" $slvt_share $slvt_limit $slvt_result [dict get $flavour_count SL] $cell_count \
  [dict get $flavour_count L] [dict get $flavour_count R]]
puts [format "  %-22s %8.2f %%  start %d %%     info  (%.1f um2 of cells and taps over %.1f um2 owned)" \
  "utilization" $utilization $utilization_start [expr { $cell_area + $physical_area }] $owned_area]
puts [format "  owned area is the core (%.1f um2) less macros (%.1f um2) and hard blockages (%.1f um2)" \
  $core_area $macro_area $blocked_area]
puts "  $fill_count fill and decap cells are left out"

set out [open $out_file w]
puts $out "design=$design"
puts $out "database=$database"
puts $out "stage=$stage"
puts $out "cells=$cell_count"
puts $out [format "cell_area_um2=%.2f" $cell_area]
puts $out "hold_buffers=$hold_count"
puts $out [format "hold_buffer_area_um2=%.2f" $hold_area]
puts $out [format "hold_share_pct=%.2f" $hold_share]
puts $out "hold_limit_pct=$hold_limit"
puts $out "hold_result=$hold_result"
puts $out "lvt_cells=[dict get $flavour_count L]"
puts $out "rvt_cells=[dict get $flavour_count R]"
puts $out "slvt_cells=[dict get $flavour_count SL]"
puts $out [format "slvt_share_pct=%.2f" $slvt_share]
puts $out "slvt_limit_pct=$slvt_limit"
puts $out "slvt_result=$slvt_result"
puts $out [format "owned_area_um2=%.2f" $owned_area]
puts $out [format "utilization_pct=%.2f" $utilization]
puts $out "utilization_start_pct=$utilization_start"
close $out
puts "Figures written to $out_file"

set misses [llength [lsearch -all [list $hold_result $slvt_result] MISS]]
if { $misses > 0 } {
  utl::error FLW 1109 "$misses cell share limits missed in $design at $stage"
}
