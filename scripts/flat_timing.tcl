# Flat timing of a level with its partitions linked as modules, one mode and corner a session

proc fail { message } {
  puts "flat_timing: ERROR: $message"
  exit 1
}

proc setting { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    fail "$name is not set"
  }
  return $::env($name)
}

proc existing { file what } {
  if { ![file isfile $file] || ![file readable $file] } {
    fail "$what $file is missing"
  }
  return $file
}

# Netlist and parasitics of a database, in openroad
# This step serves a level whose flow wrote no SPEF, and the development
# runs on placed databases.
if { [info commands read_db] ne "" } {
  read_db [existing [setting FLAT_ODB] database]
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if { [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL} } {
        lappend physical_only [$master getName]
      }
    }
  }
  if { [info exists ::env(FLAT_NETLIST)] } {
    write_verilog -remove_cells $physical_only $::env(FLAT_NETLIST)
  }
  if { [info exists ::env(FLAT_SPEF)] } {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [existing [setting FLAT_RCX_RULES] "RCX rules"]
    write_spef $::env(FLAT_SPEF)
  }
  exit 0
}

# Session
set design [setting FLAT_DESIGN]
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set out [setting FLAT_OUT]
set session ${design}_${mode}_${corner}
set development [expr { [info exists ::env(FLAT_NO_PARASITICS)] && $::env(FLAT_NO_PARASITICS) }]
puts "flat_timing: $session"

set partitions {}
if { $design eq "pcs_rx" } {
  for { set i 0 } { $i < 8 } { incr i } {
    lappend partitions u_lane_$i
  }
} elseif { $design ne "pcs_lane" } {
  fail "FLAT_DESIGN is $design, not pcs_rx or pcs_lane"
}

# Inputs
set libs {}
foreach lib [setting FLAT_LIBS] {
  lappend libs [existing $lib "Liberty"]
}
set lane_netlist [existing [setting FLAT_LANE_NETLIST] "partition netlist"]
set sdc [existing [setting FLAT_SDC] "SDC"]
if { $design eq "pcs_rx" } {
  set sram_lib [existing [setting FLAT_SRAM_LIB] "SRAM Liberty"]
  set top_netlist [existing [setting FLAT_TOP_NETLIST] "top netlist"]
}
proc resolved { file } {
  while { [file type $file] eq "link" } {
    set file [file join [file dirname $file] [file readlink $file]]
  }
  return $file
}
if { !$development } {
  set lane_spef [resolved [existing [setting FLAT_LANE_SPEF] "partition SPEF"]]
  if { $design eq "pcs_rx" } {
    set top_spef [resolved [existing [setting FLAT_TOP_SPEF] "top SPEF"]]
  }
}

file mkdir $out
set report [open $out/$session.rpt w]

proc captured { command } {
  sta::redirect_string_begin
  set code [catch { uplevel 1 $command } message]
  set text [sta::redirect_string_end]
  if { $code } {
    puts $text
    fail "[lindex $command 0] failed: $message"
  }
  return $text
}

proc section { title text } {
  global report
  if { [string trim $text] eq "" } {
    fail "the $title section is empty"
  }
  puts $report "==== $title\n"
  puts $report $text
  puts $report ""
}

# Liberty
# The cell libraries come first, because the first Liberty file sets the
# session's units and the SRAM model is in ns.
foreach lib $libs {
  read_liberty $lib
}
if { $design eq "pcs_rx" } {
  read_liberty $sram_lib
}

# Netlists
read_verilog $lane_netlist
if { $design eq "pcs_rx" } {
  read_verilog $top_netlist
}
set link_messages [captured [list link_design $design]]
puts $link_messages
if { [regexp -line {^Warning( \d+)?: .*not found.*$} $link_messages missing] } {
  fail "link of $design is incomplete: $missing"
}

