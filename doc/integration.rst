Monsaraz-THS integration notes
==============================

Monsaraz-THS sits beside the storage ring, one chip per tracker station. The
board gives it three clocks, the eight straw links and the calorimeter link,
a DAQ receiver and a slow-control host on the register ring. The pins,
protocols and registers are specified in the
`interface notes <interface.html>`_, and these notes say how a board uses
them.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 36

   * - Clock
     - Frequency
     - Source
     - What it times
   * - ``clk_core``
     - 120 MHz
     - a free-running oscillator on the board
     - the merge, the window and the matcher, no pins
   * - ``clk_sys``
     - 25 MHz
     - the board clock that also drives the straw link senders, the
       calorimeter link and the DAQ receiver
     - every data pin
   * - ``clk_ring``
     - 10 MHz at most
     - the slow-control host that drives the ring
     - ``ring_mode``, ``ring_in`` and ``ring_out``

The three clocks are mutually asynchronous and may come from separate
sources. ``clk_sys`` is the reference of every data interface, and each budget
is taken at the chip's pins against ``clk_sys`` at its own pad. The board
should therefore bring ``clk_sys`` to the chip and to the far ends of its links
with a known skew. All three clocks must run before ``rst_n`` is released.

Inside the chip ``clk_sys`` reaches its registers through a trunk of
double-width wire and a tree, at most 3.5 ns after the edge at its pad
(the specification's bound, which the pin budgets assume). The measured
insertion of the signed-off layout is given under Measured figures below.
In test mode the three clock pads take one 20 MHz tester clock, in phase.

Power-up and reset
------------------

The core takes its supply through five VDD and five VSS pads, and the pad
ring through three IOVDD and IOVSS pairs. A board brings the chip up in this
order:

#. Keep ``rst_n`` low, ``fill_sync`` low and ``test_mode`` low (tied low on a
   functional board) while the supplies come up.
#. Start the three clocks and keep ``rst_n`` low for at least the pad reset's
   minimum length after they run.
#. Release ``rst_n``. The chip starts with the reset configuration, sorting
   on and no fill running. It drops link and calorimeter input until the
   first fill.
#. Clock the ring five times with ``ring_mode`` at 1, then once at 0, so that
   the ring controller is in Run-Test/Idle.
#. Write ``CONFIG``. With no fill running it applies at once.
#. Read ``STATUS_CORE`` and check that ``update_rejected`` and
   ``config_pending`` read 0.
#. Start the first fill with ``fill_sync``. The calorimeter must send an
   end-of-fill word after it, as after every ``fill_sync``, because the
   receiver takes the first end-of-fill word after each ``fill_sync`` as the
   start of the new fill. Clusters sent before that word are dropped.

One domain can be reset on its own through ``CONTROL``. For the core domain
the host writes 0x9A05 and then 0x1304, and for the sys domain 0xD406 and
then 0x1304. Two writes in a row already hold the bit for long enough. Input
is dropped after either reset until the next ``fill_sync``, so every stream
restarts on the same fill. A reset in the middle of a fill costs the rest of
that fill.

Configuration over the ring
---------------------------

A ``CONFIG`` write is an IR scan of 0x2 and a DR scan of the 189-bit word,
which takes 204 ``clk_ring`` cycles (20.4 us at 10 MHz). During a fill the
new configuration waits for the next ``fill_sync``, and every unit uses it
from the fill that this ``fill_sync`` starts. Until then ``config_pending``
reads 1 and a second write is refused. The host can see both in
``STATUS_CORE``.

In a station with several chips the ring is a daisy chain. ``clk_ring`` and
``ring_mode`` go to every chip, the host drives ``ring_in`` of the first chip,
each ``ring_out`` drives the next chip's ``ring_in``, and the last ``ring_out``
returns to the host. For example, four chips are configured with one IR scan
of 16 bits (0x2 for every chip) and one DR scan of 756 bits, the last chip's
word first, which takes 761 cycles. Each chip loads the last 189 bits that it
received and checks them against its own check field, so one chip's refusal
does not affect the others. A chip that is not to change is left in BYPASS
and takes one pad bit.

Between chips a bit leaves shortly after a rising edge of ``clk_ring`` and is
sampled by the next chip at the following rising edge. ``ring_out`` is valid
at most 40 ns before that edge (its output budget), and it changes no earlier
than the delay of the chip's clock tree, flop and pad after the launching edge,
so the board must keep the ``clk_ring`` skew between two chips below that
delay (about 5 ns at the fast corner) to hold the next chip's ``ring_in``.

