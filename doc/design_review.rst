==========================================
Detection List Framer: Design Review
==========================================

The plan was reviewed twice before design work, each time against the
requirements alone, by working concrete cases through it. The first review
found nine faults (R1 to R9) and the second five more (S1 to S5). One
more (R10) was found at the first routed layout, and one (R11) at the
closure of routing, and both were reviewed in the same way. Three more
(G1 to G3) were found when release 1.0 was read as a block that a chip
team takes in, and one (G4) at the first sign-off of release 1.1, which
carries the fixes of all four. Five (E1 to E5) concern the metal patch of
release 1.2, and seven (F1 to F7) the clock network of release 1.3 and
its checks. Five (V1 to V5) come from the review of release 1.4, the
100 MHz grade, and one more (V6) was found on its placements. Five (D1
to D5) come from the work order of release 1.5, the compact derivative
for a second SoC's slot, and two more (D6 and D7) were found in its
floorplan trials. One (N1) comes from the review of the merge nodes' clock
gates in release 1.6. The table below keeps each failing case, its severity, the fix that the
specification now carries and the bench run or flow step that covers it.
Bench runs are named as in the Verification Plan.

1 Findings
==========

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Tile 5 ends with a target at range bin 130 and SNR 200, and tile 6
       carries it with SNR 350. A packet that closes with its tile lets the
       weaker copy go before the stronger arrives.
     - High
     - Packets fill across tile borders and close only when full, on a
       timeout, at a frame sync or on a flush. The filter holds each
       detection of a tile's upper overlap band until the next tile
       resolves it, and keeps tile order.
     - ``repeats``: later copy stronger, weaker and equal, and a band
       released by the hold timeout
   * - R2
     - Two vehicles in tile 7 at range bin 120 and Doppler bin 33 with
       azimuths +10 and -25 sit side by side after the merge, and a filter
       that compares keys alone drops one.
     - High
     - A repeat needs different tile numbers, equal range and Doppler bins
       and azimuth and elevation within programmed tolerances.
     - ``repeats``: both targets of an equal-key pair kept beside a true
       repeat
   * - R3
     - Engine 1 sends 300 detections in tile 9. With ``tready`` low at a
       full half, ``tlast`` is never taken, the tile never closes and all
       engines stall.
     - High
     - A lane keeps ``tready`` high at a full half, discards and counts the
       detections up to ``tlast``.
     - ``limits``: a 300-detection tile closes, ``HALF_DROPS`` counts 44,
       the next tile flows
   * - R4
     - Four leaves per bank lose three runs of a 7, 3, 3, 3 split, and a run
       split on the full key breaks at a repeated range bin.
     - High
     - Any leaf takes any run of any bank, a run ends only when the range
       bin falls, and a run beyond ``FAN_IN`` is dropped whole, counted and
       flagged.
     - ``limits``: 16 runs from one engine, 17 runs, and runs that repeat a
       range bin at a lower Doppler bin
   * - R5
     - Back-to-back tiles of 64 detections lose 7 cycles at each border,
       and tiles of 16 detections each take a whole packet.
     - Medium
     - Leaves are bound to runs at run start and take the next complete
       tile at once. Packets span tiles, and the rate is measured over the
       whole workload.
     - ``workload`` (``merge_rate_pct``) and ``stream`` (small tiles back to
       back)
   * - R6
     - ``tb_rst_n`` falls 2 ns before a ``clk`` edge at count 13207, and a
       packet opening next marks a partly cleared count valid.
     - Medium
     - The timestamp flag follows ``tb_rst_n`` through a two-flop
       synchronizer on ``clk`` and falls at the second ``clk`` edge. The
       time base clears its count at the third ``tb_clk`` edge after
       ``tb_rst_n`` falls, and the cleared count reaches the core three
       ``clk`` edges later. The flag rises 8 cycles after the synchronized
       release.
     - ``resets_clocks``: time-base resets in 24 phases against a packet
       opening
   * - R7
     - ``rst_n`` falls at beat 17 of a packet while the DMA holds ``tready``
       low, and a DMA that is not reset sees one transfer of 49 beats.
     - Medium
     - ``rst_n`` is asserted with the DMA channel's reset, and the interface
       states what a DMA that is not reset sees.
     - ``resets_core``: the DMA model reset with ``rst_n`` mid-packet, the
       first packet after release whole
   * - R8
     - Utilization over the standard cells alone gave a 3.6 mm\ :sup:`2`
       core whose east region ran at 72 to 75% and whose street lacked
       tracks.
     - High
     - Utilization counts cells and macros over the core less the keep-out.
       Two macro rows face a central street that holds the logic along the
       data flow, and the street's density is held to 55%.
     - Placement: 46.0% at the floorplan, densest 100 um window of the
       street 0.52, global-route probe overflow reported
   * - R9
     - With output registers on each node and a 2-entry buffer, a level cost
       two cycles and the budget reached 17 to 19 cycles, and a head written
       on the last beat took six cycles to its leaf.
     - Medium
     - A level costs one cycle, and a detection that a leaf waits for is
       forwarded from the write path.
     - ``latency``: ``tile_latency_cycles`` for a tile whose last run starts
       on its last beat
   * - S1
     - Engine 0 has closed tile 7 when a core reset alone arrives, so after
       release it sends tile 8 while the others finish tile 7. Every later
       tile pairs engine 0's tile *n* + 1 with the others' tile *n*.
     - High
     - Every beat carries the tile number. Tiles are paired in slots by tile
       number, a lane that begins a newer tile is marked absent from the
       older slots, and a lane that begins an older tile discards and counts
       it.
     - ``limits``: unequal tile numbers between lanes, ``TILE_DROPS``, and
       ``resets_core``: core resets in mid-traffic
   * - S2
     - A frame sync arrives while tiles 14 and 15 wait in the banks. It
       releases the window after tile 14, so tile 15's repeat finds nothing,
       and tile 15's own band stays held into the next frame.
     - Medium
     - The core records the open slots at the frame sync and sends the frame
       marker behind the last of them.
     - ``repeats``: a frame sync while tiles are queued
   * - S3
     - With an overlap of 8 bins, a tile whose first 12 detections lie
       within 8 bins in the middle of its strip holds its first detection
       for 12 cycles, which breaks the 16-cycle latency.
     - Medium
     - The strip borders are set in the register file (``STRIP_SHIFT``,
       ``OVERLAP``), and only detections in a tile's upper overlap band are
       held.
     - ``latency``: first detections clustered mid-strip within the overlap
       width
   * - S4
     - After a core reset alone, the timestamp flag waits for the time-base
       count to pass its reset value, which takes about 130 days.
     - Medium
     - The flag rises 8 cycles after the synchronized release of
       ``tb_rst_n`` is seen, whatever the count.
     - ``resets_core``: core reset alone, timestamp valid in the next packet
   * - S5
     - ``cfg_rst_n`` asserted alone just before a ``clk`` edge changes the
       overlap, tolerance and timeout registers inside the core's setup
       window, since the pair is timed as synchronous.
     - Medium
     - Every reset's assertion is synchronized too, and each domain resets
       synchronously, so every change between the pair is launched by a
       clock and timed.
     - ``resets_clocks``: register file reset in each cycle of a command
       transfer, and static timing of the pair
   * - R10
     - The plan reserved every fourth met4 track outside the macro
       footprints, so 282 SRAM met4 pins lay on reserved tracks. The
       macro's met3 obstruction strip and its met4 obstructions beside the
       pins leave no room for a via inside it, so each such pin needed a
       5 um stub through a reserved track, and the rule check counted 434
       block shapes on reserved tracks. Those track pieces over the street
       are also blocked by the macros to the north and south, so the SoC
       could not route across the block on them.
     - High
     - The reserved tracks are every fourth of the met4 tracks whose wire
       and spacing clear every macro's columns, closed over the die's
       height. No SRAM pin lies on one.
     - The rule check on the routed database (reserved tracks), and the
       layout check in CI on the placed database
   * - R11
     - With the plan's channels of 30 to 40 um, the channel between banks
       0 and 1 (and 2 and 3) carries the write data, mask and address of
       two macros, their write control pins and the ``clk`` trunk down to
       the margin, while the placer fills it with logic. Global routing
       left 198 congested gcell edges in run r05 and 471 in run r06's
       first try, all vertical, in those two channels.
     - High
     - The channel between banks is 100 um wide, the read channels stay
       at 40 um, every channel is a soft placement blockage, and global
       routing keeps 5% of met2 and none of met3 and met4 in reserve.
     - The routing stage, which stops on any congested gcell edge before
       detailed routing
   * - G1
     - The filler stage placed fill cells alone. On the workload the block
       draws 908 pC a cycle at ss_100C_1v60, and the burst after a clock
       edge needs 3.57 nF for a droop of 3%, against 0.78 nF in the load
       of the cells at rest.
     - Medium
     - Decap cells fill the row gaps before detailed routing, first beside
       the clock tree and in the densest windows: 10.0 nF against the
       5.70 nF that the Specification, section 5.7, derives with the SRAMs.
     - The routing stage's decap report and the final stage's report
       against the need (runs r09 to r13)
   * - G2
     - The block had no spare cells, so a new reset value of
       ``PKT_TIMEOUT`` or a new ``ID`` version after tape-out needed new
       base layers.
     - Medium
     - 888 spares in 49 clusters with tie cells, one cluster among the
       register file's ``cfg_clk`` registers, the flops on the clock tree
       (Specification, section 5.6).
     - The layout check on the placed and routed layouts (every spare
       with its master, ties and clock), equivalence and the whole
       sign-off (runs r11 and r13)
   * - G3
     - The tree builder's tree reached 3.390 ns of ``clk`` insertion at
       ss, 0.11 ns under the limit. The same structure with the spare flops
       as further sinks reached 3.571 ns, and trials of one structure on
       other placements spread over 0.7 ns.
     - High
     - A fixed inverter H-tree from the floorplan to eight taps, leaf
       clusters and levels built by the clock stage behind them, gates
       copied to 8 nearby registers, and every branch delayed to the latest
       one on global routes (Specification, section 4.1).
     - The clock check on builds at 4, 8 and 12 threads (runs r10 and
       r14) and on the release runs (runs r11 and r13)
   * - G4
     - Run r11's tree drove 419 register clock pins at 150 to 303 ps of
       slew at tt_025C_1v80, against the sign-off's 150 ps. Its leaf
       buffers (buf_16, 0.16 ns into 0.14 pF) drove clusters of 32
       registers loading 0.11 to 0.28 pF, and its gate copies 0.041 to
       0.043 pF.
     - High
     - Each leaf is driven by a clkinv_4 and a clkinv_16. Leaf clusters
       over an estimated 0.15 pF and gate groups over 0.040 pF are split,
       a leaf's parts with drivers beside its own. Each tap root drives at
       most four cells, with further roots beside it (Specification,
       section 4.1).
     - ``signoff``'s clocks item on the routed trials of run r12, on the
       release run r13 and on three other placements, and the clock check
       on builds at 4, 8 and 12 threads (run r14)

   * - E1
     - Release 1.2's patch is found on random patterns and matches the new
       synthesis only from states that reset reaches: for example a net
       that equals the register file's reset term only while the
       configuration registers hold values that software can write. After
       a scan load or a partial reset the patched block would differ.
     - High
     - The search proves each candidate with the SMT solver over every
       register state and input, not over reachable states, and the
       patched netlist is proved equal at all 384 registers of the
       register file (Specification, section 8.2).
     - eco/logic_diff.py's proofs, and ``signoff``'s equiv, which compares
       the patched netlist with the new synthesis register by register
       from matching start states (run r17)
   * - E2
     - The router moves the neighbours of the nets that it routes, clock
       trunks and wires on the reserved met4 tracks among them, so a
       metal patch reroutes far more than its own nets and changes
       masks that it needs not touch.
     - High
     - Every other routed net is held as a special net while the patch
       nets are routed and gets its own wiring back afterwards, and the
       patch nets keep to met1 to met3 (Specification, section 8.4).
     - The mask change list (met4, via3 and above unchanged), the rule
       check's trunk and reserved-track counts on the patched layout, and
       ``signoff``'s frozen check with the clock tree kept (run r17)
   * - E3
     - An unused spare loses its tie: a tie net feeds up to four spares,
       and the patch takes some of them off it and routes it again.
     - Medium
     - The tie nets of the used spares are routed again with the pins
       that remain, and the layout check takes every spare not named as
       used to be on its cluster's tie at its inactive level.
     - The final layout check, which lists the 8 used spares and passes
       the other 880 on their ties (run r17), and the damaged-layout test
       of the layout check, which fails its spares item
   * - E4
     - A patch net from a weak driver to the spare cluster breaks the
       slew limit. On the first trial of run r16 an o21ai_0 drove 254 um
       to the cluster at 2.98 ns against 0.75 ns, and later trials left a
       nor3_1 at 0.91 ns and an o21ai_0 at 0.88 ns.
     - High
     - The search takes the patch at any pin of the register's cone, so
       that a net keeps its other loads, and admits a net only where its
       driver's Liberty transition stays within the limit on an estimate
       of the wire to the cluster.
     - ``signoff``'s electrical check on the patched layout (run r17)
   * - E5
     - The new synthesis maps the whole netlist afresh, so a difference
       of the two netlists' structure is thousands of gates and says
       nothing about which registers changed.
     - Medium
     - The difference is taken register by register from the next-state
       functions, proved, and 380 of the register file's registers are
       proved unchanged; the other 14,009 agree over 4,096 random
       patterns and are proved by ``signoff``'s equiv.
     - eco/logic_diff.py's report and ``signoff``'s equiv and rtl checks
       (run r17)
   * - F1
     - A gate moved up the tree gates a register with another enable: a
       shared copy that drives the clusters of two gates whose registers
       lie together clocks each gate's registers on the other's enable.
     - High
     - No gate leaves its registers. A gated leaf is a copy of one RTL
       gate, with that gate's own clock, enable and scan enable, and a
       pair of inverters that drives only that gate's registers; copies
       are never shared between gates (Specification, section 4.1).
     - ``signoff``'s equiv, which compares the routed netlist with the
       RTL register by register, and its gatesim and bench runs on the
       netlist (runs r22 and r23)
   * - F2
     - A branch shortened until hold fails in scan shift at ff: the looser
       balance (0.40 ns) and the gated leaves leave more skew between
       neighbouring flops of a chain, and shift paths are flop to flop
       with no logic, which the functional mode leaves untimed.
     - High
     - The tree and routing stages repair hold under the shift mode's
       constraints as well as the functional mode's.
     - ``signoff``'s slack check in shift at ff_n40C_1v95 with minimum RC
       on four placements (run r20) and on the release (runs r22 and r23)
   * - F3
     - A placement whose latest branch passes the margin: a tap over the
       dense half of the street needs a level more, and on one placement
       release 1.2's tree reached 3.455 ns (run r14).
     - High
     - The trunk cuts the street where the sinks' weight halves, the
       sinks join the tap of their box, and the taps drive up to 24 cells
       on six-cell roots, so that no tap needs a level more than the
       others.
     - Four placements drawn with the placer's seed, each routed, with
       the project's clock check and ``signoff``'s clocks and slack
       (run r20)
   * - F4
     - A spare flop put behind a clock gate: its clock then stops with the
       gate's enable, and a change that uses it works only while that
       enable is on.
     - Medium
     - The spare flops join the clock port's net before the tree is
       built and land on ungated leaves, and the layout check fails where
       a clock gate stands between the port and a spare flop's clock pin.
     - ``make check-layout`` and ``check-final-layout``, and the damaged
       layout of ``check-layout-fault``, which puts a spare flop behind a
       gate and must fail the spares item (``check-layout`` and
       ``check-final-layout`` in runs r22 and r23, the fault target in
       ``make ci`` and on run r23's placed layout)
   * - F5
     - Decap re-derived below the need: with the clock network's power
       cut, a need taken from an old power figure, or a fill that leaves
       gaps, could go unnoticed.
     - Medium
     - The need is derived again from release 1.3's own power by part
       (Specification, section 5.7), and the final stage fails where the
       decap placed is below it.
     - The final stage's decap line, and a final stage run with a need
       above the decap placed, which stopped (run r20)
   * - F6
     - A power figure taken on another workload or a shorter window: a
       lighter test, or a window that leaves out busy cycles, would show
       less power than the block draws.
     - Medium
     - The power goals stand in the release's sign-off configuration,
       which takes the locked testbench's workload, and a goal holds the
       workload's window at or above release 1.2's 188,106 ns.
     - ``signoff``'s power check and goals on the release (runs r22 and r23)
   * - F7
     - A cell that drives nothing, left by the router's antenna repair as a
       load on a clock leaf net, is taken for a cell of the tree: the
       leaf net then counts as a trunk, the rule check fails its met1
       wires, and the clock power breakdown stops on the open output.
     - Low
     - The rule check counts a cell with no driven output as a load, and
       the breakdown counts such a cell as an other clock cell and names
       it (commit 15f59b3).
     - ``make check-rules`` and ``check-rules-fault`` and ``make
       clock-power`` on the release's routed database (runs r22 and r23)
   * - V1
     - At 10 ns a closed block sits within tens of picoseconds of zero
       setup slack, so the supply droop that section 5.7 allowed for out
       of the slack at 80 MHz (0.29 ns against +2.476 ns) is no longer
       covered.
     - High
     - The droop and its cost are derived again at 100 MHz for the decap
       placed (Specification, section 5.7), and the release's setup slack
       must cover the cost (section 7).
     - ``signoff`` slack on the release against the derived cost (run r27)
   * - V2
     - The locked testbench sets its reset lengths in ns and ``tb_clk`` at
       exactly four core periods, so at 10 ns the resets run longer than
       their minimums and every ``tb_clk`` edge meets ``clk`` at one phase.
     - Medium
     - A project check runs every locked run at 12.5 ns, where the resets
       are at their minimum lengths, and at 9.7 ns, where the ``tb_clk``
       edges step over every phase of ``clk`` (Verification Plan, section
       5.1).
     - ``make check-bench-periods`` and ``check-bench-periods-fault``, in
       CI and in the release run (run r27)
   * - V3
     - Insertion and skew on the four placements judged by ``signoff``'s
       clocks item, which bounds neither, would pass a tree that misses
       release 1.3's clock targets.
     - Medium
     - Each placement is judged by the project's clock check in both modes
       at three corners, besides ``signoff``'s clocks and slack items.
     - ``make check-clocks`` on the four placements (runs r26 and r27)
   * - V4
     - Power goals with an allowance taken before any run shows a cause
       would hide a regression of the energy per cycle.
     - Medium
     - The goals are release 1.3's energy per cycle at 100 MHz (27.5 and
       148.75 mW), and the clock network is broken down by part against
       release 1.3's parts.
     - ``signoff``'s goals and ``make clock-power`` on the release (runs
       r25 and r27)
   * - V5
     - A module proof of mutant 109 at ``dlf_merge_ctrl``'s outputs differs
       at ``table_closed`` by design of the mutant, so it proves nothing
       about the ports.
     - Medium
     - The mutant is taken to a miter of the merge control and leaf 15 with
       the ingest lanes shared, whose boundary (every merge control output
       but the mutated entry, and leaf 15's requests and link) is stated
       with its assumptions (Verification Plan, section 6). A proof at the
       ports, at the merge stream with all leaves, bank read ports and
       merge nodes, was not reached, so the mutant stays listed as
       inferred, with what was tried.
     - ``make mutant-109`` (outside CI): its cover, the scripted case in
       which leaf 15's requests differ, and the same case without the
       mutation
   * - V6
     - A leaf whose clock pins lie on both sides of a macro row's edge: on
       the third placement of the first 100 MHz builds such a leaf drove a
       write-port register in the north channel at 175.9 ps of clock-pin
       slew at tt, over the 150 ps limit.
     - High
     - Clusters are split at the street's edges, each side's leaf has its
       pair at its own centre, and row leaves hang on buffers of their own
       beside the tap's root (Specification, section 4.1).
     - ``make check-leaves`` and ``check-leaves-fault``, and ``signoff``
       clocks on the four placements (runs r26 and r27)
   * - D1
     - A derivative that ends global routing with congested edges writes
       no routed database, so nothing can be signed off or handed over.
     - High
     - After three well-founded attempts the best one would go on with
       its count of congested edges as the derivative's overflow limit,
       listed as a miss. The floorplan trials found the causes instead
       (Specification, sections 9.2 and 9.3), and every placement of the
       release's settings ends global routing with no congested edge.
     - The routing stage's count on the trials and the four placements
       (runs r28 and r29) and on the release (run r30)
   * - D2
     - Two whole sign-offs one after the other take about 2.5 hours of an
       eight-hour session.
     - High
     - ``make signoff`` builds both blocks side by side within
       ``THREADS``, each with its project checks. Their sign-off runs take
       turns, since one with the other block's checks beside it took the
       machine to 28 GB of its 48 GB. Every attempt and placement record
       landed before the release run.
     - The release run (run r30) and its log
   * - D3
     - A shared script changed for the derivative (the pin stage reads
       release 1.2's pin table, whose east pins stand outside a 2,950 um
       die) can move ``dlf_top``'s layout.
     - Medium
     - Every change for the derivative is a setting whose default is
       ``dlf_top``'s behaviour, and the derivative's pins come from its own
       plan. ``dlf_top``'s routed DEF must equal run r27's byte for byte.
     - ``make check-def-gate`` and ``check-def-gate-fault`` in the release
       run (run r30)
   * - D4
     - The area goal alone passes a die 3,000 um wide, and the layout check
       holds 46% and 1.5 for every block.
     - Medium
     - The derivative's limits bound the die's width and height, and its
       layout check takes its own utilization and aspect (55.2% and
       1.578) and the slot from its settings and limits. ``dlf_top``'s
       check keeps 46% and 1.5.
     - ``signoff``'s goals and ``make check-layout`` with
       ``BLOCK=dlf_top_compact`` (runs r29 and r30)
   * - D5
     - At the slot's width the row ends hold no cell rows, and the end
       macros' write controls lie 155 to 200 um from a buffer (0.28 to
       0.34 ns with a buf_4, over 0.2 ns), which ``signoff`` would not flag
       on ``addr0`` (0.75 ns design limit).
     - Medium
     - Each row end keeps 28.3 um of core with 24.3 um of cell rows beside
       the end macros, and the write buses' routes are named
       (Specification, section 9.2).
     - ``make check-sram-slews`` and ``check-sram-slews-fault``: every SRAM
       input's slew at ss_100C_1v60 on the routed block, each at most
       0.2 ns (runs r28 and r30)
   * - D6
     - A street that holds the logic at its placement density lets global
       placement push leaf-buffer, merge-node and time-base registers into
       the row ends and margins, where they take row leaves, delay cells
       and long routes (29.1 mW of clock power at the tree stage against
       26.2 mW).
     - High
     - The derivative keeps global placement in the street by soft
       blockages over the bands above and below it (Specification,
       section 9.3).
     - The tree stage's clock power and delay cells and the routing
       stage's count (runs r28 and r29), ``signoff``'s clock power goal
       (run r30)
   * - D7
     - A level cell of the clock tree over gate copies in a margin and in
       the street stands in the margin, 430 um from a street copy, which
       then sets the balance's target for the whole tree (0.58 ns after
       the next unit).
     - Medium
     - The derivative splits the levels above the leaves at the street's
       edges, as the leaves are split (Specification, section 9.6).
     - The project's clock check on the four placements (run r29)
   * - N1
     - A merge node's gate enable, or a copy's ``GATE`` pin, stuck at 1
       clocks the node's entries in every capture cycle, but each entry
       keeps its value unless a store selects it, so the next state equals
       a good part's. The faults on the 15 enables and the copies' pins
       escape stuck-at and at-speed scan tests, and cost only the gate's
       power saving.
     - Low
     - None in the RTL: with one gate a node the entries need their own
       hold condition. The faults are untestable by design and are listed
       with the scan patterns (Integration Notes, section 17).
     - The review's proof of the gated node against the ungated one at the
       node's ports, which a mutant of the enable failed at step 5; not
       kept as a project target
