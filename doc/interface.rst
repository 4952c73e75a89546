=========================
Temagami-BTR interface
=========================

This note gives what is seen at the ports and registers of both levels,
fully enough to verify the block from. Every port is synchronous to the
clock in its row, and every signal between the top and a partition is
registered on both sides of the boundary. Times are in core cycles unless
a row says otherwise. Edges are rising edges.

Top ports
=========

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk_core``, ``clk_mac``, ``clk_ring``
     - in
     -
     - 1.0625 GHz, 518.4 MHz and 100 MHz, asynchronous to each other
   * - ``rst_core_n``, ``rst_mac_n``, ``rst_ring_n``
     - in
     - async
     - active-low resets, each at least 40 ns long
   * - ``adcP_sample[167:0]``
     - in
     - core
     - 24 samples of port P, sample ``j`` in bits ``7j+6:7j``, sample 0
       oldest, two's complement
   * - ``fecP_data[63:0]``
     - out
     - core
     - packed soft symbols of port P, each soft symbol bit 0 first, oldest
       bit in bit 0
   * - ``fecP_valid``
     - out
     - core
     - ``fecP_data`` holds a word this cycle
   * - ``fecP_first``, ``fecP_last``
     - out
     - core
     - first and last word of a burst, only with ``fecP_valid``
   * - ``mac_alloc_wr_en``
     - in
     - mac
     - write ``mac_alloc_wr_data`` to entry ``mac_alloc_wr_addr`` of the
       next list
   * - ``mac_alloc_wr_addr[6:0]``
     - in
     - mac
     - bits 6:5 port, bits 4:0 entry within the port's sub-list
   * - ``mac_alloc_wr_data[63:0]``
     - in
     - mac
     - list entry (see `List entry`_)
   * - ``mac_alloc_ready``
     - out
     - mac
     - a write is accepted at an edge where this was 1 before the edge
   * - ``mac_alloc_swap``
     - in
     - mac
     - sampled with ``mac_frame_start``, makes the next list current
   * - ``mac_frame_start``
     - in
     - mac
     - one-cycle pulse at each frame start, at least 64 MAC cycles apart
   * - ``mac_alloc_bank``
     - out
     - mac
     - bank of the current list, as the core last returned it
   * - ``mac_rpt_req``
     - in
     - mac
     - report read request, held high until ``mac_rpt_ack`` rises
   * - ``mac_rpt_ack``
     - out
     - mac
     - report read acknowledge, held high until ``mac_rpt_req`` falls
   * - ``mac_rpt_data[31:0]``
     - out
     - mac
     - report word, valid while ``mac_rpt_ack`` is 1
   * - ``mac_rpt_empty``
     - out
     - mac
     - with ``mac_rpt_ack``, no word was available and ``mac_rpt_data``
       is 0
   * - ``ring_in_valid``, ``ring_in_data[15:0]``
     - in
     - ring
     - register ring input
   * - ``ring_out_valid``, ``ring_out_data[15:0]``
     - out
     - ring
     - register ring output
   * - ``scan_en``, ``scan_in[55:0]``, ``scan_out[55:0]``
     - in, in, out
     - per chain
     - scan, with bits 7:0 for the top's own chains and bits
       ``12P+19:12P+8`` for the chains of ``u_portP``

Partition ports
===============

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk_core``, ``clk_ring``, ``rst_core_n``, ``rst_ring_n``
     - in
     -
     - as at the top
   * - ``adc_sample[167:0]``
     - in
     - core
     - samples, from the top's ADC register
   * - ``sym_valid``
     - out
     - core
     - one word of soft symbols of a burst
   * - ``sym_count[3:0]``
     - out
     - core
     - number of valid lanes, 11 or 12 within a burst
   * - ``sym_data[59:0]``
     - out
     - core
     - lane ``k`` in bits ``5k+4:5k``, lane 0 oldest, and lanes at and
       above ``sym_count`` are 0
   * - ``sym_first``, ``sym_last``
     - out
     - core
     - first and last word of a burst
   * - ``disp_valid``
     - in
     - core
     - one-cycle dispatch of the next burst
   * - ``disp_onu_id[7:0]``, ``disp_start[17:0]``, ``disp_length[17:0]``
     - in
     - core
     - the burst's ONU-ID, start frame cycle and length, with
       ``disp_valid``
   * - ``disp_frame``
     - in
     - core
     - one-cycle pulse at each frame start
   * - ``disp_credit``
     - out
     - core
     - one-cycle pulse when the pending slot has emptied
   * - ``rpt_valid``, ``rpt_data[31:0]``
     - out
     - core
     - burst report (see `Report word`_) with bits 31:30 at 0, pulses at
       least 5 cycles apart
   * - ``ring_in_valid``, ``ring_in_data[15:0]``, ``ring_out_valid``,
       ``ring_out_data[15:0]``
     - in, in, out, out
     - ring
     - register ring through this node
   * - ``scan_en``, ``scan_in[11:0]``, ``scan_out[11:0]``
     - in, in, out
     - per chain
     - scan

