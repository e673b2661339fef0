==========================================
Detection List Framer: Specification
==========================================

1 Design
========

The detection list framer collects the detections of the four CFAR and
angle-estimation engines of the imaging radar SoC, orders each
range-Doppler tile by range bin, drops repeats of one target across tile
borders and sends the result to the SoC's DMA in fixed 32-beat packets
on a 128-bit AXI4-Stream. It is one flat block, ``dlf_top``, in sky130
(sky130_fd_sc_hd) with eight 512x32 SRAM macros. What is seen at its
ports and registers is stated in the Detection List Framer Interface,
which this document does not repeat. From release 1.5 the same netlist is
also laid out as a compact derivative, ``dlf_top_compact``, for a second
SoC's smaller slot (section 9).

Each engine writes its detections into its own bank through an ingest
lane. When all four engines have closed a tile, a merge tree reads the
tile's runs from the four banks and delivers one detection per core cycle
in key order, with tiles back to back. The duplicate filter and the
packetizer follow. An AXI4-Lite register file on the half-rate clock
controls the block and holds its counters.

The main figures are listed below.

==================================  ========================================
Figure                              Value
==================================  ========================================
Core clock ``clk``                  100 MHz (10 ns), from release 1.4
Register clock ``cfg_clk``          50 MHz, ``clk`` divided by 2
Time-base clock ``tb_clk``          25 MHz, asynchronous
Merge throughput                    1 detection per ``clk`` cycle, sustained
Tile close to first detection beat  at most 16 ``clk`` cycles, block idle
Merge fan-in ``FAN_IN``             16 runs per tile
SRAM macros                         8 x sky130_sram_2kbyte_1rw1r_32x512_8
Placed instances                    about 36,000
Starting utilization                46%
==================================  ========================================

2 Units and pipeline
====================

2.1 Unit list
-------------

The units are listed below in data-flow order. One module is kept per
file in rtl/.

============================  ===================  ==============
Unit                          Module               Count
============================  ===================  ==============
Ingest lane                   ``dlf_ingest_lane``  4
Bank write port               ``dlf_bank_write``   4
SRAM wrapper                  ``dlf_sram_512x32``  8
Fetch ranking of the leaves   ``dlf_forecast``     1
Bank read port and arbiter    ``dlf_bank_read``    4
Leaf prefetch buffer          ``dlf_leaf``         ``FAN_IN``
Two-input merge node          ``dlf_merge_node``   ``FAN_IN`` - 1
Tile sequencer and run table  ``dlf_merge_ctrl``   1
Duplicate filter              ``dlf_dup_filter``   1
Packetizer with CRC-32        ``dlf_packetizer``   1
AXI4-Lite register file       ``dlf_axil_regs``    1
Time base                     ``dlf_timebase``     1
Reset synchronizer            ``dlf_reset_sync``   4
Two-flop synchronizer         ``dlf_sync``         as needed
Clock gate                    ``dlf_clock_gate``   as needed
============================  ===================  ==============

2.2 Ingest lane and bank write port
-----------------------------------

A lane registers each accepted beat, decides the tile's slot at its
first beat (Interface, section 2.3) and writes its detections to the
half of its bank that the slot owns, one per cycle, at consecutive
addresses from 0. The bank write port drives both macros of the bank,
the low word (bits 31:0) to the first and the high word to the second,
with address bit 8 selecting the half.

The lane starts a run at the tile's first detection and wherever the
range bin falls. Each run takes a number in the tile's slot from the
merge control, and the lane reports the run's start address and,
as the run grows, its length. It tells the merge control when the tile
closes and how many detections and runs it discarded. Beats with
``tuser`` = 1 write nothing.

2.3 Merge control
-----------------

``dlf_merge_ctrl`` keeps the two tile slots: their tile numbers, which
lanes have joined, closed or are absent, their run counts and their
overflow flags. Runs are numbered by the edge that accepted their first
detection, in lane order within an edge, so each run is bound to its leaf
while the tile is still being collected. A tile's first detection takes
its number in the cycle in which its slot is decided, together with the
runs accepted at the same edge in lanes already in the tile, and the lane
holds the number for its write stage. Each entry of the run table has its
own bound flag, since a held number can be bound a cycle after a higher
one. Of the lanes that wait to open a slot, the one whose first beat was
accepted first opens it, in lane order within an edge, by an age order of
the pending first beats.

A slot becomes the current tile of the tree once it is complete and the
previous slot has left the tree. Its halves are returned to their lanes
when the tile's last detection has left the root. The merge control also
holds the pending frame sync (Interface, section 4.3), and inserts the
frame sync marker into the merge stream behind the last tile that it
waits for. It sends each tile's overflow flags with the tile's first
detection, and an empty-tile marker for a tile without detections. Each
marker takes one cycle of the merge stream.

2.4 Leaves and bank read ports
------------------------------

Leaf *i* serves run *i* of each slot, from whichever bank holds it. A
leaf holds six entries. Four cover its read round trip, so one leaf alone
can be drained at one detection per cycle. The other two cover the
entries that the merge nodes' buffers take from the leaves in the first
cycles of a tile's merge, about three a leaf when every run of the tile
is in one bank, which the bank's one read a cycle cannot return while the
root takes one detection a cycle. It fetches a run's
entries as soon as they are written, including those of a tile that is
still open, so the heads of all runs wait in the leaves when the tile
closes. A detection that a leaf waits for is taken from the write path
in the cycle in which it is written: through the bank's capture register
in a cycle without read data, and otherwise through the block's relay
register, which takes the write of one lane, the lowest, among those
whose capture registers take read data in that cycle. The head of a run
that starts on a tile's last beat so reaches its leaf at once, and a leaf
that has gone on to the next tile's run fills from the lane while its
bank supplies the tile at the root in every cycle. The macros take the read
address in the grant cycle, so the read round trip is four cycles. A
leaf serves its slots in tile order. A leaf
whose run of the current tile is exhausted goes on with its run of the
next complete tile at once, and a leaf without a run in a complete tile
presents an empty run to its node.

Each bank read port grants one read per cycle, to the requesting leaf
whose fetches rank first. A leaf ranks by the merge key {range bin,
Doppler bin} of the detection that it fetched last, lowest first, since
the tree drains the leaf whose fetched entries end lowest before any
other; a leaf whose run has no entry fetched yet ranks at zero, a leaf
that fetches for the tile after the one at the root ranks behind every
leaf that fetches for that tile, and equal ranks go to the lower leaf.
Read data of the run that a leaf has left, which returns after it has
gone on, does not set its rank. The port so reads the runs close
to their merged order. When every run of a tile is in one bank, the port
supplies exactly the root's one detection a cycle, so a read spent on a
leaf that the tree does not need soon would be a cycle lost at the root.
The ranks are compared once for all four ports (``dlf_forecast``) and
registered, and each port's choice among the leaves' next requests is
registered at the edge before the grant, so the path from the grant to
the macros' address keeps its depth. Both macros
of the bank read the same address. The read data leaves the macros after
the falling edge of ``clk``, so it has half a cycle to the capture
register, which stands at the macros' read pins. A leaf never reads an
address that is written in the same cycle.

2.5 Merge tree
--------------

The tree is a binary tree of ``dlf_merge_node`` with ``FAN_IN`` leaves.
Each link carries a detection, its lane, a last-entry flag and an
empty-run marker. A node compares the keys {range bin, Doppler bin, lane}
of its two heads and passes the smaller on, and on equal keys it takes
the left input, whose subtree holds the lower-numbered runs. This gives
the order of the tie-break tag {lane, run number within the lane} of the
Interface, section 2.5, with a 22-bit compare. A
node knows that an input's run is exhausted from the last-entry flag or
the empty-run marker, without an extra cycle. Its output's last-entry flag
is set on the entry that exhausts both inputs, and it sends one empty-run
marker when both inputs were empty. A node then starts the next tile.

Each node holds a two-entry buffer on each input, which registers the
winner of the child below, so a tree level costs one cycle. The
compare-and-pop loop (the 22-bit compare, the select and the buffer
pointer update that drive the 64-bit multiplexers) closes in one cycle,
and the buffer's ready signal toward the child is registered. A node's four
entries are clocked through a clock gate whose enable is a store into
either buffer, so a node that holds its entries draws no clock power
for them. A two-entry buffer after the root feeds the merge stream.

2.6 Duplicate filter
--------------------

The filter applies the rules of the Interface, section 4, in two pipeline
stages. The first compares the arriving detection with all 16 window
entries (tile, key, azimuth and elevation distance, SNR) and with the band
threshold of its tile. The second updates the window: it drops one
detection of a repeat pair, resolves held entries, appends the arrival and
sends the oldest entry that may leave. It accepts and sends one detection
per cycle.

2.7 Packetizer
--------------

The packetizer fills a 128-bit beat register with two slots, sends the
header beat when a packet opens, each detection beat when its two slots
are filled, and the trailer beat when the packet closes. The CRC-32 is
updated one beat per cycle as beats are formed, over 16 bytes for beats 0
to 30 and 12 bytes for beat 31. An output register with a skid entry
decouples the DMA's ready from the filter. A packet that closes before its
60th slot sends its remaining zero beats and the trailer at one a cycle,
so the filter stream can stall for up to 30 cycles after an early close.

2.8 Internal streams
--------------------

The merge stream runs from the tree's root to the filter, and the filter
stream from the filter to the packetizer. Both use valid and ready.

===============  =====  ========================================================
Merge stream     Width  Meaning
===============  =====  ========================================================
``merge_valid``  1      beat valid
``merge_ready``  1      filter accepts the beat
``merge_data``   64     detection, the tile number in bits 15:0 of an empty-tile
                        marker, zero for a frame sync marker
``merge_kind``   2      0 detection, 1 empty-tile marker, 2 frame sync marker
``merge_last``   1      last detection of its tile
``merge_flags``  2      bit 0 run overflow, bit 1 half overflow
===============  =====  ========================================================

=================  =====  ==============================================================
Filter stream      Width  Meaning
=================  =====  ==============================================================
``filter_valid``   1      beat valid
``filter_ready``   1      packetizer accepts the beat
``filter_data``    64     detection
``filter_close``   1      close marker, no detection
``filter_reason``  2      close reason of a marker, 2 frame, 3 flush
``filter_flags``   3      bit 0 run overflow, bit 1 half overflow, bit 2 window overflow
=================  =====  ==============================================================

2.9 Latency
-----------

