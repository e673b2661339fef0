==========================================
Detection List Framer: Interface
==========================================

The detection list framer (``dlf_top``) is seen by the SoC through four
engine streams, one packet stream toward the DMA, an AXI4-Lite register
file, a time base and the test ports. This document states what is seen at
each port and register, fully enough to verify the block from. The
internal design is in the Detection List Framer Specification.

1 Ports
=======

1.1 Port list
-------------

The ports are listed below by interface. Every input and output is
synchronous to the clock named in its row, except the resets and the test
ports.

==================  ===  =====  ===========  =======================================
Port                Dir  Width  Clock        Function
==================  ===  =====  ===========  =======================================
``clk``             in   1                   Core clock, 80 MHz
``rst_n``           in   1      async        Core reset, active low
``s_engN_tvalid``   in   1      ``clk``      Engine N beat valid (N = 0 to 3)
``s_engN_tready``   out  1      ``clk``      Engine N beat accepted
``s_engN_tdata``    in   64     ``clk``      Engine N detection
``s_engN_tlast``    in   1      ``clk``      Last beat of the engine's tile
``s_engN_tuser``    in   1      ``clk``      Beat carries no detection
``m_pkt_tvalid``    out  1      ``clk``      Packet beat valid
``m_pkt_tready``    in   1      ``clk``      DMA accepts the beat
``m_pkt_tdata``     out  128    ``clk``      Packet beat
``m_pkt_tlast``     out  1      ``clk``      Beat 31 of a packet
``cfg_clk``         in   1                   Register clock, ``clk`` divided by 2
``cfg_rst_n``       in   1      async        Register file reset, active low
``s_axil_awvalid``  in   1      ``cfg_clk``  Write address valid
``s_axil_awready``  out  1      ``cfg_clk``  Write address accepted
``s_axil_awaddr``   in   12     ``cfg_clk``  Write byte address
``s_axil_wvalid``   in   1      ``cfg_clk``  Write data valid
``s_axil_wready``   out  1      ``cfg_clk``  Write data accepted
``s_axil_wdata``    in   32     ``cfg_clk``  Write data
``s_axil_wstrb``    in   4      ``cfg_clk``  Write byte strobes
``s_axil_bvalid``   out  1      ``cfg_clk``  Write response valid
``s_axil_bready``   in   1      ``cfg_clk``  Write response accepted
``s_axil_bresp``    out  2      ``cfg_clk``  Write response, always OKAY (0)
``s_axil_arvalid``  in   1      ``cfg_clk``  Read address valid
``s_axil_arready``  out  1      ``cfg_clk``  Read address accepted
``s_axil_araddr``   in   12     ``cfg_clk``  Read byte address
``s_axil_rvalid``   out  1      ``cfg_clk``  Read data valid
``s_axil_rready``   in   1      ``cfg_clk``  Read data accepted
``s_axil_rdata``    out  32     ``cfg_clk``  Read data
``s_axil_rresp``    out  2      ``cfg_clk``  Read response, always OKAY (0)
``irq``             out  1      ``cfg_clk``  Interrupt, active high, level
``tb_clk``          in   1                   Time-base clock, 25 MHz, asynchronous
``tb_rst_n``        in   1      async        Time-base reset, active low
``frame_sync``      in   1      ``tb_clk``   Frame start, rising edge counts
``scan_en``         in   1      static       Scan shift enable
``test_mode``       in   1      static       Test mode, bypasses reset synchronizers
``scan_in``         in   16     shift        Scan chain inputs
``scan_out``        out  16     shift        Scan chain outputs
==================  ===  =====  ===========  =======================================

In the functional mode ``scan_en`` and ``test_mode`` must be held at 0.
``cfg_clk`` must be ``clk`` divided by two, with its rising edges aligned
with every other rising edge of ``clk`` at the block's pins.

1.2 Detection format
--------------------

A detection is one 64-bit word. The merge key is its upper 20 bits.

