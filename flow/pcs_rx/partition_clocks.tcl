# Partition clock pins, early or late by the partition's own latency
# A partition's flops see the top's arrival at its clock pin plus the
# partition's own tree. Each core_clk and ring_clk pin is moved up the top's
# tree, or delayed on a branch of its own, until it arrives that much before
# the top's registers of its clock. Each lane_clk pin is delayed until the lane
# clock's insertion through the hierarchy reaches its target.

set clock_file $::env(PARTITION_VIEWS)/pcs_lane_clock.txt
if { ![file readable $clock_file] } {
  utl::error FLW 970 "no partition clock arrivals in $clock_file"
}
set partition_latency {}
foreach line [split [read [open $clock_file]] "\n"] {
  if { [regexp {^(\w+)_mean_ps=([0-9.]+)$} $line -> clock latency] } {
    dict set partition_latency $clock $latency
  }
}
foreach clock {core_clk lane_clk ring_clk} {
  if { ![dict exists $partition_latency $clock] } {
    utl::error FLW 971 "$clock_file gives no ${clock}_mean_ps"
  }
}

set block [ord::get_db_block]
estimate_parasitics -placement
# Targets are estimates at the tree: the partition's routed latency is
# scaled up as the top's own insertion was (clock_insertion.tcl).
set core_target [expr { [mean_clock_arrival_ps core_clk] - [dict get $partition_latency core_clk] / $routed_over_estimate }]
set ring_target [expr { [mean_clock_arrival_ps ring_clk] - [dict get $partition_latency ring_clk] / $routed_over_estimate }]
set lane_target [expr { ($::env(LANE_CLOCK_INSERTION) - [dict get $partition_latency lane_clk]) / $routed_over_estimate }]
set delay_count 0

foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "pcs_lane" } {
    continue
  }
  set name [$inst getName]
  regexp {(\d+)$} $name -> index
  foreach {pin_name clock target} [list core_clk core_clk $core_target ring_clk ring_clk $ring_target \
                                     lane_clk lane_clk_$index $lane_target] {
    set clock_pin [$inst findITerm $pin_name]
    set timing_pin [get_pins $name/$pin_name]
    for { set step 0 } { $step < 12 } { incr step } {
      # A delay buffer adds about 25 ps, so within 15 ps is as near as it gets.
      set arrival [slow_clock_arrival_ps $timing_pin $clock]
      if { abs($arrival - $target) <= 15 } {
        break
      }
      set net [$clock_pin getNet]
      if { $arrival > $target } {
        # One level up: the input net of the buffer that drives this branch,
        # unless that buffer is one of the delays added here
        set driver [$net getFirstOutput]
        if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
          utl::warn FLW 972 "$name/$pin_name is at the tree's root"
          break
        }
        if { [string match *_clock_delay_* [[$driver getInst] getName]] } {
          break
        }
        set upper [[[$driver getInst] findITerm A] getNet]
        $clock_pin disconnect
        $clock_pin connect $upper
      } else {
        incr delay_count
        insert_buffer -net [$net getName] -load_pins $timing_pin \
          -buffer_cell $::env(CLOCK_DELAY_CELL) \
          -buffer_name ${name}_clock_delay_$delay_count -net_name ${name}_clock_$delay_count
      }
      estimate_parasitics -placement
    }
    utl::info FLW 973 [format "%s/%s arrives at %.1f ps (target %.1f)" $name $pin_name \
      [slow_clock_arrival_ps $timing_pin $clock] $target]
  }
}