The latency of a tile runs from the transfer of its last lane's ``tlast``
beat to that of its first packet data beat, with the block otherwise
idle, the DMA ready, no frame marker waiting, the filter window empty and
the tile's first detections outside their upper overlap band. The tile
opens a packet and holds at least two detections, and the heads of its
runs wait in the leaves at the close. The steps as built are listed
below.

==============================================  =============  =============
Step                                            ``FAN_IN`` 16  ``FAN_IN`` 32
==============================================  =============  =============
Close registered and gathered                   2              2
Merge tree, a buffer per node level and the     5              6
root buffer
Duplicate filter, two stages and the output     3              3
register
Packetizer, header register, header beat,       4              4
data beat and its transfer
Total, against 16 allowed                       14             15
==============================================  =============  =============

A last lane that sends its tile as a single beat (an empty tile, or one
detection) has its slot decided after that beat, which adds a cycle to
the close, so such a tile takes 15 cycles at ``FAN_IN`` = 16 and 16 at
``FAN_IN`` = 32. The testbench's latency run measures 14 cycles at
``FAN_IN`` = 16 on its tiles whose last lane sends more than one beat.

2.10 Register file and counters
-------------------------------

``dlf_axil_regs`` holds the AXI4-Lite protocol and the configuration
registers on ``cfg_clk``, and the counters and the sticky interrupt
events on ``clk``, where their events occur. Each counter takes up to four
events per cycle. Paths between the two domains are timed as a
synchronous pair. A command (``FLUSH``, ``CLEAR``, a write of 1 to
``IRQ_STATUS``) is held for one ``cfg_clk`` cycle, and the core acts on
its rising edge, so it acts once, and a register file reset issues none.

Two constants of the register file changed in release 1.2. ``ID`` reads
0x444C4602 (0x444C4601 in release 1.1). It is a constant of the read
multiplexer alone, and no packet header, trailer or status word carries
the identifier or its version. ``PKT_TIMEOUT`` resets to 512 (1024 in
release 1.1). The value is held in the register's own flops, which drive
the packetizer's idle timeout compare. The packetizer has no timeout
constant of its own, so every packet closed by timeout after a register
file reset uses the register's reset value until software writes it.

2.11 Time base
--------------

``dlf_timebase`` counts in binary on ``tb_clk`` and registers the Gray
code of each count. The core synchronizes both Gray counts through two
flip-flops per bit, and converts them to binary with a parallel prefix of
exclusive-ORs. The core's timestamp flag follows ``tb_rst_n`` through a
two-flop synchronizer on ``clk``, so every register that samples it sees
a value launched by a ``clk`` edge. It falls at the second ``clk`` edge
after ``tb_rst_n`` falls, while the time base clears its counts at the
third ``tb_clk`` edge and the cleared count reaches the core three
``clk`` edges after that, and it rises 8 cycles after the synchronized
release.

3 Memories
==========

Each bank is two sky130_sram_2kbyte_1rw1r_32x512_8 macros side by side,
holding the two 32-bit halves of one 64-bit detection. Port 0 (read and
write) is used only for writes by the ingest lane, and port 1 (read only)
serves the merge. Address bit 8 selects the half, so each lane has 256
entries per tile and one tile in each half. A half is taken by a lane at
its tile's first beat and returned to it when the tile's last detection
has left the tree.

The macros have a typical Liberty view only. Every figure that rests on
their timing or power is therefore an estimate, and sign-off applies a
10% derate to them. Their 0.04 ns input slew limit, which no cell meets,
is listed as a macro pin limit.

4 Clocks, resets and modes
==========================

4.1 Clocks
----------

===========  =======  =========================  ===================
Clock        Period   Source                     Registers behind it
===========  =======  =========================  ===================
``clk``      10 ns    SoC PLL                    data path, counters
``cfg_clk``  20 ns    SoC, ``clk`` divided by 2  register file
``tb_clk``   40 ns    SoC timer, asynchronous    time base
===========  =======  =========================  ===================

Release 1.4 is the block's 100 MHz grade. Releases 1.0 to 1.3 signed off
with ``clk`` at 12.5 ns and ``cfg_clk`` at 25 ns, with the same port
delays in ns (section 7).

``clk`` and ``cfg_clk`` are timed as one synchronous pair. The only
crossings from ``tb_clk`` to ``clk`` are the two Gray counts. Their paths
are bounded by a maximum delay of one ``clk`` period, so that the bits of
one Gray code change arrive within one sampling period. ``tb_rst_n``
reaches the core only through the timestamp flag's two-flop synchronizer
on ``clk``.

Each clock port drives one sky130_fd_sc_hd__buf_16 beside its pin, so
that the port's own wire is a few microns long. The upper levels of
``clk`` and ``cfg_clk`` are laid out from the floorplan and the sinks'
positions. The ``clk`` buffer stands at the south edge in the channel
between banks 0 and 1 and drives a wire up the channel, on met3 and met4,
to the centre of the street. From there a tree of
sky130_fd_sc_hd__clkinv_16 inverters cuts the street across its longer
side three times and ends in eight taps, each at the centre of its part.
A cut falls where the weight of the sinks inside the part halves, a clock
gate counting 1 and a register 1/16, and stays within the middle half of
the part, so that the dense half of the street gets taps of its own. The
centre has an inverter for each half, as a single cell would drive half
the street's length of wire. Every sink joins the tap of the part that
holds it, or of the nearest part for the few outside the street. With
the root inverter at each tap the path has four inverters, so the
registers see the clock's own edge. ``cfg_clk`` has a single tap, a
clkbuf_16 220 um inside the east edge at the height of its pin, beside
the register file.

Behind each tap the sinks are grouped by place into leaf clusters of up
to 32 registers or macro clock pins, each driven from its centre by a
pair of clock inverters, a sky130_fd_sc_hd__clkinv_2 and a clkinv_16. At
tt_025C_1v80 the clkinv_16 rises in 0.10 ns into 0.14 pF, where a buf_16
takes 0.16 ns, and the clock-pin slew limit there is 150 ps. The leaf
drivers and the clock gates are grouped in turn, level by level, into
groups of up to 12 behind a sky130_fd_sc_hd__clkbuf_16, until at most 24
cells remain at the top. Roots of sky130_fd_sc_hd__clkinv_8 beside the
tap, on the same trunk net, drive six of them each.

No leaf straddles a macro row's edge. A cluster with clock pins in the
street and in a macro row (write-port registers in the channels and
margins, and the SRAM clock pins on a macro's far edge) is split at the
street's edge, and each side's part gets its own pair at its own centre.
A pin within 5 um of the edge, as an SRAM clock pin on the edge facing
the street is, counts as the street's. Each leaf in a row hangs on a
clkbuf_16 of its own beside its tap's root, on the root's net, since a
row leaf on a level of street leaves delayed them all and the balance
then delayed the whole tree (run r26). ``make check-leaves`` checks every
leaf pair, gated ones included, against the edges. The tree builder
grows the ``tb_clk`` tree, whose 132 registers lie within 400 um of its
input buffer.

A clock gate is clocked in every cycle, and its registers only while its
enable is on. A gate whose registers two copies can hold, each with up
to 8 registers within 150 um, drives them through those copies, and so
does the duplicate filter's window gate, which is on in 82% of the
workload's cycles. Every other gate, those of the leaf buffers (on 0.9%
of the cycles), the merge nodes (0.5% to 84%, 22% on average), the
register file (0.1%) and the merge control (0.1%), gets gated leaves
(enables on the workload of trial p1 of run r33): at the centre of each
cluster of up to 16 of its registers a copy of the gate drives a pair of
a clkinv_8 and a clkinv_16, which drives the cluster. A merge node's 272
entry registers stand bit by bit beside its selects, and its clusters
hold up to 32 registers, as the ungated leaves do, and span at most 400
um across (width and height together). Each copy has the gate's own
clock, enable and scan enable, and drives only that gate's registers. A
gated leaf comes later than a leaf pair by its gate, about 0.35 ns at
the slow corner, which the balance below mostly absorbs. A gate's
clusters are split at the street's edges as the leaf clusters are.
Registers of a gate other than a merge node's that stand in two clumps
at least 400 um apart along the wider side of their box are cut at the
widest gap before they are halved, which changes no tree of the
release's placements and takes 4% to 10% of the copies off placements
that fold a leaf entry's registers into two bands (run r39).
Release 1.6 has 902 copies of 177 gates in ``dlf_top`` (run r43).