foreach partition $partitions {
  set cell [get_cells -quiet $partition]
  if { [llength $cell] != 1 } {
    fail "$design has no instance $partition"
  }
  if { [get_property $cell ref_name] ne "pcs_lane" || ![get_property $cell is_hierarchical] } {
    fail "$partition is linked to [get_property $cell ref_name] as a leaf cell, not to the pcs_lane module"
  }
}
set leaf_count [llength [get_cells -hierarchical -quiet -filter "is_hierarchical == 0" *]]
set sram_count [llength [get_cells -hierarchical -quiet -filter "ref_name == fakeregfile_128x64" *]]
puts "flat_timing: $design linked with [llength $partitions] partitions, $sram_count SRAMs\
  and $leaf_count leaf cells"

# Parasitics
# The top's SPEF goes first. A partition's port nets then join the top's
# networks at the partition pins, whereas a top SPEF read after them would
# replace those networks.
set errors {}
if { $development } {
  puts "flat_timing: no parasitics: development run, not a result"
  set parasitics none
} else {
  if { $design eq "pcs_rx" } {
    set spef_reads [list [list $top_spef ""]]
    foreach partition $partitions {
      lappend spef_reads [list $lane_spef $partition]
    }
  } else {
    set spef_reads [list [list $lane_spef ""]]
  }
  foreach spef_read $spef_reads {
    lassign $spef_read file path
    if { $path eq "" } {
      set messages [captured [list read_spef $file]]
      set where $design
    } else {
      set messages [captured [list read_spef -path $path $file]]
      set where $path
    }
    if { [string trim $messages] ne "" } {
      puts [join [lrange [split [string trim $messages] "\n"] 0 19] "\n"]
    }
    set unknown [regexp -all -line {^Warning( \d+)?: .* not found\.?$} $messages]
    if { $unknown > 0 } {
      fail "SPEF $file names $unknown nets, pins or instances that are not in $where"
    }
    set unconnected [regexp -all -line {^Warning( \d+)?: .* not connected to net .*$} $messages]
    if { $unconnected > 0 } {
      lappend errors "SPEF $file connects $unconnected pins of $where to other nets than the netlist does"
    }
  }
  set parasitics spef
}

# Constraints
# We watch the SDC's derates to learn whether it covers the SRAMs.
set ::clock_tree_built 1
set derated {}
proc note_derate { command operation } {
  global derated
  if { [catch { get_name [lindex $command end] } names] } {
    return
  }
  if { "fakeregfile_128x64" in $names && "-cell_delay" in $command } {
    foreach side { -early -late } {
      set at [lsearch -exact $command $side]
      if { $at >= 0 } {
        dict set derated $side [lindex $command $at+1]
      }
    }
  }
}
trace add execution set_timing_derate enter note_derate
read_sdc $sdc
trace remove execution set_timing_derate enter note_derate

if { [llength [all_clocks]] == 0 } {
  fail "$sdc defines no clock"
}
foreach clock [all_clocks] {
  if { ![get_property $clock is_propagated] } {
    fail "clock [get_name $clock] is not propagated"
  }
}

# SRAM derate
# The SRAM model has a typical view only, so it is derated by 10% both ways
# at every corner. The SDC sets this, and we set it only where it does not.
set sram_derate none
if { $design eq "pcs_rx" } {
  if { $sram_count == 0 } {
    fail "$design has no fakeregfile_128x64 instance"
  }
  if { [dict exists $derated -early] && [dict exists $derated -late] } {
    set sram_derate "sdc [dict get $derated -early] [dict get $derated -late]"
  } else {
    set srams [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64" *]
    set_timing_derate -early 0.90 -cell_delay $srams
    set_timing_derate -late 1.10 -cell_delay $srams
    set sram_derate "script 0.90 1.10"
  }
  puts "flat_timing: SRAM derate $sram_derate"
}

set summary [dict create design $design mode $mode corner $corner sta [sta::version] sdc $sdc \
  lane_netlist $lane_netlist parasitics $parasitics]
if { $design eq "pcs_rx" } {
  dict set summary top_netlist $top_netlist
}
if { !$development } {
  dict set summary lane_spef $lane_spef
  if { $design eq "pcs_rx" } {
    dict set summary top_spef $top_spef
  }
}
dict set summary partitions [llength $partitions]
dict set summary srams $sram_count
dict set summary leaf_cells $leaf_count
dict set summary sram_derate [join $sram_derate /]

# Annotation
# A driver whose net has no load has no wire to extract. It is counted as
# floating and does not fail the run.
proc has_load { name } {
  set pin [sta::find_pin $name]
  if { $pin eq "NULL" } {
    fail "report_parasitic_annotation lists $name, which sta cannot find"
  }
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while { [$edges has_next] } {
      if { [[$edges next] role] eq "wire" } {
        $edges finish
        return 1
      }
    }
    $edges finish
  }
  return 0
}

