==========================================
Detection List Framer: Verification
==========================================

1 Testbench
===========

The block is verified by one self-checking top-level testbench, ``dlf_tb``
(tb/dlf_tb.sv), written from the Detection List Framer Interface. It
instantiates ``dlf_top`` with its default parameters, drives every input
port, and compares every beat of ``m_pkt`` with the packets that the
reference model (model/dlf_model.py) expects. The model and the cases are
written in Python with the standard library only. The generator
model/make_cases.py builds each run's stimulus, runs the model on it and
writes the case file tests/cases/NAME.txt, which the testbench reads at
time zero. A run is selected with ``+test=NAME``, and ``+period_ns`` sets
the core clock (12.5 ns when absent). The sign-off command runs every run
at 10 ns, the core period of release 1.4, and section 5.1 lists the runs
at other periods.

1.1 Parts of the testbench
--------------------------

The parts of the testbench are listed below.

=====================  ============================================================
Part                   Function
=====================  ============================================================
Clocks                 ``clk`` from ``+period_ns``; ``cfg_clk`` toggles on every
                       rising edge of ``clk``, so its rising edges align with
                       every other one; ``tb_clk`` at 40 ns with its own phase
Resets                 all three asserted at time zero for 100, 100 and 160 ns,
                       their minimum lengths at 12.5 ns (section 5.1);
                       later resets from the case file or from a sequence
Engines                one driver per lane; a beat is offered from its cycle on
                       and held until it transfers
DMA                    ``m_pkt_tready`` always high, random, stalled, or holding
                       each trailer beat until released; low while ``rst_n`` is
                       low, since the DMA's stream channel is reset with the core
Register master        AXI4-Lite reads and writes on ``cfg_clk``, with responses
                       taken after 0 to 2 cycles
Time base              ``frame_sync`` pulses of two ``tb_clk`` cycles, and a
                       record of the counts that the time base has reached
Checkers               packet stream, engine ports, register port, interrupt,
                       reset windows, figures and a watchdog
=====================  ============================================================

Every handshake is sampled at the clock edge like a register, and the
register master drives its outputs 1 ns after an edge. The testbench
overrides no parameter, reaches into no instance, uses no DPI and writes
no file.

1.2 Case files
--------------

A case file holds one record per line. Its first line states that it is
generated and by which program.

======  ====================================================================
Record  Meaning
======  ====================================================================
``O``   option: ``watchdog`` cycles, ``rate`` detections for a rate figure,
        ``rate_from`` and ``rate_to`` for the numbers of its first and last
        packet, ``seed`` of the DMA
``N``   name of the rate figure
``E``   cycle by which all stimulus has been applied
``B``   engine beat: lane, earliest cycle, ``tlast``, ``tuser``, segment, data
``W``   register write: cycle, address, data, strobes
``R``   register read: cycle, address, expected value, mask of the bits checked
``K``   register sequence (section 2.4): cycle, kind and three arguments
``F``   frame sync at the first ``tb_clk`` edge after a cycle
``D``   DMA ready mode from a cycle
``X``   reset: cycle, domain, length, offset after the edge, engine handling
``L``   window of cycles whose packets are checked for form only
``P``   expected packet: slot count, close reason, flags, then one ``S``
        line per slot
``Z``   core reset: packets expected before it may be cut short
``M``   tile number whose latency is measured
``C``   span: figure name, first and last packet, and the detections from
        slot 1 of the first packet to slot 59 of the last
======  ====================================================================

Cycles count rising edges of ``clk`` from time zero, and packets are
numbered from 0 in the order in which they are sent.

1.3 Reference model
-------------------

The model takes the four engine streams with the cycle at which each beat
is offered, the register writes, the register file resets, the frame syncs
and any DMA stall, and produces the exact packet stream and the counters.
It follows the Interface, sections 2 to 4 and 6: run starts and run
numbering by cycle and lane, the 256 places of a half that dropped runs
take too, the tile slots with absent lanes and discarded older tiles, the
greedy merge with its tie-break, the strip and band of each tile number,
the duplicate window with its order of compare, release and push-out and
the entries that markers take, the pending frame sync, packet filling and
closing, the flags, the counters and ``IRQ_STATUS``, and the CRC-32 of
zlib. Lanes that begin tiles in the same cycle are taken in lane order.
``IRQ_STATUS`` is carried from one core reset's segment into the next and
cleared by a register file reset. The model's CRC, packet layout and rules
are checked on their own by model/test_dlf_model.py, against zlib and
against cases worked by hand.

The model also keeps an approximate timeline, with fixed delays from a
tile's close to the filter (8 cycles), from the filter to the packetizer
(2), from ``frame_sync`` to the core (12) and from a register write to the
core (3). The timeline decides nothing in a packet. It serves only to
prove that every case stays clear of the timing that the Interface leaves
open, as listed below.

1.4 Cases free of timing ambiguity
----------------------------------

Where timing could change the outcome, the cases are built so that it
cannot, and the generator stops with an error on any case that breaks one
of these rules:

- Every gap between detections at the filter while a detection is held,
  and at the packetizer while a packet is open, differs from the timeout
  in force by at least a quarter of it or 32 cycles.
- A flush reaches the filter at least 32 cycles away from any merge
  traffic, and a frame sync reaches the core at least 32 cycles away from
  any tile slot opening or leaving the tree.
