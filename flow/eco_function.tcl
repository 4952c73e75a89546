source $::env(FLOW_DIR)/setup.tcl
source $flow_dir/scan.tcl
set ::clock_tree_built 1

# START
# Release 1.0's signed-off database, with its fillers. Release 1.0's 9_eco.odb is not used, because it was
# written again after final.odb was filled and no longer matches the signed-off layout.
read_db $::env(START)
set_parasitics
set_cell_rules
load_sdc
set reports $out/reports
file mkdir $reports
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer

# FLOW MODE
unset_case_analysis [get_ports scan_en]
set_max_delay 5000 -from [get_ports scan_en]
set_max_fanout $max_fanout [current_design]

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc driver_place {net} {
  set driver [net_driver $net]
  if {$driver ne ""} {
    return [location [$driver getInst]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return ""
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)[^_]*_ASAP7} [[$inst getMaster] getName]]
}

# CONNECTIONS
# Every net is remembered with its pins before its first change, so that only nets whose pins really
# changed are routed again.
set original_pins {}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc remember {net} {
  global original_pins
  if {$net ne "NULL" && ![dict exists $original_pins [$net getName]]} {
    dict set original_pins [$net getName] [net_pins $net]
  }
}

proc attach {iterm net} {
  remember $net
  if {[$iterm getNet] ne "NULL"} {
    remember [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
}

set created_nets {}
proc new_net {name} {
  global block created_nets
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    dict set created_nets $name 1
  }
  return $net
}

# SCAN CHAINS
# A chain runs from its scan_in port through the SI pins, across any buffers between a QN and the next SI.
proc scan_successor {net} {
  set queue [list $net]
  set found {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $current]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend found [list flop $iterm $current]
      } elseif {[is_buffer $inst]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] != 1} {
    error "[$net getName] leads to [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

proc trace_chains {} {
  set chains {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    set flops {}
    set next [scan_successor [$bterm getNet]]
    while {[lindex $next 0] eq "flop"} {
      set inst [[lindex $next 1] getInst]
      lappend flops $inst
      if {[llength $flops] > 10000} {
        error "scan chain $index does not end"
      }
      set next [scan_successor [[$inst findITerm QN] getNet]]
    }
    if {[[lindex $next 1] getName] ne "scan_out\[$index\]"} {
      error "scan chain $index ends at [[lindex $next 1] getName]"
    }
    dict set chains $index $flops
  }
  return $chains
}

proc check_chains {chains} {
  set count 0
  dict for {index flops} $chains {
    incr count [llength $flops]
  }
  if {$count != [llength [scan_flops]]} {
    error "the chains hold $count flops and the database [llength [scan_flops]]"
  }
  return $count
}

set chains [trace_chains]
puts "scan chains traced: [dict size $chains] with [check_chains $chains] flops"

# START STATE
set original_cells {}
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    dict set original_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}

# FILLERS
# Every filler is taken out, so that the new cells can be legalized, and put back afterwards under its own
# name wherever no new cell stands.
set fillers {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbInst_destroy $inst
  }
}
puts "fillers taken out: [llength $fillers]"

# LOCK
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
global_route -start_incremental

# NEW CELLS
# Gates of the patched netlist get an eco_ prefix. New flops keep their register names and are built as
# the scan flop of their threshold voltage, as flow/scan.tcl swaps them.
set changes [open $::env(CHANGES)]
set lines [split [string trimright [read $changes] \n] \n]
close $changes
set new_cells {}
set new_flops {}
set neighbours {}
set cell_reasons {}
foreach line $lines {
  set fields [split $line \t]
  lassign $fields kind name master
  if {$kind in {cell flop} && [$db findMaster $master] eq "NULL"} {
    error "no master $master for $name"
  }
  switch $kind {
    cell {
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      dict set cell_reasons $name "gate copied from the patched netlist"
    }
    flop {
      if {![regexp {^DFFHQNx[123]_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
        error "$name is a $master, which has no scan flop"
      }
      set inst [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$vt] $name]
      lappend new_flops $inst
      dict set cell_reasons $name "register added by the patch"
    }
    clock {
      dict set neighbours $name [lrange $fields 2 end]
      continue
    }
    default {
      continue
    }
  }
  if {$inst eq "NULL"} {
    error "cannot create $name ($master)"
  }
  lappend new_cells $inst
}

# OLD CONES
# The gates behind each changed register's D pin, back to registers, ports and macros, so that every gate
# that is swept later can be named after the registers that it fed.
proc is_boundary {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|TAPCELL)} [$master getName]]}]
}