if { !$development } {
  set annotation [captured { report_parasitic_annotation -report_unannotated }]
  set list ""
  set unannotated {}
  set partial {}
  foreach line [split $annotation "\n"] {
    if { [regexp {^Found (\d+) unannotated drivers\.$} $line -> unannotated_count] } {
      set list unannotated
    } elseif { [regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial_count] } {
      set list partial
    } elseif { [regexp {^ (\S+)$} $line -> pin] && $list ne "" } {
      lappend $list $pin
    } elseif { [regexp {^  \S+$} $line] && $list eq "partial" } {
      continue
    } elseif { [string trim $line] ne "" } {
      fail "report_parasitic_annotation line not understood: $line"
    }
  }
  if { ![info exists unannotated_count] || ![info exists partial_count]
       || $unannotated_count != [llength $unannotated] || $partial_count != [llength $partial] } {
    fail "report_parasitic_annotation gave no driver counts, or lists that do not match them"
  }

  set floating 0
  set missing {}
  foreach pin $unannotated {
    if { [has_load $pin] } {
      lappend missing $pin
    } else {
      incr floating
    }
  }
  set text "Drivers with loads and no parasitics: [llength $missing]\n"
  append text [join [lrange $missing 0 199] "\n"]
  append text "\nPartially annotated drivers: [llength $partial]\n"
  append text [join [lrange $partial 0 199] "\n"]
  append text "\nDrivers without loads, not extracted: $floating\n"
  section "Parasitic annotation" $text
  dict set summary unannotated_drivers [llength $missing]
  dict set summary partially_annotated_drivers [llength $partial]
  dict set summary floating_drivers $floating
  puts "flat_timing: [llength $missing] drivers unannotated, [llength $partial] partially,\
    $floating without loads"
  if { [llength $missing] + [llength $partial] > 0 } {
    puts [join [lrange [concat $missing $partial] 0 19] "\n"]
    lappend errors "[llength $missing] drivers have no parasitics and [llength $partial] are partly annotated"
  }
}

