# Routed slack of the top's port groups in OpenSTA, one mode and corner a session

proc fail { message } {
  puts "handoff: ERROR: $message"
  exit 1
}

proc setting { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    fail "$name is not set"
  }
  return [string trim $::env($name)]
}

proc existing { file what } {
  if { ![file isfile $file] || ![file readable $file] } {
    fail "$what $file is missing"
  }
  return $file
}

# A command's messages, with any error turned into a failed session
proc captured { command } {
  sta::redirect_string_begin
  set code [catch { uplevel #0 $command } message]
  set text [sta::redirect_string_end]
  if { $code } {
    puts $text
    fail "[lindex $command 0] failed: $message"
  }
  return $text
}

set design pcs_rx
set mode [setting HANDOFF_MODE]
set corner [setting HANDOFF_CORNER]
set out [setting HANDOFF_SLACK]
if { $mode ni {func shift} } {
  fail "HANDOFF_MODE is $mode, not func or shift"
}
set cell_libs [lmap lib [setting HANDOFF_LIBS] { existing $lib Liberty }]
set block_libs [lmap lib [setting HANDOFF_BLOCK_LIBS] { existing $lib Liberty }]
set netlist [existing [setting HANDOFF_NETLIST] netlist]
set spef [existing [setting HANDOFF_SPEF] SPEF]
set sdc [existing [setting HANDOFF_SDC] SDC]
set tree [setting HANDOFF_TREE]
file delete $out
puts "handoff: port slack of $design, $mode at $corner"

# Port groups: name, input patterns, output patterns
set groups {}
for { set i 0 } { $i < 8 } { incr i } {
  lappend groups [list serdes_$i [list "serdes_data_$i\[*\]"] {}]
}
lappend groups {cw {} {cw_*}} {fec {fec_*} {}} {mac {} {mac_*}} {ring {ring_in[*]} {ring_out[*]}}
if { $mode eq "shift" } {
  lappend groups {scan {scan_in[*] scan_en} {scan_out[*]}}
}

# Clock gates
# OpenSTA turns off the kit's ICG clock arc, whose condition is
# "(ENA) + (!ENA * SE)", once SE is held at 1 as in the shift mode, and the
# registers behind the gate lose their clock. Sign-off reads the libraries
# without that condition, so we read copies without it too.
set gate_condition {(\n\s*timing_type : combinational_fall;)\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";}
set copies [file rootname $out]_liberty
file delete -force $copies
set read_libs {}
foreach lib $cell_libs {
  set stream [open $lib rb]
  if { [file extension $lib] eq ".gz" } {
    zlib push gunzip $stream
  }
  set text [read $stream]
  close $stream
  set count [regsub -all $gate_condition $text {\1} text]
  if { $count == 0 } {
    lappend read_libs $lib
    continue
  }
  file mkdir $copies
  set copy $copies/[file rootname [file tail $lib]]
  if { [file extension $copy] ne ".lib" } {
    append copy .lib
  }
  set stream [open $copy wb]
  puts -nonewline $stream $text
  close $stream
  lappend read_libs $copy
  puts "handoff: [file tail $lib]: $count clock gate conditions left out"
}

# Liberty
# The cell libraries come first, because the first file sets the session's
# units and the SRAM model is in ns.
foreach lib $read_libs {
  captured [list read_liberty $lib]
}
set cell_lib_names [lmap lib [get_libs *] { get_name $lib }]
foreach lib $block_libs {
  captured [list read_liberty $lib]
}
set block_cells {}
foreach lib [get_libs *] {
  if { [get_name $lib] ni $cell_lib_names } {
    foreach cell [get_lib_cells [get_name $lib]/*] {
      lappend block_cells [get_name $cell]
    }
  }
}
if { [llength $block_cells] == 0 } {
  fail "no cells in $block_libs"
}

# Netlist
captured [list read_verilog $netlist]
set messages [captured [list link_design $design]]
puts -nonewline $messages
if { [regexp -line {^Warning.*not found.*$} $messages missing] } {
  fail "link of $design is incomplete: $missing"
}

# Every pattern must name ports of its direction.
# get_ports stops with "stoi" on a bus pattern whose bus is absent, which
# counts as no match here.
set port_counts {}
foreach group $groups {
  lassign $group name inputs outputs
  set count 0
  foreach {patterns direction} [list $inputs input $outputs output] {
    foreach pattern $patterns {
      if { [catch { get_ports -quiet $pattern } ports] } {
        set ports {}
      }
      if { [llength $ports] == 0 } {
        fail "$name: $pattern matches no port of $design"
      }
      foreach port $ports {
        if { [get_property $port direction] ne $direction } {
          fail "$name: [get_full_name $port] is not an $direction"
        }
      }
      incr count [llength $ports]
    }
  }
  dict set port_counts $name $count
}

# Parasitics
set messages [captured [list read_spef $spef]]
set unknown [regexp -all -line {^Warning.* not found\.?$} $messages]
if { $unknown > 0 } {
  puts $messages
  fail "[file tail $spef] names $unknown nets, pins or instances that are not in $design"
}

# Constraints
# Sign-off times the top in OpenROAD, where the helper's macros proc finds
# the partitions and SRAMs in the database and leaves them out of the mean
# clock arrival. sta has no database, so the proc is given the cells of the
# partition and SRAM libraries as soon as the helper defines it. Without
# this the mean would count 56 block clock pins, and each lane clock would
# count from its partition's pin instead of from its port.
set macros_body [list return $block_cells]
proc blocks_as_macros { args } {
  if { [info procs ::clock_arrival::macros] ne "" && [info body ::clock_arrival::macros] ne $::macros_body } {
    proc ::clock_arrival::macros {} $::macros_body
  }
}
trace add execution proc leave blocks_as_macros

set ::clock_tree_built $tree
set messages [captured [list source $sdc]]
trace remove execution proc leave blocks_as_macros
puts -nonewline $messages
set unmatched [regexp -all -line {(not found|no valid objects|matched no|matches no)} $messages]
if { $unmatched > 0 } {
  fail "[file tail $sdc]: $unmatched unmatched names in $design"
}
if { [info procs ::clock_arrival::macros] eq "" } {
  fail "[file tail $sdc] does not source the sign-off helper, so its port delays count from the clock edges"
}

# Every register of the top must have a clock.
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if { [[[$pin instance] cell] name] ni $block_cells && [llength [get_property $pin clocks]] == 0 } {
    lappend unclocked [get_full_name $pin]
  }
}
if { [llength $unclocked] > 0 } {
  fail "[llength $unclocked] register clock pins have no clock in the $mode mode, among them [lindex $unclocked 0]"
}

# Reference register of each clock
set references {}
foreach key [array names ::clock_arrival::chosen] {
  regexp {^([^,]+),(.*)$} $key -> clock pin
  dict lappend references $clock $pin
}

# Worst path of a group
# Inputs are timed from their ports to registers, outputs from registers to
# their ports. Each path group gives its worst, and the least of them counts.
# A search frees the path ends of the one before, so each is read at once.
proc worst { side inputs outputs } {
  set found {}
  foreach {patterns option} [list $inputs -from $outputs -to] {
    if { [llength $patterns] == 0 } {
      continue
    }
    foreach end [find_timing_paths $option [get_ports $patterns] -path_delay $side \
                   -group_path_count 1 -endpoint_path_count 1] {
      if { [$end is_unconstrained] } {
        continue
      }
      set slack [$end slack]
      if { $found eq "" || $slack < [lindex $found 0] } {
        set start [get_property $end startpoint]
        set finish [get_property $end endpoint]
        # The port is the input's startpoint or the output's endpoint.
        if { [$start is_top_level_port] } {
          set found [list $slack [get_full_name $start] [get_full_name $finish]]
        } else {
          set found [list $slack [get_full_name $finish] [get_full_name $start]]
        }
      }
    }
  }
  return $found
}

set lines [list design=$design mode=$mode corner=$corner netlist=$netlist spef=$spef sdc=$sdc \
             "block_libraries=$block_libs"]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  if { [dict exists $references $clock] } {
    lappend lines "reference.$clock=[join [lsort -unique [dict get $references $clock]] { }]"
  } else {
    lappend lines "reference.$clock=port"
  }
}

foreach group $groups {
  lassign $group name inputs outputs
  lappend lines "$name.ports=[join [concat $inputs $outputs] { }]" "$name.port_count=[dict get $port_counts $name]"
  foreach {check side} {setup max hold min} {
    if { [catch { worst $side $inputs $outputs } found] } {
      fail "$name: $check paths: $found"
    }
    if { $found eq "" } {
      fail "$name: no constrained $check path from or to [join [concat $inputs $outputs] {, }]"
    }
    lassign $found slack port register
    lappend lines [format "%s.%s_ps=%.2f" $name $check [expr { $slack * 1e12 }]] \
      "$name.${check}_port=$port" "$name.${check}_register=$register"
    puts [format "handoff: %-8s %-5s %8.2f ps  %s  %s" $name $check [expr { $slack * 1e12 }] $port $register]
  }
}

set stream [open $out.tmp w]
puts $stream [join $lines "\n"]
close $stream
file rename -force $out.tmp $out
puts "handoff: port slack of $mode at $corner written to $out"
