===========================================
R12 and R13: the top's clock tree and grid
===========================================

Both were worked out on the top as R9 placed it (``5_place.odb`` of R9, with
the 91.0 x 145.5 um partitions), so that the tree and the grid could be
judged before the partitions were rebuilt on the 56% outline. Each trial
ran the tree stage alone (4 threads, about 8 minutes) or the grid and the
sign-off command's own drop script, and was read at the slow and fast
corners with placement parasitics. The clock arrival of every register
clock pin was dumped and grouped by function.

R12: clock tree
===============

R9's tree put the partitions' ``clk_core`` pins on the macro tree with the
clock gates, and the top's 1,138 ungated registers on a register tree
across the whole band and strip. At the slow corner the partitions' pins
came at 175 to 192 ps, so their registers sit 253 ps later (the view's
``max_clock_tree_path``), while the top's own registers spread from 393
to 537 ps. The strip under ``u_port1`` was 60 ps later than the other
strips, because its branch left the band one level deeper.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree
     - Port-register arrivals, SS (ps)
     - Worst clock-pin slew, SS (ps)
     - Hold buffers
   * - R9 (routed, extracted)
     - stock, macro and register trees
     - 393 to 537
     - 86
     - 8,842
   * - R12a
     - stock, ``-balance_levels``, leaf clusters of 12 within 20 um
     - 404 to 565
     - 151
     - not run
   * - R12b
     - stock, leaf clusters of 12 within 20 um
     - 404 to 565 (same tree as R12a)
     - 151
     - not run
   * - R12c
     - own trunk, delay chains balanced once
     - 1,095 to 1,142 (chains placed at the partition origin)
     - 381
     - not run
   * - R12d
     - own trunk, chains beside their branch
     - 457 to 485
     - 99
     - not run
   * - R12e
     - R12d with the tree stage's repair
     - 457 to 485
     - 99
     - 4,648 (4,168 in the strip)
   * - R12f
     - strip 40 ps ahead, gates as macro sinks of 4 within 20 um
     - 434 to 506
     - 89 (55 at FF)
     - 3,723
   * - R12g
     - strip 60 ps ahead, SDC read again after balancing
     - 433 to 531
     - 89
     - 2,910

The stock builder cannot balance this floorplan. Its H-tree spans the band
and the strip as one region, the strip's branches leave the band from
different levels, and its gated branches hang on the macro tree with the
partitions. ``-balance_levels`` changed nothing. The tree is therefore
built from the floorplan (``flow/btr_top_clock.tcl``):

- a trunk of four BUFx12 buffers, from the ``clk_core`` pin to a west and
  an east buffer and from each to a tap above the middle of each
  partition, with equal lengths in each half
- below each tap, the partition's ``clk_core`` pin and three branches, one
  for the band's registers above the partition, one for the strip's input
  registers below it and one for the clock gates of that column
- the tree builder run on the branch nets and the gated nets only
  (``-clk_nets``), with leaf clusters of 12 within 20 um and gates as
  macro sinks in clusters of 4 within 20 um
- after the tree, each branch and each partition pin delayed by a chain of
  BUFx4 until the mean arrival of its registers at the slow corner meets
  the latest of them, the partitions' registers counted at pin arrival
  plus the view's insertion delay

R12d brought the top's port registers to within 29 ps of each other and
the partitions' registers to the same mean (474 ps). Hold repair after
that tree (R12e) still needed 4,648 buffers, 4,168 of them in the strip.
The ADC inputs are budgeted with no minimum delay against the mean clock
arrival, and the check's on-chip variation (5% early on the launch
reference, 5% late on the capture) takes about 30 ps at the fast corner,
so every one of the 672 inputs needs about six buffers when its register
is clocked at the mean. The strip's registers are therefore clocked ahead
of the others (R12f, R12g). Two findings came with it:

