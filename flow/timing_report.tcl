source $::env(FLOW_DIR)/setup.tcl
# Hand-off timing reports of one level, in one mode at one corner a session, as sign-off judges them:
# the routed netlist, its extracted SPEF, the mode's SDC with its 5% derates, and the partitions' views
# at the same corner. REPORT names the full report; a tab-separated summary goes beside it.
set mode $::env(MODE)
set corner [lindex $corners 0]
set report $::env(REPORT)
# Crossings are bounded by set_max_delay, so the clocks need no common period.
suppress_message STA 1010
read_db $out/final.odb
set_parasitics
set_cell_rules
set flow_sdc [list constraints/${design}_$mode.sdc constraints/${design}_drive.sdc]
set ::clock_tree_built 1
load_sdc
read_spef $out/final.spef

file mkdir [file dirname $report]
set full [open $report w]
puts $full "# $design, mode $mode, corner $corner: final.odb with final.spef"
close $full
proc note {text} {
  global report
  set full [open $report a]
  puts $full $text
  close $full
}
set summary [open [file rootname $report].tsv w]
puts $summary "kind\tgroup\tcheck\tslack_ps\tstartpoint\tendpoint"

# PATH GROUPS
# Each group is a set of report_checks arguments; a group without paths in this mode says so.
set block [ord::get_db_block]
set sram_pins {}
set block_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {[lsearch -exact $sram_masters [$master getName]] >= 0} {
      lappend sram_pins {*}$pin
    } else {
      lappend block_pins {*}$pin
    }
  }
}
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[lsearch -exact [concat $async_ports scan_en] [get_name $port]] < 0} {
    lappend data_inputs $port
  }
}
set groups [list \
  inputs [list -from $data_inputs] \
  outputs [list -to [all_outputs]] \
  registers [list -from [all_registers -clock_pins] -to [all_registers -data_pins]] \
  resets [list -from [get_ports $async_ports]] \
  "scan enable" [list -from [get_ports scan_en]] \
]
if {[llength $sram_pins] > 0} {
  lappend groups srams [list -through $sram_pins]
}
if {[llength $block_pins] > 0} {
  lappend groups partitions [list -through $block_pins]
}
set clocks [get_clocks *]
foreach from $clocks {
  foreach to $clocks {
    if {$from ne $to} {
      lappend groups "crossing [get_name $from] to [get_name $to]" [list -from $from -to $to]
    }
  }
}

foreach {name arguments} $groups {
  foreach {check delay} {setup max hold min} {
    if {[string match "crossing*" $name] && $check eq "hold"} {
      # Crossings are bounded by a maximum delay and carry no hold check.
      continue
    }
    set ends [find_timing_paths {*}$arguments -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      note "\n## $name, $check: no constrained path in this mode"
      puts $summary "group\t$name\t$check\tnone\t-\t-"
      continue
    }
    set end [lindex $ends 0]
    set slack [expr {[get_property $end slack]}]
    puts $summary [format "group\t%s\t%s\t%.1f\t%s\t%s" $name $check $slack \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    note "\n## $name, $check"
    report_checks {*}$arguments -path_delay $delay -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
  }
}
# CLOCK TREE
# Late arrival and slew at every register, SRAM and partition clock pin of each clock; port registers are
# those on a path from a data input or to an output.
# A search frees the paths of the one before, so each is read before the next.
set port_insts {}
foreach arguments [list [list -from $data_inputs] [list -to [all_outputs]]] {
  foreach end [find_timing_paths {*}$arguments -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    foreach point [list [get_property $end startpoint] [get_property $end endpoint]] {
      set inst [$point instance]
      if {$inst ne "NULL" && [sta::sta_to_db_inst $inst] ne "NULL"} {
        dict set port_insts [[sta::sta_to_db_inst $inst] getName] 1
      }
    }
  }
}
set sinks {}
set clock_pins [all_registers -clock_pins]
foreach pin [concat $sram_pins $block_pins] {
  if {[get_property $pin clocks] ne ""} {
    lappend clock_pins $pin
  }
}
set seen {}
foreach pin $clock_pins {
  set name [get_full_name $pin]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  set db_inst [sta::sta_to_db_inst [$pin instance]]
  set inst [$db_inst getName]
  set master [[$db_inst getMaster] getName]
  foreach clock [get_property $pin clocks] {
    set kind register
    if {[lsearch -exact $sram_masters $master] >= 0} {
      set kind sram
    } elseif {[lsearch -exact $block_masters $master] >= 0} {
      set kind partition
    } elseif {[dict exists $port_insts $inst]} {
      set kind port
    }
    dict lappend sinks "[get_name $clock] $kind" \
      [list [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
  }
}
dict for {key values} $sinks {
  lassign $key clock kind
  set arrivals [lsort -real [lmap value $values {lindex $value 0}]]
  set slews [lmap value $values {lindex $value 1}]
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  set count [llength $arrivals]
  puts $summary [format "clock\t%s %s\tpins %d\tmin %.1f\tmean %.1f\tmax %.1f\tspread %.1f\tslew %.1f" $clock $kind \
    $count [lindex $arrivals 0] [expr {$sum / $count}] [lindex $arrivals end] \
    [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] [tcl::mathfunc::max {*}$slews]]
}
close $summary
