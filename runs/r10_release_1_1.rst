=====================================================================
R18 to R20: release 1.0 from an empty folder, and the release 1.1 ECOs
=====================================================================

Release 1.1 changes the frame reference (plan, Frame reference; review
finding R3-2) by an ECO on release 1.0's routed databases. Release 1.0's
RTL and stage scripts stay as they are. The RTL and bench changes are
patches in ``eco/``, which make applies to a copy, and the two ECO levels
have their own sign-off configurations, ``btr_port_eco`` and
``btr_top_eco``, with the same limits and a ``[frozen]`` table each.

R18: release 1.0 from an empty build folder
===========================================

A fresh clone of commit ``b4aa463`` (release 1.0 with the ECO
configurations' locked limits added) ran ``make signoff`` from an empty
build folder. Wall time 3 h 11 m (11,465 s), exit 0. Both levels gave
SIGNOFF PASS (``btr_port`` 29 checks, ``btr_top`` 31 checks), and every
check of our own passed: layout targets, scan flush and four-state reset
at both levels, IR budget and flat timing. The figures equal release 1.0's
S9 and S12 (setup +11.1 ps and hold +5.2 ps at the partition, +14.0 ps and
+5.5 ps at the top, 31.27 mW and 140.87 mW), so the stages rebuild the
signed-off databases exactly. Release 1.0's only empty-folder run before
this one (release run 1 at ``a682823``) had failed the top.

R19: the partition's ECO
========================

The patched copy is synthesized with release 1.0's script. Synthesis is
not incremental, and the patched netlist has 548 fewer logic cells, almost
all of them in ``phase_estimator``, which the patch does not touch:
``burst_ctrl`` is elaborated first and creates 13 more objects, every later
internal name shifts, and ABC maps the same network in another order. The
ECO therefore takes only the registers whose next state changed.

``flow/eco_compare.tcl`` cuts both netlists at every flop, clock gate and
SRAM, matches the points by name and sweeps one miter with ABC
(``fraig``). An undecided SAT call fails the stage. It was seen to fail on
two broken copies of the patched netlist: one gate changed in
``phase_estimator`` (36 more registers reported) and an output inverter
made a buffer (the stage stops on ``sym_valid``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - points compared, differing
     - 7,400, 48
   * - registers changed
     - 48: ``u_control/frame_ref[15:0]``, ``u_control/start_ref[15:0]``,
       ``u_loop/reference[15:0]``
   * - registers added
     - 25: ``frame_ref_fraction[7:0]``, ``ref_running``,
       ``start_ref_fraction[7:0]``, ``reference_fraction[7:0]``
   * - gates copied from the patched netlist
     - 221
   * - cells added
     - 266 (221 gates, 25 scan flops, 20 hold buffers)
   * - cells removed
     - 101 dead gates of the old next-state logic
   * - cells resized, moved
     - 0, 0
   * - fillers taken out where new cells stand
     - 879 of 167,041
   * - nets rerouted
     - 355 with changed pins and 266 new (sign-off's ``frozen`` counts 495
       nets with changed wires)
   * - router violations, antennas
     - 0, 0
   * - scan chains
     - chain 6 from 322 to 327 flops, chain 7 from 322 to 342

``flow/eco_function.tcl`` starts from release 1.0's signed-off
``final.odb``. It copies the cones, sweeps the dead gates, places each new
cell at the mean place of its pins with every other cell locked, swaps the
new flops to scan flops and stitches each into the nearest chain of its
clock, and puts each on the clock leaf of its neighbours. Hold repair may
use new cells and new nets only, with one exception: eight flops on the
``flight_clk`` leaf of ``start_ref`` made that leaf 5 ps later at FF, which
took two old scan paths into ``start_ref`` to -0.78 ps in a first run, so
the D and SI nets of old registers on the six leaves that took new flops
may get hold buffers (3 were added). Only the changed and new nets are
routed again. At a fixed thread count the stage repeats byte for byte.

R20: the top's ECO and its two clock figures
============================================

Release 1.0's hand-off timing reports left two figures untraced: the
ring clock reached the partitions' ``clk_ring`` pins with up to 218 ps of
slew at SS, and the three ``clk_core`` SRAM clock pins arrived 167 ps
apart (380 ps at the report buffer, 545 and 547 ps at the allocation
lists). Both were traced on release 1.0's layout in sessions with the slow
corner loaded.

The ring clock is built by the stock tree builder with the core clock's
settings. Its six sinks (four partition pins and the ring's two clock
gates) stop the builder at one level, so two BUFx8 in the middle of the
band each drive one near pin, one far pin 110 um away and a clock gate::

    [INFO CTS-0028] Total number of sinks: 6.
    [INFO CTS-0101] Average sink wire length 140.77 um
    clknet_1_0_0_clk_ring: 3 sinks, wire 147.9 um, driver BUFx8, out slew 49.8
    clknet_1_0_0_clk_ring M2 114.7 M3 23.7 M4 9.0

Nets that drive block pins rather than buffers alone are routed on the
signal layers, so these ran on M2. Sign-off's clock slew check reads
register clock pins only, and the partition's Liberty view was
characterised with a BUFx2 at its pin, so only flat timing saw the slow
edge: release 1.0's worst flat hold, +2.2 ps at FF, is a ring path inside
``u_port0``. This is a fault. ``flow/eco_top.tcl`` puts a BUFx12 tap above
each pin; the outer two are fed through a repeater halfway and the inner
two from the net above their BUFx8, so that ``u_port1``'s ring scan input
keeps its 11 ps of hold at FF (two earlier tries gave -8.4 ps, all taps on
the root net, and +3.9 ps, inner taps below the BUFx8).

The report buffer's SRAM hung on a leaf of the clock gates' level,
because ``tree_leaves`` in ``flow/cts.tcl`` counts a clock gate's net as a
leaf and the balancing in ``flow/btr_top_clock.tcl`` counts only pins named
``CLK``. It arrived 110 ps before the mean of the core registers, and its
write data was the top's worst setup path (+14.0 ps, the 12 worst setup
endpoints of the top). This is a fault, fixed by one BUFx4 ahead of its
leaf (a second would leave its address hold about 11 ps at FF). The lists'
late read clocks are a useful skew, kept and stated in the integration
notes: their read address keeps +68 and +66 ps, against about 15 ps at the
mean.

Restoring a routed top also showed a release 1.0 matter: the router reads
the tapered pin segments of the 14 channel nets that release 1.0's ECO
widened at the rule's width and reports 28 M2 spacing markers on an
unchanged database, and on write-back it drops their taper. The first
release 1.1 build kept the router's wires, and sign-off failed routing on
two M2 spacing markers (``net4152`` beside ``port_disp_onu_id[24]`` and
``port_disp_start[67]``). The ECO now copies those nets' wires before
routing and puts them back, and stops the router after its second repair
pass.

.. list-table::
   :header-rows: 1

   * - Figure (flow sessions at SS unless named)
     - Release 1.0
     - Release 1.1
   * - slew at ``u_port0..3/clk_ring``
     - 217.7, 92.3, 97.6, 193.0 ps
     - 17.0, 17.6, 17.1, 16.9 ps
   * - ``clk_ring`` tree pins over 60 ps
     - 6
     - 0 (worst ``clk_ring_repeater3/A``, 58.8 ps)
   * - SRAM clocks: list 0, list 1, report buffer
     - 545.4, 546.9, 379.8 ps
     - 545.4, 546.9, 406.8 ps
   * - worst setup, func
     - +14.0 ps (report buffer write data)
     - +33.7 ps
   * - worst ring-clock hold at a partition, FF
     - +11.1 ps (``scan_in[31]`` to ``u_port1``)
     - +21.0 ps
   * - cells added, removed, moved
     -
     - 7, 0, 0 (11 nets rerouted)

These figures were taken by the trace sessions on a build with release
1.0's partition views. The sign-off figures of the final build follow.

Not changed and not checked by sign-off: ``clk_core`` tree pins over 60 ps
at SS at the top's own trunk (``clk_core_strip0..3/A`` 145 to 165 ps,
``clk_core_west/A`` 129.5 ps, four delay buffers 82 to 90 ps).

