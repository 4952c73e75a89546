===========================
Temagami-BTR verification
===========================

The block is verified at the pins of ``btr_top`` by one self-checking
testbench, ``btr_tb``, built by Verilator. Each run reads one generated case
from ``tests/cases``, drives the four ADC ports, the MAC interface and the
register ring, and compares every fec word, every report word and every
register read with what the reference model and the interface description
give. The partition ``btr_port`` has no bench of its own. It is tested
where it stands, as ``u_port0`` to ``u_port3`` in this bench.

Testbench
=========

Clocks and inputs
-----------------

``clk_core`` runs at the period given by ``+period_ns`` (0.941 ns),
``clk_mac`` at 1.929 ns and ``clk_ring`` at 10 ns. Their first rising edges
are at 1.0, 1.3002 and 1.0004 ns. Every half period is a whole number of
half picoseconds, so the phases keep edges of different clocks at least
0.1 ps apart for the whole run. No crossing then depends on the order of
two edges in one time step, and RTL and netlists with zero-delay clock
trees resolve every crossing alike. The bench runs at a time precision of
100 fs for this.

Every input changes on a falling edge of its own clock, and every output
is sampled there. The bench keeps its own random generator, since
gate-level runs reseed ``$urandom``. No output is judged before the first
reset has been released.

Stimulus and frame timing
-------------------------

The bench works out frame cycle 0 of each frame from its own clocks, as the
interface description gives it (Frame timing): the word sampled 20 core
edges after C1. It places the stimulus of every burst at its frame cycles.
A segment covers each burst with two words before it and four after it,
merged where bursts meet. Outside the segments the ADC words are zero.

The MAC side writes each list from address 0, one write per MAC cycle while
``mac_alloc_ready`` is high. Each port's sub-list ends with a cleared entry,
written ahead of the port's last burst so that the last write of a list is
a real entry. Frame starts come when the case says, and frames are shorter
than 125 us except one full-length frame in ``test=frame_edges``. The report
reader runs four-phase reads without a pause unless the case holds it. The
ring master keeps one frame on the ring and waits for it to return.

Checks in every run
-------------------

- Every fec word equals the model's gearbox word, with ``first`` and
  ``last``, in exactly the cycle that the interface description gives
  (Latency): the first word 44 edges after the edge that samples the
  burst's first ADC word, every later word in the cycle in which its 64th
  bit is queued, and the padded last word with the last ``sym_`` word or
  one cycle later when that word also sends a full one. Any other word is
  an error, so a burst that is duplicated, lost, early or late is caught.
- Report words are matched per port, in order, against the model's words
  with the port number in bits 31:30. Every expected report must be read by
  the end of the run. A final read must then return ``mac_rpt_empty`` with
  data 0, and ``RPT_LEVEL`` must read 0.
- ``mac_alloc_ready`` is low after the edge that samples an accepted swap,
  for four to six MAC cycles. ``mac_alloc_bank`` flips once for each
  accepted swap, no later than ready rises, and never otherwise. It is 0
  when ready rises after a core reset.
- ``mac_rpt_ack`` rises only after a request and falls only after the
  request has fallen. Data is 0 with ``mac_rpt_empty``.
- ``ring_out_valid`` is never high without a frame on the ring. A returned
  frame has done set, hop count 0 and the expected error bit, and a write
  returns its data word unchanged.
- After a reset pin falls, the outputs of its domain (``fecP_valid``,
  ``mac_rpt_ack``, ``mac_alloc_ready``, ``ring_out_valid``) are low from the
  third rising edge of its clock until the reset ends.
- The top's ``STATUS`` is read at the end of the frames that the case
  names and at the end of the run, and cleared by writing ones.
