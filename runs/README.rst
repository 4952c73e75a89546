====
Runs
====

One row per run that decided something. Up to placement (R1 to R6),
timing is at the slow corner in the flow's own session with estimated
parasitics, ideal clocks and typical-only SRAM views, and hold is before
any hold repair. From R7 on, the flow's figures are read on extracted
parasitics with the tree built, and the S rows are the sign-off command's
own figures (worst of both modes and all corners). Paths that touch an SRAM
rest on its typical-only view and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - R1
     - ``btr_port``
     - synthesis, ``SAMPLE_BITS`` 8
     -
     -
     -
     -
     -
     - 4,995
     - `r01_synthesis`_
   * - R2
     - ``btr_port``
     - placement, ``SAMPLE_BITS`` 8, 11,463 um2 core
     - -9.0
     - -320.1
     - -11.6
     - not read
     - not run
     - 6,523 used
     - `r02_partition_place`_
   * - R3
     - both
     - synthesis, ``SAMPLE_BITS`` 7
     -
     -
     -
     -
     -
     - 4,794 and 1,564
     - `r01_synthesis`_
   * - R4
     - ``btr_port``
     - placement, 88.8 x 143.4 um core
     - -33.5
     - -48.2
     - -11.9
     - 0
     - not run
     - 5,322
     - `r02_partition_place`_
   * - R5
     - ``btr_port``
     - placement
     - -3.4
     - -10.0
     - -9.4
     - 0
     - not run
     - 5,281
     - `r02_partition_place`_
   * - R6
     - ``btr_top``
     - placement
     - +53.5
     - 0
     - -0.4
     - 0
     - not run
     - 1,784 own
     - `r03_top_place`_
   * - R7
     - ``btr_port``
     - routed, 91.0 x 145.5 um die
     - +6.0
     - 0
     - +0.0
     - 0
     - 0
     - 6,411 used
     - `r04_partition_route`_
   * - S1
     - ``btr_port``
     - sign-off of R7
     - +6.0
     - 0
     - +0.013
     - 
     - 0
     - 5,599
     - `r04_partition_route`_
   * - S2
     - ``btr_port``
     - sign-off of R7 on the frozen RTL, recorded
     - +6.0
     - 0
     - +0.013
     - 
     - 0
     - 5,599
     - `r04_partition_route`_
   * - S3
     - ``btr_port``
     - sign-off of R7 after the top's RTL change, recorded
     - +6.0
     - 0
     - +0.013
     - 
     - 0
     - 5,599
     - `r04_partition_route`_
   * - R8
     - ``btr_top``
     - clock tree, stopped in hold repair
     - 
     - 
     - -19.9
     - 
     - 
     - 
     - `r05_top_route`_
   * - R9
     - ``btr_top``
     - routed
     - +52.8
     - 0
     - -8.3
     - 0
     - 0
     - 
     - `r05_top_route`_
   * - R10
     - ``btr_top``
     - hold and slew ECO on R9
     - +20.3
     - 0
     - +1.8
     - 0
     - 0
     - 56,524 core used
     - `r05_top_route`_
   * - S4
     - ``btr_top``
     - sign-off of R10, recorded
     - +19.4
     - 0
     - +1.7
     - 
     - 0
     - 2,552 own
     - `r05_top_route`_
   * - R11
     - ``btr_port``
     - 86.40 x 137.97 um outline, hold ECO, final
     - +11.7
     - 0
     - +4.2
     - 0
     - 0
     - 6,391.9 used (55.87%)
     - `r07_partition_outline`_
   * - R12
     - ``btr_top``
     - clock-tree trials on R9's placement (R12a to R12g)
     - 
     - 
     - 
     - 
     - 
     - 
     - `r06_top_clock_grid`_
   * - R13
     - ``btr_top``
     - grid trials on R9's placement (R13a to R13f)
     - 
     - 
     - 
     - 
     - 
     - 
     - `r06_top_clock_grid`_
   * - S5
     - ``btr_port``
     - sign-off of R11
     - +11.7
     - 0
     - +4.2
     - 
     - 0
     - 11,921 die
     - `r07_partition_outline`_
   * - S6
     - ``btr_port``
     - sign-off of R11, recorded
     - +11.7
     - 0
     - +4.2
     - 
     - 0
     - 11,921 die
     - `r07_partition_outline`_
   * - R14
     - ``btr_top``
     - rebuilt on R11, own trunk, new grid
     - +20.5
     - 0
     - +8.0
     - 0
     - 0
     - 75,847 die
     - `r08_top_rebuild`_
   * - S7
     - ``btr_top``
     - sign-off of R14 (SRAM read clocks on clk_mac)
     - +20.5
     - 0
     - +8.1
     - 
     - M7.W.2
     - 75,847 die
     - `r08_top_rebuild`_
   * - R15
     - ``btr_top``
     - R14 with the tree stage fixed
     - +30.3
     - 0
     - +8.0
     - 0
     - 0
     - 75,847 die
     - `r08_top_rebuild`_
   * - S8
     - ``btr_top``
     - sign-off of R15, recorded
     - +30.3
     - 0
     - +3.6
     - 
     - M7.W.2
     - 75,847 die
     - `r08_top_rebuild`_
   * - R16
     - ``btr_port``
     - 86.40 x 136.89 um outline, routed, ECO, from a clean checkout
     - +11.1
     - 0
     - +5.2
     - 0
     - 0
     - 5,582
     - `r09_release`_
   * - S9
     - ``btr_port``
     - sign-off of R16, SIGNOFF PASS, recorded
     - +11.1
     - 0
     - +5.2
     -
     - 0
     - 11,827 die
     - `r09_release`_
   * - R17
     - ``btr_top``
     - 0.64 um M7, delay cells for hold, 195.75 um die, routed, ECO
     - +5.6
     - 0
     - +7.0
     - 0
     - 0
     - 2,169
     - `r09_release`_
   * - S10
     - ``btr_top``
     - sign-off of R17: FAIL on one data-pin slew (0.480 ns) and the record
     - +5.6
     - 0
     - +7.0
     -
     - 0
     - 75,431 die
     - `r09_release`_
   * - R17e
     - ``btr_top``
     - ECO: wide rule on the 14 channel nets
     - +6.1
     - 0
     -
     - 0
     - 0
     -
     - `r09_release`_
   * - S11
     - ``btr_top``
     - sign-off of R17e: port-register skew 47.35 ps against 47.05, stopped
     -
     -
     -
     -
     -
     - 75,431 die
     - `r09_release`_
   * - R17f
     - ``btr_top``
     - ECO: late port registers moved one level up; clock slew 66.1 ps at TT
     -
     -
     -
     - 0
     - 0
     -
     - `r09_release`_
   * - R17g
     - ``btr_top``
     - ECO: BUFx24 above the late port registers
     - +14.0
     - 0
     - +5.5
     - 0
     - 0
     - 2,169
     - `r09_release`_
   * - S12
     - ``btr_top``
     - sign-off of R17g, SIGNOFF PASS, recorded
     - +14.0
     - 0
     - +5.5
     -
     - 0
     - 75,431 die
     - `r09_release`_
   * - R18
     - both
     - release 1.0 (``b4aa463``) from an empty build folder, both SIGNOFF PASS
     - +11.1, +14.0
     - 0
     - +5.2, +5.5
     - 0
     - 0
     - 5,581.9, 2,169
     - `r10_release_1_1`_
   * - R19
     - ``btr_port``
     - release 1.1 ECO: 266 cells added, 101 removed, none moved
     - +12.8
     - 0
     - +5.2
     - 0
     - 0
     - 5,602.5
     - `r10_release_1_1`_
   * - S13
     - ``btr_port_eco``
     - sign-off of R19, SIGNOFF PASS, recorded; ``--release`` PASS
     - +12.8
     - 0
     - +5.2
     -
     - 0
     - 11,827 die
     - `r10_release_1_1`_
   * - R20
     - ``btr_top``
     - release 1.1 ECO: ring-clock taps, report-buffer SRAM clock delayed; 7 cells added
     - +33.7
     - 0
     - +5.5
     - 0
     - 0
     - 2,170.7
     - `r10_release_1_1`_
   * - S14
     - ``btr_top_eco``
     - sign-off of R20, recorded: 30 checks pass, ``levels`` fails on the partition's unrecorded verdict
     - +33.7
     - 0
     - +5.5
     -
     - 0
     - 75,431 die
     - `r10_release_1_1`_
   * - R21
     - all four
     - release 1.1 (``2f84e76``) from an empty build folder: all four levels SIGNOFF PASS, every own check passes
     - +11.1, +14.0, +12.8, +33.7
     - 0
     - +5.2, +5.5, +5.2, +5.5
     - 0
     - 0
     - 5,581.9, 2,169, 5,602.5, 2,170.7
     - `r11_release_1_1_run`_
   * - S15
     - ``btr_port_eco``
     - ``signoff run --release`` on R21, SIGNOFF PASS
     - +12.8
     - 0
     - +5.2
     -
     - 0
     - 11,827 die
     - `r11_release_1_1_run`_
   * - S16
     - ``btr_top_eco``
     - ``signoff run --release`` on R21, SIGNOFF PASS
     - +33.7
     - 0
     - +5.5
     -
     - 0
     - 75,431 die
     - `r11_release_1_1_run`_
   * - R22
     - ``btr_port_eco2``
     - release 1.2 ECO on S13's layout: ring reset flop to ``SDFLx1``, 211 spare cells, 35 nets routed, 0 router markers
     - +12.8
     - 0
     - +5.2
     -
     - 0
     - 5,627.4
     - `r12_release_1_2`_
   * - S17
     - ``btr_port_eco2``
     - sign-off of R22, recorded: SIGNOFF PASS, 29 checks
     - +12.8
     - 0
     - +5.2
     -
     - 0
     - 11,827 die
     - `r12_release_1_2`_
   * - R23
     - ``btr_top_eco2``
     - release 1.2 ECO on S14's layout: ring reset flop, 337 spare cells, nine trunk buffers and four resized, 71 nets routed, 0 markers on its nets
     - +37.6
     - 0
     - +5.5
     -
     - 0
     - 75,431 die
     - `r12_release_1_2`_
   * - S18
     - ``btr_top_eco2``
     - sign-off of R23 with the chain ends' spacing rule, recorded: SIGNOFF PASS, 31 checks (the first sign-off failed routing on one M2 spacing fault)
     - +37.6
     - 0
     - +5.5
     -
     - 0
     - 75,431 die
     - `r12_release_1_2`_
   * - T1
     - all, trial
     - ``make signoff`` of ``fe7c7d7`` from an empty build folder, empty environment: releases 1.0 and 1.1 at both levels and the 1.2 partition byte for byte as the development build, ``btr_port_eco2`` SIGNOFF PASS with its record; stopped at the top's 1.2 ECO
     - +12.8
     - 0
     - +5.2
     -
     - 0
     - 11,827 die
     - `r12_release_1_2`_
   * - R24
     - both, release 1.2
     - release 1.2 (``56c79c6``) from an empty build folder, empty environment: both 1.2 levels SIGNOFF PASS, every own check passes, every stage output as R22 and R23
     - +12.8, +37.6
     - 0
     - +5.2, +5.5
     - 0
     - 0
     - 5,627.4, 2,212.6
     - `r13_release_1_2_run`_
   * - S19
     - ``btr_port_eco2``
     - ``signoff run --release`` on R24, SIGNOFF PASS
     - +12.8
     - 0
     - +5.2
     -
     - 0
     - 11,827 die
     - `r13_release_1_2_run`_
   * - S20
     - ``btr_top_eco2``
     - ``signoff run --release`` on R24, SIGNOFF PASS
     - +37.6
     - 0
     - +5.5
     -
     - 0
     - 75,431 die
     - `r13_release_1_2_run`_
   * - R25
     - all six levels
     - the Makefile's stages of releases 1.0 to 1.2 from an empty build folder on this machine (``3cf9878``), 2 h 17 m; the layouts on which S21 to S26 ran
     -
     -
     -
     -
     -
     -
     - `r14_scan_enable`_
   * - S21
     - ``btr_port_eco2``
     - sign-off of R25 with ``scan_en`` timed in shift mode, recorded: SIGNOFF OPEN, 28 checks pass, ``slack`` open (the falling-edge ring reset flop, -612.5 ps in shift at SS; func +12.8 ps)
     - -612.5
     - -612.5
     - +5.2
     -
     - 0
     - 5,627.4
     - `r14_scan_enable`_
   * - S22
     - ``btr_top_eco2``
     - sign-off of R25 with ``scan_en`` timed in shift mode, recorded: SIGNOFF OPEN, 29 checks pass, ``slack`` open (the partitions' ``scan_en`` pins and the top's falling-edge ring reset flop, -907.2 ps in shift at SS; func +37.6 ps) and ``levels`` open
     - -907.2
     - -3,756
     - +5.5
     -
     - 0
     - 75,431 die
     - `r14_scan_enable`_
   * - S23 to S26
     - releases 1.0 and 1.1
     - ``signoff run --only timing --record`` and ``--only crossings`` of R25's ``btr_port``, ``btr_port_eco``, ``btr_top`` and ``btr_top_eco`` with ``scan_en`` timed: every timing and crossing check passes; timed and excepted endpoints recorded anew
     - +11.1, +12.8, +14.0, +33.7
     - 0
     - +5.2, +5.2, +5.5, +5.5
     -
     -
     -
     - `r14_scan_enable`_
   * - R26
     - releases 1.0 and 1.1
     - ``make signoff-earlier`` at ``578d67e`` on R25's databases: SIGNOFF PASS at ``btr_port``, ``btr_port_eco``, ``btr_top`` and ``btr_top_eco`` (29, 31, 31 and 32 checks, ``record`` passing), all 24 own checks pass, exit 0; flat hold of release 1.1 +4.3 ps (R21: +4.6)
     - +11.1, +12.8, +14.0, +33.7
     - 0
     - +5.2, +5.2, +5.5, +5.5
     -
     - 0
     -
     - `r14_scan_enable`_
   * - R27
     - release 1.2
     - ``make port-eco2`` and ``make top-eco2`` at ``a54450c`` on R25's folder: release 1.2's edge ECO again (same tables and report as R25), then the scan restitch at each level (0 cells changed, 7 nets routed, 0 router markers on them), finish, views, GDS and reports
     - +12.8, +37.6
     - 0
     - +5.2, +5.5
     -
     - 0
     -
     - `r15_scan_restitch`_
   * - S27
     - ``btr_port_eco2``
     - sign-off of R27: every check passes but ``slack``, whose three pending rows no longer hold a miss, and ``record`` (setup slack and excepted endpoints moved)
     - +12.8
     - 0
     - +5.2
     -
     - 0
     - 5,627.4
     - `r15_scan_restitch`_
   * - S28, S29
     - ``btr_port_eco2``, ``btr_top_eco2``
     - ``--only slack,exceptions,constrained,record --record`` of R27 with the pending rows cleared: each passes, new figures recorded
     - +12.8, +37.6
     - 0
     - +5.2, +5.5
     -
     -
     -
     - `r15_scan_restitch`_
   * - R28
     - release 1.2
     - ``make signoff`` at ``76b4a0c`` on R27's folder, no stage rerun: SIGNOFF PASS at ``btr_port_eco2`` (S30, 30 checks) and ``btr_top_eco2`` (S31, 32 checks), all 12 own checks pass, exit 0 in 47 m 38 s; ``--release`` passes on both levels (S32, S33)
     - +12.8, +37.6
     - 0
     - +5.2, +5.5
     -
     - 0
     -
     - `r15_scan_restitch`_

