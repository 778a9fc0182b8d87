# pcs_rx, functional mode (ps, fF)

# Clocks
create_clock -name core_clk -period 941.18 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

for {set i 0} {$i < 8} {incr i} {
    create_clock -name lane_clk_$i -period 1505.88 [get_ports lane_clk_$i]
    set_clock_uncertainty -setup 45 [get_clocks lane_clk_$i]
    set_clock_uncertainty -hold 8 [get_clocks lane_clk_$i]
}

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 100 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan chains idle
# The functional mode holds the shift enable and the chain inputs at 0.
# Chain outputs are then copies of functional registers that nothing reads.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports {scan_in[*]}]

source constraints/environment.sdc

# Deskew SRAMs
# Their model has only a typical view, so they carry twice the logic's derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl

# lane_clk_<i>: SerDes lanes
# The partition is closed with 640 ps before its pins, which leaves 40 ps for
# the top's input buffer and wire. The partition's view then times the rest
# of the path to its first flops.
# The lane reset pins get an input delay only so that check_setup finds a
# clock on them. Their bound, further down, replaces the setup check.
for {set i 0} {$i < 8} {incr i} {
    set lane [at_mean_arrival lane_clk_$i]
    set_input_delay {*}$lane -max 600 [get_ports serdes_data_$i*]
    set_input_delay {*}$lane -min 50 [get_ports serdes_data_$i*]
    set_input_delay {*}$lane 0 [get_ports lane_rst_n_$i]
}

# core_clk: corrected blocks from the decoder
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 520 [get_ports fec_*]
set_input_delay {*}$core -min 0 [get_ports fec_*]

# core_clk: codewords to the decoder
set_output_delay {*}$core -max 470 [get_ports cw_*]
set_output_delay {*}$core -min 0 [get_ports cw_*]

# core_clk: MAC blocks
set_output_delay {*}$core -max 375 [get_ports mac_*]
set_output_delay {*}$core -min 0 [get_ports mac_*]

# ring_clk: register ring
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 4000 [get_ports {ring_in[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in[*]}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out[*]}]

# Scan chain outputs
# A chain output copies the last flop of its chain, so here it is timed on
# that flop's clock, with 200 ps outside for a buffer and a short wire.
# Chains are stitched after global placement, and an output that is still
# tied low has no clock yet.
# at_mean_arrival walks every register of its clock (minutes in all on the
# routed top, where 52 scan ports ask for core_clk), and its answer depends
# only on the clock and the clock tree, so this reading of the file keeps
# each clock's answer for the scan ports.
set chain_references [dict create]
foreach port [get_ports {scan_out[*]}] {
    set clocks {}
    foreach start [get_fanin -to $port -startpoints_only -flat] {
        lappend clocks {*}[get_property $start clocks]
    }
    if {[llength $clocks] == 1} {
        set chain_clock [get_name [lindex $clocks 0]]
        if {![dict exists $chain_references $chain_clock]} {
            dict set chain_references $chain_clock [at_mean_arrival $chain_clock]
        }
        set chain [dict get $chain_references $chain_clock]
        set_output_delay {*}$chain -max 200 $port
        set_output_delay {*}$chain -min 0 $port
    }
}

# Scan chain inputs
# The functional mode holds them at 0. The flow releases them after the
# clock tree, so that hold repair sees each chain's first flop. Each is timed
# on that flop's clock with 0 ps outside, as in the shift mode. An input that
# reaches no flop yet, or a partition pin with several clocks, gets no delay.
# The search goes one cell level deeper at a time, through the port buffer and
# any hold buffers, and stops at the first cell with a clock pin. An open
# search follows the flops' timing checks and walks the whole chain.
foreach port [get_ports {scan_in[*]}] {
    set clocks {}
    for {set levels 1} {$levels <= 16 && [llength $clocks] == 0} {incr levels} {
        foreach cell [get_fanout -from $port -only_cells -flat -levels $levels -trace_arcs all] {
            if {[get_full_name $cell] eq ""} {
                continue
            }
            foreach pin [get_pins -of_objects $cell -filter "is_clock==1"] {
                lappend clocks {*}[get_property $pin clocks]
            }
        }
    }
    if {[llength [lsort -unique $clocks]] == 1} {
        set chain_clock [get_name [lindex $clocks 0]]
        if {![dict exists $chain_references $chain_clock]} {
            dict set chain_references $chain_clock [at_mean_arrival $chain_clock]
        }
        set chain [dict get $chain_references $chain_clock]
        set_input_delay {*}$chain -max 200 $port
        set_input_delay {*}$chain -min 0 $port
    }
}

# Reset pins
# Asynchronous, each into two-flop synchronisers in the domains it resets.
# The core and ring reset pins get input delays only so that check_setup
# finds a clock on them, since the bound replaces the setup check.
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
set_max_delay 940 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n lane_rst_n_*}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n lane_rst_n_*}]

# Crossings from ring_clk to core_clk
# Ring reset, the commit toggle, and the committed settings that the core
# domain copies only after the toggle has passed its synchroniser.
set_max_delay 940 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Crossings from core_clk to ring_clk
# Status and lanes-up flags, synchronised bit by bit, and error toggles.
set_max_delay 940 -ignore_clock_latency -comment "status flags and error toggles" \
    -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