Sign-off of release 1.1
=======================

``make signoff`` of commit ``6d143e5`` ran on R18's build folder, so
release 1.0's stages were not rebuilt and the ECO stages were built from
release 1.0's databases of that folder. Release 1.0's configurations gave
SIGNOFF PASS again. The partition's ECO configuration failed only
``record``, since ``runs/signoff.csv`` had no row for it yet, and the top's
failed ``routing``::

    FAIL  routing      5 of 6 items passed, 973 s
            fail rules/Metal_Spacing/M2: 2 in .../routing/violations.txt: net4152 and
            port_disp_onu_id[24] at 295.461 146.740 um, net4152 and port_disp_start[67] at ...

The top's ECO was fixed (R20, commit ``d0e44b9``) and rebuilt on the same
folder (``make top-eco handoff-top-eco``), which reran only the top's ECO
stages. The partition's and the top's configurations were then run with
``--record``.

.. list-table::
   :header-rows: 1

   * - Check
     - ``btr_port_eco`` (S13)
     - ``btr_top_eco`` (S14)
   * - ``signoff run --record``
     - SIGNOFF PASS, 30 checks
     - 30 checks pass, ``levels`` fails: it read the partition's verdict of
       the run before the record, which had failed ``record``
   * - ``signoff run --release``
     - SIGNOFF PASS, 31 checks
     - not run
   * - setup (SS), hold (FF)
     - +12.8 ps, +5.2 ps
     - +33.7 ps (``u_mac_reset_core/reset_reg`` to the report buffer's
       pointer gate), +5.5 ps
   * - port-register skew, SS
     - 23.7 ps
     - 40.9 ps (limit 47.05)
   * - clock-pin slew, TT
     - 27.0 ps
     - 42.7 ps
   * - static IR drop, VDD and VSS
     - 4.33 mV, 4.18 mV
     - 9.33 mV, 9.08 mV
   * - power at TT
     - 31.37 mW
     - 141.29 mW
   * - ``frozen``
     - 266 added, 101 removed, 0 resized, 0 moved, 497 nets rerouted
     - 7 added, 0 removed, 0 resized, 0 moved, 11 nets rerouted
   * - coverage, mutants
     - 97.5% and 95.1%; 27 of 30 and 17 of 20
     - 98.3% and 96.6%; 100% and 90%
   * - DRC
     - 0 markers (258 rules)
     - 0 markers (258 rules)