.. _r01_synthesis: r01_synthesis.rst
.. _r02_partition_place: r02_partition_place.rst
.. _r03_top_place: r03_top_place.rst
.. _r04_partition_route: r04_partition_route.rst
.. _r05_top_route: r05_top_route.rst
.. _r06_top_clock_grid: r06_top_clock_grid.rst
.. _r07_partition_outline: r07_partition_outline.rst
.. _r08_top_rebuild: r08_top_rebuild.rst
.. _r09_release: r09_release.rst
.. _r10_release_1_1: r10_release_1_1.rst
.. _r11_release_1_1_run: r11_release_1_1_run.rst
.. _r12_release_1_2: r12_release_1_2.rst
.. _r13_release_1_2_run: r13_release_1_2_run.rst
.. _r14_scan_enable: r14_scan_enable.rst
.. _r15_scan_restitch: r15_scan_restitch.rst

The bench's figures come from ``signoff run --only lock,design,bench,mutants``
at both levels on the commit that adds this table: bench 17 of 17 items at
the top and 16 of 16 at the partition, ``bench_symbols_per_cycle`` 11.709,
mutants 27 of 30 and 17 of 20 at both levels.

Release 1.2
-----------

Release 1.2 is an ECO on release 1.1's routed databases (R22 and R23),
signed off on the development build as ``btr_port_eco2`` (S17) and
``btr_top_eco2`` (S18), both recorded (`r12_release_1_2`_). Release 1.2 is
commit ``56c79c6``: ``make signoff`` on a fresh clone of it gave SIGNOFF
PASS at both release 1.2 levels from an empty build folder, with every own
check passing, exit 0 in 3 h 55 m (R24), and ``signoff run --release``
passes on both levels of that build (S19, S20; `r13_release_1_2_run`_).
Its shift constraints held ``scan_en`` at 1. With shift mode timing
``scan_en``, the sign-off of release 1.2's layouts rebuilt on this machine
(R25) is SIGNOFF OPEN at both levels (S21, S22), because the falling-edge
ring reset flop takes ``scan_en`` half a period after the edge from which
its budget counts (`r14_scan_enable`_). A metal-only stage on release
1.2's routed databases takes that flop off ``scan_en`` at each level (R27),
and ``make signoff`` then gives SIGNOFF PASS at both levels (R28,
`r15_scan_restitch`_).

Release 1.1
-----------

Release 1.1 is commit ``2f84e76``, an ECO on release 1.0's routed
databases (R19 and R20), signed off as ``btr_port_eco`` (S13) and
``btr_top_eco`` (S14). ``make signoff`` on a fresh clone of it gave SIGNOFF
PASS at all four levels from an empty build folder, with every own check
passing, exit 0 in 3 h 11 m (R21), and ``signoff run --release`` passes on
both ECO levels of that build (S15, S16; `r11_release_1_1_run`_). The ECOs
were first built on R18's folder (`r10_release_1_1`_).

Release 1.0
-----------

Release 1.0 is commit ``4ed3ccb``: ``make signoff`` on a fresh clone of it
gave SIGNOFF PASS at both levels with every own check passing, exit 0 in
48 m 27 s (`r09_release`_).

RTL freeze
----------

The RTL was frozen at commit ``6694fb0`` and changed once since, at commit
``29d2d34``, for the A-A live start (review finding R3-1). Runs R11 to R17g
and S5 to S12 are built from the synthesis of that commit. Runs R7 to R10
and S1 to S4 were built from the synthesis of commit ``ae3364b``, whose
logic equals that of ``6694fb0``.