Loads are bounded by an estimate: the Liberty capacitance of the sinks
and the wire of a minimum spanning tree over the driver and the sinks,
at 0.120 fF/um on leaf nets and 0.177 fF/um on a gate's short nets (both
as extracted at tt). A leaf cluster whose estimate passes 0.15 pF keeps
part of its registers, and its other parts get pairs of their own beside
its driver, on the same level net. A gated cluster is split where its
estimate passes 0.10 pF (a merge node's 0.15 pF), and a gate's group
where its estimate passes 0.040 pF, into which the gate rises in about
0.13 ns at tt.

The trees are balanced on the arrivals of global routes at the slow
corner. The latest register behind each cell of the lowest level, then
behind each leaf driver and gate, is brought within 0.40 ns of the latest
register of both clocks by delay cells (sky130_fd_sc_hd__clkdlybuf4s25_2,
some 0.5 ns) and clock buffers (sky130_fd_sc_hd__clkbuf_4, some 0.2 ns)
in front of it. No cell is delayed past the latest register, so the
insertion delay is that of the latest branch as built. ``cfg_clk`` takes
the same target, as the two are timed as one synchronous pair. Every net
from a clock port to the last cell before the registers is routed on met3
and met4. Hold is repaired in the scan shift mode as well as in the
functional mode, since the shift paths run from flop to flop with no
logic between them.

Insertion delay is the latest arrival at a register or macro clock pin at
the slow corner with the 5% late derate, and must stay within 3.5 ns, and
skew, the spread of the arrivals without the derates, within 0.6 ns. The
targets of section 7 hold both 5% inside those limits, and the clock-pin
slew 5% inside the sign-off's 150 ps. At the slow corner the trunk takes
some 1.1 ns from the input buffer to the taps and the trees behind the
taps about 1.8 ns. In release 1.6 (run r43) ``clk`` reaches its latest
register 3.317 ns after the port in ``dlf_top``, with 0.365 ns of skew on
the rising edge and 0.402 ns on the falling one, and the clock pins see
at most 130.2 ps of slew at tt_025C_1v80.

4.2 Resets
----------

Each reset enters ``dlf_reset_sync`` in its own domain, which
synchronizes assertion and release through two flip-flops. The logic of
the domain is reset synchronously from its output. An asynchronous clear
therefore never changes a register that another domain samples as part
of the synchronous pair. In test mode (``test_mode`` = 1) the
synchronizers are bypassed and the reset port acts directly. The reset
lengths and what each domain sees are given in the Interface, section 7.

4.3 Modes and test
------------------

The block has two modes. In the functional mode, ``func``, the clocks run
as above with ``scan_en`` and ``test_mode`` at 0. In the scan shift mode,
``shift``, ``scan_en`` and ``test_mode`` are 1 and every clock port runs
at 25 MHz. Every flip-flop is a scan flip-flop, in 16 chains kept within
one clock domain: fourteen on ``clk``, one on ``cfg_clk`` and one on
``tb_clk``. No chain ends on the first stage of a synchronizer. The scan
ports stand in the RTL with ``scan_out`` tied low until the chains are
stitched in the layout.

The clock gates are sky130_fd_sc_hd__sdlclkp cells behind
``dlf_clock_gate``, with their test enable on ``scan_en``. They gate the
leaf buffers, the merge nodes' entries, the run table, the filter window
and the register file.

5 Floorplan
===========

5.1 Outline
-----------

Utilization is the area of the standard cells at the floorplan, with
every flip-flop counted as its scan twin and without taps or repair
buffers, plus the macros, over the core area less the keep-out. The
outline followed from the synthesized netlist at 46% and an aspect ratio
of 1.5, and it was frozen with the RTL: the die is 3140.26 x 2097.12 um
(6.5855 mm\ :sup:`2`, against the die-area goal of 6.59 mm\ :sup:`2`).
The floorplan stage takes the die from its settings and reports the
utilization that each synthesis would give it, with the aspect. The
figures below come from the synthesis of the frozen RTL at ``FAN_IN`` =
16 (run r05).

The requirements' starting utilization of 46% is missed. The outline was
frozen at 46% and the netlist has grown since: this release's fills it
to 48.1% (section 9.1, run r43). The outline cannot grow for it, since
the die already takes 6.5855 of the 6.59 mm\ :sup:`2` that the die-area
goal allows.

=============================  ===================================
Quantity                       Value
=============================  ===================================
Standard cells, scan flops in  0.711 mm\ :sup:`2`
Eight macros                   2.276 mm\ :sup:`2`
Keep-out                       0.040 mm\ :sup:`2`
Core, (0.711 + 2.276) / 0.46   6.53 mm\ :sup:`2` with the keep-out
Core width x height            3128.9 x 2086.2 um
Die margin                     5.44 um on each side
=============================  ===================================

5.2 Regions
-----------

The banks stand in two rows of four macros, banks 0 and 1 in the south
row and banks 2 and 3 in the north row. Every read edge (port 1) faces
the central street and every write edge faces the die's margin. The north
row is flipped top to bottom, and within each bank the high-word macro is
mirrored left to right, so the read control pins of a bank's two macros
face one 40 um channel and the write control pins of neighbouring banks
share the 100 um channel between the banks. The write buses of those two
macros and the ``clk`` trunk also pass through that channel to the south
margin, and at 40 um it overflowed global routing (run r06). The macros' top edges lie 0.8 um
above a multiple of 6.9 um.

============  =========  ==================================================
Region        Height     Contents
============  =========  ==================================================
South margin  about 80   write ports of banks 0 and 1, south pins
South row     416.5      banks 0 and 1
Street        963.5      lanes in the west, read ports, leaves and tree in
                         the centre, filter, packetizer, register file and
                         time base in the east
North row     416.5      banks 2 and 3
North margin  about 210  write ports of banks 2 and 3, keep-out in the east
============  =========  ==================================================

The keep-out is a 200 um square at the core's north-east corner and
reaches to the die's edges. It holds no cell, wire, via, pin or power
shape. The engine pins stand on the west edge and the packet, register
and ``cfg_clk`` pins on the east edge, at the street's height. ``clk``
stands on met4 on the south edge in the channel between banks 0 and 1,
with the other south pins (``rst_n``, the time base and the test pins)
beside it. Global placement is kept out of every channel by a soft
blockage, which leaves the SRAM pins' own buffers free to stand there.
The placement density is held to 55% in every 100 um window
of the street.

5.3 Power grid
--------------

The grid has met1 rails on the rows, vertical met4 straps of 1.6 um every
32 met4 tracks (29.44 um) and horizontal met5 straps of 1.6 um every
27.2 um. The met4 straps stand halfway between reserved tracks. Over each
macro the met5 straps cross and join its vertical met4 ``vccd1`` and
``vssd1`` ring. The block's supply pins are its met5 straps. Static IR
drop must stay within 3% of the supply at the slow corner, with each
macro taken at 3 mW. Decap cells in the row gaps hold the grid during the
burst of current after each clock edge (section 5.7).

5.4 Manufacturability rules
---------------------------

The product line's rules are applied by script at build time.

================================  ================================================
Rule                              Implementation
================================  ================================================
Clock trunks on met3 and met4     The routing layer range of every net from a
                                  clock root to the last buffer before the leaves
                                  is set to met3 and met4 after the tree is built.
One site of padding on each side  Placement padding of one site on each side of
of scan flops and cells with      every master found by a query of its signal
five or more signal pins          pins, set before global placement and kept
                                  through every legalization.
Every fourth met4 track clear of  A met4 routing obstruction over the die's height
the macros free                   on each track whose wire and spacing clear every
                                  macro's columns and whose index from the die's
                                  first met4 track is a multiple of four. The
                                  router keeps the wire and its spacing on both
                                  sides free.
================================  ================================================

A met4 track that crosses a macro is blocked there by the macro's own met4,
so only the tracks clear of the macro columns can carry the SoC's wires
across the block. These lie in the west and east margins and in the
channels between the macro columns, 110 of them at this outline. The plan
first reserved every fourth track outside the macro footprints, including
the pieces over the street. That reading left 282 SRAM met4 pins on
reserved tracks, which the macro's own obstructions let no via reach from
the side, so the router needed stubs through the reserved tracks
(Design Review, finding R10).

A project script reads the routed database and reports the trunk wire
segments on met1 or met2, the listed instances without a free site on
either side (fill, tap and decap cells aside) and the block's shapes on
reserved tracks. All three counts must be zero.

5.5 SRAM input slew
-------------------

Every input of the SRAM macro loads its net with 6.89 fF, and the macro's
timing tables end at an input slew of 0.04 ns. Every input other than the
clocks is therefore held to a limit that one buffer at the macro's edge
meets at the slow corner. A write input (``addr0``, ``din0``, ``wmask0``,
``csb0`` or ``web0``) gets a buffer of its own at each macro. The read
inputs ``addr1`` and ``csb1`` of a bank's two macros face each other
across the 40 um channel, so one buffer there drives both pins.

The wire is taken at 0.25 fF/um, the most that the kit's maximum-RC
extraction rules give for minimum-width met3 or met4 between neighbours
at minimum spacing. Its resistance stays below 10 ohm at 50 um and is
neglected. The macro's view measures slew from 10% to 90% of the supply
and the cell library from 20% to 80%, so the slew at the macro's pin is
4/3 of the driving cell's own figure. The slews at the pin below were
computed with OpenSTA from the kit's Liberty at ss_100C_1v60, with a
0.15 ns slew at the buffer's input. A 0.6 ns input slew adds at most
0.011 ns.

=========================  ==============  ==============  ===============
Buffer                     One pin, 20 um  One pin, 50 um  Two pins, 50 um
=========================  ==============  ==============  ===============
sky130_fd_sc_hd__buf_2     0.149 ns        0.221 ns        0.289 ns
sky130_fd_sc_hd__buf_4     0.106 ns        0.145 ns        0.182 ns
sky130_fd_sc_hd__buf_8     0.075 ns        0.098 ns        0.119 ns
sky130_fd_sc_hd__clkbuf_4  0.119 ns        0.161 ns        0.200 ns
=========================  ==============  ==============  ===============

The limit is 0.2 ns on every SRAM input except ``clk0`` and ``clk1``. The
layout repairs each net to 20% under its limit, and that target of
0.16 ns is met by a buf_4 up to 60 um from a write pin and by a buf_8 up
to about 100 um from a pair of read pins. The timer accepts no slew limit
on a single pin from the constraints, so the flow's copy of the macro's
view carries the limit. It replaces the view's 0.04 ns on the address and
mask inputs and adds 0.2 ns to the data, select and write enable inputs.
The clock inputs are set by the clock tree, which is built to 0.22 ns at
the slow corner on the cell library's thresholds. That reads up to
0.29 ns at the macro's pin.

The limit still lies five times above the tables' last index of 0.04 ns,
against almost nineteen times for the design-wide 0.75 ns, and the clock
inputs can lie up to 7.3 times above it. The setup and hold tables hold
one value over their whole range (0.103 ns and -0.056 ns), so the timer
carries it past the index and the checks at the SRAM inputs do not follow
the slew. The SRAM view is typical-only, so the pin capacitance, the
slews at the pin and these checks are estimates.

5.6 Spare cells
---------------

From release 1.1 the block carries spare cells, so that a later change of
its logic can be made in the metal layers alone, with the placement and
every base layer kept. Release 1.2 (section 8) is such a change: a new
reset value of ``PKT_TIMEOUT`` (512 in place of 1024, so bits 9 and 10 of
its synchronous reset value change) and a new version in the ``ID``
register (0x444C4602), which moves a constant of the register file's read
multiplexer from bit 0 to bit 1. It took eight gates of the register
file's cluster. A new register would take a spare flop.

The spares are sized at about 1% of the block's logic. The routed netlist
of run r08 holds 89,011 logic cells, that is its 89,088 standard cells
without taps and fill, less 77 antenna diodes (it has no decap cells).
The mix below gives the cells of a cluster whose area holds the mean
number of standard cells, and the count of each in run r13, the release
run of release 1.1. Its 888 spares are 1.0% of those logic cells, and
they come with 238 tie cells. Release 1.3's placement holds 862 spares,
150 of them flops, with 226 tie cells in the same 49 clusters (run r22),
and release 1.4's 882, 155 of them flops, with 236 tie cells (run r27).

==========  =========================  ============  ============
Function    Master                     Mean cluster  Run r13
==========  =========================  ============  ============
Inverter    sky130_fd_sc_hd__inv_2     2             111
NAND2       sky130_fd_sc_hd__nand2_2   2             111
NOR2        sky130_fd_sc_hd__nor2_2    2             111
AND2        sky130_fd_sc_hd__and2_2    2             111
OR2         sky130_fd_sc_hd__or2_2     2             111
XOR2        sky130_fd_sc_hd__xor2_2    1             59
MUX2        sky130_fd_sc_hd__mux2_2    1             59
Buffer      sky130_fd_sc_hd__buf_8     1             59
Scan flop   sky130_fd_sc_hd__sdfxtp_1  2             104
Reset flop  sky130_fd_sc_hd__sdfrtp_1  1             52
Tie         sky130_fd_sc_hd__conb_1    1 per 4       238
==========  =========================  ============  ============

The gates have a drive of 2, so a spare can drive the longer wire of a
change, and the buffer is strong enough to repeat a long net. The flops
are the two kinds that the design uses: sdfxtp, which holds almost every
register, and sdfrtp, which the reset synchronizers use.

The clusters stand on a grid of 12 columns and 4 rows over the street,
between the macro columns' outer edges (x 113.6 to 3026.0 um) and the
halos of the two macro rows (y 508.5 to 1464.0 um), one at the centre of
each 242.7 x 238.9 um cell. No point lies in a macro, a halo or a
channel, and no cell of the street is further than about 170 um from a
cluster. A 49th cluster stands at the mean position of the register
file's ``cfg_clk`` registers (x 2871, y 1017 um in run r13). After global
placement every standard cell counts for its nearest cluster point, and
each cluster takes the mix scaled by its count over the mean count, the
factor limited to 0.5 to 2, with at least one cell of each function. The
register file's cluster takes the factor 2 (four of each gate, two
multiplexers, two buffers, four scan flops and two reset flops), which
left several of each gate for the two changes above.

