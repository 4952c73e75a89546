source $::env(FLOW_DIR)/setup.tcl
source $flow_dir/scan.tcl
set ::clock_tree_built 1

# START
# Release 1.1's signed-off database, with its fillers.
read_db $::env(START)
set_parasitics
set_cell_rules
load_sdc
set reports $out/reports
file mkdir $reports
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
set ::eco_nets {}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SCAN CHAINS
source $flow_dir/eco_chains.tcl
set chains [trace_chains]
puts "scan chains traced: [dict size $chains] with [check_chains $chains] flops"

# Each chain's clock is found before the ECO. The trunk fix adds two buffers to the strip branches, which
# takes their registers beyond the depth that flop_domain walks.
set chain_domains {}
dict for {index flops} $chains {
  set domain [flop_domain [lindex $flops 0]]
  if {$domain eq ""} {
    error "no clock port found for scan chain $index"
  }
  dict set chain_domains $index $domain
}

# START STATE
set original_cells {}
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    dict set original_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}
set original_pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set original_pins [$net getName] [net_pins $net]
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

global_route -start_incremental

# CLOCK EDGES
# The miter proved that only these registers changed, and only in their clock edge. Synthesis gives each a
# rising-edge flop behind a clock inverter. Here each becomes the scan flop of the other edge instead, with
# the same threshold voltage and footprint, in place, so no cell joins the clock tree. The ring reset's second stage is the one such register. Its D
# and CLK pins lie elsewhere in the cell, so every net on it is routed again.
set edges [open $::env(EDGES)]
set edge_rows [lrange [split [string trimright [read $edges] \n] \n] 1 end]
close $edges
set swapped {}
foreach row $edge_rows {
  lassign [split $row \t] name was_edge now_edge
  set flop [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$flop eq "NULL"} {
    error "no register $name in $design"
  }
  set was [[$flop getMaster] getName]
  set from [expr {$now_edge eq "falling" ? "SDFH" : "SDFL"}]
  set to [expr {$now_edge eq "falling" ? "SDFL" : "SDFH"}]
  if {![regexp "^${from}x(\\d)_ASAP7_75t_(L|R|SL)\$" $was -> size vt]} {
    error "$name is $was, not a $was_edge-edge scan flop"
  }
  if {![$flop swapMaster [$db findMaster ${to}x${size}_ASAP7_75t_$vt]]} {
    error "$name could not take ${to}x${size}_ASAP7_75t_$vt"
  }
  foreach iterm [$flop getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend ::eco_nets [$iterm getNet]
    }
  }
  lappend swapped $name
  puts "$name: $was -> ${to}x${size}_ASAP7_75t_$vt"
}
if {![llength $swapped]} {
  error "$::env(EDGES) lists no register"
}

# SPARE CELLS
source $flow_dir/eco2_spares.tcl

# CORE CLOCK TRUNK
if {$design eq "btr_top"} {
  source $flow_dir/eco2_top_clock.tcl
}