- A watchdog ends the run at twice the case's simulated time plus 100 us.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 16 34 32 18

   * - Run
     - Drives
     - Checks beyond every run's
     - Covers
   * - ``test=workload``
     - 12 bursts per port back to back at the 4-cycle guard, 120 to 400
       cycles, random payload, within 20 ppm. All ports start at cycle 0
       with one length. A second frame of three bursts per port follows.
     - figures below, ``BURSTS``, ``UNLOCKED``, port ``STATUS``
     - DR-2, DR-10, DR-11, four report words in one cycle
   * - ``test=returning``
     - A-A at guards of 4, 12 and 40 cycles, A-B-A with short and long B,
       A-B-A-B, A-B-C-A, A-A-A with weak returns, and the same ONUs from
       the table in the next frame. A and B differ by 160 ppm. In a third
       frame each port's last burst is a weak return whose entry follows 16
       skipped ones. It reaches the port two cycles before its start, in the
       cycle of the table write of the port's first burst, so its table read
       returns after the burst has started. A fourth frame has A-A at guards
       of 4, 8, 11 and 12 cycles with weak returns and with a chain of
       strong ones, A-A after a silent and after a slipping burst (3,000
       ppm, locked line, unlocked error mean), and A-B-A.
     - start values as the model's table, forwarding and live rules give
       them, also from a read that returns after the start, top ``STATUS``
       bit 1
     - DR-7, R3-1, DR-2, table read in flight
   * - ``test=silent``
     - Noise-only grants to ONUs with a locked entry and to new ones, weak
       bursts of the same ONUs after them. ``LOCK_LINE`` is set to 300.
     - unlocked reports, ``UNLOCKED`` and ``STATUS`` bit 1, the weak bursts
       start from the entry that was locked before
     - R2-3
   * - ``test=offset``
     - A first frame after power-up in which port 0 has 15 skipped entries
       ahead of a burst at cycle 21, then a burst at 200. Then 2,400-cycle
       bursts at +100 and -100 ppm, drifting by +1 and -1 ppm per 1,000
       cycles, then a weak burst from the table. ``LOOP_GAIN`` is set to
       KP 4, KI 3.
     - the burst at cycle 21 late, top ``STATUS`` bit 1, locked reports,
       every word
     - first credit after reset, frequency offset and drift, loop gains
   * - ``test=frame_edges``
     - A frame start right after the reset, so that the first credit comes
       with the end of the table sweep. A dispatch after its start, a start
       of 132,812, a start two cycles after the previous burst ends, a burst
       still pending when its frame ends. Then a frame
       of 64,800 MAC cycles with a burst at cycle 0 on every port and bursts
       at 131,073, 131,100, 132,500 and 132,811.
     - late reports, credit returned and the next burst on time, top
       ``STATUS`` bit 1, ``BURSTS``
     - DR-1, DR-5, DR-6, R2-2
   * - ``test=swap``
     - Eight frames: an accepted swap, a swap one cycle after the frame
       start, the waiting list taken at the next start, no swap, the last
       list write in the frame start's own cycle followed by a write to
       entry 0 that ignores ready, a swap with no entry 0 written since the
       last, a core reset after five writes of a list, a clean list.
     - empty frames with no replay, held-off writes that reach the new next
       list, top ``STATUS`` bits 0, 3 and 4 after each frame
     - DR-3, R2-1, R2-4
   * - ``test=resets_mid``
     - Core, MAC and ring reset alone, 1,300 ns long, at cycle 700 of a
       frame, inside an 800-cycle burst on every port. Ring reads of every
       node during each reset. A list write, a report request and a ring
       read in the first cycle of their clock after each reset ends, and a
       report request during the core reset. The same ONU-IDs in every
       frame, the first bursts on ONU-IDs 252 to 255. Those of ports 0 and 1
       return weak in the frame after the core reset. From release 1.2
       frame 0 goes out at MAC edge 456, so the ring reset's pin rises
       2.9 ns after a rising edge of ``clk_ring``, in the first half of a
       ring cycle (9.3 ns at release 1.1's MAC edge 304).
     - the outcomes of the Resets table: the running burst cut without a
       report, the pending burst kept after a MAC reset, no dispatch until
       the next swap, bank 0 and swept tables after the core reset, the error
       bit and empty reports during the core reset, ready three MAC edges
       after the MAC reset, the ring frame just after the ring reset
       answered as usual
     - DR-4, R2-5, R4-4
   * - ``test=reset_min +seed=1``
     - A power-up reset of 40 ns, then resets of 40 ns (core, MAC, ring, all
       three, core and MAC, MAC and ring) at a seeded cycle inside a
       400-cycle burst on every port
     - as ``test=resets_mid``
     - DR-4, minimum reset length
   * - ``test=reset_min +cross=frame``
     - A core or a MAC reset of 40 ns at each core cycle from 2 before to 8
       after the MAC edge that samples a frame start with a swap, then a
       check frame
     - bursts of that frame never run after a core reset and run in full or
       not at all after a MAC reset, the next swap flips the bank once and
       its bursts are right
     - DR-4, frame toggle
   * - ``test=reset_min +cross=report``
     - A core or a MAC reset of 40 ns at each core cycle from 0 to 23 after
       a report request rises, with words waiting in the buffer
     - after a core reset the read is answered, empty if the reset came
       first; after a MAC reset the read ends and at most the word it took is
       lost; every other word is read in order
     - DR-4, R2-5, report handshake
   * - ``test=reset_min +cross=ring``
     - A core reset at every second core cycle from 10 to 58, and a ring
       reset at every sixth from 0 to 60, after a ring write to port 0's
       ``LOCK_ERR`` is sent. From release 1.2, 28 ring resets of 40 ns
       whose pin rises 0.5, 2.5 or 4.5 ns (first half of a ring cycle) or
       5.5, 7.5 or 9.5 ns (second half) after a rising edge of
       ``clk_ring``, each with one read of a node's ``ID``. Every node is
       read at 2.5 and 7.5 ns, the top's node and ``u_port3`` at the other
       offsets, four times with ``rst_core_n`` rising too, and six times
       one or two falling edges ahead of the first after the pin rises.
     - after a core reset the frame returns, with the error bit only if the
       write was not made; after a ring reset the frame may be lost (from
       release 1.2 it must be, since the reset acts within 90 ns of the
       command and no frame returns in less than 11 ring cycles); the
       register then holds the old or the new value. From release 1.2 a
       read sent at the first falling edge after the pin rises is answered
       as usual, with the error bit allowed after a joint core reset; an
       earlier read is taken when its command is sampled after the pin
       rises and lost whole otherwise, and its data word, a read of the
       top's ``ID``, never comes back
     - DR-4, ring handshake, R4-4, R5-1 to R5-3
   * - ``test=rpt_full``
     - The register map of every node, then 264 bursts with no reads, then
       reads until the buffer is empty
     - reset values, read-write, read-only, write-one-to-clear and unlisted
       addresses, a hop count past the last node that comes back after 11
       ring cycles; ``RPT_LEVEL`` 256,
       ``RPT_DROPS`` 8 and top ``STATUS`` bit 2; the 256 oldest words in
       order; empty reads before and after
     - report buffer full, R2-5

Runs that check ``BURSTS``, ``UNLOCKED`` and the port ``STATUS`` read them
once all reports are in. A port ``STATUS`` that is not 0 is then cleared
by writing a one to bit 0 and then to bit 1, with a read after each write,
so a clear that fails or also takes the other bit is caught.

The in-flight read of ``test=returning`` is placed from the interface
timing. The credit of the previous burst brings the next entry to the
port six cycles after that burst starts, and every skipped entry ahead of
it adds two cycles, because a port is read at most every other cycle. The
first burst's end values come 42 cycles after its last word reaches the
estimator input. With the first burst ending at frame cycle ``e`` and the
next one starting at ``e + 4``, 16 skipped entries make both events fall
at ``e + 42``, and the last burst starts at ``e + 44``. The ports run this
240 cycles apart, so no other port is read meanwhile.

The first frame of ``test=offset`` holds the first credit after reset to
the interface timing. The frame starts long after the table sweep, so the
credit waits only for ``disp_frame``, which the port samples at ``C1 + 4``.
A credit that follows it reaches the dispatcher at ``C1 + 7`` at the
earliest, and the first entry the port's boundary register three cycles
later. The skipped entries add two cycles each, so the burst's entry comes
at frame cycle 20 or later and misses a start at 21. A port that already
held its credit at ``C1 + 2`` would have the entry by frame cycle 18 and
run the burst.

Throughput and power window
===========================

The workload run prints ``FIGURE symbols_per_cycle_portP`` for each port
and ``FIGURE symbols_per_cycle``, the lowest of the four. Symbols are
counted from the model's symbol counts of each burst of the first frame,
over the burst's cycles less its first and last one. A burst counts only if
every one of its fec words came on time and matched, so the figure is
measured on what came out. A burst that failed adds its cycles and no
symbols. The run also fails when the mean over all ports lies outside 11.70
to 11.72.

``FIGURE steady_start_ns`` is the time of the first fec word of the last
port to start, and ``FIGURE steady_end_ns`` the time of the last fec word
of the first port to end its first-frame bursts. Between them every port
carries traffic, after reset, the table sweep and the first list load.

Outcomes taken as either
========================

Where the documents allow more than one outcome, the bench accepts each of
them and no other:

- fec words of a running burst may stop at any of the three core edges
  after the core reset pin falls.
- A burst dispatched just before a MAC reset that crosses a frame start
  runs in full or not at all.
- Report words may be missing after a core reset, which empties the buffer,
  and one for each MAC reset during a read.
- A ring read in the first ring cycle after a core reset, alone or rising
  with a ring reset, may return with the error bit, when the node's core
  side is still held.
- A ring write cut by a ring reset may or may not have been made.
- After a MAC reset alone, ``mac_alloc_bank`` is learnt again when ready
  rises, because a frame start that was crossing may or may not have reached
  the core.

Checks after layout
===================

Five short scripts cover what the sign-off command does not, and
``make signoff`` runs them after the command at each level. Each was seen
to fail on a broken input before it was trusted.

.. list-table::
   :header-rows: 1

   * - Script
     - What it checks
     - Seen to fail on
   * - ``scripts/scan_flush.py``
     - Every chain of a level, on the netlist written from the routed
       database, shifts a pattern of alternating bits, a walking one and a
       walking zero through exactly its listed number of flops with the
       expected inversion, one clock domain at a time with the other
       clocks stopped. At the top the four partitions' chains are shifted
       through their own top-level scan ports. Verilator, cells from the
       kit's typical Liberty.
     - two SI pins swapped, one flop bypassed, a flop on the wrong clock,
       a wrong chain length in the table, a missing tool
   * - ``scripts/reset_x.py`` with ``tb/reset_x_tb.sv``
     - Icarus, four-state. All resets low for 40 ns from time 0, inputs
       held at defined values, then 400 idle core cycles and a short burst
       of traffic. Every control output (valids, first and last flags,
       credits, ready, empty and acknowledge) must be 0 or 1 at every edge
       of its clock once its reset has risen, and a data bus while its
       valid is high. At the top the partitions' pins are probed too. The
       bench first confirms that an unreset register and an unwritten SRAM
       word start unknown.
     - a reset register forced unknown after reset, a missing simulator
   * - ``scripts/check_targets.py``
     - Partition utilization on the final layout (at least 56%, standard
       cells, taps and macros over the core, fill and decap left out),
       channel width between partitions (at most 10 um) and cells in the
       channels (none), and SLVT share (at most 28% of standard cells,
       fill, decap and taps left out) at each level and over all levels.
     - a partition moved, a cell placed in a channel, every RVT cell
       swapped to SLVT
   * - ``scripts/flat_timing.py``
     - Setup and hold across the hierarchy in both modes at SS and FF, one
       corner a session in OpenSTA, on each level's final netlist and its
       SPEF (the partition's read once for each instance with ``-path``).
       The partition's SRAM derate is applied by the script, because the
       top's SDC does not load that SRAM's view. A session fails when more
       than 10 drivers that have a load are unannotated, fully or in part.
     - a renamed port, a renamed module, a missing SPEF, a partition SPEF
       with renamed nets, negative slack, a time-out
   * - ``scripts/scan_enable.py``
     - Paths from ``scan_en`` at each level, in both modes at SS and FF,
       one session each on the final database and its SPEF. The sinks are
       found in the netlist through the enable's buffers and inverters (the
       scan flops' and clock gates' SE pins, and the partitions' pins at
       the top). In shift mode ``scan_en`` must not be held, every sink
       must have a setup and a hold path from it with no negative slack,
       and its input delay on each clock must be at least half the period
       with a minimum of 0. In functional mode the held value is reported.
     - the shift constraints of releases 1.0 to 1.2, which hold
       ``scan_en`` at 1 (no path), its budget on ``clk_core`` alone (84
       sinks of the ring chain without a hold path), 40% on ``clk_ring``,
       99% on ``clk_core`` (negative slack), and release 1.2's layouts
       before the ring reset flop was taken off ``scan_en`` (negative slack)

``scripts/timing_summary.py`` gathers the hand-off timing reports of a
level (``flow/timing_report.tcl``, each mode at each corner in a session of
its own) into one table. It judges no slack, which is the sign-off
command's, but it fails when a mode and corner has no report, when a line
cannot be read, or when a report holds no path group or no clock figures.
It failed on a folder with one of the six reports, on a report with an
unread line and on one without its clock lines.

The reset check releases all resets together. Single-domain resets,
resets in mid-traffic and at each cycle of a crossing are the bench's
(``test=resets_mid`` and ``test=reset_min``), which is two-state. Icarus
takes the false branch of an ``if`` on an unknown, so an unknown can be
hidden inside the top and show only at a partition pin; only a gate-level
four-state run would close that gap. The scan flush is two-state and
zero-delay, so it checks connection, order, polarity and domain; shift
hold is the sign-off timing's in shift mode. The SDC sets no clock-path
slew limit, so there is no own clock-slew check; the sign-off command
holds clock pins to 60 ps at the typical corner.

``scripts/ir_budget.py`` adds the top's drop at the supply pins of the
worst partition to the partition's own worst drop, per rail, from the
sign-off outputs of both levels. It fails when 1.25 times the sum exceeds
21 mV or when an input is missing or cannot be read, and ``make signoff``
runs it after both levels' sign-off. It passed on a copy of the outputs with 8 mV
at the pins and failed on the same copy with the partition's drop raised
to 10 mV, without the top's VSS voltage file, and with an IR log whose
power differs from the power check's.

Flat timing
-----------

Both levels are flat layouts, so their instance and net names hold slashes
and brackets (``u_reports/hold11515``, ``g_port[3].u_gearbox/_0080_``). The
netlists write them as escaped identifiers, and sta's Verilog reader stores
each slash escaped against its path divider ``/``. The extractor leaves
those slashes bare, and sign-off's SPEF declares ``*DIVIDER |`` so that they
read as part of the name. The first version of the script switched sta's
divider to ``|`` around ``read_spef``, as sign-off does in OpenROAD, where
a name is held as written. In sta no name then matched the netlist, and a
copy with the slashes escaped did not help, because under divider ``|`` the
reader drops that escape. That left 41,389 drivers unannotated in each
partition and 9,599 in the top, 175,155 in all.

The script now writes a copy of each SPEF at run time with divider ``/``
and every slash in a name escaped, which is the netlist's own form, and
never changes sta's divider. The copies read without a warning, both from
the flow's SPEF (``*DIVIDER /``) and from sign-off's. As in sign-off, the
parasitics are read before the SDC, since the port budgets need the tree's
latency, and again after it, since a load that the SDC sets is not seen
until they are read again.

A session fails when more than 10 drivers with a load are unannotated or
partly annotated. Drivers without a load carry no wire, so the extractor
writes no net for them. They are listed in ``unannotated.rpt`` and not
counted, 1,408 in every session:

- the clock trees' dummy loads (188 in the top, 279 in each partition)
- unused outputs of the list and ring logic in the top (28)
- unused outputs of the loop (6) and SRAM read bits (13) in each partition

To see the limit work, we gave the script a partition SPEF in which the
10,646 names under ``u_loop`` were renamed ``u_lp``. Every session failed
with 23,868 loaded drivers unannotated, and listed the ``read_spef``
warnings (``net u_lp\/_1769_ not found``). A missing SPEF fails before any
session starts.

The run below reads ``build/btr_top/final.v`` and ``final.spef`` and the
partition's ``build/btr_port/final.v`` and ``final.spef``, 4 sessions side
by side at 4 threads each, 4 to 5 minutes a session. Every session had 0
loaded drivers unannotated. The sign-off folders' netlists and SPEF, which
``make signoff`` passes, gave the same figures to 0.1 ps.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold endpoints failing
     - Verdict
   * - func
     - SS
     - 7.3
     - 8.3
     - 0
     - pass
   * - func
     - FF
     - 268.1
     - -3.3
     - 11
     - fail
   * - shift
     - SS
     - 4405.9
     - 8.3
     - 0
     - pass
   * - shift
     - FF
     - 4525.8
     - -3.3
     - 11
     - fail

.. list-table::
   :header-rows: 1

   * - Check
     - Start
     - End
     - Slack (ps)
     - Level
   * - setup, func SS
     - ``u_port3/u_input/word[159]_reg``
     - ``u_port3/u_estimator/group_sum[12]_reg/D``
     - 7.3
     - partition (6.0 in its own sign-off)
   * - hold, SS
     - ``rpt_data[103]_reg``
     - ``u_reports/g_port[3].word[13]_reg/D``
     - 8.3
     - top
   * - hold, FF
     - ``ring_in_data[13]``
     - ``ring_pin_data[13]_reg/D``
     - -3.3
     - top
   * - hold, FF
     - ``u_port3/u_interp/g_lane[7].u_lane/value[0]_reg``
     - ``u_port3/u_control/pend_values[5]_reg/SI``
     - -1.2
     - partition
   * - hold, FF
     - ``u_port3/u_loop/difference[3]_reg``
     - ``u_port3/u_loop/phase_hold[3]_reg/D``
     - -0.4
     - partition

The misses read by the invalid run are not real. The report SRAM's write
data (``u_reports/u_sram/u_macro/wd_in``) holds by 3.9 ps at FF at worst
(``wd_in[16]`` by 8.8 ps, against -29.5), and ``scan_in[5]`` into
``g_port[3].u_gearbox/fec_data[17]_reg/SI`` holds by 20.4 ps at SS
(against -9.8). Both came from wires that counted as nothing.

The 11 hold misses at FF are real and are the same in both modes:

- Eight are top inputs into the ring pin registers (``ring_in_data`` bits
  13, 2, 1, 8, 9, 6 and 5, and ``scan_in[7]`` into
  ``ring_pin_data[13]_reg/SI``), worst -3.3 ps. The top's own sign-off
  passes the same path by 3.1 ps. The input delay counts from the mean
  ``clk_ring`` arrival, and in the flat design that mean includes the
  partitions' ring registers, so the reference moves 6.5 ps earlier
  (``u_port0/u_ring_reset/reset_reg/CLK`` at 149.8 ps instead of
  ``u_ring/error_reg/CLK`` at 156.3 ps). The top's sign-off cannot see
  this, because the partitions' registers are hidden in their Liberty
  views. It must be fixed in the top, with more hold delay on the ring
  inputs or a ring tree balanced with the partitions'.
- Three are inside the partition, in ``u_port3`` and ``u_port0``:
  ``pend_values[5]_reg/SI`` from the interpolator (-1.2 and -0.8 ps) and
  ``u_loop/phase_hold[3]_reg/D`` (-0.4 ps). The partition's own sign-off
  passes them by 0.7 and 1.5 ps, and the flat clock tree costs them about
  2 ps. They must be fixed in the partition, by repairing hold with a few
  picoseconds of margin.

Release 1.1
===========

Release 1.1 changes the frame reference (plan, Frame reference), so the
expected soft symbols of every burst that starts from the table or from
handed-on values change, and the expected words of a weak burst depend on
the number of core cycles since the first frame start after a core reset.
Release 1.0's bench and cases stay as they are. The 1.1 bench and cases
are patches in ``eco/`` (``bench.patch`` and ``cases.patch``), which make
applies with the RTL patch to a copy in ``build/eco/src``. The ECO
configurations ``btr_port_eco`` and ``btr_top_eco`` run that copy.

The generator makes the 1.1 cases with ``gen_cases.py --release 1.1``.
It needs the exact core edge of every frame cycle 0, so the patched bench
takes the MAC edge that samples frame 0's start from the case header and
fails with "the bench's own work overran the frame start" if its list
writes are not done by then. The generator works out each frame's cycle 0
from the bench's clock phases. No whole number of MAC cycles at 1.929 ns
makes a frame of 132,813 core cycles, so the patched bench stretches the
low phase of every 81st MAC cycle by 1 ps. The MAC clock then averages
exactly 518.4 MHz, and its edges still keep 0.2 ps away from every core
edge. The generator also checks that every new weak return starts within
1/8 symbol of the ONU's true phase.

The bench allows 12 runs, all used by release 1.0, so the new rows join
``test=frame_edges``. After its 1.0 frames it runs three full frames of
132,812, 132,813 and 132,813 cycles with loop-timed ONUs (0 ppm, phase
continuous across frames) and weak returns at an amplitude of 6 LSB. The
two-frame row crosses two 132,813-cycle frames because a 132,812-cycle and
a 132,813-cycle frame together hold a whole number of symbols, where
release 1.0 would start close to the true phase by chance. Each row failed
on release 1.0's RTL (run with ``+max_errors=100000``) at the line given
and passes on the patched copy.

.. list-table::
   :header-rows: 1

   * - Row
     - ONU, port
     - First failing line on release 1.0
   * - table, one frame later (132,812)
     - 30, port 0
     - ``port 0: burst 21 word 0 is f0805f17c5f1785f, expected e17c5f1fc5f1f85f``
   * - table, one frame later (132,813)
     - 33, port 3
     - ``port 3: burst 28 word 0 is f17c5f17c3f17c5f, expected f17c5f17c3e17c3f``
   * - table, two frames later (132,813 and 132,813)
     - 31, port 1
     - ``port 1: burst 33 word 0 is f17c200fc000fc20, expected f1785f07c3f17c40``
   * - table, three frames later
     - 32, port 2
     - ``port 2: burst 34 word 0 is f0fc4017c3f0fc7f, expected f0f85f1743f0fc7f``
   * - A-A across a frame start, guard 4 (live)
     - 40, port 0
     - ``port 0: burst 26 word 0 is e180400802007c00, expected f1fc7e17c3f17c5e``
   * - A-A across a frame start, guard 8 (live)
     - 41, port 1
     - ``port 1: burst 27 word 0 is 0080201001f08020, expected f1fc5f17c5f17c5f``
   * - A-A across a frame start, guard 11 (live)
     - 42, port 2
     - ``port 2: burst 31 word 0 is f0fc200fc3f0803f, expected f0f84017c5f17c5f``
   * - A-A across a frame start, guard 12 (forward)
     - 43, port 3
     - ``port 3: burst 32 word 0 is 00805f080200fc00, expected f17c5f17c5e1805f``

On release 1.0's RTL that run gives 1,050 errors, 1,043 of them in these
rows and 7 in the weak burst of frame 0 on port 1, whose start phase moves
only because ``F_REF`` is not ``F_FRAC``. The runs ``returning``,
``silent``, ``offset``, ``reset_min +cross=frame``, ``reset_min
+cross=report`` and ``rpt_full`` also fail on release 1.0, because their
weak or silent bursts start from the new reference. Every run passes on
the patched copy. The ``resets_mid`` case keeps frame 0 at MAC edge 304,
where release 1.0's bench sent it (see the ring finding in the design
review, R4-4).