set fed_registers {}
foreach line $lines {
  lassign [split $line \t] kind name pin
  if {$kind ne "connect" || $pin ne "D" || [$block findInst $name] eq "NULL"} continue
  set register [regsub {\\\[\d+\\\]_reg$|_reg$} $name {}]
  set queue [list [[[$block findInst $name] findITerm D] getNet]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set driver [net_driver $net]
    if {$driver eq "" || [is_boundary [$driver getInst]]} continue
    set gate [$driver getInst]
    dict lappend fed_registers [$gate getName] $register
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} {
        lappend queue [$iterm getNet]
      }
    }
  }
}

# NEW CONNECTIONS
# A leaf is the net of an existing register output, macro pin or port. A changed register's D pin leaves
# its old net, whose logic is swept below.
set old_inputs {}
foreach line $lines {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "connect"} continue
  lassign $fields kind name pin source
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    error "no pin $name/$pin"
  }
  switch $source {
    new {
      set net [new_net [lindex $fields 4]]
    }
    pin {
      lassign [lrange $fields 4 5] leaf_name leaf_pin
      set leaf [$block findInst $leaf_name]
      if {$leaf eq "NULL" || [$leaf findITerm $leaf_pin] eq "NULL" || [[$leaf findITerm $leaf_pin] getNet] eq "NULL"} {
        error "no leaf net at $leaf_name/$leaf_pin"
      }
      set net [[$leaf findITerm $leaf_pin] getNet]
    }
    port {
      set bterm [$block findBTerm [lindex $fields 4]]
      if {$bterm eq "NULL"} {
        error "no port [lindex $fields 4]"
      }
      set net [$bterm getNet]
    }
    default {
      error "unknown source '$source' for $name/$pin"
    }
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend old_inputs [[$iterm getNet] getName]
  }
  attach $iterm $net
}

# DEAD LOGIC
# Gates whose output no longer reaches a pin or port are removed, back to the registers. Flops, clock
# gates, taps and macros are never swept, nor any cell on a clock net.
set removed {}
proc sweep {net} {
  global removed
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  if {[llength [$net getBTerms]] || [$net getSigType] eq "CLOCK"} return
  set driver [net_driver $net]
  set inputs {}
  if {$driver ne ""} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[is_boundary $inst]} return
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
        remember [$iterm getNet]
      }
    }
    lappend removed [list [$inst getName] $master]
    odb::dbInst_destroy $inst
  }
  remember $net
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    sweep $input
  }
}
foreach name [lsort -unique $old_inputs] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    sweep $net
  }
}
puts "gates swept: [llength $removed]"

# PLACEMENT
# Each new cell goes to the mean place of the pins that it connects to, found by repeated averaging with
# the existing pins held. A leaf counts by its driver alone, because a register output may fan out widely.
set is_new {}
foreach inst $new_cells {
  dict set is_new [$inst getName] 1
}
set anchors {}
set links {}
foreach inst $new_cells {
  set fixed {}
  set movable {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {![dict exists $created_nets [$net getName]]} {
      if {![$iterm isOutputSignal]} {
        lappend fixed [driver_place $net]
      }
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[$other_inst getName] eq [$inst getName]} continue
      if {[dict exists $is_new [$other_inst getName]]} {
        lappend movable [$other_inst getName]
      } else {
        lappend fixed [location $other_inst]
      }
    }
  }
  dict set anchors [$inst getName] $fixed
  dict set links [$inst getName] $movable
}
set sum_x 0.0
set sum_y 0.0
set count 0
dict for {name fixed} $anchors {
  foreach point $fixed {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
    incr count
  }
}
set places {}
dict for {name fixed} $anchors {
  dict set places $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
for {set round 0} {$round < 200} {incr round} {
  dict for {name fixed} $anchors {
    set points [concat $fixed [lmap other [dict get $links $name] {dict get $places $other}]]
    if {[llength $points] == 0} continue
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set places $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}
foreach inst $new_cells {
  lassign [dict get $places [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
detailed_placement

# NEAREST LEAF COPY
# A leaf that repair buffered in release 1.0 is taken from the copy whose driver stands nearest, so that the
# new loads stay off long wires. A port's own net is never loaded beyond its input buffer. Hold buffers are
# not followed, because their delay belongs to the one path that they pad.
proc buffered_copies {net} {
  set copies [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_buffer $inst] || [string match hold* [lindex [split [$inst getName] /] end]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [$output getSigType] ne "CLOCK"} {
        lappend copies $output
        lappend queue $output
      }
    }
  }
  if {[llength [$net getBTerms]] && [llength $copies] > 1} {
    set copies [lrange $copies 1 end]
  }
  return $copies
}
set moved_leaves 0
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial] || [dict exists $created_nets [$net getName]]} {
      continue
    }
    set here [location $inst]
    set best $net
    set best_distance inf
    foreach copy [buffered_copies $net] {
      set distance [distance [driver_place $copy] $here]
      if {$distance < $best_distance} {
        set best $copy
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      attach $iterm $best
      incr moved_leaves
    }
  }
}
puts "leaf loads moved to a nearer buffered copy: $moved_leaves"

