Monsaraz-THS ports and registers
================================

Monsaraz-THS takes the hits of eight straw links and the clusters of one
calorimeter link, all on ``clk_sys``. It sorts the hits by fill time, groups
them into candidate tracks, tags every closed candidate with a matching
calorimeter cluster and sends one 64-bit record per candidate, plus one
trailer per fill, out of the DAQ port. A register ring on its own clock
(``clk_ring``) holds the configuration and reads the counters. How the window
and the matcher decide is described in the
`specification <spec.html>`_. Here we give what a testbench sees at the pins
and in the ring registers.

Ports
-----

Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. The budgets
are the functional-mode constraints, taken at the pin against the clock at its
own pad. The three clocks are mutually asynchronous.

.. list-table::
   :header-rows: 1
   :widths: 30 8 18 14 30

   * - Port
     - Dir
     - Pad cell
     - Clock
     - Budget at the pin
   * - ``clk_core``
     - in
     - ``sg13g2_IOPadIn``
     -
     - clock, period 8.333 ns (120 MHz)
   * - ``clk_sys``
     - in
     - ``sg13g2_IOPadIn``
     -
     - clock, period 40 ns (25 MHz)
   * - ``clk_ring``
     - in
     - ``sg13g2_IOPadIn``
     -
     - clock, period 100 ns (10 MHz)
   * - ``stream0_data[3:0]`` to ``stream7_data[3:0]``, ``stream0_frame`` to
       ``stream7_frame``
     - in
     - ``sg13g2_IOPadIn``
     - ``clk_sys``
     - input delay 2 ns min, 16 ns max
   * - ``cal_data[11:0]``, ``cal_valid``
     - in
     - ``sg13g2_IOPadIn``
     - ``clk_sys``
     - input delay 0 ns min, 26 ns max
   * - ``cal_hold``
     - out
     - ``sg13g2_IOPadOut16mA``
     - ``clk_sys``
     - output delay 0 ns min, 26 ns max
   * - ``daq_data[11:0]``, ``daq_valid``
     - out
     - ``sg13g2_IOPadOut16mA``
     - ``clk_sys``
     - output delay 0 ns min, 18 ns max
   * - ``daq_ready``
     - in
     - ``sg13g2_IOPadIn``
     - ``clk_sys``
     - input delay 0 ns min, 18 ns max
   * - ``ring_mode``, ``ring_in``
     - in
     - ``sg13g2_IOPadIn``
     - ``clk_ring``
     - input delay 0 ns min, 40 ns max
   * - ``ring_out``
     - out
     - ``sg13g2_IOPadOut16mA``
     - ``clk_ring``
     - output delay 0 ns min, 40 ns max, launched at the rising edge
   * - ``rst_n``
     - in
     - ``sg13g2_IOPadIn``
     - asynchronous
     - at most 8 ns from the pad to its synchronizers, no hold check
   * - ``fill_sync``
     - in
     - ``sg13g2_IOPadIn``
     - asynchronous
     - at most 8 ns from the pad to its synchronizer, no hold check
   * - ``test_mode``
     - in
     - ``sg13g2_IOPadIn``
     - static
     - held at 0 in functional mode

Every output is timed into a 5 pF board load. In the scan shift mode all
three clocks have a period of 50 ns, and every timed pin has an input or
output delay of 0 to 20 ns against each clock. The 16 supply pads (five VDD,
five VSS, three IOVDD and three IOVSS) have no ports, so the chip has 93 pads.
Their order around the die is in the
`integration notes <integration.html>`_.

Straw links
-----------

Framing
~~~~~~~

A link carries a nibble on ``streamN_data`` and a frame bit on
``streamN_frame``, both sampled at every rising edge of ``clk_sys``. A word is
32 bits and is sent as eight nibbles on eight consecutive edges, most
significant nibble first. The frame bit is high on the first nibble only.
Words may follow back to back, with the frame bit high every eighth cycle, so
one link carries at most 3.125 Mword/s. While the frame bit stays low after a
word, the data bits are ignored.

A frame bit on any of the other seven nibbles of a word starts a new word.
The unfinished word is dropped and counted in ``frame_errors``.

For example, a hit at time 4000 on straw 0x123 is the word 0x003E8123 and is
sent as the nibbles 0, 0, 3, E, 8, 1, 2, 3.

Words
~~~~~

========= =====================================================
Bits      Field
========= =====================================================
[31:10]   fill time, 22 bits, in units of 1.25 ns
[9:0]     straw ID
========= =====================================================

Straw IDs 0x3F0 to 0x3FF are control words.

=============== ============================================ ==============================
Straw ID        Meaning                                      Ingress
=============== ============================================ ==============================
0x000 to 0x3EF  hit                                          accepted
0x3FF           time marker (no later word on this link is   accepted, offset and checked
                earlier than its time)                       like a hit