=====  ===========  ======================================
Bits   Field        Coding
=====  ===========  ======================================
63:52  range bin    unsigned
51:44  Doppler bin  unsigned
43:34  azimuth      two's complement
33:26  elevation    two's complement
25:16  SNR          unsigned code, larger is stronger
15:0   tile number  unsigned, compared modulo 2\ :sup:`16`
=====  ===========  ======================================

2 Engine streams
================

2.1 Beats and tiles
-------------------

Each engine sends the detections of one range-Doppler tile after the
other, as AXI4-Stream beats on ``s_engN``. A beat transfers when
``tvalid`` and ``tready`` are both high at a rising edge of ``clk``. A beat
with ``tuser`` = 0 carries one detection in ``tdata``. A beat with
``tuser`` = 1 carries no detection, but its bits 15:0 still hold the
tile number. ``tlast`` marks the last beat of the engine's tile, so an
empty tile is one beat with ``tuser`` = 1 and ``tlast`` = 1. A tile
begins with the first beat after a ``tlast`` beat, or with the first beat
after the core reset. The tile number of a tile is that of its first beat.
Detections keep their own tile number field unchanged, even where it
differs from the tile's.

Within a tile an engine delivers its detections as runs that ascend in
range bin. A new run begins at the tile's first detection and at every
detection whose range bin is below that of the detection before it in
the same tile. Equal range bins continue a run, whatever their Doppler
bins.

2.2 Acceptance
--------------

Each engine has its own bank, whose two halves hold one tile each. An
engine's ``tready`` is high except while the core is in reset, after the
lane has accepted the first beat of a tile for which no slot is free
until one is (section 2.3), and for up to three cycles after the first
beat of a tile is accepted, while the lane finds the tile's slot. Only
one slot opens in a cycle, so the third cycle is taken only when two lanes open slots
for different tiles at once, which happens only in realignment.

A half holds 256 detections. Every detection of a lane's tile takes a
place in its half, also one of a dropped run (section 2.4). The
detections beyond the 256th are accepted and discarded, with ``tready``
kept high, counted in ``HALF_DROPS``, and no run begins among them. The
tile still closes at its ``tlast`` beat. A tile discarded by alignment
takes no half, and none of its detections is counted in ``HALF_DROPS``.
``DETECTIONS_IN`` counts every accepted detection, also a discarded one.

2.3 Tile slots and alignment
----------------------------

The block merges one tile at a time from all four engines. It keeps two
tile slots, each holding the tile number of one tile in collection or
in the merge. When a lane begins a tile with tile number *t*:

1. If an open slot that the lane has neither joined nor been marked
   absent from holds *t*, the lane joins that slot, and it is marked
   absent from every other open slot with an older tile number that it
   has not joined.
2. Otherwise, if *t* is newer than the tile number of every open slot,
   the lane is marked absent at once from every open slot that it has
   not joined. It then opens a free slot with *t* and joins it, and if
   no slot is free, it waits with ``tready`` low until one is. A lane
   that begins the same tile while another lane waits for a free slot
   with it waits too, and joins the slot when it opens.
3. Otherwise (*t* is older than an open slot's tile number, equal to
   that of a slot that the lane has joined or is absent from, or 32768
   from one), the lane discards the tile up to its ``tlast`` beat and
   counts it in ``TILE_DROPS``.

Lanes that begin tiles in the same cycle are taken in lane order, so a
lane sees the slot that a lower-numbered lane opened in that cycle.
Lanes that wait for a free slot open slots in the order in which they
began their tiles, lane order within a cycle. A waiting lane applies
rules 1 to 3 again whenever a slot opens: it joins a slot that opens with
its tile, is marked absent from one that opens with an older tile number,
and discards its tile by rule 3 when one opens with any other tile
number. Tile numbers are compared modulo 2\ :sup:`16`: *a* is newer than *b*
when (*a* - *b*) mod 2\ :sup:`16` lies in 1 to 32767. A slot is
complete when every lane has either accepted its ``tlast`` beat in it or
is absent from it. Complete slots are merged in the order in which they
were opened. In normal operation all four engines send the same tile
sequence, every lane joins every slot, and the rules above reduce to
pairing the engines' tiles in order. After a core reset alone, with the
engines still running, the lanes may begin different tiles, and rule 3
realigns them: the older partial tiles are discarded and counted, and
the first tile that all lanes begin is merged whole.