- The duplicate window never holds more than 12 entries, markers
  included, except in the full-window cases, where the held entries and
  the count are exact. Where the DMA applies back-pressure, every held
  detection is resolved within 8 arrivals.
- A run that decides whether the fan-in is exceeded starts at least 20
  cycles after any other run start, or in the same cycle as one in
  another lane, in the middle of both tiles where ``tready`` cannot fall.
- A lane that begins a tile of another number does so at least 20 cycles
  away from the other lanes' tile starts, or in the same cycle as one of
  them.
- A counter or status read lies at least 150 cycles after the last event
  that the model counts and at least 60 cycles before the next, and an
  interrupt event lies at least 60 cycles away from a core reset and from
  a read of ``IRQ_STATUS``.

A frame sync that the model is not told of is placed where its marker
finds no packet open and no held detection, so that only the frame count
shows it. A rate figure is written only for a case in which the model's
timeline delivers exactly one detection per cycle through the measured
window.

2 Checks
========

2.1 Packet stream
-----------------

Every beat of ``m_pkt`` is checked. Once ``tvalid`` is high it must stay
high with ``tdata`` and ``tlast`` unchanged until the beat transfers,
except at a core reset. ``tlast`` must be set on beat 31 and on no other
beat. No control output may be unknown after the first reset has acted.

The checks of each packet are listed below.

===================  ============================================================
Field                Check
===================  ============================================================
Header               sync word, sequence number (0 after a core reset, then plus
                     one per packet), tile number equal to that of slot 0, bits
                     63:49 zero
Timestamp            see below
Slots                equal to the expected packet, unused slots zero
Trailer              slot count, close reason and flags equal to the expected
                     packet, reserved bits zero
CRC                  recomputed by the testbench over bytes 0 to 507; the
                     function is checked against the value of zlib for the
                     string 123456789 at time zero
===================  ============================================================

The time base is asynchronous, so the timestamp is checked by rule. Each
core edge records the ``tb_clk`` edges since the last release of
``tb_rst_n`` and the frame count, or marks the edge as in reset. A packet
opens after the tile of its first detection closed and before its header
becomes valid. A valid timestamp must equal what the time base held at
some edge of that span, within 4 counts, with the frame count of that edge
or of the edge 16 cycles before it, so a count torn by a time-base reset
or a lost frame sync cannot pass. A timestamp that is not valid must be
zero, and it must be valid when neither the core nor the time base has
been in reset within 24 cycles before the span.

2.2 Engine ports
----------------

``s_engN_tready`` must be low while a core reset acts. A beat offered
through a core reset must transfer within 4 cycles of the first edge
that samples ``rst_n`` high. An idle lane takes it at the third such edge,
and its ``tready`` may come two cycles later than that.

2.3 Register port and interrupt
-------------------------------

``AWREADY`` and ``WREADY`` must be equal and may be high only while both
``AWVALID`` and ``WVALID`` are, except while ``cfg_rst_n`` is low. The
register master drives ``AWVALID``, ``WVALID`` and ``ARVALID`` low as
``cfg_rst_n`` falls and holds them low while it is low, as a master reset
with the register file does, and a transfer is counted only at an edge
where valid and ready are both high. ``BVALID`` and ``RVALID`` must hold until
taken, with ``RDATA`` unchanged, must follow a request, and must carry an
OKAY response. While a register file reset acts, no ready or valid output
and no ``irq`` may be high. A read is compared with the value that the
model gives under the mask of its record.

The interrupt is checked at every ``cfg_clk`` edge. ``irq`` must be low
while ``IRQ_ENABLE`` is zero. While only the packet sent bit is enabled,
``irq`` must follow that bit, which the testbench sets from each transfer
of a trailer beat and clears at a write of one, and each read of
``IRQ_STATUS`` must show it. The bit and ``IRQ_ENABLE`` keep their values
through a core reset. A register file reset clears both, and the bit is
taken as unknown only when a trailer is sent while that reset acts.

2.4 Register sequences
----------------------

Some checks need the register master and the other ports in step. They
are run as ``K`` records.

====  ===================================================================
Kind  Sequence
====  ===================================================================
1, 2  A write of one to the packet sent bit of ``IRQ_STATUS``, with the
      trailer beat let go so that it transfers at offsets of -3 to +3 core
      cycles from the write handshake; ``IRQ_STATUS`` is read after each.
      The outcome must change once, from cleared to set, at offset 0:
      the clear acts at the first ``clk`` edge after the handshake, where
      a trailer sent at the handshake edge sets the bit.
3, 4  The same with ``CONTROL.CLEAR`` against the increment of
      ``PACKETS``. The counter must change outcome no earlier than the
      interrupt bit, since a set wins over a clear in the same cycle and a
      clear wins over an increment.
5     A register file reset asserted at offsets of -2 to +3 core cycles
      from the handshake of a ``CONTROL.CLEAR`` write; ``DETECTIONS_IN``
      must read zero if the write was accepted and its old value if not.
6     A core reset asserted at offsets of -2 to +3 core cycles from the
      handshake of a ``CONTROL.FLUSH`` write while a packet is open; the
      counters must read zero and ``STATUS`` must show no open packet.
