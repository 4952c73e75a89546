==============
Design review
==============

The plan was reviewed before design work by reviewers who had no part in
it and were given only the requirements and the plan. Each finding below
came with a failing case. The plan was fixed as listed, and each row names
the bench run or flow run that covers it. A second reading of the plan
found the cases R2-1 to R2-5, which are handled in the same way. R3-1
closes the A-A limit that DR-7 left open. The change of R3-1 was reviewed
in the same way, from the requirements and the plan alone, and R3-2 to
R3-6 are its findings. Release 1.1 closes R3-2 with a new frame reference.
That change was reviewed in the same way, and R4-1 to R4-3 are its
findings. R4-4 was found by the release 1.1 bench in release 1.0's RTL and
is closed by release 1.2, which releases the ring domain's reset on a
falling edge. That change was reviewed in the same way, from the
requirements and the plan alone, and R5-1 to R5-6 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A 17-bit start or counter reaches only 131,071, so a burst at cycle
       132,000 opens 123 us early and the wrong table entry is written.
     - high
     - Start, length and the frame counter are 18 bits. A start above
       132,811 is skipped and flagged.
     - bench run ``test=frame_edges`` (burst after cycle 131,072 of a
       132,812-cycle frame, start past the end)
   * - DR-2
     - A level ready seen through the boundary registers lets two
       adjacent entries go to one port, and one burst is lost.
     - high
     - ``disp_credit`` is a one-cycle pulse per freed slot. The dispatcher
       keeps one credit per port.
     - bench runs ``test=workload`` and ``test=returning`` (adjacent
       entries of one port; every burst checked once at the fec outputs)
       and an assertion in the dispatcher
   * - DR-3
     - Swap request and frame start on two synchronizers can resolve
       apart, and the old list is replayed for a frame.
     - medium
     - The swap is sampled with ``mac_frame_start`` and crosses as data
       qualified by the one frame toggle. A frame start without a swap
       gives an empty list and a status bit.
     - bench run ``test=swap`` (swap at, one cycle after and without the
       frame start)
   * - DR-4
     - A reset of one domain alone clears a toggle, and the other domain
       sees a false frame start or a phantom swap.
     - high
     - Each domain synchronizes the other's reset and holds its end of
       each handshake until both are out. A held receiver copies the
       level. No dispatch follows a core or MAC reset until a swap at a
       real frame start.
     - bench runs ``test=resets_mid`` and ``test=reset_min`` (each reset
       alone, at minimum length, swept across each crossing transfer)
   * - DR-5
     - Report pointers behind an enable-only gate never see their reset,
       and a dispatch just after reset meets the table sweep.
     - high
     - ``clock_gate`` opens during reset. The first credit comes after
       the sweep and the first ``disp_frame``.
     - four-state reset simulation, gate-level runs from random starts,
       bench run ``test=frame_edges`` (dispatch at the first credit)
   * - DR-6
     - The new list is readable only after the swap, so a burst at cycle
       0 to 4 is late or waits a whole frame.
     - medium
     - Frame cycle 0 is 16 core cycles after ``disp_frame`` reaches the
       port. The offset from ``mac_frame_start`` is stated.
     - bench run ``test=frame_edges`` (burst at cycle 0 on every port)
   * - DR-7
     - An ONU that returns after one other burst (A-B-A) reads its entry
       before the first burst's write and starts from stale values.
     - medium
     - Each locked burst-end write is forwarded into every waiting start
       value of the same ONU (at most two). A-A below a guard of 12 cycles
       is R3-1.
     - bench run ``test=returning`` (A-B-A at minimum guard, A-A at 12
       and 40 cycles)
   * - DR-8
     - The first outline gives 61 to 73% once scan, hold buffers and
       routing growth are added.
     - medium
     - 56% is measured on the final routed partition. The outline is
       planned from 3,850 um2 of cells and corrected at RTL freeze.
     - utilization check at placement and on the final layout, in every
       run record
   * - DR-9
     - The kit's SRAM views carry their own internal power, so the stated
       SRAM load is counted twice in IR.
     - medium
     - Power and IR read copies of the SRAM views without internal power,
       so the stated figure is the whole load.
     - sign-off power report per instance (first full pass)
   * - DR-10
     - Averaging power over reset, sweep and list load judges IR below
       peak.
     - medium
     - The workload prints its steady window, used for power at both
       levels.
     - bench run ``test=workload`` (``FIGURE steady_start_ns`` and
       ``FIGURE steady_end_ns``)
   * - DR-11
     - Counting each burst's partial first and last cycles puts a correct
       design under 11.7 symbols per cycle.
     - medium
     - The throughput figure leaves out each burst's first and last cycle
       and takes the lowest port.
     - bench run ``test=workload`` (``FIGURE symbols_per_cycle``)
   * - R2-1
     - List writes just after a swap reach the list that has become
       current, because the list select returns to the MAC late.
     - high
     - ``mac_alloc_ready`` is low from an accepted swap until the new
       select is back in the MAC domain, and during either reset. Writes
       are accepted only while it is high.
     - bench run ``test=swap`` (write in the cycle after the swap)
   * - R2-2
     - A burst dispatched after its start cycle holds the only slot until
       the next frame and leaves the port a frame behind.
     - high
     - Each pending burst carries its frame tag. A burst whose start has
       passed is discarded, flagged and reported, and its credit returns.
     - bench run ``test=frame_edges`` (frame start just after reset)
   * - R2-3
     - A grant to a silent ONU replaces its locked table entry with noise.
     - medium
     - A lock test (line strength and payload error) decides the table
       write and the forwarding. An unlocked burst is reported as such.
     - bench run ``test=silent``
   * - R2-4
     - A core reset while the MAC writes a list leaves a mixed list that
       is then dispatched.
     - medium
     - Lists are written from entry 0, and a swap is accepted only if
       entry 0 was written after the last reset of either domain.
     - bench run ``test=swap`` (core reset during the list write)
   * - R2-5
     - A core reset during a report read leaves the MAC waiting for an
       acknowledge that never comes.
     - medium
     - Every request is answered. An empty buffer or a dropped request is
       acknowledged with ``mac_rpt_empty`` set.
     - bench runs ``test=resets_mid`` and ``test=rpt_full``
   * - R3-1
     - A-A at a guard under 12 cycles, the peak workload's case, starts
       from the table as it was before the first burst ended, because its
       start values are taken before the first burst's end values come.
     - high
     - The return takes the loop's live phase and frequency, formed as the
       end values, when the running burst has its ONU-ID and passed
       ``LOCK_LINE``. The ONU-IDs are compared at the start and the take
       reads a registered flag. The loop latency is unchanged.
     - bench run ``test=returning`` (A-A at guards of 4, 8, 11 and 12, weak
       and strong returns, a silent and a slipping running burst); model
       tests; unit benches of burst control and of the loop
   * - R3-2
     - A-A across a frame start with a weak return preamble. The live
       phase is measured against the ending frame's ``ref`` and applied to
       the new frame's ``start_ref``, which is off by N x ``F_FRAC`` modulo
       2^16 (up to 0.33 symbol when N is 132,813). Table returns in a later
       frame are off by up to 0.15 symbol, and by up to 0.45 symbol at
       another frame cycle (plan, Frame reference).
     - medium
     - Closed in release 1.1. ``ref`` is a 24-bit accumulator at the
       nominal rate of 124416/10625 symbols a cycle that runs on across
       frame starts, so table, forwarded and live phases hold against it
       (within 0.008 symbol of a loop-timed ONU in the model's table).
     - bench run ``test=frame_edges`` of release 1.1 (table returns one,
       two and three frames later, A-A at guards 4, 8, 11 and 12 across a
       frame start, each seen to fail on release 1.0);
       ``model/start_phase.py``
   * - R3-3
     - A0-A-B of one ONU at short guards. A test for "end values not yet
       come" that clears on any ``end_valid`` after B starts would let
       A0's late end values stand in for A's live values.
     - medium
     - The test counts the bursts in the loop at the take (two open
       entries), so it refers to the burst just before B in burst order.
       An assertion checks the count at every take.
     - bench run ``test=returning``; assertion in burst control
   * - R3-4
     - A guard of exactly 11 puts the take and the running burst's
       ``end_valid`` in the same cycle, which the rule's wording leaves open.
     - low
     - The loop count still shows two open entries in that cycle, so the
       return takes the live values, as the interface states.
     - bench run ``test=returning`` (guard 11)
   * - R3-5
     - A running burst that passes ``LOCK_LINE`` but slips hands its values
       on at guards up to 11, although from a guard of 9 the whole error
       sum of its last 16 words is known at the take.
     - low
     - Not changed. The rule keeps one test for every guard under 12.
     - bench run ``test=returning`` (slipping burst at guard 4)
   * - R3-6
     - Clearing the Mueller-Muller history at the take, before the running
       burst's last detector terms are formed, would change that burst's
       ``end_err``.
     - low
     - The RTL and the model form the running burst's terms bit-exactly
       against each other in the loop's unit bench, and ``end_err`` is
       checked at the ports in every bench run with A-A at guard 4.
     - unit bench of the loop; bench run ``test=returning``

   * - R4-1
     - An ONU that is not frequency-locked to the OLT drifts against the
       new ``ref``: at 0.1 ppm a weak return one frame later starts 0.16
       symbol off.
     - medium
     - The plan states that the table phase rests on loop timing and gives
       the drift of an ONU that is off.
     - ``model/start_phase.py`` (rows at 0.01 and 0.1 ppm)
   * - R4-2
     - "Set to zero at frame cycle 0" also reads as a load in the cycle in
       which the counter reads 0, which would put a burst at cycle 0 of the
       first frame one step of ``F_REF`` off.
     - low
     - The plan defines ``ref`` as ``c * F_REF`` in frame cycle ``c`` of the
       first frame, loaded with zero by the edge that restarts the counter.
       The RTL does so.
     - every 1.1 bench run with a weak burst in its first frame (bit-exact
       soft symbols)
   * - R4-3
     - No longest return time was stated. The rounding of ``F_REF`` adds up
       to 1/8 symbol after about 680 frames.
     - low
     - The plan states the limit of 680 frames (85 ms).
     - plan, Frame reference
   * - R4-4
     - A ring frame sent at the first ring falling edge after
       ``rst_ring_n`` rises is lost when the reset rises in the first half
       of a ring cycle: the node samples the command at the edge that first
       sees the released reset. Found when the 1.1 bench moved frame 0 of
       ``resets_mid`` to MAC edge 456 ("ring frame sent in the first ring
       cycle after the ring reset was lost"). Release 1.0 fails alike.
     - medium
     - Fixed in release 1.2 (commit ``56c79c6``, release run R24). The
       ring domain's synchronizer takes its second
       stage at the falling edge, so every node works from R2 and a frame
       whose command is sampled at R1 is taken (plan, Ring reset release).
       Releases 1.0 and 1.1 keep the fault.
     - 1.2 bench run ``test=resets_mid`` with frame 0 at MAC edge 456, and
       the 1.2 ring reset cases (reset rising in each half of a ring
       cycle, frame to the top's node and to a partition's). Each fails on
       the 1.1 RTL and passes on 1.2
   * - R5-1
     - ``rst_core_n`` and ``rst_ring_n`` rise together. The node works from
       R2, but sees its core side leave reset through a rising-edge
       synchronizer of its own, so the first frame may come back with the
       error bit, while the plan said it was taken.
     - low
     - The plan states that with a joint release the first frame may be
       answered with the error bit, as after a core reset alone, which the
       interface already allows.
     - 1.2 bench run ``test=reset_min +cross=ring`` (a joint core and ring
       release with a read at the first falling edge, at nodes 0 and 4);
       each came back without the error bit, so the error outcome was
       allowed but not seen
   * - R5-2
     - The pin rises in the second half of a cycle. A frame sent at the
       falling edge before the pin rose has its command sampled at R1 and
       is taken, while the plan said that any earlier frame is lost.
     - medium
     - The plan states the rule by edges: a frame is taken when its command
       word is sampled at R1 or later, lost whole when earlier, and either
       near the setup time of the first rising edge. The master should send
       nothing while the pin is low.
     - plan, Ring reset release; 1.2 ring reset cases
   * - R5-3
     - A data word whose command was lost to the top node's reset could be
       passed on and taken as a command by a partition's node.
     - medium
     - The plan states that a valid word that follows no command is
       dropped, and that the previous word's valid bit has no reset. The
       RTL does so, and release 1.2 does not change it.
     - every bench run (no ``ring_out_valid`` without a frame on the ring);
       1.2 ring reset cases
   * - R5-4
     - A falling-edge flop in a rising-edge chain passes its bit on in the
       same cycle, so the chain shifts one flop fewer than it holds. At a
       chain's end it would break the scan ports' budgets.
     - high
     - The flop keeps its place between two rising-edge flops in the
       ``clk_ring`` chain of each level, away from the ports. The chain
       tables give the falling-edge flops, and the scan flush expects one
       shift cycle less for each (plan, Scan chains).
     - scan flush of both 1.2 levels; sign-off timing in ``shift``
   * - R5-5
     - A reset pin that falls within the setup time of an edge is cleared
       a setup time later than "within three cycles".
     - low
     - The plan counts the three edges from the first that meets the first
       stage's setup time.
     - plan, Resets
   * - R5-6
     - The plan still said that it described release 1.1.
     - low
     - The opening names release 1.2 and its change, and Scan chains
       describes the falling-edge flop.
     - plan

One finding was not taken up. The reviewers asked for the planned cell
counts of 26,000 and 16,000 as the limits' ``cells``. The specification's
figure is a ceiling at twice each level's estimate, because synthesis
settings alone move the count by half. The planned sizes stay, and
``SAMPLE_BITS`` is set to come nearest to them.
