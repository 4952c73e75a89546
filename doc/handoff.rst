=====================
Temagami-BTR hand-off
=====================

The hand-off holds the views of both levels, ``btr_port`` and
``btr_top``, as ``make handoff`` collects them in
``build/handoff/LEVEL/`` for release 1.0, in ``build/handoff/LEVEL_eco/``
for release 1.1 and in ``build/handoff/LEVEL_eco2/`` for release 1.2.
Each view is a copy of a file that the level's
flow writes from its final routed database, the database that the
level's sign-off run reads. The chip integrates
``btr_top``. The partition's views are delivered as well, because the
top's GDS, netlist and SPEF hold ``u_port0`` to ``u_port3`` as instances
of it, and flat timing needs its netlist and SPEF.

Release 1.2
===========

Release 1.2 is delivered in ``build/handoff/btr_port_eco2/`` and
``build/handoff/btr_top_eco2/``, with the same file names as release 1.0's
views and a table of each level's spare cells (``spares.tsv``: name,
master, place in um and cluster). Both levels were made by ECOs on release
1.1's routed databases: the partition by ``make port-eco2`` (run R22,
signed off as S17) and the top by ``make top-eco2`` with the partition's
release 1.2 views (run R23, signed off as S18). Pins, pin order and outline
are unchanged at both levels. The Liberty views, netlists, SPEF and GDS
are new: the ring reset's second synchronizer stage takes the falling edge
of ``clk_ring``, spare cells stand in free space, and at the top the core
clock trunk has nine more buffers (Temagami-BTR integration notes).

Release 1.2 was first delivered as commit ``56c79c6``, and its views were
rebuilt by ``make signoff`` on a fresh clone of it from an empty build
folder (run R24, ``signoff run --release`` S19 and S20). Their netlists, SPEF, GDS (but for
its date records), the partition's Liberty and LEF views and the spare
tables are the same as those of the development build where S17 and S18
were signed off. The top's LEF abstract is the same as release 1.1's byte
for byte. The SDC views hold the same constraints as release 1.1's, but
each port budget names the register nearest its clock's mean arrival as
its reference pin, and the ECO moved that mean: the top's ``clk_core``
budgets now refer to ``u_reports/drops[0]_reg`` and the partition's
``clk_ring`` budgets to ``u_ring/access_address[6]_reg``. The two SRAM
derates in the SDC views may stand in either order from one build to the
next.

The shift-mode SDC views leave ``scan_en`` free and time it on every
chain's clock with half the period as its budget, as the shift constraints
of releases 1.0 and 1.1 do. To meet that budget the ring reset
synchronizer's falling-edge flop at each level was taken off ``scan_en``
by a metal-only stage on release 1.2's routed databases (run R27). The
views of both levels were written anew from that layout, and ``make
signoff`` on them gives SIGNOFF PASS at both levels (R28). The spare
tables leave out the two tie cells that the stage used.

Release 1.1
===========

Release 1.1 is delivered in ``build/handoff/btr_port_eco/`` and
``build/handoff/btr_top_eco/``, with the same file names as release 1.0's
views. Both levels were made by ECOs on release 1.0's routed databases:
the partition by ``make eco`` (run R19, signed off as S13) and the top by
``make top-eco`` with the partition's release 1.1 views (run R20, signed
off as S14). Release 1.1 is commit ``2f84e76``, and its views were
rebuilt by ``make signoff`` on a fresh clone of it from an empty build
folder (run R21). Pins, pin order and outline are unchanged at both
levels. In R21 the LEF abstracts and the SDC files of both levels are the
same as release 1.0's byte for byte, and the Liberty views, netlists, SPEF
and GDS are new.
The table below gives release 1.0's views, which release 1.1's follow
view for view.

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.1 file
     - Built by
   * - GDS
     - ``btr_port_eco/btr_port.gds``, ``btr_top_eco/btr_top.gds``
     - ``flow/eco_function.tcl`` and ``flow/eco_top.tcl``, then
       ``flow/final.tcl`` and ``scripts/flow_gds.py``
   * - LEF, Liberty SS, TT, FF, SDC
     - ``btr_port.lef``, ``btr_port_{slow,typical,fast}.lib``,
       ``btr_port_{func,shift}.sdc`` and the top's alike
     - ``flow/abstract.tcl`` on the ECO's final layout, one corner a session
   * - Netlist, SPEF
     - ``btr_port.v``, ``btr_port.spef``, ``btr_top.v``, ``btr_top.spef``
     - ``flow/final.tcl`` on the ECO's database
   * - Timing reports
     - ``timing/`` in each folder
     - ``flow/timing_report.tcl``, one mode and corner a session

Views
=====

The table stands at release 1.0. Both levels were built from the RTL of
commit ``29d2d34`` by the release runs of the run record "R16 and R17:
both levels from a clean checkout, and release 1.0": the partition as R16
and the top as R17g, signed off as S9 and S12. Each view is rebuilt by ``make handoff`` from a clean
checkout. We refresh the commit, the runs and the table at each release.