7     The DMA stalls after beat 17 of the next packet and is reset with
      the core three cycles later; the first packet after the release
      must be whole.
8     A read and a write of one register accepted in the same cycle; the
      read must return the value before the write.
9     A write with the address ahead of the data, or the data ahead of the
      address, by three cycles.
10    A register file reset at its minimum length with a read or a write
      presented once the reset has acted. It must not be taken by the
      second ``cfg_clk`` edge after the release, and must be taken by the
      sixth, since an idle register file sees it at the third edge and
      takes it at the fourth; it then acts as usual.
11    A time-base reset at its minimum length, with a ``frame_sync`` rising
      edge in the first ``tb_clk`` cycle after the reset ends; the next
      packet's frame count must show it.
12,   A write (12) or a read (13) whose valid signals are seen at a
13    ``cfg_clk`` edge, with a register file reset at its minimum length
      asserted a given share of the cycle later, before the handshake
      edge. The master withdraws the access, so no register, ``FLUSH``,
      ``CLEAR`` or ``IRQ_STATUS`` write may act and no ``BVALID`` or
      ``RVALID`` may follow in the next 12 cycles.
====  ===================================================================

An access presented at the assertion of a register file reset may be
taken in the edges before the reset acts, so the sequences present
accesses only once it has.

2.5 Resets and the watchdog
---------------------------

Each reset passes a two-flop synchronizer, so its logic is reset at the
third edge of its clock after the port falls. Its ports are idle at the
edges from the fourth after the port falls to the second after the port
rises, and the checks of sections 2.2 and 2.3 apply at those edges. At a
core reset the engine drivers drop the rest of their current tiles, as
engines reset with the core would, and the case's next tiles follow, so
the packets after the reset are exact again. In two cases the engines run
on through the reset. In one, the tiles cut by it are checked for form
only until the next tiles, after a counter clear. In the other, engine 0
has closed its tile before the reset and begins the next one through it,
while the other engines finish theirs after the release, and the packets
are exact. Every run ends with a check that no beat is left, and fails if
it has not finished by its watchdog cycle.

3 Runs
======

The runs are listed below. Each is one case file and one plusargs entry.
The design review's items are named where a run covers them.

==============  =======  =================================================================
Run             Cycles   Drives and checks
==============  =======  =================================================================
workload        15,029   64 tiles of 170 to 230 detections in strips of 64 range bins,
                         up to 16 runs spread over the lanes, engines at full rate
                         ahead of the merge, DMA always ready; up to three detections
                         per tile in the overlap band, each repeated weaker or equal in
                         the next tile; frame syncs before and after; ``merge_rate_pct``
                         (R5)
latency         12,485   40 measured tiles, packet timeout 64: four lanes with two runs
                         each, a last run starting on the last beat with the smallest
                         key (R9), two detections in one lane, a lane ending on a beat
                         without a detection, 16 runs, a lane closing last with the
                         smallest keys, tiles paced at one beat in three, first
                         detections clustered within the overlap width in the middle of
                         the strip (S3), and a last run on the last beat for every leaf
                         in both tile slots; ``tile_latency_cycles``
repeats         137,377  repeats across a border with the later copy stronger, weaker
                         and equal, azimuth and elevation at and beyond tolerance and
                         across zero (R1); an equal-key pair of distinct targets beside
                         a true repeat (R2); one held detection against two copies;
                         a detection just above the band; a flag carried by the kept
                         copy; release by the hold timeout (R1), also at its largest
                         value, by an empty tile, by the end of a tile, by a frame sync
                         and by a flush; the first and last bins of the band and the
                         bins beside it; a narrower overlap; no band beyond bin 4095; a
                         frame sync while two tiles of the next frame wait behind a
                         stalled DMA (S2); narrow strips with tile numbers beyond the
                         strips of a frame, and changed tolerances; the packet timeout
                         at its largest value
limits          37,315   300 detections in one lane's tile and the next tile, with
                         ``HALF_DROPS`` 44 (R3); 16 runs from one engine; 17 runs from
                         one engine, over the lanes, and in two lanes in one cycle; a
                         range bin repeated at a lower Doppler bin (R4); empty tiles; a
                         lane that skips a tile, one that begins an older tile
                         (``TILE_DROPS``, S1), one that joins a newer slot and is marked
                         absent from the older, one that waits for a free slot; two
                         lanes that begin different tiles in one cycle; the places that
                         a dropped run takes in its half, and no run beyond the 256th
                         detection; tiles of 16 runs back to back; one lane's 16 and 17
                         runs in the second slot; tile numbers that wrap; full
                         duplicate windows, copies of entries pushed out of them, and
                         detections below the band that fill them
stream          37,906   48 tiles of 16 detections back to back with no overlap band,
                         each with a copy of the tile before's detection where the
                         band would be (``small_tile_rate_pct``); 30 tiles with repeats
                         under random DMA back-pressure and a stall; a frame sync while
                         two tiles wait behind a stalled DMA; a second frame sync merged
                         with a pending one; frame syncs that wait behind a marker; a
                         flush while the next tile is being collected, and flushes with
                         nothing open; packets of five detections under a stalled DMA,
                         closed by a flush and by a frame sync whose marker waits in
                         the packetizer's input skid