Frame timing
============

Let ``M`` be the MAC edge at which ``mac_frame_start`` is sampled high,
and ``C1`` the first core edge after the MAC edge that follows ``M``. The
ADC word that the core samples on ``adcP_sample`` at core edge ``C1 + 20``
is the word of frame cycle 0 on every port. The word sampled ``c`` edges
later is that of frame cycle ``c``. This holds when the frame synchronizer
resolves at its first edge, as it always does in simulation. A metastable
first stage can delay the frame by one cycle.

The offset of 20 edges is made up as follows.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - ``M + 1`` (MAC)
     - the frame toggle flips, one MAC cycle after the swap decision
   * - ``C1``, ``C1 + 1``
     - two synchronizer stages in the core domain
   * - ``C1 + 2``
     - frame start in the core, list select flips on an accepted swap
   * - ``C1 + 3``
     - ``disp_frame`` leaves the top's boundary register, and the first
       read of the new list is made
   * - ``C1 + 4``
     - the port samples ``disp_frame`` at its boundary register
   * - ``C1 + 20``
     - the port's counter reads 0, 16 cycles later, while the word sampled
       at the top's ADC register in this edge is on the partition's pins

A port that holds its credit at ``C1 + 2`` has its first list entry at its
boundary register by ``C1 + 8``. The four ports are read in consecutive
cycles, one entry a cycle, so a burst at frame cycle 0 is always armed in
time. After a core reset the first credit comes only once the ONU table
sweep has ended and the port has seen its first ``disp_frame``, which
takes 256 core cycles after the reset. A frame start at least 300 core
cycles after the core reset ends still arms a burst at frame cycle 0.

A burst with start ``s`` and length ``L`` takes the words of frame cycles
``s`` to ``s + L - 1``. Its entry must reach the port's boundary register at
least two cycles before the counter reads ``s``. An entry that arrives later
is discarded as late. The credit of a port comes back to the dispatcher
three cycles after the port's previous burst starts, so the port's next
entry reaches its boundary register six cycles after that start, or up to
three cycles later while other ports are read.
Starts at least 36 cycles apart therefore always arm in time.

Latency
-------

The first fec word of a burst is on ``fecP_data`` in the cycle after core
edge ``S + 44``, where ``S`` is the edge at which the top samples the
burst's first word on ``adcP_sample``, so after edge ``C1 + 64 + s`` for a
burst that starts at frame cycle ``s``. Every later word comes in the cycle
in which its 64th bit is queued. The last, padded word comes with the
burst's last ``sym_`` word, or one cycle later when that word leaves more
than 64 bits.

.. list-table::
   :header-rows: 1

   * - Stage
     - Edges
   * - top ADC register to the partition's input register
     - 1
   * - delay line, from the estimator input to the interpolator input
     - 32
   * - interpolator input to the partition's ``sym_`` outputs
     - 8
   * - top's ``sym_`` register
     - 1
   * - second ``sym_`` word, since the first holds fewer than 64 bits
     - 1
   * - gearbox output register on ``fecP_data``
     - 1

List entry
==========

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - valid, and a clear bit ends the port's sub-list
   * - 62:55
     - ONU-ID
   * - 54:37
     - start frame cycle, at most 132,811 to be dispatched
   * - 36:19
     - length in core cycles, at least 32
   * - 18:0
     - reserved, written 0

A sub-list also ends after its 32nd entry. The next burst of a port must
start at least 4 cycles after the previous one ends.

