# Top clk_core tree: an H-shaped trunk along the band to one tap per port, with separate branches for the
# band's registers, the strip's registers and the clock gates. Each branch is delayed after the tree is
# built, so that its registers meet the partitions' flops, which sit the block's insertion delay below
# their clock pins.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_buffer BUFx12_ASAP7_75t_L
set delay_buffer BUFx4_ASAP7_75t_L
set delay_index 0
# The strip's input registers are clocked this much ahead of the others at the slow corner. The ADC inputs'
# hold counts from the mean arrival with no delay, and at the mean their 672 registers took 4,100 hold
# buffers. The strip's branch holds the 145 um wire from the band, whose delay does not shrink at the fast
# corner as the buffers' does, so its lead there is about 30 ps smaller.
set strip_advance 40

proc make_buffer {name master x y input} {
  global block dbu
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

proc pin_location {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# PARTITION INSERTION DELAY
# The block's Liberty view gives the latency from its clock pin to its registers at the slow corner.
proc block_insertion_delay {} {
  set text [read [open $::env(BLOCK_DIR)/btr_port/btr_port_slow.lib]]
  if {![regexp {pin\("clk_core"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> delay]} {
    error "no max_clock_tree_path for clk_core in the block's slow view"
  }
  return $delay
}
set block_delay [block_insertion_delay]
puts "block insertion delay at the slow corner: $block_delay ps"

# SINKS BY REGION
set ports {}
foreach name [lsort -dictionary [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "btr_port" ? [$inst getName] : [continue]}}]] {
  lappend ports [$block findInst $name]
}
set root [$block findNet clk_core]
set port_x {}
foreach port $ports {
  lappend port_x [expr {[lindex [$port getLocation] 0] / double($dbu)}]
}
set port_width [expr {[[[lindex $ports 0] getMaster] getWidth] / double($dbu)}]
set port_height [expr {[[[lindex $ports 0] getMaster] getHeight] / double($dbu)}]
set band_bottom [expr {$strip_height + $port_height}]
set trunk_y [expr {$band_bottom + 2.16}]

proc column_of {x} {
  global port_x port_width channel
  set index 0
  foreach left $port_x {
    if {$x < $left + $port_width + $channel / 2} {
      return $index
    }
    incr index
  }
  return 3
}

set partition_pins {}
foreach index {0 1 2 3} {
  set groups(band,$index) {}
  set groups(strip,$index) {}
  set groups(gate,$index) {}
}
foreach iterm [$root getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "btr_port"} {
    lappend partition_pins $iterm
    continue
  }
  lassign [pin_location $iterm] x y
  set column [column_of $x]
  if {[string match ICG* $master]} {
    lappend groups(gate,$column) $iterm
  } elseif {$y < $strip_height} {
    lappend groups(strip,$column) $iterm
  } else {
    lappend groups(band,$column) $iterm
  }
}
foreach iterm [$root getITerms] {
  $iterm disconnect
}

# TRUNK
set clock_port [lindex [$root getBTerms] 0]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set root_x [expr {[$port_box xMin] / double($dbu)}]
set root_y [expr {[$port_box yMin] / double($dbu) - 3.0}]
set trunk [make_buffer clk_core_root $trunk_buffer $root_x $root_y $root]

set centres {}
foreach left $port_x {
  lappend centres [expr {$left + $port_width / 2}]
}
set west [make_buffer clk_core_west $trunk_buffer [expr {([lindex $centres 0] + [lindex $centres 1]) / 2}] $trunk_y $trunk]
set east [make_buffer clk_core_east $trunk_buffer [expr {([lindex $centres 2] + [lindex $centres 3]) / 2}] $trunk_y $trunk]

# PORT TAPS
# Each port tap drives its partition's clock pin and the three branches of its column.
set tap_nets {}
set branch_inputs {}
foreach index {0 1 2 3} half {west west east east} {
  set centre [lindex $centres $index]
  set tap [make_buffer clk_core_tap$index $trunk_buffer $centre $trunk_y [set $half]]
  foreach iterm $partition_pins {
    if {[[$iterm getInst] getName] eq [[lindex $ports $index] getName]} {
      $iterm connect $tap
    }
  }
  foreach kind {band strip gate} {
    set sinks $groups($kind,$index)
    if {![llength $sinks]} continue
    set sum_x 0
    foreach iterm $sinks {
      set sum_x [expr {$sum_x + [lindex [pin_location $iterm] 0]}]
    }
    set x [expr {$sum_x / [llength $sinks]}]
    set y [expr {$kind eq "strip" ? 1.35 + 2.16 : $trunk_y + 1.08}]
    set net [make_buffer clk_core_${kind}$index $trunk_buffer $x $y $tap]
    foreach iterm $sinks {
      $iterm connect $net
    }
    lappend tap_nets [$net getName]
    dict set branch_inputs $kind$index [list [$block findInst clk_core_${kind}$index] $sinks]
  }
}
puts "clk_core branches: [join [lmap key [dict keys $branch_inputs] {format "%s %d" $key [llength [lindex [dict get $branch_inputs $key] 1]]}] {, }]"

# TREES BELOW THE BRANCHES
# With a net list, the tree builder builds only the listed nets, so the gated nets and the other clocks
# are listed too.
set clock_nets $tap_nets
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} {
    lappend clock_nets [$gated getName]
  }
}
lappend clock_nets clk_mac clk_ring
detailed_placement -max_displacement $place_displacement
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx12_ASAP7_75t_L -clk_nets [join $clock_nets " "] \
  -sink_clustering_enable -sink_clustering_size $sink_cluster_size -sink_clustering_max_diameter $sink_cluster_diameter \
  -macro_clustering_size 4 -macro_clustering_max_diameter $sink_cluster_diameter -repair_clock_nets -apply_ndr none

