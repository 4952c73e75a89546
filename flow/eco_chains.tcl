proc is_buffer {inst} {
  return [regexp {^(BUF|HB)[^_]*_ASAP7} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^INVx} [[$inst getMaster] getName]]
}

proc is_scan_flop {inst} {
  return [regexp {^SDF[HL]x} [[$inst getMaster] getName]]
}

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

# SCAN CHAINS
# A chain runs from its scan_in port through the SI pins, across any buffers or inverters between a QN and the next SI.
# At the top a scan_in port that feeds a partition belongs to the partition's chain and is not traced.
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
      if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop $inst]} {
        lappend found [list flop $iterm $current]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]} {
        lappend found [list block $iterm $current]
      } elseif {[is_buffer $inst] || [is_inverter $inst]} {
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
    if {[lindex $next 0] eq "block"} continue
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

# Spare flops stand outside every chain, and every other scan flop must be in one.
proc check_chains {chains} {
  set count 0
  dict for {index flops} $chains {
    incr count [llength $flops]
  }
  set expected 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_scan_flop $inst] && ![string match spare_* [$inst getName]]} {
      incr expected
    }
  }
  if {$count != $expected} {
    error "the chains hold $count flops and the database $expected"
  }
  return $count
}