registers       20,252   reset values, every field, byte strobes, ignored address bits,
                         read-only and unmapped addresses; sequences 1 to 4 and 8 to
                         10; the interrupt from packets; ``DETECTIONS_OUT`` while a
                         packet is open; the packet open and timestamp bits of
                         ``STATUS`` through a time-base reset
resets_core     26,090   a core reset at its minimum length in mid-traffic with beats
                         offered through it, and the timestamp valid in the next packet
                         (S4); a longer one with reads of the counters, ``STATUS``,
                         ``IRQ_STATUS`` and ``IRQ_ENABLE`` while it acts; two with the
                         engines running on, one of them with engine 0 a tile ahead
                         (S1); sequences 6 and 7 (R7); all three resets at their
                         minimum lengths together in mid-traffic
resets_clocks   37,523   a register file reset alone in mid-traffic; a configuration
                         returned to reset values by one; sequence 5 (S5); a time-base
                         reset alone in mid-traffic; 24 time-base resets at offsets
                         stepping through every phase of ``tb_clk`` and ``clk`` around a
                         packet opening (R6); sequence 11
random_1        19,588   eight episodes of one to six tiles with random sizes, runs,
                         empty lanes and tiles, pacing, repeats and tolerances, under
                         random back-pressure, each ended by a flush, a frame sync or
                         the timeouts
random_2        20,802   the same with another seed
register_reset  12,500   sequences 12 and 13 at 40, 504 and 960 thousandths of the
                         cycle: a ``CONTROL.FLUSH`` write with a packet open, which
                         must then close by its timeout; a ``CONTROL.CLEAR`` write with
                         the counters nonzero, which must keep them; a ``PKT_TIMEOUT``
                         write while a packet waits, which must read its old value; an
                         ``IRQ_STATUS`` write; a read of ``DETECTIONS_IN``
merge_order     50,613   runs at the fan-in: 14 runs in one lane, an empty tile in
                         another and a 15th run, then a lane's first detection and a
                         run in a lane already in the tile accepted at one edge, and
                         the mirror a cycle apart, with controls, in both slots;
                         ``RUN_DROPS`` must rise by one a tile and the run of the lane
                         accepted later, or of the higher lane, must be dropped. Two
                         lanes that begin different tiles at one edge and a third a
                         cycle later, in three lane orders and a control, with
                         ``TILE_DROPS`` 0; lanes that wait while both slots are taken
                         and began newer tiles two cycles apart, in both orders; the
                         same across the wrap, where ``TILE_DROPS`` must read 1. Four
                         tiles of 240 detections from lane 0 alone in 1, 4, 8 and 16
                         runs, each detection drawn at random into a run, so every
                         run is in bank 0, with the other lanes sending empty tiles
                         and the DMA always ready; ``one_lane_R_runs_cycles``. Twelve
                         burst tiles whose runs take blocks of consecutive detections
                         (section 4.4), at ``OVERLAP`` 0 and timeouts of 64:
                         ``burst_...`` figures. Six tiles whose runs share range bins,
                         ``shared_bins_...``, and eight pairs of tiles from lane 0
                         and one from each of lanes 1 to 3, timed across their
                         border, ``tile_pair_...`` (section 4.4)
==============  =======  =================================================================

Every run begins with all three resets together and reads the counters
and ``IRQ_STATUS`` at the quiet points of its case. The testbench sets
reset lengths in ns, so the resets that section 2 and the table give at
their minimum lengths are at them when the core period is 12.5 ns, and
last 10 ``clk`` and 5 ``cfg_clk`` cycles at the sign-off's 10 ns (section
5.1). The twelve runs take about 15 s together in Verilator.

4 Figures
=========

4.1 Merge rate
--------------

The workload run prints ``FIGURE merge_rate_pct``. Let *a* and *b* be the
edges at which beat 16 transfers in the first and in the last packet of
the measured window that hold at least 32 detections, and *N* the number
of detections that leave the merge tree between the one in slot 31 of
the first such packet and the one in slot 31 of the last, repeats dropped
by the filter included, as counted by the model. The figure is
100·\ *N* / (*b* - *a*), and the run fails when *b* - *a* exceeds *N*.
One detection per core cycle through the tree gives *b* - *a* = *N*, which
reads 100. Beat 16 stands clear of the header and trailer beats, so their
insertion does not move it, and it leaves when slot 31 is filled.

The window starts at the first packet whose slot 31 follows the first
repeat that the filter drops. A held detection that a copy resolves leaves
the window after the copy is compared, so the filter may run one entry
deeper from the first such border on, with no detection lost afterwards.
Both ends of the window then see the filter in the same state, and the
figure measures rate and not that one change of latency.

The workload is built so that the filter adds no delay that persists: each
band detection held at the end of a tile is resolved by its weaker or
equal copy at the head of the next, and the last tile has no band. The run
spans 15,029 core cycles, about 150 us at 100 MHz, and gives the
activity for power.

4.2 Small tiles
---------------

The stream run prints ``FIGURE small_tile_rate_pct`` by the same
definition over its 48 tiles of 16 detections, from the first packet on,
since no detection is held there.

4.3 Tile latency
----------------

