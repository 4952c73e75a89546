==========================================
R11: the partition on the 56% outline
==========================================

The partition was rebuilt from the RTL with the A-A live start (38,714
cells after synthesis, 200 more than the frozen RTL gave) on the die that
56% utilization gives from R7's routed area, 86.40 x 137.97 um. The tree
and the hold repair were changed at their causes:

- Leaf clusters are capped at 12 sinks within 20 um. The builder had
  chosen 10 sinks within 50 um, and the far registers of those leaves saw
  65 ps of clock-pin slew at TT (S3). Clock gates count as macro sinks,
  whose stock clusters spanned 84 um, so they are capped at 4 within 20 um.
- Each SRAM gets a leaf buffer of its own beside its clock pins, fed from
  the net above its nearest leaf. Hung on a leaf net, the SRAMs came 35 to
  45 ps after that leaf's registers (at FF, 199 to 209 ps against a median
  of 163 ps), which every SRAM input paid in hold buffers. The own buffer
  halved the gap (197 against 177 ps).
- Hold is repaired 10 ps beyond the SDC (was 6), because flat timing read
  the partition's paths 2 ps worse than the block alone and routing took
  up to 5 ps of the margin.
- A hold ECO on the routed database (``flow/eco.tcl``, 4 ps beyond the
  SDC) now runs at this level too. The finish on the routed database read
  -1.55 ps at FF into a delay-line SRAM's write data. The ECO found 3
  endpoints under its margin and added 3 buffers.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
   * - placement
     - -0.60
     - -1.43
     - -11.5 (before repair)
     - 
     - 
   * - tree and repair
     - -8.19
     - -31.0
     - +7.6
     - 
     - 
   * - global route and repair
     - -6.18
     - -27.3
     - +9.8
     - 0
     - 
   * - detailed route, finish
     - +11.85
     - 0
     - -1.55
     - 
     - 0
   * - after the ECO (final)
     - +11.66
     - 0
     - +4.22
     - 
     - 0

The routed area after the ECO is 6,391.9 um2, 19.5 um2 less than R7's,
so utilization comes to 55.87% against 56% (``scripts/check_targets.py``).
The smaller leaf clusters and the SRAMs' own leaf buffers needed fewer
hold buffers than R7. The outline that 56% gives from this area is
86.40 x 137.43 um (core 84.24 x 135.27 um, 56.09%). It was not built in
this round, because the top is laid out around the partition's outline
and was rebuilt on this one.

Sign-off (S5 and S6)
====================

S5 read the layout with ``signoff/pending`` still holding the S3 row for
clock-pin slew, and failed only on that row (nothing failed under it any
more) and on ``record``, whose figures were S3's. With the row removed and
the figures recorded, S6 is the run of record.

.. list-table::
   :header-rows: 1

   * - Figure
     - S3 (R7)
     - S5 (R11)
   * - setup, worst mode and corner
     - +5.97 ps (SS)
     - +11.7 ps (SS)
   * - hold
     - +0.013 ps (FF)
     - +4.2 ps (FF)
   * - clock-pin slew at TT
     - 65.0 ps, 4 of 3,620 over 60
     - 22.5 ps, none over
   * - port-register skew (clk_core)
     - 21.6 ps
     - 19.9 ps (SS), 18.5 ps (FF)
   * - static drop, both rails
     - 0.67%
     - 0.60% (4.21 mV)
   * - power, TT, steady window
     - 31.9 mW
     - 31.3 mW
   * - die area
     - 13,244 um2
     - 11,921 um2 (goal at most 11,921)
   * - mutants
     - 27 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - coverage
     - 97.5% lines, 94.9% branches
     - 97.5% lines, 95.0% branches

DRC, LVS, routing, crossings (7 of 7), equivalence, the RTL check and the
gate-level runs (12 cases from four start states, synthesis and final
netlists) pass in S5.
