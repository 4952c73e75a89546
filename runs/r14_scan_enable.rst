===========================================================
R25, S21 and S22: scan_en timed against its shift budget
===========================================================

Until this change both sign-off modes held ``scan_en`` at a constant by
case analysis, 0 in ``func`` and 1 in ``shift``, at both levels. The input
delays that the shift constraints give it (50% of the 10 ns period) then
applied to no path, and no sign-off run or timing report of releases 1.0
to 1.2 timed the paths from ``scan_en`` to the scan flops' and clock gates'
SE pins. The flow frees ``scan_en`` in placement, the clock tree, global
routing and the ECOs of releases 1.0 and 1.1, but not after detailed
routing, nor in release 1.2's ECO.

Change
======

- The shift constraints of both levels no longer hold ``scan_en``. It is
  timed as an input on the clock of every chain that it enables, with the
  plan's budget of half the period: ``clk_core`` and ``clk_ring`` in the
  partition, and ``clk_core``, ``clk_mac`` and ``clk_ring`` at the top.
  The capture paths are timed at 10 ns with it. ``func`` keeps it at 0.
- The reset crossings of every configuration are listed for ``shift``
  too. With ``scan_en`` free, the capture cycles take the reset pins
  through the same synchronizers, and ``crossings`` failed on them
  (``unlisted/shift``, 4 crossings at the partition).
- The hand-off timing reports have a ``scan enable`` path group.
- ``scripts/scan_enable.py`` is a new check of our own, which ``make
  signoff`` and ``make signoff-earlier`` run at every level.
- The crossing entry of ``u_lists.frame_accept_reg`` and
  ``frame_reject_reg`` in the top's three configurations now states the
  direction that the RTL has: the decision is held by the gated
  ``clk_mac`` and taken by ``clk_core`` behind the synchronized frame
  toggle.

No layout changed. R25 is the build of releases 1.0 to 1.2 on which these
runs were made: the Makefile's stages from an empty build folder on this
machine, at commit ``3cf9878``.

R25 took 2 h 17 m. Its release 1.0 levels give exactly the recorded
timing figures (setup +11.1 ps and hold +5.2 ps at the partition, +14.0
and +5.5 ps at the top), and so does release 1.1's top. Release 1.1's and
1.2's partitions differ slightly from the builds where they were signed
off: worst setup +12.832 ps against +12.829 ps for release 1.1, and for
release 1.2 +12.819 ps against +12.815 ps in func, 142,551 um of wire
against 142,552 and 31.3678 mW against 31.3681 mW. The old builds' files
are not on this machine, so the first stage that differs was not found.

The check before the mend
=========================

On release 1.2's partition, with release 1.2's constraints (a worktree of
``3cf9878`` with the new script copied in)::

    mode  corner   sinks  held  setup timed  untimed   WNS ps  hold timed  untimed   WNS ps  time s  verdict
    func  slow      3683     0            0     3683     none           0     3683     none      45  pass
    func  fast      3683     0            0     3683     none           0     3683     none      41  pass
    shift slow      3683     1            0     3683     none           0     3683     none      43  FAIL: scan_en is held at 1; no setup path from scan_en; no hold path from scan_en
    shift fast      3683     1            0     3683     none           0     3683     none      42  FAIL: scan_en is held at 1; no setup path from scan_en; no hold path from scan_en

The 3,683 sinks are the SE pins of 3,647 scan flops and 36 clock gates,
reached through 189 buffers. The script also failed on release 1.0's
partition with the budget on ``clk_core`` alone (84 sinks of the ring
chain without a hold path), with 40% on ``clk_ring`` and with 99% on
``clk_core`` (every sink misses setup).

The miss
========