The latency run prints ``FIGURE tile_latency_cycles``, the largest over
its 40 measured tiles of the cycles from the edge at which the last lane's
``tlast`` of the tile transfers to the edge at which the first packet beat
among beats 1 to 30 that holds one of its detections transfers, and fails
when it exceeds 16. Each tile follows at least 250 idle cycles, so the
block is idle, the DMA ready and the duplicate window empty, and no
detection of these tiles lies in an overlap band. A tile measured in the
second slot follows a one-beat tile on every lane that is still in the
merge when it begins. A tile whose last lane sends one beat takes a cycle
more (Specification, section 2.9). The run holds such tiles but does not
measure them, so its figure is 14 where they take 15.

4.4 One-lane rate
-----------------

The merge_order run prints ``FIGURE one_lane_R_runs_cycles`` for each
of its one-lane tiles, and ``FIGURE burst_...`` for each of its burst
tiles: the cycles from the transfer of beat 1 of its first packet to that
of beat 30 of its fourth, 238 detections apart. It fails when any tile
takes more than 238. The tiles are complete before their merge starts,
so the figure measures the merge with every run in one bank. The
one-lane tiles scatter sorted detections over 1, 4, 8 and 16 runs at
random. The burst tiles give each run blocks of consecutive detections of
the merged order, so the tree drains one run's leaf for a block at a
time: 16 runs in blocks of 8 (the last two runs, of one block each, sent
in reverse so that they stay two runs) from each of the four lanes, so
that every bank's port ranks a full set of leaves, 8 runs in blocks of 12
and of 8 from lane 0,
and four draws of 16 runs and two of 8 runs in blocks of 1 to 8, at
``OVERLAP`` 0 with both timeouts at 64. The bench is at the sign-off's
limit of twelve runs, so these tiles are part of the merge_order run.
On release 1.6's bank read ports, which granted the neediest leaves
first, the burst tiles of lane 0 took 240 to 247 cycles and the run
failed.

The run then times two more kinds of tile from lane 0, at the same
settings. In six tiles of 240 detections every run takes its keys from
the same four range bins: key *i* has range bin 100 + 1000 (*i* div 60)
and Doppler bin *i* mod 60, and block *b* of *B* keys goes to run
15 - (*b* mod 16), so the run sent first holds the latest blocks. *B* is
4 and 6 in ``shared_bins_4_cycles`` and ``shared_bins_6_cycles``, and
1 to 4 at random in four draws. A tile fails above 238 cycles. Eight
pairs of tiles follow, tile A of 240 detections at range bins 17 *i* in
run *i* mod RA, then at once tile A + 1 of 120 at range bins 34 *j* in
run *j* mod RB, so that A + 1 is complete while A merges and both lie in
bank 0. Their six packets are timed together, from beat 1 of the first
to beat 30 of the sixth, 358 detections apart, and a pair fails above
358 cycles: RA and RB are 16 and 16, 1 and 16, 16 and 1, 8 and 16, 16
and 4, and three draws from 1, 2, 4, 8, 12 and 16 (``tile_pair_...``).
Three more pairs of one run, then 16, come from lanes 1, 2 and 3 alone,
into their own banks (``tile_pair_1_16_lane_L_cycles``), since each bank
has its own request to the relay register. On the RTL of commit c21fa04
nine of the fourteen tiles and pairs from lane 0 failed, with 246 and
263 cycles for *B* of 4 and 6, 377 for RA = RB = 16 and 428 for RA = 1,
RB = 16 (run r41). With the relay register's requests held at zero, the
pairs from lane 0 take up to 430 cycles and five of them fail (run
r42).

``make rate-sweep``, outside ``make ci``, builds the bench on copies of
the RTL at ``FAN_IN`` 16 and 32 and runs eight case files at each,
written by model/rate_sweep.py. Six hold 40 random tiles a file, of 4 to
16 runs (to 32 runs at ``FAN_IN`` 32) in blocks of up to 4, 8, 12 or 16
detections, from one lane or two, over the whole range (wide) or over
120 range bins (narrow), and a tile fails its run above 238 cycles. Two
(border) hold the tiles of shared range bins and the tile pairs above,
with the pairs at the fan-in (32 and 32, 1 and 32 and so on at
``FAN_IN`` 32) and twelve random draws of each kind. ``RATE_RTL`` runs it
on another RTL folder. On release 1.6's RTL before the forecasting ports
every wide and narrow file failed, with tiles of up to 250 cycles at
``FAN_IN`` 16 and 253 at 32 (run r35). On the RTL of commit c21fa04 both
border files failed at each fan-in, with pairs of up to 449 cycles at
``FAN_IN`` 16 and 472 at 32, and the wide and narrow files passed (run
r41).

5 Running
=========

The script tb/run_bench.sh builds the testbench and runs every case file,
or the runs named, in Verilator (``tb/run_bench.sh verilator``) or in the
project's simulator (``tb/run_bench.sh simulator``), whose command line is
kept with the other tool settings in tools/. The build uses every file in
rtl/, the behavioral models of kit cells in tb/models/ and the SRAM model
of the PDK. ``python3 model/make_cases.py`` writes the case files again,
and ``python3 model/test_dlf_model.py`` checks the model.

5.1 Clock periods
-----------------

