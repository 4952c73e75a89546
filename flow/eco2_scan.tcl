source $::env(FLOW_DIR)/setup.tcl
source $flow_dir/eco_chains.tcl
set ::clock_tree_built 1

# START
# Release 1.2's routed ECO database, with its fillers and spare cells.
read_db $::env(START)
set_parasitics
set_cell_rules
load_sdc
set reports $out/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer

set chains [trace_chains]
puts "scan chains traced: [dict size $chains] with [check_chains $chains] flops"

set original_cells {}
foreach inst [$block getInsts] {
  dict set original_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set original_pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set original_pins [$net getName] [net_pins $net]
  }
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $name"
  }
  return $iterm
}

proc driven_by {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$net getName] has no driver"
}

# FALLING-EDGE FLOP AND ITS FIRST STAGE
# The only falling-edge flop of a level is the ring reset synchronizer's second stage. Its SE pin samples
# scan_en on the falling edge of clk_ring, half a period after the rising edge from which the shift budget
# of scan_en counts, so no tree can meet that budget. Its first stage drives its D pin through an inverter.
set falling {}
foreach inst [$block getInsts] {
  if {[string match SDFL* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend falling $inst
  }
}
if {[llength $falling] != 1} {
  error "[llength $falling] falling-edge flops in $design, not one"
}
set second [lindex $falling 0]
set second_data [[pin $second D] getNet]
set data_inverter [driven_by $second_data]
if {![is_inverter $data_inverter]} {
  error "[$data_inverter getName] drives [$second_data getName] and is not an inverter"
}
set first_output [[pin $data_inverter A] getNet]
set first [driven_by $first_output]
if {![is_scan_flop $first] || [[pin $first QN] getNet] ne $first_output} {
  error "[$first getName] is not the scan flop before [$second getName]"
}
puts "second stage [$second getName], first stage [$first getName]"

# Stitched by location, the chain runs into the second stage, then the first stage, then on.
set second_input [[pin $second SI] getNet]
set second_output [[pin $second QN] getNet]
if {[[pin $first SI] getNet] ne $second_output} {
  error "[$first getName] does not follow [$second getName] in its chain"
}
set onward {}
foreach iterm [$first_output getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $data_inverter} {
    lappend onward $iterm
  }
}
if {[llength $onward] != 1} {
  error "[$first_output getName] has [llength $onward] loads beside [$data_inverter getName]"
}
set onward [lindex $onward 0]

# The synchronizer's output is the inverse of the second stage's QN.
set reset_net {}
foreach iterm [$second_output getITerms] {
  if {[$iterm isInputSignal] && [is_inverter [$iterm getInst]]} {
    lappend reset_net [[pin [$iterm getInst] Y] getNet]
  }
}
if {[llength $reset_net] != 1} {
  error "[$second_output getName] drives [llength $reset_net] inverters, not one"
}
set reset_net [lindex $reset_net 0]

# SPARE TIE
# The nearest spare TIEHI whose output is free.
lassign [$second getLocation] second_x second_y
set tie {}
set best 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || ![string match TIEHI* [[$inst getMaster] getName]]} continue
  if {[[pin $inst H] getNet] ne "NULL"} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $second_x) + abs($y - $second_y)}]
  if {$tie eq "" || $distance < $best} {
    set tie $inst
    set best $distance
  }
}
if {$tie eq ""} {
  error "no free spare TIEHI in $design"
}
puts [format "tie [$tie getName], %.2f um from [$second getName]" [expr {$best / double($dbu)}]]

global_route -start_incremental

# RESTITCH
# The first stage takes the chain's input and the second stage follows it, taking its own D net on SI
# with SE tied high. The second stage then captures the first stage's bit in either mode, as its D pin
# did in functional mode, and scan_en no longer reaches it. The chain continues from the synchronizer's
# output, the inverse of the second stage's QN, so the next flop sees the same polarity as before.
set touched [list $second_input $second_output $first_output $second_data $reset_net [[pin $second SE] getNet]]
set tie_net [odb::dbNet_create $block [$tie getName]_high]
$tie setDoNotTouch false
[pin $tie H] connect $tie_net
$tie setDoNotTouch true
lappend touched $tie_net
foreach {iterm net} [list [pin $second SE] $tie_net [pin $first SI] $second_input [pin $second SI] $second_data \
    $onward $reset_net] {
  $iterm disconnect
  $iterm connect $net
}
foreach net $touched {
  puts "[$net getName]: [net_pins $net]"
}

# ROUTING
set rerouted {}
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted [$net getName]
}
set rerouted [lsort -unique $rerouted]
global_route -end_incremental -congestion_report_file $reports/congestion_eco2_scan.rpt
set route_args [list -output_drc $reports/eco2_scan_drc.rpt -verbose 1]