2.4 Runs and the merge fan-in
-----------------------------

A tile may carry up to ``FAN_IN`` runs in any split between the engines
(``FAN_IN`` = 16 in this release). Runs are numbered in the order in
which their first detections are accepted, and runs accepted in the same
cycle are numbered in lane order. A run numbered ``FAN_IN`` or higher is
discarded whole and counted in ``RUN_DROPS``, and the tile's first
detection in the packet stream carries the run overflow flag (section
3.4).

2.5 Merge order
---------------

The merged tile is the greedy merge of its runs: at each step the block
takes, of the first detections left in every run, the one with the
smallest key {range bin, Doppler bin}. Between equal keys the run from
the lower-numbered lane is taken, and within one lane the earlier run.
Because every run ascends in range bin, the output of each tile ascends
in range bin. Tiles leave in the order of their slots.

3 Packet stream
===============

3.1 Packets
-----------

The block sends detections to the DMA in packets of exactly 32 beats of
128 bits on ``m_pkt``, with ``tlast`` on beat 31. A beat transfers when
``tvalid`` and ``tready`` are both high. Once ``tvalid`` is high it stays
high, with ``tdata`` and ``tlast`` unchanged, until the beat transfers,
except at a core reset.

A packet opens when a detection reaches the packetizer while no packet
is open, and the timestamp is sampled in that cycle. Detections fill the
packet's 60 slots in order and packets are filled across tile borders.
A packet closes when:

1. its 60th slot is filled (close reason 0, full);
2. no detection or close marker has waited at the packetizer for
   ``PKT_TIMEOUT`` cycles of ``clk`` (close reason 1, timeout);
3. a frame sync has passed the filter (close reason 2, frame);
4. a flush has passed the filter (close reason 3, flush).

``PKT_TIMEOUT`` resets to 512 cycles (6.4 us). In release 1.1 it reset to
1024 cycles, and software that left it at its reset value will see idle
packets close in half that time.

The unused slots of a closed packet are zero. A close request while no
packet is open does nothing. Beat 0 can leave as soon as the packet
opens, and a detection beat leaves as soon as both its slots are filled
or the packet closes.

3.2 Header beat
---------------

======  ================================================================
Bits    Field
======  ================================================================
15:0    sync word, 16'hD1F0
31:16   packet sequence number, 0 after a core reset, plus 1 each packet
47:32   tile number of the packet's first detection
48      timestamp valid
63:49   zero
79:64   frame count, zero when the timestamp is not valid
127:80  time-base count, zero when the timestamp is not valid
======  ================================================================

3.3 Detection beats
-------------------

Beats 1 to 30 hold slots 0 to 59. Beat *b* holds slot 2(*b* - 1) in bits
63:0 and slot 2(*b* - 1) + 1 in bits 127:64. A slot holds one detection
as in section 1.2.

3.4 Trailer beat
----------------

======  ==================================================================
Bits    Field
======  ==================================================================
7:0     number of filled slots, 0 to 60
9:8     close reason (section 3.1)
15:10   zero
16      run overflow: a tile whose first detection is in this packet had
        more than ``FAN_IN`` runs
17      half overflow: a tile whose first detection is in this packet lost
        detections beyond 256 in a lane
18      window overflow: a detection in this packet left the duplicate
        window early, unfiltered
95:19   zero
127:96  CRC-32 of packet bytes 0 to 507
======  ==================================================================

