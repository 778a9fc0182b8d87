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

# Port budgets of the top
# at_mean_arrival measures over every register the session sees, and at the
# top most of them are inside the partitions. Sign-off times the top alone,
# with each partition as a macro, so after every source of the helper we cut
# its register list to the top's own registers. A clock with none of them
# then counts from its port, as in sign-off.
set top_latencies {
  set found {}
  dict for { clock pins } [all_latencies $skip] {
    dict for { pin corners } $pins {
      if { ![regexp {^([^/]+)/} [sta::get_full_name $pin] -> owner] || $owner ni $::partitions } {
        dict set found $clock $pin $corners
      }
    }
  }
  return $found
}
proc top_registers_only { args } {
  global top_latencies
  if { [info procs ::clock_arrival::latencies] eq ""
       || [info body ::clock_arrival::latencies] eq $top_latencies } {
    return
  }
  if { [info commands ::clock_arrival::all_latencies] ne "" } {
    rename ::clock_arrival::all_latencies {}
  }
  rename ::clock_arrival::latencies ::clock_arrival::all_latencies
  proc ::clock_arrival::latencies { {skip {}} } $top_latencies
}

# Every port delay is noted with the pin it counts from.
set references {}
proc note_reference { command operation } {
  global references
  lassign $command -> pin edge clock clock_edge reference
  set clock [expr { $clock eq "NULL" ? "none" : [get_name $clock] }]
  set from [expr { $reference eq "NULL" ? "port" : [get_full_name $reference] }]
  dict set references $clock $from 1
}
set delay_commands { ::sta::set_input_delay_cmd ::sta::set_output_delay_cmd }
foreach command $delay_commands {
  trace add execution $command enter note_reference
}
if { [llength $partitions] } {
  trace add execution source leave top_registers_only
}

read_sdc $sdc
trace remove execution set_timing_derate enter note_derate
trace remove execution source leave top_registers_only
# The helper renames the input delay command, and the trace goes with it.
foreach command [concat $delay_commands [info commands ::clock_arrival::set_delay]] {
  trace remove execution $command enter note_reference
}

dict for { clock froms } $references {
  foreach from [dict keys $froms] {
    if { [regexp {^([^/]+)/} $from -> owner] && $owner in $partitions } {
      fail "port delays on $clock count from $from inside $owner, not from a register of the top's own"
    }
  }
  dict set references $clock [dict keys $froms]
  puts "flat_timing: port delays on $clock count from [join [dict get $references $clock] {, }]"
}

if { [llength [all_clocks]] == 0 } {
  fail "$sdc defines no clock"
}
foreach clock [all_clocks] {
  if { ![get_property $clock is_propagated] } {
    fail "clock [get_name $clock] is not propagated"
  }
}

# Partition exceptions
# The partition's SDC runs in a child interpreter that records its clocks and
# exceptions and skips everything else. Its port delays, loads, derates and
# port case analysis stay out, because the top's SDC and the real netlist
# provide them. A command the child does not know stops the session.
set lane_exceptions {}
set lane_clocks {}
set skipped_commands {
  set_clock_uncertainty set_clock_latency set_clock_transition set_propagated_clock
  set_input_delay set_output_delay set_load set_driving_cell set_input_transition
  set_timing_derate set_max_transition set_max_capacitance set_max_fanout
  get_fanin get_fanout get_property get_name get_full_name all_inputs all_outputs
}
proc sdc_object { kind args } {
  if { [llength $args] != 1 } {
    error "get_$kind with options is not translated: $args"
  }
  return [list [list sdc_object $kind [lindex $args 0]]]
}
proc is_sdc_object { value } {
  return [expr { [llength $value] == 1 && [lindex $value 0 0] eq "sdc_object" }]
}
proc sdc_text { command arguments } {
  set text $command
  foreach argument $arguments {
    if { [is_sdc_object $argument] } {
      lassign [lindex $argument 0] -> kind patterns
      append text " \[get_$kind [list $patterns]\]"
    } elseif { [llength $argument] > 1 } {
      append text " \"$argument\""
    } else {
      append text " $argument"
    }
  }
  return $text
}
proc record_clock { args } {
  global lane_clocks
  set name ""
  set ports ""
  for { set at 0 } { $at < [llength $args] } { incr at } {
    set argument [lindex $args $at]
    switch -- $argument {
      -name { set name [lindex $args [incr at]] }
      -period - -waveform { incr at }
      -add { }
      default { set ports $argument }
    }
  }
  if { ![is_sdc_object $ports] || [lindex $ports 0 1] ne "ports" } {
    error "create_clock on other objects than ports is not translated"
  }
  set patterns [lindex $ports 0 2]
  if { $name eq "" } {
    set name [lindex $patterns 0]
  }
  dict lappend lane_clocks $name {*}$patterns
}
proc record_exception { command args } {
  global lane_exceptions
  lappend lane_exceptions [list $command $args]
}
proc read_partition_sdc { file } {
  global skipped_commands
  set child [interp create]
  foreach kind { ports pins cells clocks nets } {
    interp alias $child get_$kind {} sdc_object $kind
  }
  interp alias $child create_clock {} record_clock
  foreach command { set_max_delay set_min_delay set_false_path set_multicycle_path
                    set_disable_timing set_case_analysis } {
    interp alias $child $command {} record_exception $command
  }
  foreach command $skipped_commands {
    interp eval $child [list proc $command args {}]
  }
  interp eval $child { proc at_mean_arrival { clock } { return [list -clock $clock] } }
  # Only SDC files are followed. The other sourced file holds the helpers
  # that are stubbed above.
  interp eval $child {
    rename source tcl_source
    proc source { file } {
      if { [file extension $file] eq ".sdc" } {
        uplevel #0 [list tcl_source $file]
      }
    }
  }
  set code [catch { interp eval $child [list tcl_source $file] } message]
  interp delete $child
  if { $code } {
    fail "partition SDC $file is not understood: $message"
  }
}

