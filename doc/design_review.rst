Monsaraz-THS design review
==========================

The plan of Monsaraz-THS was reviewed before design work started. The first
review read the requirements and the plan three ways (ordinary operation,
limits and mode changes, and budgets) and found DR-01 to DR-12. A second
review worked concrete cases through the revised plan and found DR-13 to
DR-18. DR-19 concerns the check field that the fix of DR-13 brought in,
DR-20 to DR-22 were found by probes and runs after the RTL was written, and
DR-23 to DR-29 after release 1.0, whose RTL stays frozen. ECO 1 fixes DR-23,
ECO 2 fixes DR-24, ECO 3 with release 1.3's new layout fixes DR-25 to DR-28,
and ECO 4 fixes DR-29. The fixes are part of the design that the interface
notes and the specification describe.

The first review also recomputed and found sound the pad count and sides (93
pads, 22, 22, 21 and 28), the macro area of 0.99 mm2, the link, merge and DAQ
rates, the six-cycle merge latency, the prefetch depth against the read round
trip, the SRAM read paths, the 8 ns bound on clock-domain crossings, the hold
budget of the calorimeter inputs, the supply EM figures, the expected static
IR drop and the scan chain lengths.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 26 18 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-01
     - Stream 0 reaches its fill marker while stream 1 still holds old hits at
       4,000,100. Ordered as a time, the marker either lets new-fill hits
       (time 12) overtake stream 1's old hits or flushes the window before
       them.
     - high
     - The fill marker is a barrier. It is held until every stream shows one,
       all eight are popped in one cycle, and one bubble follows.
     - Murphi model ``merge_order``, bench run ``boundaries`` (stream 3 lags
       by its offset with old hits at the barrier)
     - passed (bench run ``boundaries``)
   * - DR-02
     - An offset of -16 on a first hit at time 8 gives 0x3FFFF8. The stream's
       head stays last for the whole fill, its buffer overflows, and then its
       time runs backwards.
     - high
     - Unsigned offset of 0 to 4095 with a saturating, counted sum, applied to
       time markers too.
     - bench run ``offsets``
     - passed (bench run ``offsets``)
   * - DR-03
     - Candidates A (tag 7, last hit 1030) and B (tag 3, last hit 1035) close
       on one marker. B reaches the matcher first, and the search pointer
       passes a cluster at 1052 that lies in A's window.
     - high
     - Entries leave from the oldest end, one per cycle, and a candidate
       closes when its youngest entry leaves, so candidates close in order of
       their last hit.
     - Murphi model ``merge_pipeline``, bench run ``boundaries`` (two pairs
       with reversed open order, one closed by a time marker and one by the
       fill marker)
     - passed (bench run ``boundaries``)
   * - DR-04
     - At 25 Mhit/s, with noise hits opening one-hit candidates, the record
       FIFO fills in about 28 us and the matcher stalls the sort. So
       ``fill_start`` drops hits and ``saturate`` falls below 1.0 hit per
       cycle.
     - high
     - Minimum candidate size, records dropped and counted at a full record
       FIFO, the record rate budgeted, and the hit patterns of ``fill_start``
       and ``saturate`` defined.
     - bench runs ``fill_start`` and ``saturate`` (1.0 hit per cycle), case
       ``record_full`` of the ``limits`` run (record FIFO full)
     - passed (bench runs ``fill_start``, ``saturate``, ``limits`` with
       ``record_full``)
   * - DR-05
     - The calorimeter sends new-fill clusters (time 8) behind old ones
       (4,000,020). The matcher's pointer skips them as old, or waits for a
       window end that never comes.
     - high
     - The calorimeter receiver marks the fill boundary in the cluster
       stream, and the matcher treats it as the end of time for old-fill
       candidates.
     - bench runs ``boundaries`` (calorimeter ahead of the tracker at the
       boundary) and ``matcher`` (a candidate that ends on the boundary)
     - passed (bench runs ``boundaries``, ``matcher``)
   * - DR-06
     - A sys reset after beat 0 of a cluster drops beats 1 and 2. After the
       release the receiver joins beat 3 of one cluster with beats 0 to 2 of
       the next, for good, and the DAQ side skews the same way.
     - high
     - Bit 11 flags beat 0 of every DAQ record. The calorimeter restarts a
       cluster at beat 0 after two cycles of ``cal_hold``, a cycle with
       ``cal_valid`` low restarts the count, and the port outputs change only
       on ``clk_sys`` edges.
     - bench run ``reset_sys`` (a sys reset at every beat position of both
       ports)
     - passed (bench run ``reset_sys``)
   * - DR-07
     - A sys reset just after ``fill_sync`` empties stream 6's buffer with its
       marker in it, while stream 2's marker survives in the merge queue, so
       seven streams wait a fill at the barrier. A marker dropped at a full
       buffer, or a link word with straw ID 0x3FE, does the same.
     - high
     - The last buffer entry is kept for the marker, which is never dropped. A
       reset empties the merge queue with the buffer, input is dropped after
       any reset until the next ``fill_sync``, link control words other than
       time markers are dropped, and the barrier checks the markers' fill
       numbers.
     - bench runs ``boundaries`` (a forged 0x3FE word, a full buffer at
       ``fill_sync``) and ``reset_sys`` (resets around ``fill_sync``)
     - passed (bench runs ``boundaries``, ``reset_sys``)
   * - DR-08
     - The host loses step after 150 bits of a data scan and applies five
       clocks of ``ring_mode`` high. The controller passes Update-DR and loads
       a shifted word into every configuration field.
     - high
     - Update-DR loads only after the register's length was shifted since
       Capture-DR, else it discards the word and sets ``update_rejected``. The
       rule now takes at least that length with a check field (DR-13).
     - bench runs ``config`` (a ring reset from every data-scan state) and
       ``reset_all`` (a ring reset in the middle of a ``CONTROL`` scan)
     - passed (bench runs ``config``, ``reset_all``)
   * - DR-09
     - Link 5 dies with frame and data low. Its head stays empty, the merge
       waits, and seven buffers overflow in 82 us, every fill.
     - high
     - A liveness timer per stream. A dead stream is skipped until the next
       fill marker, its words are dropped and counted, and it is flagged in
       ``STATUS_CORE``.
     - bench run ``dead_link`` (a link that stops in the middle of a fill)
     - passed (bench run ``dead_link``)
   * - DR-10
     - The 16 mA pad's max_capacitance is 2.1 pF at the slow corner, so a
       10 pF load fails the electrical check, and the 4.3 ns figure for the pad
       came from outside the rated range. The margin also left out OCV.
     - high
     - A 5 pF board load, inside the pad's characterized tables, with the
       outside pins listed in the sign-off configuration. The budget was
       recomputed with OCV, which leaves about 4.5 ns on ``cal_hold``.
     - sign-off timing (electrical checks and slack) on the routed chip
     - passed (sign-off of r09: ``cal_hold`` output setup +6.133 ns, hold
       +5.430 ns at slow into 5 pF; the pad pins listed under the reason)
   * - DR-11
     - A fill marker in c5 flushes the window while the first new-fill hit
       (time 40) in c4 compares against old entries and joins a closed
       candidate. An entry displaced from a full window does the same.
     - medium
     - c5 publishes the entries it removes and c4 masks them, and one bubble
       follows the fill marker.
     - Murphi model ``merge_pipeline``, bench runs ``boundaries`` (44 hits,
       12 displaced, then a new-fill hit beside the last old straw) and
       ``window`` (a hit beside a displaced entry)
     - passed (bench runs ``boundaries``, ``window``)
   * - DR-12
     - Metal5 runs east to west and the macros block Metal1 to Metal4, so a
       strip of macros across the die would stop every north-south signal,
       and the record FIFO must not block the routes of the DAQ and
       ``clk_core`` pads. Rotating the north macros, as first planned, closed
       Metal5 over them as well (their supply straps come down from TopMetal1
       through stacked vias), and the first global route had 1,106 overflow
       there (run r03).
     - medium
     - Every macro stands unrotated. The north block is a stack of two pairs
       like the west block, so north signals pass its ends; the record FIFO
       stands one halo above the south core edge, east of the ``clk_core``
       pad.
     - global route of the back end, floorplan check
     - passed: global route of runs r04 and r06 with no overflow, floorplan
       check
   * - DR-13
     - In a daisy chain of two chips with ``CONFIG`` selected, each chip sees
       378 bits between Capture-DR and Update-DR. The rule that loaded only
       after exactly 189 bits refused every chained update, so no chain could
       be configured.
     - high
     - A register loads when at least its length was shifted, takes the last
       L bits, and checks them against a CRC-8 in its top 8 bits.
     - bench run ``config`` (a wrong check field, a short shift, two lengths
       as through a second chip, one bit more than the length, an update
       while pending)
     - passed (bench run ``config``)
   * - DR-14
     - A word whose first nibble arrives before the ``fill_sync`` pulse and
       whose last arrives after it has no defined fill. Written behind the
       marker, an old hit at 4,000,100 joins the new fill.
     - high
     - The word in flight stays in the old fill, and its stream writes the
       marker after it.
     - bench run ``boundaries`` (ten boundaries with the word in flight at
       every one of the eight nibbles)
     - passed (bench run ``boundaries``)
   * - DR-15
     - The calorimeter holds its last old-fill cluster (4,000,020) while
       ``cal_hold`` is high across ``fill_sync``. A boundary marked at the
       pulse lands ahead of that cluster, which then counts in the new fill.
     - high
     - The boundary is placed at the calorimeter's end-of-fill word after
       the pulse. A second ``fill_sync`` without that word inserts the
       boundary and counts it in ``cal_eof_missing``.
     - bench run ``boundaries`` (a cluster sent after ``fill_sync`` and before
       the end-of-fill word matches an old candidate)
     - passed (bench run ``boundaries``)
   * - DR-16
     - A ``CONFIG`` update whose toggle reaches ``clk_sys`` just before
       ``fill_sync`` and ``clk_core`` just after the fill marker applies the
       new offsets from fill N and the new match window from fill N+1, so
       one fill runs with two configurations.
     - high
     - The apply decision is made once, in ``clk_sys`` at ``fill_sync``, and
       carried to the core units in the fill marker's apply flag.
     - bench run ``config`` (the next fill uses the new offsets and the new
       match window together)
     - passed (bench run ``config``)
   * - DR-17
     - With the calorimeter silent, every closed candidate waits the full
       ``cal_timeout`` (2400 ``clk_core`` cycles) before it leaves unmatched.
       Candidates close far faster, so the 16-entry candidate queue fills and
       the merge stalls despite the timeout.
     - high
     - After one timeout the calorimeter is marked silent, and candidates are
       released unmatched at once until a cluster or a calorimeter time
       marker arrives.
     - bench run ``dead_link`` (one timeout, then candidates unmatched at the
       full rate)
     - passed (bench run ``dead_link``)
   * - DR-18
     - A core reset alone clears the write pointer of the record crossing
       while the sys side still holds its read pointer. The sys side then
       sees unread entries and sends a stale record.
     - high
     - The other domain closes its side of every crossing and acknowledges
       before the reset is asserted, and the pointers clear only when both
       sides are closed.
     - bench runs ``reset_core`` (a long reset while records wait on the sys
       side), ``reset_sys`` and ``reset_all`` (``rst_n`` swept across a
       stream-buffer word and a trailer crossing)
     - passed (bench runs ``reset_core``, ``reset_sys``, ``reset_all``)
   * - DR-19
     - With an initial value of zero, the all-zero word carries a valid check
       field. A host that reads ``CONTROL`` by shifting in zeros would write
       0x0000, which stops sorting, and a ``CONFIG`` read would disable every
       stream.
     - high
     - The CRC-8 register starts at all ones, so no all-zero or all-one word
       passes the check.
     - the model's own tests (words of all zeros and all ones are refused,
       the check value, the ``CONTROL`` reset word 0x1304)
     - passed (model tests)
   * - DR-20
     - A buffer stays full while ``fill_sync`` pulses four times. The ingress
       kept one waiting marker, so two pulses merged and the stream wrote
       markers 2 and 4 but never 3; it then met every later barrier a fill
       behind, with a mismatch each time.
     - high
     - Up to three owed markers are counted per stream, each with the apply
       flag of its own pulse, and written in order with consecutive numbers.
     - bench run ``limits`` (all buffers full with sorting stopped, markers
       owed while full)
     - passed (bench run limits)
   * - DR-21
     - A sys reset alone restarted the fill number at 1 while the core, not
       reset, still held its last fill's number, so a new boundary could
       carry the number of the fill the matcher was finishing.
     - medium
     - The fill number is cleared by ``rst_n`` only.
     - bench run ``reset_sys`` (the fill number is kept across a sys reset
       and the next two trailers carry N and N + 1)
     - passed (bench run reset_sys)
   * - DR-22
     - ``ring_out`` launched at the falling edge left 7 ns of the 40 ns
       output budget (50 ns half period less 3 ns uncertainty) for the
       ``clk_ring`` tree, the flop and the 16 mA pad; after the clock tree it
       missed by 1.1 ns at the slow corner.
     - medium
     - The output flop changes at the rising edge and takes the bit that the
       edge puts at the shifting end, so the host sees the same sequence.
     - all bench runs (ring scans), sign-off timing
     - passed (sign-off of r13)
   * - DR-23
     - A hit at time 1100 is written into the window in c5 in the same cycle
       in which a time marker at 1100 + ``assoc_window`` + 1 is compared in
       c4. The write clears the new entry's expired flag, so the marker never
       expires it, and the candidate closes one marker late (release 1.0).
     - medium
     - ECO 1 (``eco/ths_window.patch``): the written entry's expired flag
       takes the c4 item's compare against the c5 hit's expiry, which the
       bypass already computes.
     - ECO 1's bench, case ``expiry`` at the end of the ``window`` run
       (``eco/tb_expiry.patch``); Murphi model ``merge_pipeline`` with the
       expiry invariant (``eco/model_expiry.patch``)
     - open in release 1.0 (5 of the 8 expiry cases fail); passed in ECO 1
   * - DR-24
     - After a core reset the core applies a pending update at once, and
       ``config_pending`` clears at the next ``fill_sync``. An update accepted
       after that pulse but before the fill's apply-flagged marker reaches
       the core units is loaded by them at that marker, one fill early, while
       the ingress takes it a fill later (interface notes, Configuration
       timing).
     - medium
     - ECO 2 (``eco/eco2/ths_config_follow.patch``): the core's copy applies
       its first copy after a reset but reports it applied only as the sys
       domain decides, which changes the apply toggle when the interfaces
       open again with no update pending; the matcher reports
       apply-flagged markers only.
     - ECO 2's bench, ``config_after_core_reset`` and eleven variants at the
       end of the ``reset_core`` run (``eco/eco2/tb_config_reset.patch``)
     - open in releases 1.0 and 1.1 (the ``reset_core`` run of ECO 2's bench
       fails there with five lines); closed in ECO 2, whose sign-off runs r18
       and r19 passed the bench, 17 of 17 (runs/eco2.rst)
   * - DR-25
     - Records at a full record FIFO with ``daq_ready`` high: 16,000 one-hit
       candidates at 25 Mhit/s. A record that is to be dropped waits for the
       cycle in which the read ahead takes the SRAM port, so the crossing
       drains five records in six ``clk_sys`` cycles, the backlog stops the
       matcher and the merge, and 590 hits are lost in ``overflow_drops``
       (specification, Rates; interface notes, Records).
     - high
     - ECO 3 (``eco/eco3/ths_readout_drop.patch``): a record without room is
       taken from the crossing in any cycle, since a drop needs no port.
     - ECO 3's bench, ``record_overload`` at the end of the ``limits`` run
     - open in releases 1.0 to 1.2; closed in release 1.3 (r23, bench 17
       of 17)
   * - DR-26
     - A sys reset while fill 2's marker waits for its boundary, with
       ``cal_timeout`` 0. The receiver restarts and the next boundary carries
       fill 3's number, so the marker waits for ever, the matcher frees every
       later boundary, no record leaves and hits are lost once the queue is
       full (interface notes, Resets and Calorimeter port).
     - high
     - ECO 3 (``eco/eco3/ths_matcher_boundary.patch``): a boundary 1 to 127
       fills later ends a marker's wait without being freed and without the
       discard state, and such a marker neither loads nor reports the
       configuration, which the reset's end has applied.
     - ECO 3's bench, ``matcher_after_sys_reset`` in the ``reset_sys`` run
     - open in releases 1.0 to 1.2; closed in release 1.3 (r23, bench 17
       of 17)
   * - DR-27
     - Four status reads with a domain held in soft reset. ``snapshot_done``
       compares the acknowledge, cleared by the domain's reset, with a request
       toggle that no soft reset clears, so it reads 1 in the read after an
       even number of triggers, with every counter 0 (interface notes, Where
       requests meet).
     - medium
     - ECO 3 (``eco/eco3/ths_snapshot_done.patch``): request and acknowledge
       follow the pad reset; in reset the acknowledge is held unequal to the
       request, and a trigger in reset is owed a copy, taken in the first
       cycle after it.
     - ECO 3's bench, ``snapshot_in_reset`` at the end of the ``reset_sys`` run
     - open in releases 1.0 to 1.2; closed in release 1.3 (r23, bench 17
       of 17)
   * - DR-28
     - The supply EM check at the ``fill_start`` run's average: 19 full-rate
       frames of about 30 us in a 147 us run, so release 1.2's worst Metal1
       rail (51.5 % of the derated limit) comes to about 87 % scaled to the
       full-rate power (requirements, peak workload).
     - high
     - Power, drop and grid currents over the full-rate frames only, between
       the two times that ``fill_start`` prints; TopMetal1 straps every 50 um,
       so a rail feeds 25 um of cells on each side; release 1.3 is laid out
       anew for it.
     - release 1.3's sign-off run and ``scripts/check_em.py``
     - open in releases 1.0 to 1.2; closed in release 1.3, whose sign-off
       run r23 read 55.9 % of the derated limit at the full-rate frames
       (runs/eco3.rst)
   * - DR-29
     - A sys reset while fill 2's apply-flagged marker waits in the matcher
       for its boundary. The reset's end applies the pending update
       (``cal_timeout`` 12000) at once in both domains, and ``cal_post`` 10 is
       accepted in fill 3. The marker then ends by that timeout, loads
       ``cal_post`` 10 and reports it, so fill 3's candidate at 2000 misses
       the cluster at 2100, and ``config_pending`` clears at fill 4's
       ``fill_sync``, before that fill's apply-flagged marker has reached the
       core, so a further update can get in. A marker held in the window at
       the reset switches the window the same way (interface notes,
       Configuration timing and Resets).
     - medium
     - ECO 4 (``eco/eco4/ths_served_apply.patch``): an apply at once comes
       only as a reset ends and serves the apply flags of every marker then in
       the core. The window clears the flag of the marker it holds, and the
       matcher lets no marker that was in its queue, fetch stage or item at
       the apply load or report the configuration, however it ends.
     - ECO 4's bench, ``served_apply_after_sys_reset`` at the end of the
       ``reset_sys`` run (a marker ended by ``cal_timeout``, a marker held in
       the window)
     - open in releases 1.0 to 1.3; fixed by ECO 4's patch (release 1.4)