Every input of a spare is tied through a tie cell of its own cluster, one
for every four spares and placed among them, at its inactive level: a
reset flop's ``RESET_B`` high and every other input low (data, select,
scan data and scan enable). Outputs are left open. A spare gate then
rests at a fixed level and draws only leakage, and a spare flop holds 0.
The gates and tie cells are set dont_touch, so that no repair removes or
resizes them. A change that uses a spare takes its inputs off the tie
nets and clears its dont_touch.

The spare flops take their clock from the tree of the clock whose
registers are nearest. Each register counts for its nearest cluster
point, and the cluster takes the clock of most of them, which is ``clk``
in every grid cluster with flops in run r13. The register file's cluster
takes ``cfg_clk``, the clock of the configuration and read registers that
such changes touch, since the file's counters on ``clk`` outnumber them
there.
The flops are joined to the clock port's net before the tree is built,
so the clock tree stage takes them into its leaf clusters and balances
them with the rest. Those leaves are ungated: a spare flop's clock runs
from the port through the trunk, the tap's levels and a leaf pair, and
never through a clock gate, whose enable would stop it. The layout check
traces each spare flop's clock pin back to the port and fails where a
clock gate stands on the way (Design Review, finding F4).
A change that uses a spare flop then needs no new clock wire, and leaves
the tree's cells, sinks and balance as they are. A tied clock would
instead need a wire from a leaf of the balanced tree and would add a
sink to it. The cost is the load of the 156 spare flops, 0.30 pF of clock
pins (1.1% of the sinks), and their clock power, about 0.5 mW at
ss_100C_1v60 (0.44 mW internal and 0.06 mW on the pins, measured on the
first spare build of run r09, about 0.4% of the block's 116.3 mW). The
flops stay free of dont_touch, because the tree builder stops on a sink
that it may not touch. A flop whose output is open lies
on no timing path, so no repair has a reason to change it, and the
layout check confirms that none did.

A cluster holds flops only where its area holds at least 32 registers of
its clock, one leaf cluster of the tree. Five clusters in empty parts of
the street hold gates and ties alone. With flops in every cluster and the
tree builder's tree of release 1.0, those in empty areas became isolated
sinks that needed branches of their own, and the insertion delay of the
routed block at ss_100C_1v60 rose to 4.133 ns (run r09).

The spare flops are scan cells that stay off the chains. The chains are
stitched in the scan stage, before the spares exist, and no later stage
stitches. Their scan enable and scan data are tied low, and the layout
check tells them from chain flops by their names.

The spares are made after global placement, by instance names that begin
with ``spare_``, the cluster's name and the function
(``spare_c11r1_nand2_0``, ``spare_regs_flop_2``). Each cluster is set in
rows 30 um wide around its point, one site between cells, and the
stage's detailed placement legalizes them with the padding of section 5.4
in force, since the padding rule holds for spare flops and tie cells too.
The stage lists every cluster and spare in build/flow/layout/6_place.spares.
The layout check requires each listed spare in the placed and in the
routed layout with its master, every input on a tie of its cluster at
its level, each flop on its cluster's clock and every output open. The
clusters and their contents are listed in the Detection List Framer
Integration Notes.

The routed block of run r13 is compared with that of run r08 below. The
slacks are the flow's own, over the slow and fast corners on its
extraction with the maximum RC, and the clock figures are those of the
project's clock check at ss_100C_1v60.

=================================  ===========  ===========
Figure                             Run r08      Run r13
=================================  ===========  ===========
Instances, fill and taps included  604,136      470,680
Standard-cell area (um2)           885,627      883,037
Utilization, routed                48.7%        48.7%
Worst setup slack (func)           +0.611 ns    +1.416 ns
Worst hold slack (func)            +0.151 ns    +0.141 ns
``clk`` insertion delay, rise      3.390 ns     3.325 ns
``clk`` skew, rise                 0.556 ns     0.400 ns
``cfg_clk`` insertion delay, fall  3.289 ns     3.159 ns
=================================  ===========  ===========

Run r13 has fewer instances than run r08, as its decap cells (section
5.7) fill the row gaps with larger cells than the fill cells did. Its
cell area counts no fill, tap or decap cell.

5.7 Power and decoupling
------------------------

Release 1.6 draws 142.78 mW on the workload in ``dlf_top`` and 140.31 mW
in the derivative, 27.13 and 24.64 mW of it in the clock network
(run r43), against the goals of 148.75 and 27.5 mW. The netlist before
the relay register and the 20-bit ranking drew 140.35 and 137.60 mW,
26.64 and 23.80 mW in the clock network (run r36). Run r34, before the
forecasting read ports, drew 136.01 and 137.32 mW, 23.80 and 24.35 mW in
the clock network; ``dlf_top``'s tree needs 425 delay cells to balance
(510 in run r36) where r34's needed 173, its forecast ranking adds 240
registers clocked every cycle. The final netlist adds 228 flip-flops (the
relay register, the leaves' return slots and the Doppler bits of their
keys). Its first build drew 152.89 and
30.16 mW (run r32), 5.9 mW more than four-entry leaves (run r31). The
merge nodes' clock gates (section 2.5) took 16.9 mW off ``dlf_top``, 9.6
mW of it in the registers' own clock power and 6.4 mW in the clock
network, whose balance needs 173 delay cells where it needed 568. The
figures below are release 1.4's.

On the testbench's sustained workload the block draws 148.1 mW in the
functional mode at ss_100C_1v60 and 100 MHz (release 1.4, run r27,
sign-off power check), with the SRAMs taken at their Liberty figures plus
3.75 mW each. At 80 MHz, with 3 mW for each SRAM, release 1.3 drew
118.9 mW (run r22), release 1.2 124.5 mW (run r17) and release 1.0
116.3 mW (run r08). Release 1.4 draws release 1.3's energy a cycle
within 0.4%. The clock network, every cell whose output carries a
clock, drew 27.87 mW in release 1.2 and 21.90 mW in release 1.3, and
draws 27.07 mW in release 1.4, 21.66 mW at 80 MHz's rate.

Release 1.2's clock power was broken down by part before any change
(run r18), and releases 1.3 and 1.4 the same way (``make clock-power``,
which fails where the parts miss the check's clock power by 1%). The
parts are given below by the names that the clock tree stage gives their
cells, release 1.4's at 100 MHz. Its trees behind the taps hold the
buffers of the leaves in the macro rows (section 4.1), and its balance
needed 247 delay cells where release 1.3's needed 420.

=================================  =================  =================  =================
Part                               Release 1.2 (r18)  Release 1.3 (r22)  Release 1.4 (r27)
                                   cells, mW          cells, mW          cells, mW
=================================  =================  =================  =================
Port buffers and core clock trunk  11, 0.478          11, 0.557          11, 0.694
Trees behind the taps              282, 9.082         162, 4.805         174, 6.798
Leaf inverter pairs                786, 12.509        794, 12.131        802, 15.086
Clock gates and copies             1,408, 3.679       721, 2.417         696, 2.961
Gated leaf inverter pairs          none               922, 0.218         878, 0.263
Balancing delay cells and buffers  451, 2.053         420, 1.671         247, 1.201
Test clock tree                    8, 0.072           11, 0.099          8, 0.071
Other clock cells                  none               1, 0.001           none
Clock network                      2,946, 27.874      3,042, 21.899      2,816, 27.073
=================================  =================  =================  =================

Of release 1.3's 21.899 mW, 6.830 mW is the cells' internal power, 15.029
mW the switching of their nets and 0.041 mW leakage (27.874 mW was
10.870, 16.960 and 0.044 in release 1.2). The gated leaves' pairs hold
51.5 pF of switched capacitance and draw 0.22 mW, since their gates are on
in 0.05 to 1.3% of the cycles. The one other cell is a buffer with no
output, which the router's antenna repair left as a load on a leaf net.

The switching of each net is shared between its wire and its load pins
in proportion to their capacitance:

=====================  ===================  ===================
Load                   Release 1.2 (r18)    Release 1.3 (r22)
                       mW, pF               mW, pF
=====================  ===================  ===================
Clock wires            7.062, 51.37         6.563, 59.47
Clock cell inputs      6.509, 31.98         5.079, 53.38
Register clock pins    3.305, 24.70         3.305, 24.70
Spare flop clock pins  0.061, 0.30          0.059, 0.29
Macro clock pins       0.023, 0.11          0.023, 0.11
=====================  ===================  ===================

The registers' own internal power that the clock alone causes is counted
as sequential power: 23.37 mW of release 1.3's 24.82 mW (23.40 of 24.82
mW in release 1.2), 20.72 mW of it in the 8,594 registers on ungated
leaves. The 150 spare flops draw 0.39 mW of it and 0.06 mW on their pins.

The baseline located the changes of release 1.3 (section 4.1). The 1,278
copies of the clock gates, each clocked in every cycle, and the levels
that fed them cost 3.7 and 9.1 mW, though the leaf buffers' gates, which
had 1,131 of the copies, are on in 1.3% of the cycles. Gated leaves
behind fewer copies took their place. Balancing cells cost 2.1 mW; a
looser balance took a share of them. The leaf pairs (12.5 mW) drive the
8,594 ungated registers, of which 5,004 change in fewer than one cycle of
100, 2,422 of them in the merge nodes' entry buffers (6.8 mW). Clock
gates on those entries in the RTL put the latest register past 3.5 ns on
every tree of run r19; release 1.6 gates them, one gate a node (section
2.5), on the gated leaves of section 4.1.

The layout stages estimate the clock network's power with the clocks'
activity from the constraints and each gate's enable duty from
flow/clock_enables.tcl, a table generated from the workload's activity
by gate name in the RTL, so that it holds for a new tree. On release
1.2's routed block the estimate read 27.53 mW on placed wires and
30.09 mW on global routes at maximum RC, against the sign-off's
27.87 mW (run r18). On release 1.3 the stages read 22.31 mW on placed wires
at the tree stage and 23.75 mW on global routes at maximum RC, against the
sign-off's 21.90 mW (run r22), and on release 1.4 27.50 and 29.36 mW
against 27.07 mW (run r27).

The block's burst of current after each rising edge of ``clk`` must come
from capacitance on the die, as the supply behind the block's pins is
taken to deliver the cycle's average current and not its peak. At
1.60 V and 100 MHz the 147.69 mW of release 1.4's first build (run r25)
is 923 pC a cycle, about what release 1.3's 118.9 mW was at 80 MHz. Decap
cells in the row gaps hold most of the burst, and the load of the cells
at rest adds some.

The burst is taken as the first 2.5 ns after the edge reaches the
registers, in which the registers switch and the SRAMs start their
access, a quarter of the cycle at 100 MHz (a fifth at 80 MHz). It holds
three quarters of the clock network's charge, since the tree's last nets
rise with the clock and draw their charge on the rising edge, and half of
every other part's. The supply delivers a quarter of the cycle's charge
in that time. The charge above the average is given below by part, from
the power of run r25.

===================  ==========  ==============  =========  ============
Part                 Power (mW)  Charge a cycle  Share in   Charge above
                                 (pC)            the burst  average (pC)
===================  ==========  ==============  =========  ============
Clock network        26.53       165.8           0.75       82.9
Sequential cells     30.99       193.7           0.50       48.4
Combinational logic  15.76       98.5            0.50       24.6
SRAM macros          74.41       465.1           0.50       116.3
Total                147.69      923.1                      272.2
===================  ==========  ==============  =========  ============

The signal nets outside the clock network load their drivers with
1,726 pF (run r25, maximum RC, as reported by the final stage). The
switching power of 31.7 mW charges only 124 pF of it in a cycle, clock
nets included. A net at rest holds the part of its load that faces the
opposite rail between the supplies, through its driver. Half of the load
at rest is counted, 0.86 nF. The SRAM view states no supply capacitance,
so the macros are given none. For a droop of 3% (48 mV) the need is
listed below.

================================  =====================================
Quantity                          Value
================================  =====================================
Logic, 156.0 pC over 48 mV        3.25 nF
Logic, load of the cells at rest  0.86 nF
Logic, decap                      2.39 nF, 2.66 fF per um2 of cell area
SRAM macros, 116.3 pC over 48 mV  2.42 nF
Decap need of the block           4.81 nF
================================  =====================================

At 80 MHz release 1.3's 118.9 mW gave 5.92 nF, since the supply then
delivered a fifth of the charge in the burst. The final stage fails where
the decap placed is below the need, and the flow carries the 4.81 nF
above. The logic's need is shared out by standard-cell area, so each
100 um window of the street needs 2.66 fF for each um2 of its cells,
14.6 pF at the placement's density limit of 0.55. The SRAMs' need counts
towards the block's total only.

In the kit's Liberty at 100 C, the middle of the delay tables of inv_2,
nand2_1, buf_4 and dfxtp_1 is 31 to 68% slower at 1.40 V than at 1.60 V,
48% on average, which is 3.8% of delay for each 1% of supply. A droop
over the whole burst therefore costs a path at most 3.8 times the droop
in percent of 2.5 ns. At 80 MHz the 3% that the need allows cost 0.29 ns,
an eighth of release 1.3's setup slack of +2.476 ns. At 100 MHz the
slack is far smaller, so the droop is derived for the decap actually
placed, and the release's setup slack must cover its cost (section 7).
The release's own figures are listed below. Its slack covers the
droop's cost 3.9 times over, and a droop of the full 3% (0.29 ns) would
be covered too.

=======================================  =====================
Quantity                                 Release 1.4 (run r27)
=======================================  =====================
Power on the workload, charge a cycle    148.11 mW, 925.7 pC
Charge above the average in the burst    273.7 pC
Decap placed, load of the cells at rest  9.97 nF, 0.86 nF
Droop over the burst                     25.3 mV, 1.58%
Cost to a path, 3.8 x 1.58% of 2.5 ns    0.150 ns
Worst setup slack at ss (``signoff``)    +0.582 ns
=======================================  =====================

The decap cells of the kit were measured with ngspice on the kit's own
netlist and device models (tt corner, 25 C, 1.60 V across the cell, supply
current at 1 MHz). The deck is flow/decap_cap.spice, run by ``make
decap-cap``. The leakage is that of the kit's Liberty at ss_100C_1v60.
Each cell is a pair of transistors with the gate on one supply and source
and drain on the other. Their channel grows with the cell's width while
the ends stay the same, so the wider cells hold more per um2.

=========================  =====  ==========  ==========  ==========  ============
Cell                       Sites  Area (um2)  fF          fF per um2  Leakage (pW)
=========================  =====  ==========  ==========  ==========  ============
sky130_fd_sc_hd__decap_3   3      3.75        6.70        1.78        3.0
sky130_fd_sc_hd__decap_4   4      5.00        11.65       2.33        3.1
sky130_fd_sc_hd__decap_6   6      7.51        21.49       2.86        3.3
sky130_fd_sc_hd__decap_8   8      10.01       31.37       3.13        3.4
sky130_fd_sc_hd__decap_12  12     15.01       51.13       3.41        3.8
=========================  =====  ==========  ==========  ==========  ============

The routing stage fills the row gaps with decap cells before detailed
routing, because decap cells added to routed wires can break the spacing
from their li1 to the wires. The gaps within 10 um of a buffer, gate or
delay cell of the clock tree go first, then those in street windows of
density 0.50 or more, then every other gap of three sites or more. Each
gap gets the set of cells that gives it the most capacitance, and plain
fill takes what is left in the final stage. A decap may stand on a
padding site of a scan flop or a cell with five or more signal pins, as
the manufacturability rule allows, but not beside the tie cell. That
padding avoids the nitride poly cut spacing (npc.2) that some cells break
beside the tie cell, and a decap's nitride poly cut reaches the cell edge
as theirs does. The timing repair and the antenna repair of the ECO stage
need sites beside their pins for buffers, larger cells and diodes. The
ECO stage therefore takes every decap out before each repair and fills
the gaps again once the cells are legal, before its detailed routing. The
routing stage does the same around its own antenna repair.

The decap placed in run r27, release 1.4's release run, is given below,
with that of run r22 (release 1.3, whose layout run r23 rebuilt byte for
byte) beside it.

===================================  ================================  ================================
Quantity                             Run r27                           Run r22
===================================  ================================  ================================
Decap cells                          270,766 (145,372 decap_12,        270,438 (145,436 decap_12,
                                     55,107 decap_8, 18,810 decap_6,   54,992 decap_8, 18,433 decap_6,
                                     12,512 decap_4, 38,965 decap_3),  12,420 decap_4, 39,157 decap_3),
                                     3.08 mm2                          3.08 mm2
Capacitance                          9.97 nF against the need of       9.96 nF against the need of
                                     4.81 nF at 100 MHz                5.92 nF at 80 MHz
Within 10 um of the clock tree       1.34 nF                           1.26 nF
Street windows of density 0.50 or    64 windows, the least 10.3 pF     56 windows, the least 9.7 pF
more                                 against its share of 15.5 pF      against its share of 19.1 pF
                                     (66%), 89% with its eight         (51%), 71% with its eight
                                     neighbours                        neighbours
Leakage of the decap cells           0.95 uW at ss_100C_1v60           0.95 uW at ss_100C_1v60
Power on the workload, ss_100C_1v60  148.1 mW at 100 MHz               118.9 mW at 80 MHz
Router markers, wiring faults        0 and 0 in every stage            0 and 0 in every stage
Trunks, padding, reserved tracks     0, 0 and 0 (rule check)           0, 0 and 0 (rule check)
Placement, grid, routing, DRC, LVS   passed (``signoff``)              passed (``signoff``)
===================================  ================================  ================================

The clock tree of release 1.3 has fewer cells than release 1.1's, so
fewer gaps lie within 10 um of it.

A trial build of commit 86c9267 with run r08's clock tree placed 9.97 nF
and gave 116.25 mW against run r08's 116.27 mW, which shows the decap's
own share of the power.

The densest windows hold 66% or more of their share in run r27, whose
shares follow the lower need of 100 MHz (51% in run r22, 55% in run r13,
57 to 87% in the trial build), as their gaps are few and narrow.
Neighbouring windows are joined by three
to four straps of each supply on met5 (east and west) or met4 (north and
south), 0.5 to 0.9 ohm a supply by the kit's sheet resistance, so 10 pF
moves between them with a time constant of 10 to 20 ps, far inside the
2.5 ns burst. The block's total, at 207% of its need in run r27 (168%
in run r22), covers the shortfall. More capacitance inside these windows needs a lower placement
density in the street. The derivation rests on the SRAMs' typical power
view and on the assumed shares of the burst, since no power over time
was computed, so the need is an estimate.