Packet byte 16\ *b* + *i* is bits 8\ *i* + 7 to 8\ *i* of beat *b*. The
CRC is the IEEE 802.3 CRC-32 (reflected, initial value and final XOR
FFFFFFFF, as computed by zlib's ``crc32``) over bytes 0 to 507, and it is
stored in bits 127:96 of beat 31 as a 32-bit number.

A flag of a tile whose first detection was dropped as a repeat is carried
by the detection that was kept in its place. A flag is never cleared
without being sent in some packet's trailer.

4 Duplicate filter
==================

4.1 Strips and repeats
----------------------

Tiles are range strips in ascending range order within a frame, and tile
numbers keep increasing from one frame to the next. The strip of tile *t*
is *s* = *t* mod 2\ :sup:`12-k`, where *k* is ``STRIP_SHIFT`` and *t* is
the tile number field of the detection itself, so the SoC numbers the
tiles of frame *f* as *f*·2\ :sup:`12-k` + *s*. Tile *t* covers range
bins *s*·2\ :sup:`k` to (*s* + 1)·2\ :sup:`k` + *V* - 1, where *V* is
``OVERLAP``. Its upper overlap band is range bins (*s* + 1)·2\ :sup:`k`
to (*s* + 1)·2\ :sup:`k` + *V* - 1, the part of the strip that the next
tile also covers. It is computed without
overflow, so a tile whose band starts beyond range bin 4095 has none, and
an ``OVERLAP`` of 0 gives no band.

A detection *d* is a repeat of a held detection *h* when their tile
numbers differ, their range bins and Doppler bins are equal, their
azimuths differ by at most ``AZ_TOL`` and their elevations by at most
``EL_TOL``. Of a repeat pair, the detection with the higher SNR is kept,
and on equal SNR the held one. The other is dropped and counted in
``DUP_DROPS``. Each held detection takes part in at most one repeat
pair. Detections of one tile are never repeats of one another.

4.2 Window
----------

The filter keeps the detections that it has received and not yet sent in
a window of 16 entries, in arrival order, and sends them in that order,
so the output keeps tile order. A detection in the upper overlap band of
its tile is held. Every other detection, and a held detection once
resolved, leaves as soon as every entry ahead of it has left.

A held detection *h* of tile *t* is resolved when:

1. a detection whose tile number field differs from *h*'s and whose
   range bin is above *h*'s reaches the filter;
2. a tile other than *t* ends at the filter, with its last detection or
   as an empty tile, the tile being named by the tile number field of that
   detection or marker;
3. it takes part in a repeat pair and is kept;
4. no detection has reached the filter for ``HOLD_TIMEOUT`` cycles;
5. a frame sync or a flush reaches the filter.

An arriving detection is first compared with the held detections of other
tiles, with the oldest match taken, and then resolves held detections by
rules 1 and 2. Only then, if it needs an entry of a full window, it pushes
the oldest entry out at once, filtered or not. Such an entry that was
still held is counted in ``WINDOW_DROPS`` and carries the window overflow
flag. While the packetizer can take no detection, because the packet stream
has stalled long enough to fill it, an arrival that needs an entry of a
full window waits at the filter's input. It has not yet reached the
filter, so the hold timeout runs on. A detection dropped as a repeat takes no entry. A detection that is
kept from a repeat pair on arrival is held like any other if it lies in
its band, and it can then take part in a later pair. A frame sync or flush
marker waits in the window behind the detections that it releases and
takes one of its 16 entries.

4.3 Frame sync and flush
------------------------

A rising edge of ``frame_sync`` increments the frame count in the time
base. The core sees the new frame count a few cycles later, and records
which tile slots are open at that moment. Once every one of those tiles
has left the merge tree, the frame sync enters the filter behind them,
releases the held detections and closes the open packet after them. If
no slot is open, it enters at once. A frame sync that arrives while
another is pending is merged with it and keeps the first one's place. One
that arrives after the last tile that the marker waits for has left the
tree, and before the filter has taken the marker, waits behind it.

A write of 1 to ``CONTROL.FLUSH`` enters the filter in the same way but
at once, without waiting for open tiles, so it releases the held
detections and closes the packet. Detections of tiles still in the merge
follow in the next packet.

5 Time base
===========

The time base counts ``tb_clk`` cycles from the release of ``tb_rst_n``
in a 48-bit time-base count, and rising edges of ``frame_sync`` in a
16-bit frame count. Both wrap. Both cross into the core clock domain in
Gray code through two-flop synchronizers. The timestamp of a packet is
the frame count and time-base count as the core sees them when the packet
opens. It is marked valid 8 ``clk`` cycles after the core has seen the
release of ``tb_rst_n`` through two ``clk`` flip-flops, while the core
and the time base have been out of reset since then.

A ``frame_sync`` rising edge counts only while ``tb_rst_n`` is high. The
core sees a frame sync only while the timestamp is valid.

6 Registers
===========

6.1 Access
----------

The register file is an AXI4-Lite subordinate on ``cfg_clk`` with a
12-bit byte address and 32-bit data. Registers are word aligned and
address bits 1:0 are ignored. ``AWREADY`` and ``WREADY`` rise together
for one cycle, in the cycle after both ``AWVALID`` and ``WVALID`` are seen
high with no write response waiting. The write takes effect in that
handshake cycle, and ``BVALID`` rises in the next. ``ARREADY`` rises for
one cycle, in the cycle after ``ARVALID`` is seen high with no read
response waiting, and ``RVALID`` rises in the next with the data read in
the handshake cycle. A response counts as waiting up to and including
the edge at which it is accepted. ``FLUSH``, ``CLEAR`` and a write of 1
to ``IRQ_STATUS`` act at the first ``clk`` edge after the handshake's
``cfg_clk`` edge. ``WSTRB`` selects the bytes written. Reads of unmapped addresses return 0, writes
to them and to read-only fields are ignored, and every response is OKAY.

When a read and a write of the same register are accepted in the same
cycle, the read returns the value before the write. When a hardware event
and a write of 1 to clear the same ``IRQ_STATUS`` bit meet in the ``clk``
cycle that starts at the handshake edge, the bit stays set. When a
counter increments in the cycle in which ``CONTROL.CLEAR`` reaches it,
it reads 0 afterwards. An event at the handshake edge or at the ``clk``
edge either side of it may be counted before or after the clear.

6.2 Register map
----------------

The registers of release 1.2 are listed below.

======  ==============  ======  ==========  =================================================
Offset  Name            Access  Reset       Fields
======  ==============  ======  ==========  =================================================
0x000   ID              RO      0x444C4602  bits 31:8 block identifier (ASCII ``DLF``),
                                            bits 7:0 version
0x004   CONTROL         WO      0           bit 0 FLUSH, bit 1 CLEAR (write 1; read as 0)
0x008   STATUS          RO      n/a         bit 0 core out of reset, bit 1 timestamp valid,
                                            bit 2 packet open
0x010   STRIP_SHIFT     RW      7           bits 3:0 strip width exponent *k*, 0 to 11
0x014   OVERLAP         RW      8           bits 11:0 overlap *V* in range bins
0x018   AZ_TOL          RW      2           bits 9:0 azimuth tolerance
0x01C   EL_TOL          RW      2           bits 7:0 elevation tolerance
0x020   HOLD_TIMEOUT    RW      256         bits 15:0 filter hold timeout in ``clk`` cycles
0x024   PKT_TIMEOUT     RW      512         bits 15:0 packet idle timeout in ``clk`` cycles
0x030   IRQ_STATUS      RW1C    0           bit 0 run drop, bit 1 half drop, bit 2 tile drop,
                                            bit 3 window drop, bit 4 packet sent
0x034   IRQ_ENABLE      RW      0           bits 4:0, as ``IRQ_STATUS``
0x040   DETECTIONS_IN   RO      0           detections accepted from the engines
0x044   DETECTIONS_OUT  RO      0           detections placed in packet slots
0x048   PACKETS         RO      0           packets whose last beat was sent
0x04C   DUP_DROPS       RO      0           repeats dropped by the filter
0x050   HALF_DROPS      RO      0           detections discarded at a full half
0x054   RUN_DROPS       RO      0           runs discarded beyond ``FAN_IN``
0x058   TILE_DROPS      RO      0           lane tiles discarded by alignment
0x05C   WINDOW_DROPS    RO      0           held detections pushed out of the window
======  ==============  ======  ==========  =================================================

Release 1.1 differs in two reset values: ``ID`` reads 0x444C4601
(version 1) and ``PKT_TIMEOUT`` resets to 1024. Every other register and
field is unchanged.

The counters are 32 bits wide, count in the core clock domain and wrap.
They are cleared by a core reset and by ``CONTROL.CLEAR``. An
``IRQ_STATUS`` bit is set in the cycle after its event and stays set
until written with 1 or until a register file reset. A core reset leaves
``IRQ_STATUS`` as it is. ``irq`` is high while any bit of ``IRQ_STATUS``
and ``IRQ_ENABLE`` are both set. The configuration registers take effect
in the core within two ``clk`` cycles of the write.

A value of ``OVERLAP`` above 2\ :sup:`k` or of ``STRIP_SHIFT`` above 11
is allowed, and the rules of section 4 then apply as written. A timeout
of 0 acts at once: no detection is held, and an open packet closes as
soon as no detection waits at the packetizer.

7 Resets
========

Each clock domain has its own active-low reset. Each reset's assertion
and release are both synchronized to its own clock through two flip-flops,
and the logic behind it is reset synchronously, so every change that one
domain sees from the other is launched by a clock. The minimum lengths
below cover the synchronizer and one cycle of action.

=============  ====================  ==================================================
Reset          Minimum length        What the other domains see
=============  ====================  ==================================================
``rst_n``      8 ``clk`` cycles      Registers keep their values and read counters as 0
                                     and ``STATUS`` bit 0 as 0. The time base runs on.
``cfg_rst_n``  4 ``cfg_clk`` cycles  The core runs on with the reset values of the
                                     configuration registers from the cycle in which
                                     the reset acts. No flush or clear is issued.
                                     ``IRQ_STATUS`` and ``IRQ_ENABLE`` return to 0.
``tb_rst_n``   4 ``tb_clk`` cycles   The timestamp of packets is not valid from the
                                     assertion until 8 ``clk`` cycles after the release,
                                     each as the core sees it. The core runs on.
=============  ====================  ==================================================

While ``rst_n`` acts, ``s_engN_tready`` and ``m_pkt_tvalid`` are low. A
packet in flight is abandoned, so a DMA that is not reset with the core
sees a packet that ends before beat 31 without ``tlast`` and then a new
header beat. The DMA's stream channel must therefore be reset together
with ``rst_n``. Tiles in the banks are lost, and the lanes begin with the
next beat of each engine (section 2.3). While ``cfg_rst_n`` acts,
``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are low and
no response is given, and ``irq`` is low. The core sees the assertion of
``tb_rst_n`` at the second ``clk`` edge after it falls, and the timestamp
flag falls with it. The time base clears its counts at the third
``tb_clk`` edge after ``tb_rst_n`` falls, and the new count reaches the
core's count registers three ``clk`` edges later, so no count taken
while the time base is being reset is marked valid.

Through its two-flop synchronizer a reset holds its ports idle from the
fourth rising edge of its clock after the port falls to the second rising
edge after it rises. A port that is in reset accepts no transfer. From
the third edge after the reset port rises, each port accepts transfers as
usual, with its ready signals at most two cycles later than from an idle
block (engine ``tready`` and ``AWREADY``, ``WREADY`` and ``ARREADY`` are
registered).
