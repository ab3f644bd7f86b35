Monsaraz-THS specification
==========================

Monsaraz-THS sorts the hits of one straw-tracker station by fill time, groups
them into candidate tracks and tags each closed candidate with the
calorimeter cluster that matches it in time. It is a full chip in the IHP
SG13G2 PDK, implemented flat as one level, ``ths_chip``. The top module holds
the 93 pads and the test-mode pad muxes and instantiates ``ths_core``, which
holds all logic and the ten SRAM macros.

What a testbench sees at the pins and in the ring registers (ports, word and
record formats, the register map, the resets and the outcome wherever two
requests meet) is specified in the interface notes, "Monsaraz-THS ports and
registers". The board side is in "Monsaraz-THS integration notes". This
document describes how the chip works inside, and derives its sizes, budgets
and margins.

Data flow
---------

A hit travels through the chip like this. The ingress of its link assembles
eight nibbles into a 32-bit word, checks that the link's time order holds,
adds the stream's offset and writes the word into the stream's buffer. The
merge reads the eight buffers and always passes on the earliest head, one
item per ``clk_core`` cycle. The window compares every new hit with the hits
of the last association window and lets it join a candidate or open a new
one. A candidate closes when its newest hit leaves the window, and the
matcher then looks for a calorimeter cluster within its match window and
builds a 64-bit record. The readout sends the record to the DAQ port as six
12-bit beats.

For example, take a track that crosses straws 0x120 to 0x127 between times
4000 and 4028 (1.25 ns units). Its eight hits come in on eight links within
a few ``clk_sys`` cycles of one another, and the merge puts them in time
order. The first hit opens a candidate, and each later one joins it because
it lies within ``assoc_window`` (160) of the hit before and within
``straw_distance`` (2) of its straw. When the last hit is older than the
newest time minus 160, it leaves the window and the candidate closes with
last hit time 4028 and duration 28. A cluster at time 4050 lies in the match
window [4028 - 40, 4028 + 200], so the record carries its energy and
crystal.

.. list-table::
   :header-rows: 1
   :widths: 22 14 46 18

   * - Unit
     - Clock
     - Function
     - Memory
   * - ``ths_ingress`` (8)
     - ``clk_sys``
     - word assembly, drops and counts, offset, fill marker, liveness timer
     -
   * - ``ths_stream_buffer`` (8)
     - write ``clk_sys``, read ``clk_core``
     - dual-clock FIFO with Gray pointers, dead flag to the core
     - 256x32 two-port SRAM
   * - ``ths_merge``
     - ``clk_core``
     - head and three prefetch entries per stream, pairwise order matrix,
       fill-marker barrier
     -
   * - ``ths_window``
     - ``clk_core``
     - window of W hits and W candidate slots, compare (c4) and resolve (c5),
       hand-over to the matcher queue
     -
   * - ``ths_cal_rx``
     - ``clk_sys``
     - beat assembly, ``cal_hold``, fill boundary, 8-entry register FIFO to
       ``clk_core``
     -
   * - ``ths_matcher``
     - ``clk_core``
     - 16-entry candidate queue, cluster buffer, match and record builder
     - 256x48 single-port SRAM
   * - ``ths_readout``
     - ``clk_core`` to ``clk_sys``
     - 8-entry register FIFO to ``clk_sys``, record FIFO, DAQ serializer
     - 512x64 single-port SRAM
   * - ``ths_ring``
     - ``clk_ring``
     - TAP controller, ``CONFIG`` and ``CONTROL``, status capture
     -
   * - ``ths_fill_control``, ``ths_config_sync``, ``ths_snapshot``,
       ``ths_reset``
     - each domain
     - fill pulse and apply decision, configuration copies, status
       snapshots, domain resets
     -

SRAMs, clock gates and synchronizers are used only through the wrappers
``ths_sram_2p_256x32``, ``ths_sram_1p_256x48``, ``ths_sram_1p_512x64``,
``ths_clock_gate`` (one ``sg13g2_slgcp_1``) and ``ths_sync`` (two or three
flops named ``sync_stage``).

Rates
-----

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Path
     - Rate
     - Basis
   * - one straw link
     - 3.125 Mword/s
     - eight nibbles at 25 MHz
   * - eight links
     - 25 Mhit/s
     -
   * - merge and window
     - 120 Mitem/s
     - one item per ``clk_core`` cycle
   * - calorimeter port
     - 6.25 Mcluster/s
     - four beats at 25 MHz
   * - DAQ port
     - 4.17 Mrecord/s
     - six beats at 25 MHz

The merge has almost five times the input peak, so the stream buffers stay
nearly empty in a fill and fill up only when sorting is stopped. The record
path is the narrow one. At 25 Mhit/s the DAQ port keeps up as long as the
candidates that pass the size filter average six hits or more. Noise hits
open candidates of one or two hits, and ``min_size`` (3 after reset) keeps
them out of the record path. When the record FIFO is full, records are
dropped and counted rather than holding up the sort.

The power workload, the ``fill_start`` bench run, runs all eight links and
the calorimeter at full rate. Its hit pattern repeats a frame of five slots
of eight ``clk_sys`` cycles on every link. Four slots carry one track each,
eight hits on adjacent straws within 28 time units, one straw per link. The
fifth slot carries one noise hit per link, on straws at least nine apart,
which the size filter discards. So tracks are eight hits long, 20 % of the
hits are noise, and a frame of 1.6 us gives four records, 2.5 Mrecord/s
against the 4.17 Mrecord/s of the DAQ port. The calorimeter sends a cluster
every four cycles. The ``saturate`` run uses the same pattern.

Merge
-----

