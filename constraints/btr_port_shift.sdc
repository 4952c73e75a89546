set_units -time ps -capacitance fF

# CLOCKS
# Every clock shifts at 10 ns.
set core_period 10000
set ring_period 10000
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks clk_core]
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
set srams [get_lib_cells {*/fakeregfile_32x46 */fakeram7_256x32}]
# The SRAM views exist at the typical corner only, so their delays are derated twice as far.
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# LOADS
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# CORE INTERFACE
set core_clock [at_mean_arrival clk_core]
set core_inputs [get_ports {adc_sample[*] disp_valid disp_onu_id[*] disp_start[*] disp_length[*] disp_frame}]
set core_outputs [get_ports {sym_* disp_credit rpt_*}]
set_input_delay {*}$core_clock -max [expr {0.50 * $core_period}] $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max [expr {0.50 * $core_period}] $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# RING INTERFACE
set ring_clock [at_mean_arrival clk_ring]
set ring_inputs [get_ports {ring_in_*}]
set ring_outputs [get_ports {ring_out_*}]
set_input_delay {*}$ring_clock -max [expr {0.50 * $ring_period}] $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max [expr {0.50 * $ring_period}] $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# SCAN
# The clk_ring chain is stitched on the highest scan index and every other chain is on clk_core.
set ring_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_scan_in [list scan_en]
set core_scan_out {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_clock -max [expr {0.50 * $core_period}] [get_ports $core_scan_in]
set_input_delay {*}$core_clock -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_clock -max [expr {0.50 * $core_period}] [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_out]
# The enable also reaches the ring chain, so it has the same budget on clk_ring.
set_input_delay {*}$ring_clock -max [expr {0.50 * $ring_period}] -add_delay [get_ports scan_en]
set_input_delay {*}$ring_clock -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_clock -max [expr {0.50 * $ring_period}] [get_ports "scan_in\[$ring_chain\]"]
set_input_delay {*}$ring_clock -min 0 [get_ports "scan_in\[$ring_chain\]"]
set_output_delay {*}$ring_clock -max [expr {0.50 * $ring_period}] [get_ports "scan_out\[$ring_chain\]"]
set_output_delay {*}$ring_clock -min 0 [get_ports "scan_out\[$ring_chain\]"]

# RESETS
set resets [get_ports {rst_core_n rst_ring_n}]
set_input_delay {*}$core_clock 0 [get_ports rst_core_n]
set_input_delay {*}$ring_clock 0 [get_ports rst_ring_n]
# The reset pins are asynchronous and only reach two-flop synchronizers, so they are bounded to one shift period with no hold check.
set_max_delay -ignore_clock_latency -from $resets $core_period
set_false_path -hold -from $resets

# CROSSINGS
# The ring node hands data to the core behind a synchronized request, so each direction is bounded to one shift period with no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core] $core_period
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
# The acknowledge and the status words return the same way.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring] $core_period
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
