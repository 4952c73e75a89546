source $::env(FLOW_DIR)/setup.tcl
# The CI writes the abstract from global placement, since outline and pins are fixed by then.
set stage final
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
read_db $out/$stage.odb
set_parasitics
set_cell_rules

# The views come from the functional SDC alone, without the driving cells, because write_timing_model
# would count the clock port's driver into every arc.
# The routed views read the extracted parasitics, on the tree that the SDC then propagates.
set flow_sdc [list constraints/${design}_func.sdc]
if {$::env(VIEW) eq "sdc"} {
  set flow_sdc [list constraints/${design}_$::env(MODE).sdc constraints/${design}_drive.sdc]
}
set ::clock_tree_built [expr {$stage eq "final"}]
load_sdc
if {$::env(VIEW) ne "sdc"} {
  unset_case_analysis [get_ports scan_en]
}
if {$stage eq "final"} {
  read_spef $out/final.spef
} else {
  estimate_parasitics -placement
}

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
} elseif {$::env(VIEW) eq "sdc"} {
  # The mode's constraints as read on the routed tree, each mode in a session of its own, since a port
  # budget's reference pin can't be replaced once set.
  set mode $::env(MODE)
  write_sdc -no_timestamp $out/${design}_$mode.sdc
} else {
  set corner [lindex $corners 0]
  write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
}