The flow's own extraction at the final stage counts the decaps' li1
under the wires. In the trial build it gave a worst setup slack of
+0.538 ns against +0.611 ns for the layout of run r08, where the sign-off
timing gave the same slack for both.

6 Merge fan-in
==============

``FAN_IN`` is the value from 16 to 32 whose placed instance count comes
nearest the planned 36,000. The counts of the first full-size synthesis
at ss_100C_1v60, with leaves of four entries, are listed below.

======  =================  =========  ============================
FAN_IN  Synthesized cells  Registers  Placed instances, taps aside
======  =================  =========  ============================
16      65,637             14,413     about 84,000
32      about 110,600      24,400     not placed
======  =================  =========  ============================

Every value in the range lies above the plan, so ``FAN_IN`` is 16. The
registers are mostly data: a leaf holds four 64-bit entries and a node two
per input, and together they take about 9,000 flip-flops at 16. The
planned 36,000 instances is therefore low by a factor of about 2.3. The
specification's cell limit of 72,000 holds for the synthesized netlist,
and the outline at 46% absorbs the difference.

The synthesized netlist of release 1.6 in run r43 is divided by unit in
the table below. The table was generated by flow/unit_sizes.tcl from that
netlist (build/flow/synth/dlf_top.v of a build of the release's sources),
with the area of each cell from the kit's Liberty at ss_100C_1v60. It has
10,396 cells more than release 1.5's netlist (65,668 cells), most of them
in the forecast ranking, in the leaves' two more entries and 20-bit keys,
and in the relay register at the top. The
0.2 ns input slew limit of the
flow's SRAM view (section 5.5) is met by repair in the layout, and the
clock gates are copied when the clock tree is built, so neither changes
synthesis. Registers and macros carry
their unit in their instance names (``gen_bank[1].u_read``, ``gen_leaf[12]``,
``u_merge_ctrl``). Synthesis leaves combinational cells unnamed, so each
is counted with the unit that takes most of its loads, and the logic in
front of an SRAM pin with the port that drives the pin. The rest is the
reset synchronizers and the glue at the top. The last row counts the
spare cells of section 5.6 with their tie cells, which the layout adds,
in the routed netlist of run r43 (build/flow/layout/11_final.v), and its
share is of the synthesized standard-cell area.

.. include:: unit_sizes.rst

The sixteen leaves and fifteen merge nodes hold 39,612 of the 76,064
cells, 11,382 of the 17,205 registers and 57% of the cell area. A leaf
stores six 64-bit entries and a node two for each input, which gives 447
registers to a leaf and 282 to a node. The tree alone therefore comes
near the planned 36,000 instances, and the filter's 16-entry window with
its comparators adds another 12% of the cell area.

7 Sign-off targets
==================

The block signs off at ss_100C_1v60 (setup and hold) and ff_n40C_1v95
(hold) with 5% OCV, in both modes, with the product line's
manufacturability rules in force. The limits are those of the
specification's sign-off limits file, and the block is single-level, so
flat timing across a hierarchy does not apply. From release 1.4 the
limits set ``clk`` at 10 ns and ``cfg_clk`` at 20 ns, with the SoC's port
delays unchanged in ns and each SRAM taken at 3.75 mW for the power and
IR-drop checks (3 mW at 80 MHz, scaled with the read rate).

The release's own sign-off configuration adds goals on the testbench's
workload at ss_100C_1v60 in the functional mode. They are release 1.3's
goals at the same energy a cycle, and the workload keeps release 1.3's
15,048.5 cycles. Each clock target is 5% inside the limit that it guards,
so that a new placement keeps the limit, and the check named beside it
fails the release above the target. The clock targets are judged on each
block's release placement and on three others drawn with the placer's
seed (``PLACE_SEED`` 2 to 4), each routed from the release's sources.

=================================  ==========================  =============================
Target                             Value                       Judged by
=================================  ==========================  =============================
Clock network power                at most 27.5 mW             ``signoff`` goals
Block power                        at most 148.75 mW           ``signoff`` goals
Workload window                    at least 150,485.0 ns       ``signoff`` goals
``clk``, ``cfg_clk`` insertion     at most 3.325 ns at ss,     ``make check-clocks``, four
                                   late derate                 placements
``tb_clk`` insertion               at most 3.5 ns              ``make check-clocks``, four
                                                               placements
Skew, each edge of each clock      at most 0.57 ns             ``make check-clocks``, four
                                                               placements
Clock-pin slew at tt_025C_1v80     at most 142.5 ps            ``signoff`` clocks, its bar
                                                               set to 142.5 ps, four
                                                               placements
Setup slack at ss                  at least the droop's cost   ``signoff`` slack, section 5.7
                                   (0.150 ns)
Leaf pairs                         each on its sinks' side     ``make check-leaves``
=================================  ==========================  =============================

Both blocks place their registers first at the places of run r40's
layouts, held through the scan stage's global placement and free from
the placement stage on (flow/places/); without them, global placement
of the final netlist stopped both blocks in global routing (run r41).
The seed placements hold them in the same way. On the release's
placements (run r43) both blocks meet every target of the table,
``dlf_top``'s ``clk`` insertion with 8 ps to spare (3.317 ns). On the
seed placements of run r43 all six routed with no marker, and these
clock targets are missed:

* ``dlf_top``, seeds 2, 3 and 4: ``clk`` insertion 3.443, 3.349 and
  3.422 ns (rising edge) at ss, against 3.325 ns.
* ``dlf_top``, seed 4: ``cfg_clk`` insertion 3.349 ns (falling edge),
  against 3.325 ns.

The derivative's three seeds meet every clock target, and ``dlf_top``'s
seeds meet every one but those insertions, seed 4 its slew bar with
142.4 ps. Every figure above is within its limit of 3.5 ns, 0.6 ns or
150 ps.

7.1 Timing budgets
------------------

Each path inside the block has the period of its clocks less the SoC's
delay at the port, where it has a port, and less the 375 ps setup
uncertainty. A port delay counts from the mean clock arrival at the
block's registers, so the tree's latency does not take from it. The
budgets at 100 MHz and the path groups that use them are listed below,
with each group's worst setup slack on the release's layout at
ss_100C_1v60 (``make path-groups`` with the sign-off's parasitics, run
r27).

=================================  ==================================  ===========  ==============
Path group                         Budget                              Budget (ns)  Slack (ns)
=================================  ==================================  ===========  ==============
Register to register, ``clk``      10 - 0.375                          9.625        +0.649
Merge node compare-and-pop loop    10 - 0.375                          9.625        +0.636
SRAM inputs                        10 - 0.375 - SRAM setup             9.625        +0.641
SRAM read data to its register     5 (falling edge) - 0.375 - SRAM     4.625        +0.969
                                   clock to output
Clock gate enables                 10 - 0.375 - gate setup             9.625        +0.582
Engine stream inputs, ready        10 - 5.0 - 0.375                    4.625        +0.689, +1.231
Packet stream outputs, ready       10 - 6.25 - 0.375                   3.375        +1.299, +0.947
``cfg_clk`` to ``clk``, and back   10 - 0.375 (nearest edges)          9.625        +1.027, +3.932
Register file ports and ``irq``    20 - 11 - 0.375                     8.625        +3.789
Inside ``cfg_clk``                 20 - 0.375                          19.625       +17.719
Frame sync input (``tb_clk``)      40 - 18 - 0.375                     21.625       +19.980
``tb_clk`` to ``clk``, resets      one ``clk`` period, clock latency   10.0         +8.523, +8.561
                                   left out
Scan ports in the functional mode  a quarter of the port's clock       7.125        +3.729
                                   period each side (10 - 2.5 - 0.375
                                   on ``clk``)
=================================  ==================================  ===========  ==============

The engine inputs and the packet ports lost 2.5 ns of budget from 80 MHz,
as the SoC keeps its delays, and the register file 5 ns. The SRAM read
data lost 1.25 ns, since it has half a cycle. At 12.5 ns the worst group
was the SRAM inputs, and release 1.3's layout timed at 10 ns missed there
by 24 ps (run r24). The release's worst group is the clock gate enables,
the leaf buffers' gates fed from the merge control's forward address
through 26 cells, with the merge nodes, the SRAM inputs and the register
to register paths within 0.07 ns of it.

8 Release 1.2 engineering change
================================

Release 1.2 changes two constants of the register file in the metal and
via layers alone, on release 1.1's base layers and with its spare cells.
The figures of this section are those of run r17, the release run.

8.1 Change
----------

The change is requested after the base layers of release 1.1 were taped
out. Nothing else in the function changes.

==============================  ============  ============
Item                            Release 1.1   Release 1.2
==============================  ============  ============
``ID`` read value               0x444C4601    0x444C4602
``PKT_TIMEOUT`` reset value     1024          512
==============================  ============  ============

The ID is a constant of the register file's read multiplexer alone, and
``PKT_TIMEOUT`` feeds the packetizer's idle compare, so neither reaches a
packet header, trailer or status word (section 2.10). At the release's
commit (4ad20d3) the RTL, the model and the test cases of release 1.2
are release 1.1's with the change in eco/release_1v2.patch, which make
applies to a copy of the tree. Release 1.1's sources stay as they are
there, so that make rebuilds its routed database byte for byte, and that
database is the start of the patch. Later commits carry the change in
the tree's own sources and no longer hold the patch.

8.2 Logic difference
--------------------

The release's RTL is synthesized with release 1.1's script and settings.
Its timing-driven mapping moves with the new constants throughout the
netlist, so the difference is not taken from the two netlists' structure
but from the next state of each register. The script eco/logic_diff.py
compares the 14,393 registers of release 1.1's routed netlist and the new
netlist over 4,096 random patterns, and proves each of the 384 registers
of the register file with an SMT solver, its next state as a function of
every register and input. Four registers differ, and 380 are proved
unchanged:

==================================  =========================================
Register                            Next state differs when
==================================  =========================================
``pkt_timeout[9]``                  the register file reset is asserted
                                    (reset value 1 in place of 0)
``pkt_timeout[10]``                 the register file reset is asserted
                                    (reset value 0 in place of 1)
``s_axil_rdata[0]``                 a read of ``ID`` is accepted (0 in place
                                    of 1)
``s_axil_rdata[1]``                 a read of ``ID`` is accepted (1 in place
                                    of 0)
==================================  =========================================

The script then searches each changed register's cone, ten gate levels
deep, for an input pin whose net n can be replaced at that pin by
n | T or n & ~T, with T a conjunction of up to four existing nets. Each
candidate must be proved, for every register state and not only those
that reset reaches, to give the new next state of every register that it
reaches. A net that the patch routes to the spares must keep its driver's
transition within the 0.75 ns limit at ss_100C_1v60 by the Liberty
tables and an estimate of its wire, and must already be routed within
the patch's layers. The cheapest proved candidate by wire is taken for
each register. At the end the patched netlist is proved equal to the new
one at all 384 registers of the register file, and its 14,393 registers
agree over the patterns.

8.3 Patch
---------

Each patch is placed at a pin beside the spare cluster, where the
register file's read multiplexer and configuration logic stand. The
nets are those of release 1.1's routed netlist.

=================  ==========================  ===============================================
Register           Pin and net                 Replaced by
=================  ==========================  ===============================================
pkt_timeout[9]     its D pin, ``_022436_``     ``_022436_ | ~_004980_``, where ``_004980_`` is
                   (a32o_1 ``_072745_``)       the register file's synchronized reset
pkt_timeout[10]    ``_072746_/B1``,            ``net9576 & ~_016869_``
                   ``net9576``
s_axil_rdata[0]    ``_075848_/B1``,            ``net26450 & ~net26281``
                   ``net26450``
s_axil_rdata[1]    ``rebuffer26504/A``,        ``_025661_ & ~(_006829_ & _015849_)``
                   ``_025661_``
=================  ==========================  ===============================================

The patch takes eight spares of the register file's own cluster
(``spare_regs``). No other cluster is nearer the changed logic: the read
data registers stand at x 3101 to 3117 um, 235 um from it, and the next
clusters are 230 um or more from them.

=====================  ========  ==================  ===================================
Spare                  Master    Position (um)       Connections
=====================  ========  ==================  ===================================
spare_regs_inverter_0  inv_2     2855.22, 1017.28    A ``_016869_``, Y ``eco_patch_1``
spare_regs_and2_0      and2_2    2864.88, 1020.00    A ``net9576``, B ``eco_patch_1``,
                                                     X ``eco_patch_2``
spare_regs_inverter_1  inv_2     2856.60, 1017.28    A ``_004980_``, Y ``eco_patch_3``
spare_regs_or2_3       or2_2     2853.84, 1011.84    A ``_022436_``, B ``eco_patch_3``,
                                                     X ``eco_patch_4``
spare_regs_inverter_2  inv_2     2857.98, 1017.28    A ``net26281``, Y ``eco_patch_5``
spare_regs_and2_1      and2_2    2867.64, 1020.00    A ``net26450``, B ``eco_patch_5``,
                                                     X ``eco_patch_6``
spare_regs_nand2_0     nand2_2   2867.64, 1017.28    A ``_006829_``, B ``_015849_``,
                                                     Y ``eco_patch_7``
spare_regs_and2_2      and2_2    2870.40, 1020.00    A ``_025661_``, B ``eco_patch_7``,
                                                     X ``eco_patch_8``
=====================  ========  ==================  ===================================

The four patched pins move to ``eco_patch_2``, ``eco_patch_4``,
``eco_patch_6`` and ``eco_patch_8``. The other 880 spares stay on their
ties, with their dont_touch.

8.4 Routing and masks
---------------------

The stage eco/patch_layout.tcl reads release 1.1's routed database and
makes the connections above. Every other routed net is then held as a
special net, its wiring copied shape by shape, because the router moves
neighbours of the nets that it routes, clock trunks among them. The 21
nets whose pins changed lose their wiring and are routed again on met1
to met3, with antennas mended by bridges to another layer. The held
nets then get their own wiring back. No cell is added, removed, moved or
resized, and fill and decap stay as they are.

The 21 nets are the eight ``eco_patch`` nets, the nine tapped or patched
nets (``_004980_``, ``_006829_``, ``_015849_``, ``_016869_``,
``_022436_``, ``_025661_``, ``net26281``, ``net26450``, ``net9576``) and
the four tie nets that lost a spare's input (``spare_regs_tie_0_lo``,
``_1_lo``, ``_3_lo`` and ``_4_lo``). Together they hold about 930 um of
wire.

