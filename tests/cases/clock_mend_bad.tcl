# The ECO's clock-pin mend must take a change only when every clock pin on
# the mended nets is within the slew limit less its margin and every pin of
# the branch arrives no later than the branch's latest pin did before and no
# earlier than the clock's earliest register pin, and must refuse a change
# that breaks either; its size ladder must start above the driver's own size
# (a stronger driver) or at it (a copy), in the driver's threshold flavour.
source [file join [file dirname [info script]] ../../flow/pcs_rx/eco_lib.tcl]

# Stand-ins for the timer: slews at TT and arrivals at SS from ::slews and
# ::arrivals, pins of each net from ::nets, the library from ::cells
set ::env(ECO_CLOCK_SLEW) 60
set ::env(ECO_CLOCK_SLEW_MARGIN) 5
set ::env(ECO_CLOCK_SLEW_CORNERS) typical
set ::env(ECO_CLOCK_DRIVERS) {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
proc corner_slew { pin corner } { return [dict get $::slews $pin] }
proc slow_clock_arrival_ps { pin clock } { return [dict get $::arrivals $pin] }
proc net_clock_pins { net } { return [dict get $::nets $net] }
proc get_full_name { pin } { return $pin }
proc get_lib_cells { args } {
  return [expr { [lindex $args end] in $::cells ? [lindex $args end] : {} }]
}
set ::cells {*/BUFx8_ASAP7_75t_L */BUFx10_ASAP7_75t_L */BUFx12_ASAP7_75t_L */BUFx8_ASAP7_75t_SL */BUFx10_ASAP7_75t_SL}

set failures 0
proc expect { label result wanted } {
  if { ($wanted eq {} && $result ne {}) || ($wanted ne {} && [string first $wanted $result] < 0) } {
    puts "FAIL $label: '$result', wanted '[expr { $wanted eq {} ? {no fault} : $wanted }]'"
    incr ::failures
  } else {
    puts "$label: [expr { $result eq {} ? {taken} : "refused, $result" }]"
  }
}

# A good change: slews within 55 ps, arrivals within 625 to 745 ps
set ::nets {leaf {a/CLK b/CLK} copy {c/CLK}}
set ::slews {a/CLK 54.9 b/CLK 31.0 c/CLK 20.0}
set ::arrivals {a/CLK 724.8 b/CLK 715.0 c/CLK 730.0 d/CLK 744.9}
set branch {a/CLK b/CLK c/CLK d/CLK}
expect "good change" [clock_change_fault {leaf copy} $branch core_clk 744.9 625.3] {}
# A pin over the limit less the margin, on the copy's net
dict set ::slews c/CLK 55.1
expect "slow pin" [clock_change_fault {leaf copy} $branch core_clk 744.9 625.3] "c/CLK 55.1 ps at typical"
dict set ::slews c/CLK 20.0
# A stage in front of the pins: later than the branch's latest pin before
dict set ::arrivals c/CLK 766.2
expect "late pin" [clock_change_fault {leaf copy} $branch core_clk 744.9 625.3] "c/CLK arrives at 766.2 ps"
# A pin brought earlier than the clock's earliest register pin
dict set ::arrivals c/CLK 620.0
expect "early pin" [clock_change_fault {leaf copy} $branch core_clk 744.9 625.3] "c/CLK arrives at 620.0 ps"

# The ladder
foreach {master stronger wanted} {
  BUFx8_ASAP7_75t_L 1 {BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L}
  BUFx8_ASAP7_75t_SL 0 {BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL}
  INVx8_ASAP7_75t_L 1 {}
  BUFx7_ASAP7_75t_L 1 {}
} {
  set sizes [driver_sizes $master $stronger]
  if { $sizes ne $wanted } {
    puts "FAIL $master ([expr { $stronger ? {stronger} : {copy} }]) gave '$sizes', wanted '$wanted'"
    incr failures
  } else {
    puts "$master ([expr { $stronger ? {stronger} : {copy} }]): '$sizes'"
  }
}
if { $failures > 0 } {
  puts "clock_mend_bad: $failures failures"
  exit 1
}
puts "clock_change_fault took the good change and refused the slow, late and early pins, and the ladders were as wanted"