With the mended constraints every sink of releases 1.0 and 1.1 meets the
budget, and their four configurations pass every timing check and
``crossings`` (S23 to S26: ``--only timing --record`` and ``--only
crossings`` on R25, and the whole of ``make signoff-earlier`` in R26
below), and so does every sink of release 1.2 but one at each level: the
second stage of the ring domain's reset synchronizer, which release 1.2
made a falling-edge flop (``SDFLx1``) so that the ring nodes leave reset
half a cycle earlier. That flop takes its SE pin at the falling edge of
``clk_ring``, half a period after the rising edge from which the budget
counts. With 5 ns of input delay the path has no time at all, and the
300 ps of setup uncertainty and the setup time come on top, so no buffer
tree or placement can meet it. Sign-off at the partition (S21)::

    FAIL  slack        33 of 36 items passed
            fail setup/shift/SS: -0.61247 ns (at least 0), scan_en to u_ring_reset/reset_reg/SE; 1 of 11261 endpoints miss
            fail setup/shift/TT: -0.51294 ns (at least 0), scan_en to u_ring_reset/reset_reg/SE; 1 of 11261 endpoints miss
            fail setup/shift/FF: -0.4582 ns (at least 0), scan_en to u_ring_reset/reset_reg/SE; 1 of 11261 endpoints miss