The patch changes six masks: mcon, met1, via, met2, via2 and met3. The
layers below mcon, and via3, met4, via4 and met5, are unchanged, as the mask
change list shows on the two GDS files (``make mask-changes``). Kept to
met1 and met2, the search found no patch of the read data registers
whose nets were all routed there, since the address decode and the reset
nets run on met3. met4, which holds the clock trunks and the reserved
tracks, is not touched.

8.5 Timing of the changed paths
-------------------------------

The table gives the worst slack of the paths through the patch nets of
each register, in one session for each corner (``make eco-timing``).
Setup and hold at ss_100C_1v60 are taken on the maximum-RC extraction, and
at ff_n40C_1v95 on the minimum-RC one.

================  ===============  ==============  ===============  ==============
Register          Setup, ss (ns)   Hold, ss (ns)   Setup, ff (ns)   Hold, ff (ns)
================  ===============  ==============  ===============  ==============
pkt_timeout[9]    7.863            1.345           11.957           0.416
pkt_timeout[10]   8.628            1.881           12.077           0.555
s_axil_rdata[0]   6.745            1.982           11.577           0.537
s_axil_rdata[1]   5.924            2.066           10.482           0.614
================  ===============  ==============  ===============  ==============

These are the functional mode's figures. In scan shift every patch path
has 21.7 ns or more of setup and the same hold. The block's worst setup
and hold slack are those of release 1.1, since no path of the patch is
the worst. The line that each session prints counts the 17 patch nets and
their negative slacks, but its worst setup and hold cover the whole
block, from the flow's own timer. In the functional mode these are
1.416 ns of setup and 0.539 ns of hold at ss_100C_1v60, and 0.138 ns of
hold at ff_n40C_1v95, on paths that the patch does not touch.
``cfg_clk``'s insertion delay at ss rises from 3.159 to 3.168 ns, because
the patch's wires beside the register file couple to its tree.