Each stream has a head register and three prefetch entries behind it. A pop
issues the buffer read in its own cycle (c0), the SRAM answers into the
capture flop at the macro pins (c1), and the word reaches the merge (c2), so
four entries cover the round trip and one stream alone sustains one item per
cycle.

The winner is picked from a pairwise order matrix of the eight heads (28
bits). A bit of the matrix is updated whenever one of its two heads is
reloaded, and a word arriving in a cycle is compared with the other heads and
with the other arriving words in that cycle, so the matrix is always ready
for the next select. The select itself is then a single AND over each row.
This is the one-cycle loop of the merge (winner select and refill). Equal
times go to the lower stream.

The merge pops a head only when every waited-on stream has a head. A stream
is waited on while it is enabled in the core's active configuration and not
dead. A fill marker at a head is a barrier. The stream is held, its marker
counts as a head but not as a time, and the other streams keep sending their
hits in time order. When all eight streams show a marker, all eight markers
leave in one cycle as one marker, followed by one bubble. The fill numbers are
compared and a mismatch is counted.

The merge stalls in these cases only:

* a waited-on stream has no head,
* the barrier's bubble,
* the window flushes on a fill marker,
* the matcher's candidate queue lacks room (``queue_room`` low),
* ``CONTROL.sort_run`` is 0.

Pipeline and merge latency
--------------------------

The latency from the stream-buffer read to the window entry is six
``clk_core`` cycles without contention.

====== =========================================================================
Cycle  Work
====== =========================================================================
c0     read pointer flop at the macro issues the read
c1     SRAM access, data into the capture flop at the macro pins
c2     data travel to the merge and are compared with the other heads
c3     winner select from the order matrix, head refilled, item registered
       into the window in four copies, one for each quarter of the entries
c4     compare of the new hit with every entry (each entry holds its expiry
       time and straw range ready)
c5     resolve: join or open a candidate, update the slot, write the entry,
       remove the oldest entry when it leaves
====== =========================================================================

The window's own one-cycle loop is the candidate resolution in c5. Splitting
compare and resolve creates two hazards, and each has a fixed answer:

* The hit one stage ahead (in c5) is written in the same cycle that the hit
  in c4 is compared. A one-entry bypass compares the c4 hit with the c5 hit,
  and on a match the c4 hit joins the candidate that the c5 hit resolved to,
  which is then the newest entry and so the most recent match. The same
  compare times a c4 hit or time marker against the entry being written, so
  that entry is written already expired when the item's time is above its
  expiry (ECO 1; release 1.0 wrote it unexpired, DR-23).
* The entry that c5 removes in a cycle (expired, displaced or flushed) is
  masked in the c4 compare of that cycle, and every entry is masked while c5
  holds a fill marker. A removed entry is never matched by a later hit.

The pipeline registers c4 and c5 load every cycle, and a stall stops only the
merge. The bubble after the barrier covers the one cycle in which the fill
marker is in c4 and the window does not yet flush, so the first hit of the
new fill never reaches c4 before the flush has ended.

Window and candidates
---------------------

The window holds the last W hits in age order (W = 24, accepted 24 to 48) and
a table of W candidate slots. A new hit at time t on straw s matches an entry
e when t <= e.time + ``assoc_window`` and the straws differ by at most
``straw_distance``. It joins the candidate of the most recent matching entry,
or opens a candidate when none matches, and is written as the newest entry.

Entries leave from the oldest end, at most one per cycle:

* the oldest entry expires once a hit or time marker has a time above its
  time plus ``assoc_window``,
* a hit that finds the window full forces the oldest out (displaced, counted
  when the oldest had not expired),
* a fill marker flushes the window one entry per cycle and then passes on to
  the matcher queue.

A candidate closes when its last entry leaves. Entries leave in time order, so
candidates close in order of their last hit time. A closed candidate with
fewer than ``min_size`` hits is discarded and counted, the others go to the
matcher. Hit counts are kept up to 63 in the window and reported up to 31.

Two slot rules follow from doing all of this in one cycle:

* A hit that joins the candidate of the oldest entry while that entry leaves
  keeps the candidate open. The leaving entry was its last one, but the hit
  is now.
* When every slot is open, every entry is a one-hit candidate of its own and
  the window is full, so the new hit forces the oldest out and takes its slot
  in the same cycle.

A close goes to the window's output register when the queue has room, else
into a two-entry spill queue, which drains first. The matcher raises
``queue_room`` while at least two of its 16 entries are free, as a registered
flag. Expiry and the flush remove an entry only while there is room, since
they close candidates without taking an item. A displacement cannot wait,
because its hit is already in c5. When room runs out, at most the two hits in
c4 and c5 can still displace a candidate, which is why the spill queue has two
entries.

Matcher
-------

Clusters from the calorimeter receiver are written in arrival order into the
256x48 cluster buffer, a circular buffer in one single-port SRAM. Calorimeter
time markers are not stored but set the calorimeter time. A full buffer
stops the intake, and ``cal_hold`` backs up to the calorimeter.

The matcher takes one queue item at a time, in close order. For a candidate
with last hit time L the match window is [L - ``cal_pre``, L + ``cal_post``],
with L - ``cal_pre`` held at 0. The oldest remaining cluster sits in the
capture flop at the macro pins. A cluster earlier than the window is freed
(no later candidate can match it) and the next one is read. Otherwise the
candidate leaves matched when the cluster is inside the window, and unmatched
when it is later. Clusters are not consumed, so one cluster can match several
candidates.

With no cluster left in the buffer the matcher waits until the calorimeter
time passes L + ``cal_post`` (unmatched), a cluster arrives, the fill's
boundary or a later fill's arrives (end of time, unmatched), or
``cal_timeout`` cycles pass. A
wait that ends by the timeout marks the calorimeter silent. While it is
silent, a candidate that would wait leaves unmatched at once, so a quiet
calorimeter costs one timeout and not one per candidate. The silent mark
clears with the next cluster or calorimeter time marker.

