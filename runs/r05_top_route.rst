================================
R8 and R9: top clock tree and routing
================================

The top was placed again (R6's flow) on the routed partition's views from
R7: its LEF, which now blocks M1 to M6 over the partitions, and one
Liberty view for each corner, each written in a session with only that
corner loaded. Placement read WNS +49.7 ps and hold -18.9 ps before any
hold repair, with no overflow.

R8: hold repair ran out of buffers
==================================

The top's tree was built like the partition's: the five SRAM clock pins
taken off before the tree and hung on the nearest register leaf after it,
and the partitions' clock pins left on the tree as macro sinks, balanced
by the insertion delay that their views give. Hold repair then stopped::

    [INFO RSZ-0046] Found 1322 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -101.353 | -54149.277 | u_dispatcher/g_port[0].position[3]_reg/SI
        final |       0 |    4841 |            0 |    +0.6% | -19.861 | -2871.876 | u_reports/u_sram/u_macro/wd_in[11]
    [ERROR RSZ-0060] Max buffer count reached.

Most of the misses are scan paths between neighbouring flops of one
chain, which the flow times with ``scan_en`` free, and the writes into the
report SRAM. The top's 1,138 ungated registers span the whole 400 um band,
and its gated branches and the partitions' pins are balanced against each
other only coarsely, so neighbouring flops can sit on branches 100 ps
apart. The repair's buffer cap (30% of the instances) was raised to 60%
for R9, which keeps the tree as it is. A tree whose leaves follow the scan
order, or chains stitched by clock branch as well as by location, would
need far fewer buffers, and is left for the next pass.

R9: tree, routing and GDS of the top
====================================

With the cap at 60%, hold repair after the tree closed at the flow's
margin::

    [INFO RSZ-0046] Found 1322 endpoints with hold violations.
        final |       0 |    5470 |            0 |    +0.7% |   4.013 |   0.000 | adc_word[609]_reg/D
    worst slack max 15.20

The flow's report of the tree (``reports/cts.txt``, slow corner) shows
why so many buffers were needed::

    clk_core  190.88  538.86 latency   347.98 skew
    clk_mac   161.10  218.93 latency    57.83 skew
    clk_ring  163.59  331.75 latency   168.16 skew

The partition's view gives its ``clk_core`` pin an insertion delay of
253 ps at the slow corner (164 ps at the fast one), and the top's own
registers spread from 191 to 539 ps around it. Global routing had no
overflow on any layer (5.9% used). On routed parasitics hold fell to
-115 ps again, at the ADC input registers, whose inputs are budgeted
against the mean clock arrival, and 3,372 more hold buffers closed it::

    Total          4389227        256977            5.85%             0 /  0 /  0
    worst slack max 3.52
    worst slack min 3.22

The top now carries 8,842 hold buffers against about 13,000 cells of
logic. The spread of its tree is the first thing to fix in the next pass.

Detailed routing converged to 0 violations, and extraction in the finish
stage read WNS +52.8 ps and hold -8.3 ps (TNS -48.7 ps) in the flow's
session, where ``scan_en`` is free. Sign-off on that layout (S3) found the
same hold miss, 10 of 5,832 endpoints at FF, and 18 data pins over the
0.32 ns slew limit at SS behind long-wire buffers (``wire2635/A`` at
0.446 ns), besides the misses that an ECO can't mend (below).

R10: hold and slew ECO on the routed top
========================================

``flow/eco.tcl`` repairs slew and hold on the routed database: it locks
every placed cell, runs ``repair_design`` and ``repair_timing -hold``
inside an incremental global route, legalizes only the new cells and
routes the changed nets.

The first attempt extracted the parasitics in the ECO session and then
routed::

    Completing 20% with 202880 violations.
    Completing 90% with 516721 violations.

Extraction drops the router's patches, so the detailed router found every
patched place in violation. It was stopped; the ECO now reads the SPEF that
the finish stage wrote for the same routing. The second attempt::

    [INFO RSZ-0034] Found 17 slew violations.
    [INFO RSZ-0038] Inserted 2 buffers in 8 nets.
    [INFO RSZ-0046] Found 78 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 83 hold buffers.
    [INFO DRT-0199]   Number of violations = 0.
    worst slack max 20.28
    worst slack min 1.75

.. list-table::
   :header-rows: 1

   * - Figure (flow session, extracted)
     - R9 routed
     - R10 after the ECO
   * - WNS, slow
     - +52.8 ps
     - +20.3 ps
   * - Hold
     - -8.3 ps
     - +1.8 ps
   * - DRC markers
     - 0
     - 0
   * - Design area, top core
     - 
     - 56,524 um2 (70%)

The ECO stage runs by ``make`` between detailed routing and the finish
stage of the top (``9_eco.odb``). R10 read the SPEF that the finish stage
had written for R9's routing; ``make`` now extracts the same routing in a
session of its own (``flow/extract.tcl``, ``8_extract.spef``). That stage
was run once on R9's database (35 s, 23,521 nets), but the ECO has not
been run again through it.

Misses the ECO can't mend
=========================

S3 also found the port-register skew at every corner (70 to 79 ps against
47 ps, 179 of 944 port registers at SS, ``adc_word`` registers the worst),
which follows from the tree's spread above, one clock pin at 65.1 ps
against 60 ps (``u_mac_reset/stage1_reg/CLK``) and the top's static drop::

    fail drop/VDD: 3.4873 % (at most 1.6), 24.4 mV at u_port1 (154.314, 82.823)
    fail drop/VSS: 2.5749 % (at most 1.6), 18 mV at u_port1 (151.479, 82.62)

The drop is worst at the partitions' supply pins, where each partition's
current leaves the top's grid (``images/btr_top_ir_vdd.png``,
``images/btr_top_ir_vss.png``, blue at no drop to red at the worst, the
partitions' own pins the red points). Fed only at the bump sites, the
current of four partitions crosses the M7 to M9 straps and the vias down
to their M6 pins, so the grid over the partitions needs more M7 and M8
straps and more vias to the partition pins.

The routed picture (``images/btr_top_route.png``) shows a grey area in two
of the channels. ``scripts/check_targets.py`` finds no instance in any
channel and channels of 9.792 um, so these are drawn objects other than
cells; what they are was not read.

S4: sign-off of the top after the ECO
=====================================

``signoff run signoff/btr_top.toml --record`` on R10, with the crossing
entries of the top in place::

    PASS  slack        36 of 36 items passed
    FAIL  electrical   fail slew/func/SS: 9 pins over; worst wire2635/A 0.5872 ns (at most 0.32)
    FAIL  clocks       fail port_skew/func/SS/clk_core: 0.070497 ns (at most 0.04705), 179 of 944 port registers over
    FAIL  ir           fail drop/VDD: 3.4873 % (at most 1.6), 24.4 mV at u_port1
    PASS  drc          3 of 3 items passed, 2290 s
    OPEN  levels       btr_port: build/signoff/btr_port/report.json says OPEN
    SIGNOFF FAIL btr_top (not signed off): 26 passed; failed: ir, clocks, electrical; open: levels

The run read ``signoff/pending`` before the top's rows were added, so it
reports FAIL where the listed misses now give OPEN. The ECO cleared the
hold misses (setup +19.4 ps at SS, hold +1.7 ps at FF, on the partition's
views) and halved the slew misses, but the long-wire buffer ``wire2635``
got worse (0.587 ns) after its net was rerouted. Power at TT in the steady
window is 145.9 mW for the top and its four partitions. Crossings,
gate-level runs, equivalence, LVS, DRC (sampled windows) and routing pass.

Flat timing across the levels was then run on the sign-off netlists and
SPEF of S3 and S4 (``scripts/flat_timing.py``, about 3 minutes a session).
It fails as not valid: 175,155 drivers stay unannotated, because the SPEF
names of the flat layouts, which hold slashes, did not match the netlist's
escaped names, also after the slashes in a copy of the SPEF were escaped.
With those nets unannotated it read setup met at both corners, hold
-29.5 ps at FF into the report SRAM's write data and -9.8 ps at SS from
``scan_in[5]``; these figures are not sign-off figures.