- The SDC places the port budgets at the mean arrival when it is read, and
  the tree stage had read it before the delay chains went in. The
  reference then sat 45 ps early at the fast corner. The stage now reads
  the SDC again after balancing (R12g).
- The strip's branch holds the 145 um wire from the band, whose delay does
  not shrink at the fast corner as the buffers' does. A strip 40 ps ahead
  at the slow corner is only about 8 ps ahead at the fast one.

A lead of 60 ps puts the gearbox's FEC registers up to 58 ps after the
mean of the port registers at the slow corner (672 of the 940 port
registers are in the strip), past the 47 ps that sign-off allows, so the
rebuilt top uses 40 ps. Hold stays at about 3,000 buffers, most of them on
the ADC inputs. That is above the few hundred aimed for, and the cause is
the input budget under on-chip variation rather than skew.

R13: grid over the partitions
=============================

S4 dropped 3.49% on VDD and 2.57% on VSS at the partitions' supply pins.
Sign-off's ``ir/VDD.current.csv`` shows where a partition's current
enters the top's grid. Over ``u_port1`` the 223 M6 to M7 crossings carry
48 mA between them, which is the partition's whole current, at 52 uA at
the median and 3.0 mA at the most. So the current is not lumped at one
point: the solver joins the partition's pins as one node, reports that
node once (at the instance's centre, the red point of each partition in
the map) and lets the grid share the current among the pins. The LEF's
pins are already full-length M6 straps, 15 a rail. No ``tool:`` entry is
needed for this.

The bumps fed one M9 strap each (VDD) or two (VSS), because the M9 and M8
straps stood at a 10 um pitch under 16 um pads. The trials below were
read with sign-off's own drop script on R9's placement with the grid
rebuilt, at S4's instance powers, and with the bump points that
``scripts/flow_bumps.py`` gives for that grid (one point every 4 um along
each strap under a pad).

.. list-table::
   :header-rows: 1

   * - Trial
     - M7
     - M8 and M9
     - VDD
     - VSS
   * - S4
     - 0.544 um, 5.4 um pitch
     - 1.6 um, 10 um pitch
     - 3.49%
     - 2.57%
   * - R13a
     - 0.544 um, 5.4 um pitch
     - 1.6 um at 0.9 um spacing, 5 um pitch
     - 1.74%
     - 1.72%
   * - R13b
     - 0.544 um, 5.4 um pitch
     - 1.5 um at 1.0 um spacing, 5 um pitch
     - 1.72%
     - 1.77%
   * - R13c
     - 1.0 um, 5.4 um pitch
     - 1.5 um at 1.0 um spacing, 5 um pitch
     - 1.55%
     - 1.59%
   * - R13d
     - 1.4 um, 5.4 um pitch
     - 1.5 um at 1.0 um spacing, 5 um pitch
     - 1.38%
     - 1.46%
   * - R13e
     - 1.0 um, 5.4 um pitch
     - 2.0 um at 1.0 um spacing, 6 um pitch
     - 1.54%
     - 1.52%
   * - R13f (built in R14 and R15)
     - 1.6 um, 5.4 um pitch
     - 1.5 um at 1.0 um spacing, 5 um pitch
     - 1.27%
     - 1.36%
   * - R13g
     - 0.64 um, 2.16 um pitch
     - 1.5 um at 1.0 um spacing, 5 um pitch
     - 1.11%
     - 1.23%

R13a breaks the M8 and M9 spacing rule for straps of 1 um and wider
(1.0 um), so R13b is the legal form of it. The partitions' node is the
worst point in every trial, and widening M7, where the current turns from
M8 down to the partitions' M6 pins, gained more than the upper layers.
Wider M8 and M9 at a wider pitch (R13e) gained nothing over R13c. The
top's own signals use almost none of M7 (0.00% in R9's global route), so
the wider straps cost no routing, and the rebuilt top took R13f. Its
sign-off (S7) then found the deck's limit of 0.64 um on the width of an M7
strap, which R13g keeps with more straps of the same total width, at a
lower drop.