The SRAM port serves one access per cycle. A read of the next head goes
first, and the incoming cluster waits in its register, behind which the
cluster FIFO and ``cal_hold`` hold the rest.

A fill marker from the queue frees the buffer through the boundary of the new
fill (waiting for it, for ``cal_timeout``, or not at all while silent), sends
the fill trailer and then switches the configuration if its apply flag is
set. A boundary of a later fill also ends the marker's wait, since the
awaited one can then never come (after a sys reset the receiver restarts with
the next fill's number). The marker frees the buffer up to that boundary and
leaves it for the later fill's marker, with no timeout and no discard. Fill
numbers are 8 bits and wrap, so a boundary 1 to 127 fills ahead counts as
later and an older one is freed. Records leave on a 64-bit valid and ready
interface to the readout and are never dropped in the core.

A sys reset leaves the window and the matcher running, so fill markers
queued before the reset can still be in the core when it ends: one in the
window, which holds it while it flushes, and up to 18 in the matcher's queue,
fetch stage and item. The stream buffers, the markers owed in the ingress and
the merge's heads and prefetch entries are emptied while the interfaces are
closed. The reset's end applies the last accepted configuration at once in
both domains (``cfg_apply_now`` in the core), and with it whatever update
those markers' apply flags stand for. Such a marker therefore neither loads
nor reports the configuration, however its wait ends, and a newer update
waits for its own apply-flagged marker. The window clears the flag of the
marker that it holds at the apply. The matcher keeps the queue's write
pointer at the apply (``served_end``), so the entries between the read
pointer and that mark are served, and a flag follows each entry through the
fetch stage and the item (``fetch_served``, ``item_served``), both set at the
apply. A marker queued after the reset applies however it ends. A core
reset clears the window and the matcher, so nothing is left for the core's
own apply at once.

A marker queued after the reset needs a fill that started after the last
apply at once (see Fill boundaries), and it reaches the window several
``clk_core`` cycles after the core has issued that apply. This margin was
worked out by hand from the synchronizer stages and is not proved.

Readout
-------

Records cross to ``clk_sys`` in an 8-entry register FIFO and are written to
the 512x64 record FIFO. A candidate record is dropped when fewer than two
entries are free and a trailer only when none is free, so the trailer of a
fill survives its candidates. The serializer reads the next record ahead into
a capture register at the macro pins and sends six beats without an idle
cycle between records. The read ahead takes the SRAM port first, and a record
from the crossing that has room waits one cycle. A record without room needs
no port, so it is dropped as it reaches the head of the crossing, and the
crossing drains one record every ``clk_sys`` cycle while the FIFO is full.
Room is judged on the entries in use before the read ahead frees one.

The record FIFO sits on ``clk_sys`` because the 512x64 macro's clock to output
is 6.42 ns at the slow corner, which leaves too little of the 8.33 ns core
period (see the timing budgets).

Fill boundaries
---------------

A fill boundary passes through every unit in order, and each unit switches
its fill state and configuration as the boundary passes it. So one fill is
processed with one configuration.

#. ``fill_sync`` passes a two-flop synchronizer in ``ths_fill_control``. Its
   rising edge makes one ``clk_sys`` pulse with the new fill number and the
   apply flag, which the eight ingress units and the calorimeter receiver
   share.
#. An ingress first finishes the word whose first nibble came before the
   pulse. That word is judged entirely by the old fill's state (late check,
   dead state and configuration). Then the ingress switches: the late check
   restarts, the dead state and the liveness timer clear, the active
   configuration is loaded when the apply flag is set, and one fill marker is
   queued. The marker waits for a free entry if the buffer is full and is
   never dropped. A word that completes while the marker waits goes in after
   it, or is dropped for lack of room.
#. The merge holds every marker until all eight streams show one, then sends
   one marker and one bubble. The merge switches its stream enables as it pops
   an apply-flagged marker.
#. The window flushes from the oldest end, closing every candidate in order,
   and passes the marker with the fill's hit and discard counts. It switches
   its configuration once the old fill has left it.
#. The calorimeter receiver puts the boundary into the cluster stream at the
   calorimeter's first end-of-fill word after the pulse, so clusters that
   ``cal_hold`` held back over the pulse stay in the old fill. When a second
   pulse comes before that word, the boundary goes in at that pulse and a
   missing end-of-fill word is counted.
#. The matcher treats the boundary as the end of time for the old fill's
   candidates, frees the clusters up to it when the marker arrives, sends the
   trailer and switches its configuration.

Whether a pending ``CONFIG`` update applies at a fill is decided once, in
``clk_sys`` at the pulse, and the decision travels in the marker's apply
flag. A ``clk_core`` unit therefore never decides on its own, and both domains
switch at the same fill. An update that reaches ``clk_sys`` while no fill runs
applies at once in both domains. No fill runs only from a sys reset until the
first fill after it. The core also applies at once at its copy's first load
after a core reset, and when the interfaces open again after a reset with no
update pending, as described below. So every apply at once comes as a reset
ends, and the markers queued before that reset then neither load nor report
the configuration (see Matcher).

After a core reset the core loads the last accepted configuration and runs
it, but reports it applied only as the sys domain decides. The sys domain
changes the apply toggle when the interfaces open again with no update
pending, and the core reports at once. With an update pending, the next
marker's apply flag decides as in any fill, and the core reports the update
applied when the matcher has finished that marker. Releases 1.0 and 1.1
reported the first copy at once, which let a later update through one fill
early (DR-24). ECO 2 changes this.