At the top (S22) the same miss shows at the top's own flop and at the
four partitions' ``scan_en`` pins, whose Liberty views carry the arc to
the partition's flop::

    OPEN  slack        33 of 36 items passed
            fail setup/shift/SS: -0.9072 ns (at least 0), scan_en to u_port1/scan_en; 5 of 8213 endpoints miss, by 3.756 ns in all
            fail setup/shift/TT: -0.71492 ns (at least 0), scan_en to u_port1/scan_en; 5 of 8213 endpoints miss, by 3.061 ns in all
            fail setup/shift/FF: -0.61075 ns (at least 0), scan_en to u_port1/scan_en; 5 of 8213 endpoints miss, by 2.681 ns in all
    OPEN  levels       0 of 1 items passed
            fail btr_port: build/signoff/btr_port_eco2/report.json says OPEN [open: listed at the block's level]
    SIGNOFF OPEN btr_top_eco2 (not signed off): 29 passed; open: slack, levels; not applicable: antenna, faults, record

Flat timing across the levels sees the five flops (four partitions and the
top) and no other miss. Hold in shift mode is the same as in func::

    mode  corner  setup WNS           TNS   viol  hold WNS           TNS   viol  unannotated  unloaded  time s  verdict
    func  SS           15.4           0.0      0      21.1           0.0      0         0/10      1661     155  PASS
    func  FF          266.0           0.0      0       5.2           0.0      0         0/10      1661     170  PASS
    shift SS        -1011.0       -4159.1      5      21.1           0.0      0         0/10      1661     163  FAIL (1 faults)
    shift FF         -667.2       -2912.2      5       5.2           0.0      0         0/10      1661     161  FAIL (1 faults)

      shift SS setup -1011.0 ps (across): scan_en -> u_port1/u_ring_reset/reset_reg/SE

So a tester that drives release 1.2 must settle ``scan_en`` within
3.9 ns of a rising edge of ``clk_ring``, not 5 ns, until the repair below
is built.

The hand-off timing report of the partition in shift mode at SS
(``timing/shift_slow.rpt``, group ``scan enable``) shows why::

    Startpoint: scan_en (input port clocked by clk_ring)
    Endpoint: u_ring_reset/reset_reg
              (falling edge-triggered flip-flop clocked by clk_ring)
                            0.0    0.0   clock clk_ring (rise edge)
                          170.0  170.0   clock network delay (propagated)
                         5000.0 5170.0 ^ input external delay
         2    3.0   27.7   11.5 5181.5 ^ scan_en (in)
         1    0.7   11.7   31.2 5212.7 ^ hold9518/Y (BUFx2_ASAP7_75t_R)
        19   30.1  195.4   90.1 5302.8 ^ fanout177/Y (BUFx2_ASAP7_75t_L)
        20   28.9  183.1  124.7 5427.5 ^ fanout176/Y (BUFx2_ASAP7_75t_L)
                   183.6    5.6 5433.1 ^ u_ring_reset/reset_reg/SE (SDFLx1_ASAP7_75t_L)
                         5000.0 5000.0   clock clk_ring (fall edge)
                          162.9 5162.9   clock network delay (propagated)
                         -300.0 4862.9   clock uncertainty
                          -42.1 4820.9   library setup time
                                -612.2   slack (VIOLATED)

Even with no buffer and no wire after the pin, the path arrives at
5181.5 ps against 4820.9 ps, 361 ps late. No layout attempt was made,
since none can succeed. The repair that does
not touch the budget is structural and metal-only. In both levels' chains
the falling-edge flop comes before the first stage. Restitched so that the
first stage comes first, the second stage's SI can take its own D net
(the first stage's output), and its SE can then be tied high from a spare
tie cell, so the flop always takes that net and ``scan_en`` no longer
reaches it. The chain after it takes the ring reset net, which keeps the
chain's inversion count. Function, chain length and the flops' places are
unchanged. At the top the chain after the first stage takes it through a
hold buffer (``u_ring/hold3936``), whose input moves to the ring reset net
instead.

We tried the change on copies of R25's final netlists, edited as text
(not in the tree) at three pins a level:

.. list-table::
   :header-rows: 1

   * - Pin
     - Partition, from and to
     - Top, from and to
   * - ``u_ring_reset/reset_reg/SE``
     - ``net176`` to ``1'b1``
     - ``net65`` to ``1'b1``
   * - ``u_ring_reset/reset_reg/SI``
     - ``u_ring/_010_`` to ``u_ring_reset/stage1``
     - ``u_ring/u_ack_sync/_1_`` to ``u_ring_reset/stage1``
   * - ``u_ring_reset/stage1_reg/SI``
     - ``u_ring_reset/_1_`` to ``u_ring/_010_``
     - ``u_ring_reset/_1_`` to ``u_ring/u_ack_sync/_1_``
   * - the next flop's SI, or the hold buffer's input at the top
     - ``u_ring_reset/_2_`` to ``ring_reset``
     - ``u_ring_reset/_2_`` to ``ring_reset``

``scripts/scan_flush.py`` passes on them with the release's chain tables,
12 of 12 chains in the partition and 56 of 56 at the top, so the chain
length, order and inversion count are kept. In the layout the constant
comes from a spare ``TIEHIx1``, of which every spare cluster holds one.
This ECO is not built. The three setup items of each level
stand in ``signoff/pending``, the top's ``levels`` item is open because
the partition is, and ``make signoff`` fails on our own ``scan_en`` check
at both levels and on flat timing.

Figures
=======

.. list-table:: Paths from ``scan_en`` in shift mode, ``scripts/scan_enable.py``
   :header-rows: 1

   * - Level
     - Sinks
     - Setup WNS, SS
     - Setup WNS, FF
     - Hold WNS, SS
     - Hold WNS, FF
   * - ``btr_port``, release 1.0
     - 3,658
     - +3,886.3 ps
     - +4,252.1 ps
     - +49.4 ps
     - +23.5 ps
   * - ``btr_port_eco``, release 1.1
     - 3,683
     - +3,888.2 ps
     - +4,252.1 ps
     - +49.4 ps
     - +23.5 ps
   * - ``btr_port_eco2``, release 1.2
     - 3,683
     - -612.2 ps (the falling-edge flop)
     - -460.4 ps (the falling-edge flop)
     - +47.4 ps
     - +23.5 ps
   * - ``btr_top``, release 1.0
     - 2,358
     - +3,559.8 ps
     - +4,090.9 ps
     - +68.1 ps
     - +28.6 ps
   * - ``btr_top_eco``, release 1.1
     - 2,358
     - +3,561.7 ps
     - +4,090.9 ps
     - +68.2 ps
     - +28.6 ps
   * - ``btr_top_eco2``, release 1.2
     - 2,358
     - -902.6 ps (``u_port1/scan_en``)
     - -608.6 ps (``u_port1/scan_en``)
     - +51.6 ps
     - +28.6 ps

The partition's sinks are 3,646 ``SDFHx1``, one ``SDFLx1`` (release 1.2)
and 36 clock gates. The top's are 2,322 ``SDFHx1``, one ``SDFLx1``, 31
clock gates and the four partitions' ``scan_en`` pins, which the
partition's Liberty views time. At the top five sinks miss in release 1.2
at every corner: its own falling-edge flop and the four partition pins,
whose views carry the arc to the partition's falling-edge flop.

.. list-table:: Release 1.2's misses at the top, setup in shift mode (ps)
   :header-rows: 1

   * - Sink
     - SS
     - TT
     - FF
   * - ``u_ring_reset/reset_reg/SE``
     - -580.9
     - -496.7
     - -450.5
   * - ``u_port0/scan_en``
     - -741.4
     - -609.8
     - -536.0
   * - ``u_port1/scan_en``
     - -902.6
     - -712.1
     - -608.6
   * - ``u_port2/scan_en``
     - -839.1
     - -669.1
     - -575.6
   * - ``u_port3/scan_en``
     - -669.5
     - -559.5
     - -499.8

Releases 1.0 and 1.1 (R26)
==========================

``make signoff-earlier`` at commit ``578d67e``, on R25's databases, ran the
full sign-off of the four configurations of releases 1.0 and 1.1 with the
shift constraints that time ``scan_en``, and every check of our own, in
about 1 h 10 m with exit 0::

    SIGNOFF PASS btr_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS btr_port_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS btr_top: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS btr_top_eco: 32 passed; not applicable: antenna, faults

All 24 checks of our own pass, the ``scan_en`` check at all four levels
among them. Flat timing reads setup +14.0 ps and hold +2.2 ps for release
1.0, as R21 did. For release 1.1 it reads setup +15.4 ps and hold +4.3 ps
at FF in both modes, where R21 read +4.6 ps and a build on another machine
+4.3 ps, so this machine builds release 1.1's partition as that one did::

    mode  corner  setup WNS           TNS   viol  hold WNS           TNS   viol  unannotated  unloaded  time s  verdict
    func  SS           15.4           0.0      0      21.1           0.0      0         0/10       648     175  PASS
    func  FF          262.4           0.0      0       4.3           0.0      0         0/10       648     175  PASS
    shift SS         3499.6           0.0      0      21.1           0.0      0         0/10       648     175  PASS
    shift FF         4059.4           0.0      0       4.3           0.0      0         0/10       648     171  PASS

Checks of our own
=================

The checks that ``make signoff`` runs after S21 and S22, on R25 with their
outputs, run one by one with the same commands as the script:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.2 levels
   * - layout targets
     - pass: utilization 56.69%, SLVT 6.51% (partition) and 6.02% (all
       levels), channels 9.792 um with no cell in them
   * - scan flush
     - pass: 12 of 12, 56 of 56
   * - four-state reset
     - pass at both levels
   * - IR budget at 1.25 times the power
     - pass: 17.08 mV VDD, 16.57 mV VSS
   * - flat timing
     - FAIL in shift mode: five setup misses, worst -1,011.0 ps at SS;
       func setup +15.4 ps (SS), hold +5.2 ps (FF) in both modes
   * - paths from ``scan_en``
     - FAIL at both levels: the misses above

The layouts of R25's release 1.2 levels, from the final stage of each:

.. image:: images/btr_port_eco2_r25.png
   :width: 300

.. image:: images/btr_top_eco2_r25.png
   :width: 600

The repair was built later as a stage of its own, R27
(`r15_scan_restitch`_).

.. _r15_scan_restitch: r15_scan_restitch.rst