A register read ends with an Update-DR like every scan. Shifting in zeros
makes that a refused update, so reading ``CONFIG`` or ``CONTROL`` changes
nothing and only sets ``update_rejected``. The host should therefore read
``STATUS_CORE`` after a write and before any read-back to see whether the
write was accepted.

Reading status
--------------

Status is read from a snapshot. The host loads the instruction of the
register it wants (0x4 for ``STATUS_CORE``, 0x5 for ``STATUS_SYS``), which
takes the snapshot, waits at least 8 ``clk_ring`` cycles in Run-Test/Idle, and
shifts the register out. ``snapshot_done`` must read 1, or the counters were
not yet copied and the read is repeated after a longer wait. One IR scan
takes the snapshot of every chip in a chain at the same edge, so the counters
of a whole station can be compared with each other.

The 8-bit counters hold at 255, so a host that wants exact counts reads them
often enough and takes differences. ``merged_hits`` and ``core_cycles``
wrap at 2^32, which ``core_cycles`` reaches after 35.8 s. The throughput is
measured the same way. The bench's ``saturate`` run reads both counters from
two snapshots 1,020 core cycles apart and finds 1,020 merged hits between
them, 1.0 per cycle.

Straw links and calorimeter
---------------------------

A straw link sender runs on ``clk_sys`` and sends time markers when it has
no hits, so that the merge never waits on a quiet link for long. A link that
stops sending frames is declared dead after ``dead_timeout`` and rejoins at
the next ``fill_sync``.

The calorimeter sends its clusters in time order, time markers when it has
none, and an end-of-fill word after the last cluster of every fill. It must
follow ``cal_hold`` and restart a cluster at beat 0 after two cycles of
``cal_hold``. The cable drivers of the calorimeter link sit on the board.

``fill_sync`` is asynchronous. Which words fall into which fill, and how soon
after its rise the end-of-fill word may come, is given in the interface notes
in ``clk_sys`` cycles. Links that pause for a few cycles around the rise, as
the testbench's do, make the assignment independent of the synchronizer.

DAQ receiver
------------

The receiver samples ``daq_data`` and ``daq_valid`` at the rising edge of
``clk_sys`` and drives ``daq_ready`` from the same clock. A record starts at a
beat with bit 11 set and has six beats. A record that a new bit-11 beat
interrupts comes only after a reset and is discarded. With ``daq_ready`` held
at 1 the port carries one record every six cycles.

The receiver may hold ``daq_ready`` low for as long as it needs. The record
FIFO then fills (512 records) and the chip starts to drop candidate records,
keeping the trailers. Every fill ends with a trailer that counts the
candidate records built in that fill, so the receiver can compare that count
with the records it got, and ``record_drops`` gives the total lost. A fill
that a core reset interrupts sends no trailer, and neither does one whose
markers a sys reset clears from the stream buffers.

After a sys reset the first records can still belong to the interrupted fill.
They arrive ahead of that fill's trailer.

Loads and timing at the pins
----------------------------

Every output drives 5 pF on the board, which is the package pin, a short
trace and one receiver. No output drives a cable. The Liberty model of the
16 mA output pad gives a max_capacitance of 2.1 pF at the slow corner, but its
delay and transition tables are characterized from 1 pF to 15 pF. A 5 pF load
is therefore inside the characterized data, and the timing into it comes from
the tables and not from an extrapolation. The sign-off configuration lists the
outside pins of ``cal_hold``, ``daq_valid``, ``daq_data`` and ``ring_out`` as
above max_capacitance with that reason, and times them into 5 pF. An output
loaded with more than 15 pF leaves the characterized range and must be
buffered on the board.

The constraints model every input as driven by a strong standard-cell buffer
(``sg13g2_buf_4``), so input edges on the board should be comparably fast.
The budgets at the pins are in the port table of the interface notes. In
board terms, the minimum and maximum input delay of a pin bound when the
sender's output may change and when it must have settled after the
``clk_sys`` edge at the chip. The output delay of a pin is what the receiver
has left for its board path and setup before the next edge. The calorimeter
port has the largest budgets in both directions because the calorimeter
crate sits across the ring sector.

Test mode
---------