A dead link rejoins at the next fill. Its dead flag crosses to the merge
through a synchronizer, which is faster than the data path through the
buffer, so the merge always sees a clear before the marker behind it. The
rise comes ``dead_timeout`` cycles after the link's last frame bit. That is
after the link's last word reached the merge only when ``dead_timeout`` is
longer than a word plus the buffer's crossing (about ten ``clk_sys`` cycles).
A host must therefore set ``dead_timeout`` to 0 or to at least 16. The merge
waits about that long for a link that falls silent, while every other stream
fills its buffer and its merge entries (259 words) at up to a word every
eight cycles, in about 2,070 cycles. Above that, a link that falls silent
while the others send at full rate costs overflow drops.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 54

   * - Clock
     - Period
     - Pad
     - Drives
   * - ``clk_core``
     - 8.333 ns
     - south
     - merge, window, matcher, read sides of the stream buffers and the
       cluster FIFO, write side of the record crossing
   * - ``clk_sys``
     - 40 ns
     - east
     - ingress, write sides of the stream buffers, calorimeter receiver,
       record FIFO and DAQ port, fill control
   * - ``clk_ring``
     - 100 ns
     - south
     - register ring

The three clocks are mutually asynchronous. Every crossing is one of three
kinds: a Gray pointer through ``ths_sync`` (stream buffers, cluster FIFO,
record crossing), a two-flop synchronizer on a level (dead flags,
``sort_run``, resets and open levels), or a held word qualified by a
synchronized toggle (configuration, status snapshots, apply decisions). Each
crossing path is bounded by ``set_max_delay`` of 8 ns, below the fastest
period, with no hold check. A held word stays stable from its toggle until
the other side has copied it.

``rst_n`` asserts the reset of every domain at once and each domain leaves it
through a two-flop synchronizer on its own clock. A soft reset of one domain
(``CONTROL`` bits 0 and 1) first closes both sides of every core and sys
crossing, and only once the other domain has returned its closed level is the
requested domain put into reset. A FIFO side clears its pointers only when it
sees both sides closed, so no pointer that the other side still reads can
jump. The interfaces open again, sys side first, once both domains run and
no reset is requested. The minimum lengths and what each reset clears are in
the interface notes, section "Resets".

The functional mode (``func``) runs the three clocks at the periods above.
The scan shift mode (``shift``) clocks all three at 50 ns with ``test_mode``
at 1 and the scan enable high.

Pads
----

======= ================================================================================ =======
Side    Pads                                                                             Count
======= ================================================================================ =======
west    ``stream0_`` to ``stream3_`` (data and frame), one VDD, one VSS                  22
north   ``stream4_`` to ``stream7_``, one VDD, one VSS                                   22
east    ``cal_data[11:0]``, ``cal_valid``, ``cal_hold``, ``clk_sys``, two VDD,           21
        two VSS, one IOVDD, one IOVSS
south   ``daq_data[11:0]``, ``daq_valid``, ``daq_ready``, ``clk_ring``, ``ring_*``,      28
        ``rst_n``, ``fill_sync``, ``test_mode``, ``clk_core``, one VDD, one VSS,
        two IOVDD, two IOVSS
======= ================================================================================ =======

Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. The pad
order within each side is listed in ``flow/floorplan.json``, which the
floorplan places as given. The pinout table of the integration notes is
generated from the routed database and checked against that order.

Floorplan
---------

Die and core box
~~~~~~~~~~~~~~~~

The die is pad-limited by the south side. Its 28 pads of 80 um and two
corner cells of 180 um span 2,600 um, and a 70 um bond pad and the 70 um
seal-ring offset on each end make 2,880 um. The west side's 22 pads give
1,760 + 360 + 280 = 2,400 um the other way. The plan rounds this to 2,900 by
2,450 um. Inside it, the pad cells end 320 um from the die edge, and 60 um
more are kept clear for the core ring and the pad entries, which leaves a room
of 2,140 by 1,690 um (3.62 mm2) for the core box.

The core box is sized so that cells and macros fill 53 % of it. The macros
take 0.99 mm2:

==================================== ======= ====================== =============
Macro                                Count   Size (um)              Area (um2)
==================================== ======= ====================== =============
``RM_IHPSG13_2P_256x32_c2_bm_bist``  8       702.83 x 136.97        770,133
``RM_IHPSG13_1P_256x48_c2_bm_bist``  1       596.48 x 118.78        70,850
``RM_IHPSG13_1P_512x64_c2_bm_bist``  1       784.48 x 191.34        150,102
total                                10                             991,085
==================================== ======= ====================== =============

``flow/core_area.tcl`` takes the cell area from the synthesized netlist and
counts each flop as its scan twin and each tied pin with its own tie cell. It
adds 4 % for the placer's repair buffers and divides by 0.53. The core box
keeps the aspect of the room, and the die grows in 10 um steps where the
room is too small. The present netlist has 45,634 cells and 11,128 flops,
1.12 mm2 as placed, so the core box is 2,246.88 by 1,776.60 um (3.99 mm2) and
the die 3,010 by 2,540 um. The placed chip reads 53.2 % utilization. The
floorplan check holds it between 50 and 56 %.

Macro placement
~~~~~~~~~~~~~~~

The SRAM macros block Metal1 to Metal4, and Metal5 runs east to west, so a
signal can cross a macro only from east to west, on Metal5. Every macro
stands unrotated: its Metal4 supply pins then run north to south, the Metal5
straps that feed it cross them, and the rest of Metal5 stays free for the
signals. A rotated macro has its supply pins parallel to Metal5; its straps
must come down from TopMetal1 through stacked vias, which close Metal5 too,
and the first global route of a rotated north block left zero-capacity cells
over it. The placement follows from that and from the data flow.