# Top clocks at a partition pin, read on the leaf pins of its net inside
proc pin_clocks { instance port } {
  set net [get_nets -quiet $instance/$port]
  if { [llength $net] != 1 } {
    fail "$instance has no net $port inside to find the clock of its pin"
  }
  set clocks {}
  foreach pin [get_pins -quiet -of_objects $net] {
    foreach clock [get_property $pin clocks] {
      lappend clocks [get_name $clock]
    }
  }
  return [lsort -unique $clocks]
}

proc endpoints_of { instance clock } {
  global clock_endpoints
  if { ![dict exists $clock_endpoints $clock] } {
    set by_instance {}
    foreach pin [all_registers -clock [get_clocks $clock] -data_pins] {
      set name [get_full_name $pin]
      if { [regexp {^([^/]+)/} $name -> owner] } {
        dict lappend by_instance $owner $pin
      }
    }
    dict set clock_endpoints $clock $by_instance
  }
  if { [dict exists $clock_endpoints $clock $instance] } {
    return [dict get $clock_endpoints $clock $instance]
  }
  return {}
}

proc instance_objects { instance kind patterns } {
  set objects {}
  foreach pattern $patterns {
    set found [get_$kind -quiet $instance/$pattern]
    if { [llength $found] == 0 } {
      fail "$instance has no $kind $instance/$pattern"
    }
    lappend objects {*}$found
  }
  return $objects
}

# One exception of the partition, in the hierarchy of one instance
# A port of the partition becomes a -through at the instance's pin. A -to
# clock becomes the instance's own registers on the mapped clock, and a -from
# clock stays a clock. Every path that such an exception matches therefore
# ends inside the instance, and a path from the top enters it through a port
# that the partition's SDC times on the same clock, so the exception cannot
# reach a path that the partition's own exception did not cover. A clock-only
# form would also catch the top's own crossings between these clocks.
proc translate_exception { instance command arguments clock_map } {
  set flags {}
  set from {}
  set from_clocks {}
  set first_throughs {}
  set throughs {}
  set last_throughs {}
  set to {}
  set objects {}
  for { set at 0 } { $at < [llength $arguments] } { incr at } {
    set argument [lindex $arguments $at]
    if { [regexp {^-(rise_|fall_)?(from|through|to)$} $argument -> edge point] } {
      set value [lindex $arguments [incr at]]
      if { ![is_sdc_object $value] } {
        fail "$command $argument $value: only get_ports, get_pins, get_cells and get_clocks are translated"
      }
      lassign [lindex $value 0] -> kind patterns
      if { $kind eq "clocks" } {
        set clocks {}
        foreach pattern $patterns {
          if { ![dict exists $clock_map $pattern] } {
            fail "$command names clock $pattern, which the partition's SDC does not create"
          }
          lappend clocks [dict get $clock_map $pattern]
        }
        switch $point {
          from { lappend from -${edge}from [get_clocks $clocks]; lappend from_clocks {*}$clocks }
          to {
            set pins {}
            foreach clock $clocks {
              lappend pins {*}[endpoints_of $instance $clock]
            }
            if { [llength $pins] == 0 } {
              fail "$instance has no registers on [join $clocks] for $command -to"
            }
            lappend to -${edge}to $pins
          }
          through { fail "$command -through a clock is not translated" }
        }
      } elseif { $kind eq "ports" } {
        set pins [instance_objects $instance pins $patterns]
        switch $point {
          from { lappend first_throughs -${edge}through $pins }
          through { lappend throughs -${edge}through $pins }
          to { lappend last_throughs -${edge}through $pins }
        }
      } elseif { $kind in { pins cells } } {
        set found [instance_objects $instance $kind $patterns]
        switch $point {
          from { lappend from -${edge}from $found }
          through { lappend throughs -${edge}through $found }
          to { lappend to -${edge}to $found }
        }
      } else {
        fail "$command $argument with $kind is not translated"
      }
    } elseif { $argument eq "-comment" } {
      lappend flags $argument [lindex $arguments [incr at]]
    } elseif { [is_sdc_object $argument] } {
      lassign [lindex $argument 0] -> kind patterns
      if { $kind eq "ports" } {
        return [list skip {}]
      }
      if { $kind ni { pins cells } } {
        fail "$command on $kind is not translated"
      }
      lappend objects [instance_objects $instance $kind $patterns]
    } else {
      lappend flags $argument
    }
  }
  set points [concat $from $first_throughs $throughs $last_throughs $to]
  if { $command in { set_case_analysis set_disable_timing } } {
    return [list apply [concat $flags $objects]]
  }
  if { [llength $first_throughs] + [llength $throughs] + [llength $last_throughs] + [llength $to] == 0
       && !([llength $from] && [llength $from_clocks] == 0) } {
    fail "$command [join $flags] has no pin inside $instance to hold it there"
  }
  return [list apply [concat $flags $points] [list $from_clocks $from $first_throughs $throughs $last_throughs $to]]
}