The unit benches in ``tests/unit`` are not patched, and they were not run
on the patched RTL. Gate-level runs of the 1.1 bench are part of sign-off.

Release 1.2
===========

Release 1.2 releases the ring domain's reset at a falling edge of
``clk_ring`` (plan, Ring reset release), which closes R4-4. Its bench and
case changes are patches in ``eco2/`` (``bench.patch`` and
``cases.patch``), which make applies after release 1.1's patches to a copy
in ``build/eco2/src``. The configurations ``btr_port_eco2`` and
``btr_top_eco2`` run that copy. ``gen_cases.py --release 1.2`` rewrites
only the two cases that change, ``resets_mid`` and ``reset_min_ring``, and
writes the patch against release 1.1's cases. The other cases keep release
1.1's files, notice line included.

The twelve runs stay as they are. A new event of the bench drops
``rst_ring_n`` for 40 ns so that the pin rises a given time after a rising
edge of ``clk_ring``. It sends one read of a node's ``ID`` at the first
falling edge after the pin rises, or one or two falling edges ahead of it.
The bench works out from its own edge times whether the top's pins sample
the command before or after the pin rises, and expects the read lost whole
or taken. The data word of every such read is a read of the top's ``ID``,
so a node that took it for a command while leaving reset would send it
back. The same node's ``ID`` is read again after each event. These events
are in ``test=reset_min +cross=ring``, and ``test=resets_mid`` sends frame 0
at MAC edge 456, where its ring reset rises in the first half of a cycle.