On a functional board ``test_mode`` is tied low. On the tester
``test_mode`` is held at 1 and all three clocks run at 20 MHz. ``fill_sync``
is then the scan enable, ``stream{k}_frame`` the scan input and
``daq_data[k]`` the scan output of chain k, and ``rst_n`` resets every domain
directly. Each chain holds flops of one clock only, and the scan stitching of
the flow reports how many flops each clock has. The SRAM macros are not
covered by scan, since their enables are held off in test mode, and their
built-in self test is not used.

The chains are stitched by location after placement. Each scan input first
passes an AND gate with ``test_mode`` and four delay cells, so no functional
path enters a chain and the tester's hold at the pin is covered.

=====  ======================  ===============  ========  ==========
chain  scan input              scan output      clock     flops
=====  ======================  ===============  ========  ==========
0      ``stream0_frame``       ``daq_data[0]``  clk_ring  686
1      ``stream1_frame``       ``daq_data[1]``  clk_core  1,427
2      ``stream2_frame``       ``daq_data[2]``  clk_sys   1,670
3      ``stream3_frame``       ``daq_data[3]``  clk_core  1,428
4      ``stream4_frame``       ``daq_data[4]``  clk_core  1,427
5      ``stream5_frame``       ``daq_data[5]``  clk_core  1,428
6      ``stream6_frame``       ``daq_data[6]``  clk_sys   1,670
7      ``stream7_frame``       ``daq_data[7]``  clk_core  1,436
=====  ======================  ===============  ========  ==========

A pattern is shifted in with ``fill_sync`` high for as many cycles as the
longest chain (1,670), then captured with one cycle of ``fill_sync`` low. A
shorter chain takes its pattern in the last cycles of the shift.
``scripts/scan_flush.sh`` traces the chains of the final netlist, fails any
flip-flop that is no scan flop or lies on no chain, and shifts a 256-bit
pattern through every chain in order. The table gives release 1.4's chains as
it traced them in run r46: the stitching of release 1.3's layout, and the
eight scan flops that ECO 4 adds in chain 7.

Measured figures
----------------

The figures of release 1.0's layout come from run r13 (``make signoff`` at
commit f4437d1; the sign-off run, SIGNOFF PASS, is recorded in
``runs/signoff.csv``), those of release 1.1, ECO 1 on that layout, from
run r15 (SIGNOFF PASS on ``ths_chip_eco1``, recorded in the same file), and
those of release 1.2, ECO 2 on release 1.1's layout, from run r18 (SIGNOFF
PASS on ``ths_chip_eco2``, recorded there too). Run r19, one uninterrupted
``make signoff``, rebuilt all three layouts byte for byte and signed each
off again with the same figures.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Specification
     - release 1.0 (r13)
     - release 1.1 (r15)
     - release 1.2 (r18)
   * - ``clk_core`` setup, slow corner
     - met at 8.333 ns
     - met, worst +0.064 ns
     - met, worst +0.064 ns
     - met, worst +0.064 ns
   * - hold, every corner, both modes
     - met
     - met; worst +0.082 ns (fast)
     - met; worst +0.082 ns (fast)
     - met; worst +0.082 ns (fast)
   * - ``clk_sys`` insertion, pad to register
     - at most 3.5 ns
     - 2.659 ns at slow, 1.761 ns typical, 1.240 ns fast
     - the same
     - the same
   * - power at the ``fill_start`` workload, typical
     - -
     - 40.69 mW (the power check's instance table, typical corner)
     - 40.71 mW (the same check)
     - 40.71 mW (the same check)
   * - static IR drop
     - 1.6 %
     - 0.288 % on VSS (3.46 mV), 0.279 % on VDD
     - 0.288 % on VSS (3.46 mV), 0.279 % on VDD
     - 0.288 % on VSS (3.46 mV), 0.279 % on VDD
   * - supply EM, worst segment
     - 35 % of the LEF DC limit
     - 25.8 % on a VDD Metal1 rail
     - 25.75 % on a VDD Metal1 rail
     - 25.75 % on a VDD Metal1 rail
   * - core utilization
     - 45 to 60 %
     - 59.6 %
     - 59.6 %
     - 59.6 %

Release 1.3 is a new layout of the RTL with the patches of ECO 1, ECO 2 and
ECO 3, with TopMetal1 straps every 50 um, and its power, drop and grid
currents come from the ``fill_start`` run's full-rate frames only (30.763 to
61.444 us), where releases 1.0 to 1.2 took the whole run. Its figures are
from run r23 (SIGNOFF PASS on ``ths_chip_eco3``, recorded in
``runs/signoff.csv``):