* The stream buffers form two blocks of four, each of two face-to-face pairs
  stacked north to south (703 by 137 um a macro). The logic channel of a
  pair runs east to west between the two pin edges. The ingress logic sits
  at the channel end nearest the pads, the capture flops at the macro pins,
  and the read logic at the end nearest the merge.
* Streams 0 to 3 sit near the west edge, with the west pads at the west
  ends of their channels.
* Streams 4 to 7 sit under the north ingress logic, east of the west block.
  The signals of the north pads run down past either end of the block into
  its channels; no signal needs to cross it from north to south.
* The merge and the window sit below and between the two blocks, where the
  read ends of the channels meet.
* The cluster buffer stands on the east edge, one channel above the record
  FIFO, with its pins facing north to the matcher.
* The record FIFO stands in the south-east corner with its pins facing north
  to the readout logic, one halo above the core edge. The DAQ pads beneath
  it are reached under it and past its west end; the ``clk_core`` pad lies
  west of it.

=========================================== =========== =========== ====================================
Instance                                    Orientation Pins face   Place
=========================================== =========== =========== ====================================
``u_core.stream[0].u_buffer.u_ram.u_macro`` MX          north       west block, bottom
``u_core.stream[1].u_buffer.u_ram.u_macro`` R0          south       west block, faces stream 0
``u_core.stream[2].u_buffer.u_ram.u_macro`` MX          north       west block, back to stream 1
``u_core.stream[3].u_buffer.u_ram.u_macro`` R0          south       west block, top, faces stream 2
``u_core.stream[4].u_buffer.u_ram.u_macro`` MX          north       north block, bottom
``u_core.stream[5].u_buffer.u_ram.u_macro`` R0          south       north block, faces stream 4
``u_core.stream[6].u_buffer.u_ram.u_macro`` MX          north       north block, back to stream 5
``u_core.stream[7].u_buffer.u_ram.u_macro`` R0          south       north block, top, faces stream 6
``u_core.u_matcher.u_ram.u_macro``          MX          north       east edge, one channel above the record FIFO
``u_core.u_readout.u_ram.u_macro``          MX          north       south-east corner, one halo up
=========================================== =========== =========== ====================================

Halos and channels
~~~~~~~~~~~~~~~~~~

Every macro keeps a 40 um halo, kept by cutting the rows around it, so no cell
stands in it. A face-to-face channel is 120 um wide, two halos and 40 um of
rows for the capture flops at the macro pins. Macros of two pairs stand back
to back one halo apart. The west block is 4 x 136.97 + 2 x 120 + 40 = 828 um
high and centred on the west side, 160 um in from the core edge to leave room
for the ingress logic. The north block is built alike, 160 um below the north
edge and 200 um east of the west block's read end. Soft blockages of 50 um
cover both mouths of each channel, so the placer leaves wiring room where the
channel meets the logic outside. The record FIFO stands one halo above the
south core edge so that the routes from the south pads beneath it pass clear
of cells, and the cluster buffer stands one channel (120 um) above it, so that
40 um of rows face the record FIFO's pins, as in the stream buffers' channels. Signals route on Metal1 to Metal5, and TopMetal1 and TopMetal2 carry
only the grid and the pad connections.

Power grid
----------

Five VDD and five VSS pads feed a core ring on TopMetal1 and TopMetal2. A
TopMetal1 and TopMetal2 mesh covers the core, Metal1 followpins feed the
rows, and each macro is joined to the mesh over its Metal4 supply pins
(``VDD!``, ``VDDARRAY!`` and ``VSS!``). The grid is in ``flow/pdn.tcl`` and
the pad entries in ``flow/pad_straps.tcl``.

Electromigration limits
~~~~~~~~~~~~~~~~~~~~~~~

The derated limit is half of the technology LEF's DC current density, and
every grid segment and via must stay below 70 % of it at the peak workload
current. The bound is therefore 35 % of the LEF value. The LEF gives the cut
layers' values per cut.

============== =================== =============
Layer          LEF DC limit        Bound (35 %)
============== =================== =============
Metal1         1.0 mA/um           0.35 mA/um
Metal2 to 5    2.0 mA/um           0.7 mA/um
Via1 to Via4   0.4 mA a cut        0.14 mA a cut
TopVia1        1.4 mA a cut        0.49 mA a cut
TopMetal1      15 mA/um            5.25 mA/um
TopVia2        10 mA a cut         3.5 mA a cut
TopMetal2      16 mA/um            5.6 mA/um
============== =================== =============

Design current
~~~~~~~~~~~~~~

We estimate the core power at the ``fill_start`` workload from the typical
Liberty energies and the workload's rates. It is an estimate until the
workload is measured on the routed netlist, which is where the EM and IR
checks take their currents.

=============================================== ==========
Part                                            Estimate
=============================================== ==========
``clk_core`` tree and clock pins (about 6,500
flops, 199 clock gates, most groups idle at
25 Mhit/s)                                      10 mW
``clk_sys`` and ``clk_ring`` trees              2 mW
logic switching                                 4 mW
SRAM accesses (stream buffers 1.5 mW, cluster
buffer 1.4 mW, record FIFO 0.4 mW)              3.3 mW
total                                           about 20 mW
=============================================== ==========

The flow's vectorless estimate of the placed chip reads about 240 mW,
because it toggles every net at a fixed rate. We size the grid from the
vectorless side so that it holds whatever the measurement gives: the mesh and
rails for 125 mA (150 mW at 1.2 V), and the ring and pad entries for 210 mA
(250 mW).

Widths and via arrays
~~~~~~~~~~~~~~~~~~~~~