# At the top the router writes every net back and drops the taper of the channel nets that release 1.0's
# ECO widened, as in release 1.2's ECO. Their wires are kept and put back, and the router stops after
# the same number of passes, since the 28 markers on those tapers are never cleared.
set kept_wires {}
if {$design eq "btr_top"} {
  suppress_message ODB 62
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL" || [lsearch -exact $rerouted [$net getName]] >= 0} {
      continue
    }
    set copy [odb::dbWire_create $block 0]
    $copy append [$net getWire]
    lappend kept_wires $net $copy
  }
  puts "wires kept: [expr {[llength $kept_wires] / 2}]"
  lappend route_args -droute_end_iter 12
}
detailed_route {*}$route_args

# ANTENNAS
for {set round 0} {$round < 3} {incr round} {
  if {![check_antennas -report_file $reports/antennas_eco2_scan.txt]} break
  repair_antennas -ratio_margin 10
  detailed_route {*}$route_args
}
set antennas [check_antennas -report_file $reports/antennas_eco2_scan.txt]
foreach {net copy} $kept_wires {
  odb::dbWire_destroy [$net getWire]
  [odb::dbWire_create $net 0] append $copy
  odb::dbWire_destroy $copy
}

# CHAINS AFTER THE RESTITCH
# Every chain keeps its flops, ends and falling-edge count, and the two stages trade places in theirs.
set traced [trace_chains]
check_chains $traced
set swapped_chains 0
dict for {index flops} $chains {
  set names [lmap flop $flops {$flop getName}]
  set at [lsearch -exact $names [$second getName]]
  if {$at >= 0} {
    if {[lindex $names [expr {$at + 1}]] ne [$first getName]} {
      error "scan chain $index does not hold [$first getName] after [$second getName]"
    }
    set names [lreplace $names $at [expr {$at + 1}] [$first getName] [$second getName]]
    incr swapped_chains
  }
  if {[lmap flop [dict get $traced $index] {$flop getName}] ne $names} {
    error "scan chain $index is not in the order expected after the restitch"
  }
}
if {$swapped_chains != 1} {
  error "the two stages stand in $swapped_chains chains"
}
set chain_table [open [file dirname $::env(START)]/scan_chains.tsv]
set chain_rows [read $chain_table]
close $chain_table
set file [open $out/scan_chains.tsv w]
puts -nonewline $file $chain_rows
close $file

# SPARE TABLE
# The tie leaves the table of free spares.
set spare_table [open [file dirname $::env(START)]/spares.tsv]
set spare_rows [split [string trimright [read $spare_table] \n] \n]
close $spare_table
set file [open $out/spares.tsv w]
foreach row $spare_rows {
  if {[lindex [split $row \t] 0] ne [$tie getName]} {
    puts $file $row
  }
}
close $file
if {[llength $spare_rows] != [llength [split [string trimright [exec cat $out/spares.tsv] \n] \n]] + 1} {
  error "[$tie getName] is not in the spare table"
}

# FIGURES
set cells_changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $original_cells $name] ||
      [dict get $original_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend cells_changed $name
  }
}
set cells_removed 0
dict for {name item} $original_cells {
  if {[$block findInst $name] eq "NULL"} {
    incr cells_removed
  }
}
set pins_changed {}
dict for {name pins} $original_pins {
  set net [$block findNet $name]
  if {$net eq "NULL" || [net_pins $net] ne $pins} {
    lappend pins_changed $name
  }
}
set violations 0
set own_markers {}
set drc [open $reports/eco2_scan_drc.rpt]
foreach line [split [read $drc] \n] {
  if {[string match "violation type*" $line]} {
    incr violations
  } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source $sources {
      if {[regexp {^net:(.*)$} $source -> name] && [lsearch -exact $rerouted $name] >= 0} {
        lappend own_markers $name
      }
    }
  }
}
close $drc
set own_markers [lsort -unique $own_markers]

set file [open $reports/eco2_scan.txt w]
puts $file "second stage\t[$second getName]"
puts $file "first stage\t[$first getName]"
puts $file "tie\t[$tie getName]"
puts $file "cells added, moved or swapped\t[llength $cells_changed]"
puts $file "cells removed\t$cells_removed"
puts $file "old nets whose pins changed\t[llength $pins_changed]"
puts $file "nets routed again or new\t[llength $rerouted]"
puts $file "router markers\t$violations"
puts $file "router markers on nets of this ECO\t[llength $own_markers]"
puts $file "antenna violations\t$antennas"
close $file
puts [exec cat $reports/eco2_scan.txt]
if {[llength $cells_changed] || $cells_removed} {
  error "the restitch changed cells: [lrange $cells_changed 0 9], and removed $cells_removed"
}
if {[llength $own_markers] || ($design eq "btr_port" && $violations)} {
  error "$violations router markers after the restitch, on its own nets: $own_markers"
}
if {$antennas} {
  error "$antennas antenna violations after the restitch"
}
if {![design_is_routed]} {
  error "unrouted nets remain"
}

save_stage 9_eco
