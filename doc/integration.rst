===============================
Temagami-BTR integration notes
===============================

Temagami-BTR is delivered as one hard block, ``btr_top``, that holds the
four hardened partitions ``u_port0`` to ``u_port3``. Its signal pins lie on
M5 along its north and south edges, its supply pins are the M9 straps over
its whole area, and its abstract obstructs M1 to M9 over the whole outline,
so no chip route may cross it. This note gives what the chip needs and the
views do not state. The views themselves are listed in Temagami-BTR
hand-off. The current release is 1.2 (commit ``56c79c6``, sign-off runs S17 to S20
and release run R24), an ECO on release 1.1's layouts (commit ``2f84e76``,
S13 to S16 and R21), which was an ECO on release 1.0's (S9 and S12). The
figures that remain open or rest on estimates are listed at the end.

Release 1.2 changes no pin, no pin order, no outline, no port budget and
no constraint. A ring frame sent in the first ring cycle after
``rst_ring_n`` rises is now taken whichever half of the ring cycle the pin
rose in, as these notes have promised since release 1.0 (see Resets).
Spare cells stand in free space at both levels (see Spare cells), and the
top's core clock trunk has nine more buffers (see Clocks). The timing views
of both levels were written again from the new layouts. In the SDC views
the port budgets of ``clk_core`` at the top and of ``clk_ring`` in the
partition name another reference register, the one now nearest the
clock's mean arrival (Temagami-BTR hand-off).

Release 1.1 changes no pin, no pin order, no outline, no port budget and
no constraint. The ONU table's start phase now holds across frame starts
(Temagami-BTR specification, Frame reference). Inside the partition 266
cells were added and 101 removed, and inside the top the ring clock got
tap buffers at the partitions and one SRAM clock a delay buffer (see
Clocks). The timing views of both levels were written again from the new
layouts, so a chip that timed release 1.0 must read release 1.1's views.

Placement
=========

The outline is 385.344 x 195.75 um (run R17g). The block was built and
signed off in R0, with its south edge toward the four ADCs and its north
edge toward the FEC decoder and the MAC. Inside it the partitions, each
86.40 x 136.89 um, stand in R0 in a row above an 8.64 um strip of ADC
input registers, at x = 5.184 + 96.192 P um and y = 8.64 um for
``u_portP``, with 9.792 um channels between them. The top's own logic and
SRAMs fill the 50.22 um band above them.

- We place the partitions on 0.576 um steps from the top's origin, a
  common multiple of the M3, M5 and M7 pitches, so that their pins stay on
  the top's tracks. The chip should place ``btr_top`` on the same steps.
- A mirror about the vertical axis (MY) keeps the pins on their edges and
  tracks but reverses the order of the ports along each edge and moves the
  bump plan against the grid. A rotation by 90 degrees would put the M5
  pins on vertical edges and is not supported.

Pins
====

Every signal pin is on M5. Positions are the pin centres in um from the
block's west edge, in release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 34 10 24 32

   * - Pins
     - Edge
     - From x to x (um)
     - Note
   * - ``adc0_sample[167:0]`` to ``adc3_sample[167:0]``
     - south
     - 14.9 to 81.9, plus 96.192 a port
     - straight below each partition's own ``adc_sample`` pins, bit 0 at
       the west end
   * - ``fec0_*``, ``fec1_*``
     - north
     - 9.8 to 52.4 and 106.0 to 148.6
     - above the west half of ports 0 and 1
   * - ``fec2_*``, ``fec3_*``
     - north
     - 236.7 to 279.3 and 332.9 to 375.5
     - above the east half of ports 2 and 3
   * - ``scan_in``, ``scan_out`` of ``u_portP``
     - north
     - 54.6 to 63.7, 150.8 to 159.9, 225.4 to 234.5, 321.6 to 330.7
     - beside each port's fec pins, on the side toward the centre
   * - ``ring_in_*``, the top's own scan pins, ``scan_en``, ``clk_ring``,
       ``rst_ring_n``, ``clk_mac``, ``rst_mac_n``, ``mac_*``, ``clk_core``,
       ``rst_core_n``, ``ring_out_*``
     - north
     - 162.0 to 223.3
     - in the middle, between ports 1 and 2, in that order from west to
       east