================= ========================================= ================ ===============
Part              Current                                   Needed           Built
================= ========================================= ================ ===============
pad entry         84 mA (twice one pad's share of 210 mA)   16 um TopMetal1  20 um strap
                                                            or 15 um
                                                            TopMetal2
entry via         84 mA into its ring line                  24 TopVia2 cuts  array filling
                                                                             the overlap
ring              84 mA next to a pad                       16 um            16 um, 5 um
                                                                             apart
ring corner       84 mA                                     24 TopVia2 cuts  8 x 8 cuts
                                                                             (224 mA)
mesh strap        6 mA at 150 mW, 9 mA at 250 mW            2 um             4 um every
                  (one 100 um band of a 2.2 mm core)                         100 um, both
                                                                             layers
mesh crossing     one strap's share                         1 TopVia2 cut    2 x 2 cuts
                                                                             (14 mA)
Metal1 rail       about 10 uA (50 um of cells on each side   0.03 um         0.44 um
                  at the mean density)                                       (0.15 mA)
rail stack        twice the rail current                    1 cut a level    7 cuts a level
                                                                             or more (1 mA)
memory strap      2.6 mA (a stream buffer reading every     3.7 um Metal5    4 um Metal5
                  core cycle, 26 pJ at 120 MHz)
================= ========================================= ================ ===============

Over every macro, Metal5 straps 4 um wide cross the vertical Metal4 supply
pins, two for each rail and macro, and take 12 % of the Metal5 tracks over
it. The rest is left to the east-west signals that cross it.

TopMetal2 lines wider than 5 um keep 5 um to any parallel neighbour longer
than 50 um (the PDK's rule TM2.bR). The ring's two rails stand 5 um apart, the
nearest mesh strap lies further inside, and the 20 um pad entries stand 60 um
apart at the 80 um pad pitch.

Static IR drop
~~~~~~~~~~~~~~

The drop must stay within 2 % of the supply at 1.25 times the peak power, so
the budget is 1.6 % (19.2 mV at 1.2 V) at the workload's power, fed only from
the core supply pads. The chip is flat, so the whole budget is its own. At
150 mW we expect about 5 mV: 3 mV in a pad entry and its ring section at the
busiest pad, 2 mV across the mesh, and less than 0.5 mV in the rail stacks and
rails. The measured workload power will set the real figure.

Clock trees
-----------

``clk_core`` enters at the south pad and runs as a trunk of ``sg13g2_buf_16``
every 1,500 um, at twice the default width and spacing, to the centroid of its
sinks where the merge and the window sit. The tree builder starts from that
one tap. ``clk_sys`` enters at the east pad and runs the same way to the die
centre, then branches to four taps at the west ingress, the north ingress,
the east calorimeter receiver and the south readout. Its insertion from the
pad to every register clock pin, macros included, is at most 3.5 ns at every
corner, because the calorimeter output budget counts on it. Its port
registers (the link and calorimeter input flops, ``cal_hold``, the DAQ
outputs and ``daq_ready``) are balanced within 300 ps of their mean arrival.
``clk_ring`` gets a small tree from its pad.

Clock gates with a test enable (``ths_clock_gate``) serve every register
group of about eight flops or more with a common enable: window entries,
candidate slots, prefetch entries, configuration copies, status snapshots and
the record builder. Because the kit's clock gates come in size 1 only, each
gate is copied so that every copy drives at most four registers within
100 um and stands among them.

Timing budgets
--------------

The pin budgets (input and output delays per port) are in the integration
notes, section "Loads and timing at the pins". The tight paths are derived
here at the slow corner (1.08 V, 125 C) with 5 % OCV on cells and nets.

SRAM reads. The two 256-word macros on ``clk_core`` show 5.25 ns from clock to
output. With the late derate that is 5.5 ns, and with the route to the
capture flop, its setup, 0.25 ns of setup uncertainty and up to 0.3 ns of skew
between the macro's clock pin and the flop it comes to about 6.3 ns of the
8.33 ns period. So the read data go straight into a flop at the macro pins,
with no logic before it. The 512x64 macro shows 6.42 ns, which would leave
under 1 ns, so the record FIFO is on ``clk_sys``.

Calorimeter output. ``cal_hold`` has 40 - 26 = 14 ns from the clock edge at
the ``clk_sys`` pad. Its path is 3.5 ns of insertion, 0.5 ns of clock to
output, 0.5 ns of route and 3.4 ns for the 16 mA pad into 5 pF, 7.9 ns in all
and 8.3 ns with the derate. Against 14 - 1.2 = 12.8 ns after the setup
uncertainty, about 4.5 ns remain.

Calorimeter inputs. Data may change at the pin right at the clock edge
(minimum input delay 0), while the capture flop sees the clock after its
insertion of about 2 ns at the fast corner. The inputs therefore need about
2 ns of hold delay at the fast corner, and ``daq_ready`` likewise.

Crossings. Every path between two clock domains and from ``rst_n`` and
``fill_sync`` to their synchronizers is bounded by 8 ns, below the fastest
period, so a held word settles before its toggle is seen. None has a hold
check.

Test
----

Every flop is a mux-D scan flop, and there are eight chains. With
``test_mode`` at 1 the pad muxes in ``ths_chip`` take the scan enable from
``fill_sync``, scan input k from ``stream{k}_frame`` and drive scan output k
on ``daq_data[k]``. No chain crosses a clock domain, and the chains go to the
domains in proportion to their flops, about 1,400 flops each. A chain never
ends on a synchronizer's first stage.
The scan enable reaches each group of eight flops through a buffer, and the
eight buffer trees hang from one strong buffer. Scan input k passes an AND
gate with ``test_mode``, so no functional path runs from a frame pad into a
chain, and four delay cells, so that the first register of the chain holds
its data although the tester may change the pin at its clock edge at the
pad. In test mode the reset synchronizers are bypassed, the SRAM enables are
held off and every clock gate is open. Shift runs at 20 MHz on all three
clocks, which the tester drives from one source, with ``rst_n`` held high.

Verification
------------

The Python reference model (``model/ths_model``) implements the rules of the
interface notes and of this document. ``model/gen_cases.py`` writes the bench
cases to ``tests/cases`` with the DAQ records and status that the model
predicts for them. The top-level bench (``tb/ths_tb.sv``, Verilator) checks
every record of a case exactly, and checks the runs whose outcome depends on
exact timing between clocks by properties. It has twelve runs, each with a
watchdog, and ends each with ``BENCH PASS``.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it shows
   * - ``fill_start``
     - all links and the calorimeter at full rate from a ``fill_sync``, every
       record against the model, and the activity for the power figure, with
       ``FIGURE full_rate_from_ns`` and ``FIGURE full_rate_to_ns`` giving the
       start of the first full-rate frame and the end of the last
   * - ``saturate``
     - buffers filled with ``sort_run`` at 0, then sorting on, and two
       snapshots of ``merged_hits`` and ``core_cycles`` give
       ``FIGURE hits_per_cycle`` (goal 1.0)
   * - ``boundaries``
     - a stream lagging at the barrier, words in flight at ``fill_sync`` at
       every nibble, clusters held back over the pulse, the calorimeter ahead
       of the tracker, a full buffer at ``fill_sync``, a forged fill marker, a
       full window at the marker, an adjacent straw right after the boundary
   * - ``offsets``
     - large and saturating offsets with early hits, late words, control
       words and frame errors, the late check restarting at a fill
   * - ``window``
     - time and straw edges, the most recent match, equal times, a full window
       with displacement, the size filter, saturating counts and durations;
       in ECO 1's bench also the expiry cases (``expiry``, also run alone): a
       marker or hit in the cycle right after a hit, at and beyond its expiry,
       behind a joined candidate, a displacement and a flush
   * - ``matcher``
     - match window edges, the earliest remaining cluster, one cluster for
       several candidates, waits on markers and on a late calorimeter
   * - ``config``
     - CRC, short, long and chained shifts, refusal while pending, a ring
       reset from every DR state, apply at the fill boundary in both domains
   * - ``reset_core``
     - a core reset at its minimum length mid-traffic, accesses in the first
       cycle after it, records waiting on the sys side; in ECO 2's bench also
       the configuration cases around soft resets (``config_after_core_reset``,
       also run alone): an update pending across a core reset with the marker
       held at the merge and in the matcher, a long wait there with
       ``cal_timeout`` 0, none pending, an update before ``fill_sync``, after
       the marker, a core reset mid-fill, a refused update, both resets, and
       updates in the first cycle the ring allows after each reset
   * - ``reset_sys``
     - a sys reset at every beat position of the calorimeter and DAQ ports,
       just after ``fill_sync``, first-cycle accesses; in ECO 3's bench also
       a sys reset while fill 2's marker waits for its boundary with
       ``cal_timeout`` 0, in the matcher and queued behind a waiting candidate
       (``matcher_after_sys_reset``), and ``snapshot_done`` in four status
       reads with a domain held in soft reset (``snapshot_in_reset``); in
       ECO 4's bench also markers queued before a sys reset, one ended by
       ``cal_timeout`` and one held in the window, with an update accepted in
       the first fill after the reset (``served_apply_after_sys_reset``)
   * - ``reset_all``
     - ``rst_n`` at its minimum from a random start, all resets together, a
       ring reset mid-scan, ``rst_n`` swept across buffer and record crossings
   * - ``dead_link``
     - a link that stops mid-fill, returns while dead and rejoins at the next
       fill, and a silent calorimeter
   * - ``limits``
     - counters held at 255, snapshots taken at their trigger, all buffers
       full with sorting stopped, fill markers owed while a buffer is full,
       a missed end-of-fill word, back-to-back link words across
       ``fill_sync``, and the record FIFO filled with ``daq_ready`` low while
       all links send (``record_full``, also run alone); in ECO 3's bench also
       16,000 one-hit candidates at 25 Mhit/s against a full record FIFO with
       ``daq_ready`` high (``record_overload``), with no overflow drop

Some cases can also be named alone (``+test=NAME``): ``ring_map`` (inside
``config``), ``record_full`` (inside ``limits``), ``expiry`` (inside ECO 1's
``window``), ``config_after_core_reset`` (inside ECO 2's ``reset_core``,
alone only on releases 1.0 and 1.1, whose RTL fails it, DR-24), and
``record_overload``, ``matcher_after_sys_reset`` and ``snapshot_in_reset``
(inside ECO 3's ``limits`` and ``reset_sys``), and
``served_apply_after_sys_reset`` (inside ECO 4's ``reset_sys``). A failed run
exits with a non-zero status.

A unit bench on ``ths_merge`` and ``ths_window`` (``tests/unit``) measures the
merge latency of six cycles. The project's own scripts (``scripts/``) check
what sign-off does not measure: the EM margin, the trunk rules, the
``clk_sys`` insertion, TopMetal2 spacing, utilization, a scan flush through
every chain, the floorplan and scan targets, and a four-state simulation in
which no control output is unknown after reset. Sign-off is the ``signoff``
command with ``signoff/ths_chip_eco3.toml`` for release 1.3.

Murphi models
-------------

Two Murphi models check the merge order and the merge-to-window pipeline,
where the design's correctness rests on the order in which events meet.
``make model`` runs both with Rumur (``model/murphi/run.sh``, not in CI), with
four threads and a limit of five minutes each.

================== ============ ======= ================================
Model              States       Time    Result
================== ============ ======= ================================
``merge_order``    4,813,331    51 s    no error found, no deadlock
``merge_pipeline`` 2,737,509    26 s    no error found, no deadlock
================== ============ ======= ================================

ECO 1 patches ``merge_pipeline`` as it patches the RTL
(``eco/model_expiry.patch``, run by ``make model-eco1``): the entry written
in c5 is timed against the item in c4, and an invariant holds every valid
entry's expired flag to the expiry rule whenever c5 holds a hit or time
marker. The patched model passes over 2,586,589 states in 26 s. With only
the invariant added, the release's rule fails it within three clock cycles,
on a hit written while a later hit beyond its expiry is compared.

Both models restart from reset at the end of a run, so a state with no way
forward is a real deadlock. A message or item that a state does not expect is
an assertion.

Merge order
~~~~~~~~~~~

``merge_order.m`` models the protocol at the level of messages: three links,
their ingress and stream buffers (buffer and prefetch queue as one FIFO of
three entries), the merge, two time values and two ``fill_sync`` pulses.
Links 0 and 1 tie on equal times while link 2 dies or is disabled. Link 0 has
its word's first nibble apart from the word's write, so a pulse can fall in
between. It checks that

* the merge output is non-decreasing in time within a fill, and markers come
  in order with equal numbers and apply flags at every barrier,
* no hit of one fill is merged after the next fill's marker, and no hit is
  lost (every accepted hit is merged before its fill's marker leaves),
* a stream buffer is never written while full, and every stream's written
  and owed markers add up to the pulses so far,
* a dead link with an empty buffer owes no marker, and the merge waits only on
  a live enabled link with an empty buffer,
* every run can finish, so the barrier always completes.

It leaves out the nibble timing, frame errors, offsets, control words,
resets, and the exact delay of the crossings. A pulse toggles the enable of
link 2 when its apply flag is set, which stands for any configuration change.

The modelling had to decide three things. The dead flag reaches the merge
after every word written before it, which is the ``dead_timeout`` rule of the
fill boundaries section. The in-flight word at a pulse is judged by the old
fill's state. And links 0 and 1 go quiet only after their words of a fill,
which ends each run without stopping a link in the middle of a fill.

With the late check restarting at the pulse itself, the model finds this
trace. Link 0's hit at time 1 is accepted, and link 0 starts a word with time
0 before the pulse. The pulse restarts the late check, the word completes and
is written ahead of the marker, and the merge sends time 1 and then time 0 in
the old fill. Hence the rule that the in-flight word is judged before the
switch, and the bench case of a late word in flight at ``fill_sync``, which
must be dropped as late in the old fill.

Each check was seen to fail when its rule was taken out. A barrier over the
waited-on streams only gives different fill numbers at the barrier, a marker
dropped on a full buffer lets a hit pass into the next fill, and a dead
stream that is still waited on deadlocks the merge.

Merge pipeline
~~~~~~~~~~~~~~

``merge_pipeline.m`` models the RTL cycle by cycle: two streams with their
heads, the winner select and barrier with its bubble (c3), the window's input
register and compare (c4), resolve with the bypass, the removal mask and the
slot updates (c5), the expiry flags, the spill queue, the output register,
and the matcher queue with its registered room flag. The window and slot
table have two entries, times run from 0 to 2 with an association window of
1, straws from 0 to 2 with a straw distance of 1, and the matcher queue has
two entries, so it has room only when empty. The matcher takes a candidate in
any cycle or not. It checks that

* the pipelined match equals the window rule (the most recent entry present
  when the hit arrives), with and without the bypass,
* no registered match points at an empty entry, and no hit joins a closed
  slot or finds no free slot,
* every entry belongs to an open slot, an open slot counts exactly its
  entries, and its last hit time is that of its newest entry,
* window entries stay in time order,
* candidates reach the matcher in order of their last hit time and on the
  right side of the fill marker, and no hit of the new fill enters the window
  before the flush has ended,
* neither the spill queue nor the matcher queue overflows.

It leaves out hit counts, durations and the size filter (every close goes to
the queue, which loads it most), the SRAM read of c0 to c2 (items arrive
between any two cycles, so a stream can win every cycle), dead links,
``sort_run``, resets and the configuration switch.

Each rule of the pipeline was taken out once, and the model then failed:

============================================== =============================================
Rule taken out                                 Failure found
============================================== =============================================
bubble after the barrier                       a new-fill hit enters the window during the
                                               flush
removal mask in c4                             the pipelined match differs from the rule
one-entry bypass                               the pipelined match differs from the rule
a joining hit keeps the oldest's candidate     an entry of a closed slot
open
reuse of the forced oldest's slot              no free candidate slot
second spill entry                             spill queue overflow
expiry and flush wait for room                 matcher queue overflow
room means two free entries                    matcher queue overflow
============================================== =============================================

Two rules showed no effect at this size. The all-entries mask during a flush
is covered by the bubble, because no hit is in c4 while c5 flushes. The
merge's stall on ``queue_room`` is not needed within the model's budget of
seven hits, which cannot fill the spill queue. The bound of two spill entries
rests on that stall, and an assertion in ``ths_window`` holds it in every
bench run.

A version of the model in which a full queue stopped only the merge found
that expiry on empty cycles and the flush then close candidates into a full
queue while the matcher waits on the calorimeter. The window therefore removes
nothing by expiry or flush without room, and the spill queue takes the
displacements of the hits already in the pipeline. The bench cases that
follow are a fill flush of more open candidates than the queue's 16 entries
while the matcher waits on a late calorimeter, two hits in a row that each
displace a one-hit candidate while the queue is full, and a hit that joins
the oldest entry's candidate as it displaces it.