# FILLERS BACK
# A filler goes back only where no new, resized or moved cell stands.
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $original_cells $name] ||
      [dict get $original_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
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
global_connect
check_placement -verbose

# ROUTING
# The nets on the swapped flop, the spares' tie nets and the clock nets that the trunk fix changed are
# routed again, with every other wire as it was.
# The fragments list nets by handle or by name.
set rerouted {}
foreach item [lsort -unique $::eco_nets] {
  set net [expr {[string match *_p_odb__dbNet $item] ? $item : [$block findNet $item]}]
  if {$net eq "NULL"} {
    error "no net $item to route"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted [$net getName]
}
set rerouted [lsort -unique $rerouted]
global_route -end_incremental -congestion_report_file $reports/congestion_eco2.rpt
set route_args [list -output_drc $reports/eco2_drc.rpt -verbose 1]

# At the top the router writes every net back, and on the channel nets that release 1.0's ECO widened it
# drops the taper of their pin segments. Their wires are copied here and put back after routing. The
# router reads 28 markers on those tapers at the start already (release 1.1, flow/eco_top.tcl), which no
# pass clears, so it stops after a fixed number of passes. Three passes left 40 markers on spare cells in
# the band and on the strip feeds. A marker on a net of this ECO stops the stage.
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
  if {![check_antennas -report_file $reports/antennas_eco2.txt]} break
  repair_antennas -ratio_margin 10
  detailed_route {*}$route_args
}
set antennas [check_antennas -report_file $reports/antennas_eco2.txt]
foreach {net copy} $kept_wires {
  odb::dbWire_destroy [$net getWire]
  [odb::dbWire_create $net 0] append $copy
  odb::dbWire_destroy $copy
}

# CHAINS AFTER THE ECO
# A falling-edge flop passes its bit on within the same cycle to the rising-edge flop after it, so the
# chain shifts through one flop fewer than it holds. The table gives each chain's falling-edge flops.
set traced [trace_chains]
check_chains $traced
set file [open $out/scan_chains.tsv w]
puts $file "chain\tdomain\tflops\tscan_in\tscan_out\tfirst\tlast\tfalling"
foreach index [lsort -integer [dict keys $traced]] {
  set flops [dict get $traced $index]
  if {[lmap flop $flops {$flop getName}] ne [lmap flop [dict get $chains $index] {$flop getName}]} {
    error "scan chain $index is not in the order stitched"
  }
  set falling 0
  foreach flop $flops {
    if {[string match SDFL* [[$flop getMaster] getName]]} {
      incr falling
    }
  }
  set fields [list $index [dict get $chain_domains $index] [llength $flops] "scan_in\[$index\]" "scan_out\[$index\]" \
    [[lindex $flops 0] getName] [[lindex $flops end] getName] $falling]
  puts $file [join $fields \t]
}
close $file

# FIGURES
set cells_added {}
set cells_resized {}
set cells_moved 0
set moved_unchanged {}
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
    lappend cells_resized [list $name $was_master $master]
  }
  if {[$inst getLocation] ne $was_location} {
    incr cells_moved
    if {$master eq $was_master} {
      lappend moved_unchanged $name
    }
  }
}
set cells_removed 0
dict for {name item} $original_cells {
  if {[$block findInst $name] eq "NULL"} {
    incr cells_removed
  }
}
set pins_changed 0
dict for {name pins} $original_pins {
  set net [$block findNet $name]
  if {$net eq "NULL" || [net_pins $net] ne $pins} {
    incr pins_changed
  }
}
# The router's markers, and those on nets that this ECO routed
set new_names {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $original_pins [$net getName]]} {
    lappend new_names [$net getName]
  }
}
set own_names [lsort -unique [concat $rerouted $new_names]]
set violations 0
set own_markers {}
set drc [open $reports/eco2_drc.rpt]
foreach line [split [read $drc] \n] {
  if {[string match "violation type*" $line]} {
    incr violations
  } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source $sources {
      if {[regexp {^net:(.*)$} $source -> name] && [lsearch -exact $own_names $name] >= 0} {
        lappend own_markers $name
      }
    }
  }
}
close $drc
set own_markers [lsort -unique $own_markers]

set file [open $out/eco_cells.tsv w]
puts $file "cell\tchange\tmaster"
foreach item [lsort -index 0 $cells_added] {
  puts $file "[lindex $item 0]\tadded\t[lindex $item 1]"
}
foreach item $cells_resized {
  puts $file "[lindex $item 0]\tswapped from [lindex $item 1]\t[lindex $item 2]"
}
close $file

set file [open $reports/eco2.txt w]
puts $file "cells added\t[llength $cells_added]"
puts $file "cells removed\t$cells_removed"
puts $file "cells swapped or resized\t[llength $cells_resized]"
puts $file "cells moved\t$cells_moved"
puts $file "fillers taken out\t[llength $fillers_out]"
puts $file "old nets whose pins changed\t$pins_changed"
puts $file "nets routed again or new\t[llength $rerouted]"
puts $file "router markers\t$violations"
puts $file "router markers on nets of this ECO\t[llength $own_markers]"
puts $file "antenna violations\t$antennas"
close $file
puts [exec cat $reports/eco2.txt]
# A resized cell may move to where it fits. Any other cell of release 1.1 stays in place.
if {[llength $moved_unchanged] || $cells_removed} {
  error "the ECO moved [llength $moved_unchanged] cells that it did not resize, and removed $cells_removed"
}
if {[llength $own_markers] || ($design eq "btr_port" && $violations)} {
  error "$violations router markers after the ECO, on nets of this ECO: $own_markers"
}
if {![design_is_routed]} {
  error "unrouted nets remain"
}

save_stage 9_eco