Supply pins are 77 VDD and 77 VSS straps on M9, 1.5 um wide and running
the full height of the block, with the two nets alternating every 2.5 um.

Power and bumps
===============

The grid was designed for the package's bump plan: bumps on a 50 um grid
with 16 um pads, alternating VDD and VSS in a checkerboard, centred on the
block's outline with a VDD bump at the south-west corner of the array
(8 x 4 bumps on the current outline). The grid, the bump sites and the
drop figures are in Temagami-BTR power grid. Any other bump positions need
a new IR analysis. The M9 straps of each net stand 5 um apart, so every
16 um pad lands on three straps of its net wherever it falls.

At TT the block draws 140.9 mW in the steady part of its peak workload
(run S12), 201 mA from 0.7 V, or 252 mA at the 1.25 times that the drop
limit is stated for. The SRAM share of that figure is a stated load, so
the power is an estimate.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Setup / hold uncertainty
     - Serves
   * - ``clk_core``
     - 1.0625 GHz
     - 941 ps
     - 28.2 ps / 8 ps
     - data path, lists (read side), dispatcher, gearboxes, report buffer
   * - ``clk_mac``
     - 518.4 MHz
     - 1929 ps
     - 57.9 ps / 8 ps
     - allocation-list writes and report reads
   * - ``clk_ring``
     - 100 MHz
     - 10 ns
     - 300 ps / 8 ps
     - register ring

The three clocks are asynchronous to each other, and there are no
generated or divided clocks. Every crossing inside the block passes a
synchronized toggle or handshake, and the block's own constraints bound
each direction to one core period. The chip must treat the three clocks
as unrelated and need not align them. In shift mode every clock runs at
10 ns.

The block's Liberty views were written from the routed layout with the
clock trees built, so their arcs at the pins include the insertion delay.

Two figures of release 1.0's hand-off timing reports were traced to the
top's clock trees and changed in release 1.1 (run record R20):

- The ring clock reached the partitions' ``clk_ring`` pins with 218 ps
  (``u_port0``), 92, 98 and 193 ps (``u_port3``) of slew at SS. The stock
  tree drove the four pins and the ring's two clock gates from two BUFx8
  in the middle of the band, so the outer partitions hung at the end of
  about 110 um of wire, and the router keeps M4 to M7 only for clock nets
  that drive buffers alone, so these nets ran on M2. Each pin now has a
  BUFx12 tap above it. The outer two are fed through a repeater halfway,
  and the inner two from the net above their BUFx8, so that their pins do
  not arrive later, since the ring scan input of ``u_port1`` holds by only
  11 ps at FF. The pins now see 17 to 18 ps of slew at SS. The partition's
  Liberty view was characterised with a BUFx2 at its pin, so timing at the
  top could not see the slow edge, but flat timing could: release 1.0's
  worst flat hold (+2.2 ps at FF) was a ring path inside ``u_port0``.
- The three SRAM clock pins on ``clk_core`` do not arrive with the core
  registers (mean 490 ps at SS). The report buffer's SRAM hung on a leaf at
  the clock gates' level, because the tree builder counts a clock gate's net
  as a leaf and balances only pins named ``CLK``, so it arrived 110 ps
  early and its write data was the top's worst setup path (+14.0 ps). A
  BUFx4 ahead of that leaf now clocks it at 407 ps. A second buffer would
  leave its address inputs, whose kit view asks 50 ps of hold, about 11 ps
  at FF. The allocation lists' read clocks arrive 55 and 57 ps after the
  mean, at the leaves of the band's latest branch, and we keep that skew:
  their read address comes from the dispatcher's registers on earlier
  branches and keeps +68 and +66 ps at SS, against about 15 ps at the mean,
  while their read data keeps +82 and +111 ps.

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Arrival at SS (release 1.0, 1.1)
     - From the mean
     - Worst setup at SS
   * - ``u_lists/g_bank[0].u_sram/u_macro/rclk``
     - 545 ps, 545 ps
     - +55 ps
     - read address +68 ps, read data +82 ps
   * - ``u_lists/g_bank[1].u_sram/u_macro/rclk``
     - 547 ps, 547 ps
     - +57 ps
     - read address +66 ps, read data +111 ps
   * - ``u_reports/u_sram/u_macro/clk``
     - 380 ps, 407 ps
     - -83 ps
     - write data +38 ps, read data +653 ps