# An exception must match a path: its -from reaches the first -through or
# -to, each -through reaches the next, and the last reaches an endpoint.
proc matches_paths { points } {
  lassign $points from_clocks from first_throughs throughs last_throughs to
  set chain {}
  foreach { option objects } [concat $first_throughs $throughs $last_throughs $to] {
    lappend chain $objects
  }
  set first [lindex $chain 0]
  if { [llength $from_clocks] } {
    set found 0
    foreach start [get_fanin -to $first -startpoints_only -flat -trace_arcs enabled] {
      foreach clock [get_property $start clocks] {
        if { [get_name $clock] in $from_clocks } {
          set found 1
          break
        }
      }
      if { $found } {
        break
      }
    }
    if { !$found } {
      return 0
    }
  } elseif { [llength $from] } {
    set chain [linsert $chain 0 [lindex $from 1]]
  } elseif { [llength [get_fanin -to $first -startpoints_only -flat -trace_arcs enabled]] == 0 } {
    return 0
  }
  for { set at 0 } { $at + 1 < [llength $chain] } { incr at } {
    set reached {}
    foreach pin [get_fanout -from [lindex $chain $at] -flat -trace_arcs enabled] {
      dict set reached [get_full_name $pin] 1
    }
    set hit 0
    foreach pin [lindex $chain $at+1] {
      if { [dict exists $reached [get_full_name $pin]] } {
        set hit 1
        break
      }
    }
    if { !$hit } {
      return 0
    }
  }
  if { [llength $to] == 0 } {
    return [expr { [llength [get_fanout -from [lindex $chain end] -endpoints_only -flat -trace_arcs enabled]] > 0 }]
  }
  return 1
}

