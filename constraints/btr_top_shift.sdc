set_units -time ps -capacitance fF

# CLOCKS
# Every clock shifts at 10 ns.
set core_period 10000
set mac_period 10000
set ring_period 10000
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_mac -period $mac_period [get_ports clk_mac]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks clk_core]
set_clock_uncertainty -setup [expr {0.03 * $mac_period}] [get_clocks clk_mac]
set_clock_uncertainty -setup [expr {0.03 * $ring_period}] [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# The scan enable is left free, so that its paths to the scan flops and clock gates are timed against its
# budget below, and the capture paths at the shift clock with them.

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set srams [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]
# The SRAM views exist at the typical corner only, so their delays are derated twice as far.
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# LOADS
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set mac_clock [at_mean_arrival clk_mac]
set ring_clock [at_mean_arrival clk_ring]

# ADC AND FEC INTERFACE
set adc [get_ports {adc*_sample[*]}]
set fec [get_ports {fec*_data[*] fec*_valid fec*_first fec*_last}]
set_input_delay {*}$core_clock -max 380 $adc
set_input_delay {*}$core_clock -min 0 $adc
set_output_delay {*}$core_clock -max 470 $fec
set_output_delay {*}$core_clock -min 0 $fec

# MAC INTERFACE
set mac_inputs [get_ports -filter "direction == input" {mac_*}]
set mac_outputs [get_ports -filter "direction == output" {mac_*}]
set_input_delay {*}$mac_clock -max [expr {0.45 * $mac_period}] $mac_inputs
set_input_delay {*}$mac_clock -min 0 $mac_inputs
set_output_delay {*}$mac_clock -max [expr {0.45 * $mac_period}] $mac_outputs
set_output_delay {*}$mac_clock -min 0 $mac_outputs

# RING INTERFACE
set ring_inputs [get_ports {ring_in_*}]
set ring_outputs [get_ports {ring_out_*}]
set_input_delay {*}$ring_clock -max [expr {0.50 * $ring_period}] $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max [expr {0.50 * $ring_period}] $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# SCAN
# The top's own chains come first, with the clk_mac and clk_ring chains on its two highest indices.
# Each partition's chains follow in port order, with that partition's clk_ring chain last.
set partitions [get_cells -filter "ref_name == btr_port" *]
set port_chains [llength [get_pins -of_objects [lindex $partitions 0] -filter "name =~ scan_in*"]]
set top_chains [expr {[llength [get_ports {scan_in[*]}]] - [llength $partitions] * $port_chains}]
set chain_clock {}
for {set chain 0} {$chain < $top_chains} {incr chain} {
  lappend chain_clock [expr {$chain == $top_chains - 1 ? "ring" : $chain == $top_chains - 2 ? "mac" : "core"}]
}
foreach partition $partitions {
  for {set chain 0} {$chain < $port_chains} {incr chain} {
    lappend chain_clock [expr {$chain == $port_chains - 1 ? "ring" : "core"}]
  }
}
# The enable reaches the chains of every clock, so it has the same budget on each.
set_input_delay {*}$core_clock -max [expr {0.50 * $core_period}] [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
foreach domain {mac ring} {
  set_input_delay {*}[set ${domain}_clock] -max [expr {0.50 * [set ${domain}_period]}] -add_delay [get_ports scan_en]
  set_input_delay {*}[set ${domain}_clock] -min 0 -add_delay [get_ports scan_en]
}
foreach domain {core mac ring} {
  set period [set ${domain}_period]
  set clock [set ${domain}_clock]
  set inputs {}
  set outputs {}
  foreach index [lsearch -all $chain_clock $domain] {
    lappend inputs "scan_in\[$index\]"
    lappend outputs "scan_out\[$index\]"
  }
  set_input_delay {*}$clock -max [expr {0.50 * $period}] [get_ports $inputs]
  set_input_delay {*}$clock -min 0 [get_ports $inputs]
  set_output_delay {*}$clock -max [expr {0.50 * $period}] [get_ports $outputs]
  set_output_delay {*}$clock -min 0 [get_ports $outputs]
}

# RESETS
set resets [get_ports {rst_core_n rst_mac_n rst_ring_n}]
set_input_delay {*}$core_clock 0 [get_ports rst_core_n]
set_input_delay {*}$mac_clock 0 [get_ports rst_mac_n]
set_input_delay {*}$ring_clock 0 [get_ports rst_ring_n]
# The reset pins are asynchronous and only reach two-flop synchronizers, so they are bounded to one shift period with no hold check.
set_max_delay -ignore_clock_latency -from $resets $core_period
set_false_path -hold -from $resets

# CROSSINGS
# The MAC writes the lists and reads reports through synchronized toggles and handshakes, with the data held stable
# behind them, so each direction is bounded to one shift period with no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks clk_mac] -to [get_clocks clk_core] $core_period
set_false_path -hold -from [get_clocks clk_mac] -to [get_clocks clk_core]
# The list select, the acknowledges and the report word return the same way.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_mac] $core_period
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_mac]
# Ring requests reach the core behind a synchronized request.
set_max_delay -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core] $core_period
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Ring responses and status words return the same way.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring] $core_period
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
