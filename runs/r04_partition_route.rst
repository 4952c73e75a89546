=========================================
R7: first routed partition, placement to GDS
=========================================

R7 carried the R5 placement of ``btr_port`` through the clock tree, global
and detailed routing, fill, extraction and GDS on the flow's own stages
(``make port``, 8 threads), on the same 91.0 x 145.5 um die.

Clock tree
==========

The SRAMs' nine clock pins were taken off the clock nets before the tree
was built and joined to the nearest leaf of the register tree afterwards,
so that no SRAM sits on a macro tree of its own. The tree uses BUFx12,
BUFx8 and BUFx4 in LVT with clock wires estimated on M5. The flow's
report (``reports/cts.txt``) at the slow corner::

    clk_core  248.42  367.08 latency   118.66 skew
    clk_ring  130.09  173.18 latency    43.09 skew

and at the fast corner 136.6 to 215.8 ps for ``clk_core``. The latest
sinks are the delay-line SRAMs' clock pins, which hang on a leaf that
already drives registers. Repair after the tree inserted 198 buffers for
setup and 1,841 hold buffers (2.1% of the area), mostly on the paths into
the delay-line SRAMs' write data.

Routing
=======

Global routing had no overflow on any layer (M2 24%, M3 31%, M4 5%)::

    Total          1621940        236735           14.60%             0 /  0 /  0
    worst slack max -39.29      (before repair on routed parasitics)
    worst slack max -27.77      (after 191 buffers and 73 hold buffers)
    worst slack min 6.03

The worst path at global route is a launch skew, not logic: the capture
flop of ``u_estimator/group_sum[12]`` is clocked 64 ps before the
``u_input/word[159]`` flop that launches it (280 against 344 ps). Detailed
routing converged from 813 violations after the first pass to 0 after the
fifth. ``check_antennas`` found nothing, which says little since the kit
has no antenna rules.

The first attempt stopped in the fill step with ``[ERROR DPL-0050] No
fillers found for RVTN``: every threshold voltage has its own implant
layer, so each flavour needs its own fillers. Fill moved to the finish
stage with all six fillers, and the routed database is now saved before
fill.

Results
=======

Extraction with the kit's RC rules, flow session, both corners loaded,
scan_en free::

    worst slack max 5.97
    tns max 0.00
    worst slack min 0.01
    Design area 6411 um^2 50% utilization.

.. list-table::
   :header-rows: 1

   * - Figure
     - R5 (placed)
     - R7 (routed)
   * - WNS, slow
     - -3.4 ps
     - +6.0 ps
   * - Hold
     - -9.4 ps (no repair)
     - +0.0 ps
   * - Used area
     - 6,093 um2
     - 6,411 um2
   * - Utilization
     - 47.8%
     - 50.3%
   * - SLVT share
     - 4.2%
     - 7.8%
   * - DRC markers
     - not run
     - 0

Sign-off
========

S1 ran ``signoff run signoff/btr_port.toml`` on this layout. It failed
four checks::

    FAIL  crossings    fail unlisted/func: 237 crossings with no [[crossing]] entry
    FAIL  clocks       fail slew/func/TT: 65.044 ps (at most 60), u_interp/extended[36]_reg/CLK; 4 of 3620 pins over
    FAIL  gatesim      0 of 24 items passed
    ERROR record       runs/signoff.csv has no row for btr_port

The crossings were the ring node's request and acknowledge
synchronizers, the two reset synchronizers of each domain and the held
access and read words; they now stand under ``[[crossing]]`` with their
schemes. The gate-level runs failed from two of the three random starts
with ``gearbox: word arrived while the last word of a burst was still
going out`` at 10 ns, before the reset had passed its synchronizers: the
bench's assertions judged registers that had not yet been reset. Each
assertion now waits for the first reset (the RTL change of the freeze).

S2 ran the same command with ``--record`` on the same layout and the
frozen RTL. Every check passed but ``clocks``::

    SIGNOFF OPEN btr_port (not signed off): 27 passed; open: clocks

.. list-table::
   :header-rows: 1

   * - Figure (S2)
     - Value
   * - Setup slack, SS, func
     - +5.97 ps
   * - Hold slack, FF
     - +0.013 ps
   * - Clock latency, mean
     - 246 ps
   * - Port-register skew
     - 21.6 ps
   * - Static IR drop
     - 4.67 mV (0.67%), VDD; 4.19 mV, VSS
   * - Power at TT, steady window
     - 31.9 mW (7.9 mW in the SRAMs)
   * - Placed cells
     - 44,295

The gate-level runs passed 24 of 24, the crossings 7 of 7. The clock-pin
slew miss is on leaf nets of the register tree, and the IR maps of both
rails (``images/btr_port_ir_vdd.png``, ``images/btr_port_ir_vss.png``,
drawn by ``scripts/ir_map.py`` from sign-off's pin voltages, blue at no
drop to red at the worst) show the worst drop in the band below the north
edge. The hold margin at FF is only 0.013 ps, so flat timing, which read
4 to 6 ps worse than a block alone elsewhere, is the next thing to read.

Outline at 56%
==============

The routed area of 6,411.4 um2 gives a core of 11,449 um2 at 56%. On the
partition's 0.576 um width step and 0.27 um rows, at 1.6:1, that is a die
of 86.40 x 137.97 um (11,921 um2) with a core of 84.24 x 135.81 um
(11,440.6 um2, 56.0%). R7 itself stands at 50.3% on the larger outline, so
the partition utilization target is missed until the partition is rebuilt
on that outline. A smaller core will add some buffering, so the next pass
starts from this figure and measures again.
