source $::env(FLOW_DIR)/setup.tcl
load_design 4_global

# FLOW MODE
unset_case_analysis [get_ports scan_en]
set_max_delay 5000 -from [get_ports scan_en]
set_max_fanout $max_fanout [current_design]
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer

# REPAIR
estimate_parasitics -placement
buffer_ports
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_slew_margin
repair_timing -setup -setup_margin 0 -repair_tns 100
global_connect

# LEGALIZATION
# Legalizing moves cells off the repaired positions, so a second, short repair follows on the legal placement.
detailed_placement -max_displacement $place_displacement
optimize_mirroring
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
global_connect
detailed_placement -max_displacement $place_displacement
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min

# CHECKS
save_stage 5_place
check_stage 5_place {
  check_placement -verbose
  check_constraints
  check_macros
  check_supplies
}
