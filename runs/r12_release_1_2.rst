==================================================
R22 and R23: the release 1.2 ECOs, S17 and S18
==================================================

Release 1.2 closes review finding R4-4: a ring frame sent in the first
ring cycle after ``rst_ring_n`` rises was lost when the pin rose in the
first half of a ring cycle, because the node took the command word at the
edge that first saw the released reset. The ring domain's synchronizer at
each level now takes its second stage at the falling edge of
``clk_ring`` (``reset_sync_falling``), so every node works from the
second rising edge after the first stage takes the pin, and the frame is
taken from either half of a cycle (plan, Ring reset release). The change
is ``eco2/rtl.patch``, applied after release 1.1's patches to a copy, and
the ECO is one scripted stage at each level (``flow/eco2.tcl``) on release
1.1's routed databases. The same stage adds the spare cells
(``flow/eco2_spares.tcl``) and, at the top, the core-clock trunk fix
(``flow/eco2_top_clock.tcl``).

The bench found the fault first: with frame 0 of ``resets_mid`` at MAC
edge 456, release 1.1's RTL fails with the line below, and release 1.2's
passes. Release 1.2's bench adds 28 ring reset events to ``reset_min
+cross=ring`` (the pin rising 0.5, 2.5 and 4.5 ns or 7.5 ns after a rising
edge, a read of each node at the first falling edge after it or one or two
edges earlier, alone and with ``rst_core_n``)::

    ERROR at 10296.000 ns: ring frame sent in the first ring cycle after the ring reset was lost
    ring read of node 0 sent at the first falling edge after rst_ring_n rose in the first half was lost

R22: the partition's ECO
========================

The patched copy is synthesized with release 1.0's script: 38,207 cells,
one more than release 1.1 (38,206). Yosys maps the falling-edge register
to the rising-edge flop behind an inverter on its clock, since the flow
bars the kit's falling-edge flops from mapping. ``flow/eco2_compare.tcl``
cuts release 1.1's and 1.2's netlists at every register and sweeps one
miter with ABC, and ``scripts/eco_edges.py`` accepts only a register whose
clock point differs because its clock is the inversion of the old one. It
was seen to fail on release 1.1's miter (``u_control/start_ref[9]_reg.D
differs, and only a register's clock edge may``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - points compared, differing
     - 7,450, 1
     - 4,848, 1
   * - register whose clock edge changed
     - ``u_ring_reset/reset_reg``
     - ``u_ring_reset/reset_reg``
   * - next state changed, registers added or removed
     - none
     - none

``flow/eco2.tcl`` starts from release 1.1's signed-off ``final.odb``. It
swaps ``u_ring_reset/reset_reg`` from ``SDFHx1_ASAP7_75t_L`` to
``SDFLx1_ASAP7_75t_L`` in place, same footprint, so no cell joins the
clock tree; the two cells' D and CLK pins lie in other places, so every
net on the flop is routed again. It places the spare clusters with every
other cell locked, puts the fillers back where no new cell stands, and
routes only the nets that it changed or made.

.. list-table::
   :header-rows: 1

   * - Figure (ECO report)
     - Partition
   * - cells added
     - 211 spares in 15 clusters (24.86 um2)
   * - cells removed, moved
     - 0, 0
   * - cells swapped
     - 1 (``u_ring_reset/reset_reg``)
   * - fillers taken out where new cells stand
     - 923 of 166,338
   * - nets routed again or new
     - 35 (5 on the swapped flop, 30 tie nets)
   * - router markers, antennas
     - 0, 0
   * - scan chains
     - unchanged order; chain 11 (``clk_ring``, 82 flops) holds the one
       falling-edge flop

Sign-off's ``frozen`` check counts the spare flops as added sinks of the
clock tree (31 in the first run, which had no exception), though their
clock pins are tied low, so the configuration lists ``spare_*`` with that
reason. Its figures: 196 cells added (it leaves out the 15 unloaded
tie-high cells), 0 removed, 1 resized, 0 moved, 60 nets rerouted.

