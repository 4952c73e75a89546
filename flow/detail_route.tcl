source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
load_design 7_groute
set reports $out/reports
file mkdir $reports
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer

# DETAILED ROUTE
set route_args [list -output_drc $reports/route_drc.rpt -output_maze $out/maze.log -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$route_args

# ANTENNAS
# Each repair round inserts diodes and routes again, at most three times.
for {set round 0} {$round < 3} {incr round} {
  if {![check_antennas -report_file $reports/antennas_route.txt]} break
  repair_antennas -ratio_margin 10
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/antennas_route.txt

report_design_area
save_stage 8_route
check_stage 8_route {
  if {![design_is_routed]} {
    error "unrouted nets remain"
  }
}