The SRAM views are typical only, so these figures are estimates at SS and
FF. They come from the trace sessions on the ECO's layout with the flow's
extraction (run record R20).

Release 1.2 traced the top's own ``clk_core`` trunk, whose tree pins sign-off
does not judge (run record R23). Five pins were far over the 60 ps of the
registers' clock pins at SS, and each was a fault, now fixed in the top's
ECO. Every ``clk_core`` tree pin now reads 53 ps or less at SS.

- ``clk_core_strip0/A`` to ``clk_core_strip3/A`` read 145 to 165 ps. Each
  strip branch hangs below a partition, which blocks M1 to M6, and the
  channels beside it have no rows, so the last BUFx4 of the branch's delay
  chain drove about 230 um of wire down a channel. A head buffer at the top
  of the gap east of each partition and a foot buffer in the strip now
  carry the branch down, with a wide and spaced M5 rule between them, and
  the chain's last buffer is a BUFx8. Each strip has a gap of its own,
  since two feeds in one channel coupled 16 fF into each other.
- ``clk_core_west/A`` read 130 ps. The tree builder's own repair put one
  buffer at the junction under ``clk_core_root`` to drive the whole
  121 um west arm, and a repeater halfway now splits it.

The port-register skew at SS fell from 40.9 to 37.6 ps in the trace session
(sign-off figure in the table at the end), and the worst hold at FF stayed
5.5 ps.
The port budgets below count from the mean clock arrival at the block's
own registers.

Port budgets
============

An input delay is the part of the period used outside the block before
the pin, and an output delay the part left outside after it. Every
minimum delay is 0, so neither side lends hold margin to the other. The
block assumes a ``BUFx2_ASAP7_75t_R`` driving every input and 4 fF on
every output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``adcP_sample``
     - ``clk_core``
     - 380 ps
     -
   * - ``fecP_*``
     - ``clk_core``
     -
     - 470 ps
   * - ``mac_*``
     - ``clk_mac``
     - 45% (868 ps)
     - 45% (868 ps)
   * - ``ring_*``
     - ``clk_ring``
     - 50% (5 ns)
     - 50% (5 ns)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - the chain's clock (``scan_en`` on each of them)
     - 50% of 10 ns in shift
     - 50% of 10 ns in shift

The ADC and FEC budgets hold in both modes. The reset pins are
asynchronous, and inside the block each is bounded to one core period on
its way to the synchronizers.

In shift mode ``scan_en`` carries its budget on ``clk_core``, ``clk_mac``
and ``clk_ring`` alike, because it enables chains of all three, and every
one of its sinks meets it at both levels of every release. In release 1.2
the worst setup slack from ``scan_en`` is +3,888.2 ps in the partition and
+3,582.5 ps at the top at SS, and the worst hold slack +23.5 ps and
+28.7 ps at FF (our own ``scan_en`` check in R28). The ring reset
synchronizer's falling-edge second stage of release 1.2 is not a sink,
since its SE pin is tied high (Scan and test).

Resets
======

``rst_core_n``, ``rst_mac_n`` and ``rst_ring_n`` are active low and
asynchronous at the pins, and each reaches only a two-flop synchronizer in
every domain that it clears. Each must be held low for at least 40 ns with
all three clocks running. That is four periods of ``clk_ring``, the
slowest clock that samples a reset. No order is required. Each reset may
be asserted alone, at any time, or together with the others, and what a
reset of one domain alone does is given in Temagami-BTR specification and
plan, section Resets. After the resets are released:

- after a core reset the ONU tables are swept for 256 core cycles, and no
  burst is dispatched before the sweep ends
- ``mac_alloc_ready`` rises three MAC edges after ``rst_mac_n`` rises, and
  the MAC writes its first list from then on
- after a core or MAC reset no burst is dispatched until a swap is
  accepted at a frame start, and a frame start at least 300 core cycles
  after the core reset ends still arms a burst at frame cycle 0