9 Compact derivative
====================

Release 1.5 lays out release 1.4's netlist a second time, as the hard
macro ``dlf_top_compact`` for a second SoC whose slot is at most
2,950 um wide and 1,870 um high (5.5165 mm\ :sup:`2`, 16% less than
release 1.4's die). Its top module, RTL, function, ``ID`` (0x444C4602),
synthesized netlist, clocks, port budgets, pin edges, keep-out and
manufacturability rules are release 1.4's. What differs is set by the
derivative's own settings (flow/settings_compact.tcl) and pin plan
(flow/pin_plan.tcl), which the make variable ``BLOCK`` selects, and its
limits are the specification's second limits file, release 1.4's with
the slot as goals. Release 1.4's block stays the product for the first
SoC, and its routed layout is unchanged by this section. The trials
named below are those of run r28.

9.1 Outline
-----------

The die takes the whole slot. Utilization is counted as in section 5.1,
from the same synthesized netlist.

=============================  ==============================  ==============================
Quantity                       ``dlf_top``                     Derivative (``dlf_top_compact``)
=============================  ==============================  ==============================
Die                            3140.26 x 2097.12 um,           2950.00 x 1870.00 um,
                               6.5855 mm\ :sup:`2`             5.5165 mm\ :sup:`2`
Core, 5.44 um margin,          3128.9 x 2086.2 um              2938.9 x 1857.8 um
whole rows and sites
Standard cells, scan flops in  0.847 mm\ :sup:`2`              0.847 mm\ :sup:`2`
Eight macros                   2.276 mm\ :sup:`2`              2.276 mm\ :sup:`2`
Core less the keep-out         6.487 mm\ :sup:`2`              5.420 mm\ :sup:`2`
Utilization                    48.1%: missed, against 46%      57.6%: missed, against its
                                                               sizing of 55.2%
Aspect, width over height      1.497, target 1.5               1.578, target 1.578
=============================  ==============================  ==============================

The outlines were sized with release 1.4's netlist, and this release's
netlist gives the figures above on them (run r43). Both miss their
starting utilization: the netlist has grown by the clock gates of the
merge nodes, the leaves' six entries, the forecast ranking and the relay
register, and neither outline can grow, ``dlf_top``'s within the
die-area goal and the derivative's within the slot. The floorplan check
holds each placed block within 4.5% of these figures, 48.1% and 57.6%
(``dlf_top`` places at 50.1% against at most 50.26%, the derivative at
60.0% against 60.19%), and its aspect within 0.05, and the derivative
to the slot from its limits.

9.2 Macro rows, channels and row ends
-------------------------------------

The macros keep release 1.4's rows, order and orientations (section 5.2):
south row R0, MY, R0, MY and north row MX, R180, MX, R180, read edges
facing the street, each bank's read controls facing one read channel and
the write controls of banks 0 and 1 (2 and 3) facing the write channel.
Four macros of 683.1 um and release 1.4's channels of 40, 100 and 40 um
take 2,912.4 um, which leaves 26.5 um of the 2,938.9 um core, 13.3 um at
each end. The rows cannot give up width otherwise: rotated macros
(416.5 um wide, 683.1 um high) in two rows leave a street of some 200 um,
and a north row beside the keep-out, rather than under it, needs 200 um
of the width that the channels already lack. The north row therefore
stays under the keep-out with release 1.4's 210 um margin, and the south
margin stays at 80 um.

The end macros have their write controls (``csb0``, ``clk0``, ``web0``,
``addr0[2:8]``) on their outer edges, 40 to 185 um from the write edge.
Without cell rows at the row's end those pins lie 155 to 200 um of wire
from the nearest buffer in a margin or the street, where a buf_4 gives
0.28 to 0.34 ns at the pin against the 0.2 ns limit (section 5.5), and
``signoff`` would not flag ``addr0``, whose design limit is 0.75 ns. Every
SRAM input must have cell rows within the reach at which a buf_4 meets
the 0.16 ns repair target (60 um, section 5.5), so each row end keeps
28.3 um of core: 24.3 um of cell rows beside the end macro's 4 um halo,
over the rows' whole height, wider than the 14 um below which rows get
no taps. A buffer there stands within 30 um of wire of each write
control, where a buf_4 gives 0.11 to 0.15 ns (section 5.5's table). The
width comes from the channels:

=========================  ========  ============  ===========================================
Gap of each row            1.4 (um)  Derivative    Nets across it at the row's middle, met2 and
                                     (um)          met4 (south row, north row)
=========================  ========  ============  ===========================================
West end                   108.1     28.1          release 1.4: 22 + 16, 19 + 18;
                                                   derivative: 33 + 10, 30 + 12
Read channel, banks 0, 2   40.0      30.0          13 + 12 ... 18 + 12, 13 + 11;
                                                   10 + 12, 6 + 10
Write channel              100.0     90.0          54 + 40, 67 + 42; 51 + 35, 41 + 36
Read channel, banks 1, 3   40.0      30.0          29 + 14, 6 + 3; 28 + 13, 21 + 12
East end                   108.4     28.5          4 + 7, 2 + 6; 13 + 6, 5 + 7
=========================  ========  ============  ===========================================

The counts are ``make channel-cuts`` on release 1.4's routed block (the
rebuild of run r27 at the head) and on trial t15. The write buses take
these routes. The two inner macros of each row are written through the
write channel, their buses and release 1.4's ``clk`` trunk up from the
south edge, as in release 1.4. The end macros' buses come down the row
ends to the margin and along it to their data pins, and those of banks 1
and 3 partly down the read channel between each bank's macros; the west
ends carry the most, since the lanes stand in the street's west. Global
routing leaves 11 to 13 tracks a 6.9 um gcell across a channel (the
router's congestion reports), and the trials bounded the channels from
below: a write channel of 70 or 80 um overflowed at its north end
(trials t2, t4, t5) and read channels of 25 um at the middle of the
north row (trial t8). The read channels carry few nets, and 30 um leaves
22 um of rows for the buffer that drives each pair of read inputs.

The macros' top edges keep the 6.9 um grid with the 0.8 um offset. The
rows stand at y 87.96 um (south) and 1233.36 um (north), and the north
row's top edge 13.3 um below the keep-out's 200 um square.

9.3 Street and placement density
--------------------------------

The street is 728.9 um high between the rows, against 963.5 um, and
stretches over the whole core's width. It holds the same logic, so its
mean density over 100 um windows rises from 0.28 to 0.39 and release
1.4's empty windows in the street's west and around the register file
fill. At the placement density of 0.55 the windows stay at 0.55 or less
(0.54 on the release's placement, eight windows at 0.50 or more, run
r30). The densest stand at the east end, where the filter, packetizer
and register file meet the packet pins (0.47 to 0.54), and along the
merge tree and the leaves in the centre (0.40 to 0.51). The lanes in the
west stand at 0.37 to 0.53.

A street this full does not hold the placer to it. In the first trials
global placement pushed 193 leaf-buffer, 122 merge-node and 84 time-base
registers into the row ends and the margins, far from their units, where
release 1.4 has only the 79 write-port registers beside the macros' data
pins. They needed leaves of their own in the rows and long routes: the
tree stage read 29.1 mW of clock power and needed 508 delay cells, and
global routing ended with 2 to 42 congested edges after the relief rounds
(trials t1 to t11). The derivative therefore keeps global placement in the
street: the bands above and below it are soft blockages like the channels,
so that the write ports' registers move into the street beside the
channels' mouths and the repair's buffers still stand at the SRAM pins.
With it the tree stage read 26.2 mW and 120 delay cells, and global
routing left one congested edge after repair, which the first relief
round cleared (trial t15). The same blockage is not set for release 1.4,
whose layout it would change.

The lanes' buses to the north write channel cross the upper street beside
the taps' column, where global routing found 15 to 17 horizontal tracks a
gcell. On one of the first four placements (seed 2) relief rounds did not
converge there and three edges stayed congested. The derivative's global
routing therefore takes 88% of met1's tracks (85% before run r33),
against release 1.4's 80%. Every trial routed with it ended detailed
routing without a marker. Where five relief rounds still leave congested
edges, global routing of either block takes a further twentieth of
met1's tracks and routes again with relief rounds of its own; the
release's placements route without it, and two seed placements routed
with it (run r39).

9.4 Pins
--------

Release 1.4's pin table, release 1.2's abstract, does not fit the slot
(its east pins stand at x = 3139.46 um). The derivative's pins follow a
plan of their own, on release 1.4's edges and layers, placed by rule
(flow/pin_plan.tcl):

=============  ======  ===============================================================
Edge           Layer   Pins, from south to north or west to east
=============  ======  ===============================================================
West           met3    ``s_eng0_*`` to ``s_eng3_*``, each engine centred in its quarter
                       of the street (180 um), 68 pins at 2.04 um (136.7 um); within an
                       engine ``tvalid``, ``tready``, ``tdata[0]`` to ``tdata[63]``,
                       ``tlast``, ``tuser``
East           met3    the packet stream centred in the street's south half (131 pins,
                       265.2 um): ``m_pkt_tvalid``, ``m_pkt_tready``, ``m_pkt_tdata[0]``
                       to ``[127]``, ``m_pkt_tlast``; the register interface centred in
                       its north half (109 pins, 220.3 um): ``cfg_clk``, ``cfg_rst_n``,
                       the write address, write data, write response, read address and
                       read data channels in the RTL's order, ``irq``
South          met4    ``clk`` halfway between two reserved tracks in the middle of the
                       write channel (x 1477.98 um), ``tb_clk`` likewise in the gap east
                       of the south row
South          met2    ``scan_in[i]`` and ``scan_out[i]`` 3.68 um apart, the 16 pairs
                       spread evenly over the core (183.7 um apart), ``scan_en``
                       27.37 um east of ``clk``, and ``rst_n``, ``frame_sync``,
                       ``test_mode`` and ``tb_rst_n`` at release 1.2's distances from the
                       die's east edge
=============  ======  ===============================================================

Every met3 pin stands on a met3 track and every met2 pin on a met2 track,
and the plan fails the pin stage where a group does not fit its share of
the street or two south pins stand closer than two tracks. The pitch of
2.04 um is three met3 tracks, against release 1.2's 1.36 um where the
pins are densest. The integration notes list every pin's place.

9.5 Reserved tracks
-------------------

The rule of section 5.4 holds unchanged: every fourth met4 track from the
die's first whose wire and spacing clear every macro of both rows stays
free for the SoC. Only the row ends and the channels clear the macros,
206.5 um of the core's width against 396.5 um, so the derivative keeps
58 reserved tracks against release 1.4's 111. The SoC gets 53 fewer
north-south met4 tracks across the block, and those it keeps lie in the
row ends and the channels. Wires that the SoC would lay across release
1.4's block must be fewer, or go round the derivative.

9.6 Clocks, grid, decap and spares
----------------------------------

The clock trees follow section 4.1 with release 1.4's settings: the
``clk`` buffer at its pin in the write channel, the trunk up the channel
to the street's centre, three cuts where the sinks' weight halves and
eight taps, trees of up to 24 cells behind each tap, leaf pairs on
clusters of 32 registers, gated leaves behind the leaf buffers', register
file's and merge control's gates, and the ``cfg_clk`` tap 220 um inside
the east edge at its pin's height. The street's lower height moves the
taps closer together. One rule is added: the levels above the leaves are
split at the street's edges as the leaves are, since in trial t5 a level
cell over gate copies in the north margin and in the street stood in the
margin, 430 um from a street copy, which came 0.58 ns after the next
latest unit and set the balance's target for the whole tree.

The power grid is section 5.3's: met1 rails, met4 straps every 32 tracks
halfway between reserved tracks, met5 straps every 27.2 um that cross
the macros' rings and are the block's supply pins. The row ends and read
channels are narrower than the straps' pitch, and the grid generator
adds short straps of its own there for a net that has none nearby. Four
``VSS`` straps in the east row end touched the reserved track at
x 2933.42 um, and the rule check failed on them (placement p1 of run
r29). The grid stage now moves any such strap, with its vias, to the
nearest place halfway between two reserved tracks (0.92 um west there),
over the same rails and under the same met5 straps, and checks that each
supply is still in one piece. The decap fills the
row gaps before detailed routing as in section 5.7. The street is fuller,
so there is less room for it: 6.43 nF on the release's placement (run
r30) against 9.97 nF in release 1.4. The need is derived for the
derivative in section 9.7.

