yosys -import

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# LIBRARIES
# Gates are read with their functions and flattened into the netlist. Flops, clock gates and SRAMs stay
# black boxes, so that every register is cut into its own inputs and outputs and is matched by name.
set logic_libs {}
set box_libs {}
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend logic_libs $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_$date.lib.gz
  }
  lappend box_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeregfile_32x46 fakeram7_256x32 fakeregfile_128x64} {
  lappend box_libs $lib_dir/$macro.lib
}
set box_cells {t:DFF* t:SDF* t:ICG* t:DHL* t:DLL* t:fake*}

proc port_names {module} {
  set names {}
  foreach item [tee -q -s result.string select -list $module/i:* $module/o:*] {
    lappend names [string range $item [string length $module/] end]
  }
  return [lsort $names]
}

proc output_names {module} {
  set names {}
  foreach item [tee -q -s result.string select -list $module/o:*] {
    lappend names [string range $item [string length $module/] end]
  }
  return [lsort $names]
}

# FLAT NETLISTS
# Every cell stays a black box, for the cone copy, which works on single instances and nets.
set out $::env(OUT)
foreach {name netlist} [list gold $::env(GOLD) gate $::env(GATE)] {
  design -reset
  foreach lib [concat $box_libs $logic_libs] {
    read_liberty -lib -ignore_miss_dir $lib
  }
  read_verilog $netlist
  hierarchy -check -top btr_port
  flatten -noscopeinfo -separator /
  write_verilog -noattr $out/eco_${name}_flat.v
}

# CUT NETLISTS
# A flop's D and CLK become outputs of the cut netlist and its QN an input, each named INSTANCE.PIN.
foreach {name netlist} [list gold $::env(GOLD) gate $::env(GATE)] {
  design -reset
  foreach lib $box_libs {
    read_liberty -lib -ignore_miss_dir $lib
  }
  foreach lib $logic_libs {
    read_liberty -ignore_miss_func $lib
  }
  read_verilog $netlist
  hierarchy -check -top btr_port
  flatten -wb -noscopeinfo -separator /
  expose -evert {*}$box_cells
  opt_clean
  yosys rename -hide w:* i:* %d o:* %d
  yosys rename btr_port $name
  design -stash $name
}

design -reset
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
set gold_ports [port_names gold]
set gate_ports [port_names gate]
set gold_outputs [output_names gold]
set gate_outputs [output_names gate]

# PORT MATCHING
# An output of one side alone belongs to an added or removed register and is left out of the miter. An input
# of one side alone is added to the other, where nothing reads it.
set file [open $out/eco_unmatched.txt w]
foreach port $gold_ports {
  if {[lsearch -exact -sorted $gate_ports $port] < 0} {
    puts $file "only_gold\t$port"
    if {[lsearch -exact -sorted $gold_outputs $port] >= 0} {
      delete -port gold/w:[string map {[ \\[ ] \\]} $port]
    } else {
      add -input $port 1 gate
    }
  }
}
foreach port $gate_ports {
  if {[lsearch -exact -sorted $gold_ports $port] < 0} {
    puts $file "only_gate\t$port"
    if {[lsearch -exact -sorted $gate_outputs $port] >= 0} {
      delete -port gate/w:[string map {[ \\[ ] \\]} $port]
    } else {
      add -input $port 1 gold
    }
  }
}
close $file

# MITER
# Each compared point gets its own output (cmp_POINT, high while both sides agree), so that ABC can prove
# every point apart.
miter -equiv -make_outcmp -flatten gold gate miter
hierarchy -top miter
techmap
opt_clean
write_blif $out/eco_miter.blif