Report word
===========

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:30
     - port number (0 at the partition's pins, filled in by the top)
   * - 29:22
     - ONU-ID
   * - 21
     - late, the burst was discarded before it started
   * - 20
     - locked
   * - 19:10
     - line strength, ``line >> 6``
   * - 9:0
     - error mean over the last 16 words, saturated to 10 bits

A late burst has zero line strength and error mean and is not locked. Each
port reports its bursts in the order of the cycles of their end values or
discards, and the late report goes first when both fall in one cycle. The
buffer keeps that order for each port. A burst's end values come in the
cycle after core edge ``E + 43``, where ``E`` is the edge at which the top
samples its last word on ``adcP_sample``. The order between ports is not
specified.

Register ring
=============

A ring frame is two consecutive valid words, a command and then a data
word. A command is the first valid word after a cycle without one, so the
master leaves at least one idle cycle between frames. Words are sampled at
``clk_ring``.

.. list-table:: Command word
   :header-rows: 1

   * - Bits
     - Field
   * - 15
     - 1 write, 0 read
   * - 14:12
     - hop count, 0 addresses the next node on the ring
   * - 11
     - done, set by the addressed node
   * - 10
     - error, set with done when the access was not made
   * - 9:8
     - reserved, 0
   * - 7:0
     - register address

A node that sees a frame with done clear and a nonzero hop count forwards
it with the hop count decremented. A node that sees hop count 0 and done
clear takes the frame, makes the access in its core domain and then sends
the frame on with done set, and for a read with the register's value in
the data word. A write returns its data word unchanged. A frame with done
set is forwarded unchanged. The top's node is hop 0, ``u_port0`` to
``u_port3`` are hops 1 to 4. A frame whose hop count is still nonzero at
``ring_out`` addressed no node.

A forwarded frame takes 11 ring cycles from ``ring_in`` to ``ring_out``
(the top's input register, the top node, two registers in each partition
and the top's output register). An access at any node adds five ring
cycles for the two crossings to the core domain and back, so its frame
takes 16. An answer with the error bit while the node's core side is in
reset takes 13 to 16.

The master keeps at most one frame on the ring and waits until it returns
on ``ring_out`` before sending the next. A frame sent while another is on
the ring can be lost. If the core side of the addressed node is in reset,
the frame returns with done and error set and no access is made.
A ring reset drops every frame on the ring. An access whose frame was lost
to a ring reset may or may not have been made.

Port registers (hops 1 to 4)
----------------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``ID``
     - R
     - 0xB701
     - partition identifier
   * - 0x01
     - ``LOOP_GAIN``
     - RW
     - 0x0054
     - bits 3:0 ``KI``, bits 7:4 ``KP``
   * - 0x02
     - ``LOCK_LINE``
     - RW
     - 0x0200
     - least line strength for lock and for using the estimate
   * - 0x03
     - ``LOCK_ERR``
     - RW
     - 0x000C
     - largest error mean for lock
   * - 0x04
     - ``STATUS``
     - RW1C
     - 0
     - bit 0 late burst discarded, bit 1 unlocked burst
   * - 0x05
     - ``BURSTS``
     - R
     - 0
     - bursts ended, modulo 2^16
   * - 0x06
     - ``UNLOCKED``
     - R
     - 0
     - unlocked bursts, modulo 2^16

Discarded bursts count in neither ``BURSTS`` nor ``UNLOCKED`` and set only
``STATUS`` bit 0. ``LOOP_GAIN`` keeps bits 7:0 and reads 0 in bits 15:8.
``LOCK_LINE`` and ``LOCK_ERR`` keep all 16 bits and are compared as
unsigned numbers. The loop reads ``LOOP_GAIN``, ``LOCK_LINE`` and
``LOCK_ERR`` directly, so a new setting takes effect at once and should be
written while the port has no burst.

Top registers (hop 0)
---------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``ID``
     - R
     - 0xB700
     - top identifier
   * - 0x01
     - ``STATUS``
     - RW1C
     - 0
     - bit 0 frame start without accepted swap, bit 1 list entry start
       past the frame's end, bit 2 report buffer overflow, bit 3 swap
       rejected because entry 0 was not written, bit 4 list write while
       not ready
   * - 0x02
     - ``RPT_DROPS``
     - R
     - 0
     - report words dropped while the buffer was full, modulo 2^16
   * - 0x03
     - ``RPT_LEVEL``
     - R
     - 0
     - words in the report buffer, 0 to 256

Reading an address that is not listed returns 0. Writing it, or writing a
read-only register, has no effect. Bits 0 and 3 of the top's ``STATUS``
are set at core edge ``C1 + 3`` of their frame start, bit 4 within eight
core cycles of the MAC edge that samples the dropped write, and bits 1
and 2 in the cycle after their event. A dropped write while an earlier one
is still crossing to the core is merged with it.

Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ONU table read at dispatch and burst-end write in the same cycle
     - the write goes first, the read one cycle later and sees it
   * - A locked burst ends while the next start values of its ONU are held
     - the end values replace them, in the pending burst and in the burst
       that has started but not reached the interpolator, and win over a
       table read that returns in the same cycle
   * - A-A, an ONU returns in the next burst of the same port
     - at a guard of 12 cycles or more the next burst starts from the
       first burst's end values if that burst locked. At a guard of 4 to
       11 cycles it starts from the first burst's live phase and frequency
       two words before its own first word, if the first burst's line
       reached ``LOCK_LINE``, and otherwise from the table or forwarded
       value
   * - A weak return (line below ``LOCK_LINE``) from the table, in the same
       frame or a later one
     - ``theta`` starts at the stored phase plus the frame reference at the
       burst's first word. The frame reference runs on across frame starts
       at the nominal symbol rate, so a loop-timed ONU starts within 1/8
       symbol of its true phase (release 1.0 restarted it at every frame
       start, see the plan, Frame reference)
   * - A-A across a frame start
     - as A-A in one frame. The handed-on phase is taken against the
       running burst's frame reference and added to the new burst's, both
       read from the one reference that runs on
   * - A-B-A, an ONU returns after one other burst
     - the return starts from the first burst's end values if that burst
       locked, and at most two start values are forwarded
   * - Burst end of an unlocked burst
     - nothing is written or forwarded and the table keeps the old entry.
       Live values already handed to an A-A return stay in use
   * - Dispatch in the same cycle as ``disp_frame`` at the port
     - the burst belongs to the frame that is ending
   * - Dispatch after ``disp_frame`` and before the counter restarts
     - the burst belongs to the new frame and waits for the restart
   * - Pending burst whose start lies past the last cycle of a frame that
       is ending
     - discarded in the cycle after ``disp_frame``, with ``late`` status,
       a late report and the credit returned
   * - Dispatch arriving for a start that has passed
     - discarded, with ``late`` status and report, and the credit returned
   * - Start less than 4 cycles after the end of the port's previous burst
     - the start passes and the burst is discarded as late
   * - Dispatch without a credit
     - never made by the dispatcher
   * - Dispatch while the ONU table sweep runs
     - cannot happen, because no credit is given until the sweep has ended
   * - Start past the frame's end (above 132,811)
     - skipped, not dispatched, top status bit 1, and the port's next
       entry is read
   * - End values of one burst and the discard of another, at one port in
       one cycle
     - the two reports go out 5 cycles apart, in the order given under
       `Report word`_
   * - Report buffer full
     - the new word is dropped and counted in ``RPT_DROPS``, top status
       bit 2
   * - Report buffer empty at a read
     - acknowledge with ``mac_rpt_empty`` 1 and data 0
   * - Four ports' report words in one cycle
     - written round-robin, one a cycle, and none is lost while the buffer
       has room
   * - Report word and MAC read in one cycle
     - served in turn, one SRAM access a cycle, each within five cycles
   * - List write while ``mac_alloc_ready`` is 0
     - dropped, top status bit 4, unless either domain is in reset. A write
       in the three MAC edges after ``rst_mac_n`` or ``rst_core_n`` rises
       is dropped and may or may not set bit 4
   * - List write in the cycle of a swap
     - accepted, since ``mac_alloc_ready`` falls at the edge that samples
       an accepted swap. The write joins the list that becomes current,
       and counts as its entry 0 when it writes address 0. Every later
       write waits for ``mac_alloc_ready``, which stays low for four to
       six MAC cycles while the list select crosses to the core and back
   * - MAC writing the current list
     - impossible, because writes always go to the next list
   * - Frame start with swap but entry 0 not written since the last swap
       or reset
     - swap rejected, empty list for the frame, top status bits 0 and 3
   * - Frame start without swap, or with the swap one cycle late
     - empty list for the frame, top status bit 0, no replay
   * - Frame start while either domain is in reset
     - ignored, with no ``disp_frame``
   * - ``STATUS`` event and a write of 1 to the same bit in one cycle
     - the bit stays set
   * - Ring access to a node whose core side is in reset
     - frame returns with done and error set
   * - Ring frame sent at the first falling edge of ``clk_ring`` after
       ``rst_ring_n`` rises, whichever half of the cycle the pin rose in
     - taken and answered as usual, at the top's node and at every
       partition's. The rule by edges is in Temagami-BTR specification and
       plan, section Ring reset release: a frame whose command word the
       input samples before the first synchronizer stage takes the released
       pin is lost whole, and when the pin rises in the second half of a
       cycle the frame sent at the falling edge just before it is taken.
       Releases 1.0 and 1.1 lost the frame when the pin rose in the first
       half of a cycle
   * - Ring frame in the first cycles after ``rst_core_n`` rises
     - answered as usual, or with the error bit while the node still sees
       its core side in reset
   * - Report request during a core reset
     - ``mac_rpt_ack`` rises with ``mac_rpt_empty`` 1 at the MAC edge after
       the one that first samples the request
   * - Core reset during a report read
     - the read is answered with ``mac_rpt_empty`` 1, or with the word
       when the core had answered before the reset
   * - MAC reset during a report read
     - the read ends, and a word already taken for it is lost
   * - Report request or list write in the first MAC cycles after
       ``rst_mac_n`` rises
     - a request is served once the MAC side is out of reset. A write is
       accepted only once ``mac_alloc_ready`` is 1, three MAC edges after
       the pin rises
