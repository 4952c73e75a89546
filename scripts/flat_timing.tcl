set mode $::env(MODE)
set corner $::env(CORNER)
set port_out $::env(PORT_OUT)
set top_out $::env(TOP_OUT)
set out $::env(FLAT_OUT)
set with_spef [expr {![info exists ::env(NO_SPEF)] || $::env(NO_SPEF) eq "" || $::env(NO_SPEF) eq "0"}]
file mkdir $out
set faults {}

proc fault {message} {
  global faults
  lappend faults $message
  puts "FAULT: $message"
}

# Runs a command with its messages caught, so that a warning counts as a fault and not as a passing line.
proc guarded {what body {allowed {}}} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $body} result]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$code} {
    return -code error "$what: $result"
  }
  foreach line [split $messages \n] {
    if {![regexp {^(Warning|Error)} $line]} continue
    if {[regexp {^\w+:? (?:STA-)?(\d+)} $line -> id] && $id in $allowed} continue
    fault "$what: $line"
  }
  return $result
}

proc stop {verdict code} {
  global mode corner out
  set file [open $out/verdict.txt w]
  puts $file $verdict
  close $file
  puts "$mode $corner: $verdict"
  exit $code
}

if {[catch {

# LIBRARIES
# Every corner reads the typical SRAM views, which the SDC derates.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
if {$corner ni {SS FF}} {
  error "corner $corner is neither SS nor FF"
}
set liberty_dir $out/liberty
file mkdir $liberty_dir
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    guarded "read_liberty" {read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz} {1212}
  }

  # The kit's clock gates carry a condition on their falling CLK to GCLK arc that disables the default arc,
  # so a gate held open passes no rising edge. Read a copy without it, as sign-off does.
  set name asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  set file [open $lib_dir/$name]
  set text [read $file]
  close $file
  set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$mended == 0} {
    fault "$name has no clock gate condition to mend"
  }
  set file [open $liberty_dir/$name w]
  puts -nonewline $file $text
  close $file
  guarded "read_liberty" {read_liberty $liberty_dir/$name} {1212}
}
foreach macro {fakeregfile_32x46 fakeram7_256x32 fakeregfile_128x64} {
  guarded "read_liberty" {read_liberty $lib_dir/$macro.lib} {1212}
}

# NETLISTS
foreach netlist [list $port_out/layout/final.v $top_out/layout/final.v] {
  if {![file exists $netlist]} {
    error "no netlist $netlist"
  }
  guarded "read_verilog" {read_verilog $netlist}
}
guarded "link_design" {link_design btr_top}
set partitions [get_cells -filter "ref_name == btr_port" *]
if {![llength $partitions]} {
  error "the linked top holds no btr_port instance"
}
puts "partitions: [lsort [lmap partition $partitions {get_full_name $partition}]]"

# PARASITICS
# The divider is taken from each file, because sign-off writes | for a flat layout whose names hold slashes.
proc read_parasitics {spef args} {
  if {![file exists $spef]} {
    error "no parasitics $spef"
  }
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  sta::set_path_divider $divider
  set code [catch {guarded "read_spef $spef" {read_spef {*}$args $spef}} result]
  sta::set_path_divider /
  if {$code} {
    error $result
  }
}
if {$with_spef} {
  read_parasitics $top_out/parasitics/$corner.spef
  foreach partition $partitions {
    read_parasitics $port_out/parasitics/$corner.spef -path [get_full_name $partition]
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set file [open $out/annotation.rpt w]
  puts $file $annotation
  close $file
  set counted 0
  foreach {line count} [regexp -all -inline -line {^Found (\d+) (?:partially )?unannotated drivers} $annotation] {
    incr counted
    if {$count > 0} {
      fault "[string trim $line] (see $out/annotation.rpt)"
    }
  }
  if {$counted != 2} {
    fault "report_parasitic_annotation gave no counts that could be read"
  }
} else {
  puts "DEVELOPMENT: no parasitics are read, so wires count as nothing"
}

# CONSTRAINTS
# The top's SDC is applied to the whole hierarchy. The clock-to-clock bounds of its crossings also cover the
# partitions' own clk_ring and clk_core crossings.
# Without parasitics the netlists come from placement, before the tree, so their clocks stay ideal.
set ::clock_tree_built $with_spef
switch $mode {
  func {set sdc_files {constraints/btr_top_func.sdc constraints/btr_top_drive.sdc}}
  shift {set sdc_files {constraints/btr_top_shift.sdc constraints/btr_top_drive.sdc}}
  default {error "mode $mode is neither func nor shift"}
}
foreach sdc $sdc_files {
  guarded "read_sdc $sdc" {read_sdc $sdc}
}

# The top's SDC cannot name the partition's delay-line SRAM, whose view the top's own sessions never read,
# so the flat session derates it as the partition's SDC does.
set partition_srams [get_lib_cells */fakeregfile_32x46]
if {![llength $partition_srams]} {
  error "no fakeregfile_32x46 view to derate"
}
set_timing_derate -early -cell_delay 0.90 $partition_srams
set_timing_derate -late -cell_delay 1.10 $partition_srams

sta::redirect_string_begin
check_setup -verbose
set unconstrained [string trim [sta::redirect_string_end]]
if {$unconstrained ne ""} {
  set file [open $out/check_setup.rpt w]
  puts $file $unconstrained
  close $file
  fault "check_setup is not clean (see $out/check_setup.rpt)"
}

# SLACK
set summary [open $out/summary.tsv w]
foreach {side check} {max setup min hold} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set violating [sta::endpoint_violation_count $side]
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    fault "no $check path is timed"
    set route "-"
  } else {
    set route "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
  }
  report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $out/$check.rpt
  puts $summary [join [list $check [format %.1f $worst] [format %.1f $total] $violating $route] \t]
  puts [format "%-6s WNS %8.1f ps  TNS %10.1f ps  violating %5d  worst %s" $check $worst $total $violating $route]
  if {$worst < 0 || $violating > 0} {
    fault "$check: WNS $worst ps over $violating endpoints"
  }
}
close $summary

} message]} {
  fault $message
}

# VERDICT
if {[llength $faults]} {
  stop "FAIL ([llength $faults] faults)" 1
}
if {!$with_spef} {
  stop "DEVELOPMENT, timed without parasitics: not a sign-off result" 2
}
stop PASS 0
