# Netlist and chain table of a level's database, for the scan shift test

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
set out_dir $::env(SCAN_DIR)

# Port nets
# The stitch's port buffers leave the inner net with the port's name, so
# the Verilog ties the buffer output to the port and its input to nothing.
# SCAN_RENAME_PORT_NETS=1 renames the nets in memory before writing, to
# check the chains on such a database. It changes nothing on disk.
if { [info exists ::env(SCAN_RENAME_PORT_NETS)] && $::env(SCAN_RENAME_PORT_NETS) } {
  set renamed 0
  foreach port [$block getBTerms] {
    set net [$port getNet]
    set name [$port getName]
    if { $net == "NULL" || [$net getName] == $name } {
      continue
    }
    set twin [$block findNet $name]
    if { $twin != "NULL" } {
      $twin rename ${name}_inner
    }
    $net rename $name
    incr renamed
  }
  utl::warn FLW 968 "$renamed port nets renamed for the netlist"
}

# Fillers, decaps and tap cells are left out, as in the flow's 6_final.v
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach term [$master getMTerms] {
      if { [$term getSigType] ni {POWER GROUND} } {
        incr signal_pins
      }
    }
    if { $signal_pins == 0 } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out_dir/netlist.v

# Chain walk
# Each chain is followed back from its scan_out port to its scan_in port. A
# scan flop continues at SI, a buffer or inverter at its one input and a
# partition at its own scan_in pin of the same chain.
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "OUTPUT" } {
      return $iterm
    }
  }
  return "NULL"
}

proc signal_inputs { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] == "INPUT" && [[$iterm getMTerm] getSigType] == "SIGNAL" } {
      lappend inputs $iterm
    }
  }
  return $inputs
}

set table [open $out_dir/chains.txt w]
set total_flops 0
for { set c 0 } { [$block findBTerm "scan_out\[$c\]"] != "NULL" } { incr c } {
  set start [$block findBTerm "scan_in\[$c\]"]
  if { $start == "NULL" } {
    utl::error FLW 960 "scan_out\[$c\] has no scan_in\[$c\]"
  }
  set net [[$block findBTerm "scan_out\[$c\]"] getNet]
  set flops 0
  set inversions 0
  set segments {}
  set steps 0
  while { 1 } {
    if { $net == "NULL" } {
      utl::error FLW 961 "chain $c is open after $flops flops from scan_out\[$c\]"
    }
    if { [lsearch -exact [$net getBTerms] $start] >= 0 } {
      break
    }
    if { [incr steps] > 100000 } {
      utl::error FLW 962 "chain $c does not reach scan_in\[$c\]"
    }
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      set ports [lmap port [$net getBTerms] { $port getName }]
      utl::error FLW 963 "chain $c net [$net getName] has no driving cell (ports: $ports)"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]

    if { [string match SDFH* $master] } {
      incr flops
      set net [[$inst findITerm SI] getNet]
    } elseif { [$inst isBlock] } {
      if { ![regexp {^scan_out\[(\d+)\]$} $pin -> inner] } {
        utl::error FLW 964 "chain $c leaves [$inst getName] at $pin"
      }
      lappend segments "[$inst getName]:$inner"
      set net [[$inst findITerm "scan_in\[$inner\]"] getNet]
    } elseif { [regexp {^(BUF|HB|INV|CKINV)} $master] && [llength [signal_inputs $inst]] == 1 } {
      if { [string match *INV* $master] } {
        incr inversions
      }
      set net [[lindex [signal_inputs $inst] 0] getNet]
    } else {
      utl::error FLW 965 "chain $c passes through [$inst getName] ($master)"
    }
  }
  puts $table "chain $c flops $flops inversions $inversions $segments"
  incr total_flops $flops
}
close $table
if { $c == 0 } {
  utl::error FLW 969 "no scan_out\[0\] port"
}

# Every scan flop must be on a chain
set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}
if { $scan_flops != $total_flops } {
  utl::error FLW 966 "$scan_flops scan flops, and the chains hold $total_flops"
}
utl::info FLW 967 "$c chains, $total_flops scan flops, netlist in $out_dir/netlist.v"
