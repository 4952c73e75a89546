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
