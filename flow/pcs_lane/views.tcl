# Partition views, one corner a session
# From the routed database with its extracted SPEF for the top's own flow,
# from the database with its clock tree for an early start of the top, or from
# the placed one for CI's synthesis of the top, which needs only the pins.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set routed [expr { $::env(VIEW_STAGE) == "6_final" }]
set tree [expr { $::env(VIEW_STAGE) != "3_3_place_gp" }]
read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb

# Functional constraints without the input driver
# write_timing_model counts the driving cell into every arc from an input
# (25 ps), while the top times its own driver into the pin. The SDC's
# set_driving_cell is therefore skipped in this session.
proc set_driving_cell { args } { }
set ::clock_tree_built $tree
source $::env(VIEW_SDC)
if { $routed } {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# The model would otherwise carry the clocks' source latency.
set_clock_latency -source 0 [all_clocks]

set corner [lindex $::env(CORNERS) 0]
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# Views replace the old ones only when their content changed. The top's flow
# takes them as inputs by date, so an equal view written again would start
# the top over from synthesis.
proc replace_if_changed { path } {
  if { [file exists $path] } {
    set old [open $path]
    set new [open $path.new]
    set same [expr { [read $old] eq [read $new] }]
    close $old
    close $new
    if { $same } {
      file delete $path.new
      return
    }
  }
  file rename -force $path.new $path
}

write_timing_model -library_name pcs_lane_$corner $view_dir/pcs_lane_$corner.lib.new
replace_if_changed $view_dir/pcs_lane_$corner.lib

# Mean clock arrival inside the partition, for the top's tree
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $view_dir/pcs_lane.lef.new
  replace_if_changed $view_dir/pcs_lane.lef
}
if { $corner == "slow" && $tree } {
  set arrivals [open $view_dir/pcs_lane_clock.txt.new w]
  source $::env(PROJECT_ROOT)/flow/common/clock_arrival.tcl
  foreach clock {core_clk lane_clk ring_clk} {
    puts $arrivals [format "%s_mean_ps=%.1f" $clock [mean_clock_arrival_ps $clock]]
  }
  close $arrivals
  replace_if_changed $view_dir/pcs_lane_clock.txt
}