We ran the release 1.2 bench and cases on release 1.1's RTL. Two runs
fail, at the lines below, and all twelve pass on release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - On release 1.1
   * - ``test=resets_mid``: pin rises 2.9 ns into the cycle after 1,300 ns,
       read of ``u_port0`` in mid-traffic
     - fails: ``ring frame sent in the first ring cycle after the ring
       reset was lost``
   * - ``test=reset_min +cross=ring``: first half, read at the first
       falling edge after the pin rises, nodes 0 to 4 at 2.5 ns, nodes 0
       and 4 at 0.5 and 4.5 ns
     - fails: ``ring read of node 0 sent at the first falling edge after
       rst_ring_n rose in the first half was lost``, and alike for nodes 1
       to 4
   * - the same with ``rst_core_n`` rising too (2.5 ns), nodes 0 and 4
     - fails with the same line for nodes 0 and 4
   * - second half (7.5 ns), read at the falling edge 2.5 ns before the pin
       rises, nodes 0 and 4
     - fails: ``ring read of node 0 sent 2.5 ns before rst_ring_n rose in
       the second half was lost``
   * - second half (5.5, 7.5 and 9.5 ns), read at the first falling edge
       after the pin rises, nodes 0 to 4, alone and with ``rst_core_n``
     - passes, as the plan gives for releases 1.0 and 1.1
   * - reads whose command is sampled before the pin rises, 7.5 ns ahead in
       the first half and 12.5 ns in the second, nodes 0 and 4
     - passes. On a copy of release 1.2 whose ring node clears the previous
       word's valid bit in reset it fails: ``ring read of node 0 sent 7.5 ns
       before rst_ring_n rose in the first half came back with command 0800,
       data b700``