0x3FE           fill marker, inserted by the chip only       dropped, ``ctrl_drops``
0x3F0 to 0x3FD  reserved                                     dropped, ``ctrl_drops``
=============== ============================================ ==============================

The merge waits for a word from every enabled stream that is not dead, so a
link with no hits to send should send time markers.

Drops and counts
~~~~~~~~~~~~~~~~

Every complete word is judged once, and a dropped word is counted in the
first of these counters that applies (8 bits each, saturating, per stream in
``STATUS_SYS``):

#. ``dead_drops`` when the stream is disabled (its ``stream_enable`` bit is 0), its
   link is dead, no ``fill_sync`` has come since the last reset, or the
   interfaces are closed by a reset of the other domain.
#. ``ctrl_drops`` for straw IDs 0x3F0 to 0x3FE.
#. ``late_drops`` when the word's time, before the offset, is earlier than that of
   the last word written on this stream in this fill. Equal times are
   accepted, and time markers are checked alike.
#. ``overflow_drops`` when the stream buffer has fewer than two free entries. The
   last entry is kept for the fill marker. With the merge stopped a stream
   takes 259 words, 255 in its buffer and four in the merge.

A written word gets the stream's offset (``CONFIG``, 0 to 4095 units) added to
its time. A sum above 0x3FFFFF is held at 0x3FFFFF and counted in
``saturations``. A dropped word does not change the time that the late check
compares against.

A stream whose link shows no frame bit for ``dead_timeout`` ``clk_sys``
cycles (0 means never) is dead until the next ``fill_sync``. Its words go to
``dead_drops``, the merge stops waiting for it, and its bit in
``STATUS_CORE.stream_dead`` is set. The timer restarts at every frame bit,
also at one that cuts a word short, and runs from the first fill after a
reset.

Fill boundary at the links
~~~~~~~~~~~~~~~~~~~~~~~~~~

``fill_sync`` passes a two-flop synchronizer in ``clk_sys``. Its rising edge
makes one pulse that the eight ingress units and the calorimeter receiver
share. The pulse increments the 8-bit fill number (0 after ``rst_n``, so
the first fill is fill 1) and makes every stream, enabled or not and dead or
not, write one fill marker. The marker is never dropped and waits for a free
entry if the buffer is full. When the stream queues its marker, the late
check restarts, the dead state clears and the liveness timer starts again. A
word of the old fill still in flight at the pulse is therefore judged against
the old fill's last time, so a late word is dropped there and never written
ahead of the marker.

A word whose first nibble was sampled before the pulse stays in the old fill,
and its stream writes the marker after it. Counted in ``clk_sys`` edges, let
edge 0 be the first edge at which the synchronizer's first flop samples
``fill_sync`` high. A word whose first nibble is sampled at edge 1 or earlier
belongs to the old fill, and one whose first nibble is sampled at edge 2 or
later to the new fill. The stream queues its marker at edge 4, or one edge
after it has judged a word of the old fill still in flight. Because the pin
is asynchronous, edge 0 is the first or the second edge after the rise, which
leaves an uncertainty window of one ``clk_sys`` cycle at the pin.

================================================== ================================
First nibble sampled at                            Fill of the word
================================================== ================================
the second ``clk_sys`` edge after the rise or      old
earlier
the third edge after the rise                      old or new, as the synchronizer
                                                   resolves
the fourth edge after the rise or later            new
================================================== ================================

``fill_sync`` must stay high for at least two ``clk_sys`` cycles and then low
for at least two before it rises again. A rise while the interfaces are
closed is ignored, and so is a level that is already high when the sys domain
leaves reset. After a reset a rise counts once ``cal_hold`` has fallen, and
one up to four ``clk_sys`` cycles earlier may count.

Calorimeter port
----------------

Beats and ``cal_hold``
~~~~~~~~~~~~~~~~~~~~~~

The calorimeter sends each 48-bit cluster word as four 12-bit beats on
``cal_data`` with ``cal_valid``, most significant beat first (beat 0 carries
[47:36]). The chip answers with ``cal_hold``, which comes from a flop. A beat
is taken at a ``clk_sys`` edge where ``cal_valid`` is 1 and ``cal_hold`` was
0 on the pin during the cycle before that edge. The four beats of a cluster
are taken at consecutive taken edges. The calorimeter follows these rules,
and the receiver counts beats the same way:

* A beat that is not taken is presented again at the next edge.
* Once ``cal_hold`` has been 1 for two cycles or more, the calorimeter
  restarts the interrupted cluster at beat 0.
* A cycle with ``cal_valid`` at 0 and ``cal_hold`` at 0 inside a cluster
  restarts the count at beat 0. The partial cluster is dropped and counted in
  ``cal_beat_errors``. Between clusters ``cal_valid`` may stay 0 for any
  number of cycles.