.. list-table::
   :header-rows: 1
   :widths: 20 24 30 10 16

   * - View
     - File
     - Built by
     - Run
     - Rests on
   * - GDS
     - ``btr_port.gds``
     - ``make port``, ``scripts/flow_gds.py`` from the final DEF with the
       kit's cell GDS
     - R16, signed off as S9
     - empty SRAM cells
   * - LEF abstract
     - ``btr_port.lef``
     - ``make abstract``, ``flow/abstract.tcl`` (``VIEW=lef``)
     - R16
     -
   * - Liberty SS, TT, FF
     - ``btr_port_slow.lib``, ``btr_port_typical.lib``,
       ``btr_port_fast.lib``
     - ``make abstract``, ``flow/abstract.tcl`` (``VIEW=lib``), one corner
       a session, on the final SPEF
     - R16
     - typical-only SRAM views (estimates)
   * - Netlist
     - ``btr_port.v``
     - ``make port``, ``flow/final.tcl``
     - R16, signed off as S9
     -
   * - SPEF
     - ``btr_port.spef``
     - ``make port``, ``flow/final.tcl``
     - R16, signed off as S9
     -
   * - SDC, functional and shift
     - ``btr_port_func.sdc``, ``btr_port_shift.sdc``
     - ``make handoff``, ``flow/abstract.tcl`` (``VIEW=sdc``), one mode a
       session
     - R16
     -
   * - Timing reports
     - ``timing/MODE_CORNER.rpt`` and ``.tsv``, ``timing/summary.txt``
     - ``make handoff``, ``flow/timing_report.tcl``, one mode and corner a
       session, and ``scripts/timing_summary.py``
     - R16
     - typical-only SRAM views (estimates)
   * - GDS
     - ``btr_top.gds``
     - ``make top``, ``scripts/flow_gds.py`` from the final DEF with the
       kit's cell GDS and the partition's LEF and GDS
     - R17g, signed off as S12
     - the partition's GDS above, empty SRAM cells
   * - LEF abstract
     - ``btr_top.lef``
     - ``make handoff``, ``flow/abstract.tcl`` (``VIEW=lef``)
     - R17g
     -
   * - Liberty SS, TT, FF
     - ``btr_top_slow.lib``, ``btr_top_typical.lib``,
       ``btr_top_fast.lib``
     - ``make handoff``, ``flow/abstract.tcl`` (``VIEW=lib``), one corner
       a session, on the final SPEF
     - R17g
     - the partition's Liberty views, typical-only SRAM views (estimates)
   * - Netlist
     - ``btr_top.v``
     - ``make top``, ``flow/final.tcl``
     - R17g, signed off as S12
     - the partition's netlist
   * - SPEF
     - ``btr_top.spef``
     - ``make top``, ``flow/final.tcl``
     - R17g, signed off as S12
     - the partition's SPEF
   * - SDC, functional and shift
     - ``btr_top_func.sdc``, ``btr_top_shift.sdc``
     - ``make handoff``, ``flow/abstract.tcl`` (``VIEW=sdc``), one mode a
       session
     - R17g
     - the partition's Liberty views
   * - Timing reports
     - ``timing/MODE_CORNER.rpt`` and ``.tsv``, ``timing/summary.txt``
     - ``make handoff``, ``flow/timing_report.tcl``, one mode and corner a
       session, and ``scripts/timing_summary.py``
     - R17g
     - the partition's Liberty views, typical-only SRAM views (estimates)

The Liberty corners are SS at 0.63 V and 100 C, TT at 0.70 V and 25 C,
and FF at 0.77 V and 0 C.

What the views rest on
======================

- The kit's SRAMs have no layout. Each SRAM is an empty cell in the GDS,
  named after its macro (``fakeregfile_32x46``, ``fakeram7_256x32``,
  ``fakeregfile_128x64``), and must be filled with the real macro's layout
  at chip level. DRC and LVS of both levels ran with those cells empty.
- The partition's views in this hand-off are the ones that the top was
  built with and signed off with. Run S12 read exactly this LEF, these
  three Liberty files and this GDS of ``btr_port``.
- The kit's SRAM views exist at the typical corner only, and every corner
  reads them with a 10% derate on their cell delays. Every SS and FF arc
  that passes an SRAM is therefore an estimate, in the Liberty views of
  both levels.
- The SRAM power in every power and drop figure is a stated load, so
  those figures are estimates too. The grid's figures are in Temagami-BTR
  power grid.
- The top's timing views and its sign-off rest on the partition's Liberty
  views. Flat timing across both levels is our own check
  (``scripts/flat_timing.py``); its figures for the release are in the
  run record "R16 and R17: both levels from a clean checkout, and release
  1.0".

Notes on single views
=====================

- The Liberty views are written from the functional constraints without
  the driving cells, because the timing model would otherwise count the
  clock port's driver into every arc. They are written on the routed clock
  trees, so each corner carries its own insertion delay.
- Each SDC is the mode's constraints as read on the routed tree, with the
  clocks propagated. Port delays name as their reference the clock pin of
  the register at the mean clock arrival, so the SDC is read with the
  level's own netlist and not with its abstract.
- The SPEF comes from one extraction with the kit's RC rules, and every
  corner reads the same file.
- The netlist leaves out fill, tap and decap cells, which are in the GDS
  only.
- The abstracts obstruct every layer that the level uses over its whole
  outline: M1 to M6 for the partition and M1 to M9 for the top.
- ``make handoff`` builds every view that is missing or older than its
  inputs, through the targets named above, and then copies it.
- The timing reports read each mode at each corner in a session of its
  own, on the routed netlist and its SPEF with the mode's SDC and its 5%
  derates, as sign-off does. Per path group (inputs, outputs, registers,
  resets, ``scan_en``, which has paths in shift mode only, SRAMs, the
  partitions' pins at the top, and each crossing, which carries a maximum
  delay and no hold check) they give the worst setup and
  hold path, and per clock the insertion delay, spread and slew at register,
  port-register, SRAM and partition clock pins. They judge nothing: slack
  is the sign-off command's. Register-to-register and SRAM slack equal
  sign-off's (the partition's +11.1 ps setup at SS and +5.2 ps hold at FF,
  the top's +14.0 ps and +5.5 ps); paths from input ports read up to 13 ps
  more hold than sign-off's, because the reports take the flow's driving
  cell and load on the ports and sign-off its own. Clock figures are late
  arrivals with the 5% derate.