On release 1.1 the ring run has 13 errors, all in the reads above, and
``test=resets_mid`` adds "frame 3: the bench's own work overran the frame
start", because its read waits 200 ring cycles for the lost frame.

The release 1.2 bench also requires the write of ``test=reset_min
+cross=ring`` to be lost to every ring reset, where release 1.1 accepted it
coming back. The reset acts while the frame is on the ring, and the
interface says that a ring reset drops it. A partition whose ring
synchronizer has its first stage stuck at 0 (a surviving mutant of the
first sign-off run) kept its node out of reset, and the write came back
after each ring reset (``ring write across a ring reset returned command
8803``). Release 1.1's RTL passes the stricter check.

The sign-off checks ``lock``, ``design``, ``bench``, ``coverage`` and
``mutants`` pass on both release 1.2 configurations with the final bench.
Every mutant that survives is listed under Changes that no port shows.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - ``btr_port_eco2``
     - 97.6% (717 of 735)
     - 95.1% (233 of 245)
     - 27 of 30
     - 17 of 20
   * - ``btr_top_eco2``
     - 98.3% (1,036 of 1,054)
     - 96.6% (343 of 355)
     - 30 of 30
     - 19 of 20

Not checked
===========

- Scan. ``scan_en`` is held at 0, and the chains are flushed by a script of
  their own.