``cal_hold`` is 1 in reset, while the interfaces are closed, and while the
cluster FIFO to ``clk_core`` has fewer than two free entries. A beat taken
while ``cal_hold`` was 0 is never lost.

Cluster words
~~~~~~~~~~~~~

========= ================================================
Bits      Field
========= ================================================
[47:26]   time, 22 bits, in units of 1.25 ns
[25:10]   energy
[9:0]     crystal ID
========= ================================================

Crystal IDs 0x3F0 to 0x3FF are control words.

=============== ================================================ ===============================
Crystal ID      Meaning                                          Receiver
=============== ================================================ ===============================
0x3FF           calorimeter time marker (no later cluster is     passed on
                earlier than its time)
0x3FD           end of fill, sent after the last cluster of      becomes the boundary while a
                every fill, [47:40] its fill number (not         ``fill_sync`` is pending, else
                checked), [39:10] ignored                        dropped, ``cal_ctrl_drops``
0x3FE           boundary, inserted by the chip only, [47:40]     dropped, ``cal_ctrl_drops``
                the new fill's number
other           reserved                                         dropped, ``cal_ctrl_drops``
=============== ================================================ ===============================

A candidate whose match window is not yet passed by the cluster stream waits
for a later cluster or time marker, for the fill boundary, or for
``cal_timeout``. The calorimeter should therefore send time markers when it
has no clusters.

Fill boundary at the calorimeter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The receiver puts the fill boundary at the first end-of-fill word after the
``fill_sync`` pulse. Clusters that ``cal_hold`` held back until after the
pulse therefore stay in the old fill, and every cluster after the end-of-fill
word belongs to the new one. An end-of-fill word counts when its last beat is
taken at edge 3 or later, with edge 0 as defined for the links.

======================================================= ==================================
Last beat of the end-of-fill word taken at              Outcome
======================================================= ==================================
the third ``clk_sys`` edge after the rise or earlier    dropped and counted in
                                                        ``cal_ctrl_drops``, the boundary
                                                        waits for the next one
the fourth edge after the rise                          either
the fifth edge after the rise or later                  boundary
======================================================= ==================================

Before the first boundary after a reset such a word counts in
``cal_reset_drops`` instead.

If a second ``fill_sync`` comes while the end-of-fill word is still awaited,
the boundary of the first one is inserted at that pulse and counted in
``cal_eof_missing``, and the receiver then waits for the end-of-fill word of
the second fill.

After any reset every calorimeter word is dropped and counted in
``cal_reset_drops``, time markers and control words included, until the
first end-of-fill word after the next ``fill_sync``. That boundary starts the
first fill. A boundary inserted at a second ``fill_sync`` also ends the reset
drops and starts the first fill.

When the matcher has stopped waiting for a boundary (after ``cal_timeout``,
or at once while the calorimeter is marked silent), clusters and time markers
that arrive before the next boundary are discarded without a count. Words
discarded this way do not clear the silent mark. A boundary of a later fill
ends a fill marker's wait at once, as after a sys reset, when the awaited
boundary never comes.

DAQ port
--------

Beats
~~~~~

A record leaves as six 12-bit beats on ``daq_data`` with ``daq_valid``. A beat
is transferred at a ``clk_sys`` edge where ``daq_valid`` and ``daq_ready`` are
both 1. ``daq_valid`` stays 1 from beat 0 until beat 5 is taken, and
``daq_data`` stays stable until its beat is taken. Bit 11 flags beat 0 of
every record. Records follow one another without idle cycles while the record
FIFO holds any.

====== ======== ==================================
Beat   Bit 11   Bits [10:0]
====== ======== ==================================
0      1        record[63:53]
1      0        record[52:42]
2      0        record[41:31]
3      0        record[30:20]
4      0        record[19:9]
5      0        record[8:0] in [10:2], 0 in [1:0]
====== ======== ==================================

For example, a matched candidate of 8 hits with last hit time 4000, duration
28, energy 0x0ABC and crystal 0x123 is the record 0x68003E80702AF123. It goes
out as the beats 0xB40, 0x00F, 0x500, 0x702, 0x578 and 0x48C.

``daq_valid`` is 0 in reset and while the interfaces are closed. A reset in
the middle of a record abandons it, and the next record starts again at beat
0. A receiver should therefore discard a record that a beat with bit 11 set
interrupts.

Records
~~~~~~~

Bits [63:62] give the type. Types 00 and 11 are never sent.

Candidate record, type 01:

========= ============================================================
Bits      Field
========= ============================================================
[63:62]   01
[61]      matched
[60:56]   hit count, held at 31
[55:34]   last hit time
[33:26]   duration (last minus first hit time), held at 255
[25:10]   energy of the matched cluster, 0 when unmatched
[9:0]     crystal ID of the matched cluster, 0 when unmatched
========= ============================================================