# BALANCE
# Each branch gets a chain of small buffers ahead of it until its registers' mean arrival at the slow
# corner meets the latest of the branches and of the partitions' registers (clock pin plus insertion delay).
proc sink_arrivals {} {
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    dict set arrivals [sta::sta_to_db_pin $pin] [get_property $pin arrival_max_rise]
  }
  foreach pin [get_pins -hierarchical u_port*/clk_core] {
    dict set arrivals [sta::sta_to_db_pin $pin] [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc registers_below {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_tree_cell $inst] || [string match ICG* $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc mean_arrival {arrivals iterms} {
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    if {[dict exists $arrivals $iterm]} {
      set sum [expr {$sum + [dict get $arrivals $iterm]}]
      incr count
    }
  }
  if {$count == 0} {
    error "no timed register below a clock branch"
  }
  return [expr {$sum / $count}]
}

proc delay_input {inst count} {
  global block delay_buffer
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    set input [$inst findITerm clk_core]
  }
  set net [$input getNet]
  # The chain stands beside the buffer that drives the branch, which is in the band for every branch.
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
    }
  }
  for {set step 0} {$step < $count} {incr step} {
    set name "clk_core_delay[incr ::delay_index]"
    set net [make_buffer $name $delay_buffer [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] $net]
  }
  $input disconnect
  $input connect $net
}

proc balance_clock_branches {step_ps rounding} {
  global branch_inputs ports block_delay strip_advance
  estimate_parasitics -placement
  set arrivals [sink_arrivals]
  set means {}
  dict for {key item} $branch_inputs {
    lassign $item inst sinks
    dict set means $key [mean_arrival $arrivals [registers_below [[$inst findITerm Y] getNet]]]
  }
  foreach port $ports {
    dict set means [$port getName] [expr {[dict get $arrivals [$port findITerm clk_core]] + $block_delay}]
  }
  dict for {key mean} $means {
    if {[string match strip* $key]} {
      dict set means $key [expr {$mean + $strip_advance}]
    }
  }
  set target [tcl::mathfunc::max {*}[dict values $means]]
  dict for {key mean} $means {
    set count [expr {$rounding eq "floor" ? int(floor(($target - $mean) / $step_ps)) : int(round(($target - $mean) / $step_ps))}]
    puts [format "clock branch %-8s mean %6.1f ps, target %6.1f ps, %d delay buffers" $key $mean $target $count]
    if {$count <= 0} continue
    if {[dict exists $branch_inputs $key]} {
      delay_input [lindex [dict get $branch_inputs $key] 0] $count
    } else {
      delay_input [$::block findInst $key] $count
    }
  }
  detailed_placement -max_displacement $::place_displacement
}