The spare cells keep release 1.4's rule: clusters on a 12 by 4 grid over
the street and one among the register file's configuration registers,
49 in all, scaled by the cells around each point. The release's
placement holds 798 spares, 150 of them flops, with 208 tie cells (run
r30).

9.7 Power and decap need
------------------------

The need is derived as in section 5.7, from the derivative's own power by
part on the workload at ss_100C_1v60 (``signoff``'s power check on trial
t15, whose placement and tree the release's placement repeats) and from
its own load of the signal nets at rest (1,770.9 pF, its final stage).

===================  ==========  ==========  ==============  =========  ============
Part                 1.4, r25    Derivative  Charge a cycle  Share in   Charge above
                     (mW)        (mW)        (pC)            the burst  average (pC)
===================  ==========  ==========  ==============  =========  ============
Clock network        26.53       25.86       161.6           0.75       80.8
Sequential cells     30.99       30.97       193.6           0.50       48.4
Combinational logic  15.76       15.58       97.4            0.50       24.3
SRAM macros          74.41       74.41       465.1           0.50       116.3
Total                147.69      146.82      917.6                      269.8
===================  ==========  ==========  ==============  =========  ============

================================  =====================================
Quantity                          Derivative
================================  =====================================
Logic, 153.5 pC over 48 mV        3.20 nF
Logic, load of the cells at rest  0.89 nF
Logic, decap                      2.31 nF, 2.56 fF per um2 of the
                                  904,230 um2 of cell area
SRAM macros, 116.3 pC over 48 mV  2.42 nF
Decap need of the block           4.74 nF
================================  =====================================

The shorter die draws 1.3 mW less than release 1.4 (run r27), 1.2 mW of
it in the clock network, whose wires are shorter. Its need is 4.74 nF
against 4.81 nF, and each street window needs 2.56 fF for each um2 of its
cells, 14.1 pF at the density limit. The fuller street leaves room for
6.45 nF (trial t15), 136% of the need against release 1.4's 207%, so the
droop is larger: 269.8 pC over 6.45 nF of decap and 0.89 nF at rest is
36.8 mV, 2.30% of the supply, which costs a path 3.8 x 2.30% of 2.5 ns,
0.218 ns. The derivative's setup slack at ss must cover that. On the
release's layout (run r30) 270.7 pC over 6.43 nF and 0.89 nF is 37.0 mV,
2.31%, which costs 0.220 ns against a setup slack of +0.578 ns.

9.8 Targets
-----------

The derivative is judged by its own sign-off configuration,
signoff/dlf_top_compact.toml, which takes the derivative's limits and
release 1.4's modes, ports and checks. It must pass every check that
release 1.4 passes, in ``func`` and ``shift`` at ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95, and the slot's goals, with release 1.4's
targets of section 7: clock network power at most 27.5 mW, block power
at most 148.75 mW and the workload window at least 150,485.0 ns;
``clk`` and ``cfg_clk`` insertion at most 3.325 ns at ss and skew at most
0.57 ns on each edge by the project's clock check on the release's
placement and three others drawn with the placer's seed; clock-pin slew
at most 142.5 ps at tt; no leaf across a macro row's edge; setup slack
at ss of at least the droop's cost of section 9.7 for the layout's own
decap. Every SRAM input's slew is read on the routed block at
ss_100C_1v60 and must be at most 0.2 ns. The project's checks run with
the derivative's settings: the layout check (the slot, 57.6% and 1.578,
the keep-out, pin edges, macro orientations, 16 chains, routing layers),
the rule check, the leaf check, the clock check, scan shift, reset and
the final layout check.