Checks of our own on R22:

- Scan flush: 12 of 12 chains pass; chain 11 shifts through 81 flops,
  one fewer than it holds, as the chain table's ``falling`` column gives.
  The check was seen to fail on two bad tables: ``falling`` 0 on chain 11
  (``final.v holds 1 falling-edge scan flops and its table lists 0``) and
  the falling-edge flop counted on chain 10 instead (``chain 10 FAIL
  shifts through 322 flops``, ``chain 11 FAIL shifts through 81 flops``).
- Layout targets: utilization 56.69% (release 1.1: 56.47%), SLVT share
  6.51% (2,900 of 44,537 cells).

S17: ``signoff run signoff/btr_port_eco2.toml --record`` on R22: SIGNOFF
PASS, 29 checks, recorded in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (S13)
     - Release 1.2 (S17)
   * - setup, hold
     - +12.8 ps SS, +5.2 ps FF
     - +12.8 ps SS, +5.2 ps FF
   * - power (steady workload, TT)
     - 31.37 mW
     - 31.37 mW
   * - IR drop
     - 4.33 mV
     - 4.33 mV (0.62%)
   * - lines, branches
     - 97.54%, 95.10%
     - 97.55%, 95.10%
   * - mutants, control mutants
     - 90%, 85%
     - 90%, 85%
   * - throughput, lowest port
     - 11.709
     - 11.709

R23: the top's ECO and its core-clock trunk
===========================================

The same stage runs at the top on release 1.1's signed-off top, with the
partition's release 1.2 views. Besides the flop swap and 24 spare clusters
(337 cells) it fixes the top's own ``clk_core`` trunk. Release 1.1 left
five tree pins far over the 60 ps that the registers' clock pins are held
to, which sign-off does not judge because they are not sinks. Each was
traced at SS on release 1.1's layout and SPEF:

.. list-table::
   :header-rows: 1

   * - Pin
     - Slew at SS, 1.1
     - Cause
     - Slew at SS, 1.2
   * - ``clk_core_strip0/A`` to ``strip3/A``
     - 165.3, 146.8, 161.2, 145.6 ps
     - the last BUFx4 of each strip branch's delay chain drove about
       230 um (23.5 to 25.4 fF) down a channel beside its partition, which
       blocks M1 to M6 and has no rows
     - 23.5 to 34.7 ps
   * - ``clk_core_west/A``
     - 129.5 ps
     - the tree builder's repair put one BUFx12f at the junction under
       ``clk_core_root`` to drive the whole 123.6 um west arm
       (28.1 fF, 17.6 of it coupling)
     - 44.3 ps

Each strip branch now runs through a head buffer at the top of the gap
east of its partition and a foot buffer in the strip, each strip in a gap
of its own (two feeds in one channel coupled 16 fF into each other and read
149 ps in a trial), with a wide and spaced M5 rule between them, and the
chain's last buffer is a BUFx8. The west arm gets a repeater halfway. The
"1.2" slews and the figures below come from a trace session on a scratch
detailed route of the fix, extracted with the flow's rules; every
``clk_core`` tree pin reads 53 ps or less at SS there.

.. list-table::
   :header-rows: 1

   * - Figure (trace session)
     - SS, 1.1
     - SS, 1.2
     - FF, 1.1
     - FF, 1.2
   * - register arrival spread
     - 81.5 ps
     - 70.1 ps
     - 62.4 ps
     - 54.7 ps
   * - port-register skew (limit 47.05 ps)
     - 40.9 ps
     - 37.6 ps
     - 32.7 ps
     - 27.0 ps
   * - worst setup, worst hold
     - +33.7, +21.1 ps
     - +37.6, +21.1 ps
     - +272.0, +5.5 ps
     - +272.0, +5.5 ps