Checks of our own on the ECO levels: layout targets (partition
utilization 56.47%, SLVT 6.54% at the partition and 6.06% at all levels,
channels), scan flush (12 of 12 chains at the partition, 56 of 56 at the
top), four-state reset at both levels, and the IR budget (17.08 mV VDD and
16.57 mV VSS at 1.25 times the power, limit 21 mV) pass. Flat timing across the ECO levels passes: setup +15.4 ps at SS
(``u_port0/u_registers/lock_line[0]_reg`` to ``u_port0/u_loop/end_locked_reg``)
and hold +4.6 ps at FF (``scan_in[18]`` into ``u_port0``), against +14.0 and
+2.2 ps at release 1.0. It read the partition's sign-off folder while the
partition's configuration was being run once more into that folder (for
the top's ``levels`` check). Its SPEF had already been read, and the
netlist that the rerun writes is the same.

The layout of the partition after its ECO:

.. image:: images/btr_port_eco_route.png
   :width: 300

The partition's configuration was then run once more into its own
sign-off folder (SIGNOFF PASS, 31 checks, record within 2%), and
``signoff run signoff/btr_top_eco.toml --only levels`` passes (``levels``
1 of 1). A full run of the top after that was not made.

What was not done: ``make signoff`` from an empty build folder on the
release commit, ``signoff run --release`` of the top, and a run of the
partition's failing case of review finding R4-4 in the bench's set of
runs, which the limits cap at 12.
