==================================================================
R27 and S27 to S30: the falling-edge ring reset flop off scan_en
==================================================================

With shift mode timing ``scan_en`` (`r14_scan_enable`_), release 1.2 missed
setup at the second stage of the ring domain's reset synchronizer at each
level, a falling-edge scan flop (``SDFLx1``) whose SE pin takes
``scan_en`` half a period after the rising edge from which the budget
counts. No tree can meet that, so the flop is taken off ``scan_en``.

Change
======

A metal-only stage, ``flow/eco2_scan.tcl``, runs at each level on release
1.2's routed ECO database and writes the level's ``9_eco.odb``, which the
finish and every view read. Release 1.2's edge ECO now writes its
database to ``edge/`` and is otherwise unchanged. Its tables and report
are the same as R25's at both levels, and at the partition so is its
database, byte for byte.

The stage finds the level's one falling-edge flop and its first stage by
query, and then:

- takes the chain's input into the first stage's SI, so that the first
  stage comes first
- feeds the second stage's SI from its own D net, the first stage's output
  through the synchronizer's inverter
- ties the second stage's SE high from the nearest spare ``TIEHIx1`` whose
  output is free, under a net of its own
- moves the chain's next load (the next flop's SI in the partition, the
  hold buffer ``u_ring/hold3936`` at the top) from the first stage's QN to
  the ring reset net, the inverse of the second stage's QN, which keeps the
  inversion count

The second stage then takes the first stage's bit in either mode, as its D
pin did in functional mode. Every touched net is routed again in place,
with every other wire kept, and at the top the widened channel nets are
kept and put back as in release 1.2's ECO. The stage stops if a cell is
added, moved or removed, if a router marker lies on one of its nets, on
an antenna violation, or if any chain differs from the old order with the
two stages swapped. The chain tracing is shared with release 1.2's ECO
(``flow/eco_chains.tcl``) and now passes inverters as well as buffers. The
spare table of each level leaves out the tie that was used.

R27 is the build: ``make port-eco2`` and ``make top-eco2`` at commit
``a54450c`` on R25's build folder, which reran release 1.2's edge ECO,
the restitch, the finish, the views, GDS and reports of both levels.

.. list-table:: The restitch (``reports/eco2_scan.txt``)
   :header-rows: 1

   * - Figure
     - ``btr_port``
     - ``btr_top``
   * - tie
     - ``spare_c13_tiehi_0``, 10.0 um away
     - ``spare_c03_tiehi_0``, 12.6 um away
   * - cells added, moved, swapped or removed
     - 0
     - 0
   * - old nets whose pins changed
     - 6
     - 6
   * - nets routed again or new
     - 7
     - 7
   * - router markers, on the stage's nets
     - 0, 0
     - 20, 0
   * - antenna violations
     - 0
     - 0

At the top the router reads 20 markers after the restitch where it read
19 after release 1.2's ECO, all of them spacing to VDD on M2 at release
1.0's widened channel nets, whose wires the stage keeps and puts back. The
added one lies on ``net2344`` at (295.6, 146.6) um::

    violation type: Metal Spacing
    	srcs: net:VDD net:net2344
    	bbox = (295.6180, 146.6190) - (295.6550, 146.6460) on Layer M2

The sign-off DRC of the top's GDS judges the layout itself.

Results
=======

Partition sign-off (S27, the whole of ``signoff run``) passed every check
but two: ``slack``, because the three pending rows of the miss no longer
had anything to hold, and ``record``, whose setup slack and excepted
endpoints had moved::

    FAIL  slack        36 of 39 items passed, 298 s
            fail pending/setup/shift/SS: nothing fails under the pending row btr_port_eco2:slack:setup/shift/SS: remove the row
    FAIL  record       21 of 23 items passed, 0 s
            fail excepted_endpoints: 7704, recorded as 7706 (within 0.02)
            fail setup_slack_ns: 0.012814, recorded as -0.61247 (within 0.0188)
    SIGNOFF FAIL btr_port_eco2 (not signed off): 28 passed; failed: slack, record; not applicable: antenna, rebuilt, levels, faults

With the rows taken out, S28 (``--only slack,exceptions,constrained,record
--record``) passed and recorded the new figures. The frozen check passes
with the spare tie under ``spare_*``.

At the top, S29 (``--only slack,exceptions,constrained,record --record``
with the rows cleared) passed every timing item, and the new figures were
recorded: setup +37.6 ps, hold +5.5 ps, 9,400 excepted endpoints against
9,402.

