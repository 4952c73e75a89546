source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1

# START
# Release 1.0's routed top before fill, with the parasitics extracted from its final layout.
read_db $::env(START_DB)
set_parasitics
set_cell_rules
load_sdc
foreach corner $corners {
  read_spef -corner $corner $::env(START_SPEF)
}
set reports $out/reports
file mkdir $reports
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# Clock-pin slew limit of the sign-off's clock check, held here at the slow corner.
set clock_slew_limit 60.0

set added_nets {}
proc make_buffer {name master x y input} {
  global block dbu added_nets
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  lappend added_nets $output
  return $output
}

proc location_um {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# The count of markers in a router report and the names among nets that sit in one.
proc router_markers {report nets} {
  set count 0
  set found {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" $line]} {
      incr count
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.*)$} $source -> name] && [lsearch -exact $nets $name] >= 0} {
          lappend found $name
        }
      }
    }
  }
  close $file
  return [list $count [lsort -unique $found]]
}

proc late_slew {iterm} {
  set pin [sta_pin $iterm]
  return [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
}

set start_cells [$block getInsts]
global_route -start_incremental
set changed_nets {}

# RING CLOCK AT THE PARTITIONS
# The stock tree put the four partition pins and the ring's two clock gates on two BUFx8 in the middle of
# the band, so the outer partitions hang at the end of 110 um of wire. The router keeps M4 to M7 only for
# clock nets that drive buffers alone, and it took these on M2. Each partition pin now gets a tap buffer
# above it. An outer partition's tap stays below its BUFx8, through a repeater halfway, because a BUFx12
# at the start of 75 um of M4 already gives 50 ps of slew at its end at SS. A near partition's tap hangs
# on the net above its BUFx8 instead. Below the BUFx8 its pin would come 7 ps later at FF, and the ring
# scan input of u_port1 holds by only 11 ps there.
set repeater_length 75.0
set partitions {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $block_masters [[$inst getMaster] getName]] >= 0} {
    lappend partitions [list [$inst getName] $inst]
  }
}
set partitions [lmap item [lsort -dictionary -index 0 $partitions] {lindex $item 1}]
set over 0
foreach partition $partitions {
  set slew [late_slew [$partition findITerm clk_ring]]
  puts [format "start: %s/clk_ring slew %.1f ps" [$partition getName] $slew]
  if {$slew > $clock_slew_limit} {
    incr over
  }
}
if {$over} {
  set index 0
  foreach partition $partitions {
    set pin [$partition findITerm clk_ring]
    set net [$pin getNet]
    set driver [[$net getFirstOutput] getInst]
    lassign [location_um $driver] driver_x driver_y
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set tap_y [expr {[[$partition getBBox] yMax] / double($dbu) + 1.62}]
    if {abs($driver_x - $pin_x) + abs($driver_y - $tap_y) > $repeater_length} {
      set feed [make_buffer clk_ring_repeater$index BUFx12_ASAP7_75t_L [expr {($driver_x + $pin_x) / 2}] $tap_y $net]
    } else {
      set feed [[$driver findITerm A] getNet]
    }
    $pin disconnect
    set tap [make_buffer clk_ring_tap$index BUFx12_ASAP7_75t_L $pin_x $tap_y $feed]
    $pin connect $tap
    puts "ring clock: [$partition getName]/clk_ring from [$net getName] to [$tap getName] through [$feed getName]"
    lappend changed_nets $net $feed
    incr index
  }
}

# CORE CLOCK AT THE SRAMS
# The SRAM clock pins were hung on the leaf nearest to them, and for the report buffer that was a leaf of
# the clock gates, which comes before any register. An SRAM pin more than 5% of the period ahead of the
# mean of the core registers gets one BUFx4 ahead of its leaf buffer. A single buffer is used because the
# kit's SRAM view asks 50 ps of hold at its inputs: a second one would leave the report buffer's address
# inputs about 11 ps of hold at FF.
set early_limit [expr {0.05 * [get_property [get_clocks clk_core] period]}]
set sum 0.0
set count 0
foreach pin [all_registers -clock_pins] {
  if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] clk_core] < 0} continue
  set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  incr count
}
set mean [expr {$sum / $count}]
puts [format "start: clk_core registers %d, mean arrival %.1f ps" $count $mean]
foreach inst [$block getInsts] {
  if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] < 0} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk} || [$iterm getNet] eq "NULL"} continue
    set pin [sta_pin $iterm]
    if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] clk_core] < 0} continue
    set arrival [get_property $pin arrival_max_rise]
    puts [format "start: %s/%s arrival %.1f ps, %.1f ps from the mean" [$inst getName] [[$iterm getMTerm] getName] \
      $arrival [expr {$arrival - $mean}]]
    if {$mean - $arrival <= $early_limit} continue
    set leaf [[[$iterm getNet] getFirstOutput] getInst]
    set input [$leaf findITerm A]
    set feed [$input getNet]
    lassign [location_um $leaf] x y
    $input disconnect
    set delayed [make_buffer [$leaf getName]_delay BUFx4_ASAP7_75t_L $x $y $feed]
    $input connect $delayed
    puts "core clock: [$leaf getName] now fed from [$feed getName] through [$leaf getName]_delay"
    lappend changed_nets $feed
  }
}

# PLACEMENT
# Every cell of the start stays where it is, so the legalizer places only the added buffers.
set fixed {}
foreach inst $start_cells {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
detailed_placement
check_placement -verbose
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}

# ROUTING
# Nets that lost or gained a sink are routed again, and the new nets are routed for the first time.
foreach net [lsort -unique $changed_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "rerouted: [$net getName]"
}
global_route -end_incremental -congestion_report_file $reports/congestion_eco_top.rpt
global_connect

# The router writes every net back, and on the channel nets that release 1.0's ECO widened it drops the
# taper of their pin segments, which would widen them to the rule's 0.036 um beside the rails. Those
# nets are not part of this ECO, so their wires are copied here and put back after routing.
suppress_message ODB 62
set kept_wires {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL" || [lsearch -exact $changed_nets $net] >= 0} continue
  set copy [odb::dbWire_create $block 0]
  $copy append [$net getWire]
  lappend kept_wires $net $copy
}
puts "wires kept: [expr {[llength $kept_wires] / 2}]"

# The router stops after its second repair pass. On the reloaded start it already reports 28 M2 spacing
# markers on those channel nets, since it reads their tapered pin segments at the rule's width (0.027 um
# from a rail against the rule's 0.036, where the LEF asks 0.018), and its later passes reroute them
# without clearing the markers. A marker on a net that this ECO routed stops the stage.
detailed_route -output_drc $reports/eco_top_drc.rpt -verbose 1 -droute_end_iter 2
set routed_names [lsort -unique [lmap net [concat $changed_nets $added_nets] {$net getName}]]
lassign [router_markers $reports/eco_top_drc.rpt $routed_names] markers own_markers
puts "router markers: $markers, on nets of this ECO: [llength $own_markers]"
foreach {net copy} $kept_wires {
  odb::dbWire_destroy [$net getWire]
  [odb::dbWire_create $net 0] append $copy
  odb::dbWire_destroy $copy
}
report_design_area

save_stage 9_eco
check_stage 9_eco {
  if {![design_is_routed]} {
    error "unrouted nets remain"
  }
  if {[llength $own_markers]} {
    error "router markers on nets of this ECO: [lsort -unique $own_markers]"
  }
  if {[check_antennas -report_file $reports/antennas_eco_top.txt]} {
    error "antenna violations on the routed ECO"
  }
}
