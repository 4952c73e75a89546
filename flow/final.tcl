source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
# A level with a hold ECO finishes from the ECO's database.
set routed 8_route
if {[info exists ::env(ECO)] && $::env(ECO) eq "1"} {
  set routed 9_eco
}
load_design $routed
set reports $out/reports
file mkdir $reports

# FILL
# Each threshold voltage has its own implant, so the gaps are filled with every flavour's fillers.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# DATABASE, DEF AND NETLIST
# These are written before extraction, so they hold the routed layout alone.
save_stage final
write_def $out/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/final.v

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
foreach corner $corners {
  read_spef -corner $corner $out/final.spef
}

# TIMING
# Functional mode, as sign-off judges it, at every corner loaded.
report_worst_slack -max > $reports/final_summary.txt
report_tns -max >> $reports/final_summary.txt
report_worst_slack -min >> $reports/final_summary.txt
report_tns -min >> $reports/final_summary.txt
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format json > $reports/final_paths.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $reports/final_setup.txt
report_checks -path_delay min -group_path_count 5 > $reports/final_hold.txt
write_sdc $out/final.sdc

# CLOCK TREE
set file [open $reports/final_clocks.txt w]
foreach corner $corners {
  puts $file "corner $corner"
  tee -variable text -quiet [list report_clock_latency -scenes $corner]
  puts $file $text
  tee -variable text -quiet [list report_clock_skew -setup -scenes $corner]
  puts $file $text
}
close $file

# CELLS
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  dict incr counts [[$inst getMaster] getName]
}
set file [open $reports/final_cells.tsv w]
dict for {master count} $counts {
  puts $file "$master\t$count"
}
close $file

# PICTURE
# Placement blockages are left out: at this size their hatching renders as grey patches in the channels.
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Blockages/Placement false} $reports/final.png