# Slack by path group
# Path ends are freed by the next search, so each is read at once.
proc group_slacks { group delay } {
  set failing {}
  foreach path_end [find_timing_paths -path_group [list $group] -path_delay $delay \
                      -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0] {
    lappend failing [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
  }
  set worst {}
  set worst_path [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1]
  if { [llength $worst_path] == 1 } {
    set worst [get_property [lindex $worst_path 0] slack]
  }
  return [list $worst $failing]
}

set groups [lsort [sta::path_group_names]]
if { [llength $groups] == 0 } {
  fail "no path groups to report"
}
set row_format "%-20s %10s %12s %8s %10s %12s %8s\n"
set table [format $row_format group "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing]
set failing_ends { setup {} hold {} }
foreach group $groups {
  set row [list $group]
  set key [string map {* {} " " _} $group]
  foreach check { setup hold } delay { max min } {
    lassign [group_slacks $group $delay] worst failing
    set tns 0.0
    foreach { endpoint slack } $failing {
      set tns [expr { $tns + $slack }]
      if { ![dict exists $failing_ends $check $endpoint]
           || $slack < [dict get $failing_ends $check $endpoint] } {
        dict set failing_ends $check $endpoint $slack
      }
    }
    set count [expr { [llength $failing] / 2 }]
    set worst [expr { $worst eq "" ? "-" : [format %.1f $worst] }]
    lappend row $worst [format %.1f $tns] $count
    dict set summary ${check}_wns.$key $worst
    dict set summary ${check}_tns.$key [format %.1f $tns]
    dict set summary ${check}_failing.$key $count
  }
  append table [format $row_format {*}$row]
}

# Totals count an endpoint once, at its worst slack over the groups.
foreach check { setup hold } delay { max min } {
  dict set summary ${check}_wns [format %.1f [worst_slack -$delay]]
  dict set summary ${check}_tns [format %.1f [total_negative_slack -$delay]]
  dict set summary ${check}_failing [dict size [dict get $failing_ends $check]]
}
append table [format $row_format all \
  [dict get $summary setup_wns] [dict get $summary setup_tns] [dict get $summary setup_failing] \
  [dict get $summary hold_wns] [dict get $summary hold_tns] [dict get $summary hold_failing]]
section "Slack by path group (ps)" $table

# Failing endpoints
set text ""
foreach check { setup hold } {
  set ends [lsort -real -stride 2 -index 1 [dict get $failing_ends $check]]
  append text "$check: [dict size [dict get $failing_ends $check]] failing endpoints"
  if { [llength $ends] > 200 } {
    append text ", the worst 100 listed"
  }
  append text "\n"
  foreach { endpoint slack } [lrange $ends 0 199] {
    append text [format "  %10.1f  %s\n" $slack $endpoint]
  }
}
section "Failing endpoints (ps)" $text

# Worst paths
set fields { -fields {slew cap input_pins fanout} -digits 1 }
section "Worst setup path of each path group" [captured [list report_checks -path_delay max \
  -group_path_count 1 -format full_clock_expanded {*}$fields]]
section "Worst hold path of each path group" [captured [list report_checks -path_delay min \
  -group_path_count 1 -format full_clock_expanded {*}$fields]]
section "Worst endpoint of each path group" [captured { report_checks -path_delay min_max \
  -group_path_count 1 -format end }]

# Constraint checks
set checks [captured { check_setup -verbose }]
set warning_count 0
foreach line [split $checks "\n"] {
  if { [regexp {^Warning: There (?:is|are) (\d+) (.+?)\.?$} $line -> count what] } {
    dict set summary check_setup.[string map {" " _} $what] $count
    incr warning_count $count
  } elseif { [regexp {^Warning: (.+?)\.?$} $line -> what] } {
    dict incr summary check_setup.other
    incr warning_count
  } elseif { [regexp {^Warning \d+: } $line] || [regexp {^\s+\S} $line] || [string trim $line] eq "" } {
    continue
  } else {
    fail "check_setup line not understood: $line"
  }
}
dict set summary check_setup_warnings $warning_count
if { $warning_count == 0 } {
  append checks "\ncheck_setup found nothing."
}
section "check_setup" $checks
close $report

# Summary
if { $development } {
  dict set summary status development
} elseif { [llength $errors] } {
  dict set summary status failed
} else {
  dict set summary status result
}
set file [open $out/$session.summary.tmp w]
dict for { key value } $summary {
  puts $file "$key=$value"
}
close $file
file rename -force $out/$session.summary.tmp $out/$session.summary

foreach check { setup hold } {
  puts "flat_timing: $check WNS [dict get $summary ${check}_wns] ps, TNS [dict get $summary ${check}_tns] ps,\
    [dict get $summary ${check}_failing] failing endpoints"
}
puts "flat_timing: report $out/$session.rpt, summary $out/$session.summary"

if { $development } {
  puts "flat_timing: ERROR: no parasitics: development run, not a result"
  exit 3
}
foreach error $errors {
  puts "flat_timing: ERROR: $error"
}
if { [llength $errors] } {
  exit 1
}
exit 0
