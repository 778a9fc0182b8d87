# Scan chains by clock root, stitched in placement order

set block [ord::get_db_block]
set limit $::env(SCAN_CHAIN_LIMIT)

proc port_bit { name bit } {
  set port [[ord::get_db_block] findBTerm "$name\[$bit\]"]
  if { $port == "NULL" } {
    utl::error FLW 930 "no port $name\[$bit\]"
  }
  return $port
}

proc port_location { port } {
  set box [$port getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# A buffer of its own between a port and its net, placed at the pin
# The port keeps its net, whose name the netlist writer takes for the port,
# and the cells on that net move to a new one behind the buffer.
proc buffer_port { port name } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  set port_net [$port getNet]
  set cell_net [odb::dbNet_create $block ${name}_net]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $cell_net
  }
  if { [$port getIoType] == "INPUT" } {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $cell_net
  } else {
    [$buffer findITerm A] connect $cell_net
    [$buffer findITerm Y] connect $port_net
  }
  $buffer setLocation {*}[port_location $port]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Chains and their pins
# A level stitches its own flops to scan_in and scan_out bits SCAN_CHAIN_FIRST
# onwards. The other bits belong to its partitions' chains.
set first_chain $::env(SCAN_CHAIN_FIRST)
set chain_count $::env(SCAN_CHAIN_COUNT)
for { set c $first_chain } { $c < $first_chain + $chain_count } { incr c } {
  port_bit scan_in $c
  port_bit scan_out $c
}

# Scan flops by clock root
set scan_flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    dict set scan_flops [$inst getName] ""
  }
}
set domains {}
foreach clock [all_clocks] {
  foreach register [all_registers -clock $clock -edge_triggered] {
    set name [[sta::sta_to_db_inst $register] getName]
    if { ![dict exists $scan_flops $name] } {
      continue
    }
    if { [dict get $scan_flops $name] != "" } {
      utl::error FLW 932 "$name is clocked by [dict get $scan_flops $name] and [get_name $clock]"
    }
    dict set scan_flops $name [get_name $clock]
    dict lappend domains [get_name $clock] $name
  }
}
dict for {name clock} $scan_flops {
  if { $clock == "" } {
    utl::error FLW 933 "$name has no clock"
  }
}

# Units of the chains
# A synchroniser's first stage is always followed by its last stage, so that
# its output feeds nothing but the next flop and no chain ends on it.
foreach clock [dict keys $domains] {
  set members [dict get $domains $clock]
  set units($clock) {}
  foreach name $members {
    if { [string match *.stage_last* $name] } {
      continue
    }
    set unit [list $name]
    if { [string match *.stage_first* $name] } {
      set partner [string map {.stage_first .stage_last} $name]
      if { [lsearch -exact $members $partner] < 0 } {
        utl::error FLW 934 "$name has no last stage in the $clock domain"
      }
      lappend unit $partner
    }
    set location [[$block findInst $name] getLocation]
    lappend units($clock) [list [lindex $location 0] [lindex $location 1] $unit]
  }
}

# Chains per clock root
# Each root gets the chains that its flops need at the length limit, and the
# spare chains go one at a time to the root with the longest chains.
set spare $chain_count
foreach clock [dict keys $domains] {
  set size($clock) [llength [dict get $domains $clock]]
  set chains($clock) [expr { ($size($clock) + $limit - 1) / $limit }]
  incr spare -$chains($clock)
}
if { $spare < 0 } {
  utl::error FLW 935 "[expr { $chain_count - $spare }] chains of at most $limit flops are needed, and there are $chain_count"
}
for { } { $spare > 0 } { incr spare -1 } {
  set longest ""
  foreach clock [dict keys $domains] {
    if { $longest == "" || $size($clock) / double($chains($clock))
         > $size($longest) / double($chains($longest)) } {
      set longest $clock
    }
  }
  incr chains($longest)
}