R28 is ``make signoff`` at commit ``76b4a0c``, which clears the rows and
records the figures, run on R27's build folder. It found every stage up to
date and ran the sign-off of both release 1.2 levels and every check of
our own, in 47 m 38 s with exit 0::

    SIGNOFF PASS btr_port_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS btr_top_eco2: 32 passed; not applicable: antenna, faults
    signoff_port_eco2      pass
    scan_enable_port_eco2  pass
    targets_port_eco2      pass
    scan_flush_port_eco2   pass
    reset_x_port_eco2      pass
    reset_x_top_eco2       pass
    signoff_top_eco2       pass
    scan_enable_top_eco2   pass
    targets_top_eco2       pass
    ir_budget_eco2         pass
    flat_timing_eco2       pass
    scan_flush_top_eco2    pass

We call its two sign-off runs S30 (partition) and S31 (top). Flat timing
across the levels now passes in shift mode too::

    mode  corner  setup WNS           TNS   viol  hold WNS           TNS   viol  unannotated  unloaded  time s  verdict
    func  SS           15.4           0.0      0      21.1           0.0      0         0/10      1656     167  PASS
    func  FF          266.0           0.0      0       5.2           0.0      0         0/10      1656     174  PASS
    shift SS         3495.5           0.0      0      21.1           0.0      0         0/10      1656     169  PASS
    shift FF         4055.1           0.0      0       5.2           0.0      0         0/10      1656     166  PASS

``signoff run --release`` on both levels of R27, each with its own output
folder, gives SIGNOFF PASS: S32 for the partition (30 checks) and S33 for
the top (32 checks). The frozen check against release 1.1 counts 197 cells added and
63 nets rerouted in the partition, where S21 counted 196 and 60, and 323
and 103 at the top, where S22 counted 322 and 95. The figures that
``record`` compares equal S21's and S22's in ``runs/signoff.csv`` but the
setup slack and the timed and excepted endpoints, which S28 and S29
recorded anew, and the partition's wire length reads 142,549 um against
142,551 um.

No build from an empty folder was made at this commit.

.. list-table:: Paths from ``scan_en`` in shift mode, ``scripts/scan_enable.py``
   :header-rows: 1

   * - Level
     - Sinks
     - Setup WNS, SS
     - Setup WNS, FF
     - Hold WNS, SS
     - Hold WNS, FF
   * - ``btr_port_eco2``, R25
     - 3,683
     - -612.2 ps (the falling-edge flop)
     - -460.4 ps (the falling-edge flop)
     - +47.4 ps
     - +23.5 ps
   * - ``btr_port_eco2``, R27
     - 3,682
     - +3,888.2 ps
     - +4,252.1 ps
     - +47.4 ps
     - +23.5 ps
   * - ``btr_top_eco2``, R25
     - 2,358
     - -902.6 ps (``u_port1/scan_en``)
     - -608.6 ps (``u_port1/scan_en``)
     - +51.6 ps
     - +28.6 ps
   * - ``btr_top_eco2``, R27
     - 2,357
     - +3,582.5 ps (``u_port1/scan_en``)
     - +4,090.3 ps (``u_port1/scan_en``)
     - +51.6 ps
     - +28.7 ps

The functional figures did not move: setup +12.8 ps and hold +5.2 ps in
the partition, +37.6 ps and +5.5 ps at the top, as in S21 and S22. 

The restitch makes one new hop between rising edges, into the first
stage's SI. We read the paths through the moved pins in shift mode in a
session of our own on each level's final database and SPEF (not part of
the flow):

.. list-table:: Hops of the restitched chain, shift mode, slack in ps
   :header-rows: 1

   * - Path
     - Partition, hold FF
     - Partition, setup SS
     - Top, hold FF
     - Top, setup SS
   * - into ``u_ring_reset/stage1_reg/SI`` (rising to rising)
     - +19.7
     - +9,587.2
     - +15.9
     - +9,594.2
   * - into ``u_ring_reset/reset_reg/SI`` (rising to falling)
     - +5,016.9
     - +4,595.0
     - +5,010.6
     - +4,608.8
   * - from ``ring_reset`` into the next SI (falling to rising)
     - +5,031.5
     - not read
     - +5,061.7
     - not read

At the top the chain still reaches the next flop through the hold buffer
``u_ring/hold3936``, which the half-cycle hop no longer needs. It stays,
since removing it would move a cell.

The layouts of R27's release 1.2 levels, from the final stage of each:

.. image:: images/btr_port_eco2_r27.png
   :width: 300

.. image:: images/btr_top_eco2_r27.png
   :width: 600

.. _r14_scan_enable: r14_scan_enable.rst