The sign-off runs every run of the bench at 10 ns, the period of ``clk``
in design.json. The testbench sets its reset lengths in nanoseconds
(``rst_n`` and ``cfg_rst_n`` 100 ns, ``tb_rst_n`` 160 ns) and keeps
``tb_clk`` at 40 ns from 7.3 ns on, so the reset lengths in cycles and
the phase of ``tb_clk`` against ``clk`` follow the period. At 10 ns the
core resets last longer than their minimum lengths (Interface, section 7)
and every ``tb_clk`` edge falls at one phase of ``clk``. ``make
check-bench-periods`` therefore runs every run of design.json again at
12.5 ns and 9.7 ns in the project's simulator (tests/bench_periods.sh),
four runs side by side, and fails on any run that does not pass or gives
no verdict. tb/run_bench.sh runs at 12.5 ns.

The reset lengths and ``tb_clk`` phases of each period are listed below.
Each reset is counted in cycles of its own clock, and a phase is the time
from a ``clk`` rising edge to the next ``tb_clk`` rising edge.

=======  ============  ==========  =============  ============  ===================================
Period   Runs          ``rst_n``   ``cfg_rst_n``  ``tb_rst_n``  ``tb_clk`` phases
=======  ============  ==========  =============  ============  ===================================
10 ns    sign-off      10          5              4, minimum    one, 2.3 ns
12.5 ns  period check  8, minimum  4, minimum     4, minimum    5, from 1.05 ns in steps of 2.5 ns
9.7 ns   period check  10.3        5.15           4, minimum    97, from 0.05 ns in steps of 0.1 ns
=======  ============  ==========  =============  ============  ===================================

With a ``clk`` period *T*, ``clk`` rises at *T*/2 + *nT* and ``tb_clk`` at
7.3 + 40\ *k* ns. From one ``tb_clk`` edge to the next the phase moves by
*s* = 40 - ⌊40/*T*⌋·\ *T*, and the phases reached are 7.3 - *T*/2 plus
the multiples of *g*, modulo *T*, where *g* is the largest value that
divides both *T* and 40 ns.
There are *T*/*g* of them, *g* apart, and the edges return to the first
after *T*/*g* ``tb_clk`` cycles. At 10 ns *s* is 0, so every ``tb_clk``
cycle holds exactly four ``clk`` cycles and its edge falls in the same
half of ``cfg_clk``. The second period must be at most 10 ns with a ratio
to 40 ns that is not whole. At 9.7 ns, *s* = 40 - 4 × 9.7 = 1.2 ns, and
*g* = 0.1 ns because 400 and 97 have no common factor. The edges take 97
phases 0.1 ns apart, from 0.05 ns to 9.65 ns, and repeat every 97
``tb_clk`` cycles (3,880 ns or 400 ``clk`` cycles), about 31 times in the
shortest run (latency). The 1.2 ns step crosses the ``clk`` period in 8 or
9 ``tb_clk`` cycles, so even a reset window or a packet opening sees
edges spread over the period, where 9.9 ns, with the same 0.1 ns grid,
needs 25. In 12 of every 97 ``tb_clk`` cycles five ``clk`` edges fall
instead of four, and the edges fall in both halves of ``cfg_clk``. No
``tb_clk`` edge meets a ``clk`` rising edge, the nearest lie 0.05 ns on
either side, so the simulator orders no edges of the two clocks in one
time step.

Every run passes at both periods. The two targets add about 15 s to CI
(8.5 s for the check and 7.0 s for its fault run, measured from an empty
build folder).

``make check-bench-periods-fault`` applies
tests/cases/sequence_reset_filter.patch to a copy of rtl/ and passes only
when the check fails there at 12.5 ns with a bench verdict on the packet
sequence number. The patch clears the sequence number only in the ninth
cycle of a core reset, one more than the minimum, as a reset filter
would. It is caught only by the runs at the minimum length, so it passes
every run at 10 ns and at 9.7 ns, where the core reset lasts 10 cycles or
more. The results of the patched copy are listed below.

=========================  ==========  =====================================================
Simulator                  Period      Runs that fail
=========================  ==========  =====================================================
project's, four-state      10 ns       none
project's, four-state      9.7 ns      none
project's, four-state      12.5 ns     all ten (``packet 0 packet_sequence x, expected 0``,
                                       since the first reset leaves the number unknown)
Verilator, two-state       12.5 ns     resets_core (``packet 5 packet_sequence 6, expected
                                       0`` after a core reset at its minimum length)
=========================  ==========  =====================================================

The RTL runs show a phase only as the order of edges, that is which
``clk`` edge first samples each change from the ``tb_clk`` domain, and
have no metastability. Three copies with faults in the crossing pass
every run at 10, 12.5 and 9.7 ns: one flop in place of two in the
time-base synchronizers, the time-base and frame counts crossing in
binary, and the timestamp flag cleared by a synchronous reset in place of
its asynchronous one. The flag then falls two ``clk`` edges after
``tb_rst_n``, long before a torn count reaches the core. The check cannot
see the period that a run used, since the testbench prints none. The SRAM model's write times show it instead (the
first write of the latency run at 3,046 ns at 10 ns, 2,955 ns at 9.7 ns
and 3,807 ns at 12.5 ns).

6 Mutants and coverage
======================

The sign-off command draws mutants from the RTL and runs every run of the
bench on each. The figures below are from release 1.6's final RTL, on the
head's bench, in the release run (run r43, commit 8862209, both blocks),
as in run r42 (commit 6f153b0).
Run r38 (commit 975968c) gave the same on the RTL before the relay
register.