# CLOCKS
# A new flop joins the clock tree leaf of the nearest register on its clock net in the patched netlist,
# gated or not.
set clock_leaves {}
foreach inst $new_flops {
  set here [location $inst]
  set best ""
  set best_distance inf
  foreach name [dict get $neighbours [$inst getName]] {
    set other [$block findInst $name]
    if {$other eq "NULL"} continue
    set distance [distance [location $other] $here]
    if {$distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register of the clock of [$inst getName] is in the database"
  }
  attach [$inst findITerm CLK] [[$best findITerm CLK] getNet]
  dict set clock_leaves [[[$best findITerm CLK] getNet] getName] [[$best findITerm CLK] getNet]
  puts "clock of [$inst getName]: [[[$best findITerm CLK] getNet] getName] beside [$best getName]"
}

# SCAN STITCHING
# Each new flop goes into the chain of its clock domain after the nearest flop of that chain, and takes that
# flop's scan enable.
set chain_domains {}
dict for {index flops} $chains {
  dict set chain_domains $index [flop_domain [lindex $flops 0]]
}
set joined {}
set scan_links {}
foreach inst $new_flops {
  set domain [flop_domain $inst]
  set here [location $inst]
  set best ""
  set best_distance inf
  dict for {index flops} $chains {
    if {[dict get $chain_domains $index] ne $domain} continue
    foreach flop $flops {
      set distance [distance [location $flop] $here]
      if {$distance < $best_distance} {
        set best $flop
        set best_distance $distance
        set best_chain $index
      }
    }
  }
  if {$best eq ""} {
    error "no scan chain of domain '$domain' for [$inst getName]"
  }
  lassign [scan_successor [[$best findITerm QN] getNet]] kind next net
  set output [[$inst findITerm QN] getNet]
  if {$kind eq "flop"} {
    attach $next $output
  } else {
    remember $net
    remember $output
    $next disconnect
    $next connect $output
  }
  attach [$inst findITerm SI] $net
  lappend scan_links $net
  attach [$inst findITerm SE] [[$best findITerm SE] getNet]
  set flops [dict get $chains $best_chain]
  set position [lsearch -exact $flops $best]
  dict set chains $best_chain [linsert $flops [expr {$position + 1}] $inst]
  lappend joined [list [$inst getName] $best_chain [$best getName]]
}

# REPAIR
# Only new cells and the nets that the ECO created may change. Every other cell and net is held with
# dont_touch, so that the repair leaves release 1.0's logic as it stands.
foreach inst [$block getInsts] {
  if {[dict exists $original_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $created_nets [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
  }
}
global_connect
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_slew_margin
repair_timing -setup -setup_margin 0 -repair_tns 100

# Hold buffers go on new nets, and on the old scan net that a new flop's SI now shares, where the buffer
# is put in front of that pin alone. The cells at the far end of these nets must be free, because the
# resizer will not buffer a net in front of a pin of a held cell. The check at the end fails on any cell
# of release 1.0 that was resized.
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net $scan_links {
  remember $net
  $net setDoNotTouch 0
}

# A leaf that takes new flops reaches its old registers later. Eight more flops on the start_ref leaf of
# flight_clk made it 5 ps later at FF, which broke hold on two old scan paths into start_ref that had 7 ps.
# The nets into the D and SI pins of the old registers on such a leaf may therefore get hold buffers too.
set late_inputs {}
dict for {name leaf} $clock_leaves {
  foreach iterm [$leaf getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![dict exists $original_cells [$inst getName]]} continue
    foreach pin {D SI} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        remember [$input getNet]
        [$input getNet] setDoNotTouch 0
        dict set late_inputs [[$input getNet] getName] 1
      }
    }
  }
}
puts "clock leaves with new flops: [dict size $clock_leaves], old register inputs free for hold: [dict size $late_inputs]"
repair_hold $hold_margin 60
detailed_placement
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 5 -format end

