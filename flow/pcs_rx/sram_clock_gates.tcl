# SRAM clock gates: sized for the SRAM's clock pin and set beside it
# Each SRAM clock pin (25 fF) hangs on its own clock gate. The RTL's ICGx1,
# placed up to 130 um away in the logic band, gave 230 to 570 ps of slew at
# the pin in top-cts-1. Each such gate becomes SRAM_GATE_CELL and moves to
# the channel side of its pin; detailed placement then finds it a site.

set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $::env(SRAM_GATE_CELL)]
if { $gate_master == "NULL" } {
  utl::error FLW 960 "no cell $::env(SRAM_GATE_CELL)"
}
set gate_count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "fakeregfile_128x64" } {
    continue
  }
  set sram_box [$inst getBBox]
  set sram_center [expr { ([$sram_box xMin] + [$sram_box xMax]) / 2 }]
  foreach pin_name {wclk rclk} {
    set pin [$inst findITerm $pin_name]
    set driver [[$pin getNet] getFirstOutput]
    if { $driver == "NULL" } {
      utl::error FLW 961 "[$inst getName]/$pin_name has no driver"
    }
    set gate [$driver getInst]
    if { ![string match ICG* [[$gate getMaster] getName]] } {
      utl::warn FLW 962 "[$inst getName]/$pin_name is driven by [$gate getName] ([[$gate getMaster] getName]), not a clock gate; left as it is"
      continue
    }
    $gate swapMaster $gate_master
    lassign [$pin getAvgXY] found pin_x pin_y
    if { !$found } {
      utl::error FLW 963 "[$inst getName]/$pin_name has no pin shape"
    }
    set halo [ord::microns_to_dbu 1.5]
    if { $pin_x < $sram_center } {
      set x [expr { [$sram_box xMin] - $halo - [$gate_master getWidth] }]
    } else {
      set x [expr { [$sram_box xMax] + $halo }]
    }
    $gate setLocation $x $pin_y
    $gate setPlacementStatus PLACED
    incr gate_count
  }
}
utl::info FLW 964 "$gate_count SRAM clock gates are now $::env(SRAM_GATE_CELL), beside their pins"
detailed_placement
check_placement -verbose