Runs behind the table
---------------------

The twelve bench runs (``fill_start``, ``saturate``, ``boundaries``,
``offsets``, ``window``, ``matcher``, ``config``, ``reset_core``,
``reset_sys``, ``reset_all``, ``dead_link`` and ``limits``) passed on the
current RTL, both through ``scripts/run_bench.sh`` and under
``signoff run --only design,bench``, where 17 of 17 items passed. The
mutant check passed on both draws (seed 1: 26 of 30 and 19 of 20; seed 2: 28
of 30 and 18 of 20). The model's own tests passed 26 of 26
(``python3 -m pytest tests/model``). Both Murphi models ran under
``make model`` with no error found, ``merge_order`` over 4,813,331 states in
51 s and ``merge_pipeline`` over 2,737,509 states in 26 s. The global route
of the first placement ended with no overflow on any layer, and the floorplan
check passed on that placement.

The ``config`` run now starts with the ring register map checks, which can
also be run alone as ``ring_map`` (``bash scripts/run_bench.sh ring_map``).
They read every register's reset value and length at ``ring_out``, write and
read back every CONFIG bit, refuse each flipped CRC bit and short scans, load
the last bits of long scans, and check when each field takes effect. The
``window``, ``matcher`` and ``limits`` runs gained the directed cases
``window_first_hit``, ``matcher_timer_start`` and ``limits_held_words``. With
them the full bench passed 13 of 13 runs, and the mutant check on the current
draw passed 28 of 30 and 19 of 20 in control logic (27 of 30 in the sign-off
run of r09, whose survivors add mutant 23, ``slot_valid`` of stream 1 never
reset: equivalent, since its own logic clears it at the first ``clk_sys``
edge of any reset, and every reset spans at least two). Of the two survivors,
mutant 19 (``test_mode`` stuck at 0 in the SRAM wrapper) differs only in test
mode, where the state is undefined until a reset, and mutant 94 (bit 1 of the
matcher's wait counter inverted at its load mux) moves a calorimeter timeout
by up to two ``clk_core`` cycles only when ``cal_timeout`` mod 4 is 1 or 2,
which no bench stimulus can place reliably behind the calorimeter FIFO's
crossing.

One difference between the RTL and the specification was found while writing
these cases. The specification (Window and candidates) lets an entry expire
once a hit or time marker carries a time above the entry's time plus
``assoc_window``. A marker that pops in the cycle right after a hit never
expires that hit's entry, because the entry is written in that cycle and its
expired flag is cleared on write. The candidate then closes at the next
marker instead: late, but no hit is lost or reordered. The bench sends a
second closing marker where this matters. It is listed among release 1.0's
known limitations, and the frozen RTL is unchanged. ECO 1 fixes it (DR-23).

Sign-off timing on the routed chip ran in runs r06, r07 and r09; DR-10
passed on r09.

The ``limits`` run ends with the case ``record_full`` (also run alone as
``+test=record_full``). It holds ``daq_ready`` low while all eight links send
until the record FIFO is full, then releases it. The merge passed 1,020 hits
in 1,020 core cycles while records were dropped, 513 candidate records of
the first fill and that fill's trailer came out in order, the second fill's
four candidates and its trailer were dropped, and ``record_drops`` read 392
over the ring (387 + 4 + 1). It passes on the frozen RTL and with ECO 1. One
detail is not fixed by the interface notes: whether the record that the
serializer holds counts among the FIFO's 512 entries. The case accepts 511 to
513 kept candidates, and the RTL keeps 513.

ECO 1
-----

DR-23 is fixed by ECO 1 on release 1.0. Before the patch went into the
layout it was read against the specification (pipeline c3 to c5, its two
hazards, Window and candidates, the slot rules, the spill queue and the
flush) and against both models, and worked through cycle by cycle: a marker
or a hit right after a hit (it expires the entry, also when that hit joined
an older candidate through the bypass or a stored entry), a marker exactly
at the entry's time plus ``assoc_window`` (it does not), a full window with a
forced displacement in the same cycle (``displaced`` counts as before), a
fresh entry that is also the head, a flush (no hit or marker reaches c4 or
c5 while the window flushes), the configuration switch at a fill marker,
reset and ``test_mode``. No functional hazard was found. Three findings
followed. The Murphi pipeline model still cleared the flag on write and had
no invariant on expiry, so ECO 1 patches it too; the released rule fails the
new invariant within three clock cycles and the patched model passes over
2,586,589 states. The bench's second closing marker in ``map_close``, which
worked around the limitation, is kept and its comment corrected. The new
compare drives all 24 expired flags where it used to feed one register; the
paths through the patch had 1.876 ns of setup slack at global route.

The expiry cases run at the end of the ``window`` run in ECO 1's bench and
alone as ``+test=expiry``. On the frozen RTL five of eight fail, each with
its candidate still open after the deadline, for example::

  BENCH FAIL expiry: expiry: marker at time + assoc_window + 1 in the cycle
  after the hit: candidate 4100113000000000 (matched 0 hits 1 last 1100
  duration 0 energy 0 crystal 0) still open 4300 ns after sorting resumed,
  1 of 1 records missing

The other three (a marker exactly at the expiry time, a marker two cycles
after the hit, a fill marker right after the hit) cannot fail on the frozen
RTL, since it handles them as the specification does; they hold the fix to
not expiring too early and to the flush. Each was made to fail once on a bad
expectation.

The mutant check on ECO 1's copy passed 28 of 30 and 18 of 20 in control
logic. Its draw follows the release's up to mutant 97; the release's mutant
98 sits on the line that the patch replaces, so from there on ECO 1's
mutants are the release's one number lower, and its mutant 109 is new:
``fresh`` of the core's configuration copy stuck at 1. It survives, beside
19, 23 and 94. The copy then takes ``CONFIG`` in every cycle, so an accepted
update reaches it two ``clk_core`` cycles before the synchronized toggle
would bring it. Apply decisions, applied toggles and every unit's load were
the same in all twelve runs, compared cycle by cycle with and without the
mutant. A unit loads the copy only at an apply-flagged marker or an apply
at once, at least 200 ns after an accepted update, except in the case of
DR-24. There the two differ only when the load falls on the second or third
core edge after the update, and the frozen RTL breaks the rule a cycle later
too, so a test placed on those two edges would test the race rather than
the specification. None was added.

ECO 2
-----

DR-24 is fixed by ECO 2 on release 1.1. The specification, the interface
notes and the models were read against each other first. The notes' rule
(Configuration timing) puts the apply decision in the sys domain and clears
``config_pending`` in the core only when the matcher has finished the
apply-flagged marker, and says nothing of its own about a core reset. The
Python reference model does not model soft resets (it reports them as a
hazard), and the Murphi models carry the apply flag through the merge
barrier without resets, so neither covers the path and neither was changed.
The fault lay in the core's report: after its reset the core reported its
first copy as applied, although the sys domain could still hold it
pending. The core cannot see that decision, and a new synchronizer would add
flops to the frozen clock tree. ECO 2 therefore has the core apply its first
copy but report it as not applied, and the sys domain, which knows, changes
the apply toggle when the interfaces open again with no update pending. With
one pending, the next fill's marker carries the apply flag as in any fill.
The matcher's ``cfg_applied`` now reports apply-flagged markers only, and the
copy reports an apply-toggle change as it issues the load. Four registers
change their next-state function (``u_config_core.apply_pending``,
``u_config_core.applied_toggle``, ``u_matcher.cfg_applied`` and
``u_fill_control.apply_toggle``), and no crossing is added.

The patch was read twice against the interface notes (Configuration timing,
Resets), each time independently of its design. The first reading, of a version
that did not apply the first copy, found that the core then ran ``CONFIG``'s
reset values until the apply-flagged marker, so the matcher's wait on that
marker timed out after the reset ``cal_timeout`` of 2400 cycles whatever the
host had written; the bench's "long wait" case failed the same way. The
patch was revised to apply the first copy, and the second reading and the
case confirmed it. Both readings found that ``config_pending`` now reads 1
after a core reset until the sys domain decides, also while the sys domain
is still in reset, which the notes' row on an Update-DR during a soft reset
now states, with the one order of resets in which a sys reset returns the
apply toggle to 0 and the core takes that for an apply. Neither found a lost,
doubled or invented apply, a report before the units switch that anything
could observe, or ``config_pending`` stuck or clearing early. The races of
the first copy and of the reopen pulse with an update are ruled out by the
ring's spacing of at least 21 ``clk_ring`` cycles between two Update-DRs,
against about 200 ns for the synchronizers; that margin was worked by hand
at the nominal clock periods, not proved. In ``test_mode`` the old pattern
can still occur, which matters only in scan.

The configuration cases run at the end of ECO 2's ``reset_core`` run and
alone as ``+test=config_after_core_reset``. On release 1.1's RTL the run
fails with five lines, the first of them::

  BENCH FAIL reset_core: config marker at the merge, after fill 2's
  fill_sync: config_pending is 0, expected 1

The other nine cases pass on release 1.1, since it handles them as the notes
do, and each was made to fail once on a bad expectation.

The mutant check on ECO 2's copy passed 28 of 30 and 18 of 20 in control
logic (r18). ECO 1's mutant 109, ``fresh`` of the core's copy stuck at 1, is
drawn again and now caught by the ``offsets`` run, because with ECO 2 the
copy reports itself not applied in every cycle and ``config_pending`` never
clears. The new survivor 103 is ``cfg_applied`` of the sys fill control
stuck at 1, so that the sys domain reports an update applied as soon as it
loads it. With ECO 2 the core reports an update only after the sys domain
has applied it (at an apply-toggle change, which the sys domain makes as or
after it applies, or at the apply-flagged marker, which it writes as it
applies; an update that reaches the core but not yet the sys domain at a
reopen would need two Update-DRs closer than the ring allows), so the ring's ``config_pending``, which waits for both reports,
always follows the core's, and the earlier sys report shows nowhere at the
pins. In release 1.1 the core reported its first copy at once after a core
reset, and there the sys report decided. No test from the interface notes
can tell the mutant apart, and none was added.

ECO 3 and release 1.3
---------------------

DR-25 to DR-27 are fixed by ECO 3's patches (``eco/eco3/``), and release 1.3
lays the patched design out anew with the grid that DR-28 asks for. The
patches were read once more against the specification and the interface
notes, independently of their design, cycle by cycle and with throw-away
simulations. That reading found that the first version of DR-26's mend let a
marker ended by a later boundary load the configuration. The marker was
queued before the sys reset, whose end had already applied the update at
once, so an update written in the first fill after the reset switched the
matcher inside that fill and ``config_pending`` cleared a fill early. Such a
marker now neither loads nor reports the configuration, and the bench case
``matcher_after_sys_reset`` checks one configuration per fill across the
reset. The reading found nothing in the other two patches. Points it could
not settle, and weaknesses it found outside the defects, are these:

* A marker queued before a sys reset that ends by ``cal_timeout`` or at its
  own boundary after the reset still acts on its apply flag. DR-29 records
  it, and ECO 4 fixes it.
* After a trigger that arrives while a domain is in soft reset, and at the
  first trigger after a reset with no copy owed, the ring can read
  ``snapshot_done`` 1 for two to four ``clk_ring`` edges before the
  domain's copy is taken. This lies inside the 8-cycle wait that the
  interface notes require before Capture-DR (a read without it can see it),
  as in release 1.2.
* A candidate ends unmatched at any boundary whose number differs from its
  fill's, stale ones included. A stale boundary could reach a candidate only
  when its fill's marker ended by ``cal_timeout`` or silence before an older
  boundary came. It was not simulated.
* ``record_drops`` is checked against the records built less the records
  received, not against the reference model, which does not model the record
  FIFO.

The mutant check on release 1.3's sources passed 28 of 30 and 18 of 20 in
control logic, with the survivors of release 1.2 (19, 23, 94 and 103) and
their reasons above.

ECO 4
-----

DR-29 is fixed by ECO 4 on release 1.3 (``eco/eco4/ths_served_apply.patch``).
A sys reset leaves the window and the matcher running, and its end applies
the pending update at once in both domains, but the fill markers queued
before the reset still carried their apply flags. Release 1.3's matcher
ignored the flag only when a later fill's boundary ended the marker's wait.
A marker that ended by ``cal_timeout``, by silence or at its own boundary
still loaded ``cfg_next``, and so did the window at a marker that it held
over the reset. By then ``cfg_next`` could hold a newer update, accepted in
the first fill after the reset.

The patch rests on the fact that an apply at once (``cfg_apply_now`` in the
core) comes only as a reset ends. The core's configuration copy issues it at
its first load after a core reset and whenever the sys apply toggle changes.
The sys fill control changes that toggle when the interfaces open again after
a reset with no update pending, and when it applies an update at once, which
needs no fill running and so happens only between a sys reset and the first
fill after it. Such an apply serves the apply flag of every marker then in the
core, since the update that the flag stands for is then in force. After a sys
reset these markers can only be in the window and the matcher, since the
stream buffers are emptied while both sides are closed, the ingress drops its
owed markers as the interfaces close, and the merge empties its heads and
prefetch entries while ``open_core`` is low. The window holds at most one
marker, whose flag it keeps in ``marker_apply`` while it flushes, and the
matcher at most 18 (16 in the queue, one in the fetch stage and one under
work). After a core reset the core holds no earlier marker at all.

The window now clears ``marker_apply`` at ``cfg_apply_now``, and a marker
resolved in that cycle takes its flag cleared, so the held marker neither
switches the window's configuration nor passes the flag on. At
``cfg_apply_now`` the matcher keeps the queue's write pointer after that
cycle's write (``served_end``, with ``served_valid``) and sets the served
flags of the fetch stage and the item. An entry that leaves the queue while
the read pointer has not reached the mark takes a served flag into the fetch
stage, and the item takes the fetch stage's flag, so exactly the entries
queued before the apply are served. A served marker neither loads nor reports
the configuration, however it ends (its own boundary, a later boundary,
``cal_timeout`` or silence), and neither does one that finishes in the cycle
of the apply. The exception for a later boundary goes, so an apply-flagged
marker queued after the reset applies however it ends, as in normal running.
The flags move with ``pop`` and ``item_load``, so the late ``fill_done`` only
gates the load and the report, as in release 1.3. An assertion checks that the mark
never lies more than 16 entries ahead of the read pointer. The merge needs
no change, because no marker from
before the reset is left in it to switch its stream enables at the barrier.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Unit
     - Register
     - Change
   * - matcher
     - ``cfg_active_pre``, ``cfg_active_post``, ``cfg_active_timeout``
     - new next-state logic: load at ``cfg_apply_now`` or at an apply-flagged
       marker that is not served
   * - matcher
     - ``cfg_applied``
     - new next-state logic: reports only an apply-flagged marker that is
       not served and does not finish in the cycle of an apply at once
   * - matcher
     - ``served_end[4:0]``, ``served_valid``
     - new: the queue's write pointer at the last apply at once, valid until
       the read pointer reaches it
   * - matcher
     - ``fetch_served``, ``item_served``
     - new: the served flag of the fetch stage's entry and of the item
   * - window
     - ``marker_apply`` (``cand_fill_apply`` after synthesis)
     - cleared at ``cfg_apply_now``

The eight new registers are mux-D scan flops (``sg13g2_sdfrbpq_1``) like
every other flop, so the chip stays full scan. ECO 4's stage stitches them,
in the order of their names, into the link between two of the window's
``clk_core`` flops nearest to their places (``entry_valid[4]`` and
``resolve_match[5]``), so chain 7 holds 1,436 flops, eight more than before.
One new buffer on an enable-tree net of chain 7 drives their scan enables.
Their resets are nets of the release's ``rst_core_n`` tree, so the test-mode
bypass of the reset synchronizer reaches them as it reaches the matcher's
other flops. The scan flush check traces the chains of the final netlist,
fails any flip-flop that is no scan flop and shifts a pattern through every
chain.

A marker queued after the reset needs a fill that started after the last apply
at once. The toggle changes at least one ``clk_sys`` cycle before the fill
pulse that could make such a marker. From that pulse the marker needs about
three more ``clk_sys`` cycles to reach the stream buffer's write pointer and
about nine ``clk_core`` cycles more through the pointer's crossing, the merge
barrier and the window pipeline, while the toggle reaches ``cfg_apply_now``
within about five ``clk_core`` cycles (its two-flop synchronizer and two
registers of the copy). After a core reset the copy's first load comes within
about four ``clk_core`` cycles of the reset's end, before the sys side has
opened the interfaces. So the marker reaches the core's units several cycles
after the apply. That margin, and with it the races with the reopening of the
interfaces, was worked by hand from the synchronizer stages at the nominal
clock periods and is not proved.

The Python reference model and the Murphi models do not model soft resets,
so no model checks the patch, and none was changed. This section was checked
by reading the patched RTL. The bench case ``served_apply_after_sys_reset``
at the end of the ``reset_sys`` run covers a marker ended by ``cal_timeout``
and a marker held in the window.

The mutant check on release 1.4's sources passed 28 of 30 and 17 of 20 in
control logic. The draw changes with the patched RTL, and its survivors are
19, 23, 94 and 103 as before, and the new mutant 107, ``~cfg_apply_now``
stuck at 1 in the window's load of ``marker_apply`` at ``resolve_fill``. It
differs from the design only for a marker that the window resolves in the
very cycle of an apply at once. By the margin above no marker can: one queued
before the reset was resolved before the interfaces closed, since the merge
pops nothing while ``open_core`` is low, and one queued after it reaches the
window several cycles after the apply. No legal input tells the mutant apart,
so no test was added, and the term stays as a guard that is not exercised.