# Chain order
# A root's flops are cut into bands of height, one band a chain. A chain runs
# its band in strips about 2 um high, east and west in turn, so that it starts
# and ends on the west edge, where its pins are.
proc snake { band } {
  set low [lindex $band 0 1]
  set high [lindex $band end 1]
  set strips [expr { 2 * max(1, round(($high - $low) / double([ord::microns_to_dbu 4.0]))) }]
  set strip_height [expr { max(1.0, double($high - $low + 1) / $strips) }]
  set rows [lrepeat $strips {}]
  foreach unit $band {
    set s [expr { min($strips - 1, int(([lindex $unit 1] - $low) / $strip_height)) }]
    lset rows $s [linsert [lindex $rows $s] end $unit]
  }
  set chain {}
  for { set s 0 } { $s < $strips } { incr s } {
    set direction [expr { $s % 2 ? "-decreasing" : "-increasing" }]
    foreach unit [lsort -integer $direction -index 0 [lindex $rows $s]] {
      lappend chain {*}[lindex $unit 2]
    }
  }
  return $chain
}

set ordered {}
foreach clock [dict keys $domains] {
  set by_height [lsort -integer -index 1 $units($clock)]
  set band_size [expr { double($size($clock)) / $chains($clock) }]
  set band {}
  set taken 0
  set band_index 0
  set last [expr { [llength $by_height] - 1 }]
  for { set u 0 } { $u <= $last } { incr u } {
    set unit [lindex $by_height $u]
    lappend band $unit
    incr taken [llength [lindex $unit 2]]
    if { $taken >= round($band_size * ($band_index + 1)) || $u == $last } {
      set middle [lindex $band [expr { [llength $band] / 2 }] 1]
      lappend ordered [list $middle $clock [snake $band]]
      set band {}
      incr band_index
    }
  }
}

# Pins
# Chains and pin pairs are matched by height, lowest first.
set pins {}
for { set c $first_chain } { $c < $first_chain + $chain_count } { incr c } {
  lappend pins [list [lindex [port_location [port_bit scan_in $c]] 1] $c]
}
set pins [lsort -integer -index 0 $pins]
set ordered [lsort -integer -index 0 $ordered]
if { [llength $ordered] != $chain_count } {
  utl::error FLW 936 "[llength $ordered] chains formed for $chain_count pin pairs"
}

# Stitching
# The shift enable and every chain input and output get a buffer at the pin,
# since the ports are held by case analysis in the functional mode and the
# flow's port buffering leaves them out.
buffer_port [$block findBTerm scan_en] scan_en_buffer

set report [open $::env(REPORTS_DIR)/3_scan_chains.rpt w]
for { set i 0 } { $i < $chain_count } { incr i } {
  lassign [lindex $ordered $i] middle clock chain
  set c [lindex $pins $i 1]
  if { [llength $chain] > $limit } {
    utl::error FLW 937 "chain $c of $clock has [llength $chain] flops"
  }

  set input [port_bit scan_in $c]
  if { [$input getNet] == "NULL" } {
    $input connect [odb::dbNet_create $block "scan_in\[$c\]"]
  }
  set previous [$input getNet]
  foreach name $chain {
    set flop [$block findInst $name]
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block ${name}_scan]
      [$flop findITerm QN] connect $previous
    }
  }
  buffer_port $input scan_in_buffer_$c

  # The RTL ties the chain output low until now. The tie, and any buffer
  # behind it, goes once it drives nothing.
  set output [port_bit scan_out $c]
  set unused [$output getNet]
  $output connect $previous
  while { $unused != "NULL" && [llength [$unused getBTerms]] == 0 && [llength [$unused getITerms]] == 1 } {
    set driver [[lindex [$unused getITerms] 0] getInst]
    set driver_input [$driver findITerm A]
    set upstream [expr { $driver_input == "NULL" ? "NULL" : [$driver_input getNet] }]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $unused
    set unused $upstream
  }
  buffer_port $output scan_out_buffer_$c

  puts $report [format "chain %d  %-9s %4d flops  from %s to %s" $c $clock [llength $chain] \
    [lindex $chain 0] [lindex $chain end]]
}
close $report

# Ports of the partitions' chains get their buffers too. Their nets run
# straight to the partition pins.
for { set c 0 } { [$block findBTerm "scan_in\[$c\]"] != "NULL" } { incr c } {
  if { $c >= $first_chain && $c < $first_chain + $chain_count } {
    continue
  }
  foreach name {scan_in scan_out} {
    set port [port_bit $name $c]
    if { [$port getNet] != "NULL" } {
      buffer_port $port ${name}_buffer_$c
    }
  }
}

global_connect
utl::info FLW 938 "$chain_count scan chains stitched"