- a ring frame sent in the first ring cycle after ``rst_ring_n`` rises is
  taken as usual, whichever half of the ring cycle the pin rose in. From
  release 1.2 the ring domain's synchronizer releases each node at a
  falling edge of ``clk_ring``, and a frame is taken when the input
  register samples its command word at or after the first rising edge at
  which the synchronizer takes the released pin (Temagami-BTR specification
  and plan, section Ring reset release). Releases 1.0 and 1.1 lost that
  frame when the pin rose in the first half of a cycle, so a chip built on
  them must send the first frame one ring cycle later. The master should
  send nothing while the pin is low

MAC interface
=============

All ``mac_`` ports are on ``clk_mac``. The full rules are in Temagami-BTR
specification and plan, section Allocation lists, and in Temagami-BTR
interface, sections Frame timing, List entry, Report word and Requests that
meet.

The block keeps two allocation lists of 128 entries, and the MAC writes
only the next one. It writes the list from address 0, one entry a cycle, while
``mac_alloc_ready`` is high, and a write while ready is low is dropped and
flagged. It asks for the swap by holding ``mac_alloc_swap`` high in the
cycle of ``mac_frame_start``. The swap is accepted only if entry 0 has been
written since the last swap or reset. Ready then stays low for four to six
MAC cycles while the list select crosses to the core and back, and
``mac_alloc_bank`` changes at the edge where ready rises again. A frame
start without an accepted swap gives an empty frame and is never a replay
of the old list. Frame starts must be at least 64 MAC cycles apart.

Burst reports are read over a four-phase handshake. The MAC raises
``mac_rpt_req`` and holds it until ``mac_rpt_ack`` rises, and the block
holds ``mac_rpt_ack`` high until the request falls. ``mac_rpt_data`` is
valid while the acknowledge is high. When no word is waiting, or while the
core is in reset, the acknowledge comes with ``mac_rpt_empty`` set and data
0. Every request is answered.

The register ring carries 16-bit frames of a command and a data word on
``clk_ring``, with an idle cycle between frames, and the master keeps one
frame on the ring at a time. A frame that addresses no node returns after
11 ring cycles. The frame format and register map are in Temagami-BTR
interface, section Register ring.

Scan and test
=============

The block is full scan. Every register is a scan flop, including the reset
synchronizers, and no register has an asynchronous reset. Chains are
stitched by location within one clock domain each, so no lockup latches
are needed. In shift mode every clock runs at 10 ns, and ``scan_en`` is 1
while the chains shift and 0 in each capture cycle. Clock gates take
``scan_en`` as their test enable. In functional mode ``scan_en`` must be
held at 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Chains
     - Clock
     - Flops a chain
   * - ``scan_in[5:0]``, ``scan_out[5:0]``
     - top's own 0 to 5
     - ``clk_core``
     - 348 or 349
   * - ``scan_in[6]``, ``scan_out[6]``
     - top's own 6
     - ``clk_mac``
     - 133
   * - ``scan_in[7]``, ``scan_out[7]``
     - top's own 7
     - ``clk_ring``
     - 99
   * - ``scan_in[12P+18:12P+8]``, ``scan_out`` alike
     - ``u_portP`` chains 0 to 10
     - ``clk_core``
     - 321 or 322
   * - ``scan_in[12P+19]``, ``scan_out`` alike
     - ``u_portP`` chain 11
     - ``clk_ring``
     - 82

That makes 56 chains, 2,323 flops in the top's own logic and 3,620 in each
partition. The counts are those of the current build. The flow writes them
with each chain's first and last flop, and every chain was shifted through
on the routed netlists of both levels by our own flush check (12 of 12 in
the partition, 56 of 56 at the top).

