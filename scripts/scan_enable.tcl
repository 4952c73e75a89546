source $::env(FLOW_DIR)/setup.tcl
set mode $::env(MODE)
set corner [lindex $corners 0]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
suppress_message STA 1010

read_db $out/final.odb
set_parasitics
set_cell_rules
set flow_sdc [list constraints/${design}_$mode.sdc constraints/${design}_drive.sdc]
set ::clock_tree_built 1
load_sdc
read_spef $out/final.spef

set summary [open $report_dir/summary.tsv w]
proc row {args} {
  global summary
  puts $summary [join $args \t]
}

# SINKS
# The enable's sinks are found in the netlist, through its buffers and inverters, so that a sink which the
# timer leaves untimed is still counted.
set sinks {}
set kinds [dict create]
set repeaters 0
set pending [get_nets [[[[ord::get_db_block] findBTerm scan_en] getNet] getName]]
set seen [dict create]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [get_full_name $net]]} continue
  dict set seen [get_full_name $net] 1
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      incr repeaters
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend pending {*}[get_nets -quiet -of_objects $output]
      }
    } else {
      lappend sinks [get_full_name $pin]
      dict incr kinds "[get_property $pin lib_pin_name] of $master"
    }
  }
}
row sinks [llength $sinks] $repeaters
set kind_file [open $report_dir/sinks.txt w]
dict for {kind count} $kinds {
  puts $kind_file "$count\t$kind"
}
close $kind_file

# INPUT DELAYS
# The budgets as read, from the constraints that the session writes back.
write_sdc -no_timestamp $report_dir/constraints.sdc
set file [open $report_dir/constraints.sdc]
set written [read $file]
close $file
foreach line [split $written \n] {
  if {[regexp {^set_input_delay (\S+) .*-clock \[get_clocks \{(\S+)\}\].* -(max|min) .*\[get_ports \{scan_en\}\]} $line \
        -> delay clock edge]} {
    row input_delay $clock $edge $delay [get_property [get_clocks $clock] period]
  }
}
set held none
regexp -line {^set_case_analysis (\S+) \[get_ports \{scan_en\}\]} $written -> held
row held $held

# PATHS
# One path to each sink that has any, for setup and for hold, with the worst of each written in full.
foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 1000000 \
    -endpoint_path_count 1 -sort_by_slack]
  set timed [dict create]
  set worst ""
  foreach end $ends {
    set pin [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![dict exists $timed $pin] || $slack < [dict get $timed $pin]} {
      dict set timed $pin $slack
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] $pin \
        [get_name [get_property $end endpoint_clock]]]
    }
  }
  set untimed 0
  set failing 0
  set misses [open $report_dir/${check}_misses.txt w]
  foreach sink $sinks {
    if {![dict exists $timed $sink]} {
      incr untimed
      puts $misses "untimed\t$sink"
    } elseif {[dict get $timed $sink] < 0} {
      incr failing
      puts $misses "[format %.1f [dict get $timed $sink]]\t$sink"
    }
  }
  close $misses
  if {$worst eq ""} {
    row $check [dict size $timed] $untimed $failing none - - -
  } else {
    row $check [dict size $timed] $untimed $failing [format %.1f [lindex $worst 0]] {*}[lrange $worst 1 end]
  }
  set full [open $report_dir/$check.rpt w]
  puts $full "# $design, mode $mode, corner $corner, $check: [dict size $timed] sinks timed, $untimed of [llength $sinks] untimed"
  close $full
  if {$worst ne ""} {
    report_checks -from [get_ports scan_en] -to [get_pins [lindex $worst 2]] -path_delay $delay \
      -fields {slew cap fanout} -digits 1 >> $report_dir/$check.rpt
  }
}
close $summary
puts "scan_en $mode $corner: [llength $sinks] sinks"