========================  =========  =====
Draw                      Caught     Bar
========================  =========  =====
30 over all modules       29 (97%)   85%
20 in control logic       20 (100%)  70%
========================  =========  =====

The draw follows the RTL, so the forecasting ports and the relay
register changed it. In the control draw the sign-off set mutant 95
aside by its own rule and drew another in its place.

Mutant 15 (``dlf_top``, bank 3's relay request with its term
``|bank_busy[bank]`` inverted) survived the bench of commit c7d78f8: bank
3's lane is then relayed only in cycles whose capture register forwards
anyway, and every tile pair of that bench came from lane 0. The
merge_order run now ends with a tile pair from each of lanes 1, 2 and 3
(commit 66df152), and fails on the mutant with 430 cycles for the
lane-3 pair (run r42).

Mutant 8 (``dlf_bank_read`` of bank 1, leaf 15's rank term stuck at 1)
survived the release run's bench (run r36, commit f60cbd9): leaf 15 is
then granted beside the true winner, and both leaves read one mixed
address, but no tile of that bench had 16 runs from lane 1. The
merge_order run now sends its 16-run burst tile from lanes 1, 2 and 3 as
well (commit 9895b2e), and fails on the mutant at packet 50.

Mutant 108 (``dlf_packetizer``, the condition that loads ``skid_reason``)
survived every run up to release 1.1. No case held a close marker in the
packetizer's input skid while a packet was open, because under a stalled
DMA the output register and its skid take a packet's first two beats. The
stream run now closes packets of five detections under a stall, so the
marker finds the odd slot's data beat pending and waits in the input skid.
The mutant then closes them with a stale reason, and the stream run fails.

One mutant survives, and none is removed from the draw. Mutant 9 was run
against added timing sweeps and cases without a difference at the ports.

=========  ==================================  ===============================================
Mutant     Place                               Why no run catches it
=========  ==================================  ===============================================
9          ``dlf_axil_regs``, reset value of   The inverted bit pulses the tile-drop clear
           the interrupt clear level, bit 2    once, at the first ``clk`` edge after the
                                               level rises. That edge falls inside the
                                               register file reset, which holds
                                               ``IRQ_STATUS`` at zero, or just after it,
                                               when the bit is still zero and an event wins
                                               over a clear. Proved, see below.
=========  ==================================  ===============================================

``make mutant-proofs`` proves mutant 9 equal to ``dlf_axil_regs`` at every
output of the module. A miter holds the module and the mutated copy
(formal/), which both start from one arbitrary state and see the same
inputs. The clocks are free inputs of the solver's step, under these
assumptions:

* ``clk`` rises after each ``cfg_clk`` rising edge, at the latest with the
  next one, since ``cfg_clk`` is ``clk`` divided by 2 and the pair is timed
  as synchronous (Specification, section 4.1).
* ``cfg_rst_n`` and the AXI4-Lite inputs change only at a ``cfg_clk``
  rising edge, and ``rst_n``, the core's events and status only at a
  ``clk`` rising edge. ``timestamp_valid`` is left free.
* ``scan_en`` is low, so the proof covers the functional mode only.

ABC's property-directed reachability proves all outputs equal in about
20 s. The same target also runs a cover, which reaches the mutant's clear
pending after the reset has ended, and a fault run on a copy with bit 2 of
the written clear inverted, which must fail with a counterexample. Without
the first assumption, or with ``cfg_rst_n`` free, scratch runs found a
difference, so the result rests on them. A stopped ``clk`` under a running
``cfg_clk`` lies outside the proof. The proof is on the module alone,
without timing, and the clock gate cell takes the testbench's model.

Run r32's draw, before the merge nodes' gates, held a third survivor,
mutant 109 of the control draw: lane 1's close of run 15 of slot 1 in
``dlf_merge_ctrl``, stuck at 0. Run 15 of slot 1 then stays open when
lane 1 begins its next run, and every later run of the slot is dropped
and writes nothing, so the run closes at the lane's tile close and leaf
15 fetches the other slot's run later. A tile is presented only once it
is complete, so the packets were inferred to be the same, not proved at
the ports. Run r34's draw does not hold that mutant, and its number 109
now names a caught mutant of ``dlf_leaf``. ``make mutant-109`` keeps the
earlier mutant, which it makes itself. It ran on release 1.5's RTL
(commit f1e8dc5). Release 1.6 changed the ports of ``dlf_leaf`` (its
fill levels, then its forecast and the merge slot) and the run numbering
of ``dlf_merge_ctrl``, and the miter was not brought up to date, so the
target no longer builds at the head. The text below
describes the miter of release 1.5.

``make mutant-109`` runs mutant 109 on a miter of the run table and leaf 15
(formal/), the only leaf that reads entry 15 of slot 1. The mutant holds
the close condition at zero for lane 1, slot 1 and run 15 alone. The four ingest
lanes are shared by both copies and driven from free engine streams, so
the runs, the lanes' last written addresses and the tile closes are the
design's own. The merge control and leaf 15 are instantiated twice, with
and without the mutation. The boundary is every output of the merge
control except entry 15 of slot 1, and the outputs of leaf 15: its read
requests, its read address while it requests, and its link to the merge
node while that is valid. Both copies leave the first core reset edge in
one arbitrary state. The other inputs are free under these assumptions:

* Every input changes only at a ``clk`` rising edge, the core reset acts at
  the first edge, and ``scan_en`` is low.
* The root of the tree offers a tile only from the slot after the last one
  it ended, and only while that slot is complete, because a leaf presents
  only a complete slot and the slots in order (``dlf_leaf``).
* A bank grants leaf 15 only the read that it requests, and the data come
  back two cycles after the grant, as in ``dlf_bank_read``. The read data
  are free, and a lane's write may be forwarded or not, since the other
  leaves' reads decide both.

The runs of the target are listed below. The solver takes two steps for
each ``clk`` cycle. In the scripted case, lane 0 sends tile 0 alone. Lane 1
then sends tile 1 with 17 runs and holds its last beat back, while lanes 0,
2 and 3 send tile 2 with 16 runs into the slot that tile 0 left. Every
other input of the case is fixed, and the registers without a reset that
load only on an event start at zero.

=======  ====================  =====================================================  ========
Run      Engine                Result                                                 Time
=======  ====================  =====================================================  ========
cover    smtbmc, Yices         free engines: run 15 of slot 1 is closed in the        3 min
                               original and open in the mutant, reached at step 25,
                               12 cycles after the reset
ahead    smtbmc, Yices         scripted case: leaf 15's requests differ, reached at   11 min
                               step 57, 28 cycles after the reset
same     ABC bmc3              scripted case with the original in both copies: no     57 min
                               difference in 64 steps
=======  ====================  =====================================================  ========

In the original, run 15 of slot 1 is closed by lane 1's next run, so leaf
15 ends its fetch there and requests the first detection of run 15 of slot
0 as soon as tile 2 binds it. The mutant's leaf 15 stays on slot 1 until
lane 1 closes tile 1. The mutant therefore differs at the boundary, and
the same case without the mutation does not, so the difference is not
made by the miter, whose grants follow the original leaf. Its reads of the
next tile move, and through the bank's round-robin priority and forward
flag they can move other leaves' reads in turn.

With free engines the miter decided nothing. ABC's pdr was stopped at frame
14 after about 20 minutes, and bmc3 had reached step 18 after about 15
minutes, short of the 57 steps of the scripted case. On z3, and before the
root assumption was added, the cover had not reached step 25 after 30
minutes. A proof at the ports would need a boundary at the merge stream,
beyond which the filter and packetizer see the same inputs. That holds all
16 leaves, the four bank read ports with the contents of the eight macros,
and the 15 merge nodes, and was not attempted, since the smaller miter did
not reach this depth with free inputs. Mutant 109 therefore remains a
survivor, and its equality at the ports is inferred from the RTL only.

Coverage over all runs, in the same run, is 99.90% of the RTL's lines
(1,032 of 1,033) and 99.50% of its branches (396 of 398), against bars
of 90%.
No line or branch is excluded.

7 Release 1.2
=============

Release 1.2 changes the ``ID`` read value to 0x444C4602 and the reset
value of ``PKT_TIMEOUT`` to 512 (Specification, section 8). At its commit
(4ad20d3) its RTL, model and case files are the tree's with
eco/release_1v2.patch applied to a copy, and the testbench is the same
file. The testbench reads its cases from the tests/cases folder beside
its own tb folder, found from its ``__FILE__``, so a bench built from the
copy reads the copy's cases. Its first line names the file that it read.
Later commits carry the change in the tree itself, where
``python3 model/make_cases.py`` rebuilds the locked case files byte for
byte.

The patch changes the model's reset values, so every read after a reset
expects the new ones, and two runs change:

* ``registers`` ends with a packet of three detections left open after
  the last register file reset, with ``PKT_TIMEOUT`` not written since.
  It must close by timeout after 512 idle cycles: ``STATUS`` shows no
  open packet 712 cycles later, ``PACKETS`` counts it, and a tile about
  850 cycles later forms a packet of its own, closed by timeout too.
* ``resets_clocks`` checks that a register file reset brings the timeout
  back to its reset value. Its second tile came 600 cycles later, which
  the generator rejects against 512, and now comes 356 cycles later,
  midway between the 200 written before the reset and the reset value.

Only those two case files change. The 1.2 bench was run on copies whose
RTL kept release 1.1's values, and only ``registers`` failed, as it
should:

=============================  ========================================================
RTL                            First failures of ``registers``
=============================  ========================================================
Both values of release 1.1     ``register 000 reads 444c4601, expected 444c4602``, then
                               ``PKT_TIMEOUT`` 0x400 against 0x200, ``PACKETS`` 1
                               against 2, 13 errors in all
Old ``ID`` only                the four ``ID`` reads, 4 errors
Old ``PKT_TIMEOUT`` only       three reads of 0x400 against 0x200, ``STATUS`` 7
                               against 3, ``packet 19 holds 6 slots, expected 3``,
                               9 errors
=============================  ========================================================

On the patched sources ``signoff`` gives the same figures as on release
1.1's: 29 of 30 mutants and 19 of 20 in control logic with the same two
survivors, and 971 of 972 lines and 362 of 364 branches covered. No
mutant fell on the two changed constants. ``make mutant-proofs`` runs on
the patched register file, which differs from release 1.1's in the two
constants alone. The figures of the release are those of run r17.