From release 1.2 the second stage of the ring reset synchronizer at each
level (``u_ring_reset/reset_reg``) is a falling-edge scan flop
(``SDFLx1``) in the middle of its level's ``clk_ring`` chain, just after
the first stage (``u_ring_reset/stage1_reg``). Its SE pin is tied high by
a spare tie cell and its SI pin takes its own D net, so ``scan_en`` does
not reach it and it takes the first stage's bit in shift and capture
alike. It takes that bit half a cycle later, so the chain shifts through
one flop fewer than it holds (98 shift cycles for the top's chain 7 of 99
flops, 81 for each partition's chain 11 of 82), and after a shift its bit
equals its predecessor's. An ATPG tool must be given the flop's edge and
its tied SE pin.

No ATPG has been run, so there are no patterns and no fault coverage
figure. The SRAMs are not on the chains and have no built-in self test.

Spare cells
===========

Release 1.2 adds clusters of spare cells in free space at both levels, so
that a small later fix can be made in metal alone. Every spare is named
``spare_cNN_KIND_M``, with its inputs tied low by a tie cell of its own
cluster and its output open. A cluster holds two ``INVx1``, one each of
``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``AO21x1``, ``OA21x2``, ``XNOR2x2``
and ``BUFx2`` (all RVT), two ``SDFHx1`` scan flops (LVT, like every flop
of the design), two ``TIELOx1`` and one spare ``TIEHIx1``. The cluster
nearest each level's ring reset synchronizer also holds an ``SDFLx1``.

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Cells
     - Places (cluster centres, um)
   * - ``btr_port``
     - 15, about 28 x 27 um apart
     - 211 (24.86 um2)
     - x = 15.7, 43.9 and 72.0 at y = 14.6, 41.5, 68.7, 95.5 and 122.4,
       clear of the SRAMs. The ``SDFLx1`` is in cluster 13 at (43.8, 122.5)
   * - ``btr_top``
     - 24, about 48 um apart
     - 337 (39.56 um2)
     - band rows at y = 158.0 and 182.5 and the strip at y = 4.9, at
       x = 25.8, 73.7, 121.6, 165.8 (169.4 in the strip), 220.9 (217.3),
       265.2, 313.1 and 361.0. None is in a channel. The ``SDFLx1`` is in
       cluster 3 at (165.8, 157.9)

The hand-off folder of each level lists every free spare with its master
and place (``spares.tsv``). Release 1.2 uses one ``TIEHIx1`` at each level
to tie the ring reset flop's SE pin (``spare_c13_tiehi_0`` in the
partition and ``spare_c03_tiehi_0`` at the top), which the tables leave
out. The spare flops are on no clock net and in no
chain. A fix that uses one must join it to its clock leaf and stitch it
into the chain of its domain.

Open and estimated figures
==========================

Both levels of release 1.1 give SIGNOFF PASS in the release run R21 and
with ``--release`` (S15, S16), and flat timing across them passes in both
modes. Both levels of release 1.2 give SIGNOFF PASS in ``make signoff``
(R28) with the shift constraints of this hand-off, which time
``scan_en``, and flat timing across them passes in both modes. What
remains open:

.. list-table::
   :header-rows: 1
   :widths: 30 44 12 14

   * - Item
     - Figure
     - Target
     - Run
   * - Hold cells at the top
     - 2,369 delay cells, most of them on the ADC inputs, which carry no
       minimum input delay; a chip that guarantees the ADC data a minimum
       delay after the clock could remove most of them
     - a few hundred
     - R17g
   * - Port-register skew at the top, SS
     - 38.4 ps at SS in release 1.2 (40.9 ps in release 1.1), 8.6 ps
       under the limit
     - 47.05 ps
     - S18
   * - Review finding R4-4, releases 1.0 and 1.1
     - a ring frame sent in the first ring cycle after ``rst_ring_n`` rises
       is lost when the reset rises in the first half of a ring cycle
       (Temagami-BTR design review); fixed in release 1.2
     - none
     - 1.2 bench

These figures rest on models that are estimates:

- The kit's SRAM views exist at the typical corner only, and every corner
  reads them. The constraints derate their cell delays by 10% (twice the
  on-chip variation), so every path into or out of an SRAM is an estimate
  at SS and FF.
- The SRAM power is a stated load for each macro (1.5, 1.2 and 2.0 mW), so
  the power and every drop figure are estimates in that share.
- The top's sign-off timed it on the partition's Liberty views and
  abstract. Flat timing on both netlists and SPEF is our own check
  (Temagami-BTR verification, section Flat timing).
- The kit's SRAMs have no layout, so the GDS holds each SRAM as an empty
  cell named after its macro, to be filled at chip level.