- Metastability. The synchronizers resolve at their first edge in
  simulation, so a frame that starts one cycle late is never seen. For the
  same reason a ring reset pin that rises within the setup time of a rising
  edge of ``clk_ring``, where the plan allows either outcome for a read
  sent just before it, is never run.
- Unknown values. Verilator is two-state, and the four-state reset check is
  a separate script.
- The partition's own pins. They are seen only through the top.
- Which registers each single-domain reset clears, which the documents do
  not state. ``BURSTS``, ``UNLOCKED`` and the port ``STATUS`` are checked
  only in runs with no reset after power-up, and the read-write registers
  keep their defaults in runs with a ring reset. ``UNLOCKED`` is not checked
  in runs with late bursts.
- A ``STATUS`` event and a write of 1 to the same bit in one cycle.
- The time of a ring access. The bench waits up to 200 ring cycles for an
  answer and measures only the time of a forwarded frame.
- List entries outside the rules: reserved bits, lengths below 32, starts
  closer than 36 cycles, sub-lists out of start order. Skipped entries
  placed ahead of later bursts are the one exception the cases use.
- Frames of 132,812 or 132,813 cycles in a row, as a MAC sends them. All
  frames but one are shorter.
- Clock rates off nominal. The frequency offset is in the stimulus only.
- The frame counter counting up to its maximum and holding there. It
  takes 2^18 cycles (247 us) without a frame start, about as long as all
  runs together. The counter also holds at its maximum from every reset
  to the first restart, and that part is run.

