source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
load_design 9_eco
set reports $out/reports
file mkdir $reports

# EXTRACTION
# A session of its own, because extraction drops the router's patches from the database in memory.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/9_extract.spef
foreach corner $corners {
  read_spef -corner $corner $out/9_extract.spef
}

# CLOCK PINS OF THE ECO
# Late slew and arrival at the partitions' clock pins, the SRAM clock pins and the pins of the added
# buffers, in functional mode. With several corners loaded each figure is the worst of them.
set block [ord::get_db_block]
set pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $block_masters $master] >= 0} {
    lappend pins [$inst getName]/clk_core [$inst getName]/clk_ring
  } elseif {[lsearch -exact $sram_masters $master] >= 0} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  } elseif {[regexp {^clk_ring_(repeater|tap)[0-9]+$|_delay$} [$inst getName]]} {
    lappend pins [$inst getName]/A [$inst getName]/Y
  }
}
set file [open $reports/eco_top_clocks.txt w]
puts $file "pin\tclock\tarrival_ps\tslew_ps"
foreach name [lsort -dictionary $pins] {
  set pin [sta::find_pin $name]
  set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
  set clocks [join [lmap clock [get_property $pin clocks] {get_name $clock}] ,]
  puts $file [format "%s\t%s\t%.1f\t%.1f" $name $clocks [get_property $pin arrival_max_rise] $slew]
}
close $file

# TIMING
report_worst_slack -max > $reports/eco_top_summary.txt
report_tns -max >> $reports/eco_top_summary.txt
report_worst_slack -min >> $reports/eco_top_summary.txt
report_tns -min >> $reports/eco_top_summary.txt
