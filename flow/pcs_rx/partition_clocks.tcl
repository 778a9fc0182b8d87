# Partition clock pins early by the partition's own latency
# A partition's flops see the top's arrival at its core_clk pin plus the
# partition's own tree. Each pin is moved up the top's tree, or delayed on a
# branch of its own, until it arrives that much before the top's registers.

set clock_file $::env(PARTITION_VIEWS)/pcs_lane_clock.txt
if { ![file readable $clock_file] } {
  utl::error FLW 970 "no partition clock arrivals in $clock_file"
}
set partition_latency ""
foreach line [split [read [open $clock_file]] "\n"] {
  regexp {^core_clk_mean_ps=([0-9.]+)$} $line -> partition_latency
}
if { $partition_latency == "" } {
  utl::error FLW 971 "$clock_file gives no core_clk_mean_ps"
}

set block [ord::get_db_block]
estimate_parasitics -placement
set pin_target [expr { [mean_clock_arrival_ps core_clk] - $partition_latency }]
set delay_count 0

foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "pcs_lane" } {
    continue
  }
  set name [$inst getName]
  set clock_pin [$inst findITerm core_clk]
  for { set step 0 } { $step < 10 } { incr step } {
    set arrival [get_property [get_pins $name/core_clk] arrival_max_rise]
    if { abs($arrival - $pin_target) <= 12 } {
      break
    }
    set net [$clock_pin getNet]
    if { $arrival > $pin_target } {
      # One level up: the input net of the buffer that drives this branch
      set driver [$net getFirstOutput]
      if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
        utl::warn FLW 972 "$name/core_clk is at the tree's root and arrives at [format %.1f $arrival] ps"
        break
      }
      set upper [[[$driver getInst] findITerm A] getNet]
      $clock_pin disconnect
      $clock_pin connect $upper
    } else {
      incr delay_count
      insert_buffer -net [$net getName] -load_pins [get_pins $name/core_clk] \
        -buffer_cell $::env(CLOCK_DELAY_CELL) \
        -buffer_name ${name}_clock_delay_$delay_count -net_name ${name}_clock_$delay_count
    }
    estimate_parasitics -placement
  }
  utl::info FLW 973 [format "%s/core_clk arrives at %.1f ps (target %.1f)" $name \
    [get_property [get_pins $name/core_clk] arrival_max_rise] $pin_target]
}