Changes that no port shows
--------------------------

The sign-off mutant check could not settle these changes, because its
prover cannot read the memories of the SRAM models or gave up within its
time. Each one leaves every output unchanged under every input in
zero-delay simulation, so no test can catch it. Every bench run passes
with each change in all four ports, either on a scratch copy of the RTL or
in the mutant check itself.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Place
     - Change
     - Why no output changes
   * - ``burst_ctrl``, gate of ``frame_cycle``
     - reset no longer opens the gate
     - The gate is already open whenever ``frame_cycle`` is below
       ``CYCLE_MAX`` or restarts, and a counter at ``CYCLE_MAX`` holds its
       reset value anyway.
   * - ``burst_ctrl``, gate of ``frame_cycle``
     - enable stuck at 1
     - ``next_cycle`` holds the counter at ``CYCLE_MAX`` by itself, so the
       gate saves power only.
   * - ``burst_ctrl``, ``in_first``
     - reset value 1
     - The flag counts only with ``in_valid``, which the reset clears. The
       stray flag reaches the estimator and, through the delay line, the
       interpolator with valid low, and both ignore it.
   * - ``phase_estimator``, ``window_count``
     - any reset value
     - The count is read only while ``window_active`` is set, and a window
       start sets both, the count to 1.
   * - ``phase_estimator``, ``window_word``
     - ``window_active`` stuck at 1
     - The word sums are then clocked in every cycle. The line restarts at
       each window's first word, and the extra sums after its last word
       reach only CORDIC stages that have already passed the final line on.
   * - ``phase_estimator``, ``square_minus`` after the first sample of a
       group
     - bit 5 stuck at 0
     - The first sample adds only terms of weight 64 and above to
       ``square_minus``, so the bit is always 0 at that point.
   * - ``phase_estimator``, gate of ``word_sum``
     - reset no longer opens the gate
     - ``word_sum`` has no reset. The line reads it only with
       ``word_valid``, one cycle after ``group_valid`` loaded it, and the
       reset clears both flags.
   * - ``phase_estimator``, ``window_active``
     - reset value 1
     - A window of 24 words then runs after the reset and gives an
       ``est_valid`` about 31 cycles later. It loads only loop state that
       every burst loads again at its own ``est_valid``, and no burst starts
       within 256 cycles of a core reset, since the first credit waits for
       the table sweep.
   * - ``farrow_lane``, saturation of ``h1``
     - another value below the negative limit
     - At ``SAMPLE_BITS`` 7 the sum ahead of the saturation lies within
       +-55 for every four samples and every ``mu``, so the limit of -64 is
       never reached. We checked all 2^35 cases with the model's arithmetic.
   * - ``sample_delay``, write clock of a bank
     - inverted
     - Address, data and flags come from rising-edge registers and are
       unchanged at the falling edge, and the entry is read 30 cycles later.
       The write only moves half a cycle earlier. That costs setup time,
       which static timing checks and zero-delay simulation cannot show.
   * - ``burst_ctrl``, ``flight_wait``
     - cleared in the cycle after the start
     - A port's table writes are at least 36 cycles apart and no dispatch
       meets the sweep, so a read meets at most one write and returns
       within two cycles of its dispatch. The start
       comes at least one cycle after the dispatch, so the read is back by
       the cycle after the start, which the changed flag still covers.
   * - ``burst_ctrl``, ``frame_cycle``
     - reset value 261,119 (bit 10 of ``CYCLE_MAX`` inverted)
     - The counter then runs up to ``CYCLE_MAX`` and holds. Both values lie
       above every start that can be dispatched, and the counter and the
       frame's last cycle are compared only with bursts of the counter's
       frame. None can be pending before the first restart, because the
       first credit waits for ``disp_frame`` and a later dispatch belongs to
       the next frame.
   * - ``onu_table``, ``sweep_address``
     - bit 1 inverted at the register output
     - The sweep writes the entries in another order (2, 1, 0, 3, 6, 5 and
       so on), still each of the 256 once, and ends in the same cycle. The
       table is never read during the sweep.

Cases
=====

``python3 model/gen_cases.py`` writes every case from the reference model
and the channel model. Each file starts with a line that says so and must
not be edited by hand. A case has six files:

.. list-table::
   :header-rows: 1

   * - File
     - One line per
   * - ``NAME.head.hex``
     - setting: counts, register defaults and settings, reset and settle
       times, flags, expected end status, watchdog
   * - ``NAME.frames.hex``
     - frame: list to write, swap, reset event, checks, length in MAC cycles
   * - ``NAME.bursts.hex``
     - list entry: frame, port, slot, ONU-ID, start, length, kind, fec words,
       symbol count, report order and report word
   * - ``NAME.segments.hex``
     - stimulus segment: frame, port, first cycle, length, offset
   * - ``NAME.adc.hex``
     - ADC word of a segment
   * - ``NAME.fec.hex``
     - expected fec word, with the burst word at which it leaves
