==========================================
R14 and R15: the top on the 56% partitions
==========================================

The top was rebuilt around R11's partitions on a die of 385.344 x
196.83 um (75,847 um2 against the goal of at most 76,500), with the tree
of R12 (strip 40 ps ahead), the grid of R13f and repeaters planned with a
20% slew margin.

R14: SRAM read clocks on the MAC clock
======================================

R14 routed clean and met timing, but sign-off (S7) failed the gate-level
runs of the final netlist (11 of 12 cases), ``equiv`` and ``rtl``::

    fail macros: 2 of 1335 macro inputs differ from the synthesised netlist:
      u_lists.g_bank[1].u_sram.u_macro/rclk, u_lists.g_bank[0].u_sram.u_macro/rclk
    fail unlisted/func: 1086 crossings with no [[crossing]] entry:
      u_dispatcher.credit[3]_reg (clk_core) to u_lists.g_bank[1].u_sram.u_macro.ren_in (clk_mac)

The tree stage gave each SRAM its own leaf buffer (R11) and grouped the
SRAM's clock pins by macro. The list SRAMs are written on ``clk_mac`` and
read on ``clk_core``, so both their clock pins were hung on the
``clk_mac`` tree. The pins are now grouped by macro and by their net, and
R15 rebuilt the top from its tree stage. The partition's tree stage ran
again on the changed script and gave the same database (same hash), so
nothing after it was rebuilt.

Everything else in S7 read the new tree and grid as intended:

.. list-table::
   :header-rows: 1

   * - Figure
     - S4 (R10)
     - S7 (R14)
   * - port-register skew, clk_core
     - 70 to 79 ps, 179 of 944 over 47
     - 33.9 ps (SS), 18.4 ps (TT), 17.5 ps (FF), none over
   * - clock-pin slew at TT
     - 65.1 ps, 1 pin over 60
     - 43.0 ps, none over
   * - data-pin slew at SS
     - 0.587 ns, 9 pins over 0.32
     - 0.278 ns, none over
   * - setup, hold (worst mode and corner)
     - +19.4 ps, +1.7 ps
     - +20.5 ps (SS), +8.1 ps (FF)
   * - hold buffers
     - 8,925
     - 2,582 (tree) + 2,963 (global route) + 51 (ECO)
   * - die area
     - 82,527 um2
     - 75,847 um2

DRC failed on a rule that stock blocks do not break::

    fail rule/M7.W.2: 140 of 'Max. horizontal width of M7 : 640nm' at (131.68, 96.58) ...

The M7 straps of R13f are 1.6 um wide, and the deck allows at most
0.64 um on M7. The same metal as 0.64 um straps at a 2.16 um pitch is
the fix (R13g below), which needs the top rebuilt from its grid.

The hold buffers fell to a third of R10's, but not to the few hundred
aimed for. Global routing alone added 2,963, led by the ADC input
registers again (``adc_word[298]_reg/D`` at -47.4 ps). The ADC inputs
carry no minimum delay against the mean clock arrival, and the check's
on-chip variation takes about 30 ps of that at the fast corner, where the
strip's branch, with its 145 um wire from the band, leads the others by
only about 10 ps.

R15: the top with the SRAM clocks fixed
=======================================

R15 rebuilt the top from its tree stage with the tree stage fixed. The
list SRAMs' read clocks now hang on the ``clk_core`` tree and their write
clocks on the ``clk_mac`` tree. Hold took 2,582 buffers after the tree,
2,715 after global routing and 51 in the ECO (63 endpoints under 8 ps).
Global routing had no overflow, detailed routing ended with 0
violations, and the flow's finish read setup +30.3 ps and hold +8.0 ps.

Sign-off S8 passes every check that S7 failed on the SRAM clocks
(gate-level runs 24 of 24, ``equiv``, ``rtl``, crossings 10 of 10), and
reads the static drop from the bumps on the top's own layout for the
first time:

.. list-table::
   :header-rows: 1

   * - Figure
     - S4 (R10)
     - S8 (R15)
     - Limit
   * - static drop, VDD
     - 3.49% (24.4 mV)
     - 1.42% (9.94 mV)
     - 1.6%
   * - static drop, VSS
     - 2.57% (18.0 mV)
     - 1.45% (10.2 mV)
     - 1.6%
   * - top and partition at 1.25 times the power (``scripts/ir_budget.py``)
     - 36.4 mV, 27.8 mV
     - 17.7 mV, 18.0 mV (PASS)
     - 21 mV
   * - power at TT, steady window
     - 145.9 mW
     - 142.0 mW
     - 

S8 read ``signoff/pending`` with the S4 rows for skew, slew and drop still
in it, so it fails on those rows (nothing fails under them any more) and
on DRC's M7.W.2, which the rebuilt grid removes. The rows are removed, and
M7.W.2 is listed until the top is rebuilt with 0.64 um M7 straps.

Flat timing on S6's and S8's netlists and SPEF (``scripts/flat_timing.py``,
0 of 10 loaded drivers unannotated in each session) passes in both modes:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func, SS
     - +11.9 (partition)
     - +21.3 (top)
   * - func, FF
     - +262.7 (across)
     - +1.2 (partition, ring)
   * - shift, SS
     - +4,377
     - +21.3
   * - shift, FF
     - +4,520
     - +1.2

Other S8 figures: setup +30.3 ps (SS), hold +3.6 ps (FF, ``scan_in[1]``
into a gearbox register), port-register skew 29.8 ps (SS), 15.4 ps (TT)
and 9.4 ps (FF), clock-pin slew 39.4 ps at TT, data-pin slew 0.289 ns at
SS. DRC found M7.W.2 again (140 markers), as expected.