# CHAINS AFTER THE ECO
set traced [trace_chains]
check_chains $traced
set file [open $out/scan_chains.tsv w]
puts $file "chain\tdomain\tflops\tscan_in\tscan_out\tfirst\tlast"
foreach index [lsort -integer [dict keys $traced]] {
  set flops [dict get $traced $index]
  if {[lmap flop $flops {$flop getName}] ne [lmap flop [dict get $chains $index] {$flop getName}]} {
    error "scan chain $index is not in the order stitched"
  }
  set fields [list $index [flop_domain [lindex $flops 0]] [llength $flops] "scan_in\[$index\]" "scan_out\[$index\]" \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  puts $file [join $fields \t]
}
close $file

# FILLERS BACK
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $original_cells [$inst getName]]} {
    set box [$inst getBBox]
    dict lappend added [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
}
set fillers_back 0
set fillers_out {}
foreach filler $fillers {
  lassign $filler name master orient x_min y_min x_max y_max
  set clear 1
  if {[dict exists $added $y_min]} {
    foreach span [dict get $added $y_min] {
      if {[lindex $span 0] < $x_max && $x_min < [lindex $span 1]} {
        set clear 0
        break
      }
    }
  }
  if {!$clear} {
    lappend fillers_out $name
    continue
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x_min $y_min
  $inst setPlacementStatus PLACED
  incr fillers_back
}
puts "fillers put back: $fillers_back of [llength $fillers]"
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

# ROUTING
# New nets and the nets whose pins changed are routed again. Every other wire stays as it was.
set new_nets {}
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" && ![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend new_nets $net
  }
}
set rerouted {}
dict for {name pins} $original_pins {
  set net [$block findNet $name]
  if {$net ne "NULL" && [net_pins $net] ne $pins} {
    lappend rerouted $net
  }
}
foreach net $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/congestion_eco_function.rpt
global_connect
set route_args [list -output_drc $reports/eco_function_drc.rpt -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
for {set round 0} {$round < 3} {incr round} {
  if {![check_antennas -report_file $reports/antennas_eco_function.txt]} break
  repair_antennas -ratio_margin 10
  detailed_route {*}$route_args
}
set antennas [check_antennas -report_file $reports/antennas_eco_function.txt]

# FIGURES
set cells_added {}
set cells_resized 0
set cells_moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} continue
  if {![dict exists $original_cells $name]} {
    lappend cells_added [list $name $master]
    continue
  }
  lassign [dict get $original_cells $name] was_master was_location
  if {$master ne $was_master} {
    incr cells_resized
  }
  if {[$inst getLocation] ne $was_location} {
    incr cells_moved
  }
}
set violations 0
set drc [open $reports/eco_function_drc.rpt]
foreach line [split [read $drc] \n] {
  if {[string match "violation type*" $line]} {
    incr violations
  }
}
close $drc

set file [open $out/eco_cells.tsv w]
puts $file "cell\tchange\tmaster\treason"
foreach item [lsort -index 0 $cells_added] {
  lassign $item name master
  if {[dict exists $cell_reasons $name]} {
    set reason [dict get $cell_reasons $name]
  } elseif {[string match hold* [lindex [split $name /] end]]} {
    set reason "hold buffer on a new path"
    foreach iterm [[[[$block findInst $name] findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [dict exists $original_cells [[$iterm getInst] getName]]} {
        set reason "hold buffer in front of a register whose clock leaf took new flops"
      }
    }
  } else {
    set reason "repair buffer on a new net"
  }
  puts $file "$name\tadded\t$master\t$reason"
}
foreach item [lsort -index 0 $removed] {
  lassign $item name master
  set registers "a changed register"
  if {[dict exists $fed_registers $name]} {
    set registers [join [lsort -unique [dict get $fed_registers $name]] " and "]
  }
  puts $file "$name\tremoved\t$master\told next-state logic of $registers, which drives nothing after the ECO"
}
close $file

set file [open $reports/eco_function.txt w]
puts $file "cells added\t[llength $cells_added]"
puts $file "cells removed\t[llength $removed]"
puts $file "cells resized\t$cells_resized"
puts $file "cells moved\t$cells_moved"
puts $file "fillers taken out\t[llength $fillers_out]"
puts $file "leaf loads moved to a buffered copy\t$moved_leaves"
puts $file "nets rerouted\t[llength $rerouted]"
puts $file "nets routed new\t[llength $new_nets]"
puts $file "router violations\t$violations"
puts $file "antenna violations\t$antennas"
puts $file ""
puts $file "flop\tchain\tafter"
foreach item $joined {
  puts $file [join $item \t]
}
close $file
set file [open $reports/eco_function.txt]
puts [read $file]
close $file

save_stage 9_eco
check_stage 9_eco {
  if {![design_is_routed]} {
    error "unrouted nets remain"
  }
  if {$cells_moved || $cells_resized} {
    error "$cells_moved cells of release 1.0 moved and $cells_resized resized"
  }
  check_placement -verbose
}