Fill trailer, type 10:

========= ============================================================
Bits      Field
========= ============================================================
[63:62]   10
[61:54]   number of the fill that ended
[53:30]   hits merged in that fill, 24 bits, saturating
[29:14]   candidate records built in that fill, 16 bits, saturating
[13:0]    candidates of that fill discarded by the size filter, 14 bits,
          saturating
========= ============================================================

Candidates leave in the order in which they close, which is the order of
their last hit times. The trailer of a fill follows its last candidate. Every
fill marker that ends a fill sends one, and the first marker after a core
reset ends no fill and sends none. A fill whose markers a sys reset clears
from the stream buffers sends no trailer, and the fill before it gets its
trailer at the first marker after the reset.

The record FIFO holds 512 records, and two more wait outside it, one read
ahead into the serializer's capture register and one being sent. With
``daq_ready`` held low, a fill that fills the FIFO therefore keeps exactly 513
candidates ahead of its trailer. When the FIFO fills up, a candidate record is
dropped once fewer than two entries are free and a trailer only when none is
free, so the trailer of a fill survives its candidates. Every drop is counted
in ``record_drops``. A full record FIFO never holds up the sort.

Register ring
-------------

TAP controller
~~~~~~~~~~~~~~

The ring is a TAP controller on ``clk_ring`` with ``ring_mode`` as the mode
select, ``ring_in`` as data in and ``ring_out`` as data out. It follows the 16
states of the IEEE 1149.1 controller ("Research on Digital System Test Based
on Boundary Scan", section 1.2, and "Protocol Architecture of IEEE 1149.7:
Layers, TAP State Machine and Scan Chain Organization", section 4.2). Its registers use the capture, shift and update cells of a
boundary-scan register ("Research on Digital System Test Based on Boundary
Scan", section 1.3), so a register changes only at Update-DR and as a whole.
``ring_mode`` and ``ring_in`` are sampled at the rising edge of ``clk_ring``.
``ring_out`` comes from a flop that changes at the rising edge and then shows
the bit now at the shifting end, and the host or the next device in the ring
samples it at the following rising edge. The bit sequence is that of a
falling-edge output, with no extra bit per device. Outside Shift-IR and Shift-DR ``ring_out`` is
0. ``clk_ring`` may stop in Run-Test/Idle, and an update takes effect without
further ``clk_ring`` edges.

The instruction register has 4 bits. Capture-IR loads 0101, and
Test-Logic-Reset selects BYPASS.

========================== =============== ======== ================================
Instruction                Register        Bits     Access
========================== =============== ======== ================================
0x2                        ``CONFIG``      189      read and write, CRC-8
0x3                        ``CONTROL``     16       read and write, CRC-8
0x4                        ``STATUS_CORE`` 192      read, from a snapshot
0x5                        ``STATUS_SYS``  448      read, from a snapshot
any other (0xF by reset)   BYPASS          1        captures 0
========================== =============== ======== ================================

BYPASS is the one-bit register that passes data straight through a device in
a chain ("In-Depth Analysis of the Design of the Test Data Registers in the
JTAG Standard IEEE Std 1149.1-2013", section 2).

Shifting
~~~~~~~~

A register shifts bit 0 first in both directions. Bit 0 of the captured value
is the first bit out on ``ring_out``, and the first bit in on ``ring_in``
becomes bit 0 of the new value. The bits shift at the rising edges spent in
Shift-DR, the last of which has ``ring_mode`` at 1 and moves on to Exit1-DR.
The host reads ``ring_out`` at the same rising edges.

Five ``clk_ring`` cycles with ``ring_mode`` at 1 bring the controller to
Test-Logic-Reset from any state, and one cycle with ``ring_mode`` at 0 then
brings it to Run-Test/Idle. Scans start and end in Run-Test/Idle:

=============== ================================================== ==================
Scan            ``ring_mode`` in successive ``clk_ring`` cycles      Cycles
=============== ================================================== ==================
IR scan         1, 1, 0, 0, then 0, 0, 0, 1 while the four bits      10
                shift, then 1, 0
DR scan of L    1, 0, 0, then L - 1 zeros and a 1 while the bits     L + 5
bits            shift, then 1, 0
=============== ================================================== ==================

A DR scan of ``CONFIG`` takes 194 cycles, of ``CONTROL`` 21, of ``STATUS_CORE``
197 and of ``STATUS_SYS`` 453.

Update rule and check field
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``CONFIG`` and ``CONTROL`` load at Update-DR only when both of these hold:

* at least the register's length L was shifted since Capture-DR (more is
  allowed, and the last L bits received are loaded),
* the top 8 bits are the CRC-8 of the L - 8 payload bits below them.

Otherwise the update is discarded and ``update_rejected`` is set in
``STATUS_CORE``. A ``CONFIG`` update is also refused, with the same flag,
while the previous accepted one is still pending (``config_pending``).
``update_rejected`` clears when ``STATUS_CORE`` is captured. Every path out of
a data scan passes Update-DR, the ring controller reset from Shift-DR
included, so a partly shifted word always meets this rule and is refused.

The CRC-8 uses the polynomial x^8 + x^2 + x + 1 (0x07) and a register that
starts at 0xFF. The payload bits are fed bit 0 first. For each bit the
register's bit 7 is XORed with the payload bit, the register shifts left by
one, and 0x07 is XORed in when that sum was 1. There is no final XOR. The
check value of the bytes "123456789", each fed most significant bit first,
is 0xFB. Because the register starts at all ones, a word of all zeros or all
ones never carries a valid check field. A host that reads a register by
shifting in zeros or ones therefore writes nothing, and the refused update
sets ``update_rejected``.

As a worked example, the ``CONTROL`` payload after reset is 0x04 (only
``sort_run`` set). Feeding its bits 0 to 7 gives these register values:

====== ========== ============
Bit    Value      Register
====== ========== ============
0      0          0xF9
1      0          0xF5
2      1          0xEA
3      0          0xD3
4      0          0xA1
5      0          0x45
6      0          0x8A
7      0          0x13
====== ========== ============

So the ``CONTROL`` reset word is 0x1304. Other ``CONTROL`` words that a host
uses:

=========== ======== =====================================================
Payload     Word     Effect
=========== ======== =====================================================
0x04        0x1304   sorting runs, no reset (the reset value)
0x0C        0x630C   as 0x04 and a status snapshot
0x05        0x9A05   core domain in reset
0x06        0xD406   sys domain in reset
0x07        0x5D07   both domains in reset
0x00        0xF300   sorting stopped
=========== ======== =====================================================

Daisy chain
~~~~~~~~~~~

Several chips can share ``clk_ring`` and ``ring_mode``, with ``ring_out`` of
one chip driving ``ring_in`` of the next. Let chip 0 be the one whose
``ring_in`` the host drives. A scan passes through the selected register of
every chip in turn, so an IR scan of N chips shifts 4N bits and a DR scan
shifts the sum of the selected lengths, where a chip in BYPASS adds one bit.
The host shifts the bits for the last chip first and those for chip 0 last.
Every chip sees at least its own length, namely its own bits and those for
the chips after it, and loads the last L bits it received on its own check
field.

For example, to write ``CONFIG`` into chip 1 of three chips, the host shifts
the IR values 0xF, 0x2 and 0xF (chip 2 first, 12 bits), then a DR scan of 191
bits. Its first bit is a pad bit for chip 2, the next 189 bits are chip 1's
word from bit 0 up, and the last is a pad bit for chip 0. Writing all three
chips at once takes one DR scan of 567 bits (572 cycles).

Status snapshots
~~~~~~~~~~~~~~~~

``STATUS_CORE`` and ``STATUS_SYS`` are read from held copies. At a snapshot
trigger each domain copies all its counters in one cycle of its own clock.
The triggers are:

* Update-IR that loads 0x4 or 0x5,
* every Update-DR while ``STATUS_CORE`` or ``STATUS_SYS`` is selected,
  whatever was shifted,
* an accepted ``CONTROL`` update with bit 3 set.

Capture-DR loads the held copy. The host must let at least 8 ``clk_ring``
cycles pass between the trigger and Capture-DR, in Run-Test/Idle or in any
other state. Bit 0 (``snapshot_done``) reads 1 when the copy had been
acknowledged at Capture-DR, and the counter fields read 0 when it had not.
``update_rejected`` and ``config_pending`` are taken at Capture-DR directly.
Every trigger copies both domains, so one register read is consistent in
itself, while two registers read one after the other come from different
triggers. In a daisy chain one IR scan triggers every chip at the same edge.

A typical read of ``STATUS_CORE`` is an IR scan of 0x4 (10 cycles, which
triggers the snapshot), 8 cycles in Run-Test/Idle and a DR scan (197 cycles).

Register map
------------

``CONFIG``
~~~~~~~~~~

``CONFIG`` is reset by ``rst_n`` only. It reads back the last accepted word.

================== ======================= ======= ===========================
Bits               Field                   Reset   Unit
================== ======================= ======= ===========================
[7:0]              ``stream_enable``       0xFF    bit s enables stream s
[8+12s+11:8+12s]   ``offset`` of stream s  0       1.25 ns, s = 0 to 7,
                                                   so [103:8] in all
[119:104]          ``dead_timeout``        2000    ``clk_sys`` cycles, 0 never,
                                                   else at least 16
[131:120]          ``assoc_window``        160     1.25 ns
[135:132]          ``straw_distance``      2       straws
[140:136]          ``min_size``            3       hits
[152:141]          ``cal_pre``             40      1.25 ns
[164:153]          ``cal_post``            200     1.25 ns
[180:165]          ``cal_timeout``         2400    ``clk_core`` cycles, 0 never
[188:181]          CRC-8 of [180:0]        0x03
================== ======================= ======= ===========================

The reset word, with its check field, is
0x00612C0190050320A007D0000000000000000000000000FF in 48 hex digits.

``CONTROL``
~~~~~~~~~~~

``CONTROL`` is reset by ``rst_n`` only and acts at once.

========= ===================== ======= ==================================================
Bits      Field                 Reset   Function
========= ===================== ======= ==================================================
[0]       ``soft_reset_core``   0       1 holds the core domain in reset
[1]       ``soft_reset_sys``    0       1 holds the sys domain in reset
[2]       ``sort_run``          1       0 stops the merge, the links keep filling the
                                        buffers
[3]       ``snapshot``          0       1 takes a status snapshot, reads 0
[7:4]     zero                  0       write 0, ignored, reads 0
[15:8]    CRC-8 of [7:0]        0x13
========= ===================== ======= ==================================================

``STATUS_CORE``
~~~~~~~~~~~~~~~

Counters reset with the core domain and read 0 after reset. ``merged_hits``
and ``core_cycles`` wrap, and every other counter holds at its maximum.

=========== ======================= =============================================================
Bits        Field                   Content
=========== ======================= =============================================================
[0]         ``snapshot_done``       the copy had been acknowledged at Capture-DR
[1]         ``update_rejected``     an update was refused since the last capture of this register
[2]         ``config_pending``      an accepted ``CONFIG`` update is not yet applied in both
                                    domains
[3]         ``cal_silent``          the calorimeter is marked silent
[7:4]       zero
[39:8]      ``merged_hits``         hits popped by the merge
[71:40]     ``core_cycles``         ``clk_core`` cycles since the core reset
[79:72]     ``fill_number``         number of the last fill marker popped by the merge
[87:80]     ``fill_mismatches``     barriers whose streams carried different fill numbers
[95:88]     ``displaced``           window entries displaced by a full window
[111:96]    ``discarded``           candidates below ``min_size``
[127:112]   ``records_built``       candidate and trailer records handed to the readout
[135:128]   ``cal_timeouts``        waits ended by ``cal_timeout``
[143:136]   ``stream_dead``         bit s set while stream s is dead
[191:144]   zero
=========== ======================= =============================================================

``STATUS_SYS``
~~~~~~~~~~~~~~

Counters reset with the sys domain and hold at their maximum. ``fill_number``
is cleared by ``rst_n`` only and wraps from 255 to 0.

================== ======================= ==================================================
Bits               Field                   Content
================== ======================= ==================================================
[0]                ``snapshot_done``       as in ``STATUS_CORE``
[7:1]              zero
[8+48s+47:8+48s]   stream s, s = 0 to 7    six 8-bit counters, below, so [391:8] in all
[399:392]          ``fill_number``         number of the current fill
[407:400]          ``cal_ctrl_drops``      stray calorimeter control words
[415:408]          ``cal_beat_errors``     partial clusters
[423:416]          ``cal_reset_drops``     calorimeter words before the first boundary
[431:424]          ``cal_eof_missing``     boundaries inserted without an end-of-fill word
[447:432]          ``record_drops``        records dropped at the full record FIFO, 16 bits
================== ======================= ==================================================

Within the 48 bits of stream s:

=========== =======================
Bits        Counter
=========== =======================
[7:0]       ``ctrl_drops``
[15:8]      ``late_drops``
[23:16]     ``overflow_drops``
[31:24]     ``dead_drops``
[39:32]     ``saturations``
[47:40]     ``frame_errors``
=========== =======================

Configuration timing
--------------------

An accepted ``CONFIG`` update is pending until both domains have applied it.
The sys domain decides once when it applies. At the next ``fill_sync`` pulse
it sets the apply flag of the fill marker ([31:24] fill number, [23] apply,
[22:10] zero, [9:0] 0x3FE), and the units switch as that marker passes them.
Every ingress switches as it writes the marker, the merge as it pops it, the
window once the old fill has left it and the matcher when it has finished
the marker. When no fill runs (no ``fill_sync`` since the last reset of the
sys domain) the update applies at once, in both domains. So every fill is
processed with one configuration, apart from a fill that a sys reset
interrupts, whose candidates left in the core take an update that applies at
once after the reset (see Resets).

An update accepted at least five ``clk_sys`` cycles (0.2 us) before
``fill_sync`` rises applies from the fill that this rise starts. One accepted
at the rise or later applies from the next fill. In between, the
synchronizers decide. Time is counted from the ``clk_ring`` edge that leaves
Update-DR.

``config_pending`` clears once both domains have applied the update and
reported back, the core at an apply at once or when the matcher has finished
the apply-flagged marker. A further ``CONFIG`` update is refused until then.

Resets
------

What each reset does
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 22 40 20

   * - Reset
     - Source
     - Clears
     - Minimum length
   * - Pad reset
     - ``rst_n`` low
     - every domain, ``CONFIG`` and ``CONTROL`` (to their reset values),
       every counter, the ring controller
     - 1 us
   * - Core reset
     - ``CONTROL.soft_reset_core`` = 1
     - the merge, the window, the matcher with its cluster buffer and
       candidate queue, the ``STATUS_CORE`` counters
     - 16 ``clk_ring`` cycles
   * - Sys reset
     - ``CONTROL.soft_reset_sys`` = 1
     - the ingress units, the calorimeter receiver, the record FIFO, the DAQ
       port, the ``STATUS_SYS`` counters except ``fill_number``
     - 16 ``clk_ring`` cycles
   * - Ring controller reset
     - five ``clk_ring`` cycles with ``ring_mode`` at 1
     - the controller state (to Test-Logic-Reset), the instruction (to
       BYPASS), a partly shifted word
     - five cycles

``rst_n`` asserts the reset of every domain at once, and each domain leaves
reset on its own clock through a two-flop synchronizer. All three clocks must
run while ``rst_n`` is low, and the minimum length covers every synchronizer
and handshake of the slowest clock. The soft reset bits hold their domain in
reset for as long as they are 1. Two ``CONTROL`` updates one scan apart (21
cycles) already meet their minimum. The ring controller reset leaves the
configuration, ``CONTROL`` and the counters as they were.

A core reset alone also empties every crossing and the record FIFO, because
the interfaces close on both sides. Records waiting for the DAQ port are
discarded, and a record being sent is abandoned. The sys counters keep
counting and the fill number goes on. The first fill marker after the reset
sends no trailer.

After a core reset alone, the core runs the last accepted configuration and
reports it applied only once the sys domain has decided. With no update
pending when the interfaces open, that is at once. An update that is pending
across the reset stays pending, and the core applies it at the next fill's
apply-flagged marker, as in any fill. ``config_pending`` stays set until the
matcher has finished that marker, and a further ``CONFIG`` update is refused
until then. With a sys reset as well, a pending update applies at once in
both domains, as after any sys reset.

A sys reset alone leaves the fill number counting on, because only ``rst_n``
clears it, so the first fill after the reset takes the next number. The reset
empties the crossings and the record FIFO. The core keeps its window and
matcher contents. Candidates of the interrupted fill that the core still holds
are therefore sent after the reset, ahead of the first trailer.

A configuration update that is pending when a sys reset ends applies at once
in both domains, because no fill runs in ``clk_sys`` after the reset. The core
then uses it for the candidates of the interrupted fill that it still holds.
Fill markers queued before the reset that are still in the core switch no
unit and report nothing, however their wait ends, because the reset's end
has already applied what their apply flags stand for. An update accepted at
the rise of the first ``fill_sync`` after the reset or later therefore applies
from the next fill, as in any fill, and ``config_pending`` stays set until the
matcher has finished the marker that carries its apply flag. A host that
needs one configuration per fill across a sys reset starts the reset with
``config_pending`` at 0 and writes ``CONFIG`` only after the first
``fill_sync`` that follows the reset.

Handshake order
~~~~~~~~~~~~~~~

A soft reset runs in this order:

#. An Update-DR of ``CONTROL`` sets the bit.
#. Both domains close their side of every crossing between them (the eight
   stream buffers, the cluster FIFO and the record crossing). The other
   domain returns its closed state through a synchronizer. The interfaces
   close within four ``clk_sys`` cycles of the Update-DR, and a ``fill_sync``
   rise in that time may still take a fill number.
#. Only then is the requested domain's reset asserted. It stays asserted
   while the bit is 1.
#. A FIFO side clears its pointers only when it sees both sides closed, so no
   pointer that the other side still reads ever jumps.
#. After the bit is cleared, the domain leaves reset on its own clock. The sys
   side opens first and the core side follows, once both domains run and
   neither reset is requested.
#. Link words are dropped until the next ``fill_sync``, and calorimeter words
   until the first fill boundary after it.

With both bits set, both domains close and then both go into reset.
``rst_n`` clears both bits.

Ports in reset
~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset or while the
interfaces are closed. The ``cal_hold`` and DAQ flops take their reset values
at a ``clk_sys`` edge, so these pins change only on clock edges.

=================================== ==========================================================
Port                                In reset or while the interfaces are closed
=================================== ==========================================================
``cal_hold``                        1, so no beat is taken
``daq_valid``, ``daq_data``         0
``streamN_data``, ``streamN_frame`` words dropped, counted in ``dead_drops`` while the sys
                                    domain runs (in a sys reset its counters stay at 0)
``ring_*``                          unaffected by the soft resets. ``rst_n`` holds the
                                    controller in Test-Logic-Reset and ``ring_out`` at 0,
                                    and the controller leaves reset at the second
                                    ``clk_ring`` edge after ``rst_n`` rises, so the third
                                    edge is the first that moves it
=================================== ==========================================================

Test mode
---------

``test_mode`` is tied to 0 in use. With ``test_mode`` at 1 the pads serve the
eight scan chains:

* ``fill_sync`` is the scan enable of every chain,
* ``stream{k}_frame`` is the scan input of chain k, for k = 0 to 7,
* ``daq_data[k]`` is the scan output of chain k, for k = 0 to 7,
* the reset synchronizers are bypassed, so ``rst_n`` resets every domain
  directly,
* the SRAM enables are held off and every clock gate is held open.

Each chain holds flops of one clock only. ``daq_data[11:8]`` and the other
outputs keep their functional drivers.

Where requests meet
-------------------

Wherever two requests can meet on one resource, the outcome is fixed as
follows.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Equal times at two merge heads
     - The lower stream goes first. Hits and time markers are ordered alike.
   * - Fill marker at the head of some streams
     - Hits of the streams without a marker keep leaving in time order. When
       all eight streams show a marker, all eight are popped in one cycle, one
       marker goes on with stream 0's fill number, a mismatch of numbers is
       counted in ``fill_mismatches``, and one bubble follows.
   * - Fill marker and a link word for the same stream buffer in one cycle
     - The marker is written first, and the word waits one cycle in the
       ingress holding slot.
   * - Cluster buffer read and write in one cycle
     - The matcher's search read goes first. The incoming cluster waits in
       its register, and the cluster FIFO and ``cal_hold`` hold back the rest,
       so no cluster is lost.
   * - Record FIFO read and write in one cycle
     - The read ahead for the DAQ port goes first, and a record that has room
       waits one cycle in the crossing. A record without room is dropped and
       counted in the same cycle, since a drop needs no port.
   * - Record FIFO full
     - A candidate record is dropped when fewer than two entries are free, a
       trailer only when none is free. Both count in ``record_drops``.
   * - ``fill_sync`` while a fill marker waits for room
     - Every pulse gets its own marker, also when pulses come while a word of
       the old fill is still being received. The markers are written in fill
       order with consecutive numbers and the apply flag decided at each
       one's own pulse. A full buffer takes the first marker into the entry
       kept for it, and each ingress holds up to three more that wait for
       room. Words that complete while markers wait belong to the newest fill.
       They go in after the markers or, without room, are dropped and counted
       in ``overflow_drops``. A further pulse while three markers wait gets no
       marker in that stream, which is then one fill behind every stream that
       marked it, and every barrier counts a mismatch until a reset. So
       ``fill_sync`` may rise at most four times while a buffer stays full. A
       marker waits only while its buffer is full, which takes sorting stopped
       (``sort_run`` at 0) or a merge held back for a long time.
   * - ``fill_sync`` while the end-of-fill word is awaited
     - The boundary is inserted at the pulse and counted in
       ``cal_eof_missing``.
   * - ``CONFIG`` update near ``fill_sync``
     - As given under configuration timing. The decision is made once in
       ``clk_sys``, so both domains switch at the same fill.
   * - ``CONFIG`` update while the previous one is pending
     - Refused, ``update_rejected`` set.
   * - Snapshot trigger during a snapshot
     - Each trigger starts a new copy, which replaces the one before.
       ``snapshot_done`` reads 0 until the last trigger is acknowledged. Two
       triggers are at least four ``clk_ring`` cycles apart, longer than a
       domain takes to see one, so none is lost.
   * - Snapshot trigger while a domain is in reset
     - That domain's held copy and its ``snapshot_done`` read 0, since a domain
       in reset acknowledges nothing. It takes a fresh copy at the next
       trigger, or in its first cycle after the reset when a trigger came
       while it was in reset. With no trigger outstanding, ``snapshot_done``
       reads 0 after the reset until the next trigger is acknowledged.
   * - Update-DR while a domain is in soft reset
     - A ``CONTROL`` update is accepted as usual, which is how a soft reset
       ends. While a soft reset bit is 1, ``config_pending`` may read 0 or 1,
       and it reads 1 after an odd number of accepted ``CONFIG`` updates since
       ``rst_n``. A ``CONFIG`` update is accepted exactly when it reads 0. The
       domain in reset loads an accepted one when it leaves reset, and the
       update applies in both domains by the first fill after the reset. The
       host should write ``CONFIG`` with both soft reset bits at 0.