At the top the router reads the 28 markers on release 1.0's widened
channel nets at the start, which no pass clears, so the stage copies those
nets' wires before routing and puts them back afterwards, as release
1.1's did. With three passes, 40 markers stayed on spare cells in the band
and on the strip feeds (13 nets of the ECO), so the router now stops after
twelve. The first full route ended with 15 markers, none on a net of the
ECO, but sign-off found one M2 spacing fault::

    fail rules/Metal_Spacing/M2: 1 in .../routing/violations.txt: clk_core_delay59_net and net2306 at 90.567 146.444 um

The router had put 47 um of ``clk_core_delay59_net`` on M2 along the row
above ``u_port0``, 36 nm from the centre of the wide, tapered M2 segment of
the channel net ``net2306``, which the router reads at the default width.
Two tries on scratch copies did not help: keeping the router's own wires
for the channel nets opened two of them (``net4155``, ``net4156``) and
left four M3 minimum-area faults, and a second short route after putting
the wires back left the same fault. The chain ends and the feet now carry
three times the M2 and M3 spacing (rule ``clock_feed``).

.. list-table::
   :header-rows: 1

   * - Figure (ECO report)
     - Top
   * - cells added
     - 346: 337 spares in 24 clusters (39.56 um2) and 9 trunk buffers
   * - cells swapped or resized
     - 5: ``u_ring_reset/reset_reg`` and the four chain ends (BUFx4 to BUFx8)
   * - cells moved, removed
     - 3 (resized chain ends, up to 1.4 um), 0
   * - fillers taken out where new or resized cells stand
     - 1,502 of 593,842
   * - nets routed again or new
     - 71
   * - router markers
     - 19, none on a net of the ECO (the channel nets' tapers)
   * - scan chains
     - unchanged order; chain 7 (``clk_ring``, 99 flops) holds the falling-edge flop

S18: ``signoff run signoff/btr_top_eco2.toml --record`` on R23: SIGNOFF
PASS, 31 checks, recorded. ``frozen`` lists ``spare_*`` and the thirteen
trunk cells that the fix added or changed, each with its reason, and no
partition: it names 0 changes at ``u_port0`` to ``u_port3``, so release
1.2 has no ``u_port*`` exception (release 1.1's exempted the partitions
whole). Its figures: 322 cells added (it leaves out the 24 unloaded
tie-high cells), 0 removed, 5 resized, 3 moved, 95 nets rerouted.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (S14)
     - Release 1.2 (S18)
   * - setup, hold
     - +33.7 ps SS, +5.5 ps FF
     - +37.6 ps SS, +5.5 ps FF
   * - port-register skew, SS, TT, FF
     - 40.9, 36.2, 32.7 ps
     - 38.4, 31.8, 27.3 ps
   * - clock-pin slew (TT), data-pin slew (SS)
     - 42.7 ps, 0.270 ns
     - 42.7 ps, 0.270 ns
   * - IR drop VDD, VSS
     - 9.33, 9.08 mV
     - 9.33, 9.08 mV
   * - power (steady workload, TT)
     - 141.29 mW
     - 141.37 mW
   * - lines, branches, mutants, control mutants
     - 98.3%, 96.6%, 100%, 95%
     - 98.3%, 96.6%, 100%, 95%
   * - DRC, routing faults
     - 0, 0
     - 0, 0

The first sign-off of R23, before the spacing rule of the chain ends, gave
30 passing checks and failed ``routing`` on the fault above.

Checks of our own on S17 and S18:

- Scan flush at the top: 56 of 56 chains pass, with chain 7 and each
  partition's chain 11 shifting one flop fewer than they hold. A first
  table of the top's chains had no clock for chain 0, because the trunk
  fix puts the strip registers beyond the 16 levels that ``flop_domain``
  walks, and the flush failed on it (``no clock port for domain``). The
  stage now takes each chain's clock before the ECO.
- Layout targets: all 8 pass at the top (channels 9.792 um with no cell,
  SLVT 0.71% of the top's cells and 6.02% of all levels).
- Four-state reset on the release 1.2 RTL: no control output unknown at
  either level.
- IR budget: 17.08 mV VDD and 16.57 mV VSS at 1.25 times the power,
  against 21 mV.
- Flat timing: PASS in both modes, setup +15.4 ps at SS and hold +5.2 ps at
  FF (inside ``u_port2``; the cross-level path of release 1.1 no longer
  binds), 0 drivers unannotated. A first run failed, since check_setup listed
  the 173 tied-low clock pins of the spare flops (49 at the top, 31 in each
  partition) as unclocked. The check now leaves out unclocked pins of
  cells named ``spare_*`` alone, and fails on any other, as a report with
  one ordinary register among the spares showed.

A rerun of the partition's ECO stage with the final script gave the same
DEF as R22.

Trial of ``make signoff`` (T1)
==============================

``make signoff`` ran on a fresh clone of commit ``fe7c7d7`` from an empty
build folder, with an empty environment (no HOME, no pyenv, the system
Python 3.13), as a new user would run it. It was a trial, not the release
run: that commit lacks the chain ends' spacing rule, the flat-timing change
and S18's record, so its top could not have passed. It was stopped at its top's release 1.2 ECO, 2 h 45 m in.

- Release 1.0 at both levels, release 1.1's partition and release 1.2's
  partition came out byte for byte like the development build (R21's
  folder for the earlier releases): synthesized netlists, scan tables,
  SRAM views, bump sources, the miter's edge table, ``final.def``,
  ``final.v``, ``final.spef`` but for its date line, the Liberty and LEF
  views, and the spare table.
- ``signoff run signoff/btr_port_eco2.toml`` gave SIGNOFF PASS with 30
  checks, ``record`` among them (23 of 23 figures within 2% of S17), and
  the partition's checks of our own passed (layout targets, scan flush,
  four-state reset at both levels).

- Release 1.1's top came out byte for byte like R21's as well
  (``final.def``, ``final.v``, ``final.spef`` but for its date line), so a
  third build here, in another clone and environment, repeats both earlier
  releases at every level that it reached.


Two builds of release 1.1
=========================

A build of release 1.1's commit on another machine read flat hold
+4.3 ps at FF (``scan_in[18]`` into
``u_port0/u_control/pend_values[28]_reg/SI``), where R21 read +4.6 ps.
On this machine we compared two builds of release 1.1 from empty folders,
each from its own clone (R21, and an earlier one of 11,465 s). Every
output of every stage is the same byte for byte: the synthesized
netlists, scan tables, SRAM views, bump sources, the ECOs' cell and change
tables, the Liberty and LEF views, and ``final.def``, ``final.v`` and
``final.spef`` (but for the SPEF's date line) at all four levels, as well
as the parasitics that sign-off extracts itself. Only the ``.odb`` files
differ in their bytes, and the DEF written from each is the same. Flat
timing reads +4.6 ps on both. Run again on R21's build, it repeats
+4.6 ps with the system Python 3.13 in an empty environment (no HOME, no
pyenv) and with OpenSTA on one thread instead of four. A third build,
of release 1.2's commit in another clone with an empty environment and the
system Python, gives the same partition netlist, scan table, SRAM views
and routed extraction as R21.

Two more probes on R21's build looked for a dependence on the processor.
With the C library's AVX2 and FMA variants masked
(``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA``), as on a processor
without them, flat timing read +4.6 ps again, and the partition's global
placement, run again from R21's ``3_pdn.odb`` at its eight threads, wrote
the same DEF and scan table. With the process held to four of the
fifteen cores (``taskset -c 0-3``), flat timing read +4.6 ps as well.
Sign-off's own extraction, whose SPEF flat timing reads, runs on one
thread.

So no stage output differs between builds here, and the first stage that
differs on the other machine was not found: its build is not on this
machine. Flat timing is the only figure that the standalone ``sta``
binary computes (the flow and sign-off use OpenROAD's), so a different
binary or processor there is the likeliest cause, but this is not shown.
The README quotes flat timing as measured here, where ``make signoff``
repeats it.