=========================================== ========================= ===============================
Figure                                      Specification             release 1.3 (r23)
=========================================== ========================= ===============================
``clk_core`` setup, slow corner             met at 8.333 ns           met, worst +0.061 ns
hold, every corner, both modes              met                       met, worst +0.097 ns (fast)
``clk_sys`` insertion, pad to register      at most 3.5 ns            3.094 ns slow, 2.079 typical,
                                                                      1.482 fast
power at the full-rate frames, typical      -                         46.79 mW
static IR drop                              1.6 %                     0.322 % on VDD (3.87 mV),
                                                                      0.304 % on VSS
supply EM, worst segment                    35 % of the LEF DC limit  27.93 % on a VSS Metal1 rail
core utilization                            45 to 60 %                59.7 %
=========================================== ========================= ===============================

The supply reports per rail, with the workload, the drop map and the worst
segments per layer, are in ``runs/em_ir/`` (release 1.0),
``runs/em_ir_eco1/`` (release 1.1), ``runs/em_ir_eco2/`` (release 1.2) and
``runs/em_ir_eco3/`` (release 1.3).
The SRAM power in them rests on
the kit's typical Liberty energies and is an estimate.

Useful skew: the clocks of 17 registers arrive later than the tree alone
gives, by 0.09 to 0.43 ns at slow, through ``sg13g2_buf_1`` cells in front of
their clock pins (``u_window.discarded`` and ``cand_fill_discarded``,
``u_merge.order[16]``, ``rd_avail[8]`` of stream buffers 1 and 2). A model
of the chip that ignores it times these registers pessimistically. The list,
with the latency and slack of each, is in ``runs/r12_floorplan.rst``.

Known limitations
-----------------

* Setup at the slow corner holds with 0.061 ns to spare in release 1.3
  (0.064 ns in releases 1.0 to 1.2), so the core clock has little margin
  over the full slow corner at 120 MHz. At the typical corner setup holds
  with 3.35 ns to spare.
* In release 1.0 only, a time marker that arrives in the cycle right after
  a hit does not expire that hit's window entry, so its candidate closes at
  the next marker instead. No hit is lost or reordered, but a candidate can
  close one marker late. Release 1.1 (ECO 1) fixes it (DR-23).
* In releases 1.0 and 1.1 only, a ``CONFIG`` update accepted after a core
  reset, between the next ``fill_sync`` and the arrival of that fill's
  apply-flagged marker at the core, is loaded by the core one fill early,
  while the stream ingress takes it a fill later (DR-24). A host that writes
  no update between a core reset and the second ``fill_sync`` after it
  stays clear of the gap; this follows from the rule and was not run in the
  bench. Release 1.2 (ECO 2) fixes it.
* In release 1.1 the ECO's router rerouted 14 clock nets as neighbours of
  the patch, six of the ``clk_core`` tree and eight gated clocks of window
  entries (their cells, places and sinks unchanged, and sign-off's clock
  checks passed on the result).
  ECO 2 holds the clock nets near its patch aside, so release 1.2 keeps
  release 1.1's clock wires.
* In releases 1.0 to 1.2 only, a record that is to be dropped at a full
  record FIFO waits for the read ahead's SRAM cycle, so with ``daq_ready``
  high a sustained overload holds up the sort and costs overflow drops; a
  sys reset while a fill marker waits for its boundary with ``cal_timeout``
  0 hangs the matcher until a core or pad reset; and ``snapshot_done`` can
  read 1 while its domain is held in soft reset. Release 1.3 (ECO 3) fixes
  all three (DR-25 to DR-27).
* In releases 1.0 to 1.3 only, a fill marker queued before a sys reset
  still acts on its apply flag after the reset, whose end has already
  applied the pending update at once in both domains. An update accepted in
  the first fill after the reset can then switch the core inside that fill
  and clear ``config_pending`` early (DR-29). Release 1.4 (ECO 4) fixes it.
* The SRAMs' built-in self test is not used, and scan does not cover the
  SRAM contents.

Pinout
------

The table is generated by ``doc/pinout.py`` from the routed database of the
run named in its caption. It gives every pad with its side, its position on
that side, the centre of its bond pad, its cell and its function. Positions
count from south to north on the west and east sides and from west to east on
the north and south sides. The script fails where the database departs from
the plan, which is the pad order in ``flow/floorplan.json``, the pad cells in
``rtl/ths_chip.sv``, the pad table of the specification and the port table of
the interface notes. ``python3 doc/pinout.py --check`` also fails when the
table is out of date. Without a routed database it holds the table to the
plan alone and cannot confirm the bond pad centres.

