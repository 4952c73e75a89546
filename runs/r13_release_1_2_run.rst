=====================================================
R24: release 1.2 from an empty build folder
=====================================================

A fresh clone of commit ``56c79c6`` ran ``make signoff`` from an empty
build folder, in an empty environment (``env -i`` with only ``HOME`` set
to an empty folder, ``PATH``, ``FLOW_HOME``, ``PYTHON_EXE`` and ``TERM``),
as a new user would run it. The run rebuilt release 1.0's levels, applied
release 1.1's and 1.2's ECOs on the databases that it had just built, and
ran ``signoff run`` on release 1.2's two configurations with every check
of our own at its levels. Wall time was 3 h 55 m (07:25 to 11:20, 14,072 s) and the exit code was
0.

The command's verdicts, from the run's log::

    SIGNOFF PASS btr_port_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS btr_top_eco2: 32 passed; not applicable: antenna, faults

The partition's configuration is signed off while the top is built, so
the top's ``levels`` check read a passing partition verdict. ``record``
passed at both levels (23 of 23 items at each): every figure is within 2%
of S17 and S18.

Every check of our own passed, 10 of 10 in ``build/own/summary.txt``:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.2 levels
   * - layout targets
     - utilization 56.69%, SLVT 6.51% (partition) and 6.02% (all
       levels), channels 9.792 um with no cell in them
   * - scan flush
     - 12 of 12, 56 of 56
   * - four-state reset
     - no control output unknown at either level
   * - IR budget at 1.25 times the power
     - 17.08 mV VDD, 16.57 mV VSS
   * - flat timing
     - setup +15.4 ps (SS), hold +5.2 ps (FF), both modes, no driver unannotated

Comparison with the development build
=====================================

Every stage output of release 1.2 is the same as on the development build
(R22, R23), byte for byte: the synthesized netlists of both levels, the
miters' edge tables, the scan tables, the spare tables, ``final.def``,
``final.v`` and ``final.spef`` (but for its date line) at both levels, and
the partition's Liberty and LEF views. The GDS files differ only in the
date fields of their library and structure records. The databases of
releases 1.0 and 1.1 that the ECOs start from are the same as R21's
(``final.def`` and ``final.v`` of all four levels).

Every figure in both ``report.json`` files equals S17's and S18's. The
only difference is the bench's own run time (``rtl_simulation_s``). The
layout pictures of R22 and R23 (``images/btr_port_eco2_route.png``,
``images/btr_top_eco2_route.png``) show this run's layouts too, since
their DEFs are the same.

Two views are not the same from build to build. Each level's SDC views
(``LEVEL_func.sdc``, ``LEVEL_shift.sdc``) hold the same lines as the
development build's, but the two SRAM derates (``set_timing_derate
-cell_delay`` on ``fakeram7_256x32`` and on the register file) stand in
either order. ``write_sdc`` lists those library cells in an order that
changes from session to session, and the constraints are the same in
either order. Release 1.1's SDC views in this run and in R21 differ in
the same way. The top's timing views were not written on the development
build, so they have nothing to be compared with.

Against release 1.1, the top's LEF abstract is the same byte for byte.
The SDC views name other reference registers for the port budgets, since
each budget is taken at the register nearest its clock's mean arrival
(``at_mean_arrival``) and the ECO moved that mean. The top's ``clk_core``
budgets refer to ``u_reports/drops[0]_reg`` in place of
``u_dispatcher/last_port[0]_reg``, and the partition's ``clk_ring``
budgets to ``u_ring/access_address[6]_reg`` in place of
``u_core_reset_ring/reset_reg``. The budgets themselves are unchanged.

Release sign-off
================

``signoff run --release`` on both configurations, each into a folder of
its own (``build/signoff_release``), on this build. The partition's ran
while the top was built and the top's beside ``make signoff``'s own run of
it.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Verdict
   * - S19
     - ``btr_port_eco2``
     - SIGNOFF PASS, 30 checks
   * - S20
     - ``btr_top_eco2``
     - SIGNOFF PASS, 32 checks

A first try of both with ``--record`` as well stopped at once with SIGNOFF
ERROR ("CI and releases compare figures with the record; write it in a
run of your own"), so the release runs compare with the records of S17
and S18 and write none.

``--release`` was also run on the development build while R24 ran, on
both levels: SIGNOFF PASS with 30 checks (partition) and 32 (top), with
the same figures.

Timing reports
==============

``make signoff`` writes each level's timing reports for each mode at each
corner (``timing/summary.txt``, by ``flow/timing_report.tcl`` on the
routed netlist and its SPEF with the mode's SDC and 5% derates), and
``make handoff`` copies them into the hand-off folders. The worst slack of
each, from the summaries of this run:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup SS
     - Hold SS
     - Hold TT
     - Hold FF
   * - partition, functional
     - +12.8 ps (``u_loop/theta[9]_reg/D``)
     - +26.2 ps
     - +13.3 ps
     - +5.2 ps (``u_delay/g_bank[1].u_sram/u_macro/wdata_in[21]``)
   * - partition, shift
     - +4,328.6 ps
     - +26.4 ps
     - +15.5 ps
     - +5.2 ps
   * - top, functional
     - +39.7 ps (``g_port[2].u_gearbox/queue[2]_reg/D``)
     - +21.1 ps
     - +12.9 ps
     - +5.5 ps (``u_reports/mac_state[2]_reg/SI``)
   * - top, shift
     - +4,358.4 ps (``scan_out[55]``)
     - +28.9 ps
     - +15.3 ps
     - +8.3 ps (``rpt_data[93]_reg/SI``)

The top's functional mode at FF, from its summary::

    func at fast
      path group                         check   slack ps  worst endpoint
      inputs                             hold        20.7  g_port[0].u_gearbox/fec_data[42]_reg/SI
      outputs                            hold        25.0  fec2_data[44]
      registers                          hold         5.5  u_reports/mac_state[2]_reg/SI
      srams                              hold         5.9  u_lists/g_bank[0].u_sram/u_macro/wdata_in[43]
      partitions                         hold        11.2  sym_data[69]_reg/D

The partition's summary is the same as the development build's. These
are the flow's own reports. Sign-off's figures are those of S19 and S20
(top setup +37.6 ps at SS where the report reads +39.7 ps); the cause of
that difference was not traced.

The hand-off views of release 1.2 are in ``build/handoff/btr_port_eco2``
and ``btr_top_eco2``, with ``spares.tsv`` at each level. ``make handoff-port-eco2
handoff-top-eco2`` copied them from this run's folders in 8 s: GDS, LEF,
Liberty at three corners, netlist, SPEF, the SDC of both modes and the
six timing reports of each level.

What was not run: ``make signoff-earlier`` (release 1.0's and 1.1's four
configurations) was not repeated on this commit, since R21 signed them off
from an empty folder and this run rebuilt their databases byte for byte
like R21's. The other machine's flat hold of +4.3 ps on release 1.1 is not
reproduced here (run record R22 and R23, "Two builds of release 1.1").