set applied {}
if { [llength $partitions] } {
  set lane_sdc [existing [setting FLAT_LANE_SDC] "partition SDC"]
  read_partition_sdc $lane_sdc
  if { [llength $lane_exceptions] == 0 } {
    fail "partition SDC $lane_sdc has no exception"
  }
  set clock_endpoints {}
  set translations {}
  foreach partition $partitions {
    set clock_map {}
    dict for { clock ports } $lane_clocks {
      set found {}
      foreach port $ports {
        lappend found {*}[pin_clocks $partition $port]
      }
      set found [lsort -unique $found]
      if { [llength $found] != 1 } {
        fail "$partition/[join $ports]: partition clock $clock meets [llength $found] top clocks ([join $found])"
      }
      dict set clock_map $clock [lindex $found 0]
    }
    puts "flat_timing: $partition clocks [join [lmap {a b} $clock_map {list "$a=$b"}]]"
    set number 0
    foreach exception $lane_exceptions {
      lassign $exception command arguments
      incr number
      lassign [translate_exception $partition $command $arguments $clock_map] action translated points
      if { $action eq "skip" } {
        continue
      }
      if { $command ni { set_case_analysis set_disable_timing } && ![matches_paths $points] } {
        fail "partition exception [sdc_text $command $arguments] matches no path in $partition"
      }
      lappend translations [list $command {*}$translated]
      dict lappend applied $number $partition
    }
  }

  # A new exception drops the clock arrivals that the searches above read,
  # so every exception is set only after all instances are translated.
  foreach translation $translations {
    {*}$translation
  }
  set text ""
  set number 0
  set partition_summary {}
  foreach exception $lane_exceptions {
    incr number
    set line [sdc_text {*}$exception]
    if { [dict exists $applied $number] } {
      set instances "[llength [dict get $applied $number]] instances"
    } else {
      set instances "not applied, on ports"
    }
    append text [format "%2d  %-22s %s\n" $number $instances $line]
    lappend partition_summary partition_exception.$number "$instances: $line"
  }
  section "Partition exceptions" $text
  puts "flat_timing: [dict size $applied] of [llength $lane_exceptions] partition exceptions applied,\
    from $lane_sdc"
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
dict for { clock froms } $references {
  dict set summary port_reference.$clock [join $froms " "]
}
dict set summary partitions [llength $partitions]
dict set summary srams $sram_count
dict set summary leaf_cells $leaf_count
dict set summary sram_derate [join $sram_derate /]
if { [llength $partitions] } {
  dict set summary lane_sdc $lane_sdc
  dict set summary partition_exceptions "[dict size $applied] of [llength $lane_exceptions]"
  foreach { key value } $partition_summary {
    dict set summary $key $value
  }
}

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

# Unbounded crossings inside a partition
# The partition's SDC bounds or cuts every crossing between its clocks, so a
# failing path inside an instance between two clocks with no bound on it
# means one of its exceptions did not arrive.
set crossings {}
proc note_crossing { path_end endpoint delay } {
  global crossings partitions
  if { ![regexp {^([^/]+)/} $endpoint -> instance] || $instance ni $partitions } {
    return
  }
  if { [$path_end is_path_delay] } {
    return
  }
  set launch [get_property $path_end startpoint_clock]
  set capture [get_property $path_end endpoint_clock]
  if { $launch eq "" || $capture eq "" || [get_name $launch] eq [get_name $capture] } {
    return
  }
  set check [expr { $delay eq "max" ? "setup" : "hold" }]
  dict incr crossings [list $instance $check [get_name $launch] [get_name $capture]]
}

# Slack by path group
# Path ends are freed by the next search, so each is read at once.
proc group_slacks { group delay } {
  set failing {}
  foreach path_end [find_timing_paths -path_group [list $group] -path_delay $delay \
                      -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    lappend failing $endpoint [get_property $path_end slack]
    note_crossing $path_end $endpoint $delay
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
  set inside 0
  foreach endpoint [dict keys [dict get $failing_ends $check]] {
    if { [regexp {^([^/]+)/} $endpoint -> owner] && $owner in $partitions } {
      incr inside
    }
  }
  dict set summary ${check}_failing_in_partitions $inside
}
append table [format $row_format all \
  [dict get $summary setup_wns] [dict get $summary setup_tns] [dict get $summary setup_failing] \
  [dict get $summary hold_wns] [dict get $summary hold_tns] [dict get $summary hold_failing]]
section "Slack by path group (ps)" $table

# Verdict
# A session meets setup and hold when no endpoint has negative slack.
set misses {}
foreach check { setup hold } delay { max min } {
  set worst [worst_slack -$delay]
  if { $worst > 1e6 } {
    lappend errors "no $check path was timed"
  }
  set result [expr { $worst < 0 ? "MISS" : "PASS" }]
  if { $result eq "MISS" } {
    lappend misses $check
  }
  dict set summary ${check}_result $result
}

set text ""
dict for { key count } $crossings {
  lassign $key instance check launch capture
  set message "$instance has $count failing $check paths from $launch to $capture with no exception"
  append text "$message\n"
  lappend errors $message
}
dict set summary unbounded_crossings [dict size $crossings]
if { [llength $partitions] } {
  section "Unbounded crossings inside partitions" [expr { $text eq "" ? "none\n" : $text }]
}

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
    [dict get $summary ${check}_failing] failing endpoints, target 0 ps or more: [dict get $summary ${check}_result]"
}
puts "flat_timing: report $out/$session.rpt, summary $out/$session.summary"

foreach error $errors {
  puts "flat_timing: ERROR: $error"
}
if { $development } {
  puts "flat_timing: ERROR: no parasitics: development run, not a result"
  exit 3
}
if { [llength $errors] } {
  exit 1
}
if { [llength $misses] } {
  puts "flat_timing: $session misses [join $misses { and }]"
  exit 1
}
exit 0