.. pinout start

.. list-table:: Pinout of run r13, generated by doc/pinout.py from its routed database
   :header-rows: 1
   :widths: 8 9 15 24 16 18 10

   * - Side
     - Position
     - Bond pad centre (um)
     - Pad instance
     - Signal
     - Cell
     - Function
   * - west
     - 1
     - 105, 372
     - ``u_pad_stream0_data_0``
     - ``stream0_data[0]``
     - ``sg13g2_IOPadIn``
     - signal input
   * - west
     - 2
     - 105, 458
     - ``u_pad_stream0_data_1``
     - ``stream0_data[1]``
     - ``sg13g2_IOPadIn``
     - signal input
   * - west
     - 3
     - 105, 544
     - ``u_pad_stream0_data_2``
     - ``stream0_data[2]``
     - ``sg13g2_IOPadIn``
     - signal input
   * - west
     - 4
     - 105, 630
     - ``u_pad_stream0_data_3``
     - ``stream0_data[3]``
     - ``sg13g2_IOPadIn``
     - signal input
   * - west
     - 5
     - 105, 716
     - ``u_pad_stream0_frame``
     - ``stream0_frame``
     - ``sg13g2_IOPadIn``
     - signal input
   * - west
     - 6
     - 105, 802
     - ``u_pad_stream1_data_0``
     - ``stream1_data[0]``
     - ``sg13g2_IOPadIn``
     - signal input
   * - west
     - 7
     - 105, 888
     - ``u_pad_stream1_data_1``
     - ``stream1_data[1]``
     - ``sg13g2_IOPadIn``
     - signal input
   * - west
     - 8
     - 105, 974
     - ``u_pad_stream1_data_2``
     - ``stream1_data[2]``
     - ``sg13g2_IOPadIn``
     - signal input
   * - west
     - 9
     - 105, 1060
     - ``u_pad_stream1_data_3``
     - ``stream1_data[3]``
     - ``sg13g2_IOPadIn``
     - signal input
   * - west
     - 10
     - 105, 1146
     - ``u_pad_stream1_frame``
     - ``stream1_frame``
     - ``sg13g2_IOPadIn``
     - signal input
   * - west
     - 11
     - 105, 1232
     - ``u_pad_vdd_w0``
     - ``VDD``
     - ``sg13g2_IOPadVdd``
     - core supply
   * - west
     - 12
     - 105, 1318
     - ``u_pad_vss_w0``
     - ``VSS``
     - ``sg13g2_IOPadVss``
     - core supply
   * - west
     - 13
     - 105, 1404
     - ``u_pad_stream2_data_0``
     - ``stream2_data[0]``
     - ``sg13g2_IOPadIn``
     - signal input
   * - west
     - 14
     - 105, 1490
     - ``u_pad_stream2_data_1``
     - ``stream2_data[1]``
     - ``sg13g2_IOPadIn``
     - signal input
   * - west
     - 15
     - 105, 1576
     - ``u_pad_stream2_data_2``
     - ``stream2_data[2]``
     - ``sg13g2_IOPadIn``
     - signal input
   * - west
     - 16
     - 105, 1662
     - ``u_pad_stream2_data_3``
     - ``stream2_data[3]``
     - ``sg13g2_IOPadIn``
     - signal input
   * - west
     - 17
     - 105, 1748
     - ``u_pad_stream2_frame``
     - ``stream2_frame``
     - ``sg13g2_IOPadIn``
     - signal input
   * - west
     - 18
     - 105, 1834
     - ``u_pad_stream3_data_0``
     - ``stream3_data[0]``
     - ``sg13g2_IOPadIn``
     - signal input
   * - west
     - 19
     - 105, 1920
     - ``u_pad_stream3_data_1``
     - ``stream3_data[1]``
     - ``sg13g2_IOPadIn``
     - signal input
   * - west
     - 20
     - 105, 2006
     - ``u_pad_stream3_data_2``
     - ``stream3_data[2]``
     - ``sg13g2_IOPadIn``
     - signal input
   * - west
     - 21
     - 105, 2092
     - ``u_pad_stream3_data_3``
     - ``stream3_data[3]``
     - ``sg13g2_IOPadIn``
     - signal input
   * - west
     - 22
     - 105, 2178
     - ``u_pad_stream3_frame``
     - ``stream3_frame``
     - ``sg13g2_IOPadIn``
     - signal input
   * - north
     - 1
     - 397, 2445
     - ``u_pad_stream4_data_0``
     - ``stream4_data[0]``
     - ``sg13g2_IOPadIn``
     - signal input
   * - north
     - 2
     - 503, 2445
     - ``u_pad_stream4_data_1``
     - ``stream4_data[1]``
     - ``sg13g2_IOPadIn``
     - signal input
   * - north
     - 3
     - 609, 2445
     - ``u_pad_stream4_data_2``
     - ``stream4_data[2]``
     - ``sg13g2_IOPadIn``
     - signal input
   * - north
     - 4
     - 715, 2445
     - ``u_pad_stream4_data_3``
     - ``stream4_data[3]``
     - ``sg13g2_IOPadIn``
     - signal input
   * - north
     - 5
     - 821, 2445
     - ``u_pad_stream4_frame``
     - ``stream4_frame``
     - ``sg13g2_IOPadIn``
     - signal input
   * - north
     - 6
     - 927, 2445
     - ``u_pad_stream5_data_0``
     - ``stream5_data[0]``
     - ``sg13g2_IOPadIn``
     - signal input
   * - north
     - 7
     - 1033, 2445
     - ``u_pad_stream5_data_1``
     - ``stream5_data[1]``
     - ``sg13g2_IOPadIn``
     - signal input
   * - north
     - 8
     - 1139, 2445
     - ``u_pad_stream5_data_2``
     - ``stream5_data[2]``
     - ``sg13g2_IOPadIn``
     - signal input
   * - north
     - 9
     - 1245, 2445
     - ``u_pad_stream5_data_3``
     - ``stream5_data[3]``
     - ``sg13g2_IOPadIn``
     - signal input
   * - north
     - 10
     - 1351, 2445
     - ``u_pad_stream5_frame``
     - ``stream5_frame``
     - ``sg13g2_IOPadIn``
     - signal input
   * - north
     - 11
     - 1457, 2445
     - ``u_pad_vdd_n0``
     - ``VDD``
     - ``sg13g2_IOPadVdd``
     - core supply
   * - north
     - 12
     - 1563, 2445
     - ``u_pad_vss_n0``
     - ``VSS``
     - ``sg13g2_IOPadVss``
     - core supply
   * - north
     - 13
     - 1669, 2445
     - ``u_pad_stream6_data_0``
     - ``stream6_data[0]``
     - ``sg13g2_IOPadIn``
     - signal input
   * - north
     - 14
     - 1775, 2445
     - ``u_pad_stream6_data_1``
     - ``stream6_data[1]``
     - ``sg13g2_IOPadIn``
     - signal input
   * - north
     - 15
     - 1881, 2445
     - ``u_pad_stream6_data_2``
     - ``stream6_data[2]``
     - ``sg13g2_IOPadIn``
     - signal input
   * - north
     - 16
     - 1987, 2445
     - ``u_pad_stream6_data_3``
     - ``stream6_data[3]``
     - ``sg13g2_IOPadIn``
     - signal input
   * - north
     - 17
     - 2093, 2445
     - ``u_pad_stream6_frame``
     - ``stream6_frame``
     - ``sg13g2_IOPadIn``
     - signal input
   * - north
     - 18
     - 2199, 2445
     - ``u_pad_stream7_data_0``
     - ``stream7_data[0]``
     - ``sg13g2_IOPadIn``
     - signal input
   * - north
     - 19
     - 2305, 2445
     - ``u_pad_stream7_data_1``
     - ``stream7_data[1]``
     - ``sg13g2_IOPadIn``
     - signal input
   * - north
     - 20
     - 2411, 2445
     - ``u_pad_stream7_data_2``
     - ``stream7_data[2]``
     - ``sg13g2_IOPadIn``
     - signal input
   * - north
     - 21
     - 2517, 2445
     - ``u_pad_stream7_data_3``
     - ``stream7_data[3]``
     - ``sg13g2_IOPadIn``
     - signal input
   * - north
     - 22
     - 2623, 2445
     - ``u_pad_stream7_frame``
     - ``stream7_frame``
     - ``sg13g2_IOPadIn``
     - signal input
   * - east
     - 1
     - 2915, 375
     - ``u_pad_cal_data_0``
     - ``cal_data[0]``
     - ``sg13g2_IOPadIn``
     - signal input
   * - east
     - 2
     - 2915, 465
     - ``u_pad_cal_data_1``
     - ``cal_data[1]``
     - ``sg13g2_IOPadIn``
     - signal input
   * - east
     - 3
     - 2915, 555
     - ``u_pad_cal_data_2``
     - ``cal_data[2]``
     - ``sg13g2_IOPadIn``
     - signal input
   * - east
     - 4
     - 2915, 645
     - ``u_pad_cal_data_3``
     - ``cal_data[3]``
     - ``sg13g2_IOPadIn``
     - signal input
   * - east
     - 5
     - 2915, 735
     - ``u_pad_cal_data_4``
     - ``cal_data[4]``
     - ``sg13g2_IOPadIn``
     - signal input
   * - east
     - 6
     - 2915, 825
     - ``u_pad_cal_data_5``
     - ``cal_data[5]``
     - ``sg13g2_IOPadIn``
     - signal input
   * - east
     - 7
     - 2915, 915
     - ``u_pad_vdd_e0``
     - ``VDD``
     - ``sg13g2_IOPadVdd``
     - core supply
   * - east
     - 8
     - 2915, 1005
     - ``u_pad_vss_e0``
     - ``VSS``
     - ``sg13g2_IOPadVss``
     - core supply
   * - east
     - 9
     - 2915, 1095
     - ``u_pad_cal_data_6``
     - ``cal_data[6]``
     - ``sg13g2_IOPadIn``
     - signal input
   * - east
     - 10
     - 2915, 1185
     - ``u_pad_cal_data_7``
     - ``cal_data[7]``
     - ``sg13g2_IOPadIn``
     - signal input
   * - east
     - 11
     - 2915, 1275
     - ``u_pad_cal_data_8``
     - ``cal_data[8]``
     - ``sg13g2_IOPadIn``
     - signal input
   * - east
     - 12
     - 2915, 1365
     - ``u_pad_cal_data_9``
     - ``cal_data[9]``
     - ``sg13g2_IOPadIn``
     - signal input
   * - east
     - 13
     - 2915, 1455
     - ``u_pad_cal_data_10``
     - ``cal_data[10]``
     - ``sg13g2_IOPadIn``
     - signal input
   * - east
     - 14
     - 2915, 1545
     - ``u_pad_cal_data_11``
     - ``cal_data[11]``
     - ``sg13g2_IOPadIn``
     - signal input
   * - east
     - 15
     - 2915, 1635
     - ``u_pad_cal_valid``
     - ``cal_valid``
     - ``sg13g2_IOPadIn``
     - signal input
   * - east
     - 16
     - 2915, 1725
     - ``u_pad_clk_sys``
     - ``clk_sys``
     - ``sg13g2_IOPadIn``
     - signal input
   * - east
     - 17
     - 2915, 1815
     - ``u_pad_cal_hold``
     - ``cal_hold``
     - ``sg13g2_IOPadOut16mA``
     - signal output
   * - east
     - 18
     - 2915, 1905
     - ``u_pad_iovdd_e0``
     - ``IOVDD``
     - ``sg13g2_IOPadIOVdd``
     - I/O supply
   * - east
     - 19
     - 2915, 1995
     - ``u_pad_iovss_e0``
     - ``IOVSS``
     - ``sg13g2_IOPadIOVss``
     - I/O supply
   * - east
     - 20
     - 2915, 2085
     - ``u_pad_vdd_e1``
     - ``VDD``
     - ``sg13g2_IOPadVdd``
     - core supply
   * - east
     - 21
     - 2915, 2175
     - ``u_pad_vss_e1``
     - ``VSS``
     - ``sg13g2_IOPadVss``
     - core supply
   * - south
     - 1
     - 376, 105
     - ``u_pad_ring_in``
     - ``ring_in``
     - ``sg13g2_IOPadIn``
     - signal input
   * - south
     - 2
     - 460, 105
     - ``u_pad_ring_mode``
     - ``ring_mode``
     - ``sg13g2_IOPadIn``
     - signal input
   * - south
     - 3
     - 544, 105
     - ``u_pad_clk_ring``
     - ``clk_ring``
     - ``sg13g2_IOPadIn``
     - signal input
   * - south
     - 4
     - 628, 105
     - ``u_pad_ring_out``
     - ``ring_out``
     - ``sg13g2_IOPadOut16mA``
     - signal output
   * - south
     - 5
     - 712, 105
     - ``u_pad_iovdd_s0``
     - ``IOVDD``
     - ``sg13g2_IOPadIOVdd``
     - I/O supply
   * - south
     - 6
     - 796, 105
     - ``u_pad_iovss_s0``
     - ``IOVSS``
     - ``sg13g2_IOPadIOVss``
     - I/O supply
   * - south
     - 7
     - 880, 105
     - ``u_pad_rst_n``
     - ``rst_n``
     - ``sg13g2_IOPadIn``
     - signal input
   * - south
     - 8
     - 964, 105
     - ``u_pad_fill_sync``
     - ``fill_sync``
     - ``sg13g2_IOPadIn``
     - signal input
   * - south
     - 9
     - 1048, 105
     - ``u_pad_test_mode``
     - ``test_mode``
     - ``sg13g2_IOPadIn``
     - signal input
   * - south
     - 10
     - 1132, 105
     - ``u_pad_vdd_s0``
     - ``VDD``
     - ``sg13g2_IOPadVdd``
     - core supply
   * - south
     - 11
     - 1216, 105
     - ``u_pad_vss_s0``
     - ``VSS``
     - ``sg13g2_IOPadVss``
     - core supply
   * - south
     - 12
     - 1300, 105
     - ``u_pad_clk_core``
     - ``clk_core``
     - ``sg13g2_IOPadIn``
     - signal input
   * - south
     - 13
     - 1384, 105
     - ``u_pad_daq_ready``
     - ``daq_ready``
     - ``sg13g2_IOPadIn``
     - signal input
   * - south
     - 14
     - 1468, 105
     - ``u_pad_daq_valid``
     - ``daq_valid``
     - ``sg13g2_IOPadOut16mA``
     - signal output
   * - south
     - 15
     - 1552, 105
     - ``u_pad_daq_data_0``
     - ``daq_data[0]``
     - ``sg13g2_IOPadOut16mA``
     - signal output
   * - south
     - 16
     - 1636, 105
     - ``u_pad_daq_data_1``
     - ``daq_data[1]``
     - ``sg13g2_IOPadOut16mA``
     - signal output
   * - south
     - 17
     - 1720, 105
     - ``u_pad_daq_data_2``
     - ``daq_data[2]``
     - ``sg13g2_IOPadOut16mA``
     - signal output
   * - south
     - 18
     - 1804, 105
     - ``u_pad_daq_data_3``
     - ``daq_data[3]``
     - ``sg13g2_IOPadOut16mA``
     - signal output
   * - south
     - 19
     - 1888, 105
     - ``u_pad_daq_data_4``
     - ``daq_data[4]``
     - ``sg13g2_IOPadOut16mA``
     - signal output
   * - south
     - 20
     - 1972, 105
     - ``u_pad_daq_data_5``
     - ``daq_data[5]``
     - ``sg13g2_IOPadOut16mA``
     - signal output
   * - south
     - 21
     - 2056, 105
     - ``u_pad_daq_data_6``
     - ``daq_data[6]``
     - ``sg13g2_IOPadOut16mA``
     - signal output
   * - south
     - 22
     - 2140, 105
     - ``u_pad_daq_data_7``
     - ``daq_data[7]``
     - ``sg13g2_IOPadOut16mA``
     - signal output
   * - south
     - 23
     - 2224, 105
     - ``u_pad_daq_data_8``
     - ``daq_data[8]``
     - ``sg13g2_IOPadOut16mA``
     - signal output
   * - south
     - 24
     - 2308, 105
     - ``u_pad_daq_data_9``
     - ``daq_data[9]``
     - ``sg13g2_IOPadOut16mA``
     - signal output
   * - south
     - 25
     - 2392, 105
     - ``u_pad_daq_data_10``
     - ``daq_data[10]``
     - ``sg13g2_IOPadOut16mA``
     - signal output
   * - south
     - 26
     - 2476, 105
     - ``u_pad_daq_data_11``
     - ``daq_data[11]``
     - ``sg13g2_IOPadOut16mA``
     - signal output
   * - south
     - 27
     - 2560, 105
     - ``u_pad_iovdd_s1``
     - ``IOVDD``
     - ``sg13g2_IOPadIOVdd``
     - I/O supply
   * - south
     - 28
     - 2644, 105
     - ``u_pad_iovss_s1``
     - ``IOVSS``
     - ``sg13g2_IOPadIOVss``
     - I/O supply

.. pinout end
