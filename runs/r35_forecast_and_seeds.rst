=====================================================================
Run r35: Forecasting Read Ports, Rate Sweeps and the Seed Placements
=====================================================================

Work of 28 December toward the completion of release 1.6: the bank read
ports' arbiter, the merge rate on burst tiles, and the three placements
of each block drawn with the placer's seed. Bench figures are the
testbench's in Verilator at 12.5 ns. Clock figures at placement are the
tree stage's estimate at ss on placed wires; routed ones are ``make
check-clocks`` at ss with the late derate, and slews ``signoff run ...
--only clocks,slack`` at tt_025C_1v80, each with its own ``--out``.

1 The read ports' arbiter
=========================

Release 1.6's ports granted the leaves that would hold the fewest
entries, round robin among ties. On a tile whose runs all lie in bank 0
and take blocks of consecutive detections of the merged order, the tree
drains one leaf at a time while the port's reads go in part to leaves at
the same fill. With the port supplying exactly the root's one detection
a cycle, each read so spent is a cycle lost at the root.

The new arbiter ranks each leaf by the key of the detection that it
fetched last and grants the lowest, the leaf that the tree drains first,
with fetches for the tile after the one at the root ranked last. Three
forms were built:

========================================  ==================  ================  ==========================
Form                                      Synthesis           Burst tiles       Note
========================================  ==================  ================  ==========================
Release 1.6 (neediest first)              72,310 cells        240 to 247        the bench's new tiles fail
                                                              cycles
Tournament on the 20-bit merge key, one   79,496 cells,       238               4 levels of compare and
a bank, from the next requests            estimate 3.12 ns                      select after the leaves'
                                          over the 10 ns                        next requests
                                          clock
Pairwise ranks of the 12-bit range bin,   73,283 cells,       238               landed (commit 678c479)
compared once for all ports and           estimate within
registered; each port picks among the     0.10 ns, on a
next requests                             path it does not
                                          touch
========================================  ==================  ================  ==========================

Burst tiles are those of the merge_order run (Verification Plan, section
4.4). All twelve bench runs pass on the landed form, with the tile
latency at 14 cycles and the workload's merge rate at 100%.

2 Rate sweeps
=============

``make rate-sweep`` (commit f5087e9) ran six files of 40 random burst
tiles at each fan-in, four wide and two narrow:

==============  ====================  ====================
RTL             ``FAN_IN`` 16         ``FAN_IN`` 32
==============  ====================  ====================
Head            240 tiles, all 238    240 tiles, all 238
                cycles                cycles
Release 1.6     every file failed,    every file failed,
(commit         worst 245 to 250      worst 248 to 253
2069bec)        cycles                cycles
==============  ====================  ====================

Scratch sweeps before the target was written ran 600 more tiles of the
same kinds on the landed form, 360 at ``FAN_IN`` 16 and 240 at 32, all at
238 cycles, and tiles of 12 runs at 242 and 244 cycles on release 1.6's
RTL at ``FAN_IN`` 32.

The sign-off's mutants on commit 678c479 (``signoff run ... --only
design,bench,coverage,mutants``) left survivors 8 and 9. Survivor 8 holds
bank 1's rank term of leaf 15 at 1, so leaf 15 is granted beside the true
winner and both read one mixed address. No bench tile had 16 runs from
lane 1. Commit 9895b2e sends the 16-run burst tile from lanes 1, 2 and 3
as well. The bench with mutant 8 on then fails the merge_order run
(packet 50, slot 6), and passes with no mutant.

3 Seed placements
=================

Each placement was built from a clone of commit f60cbd9 with 3 threads
and ``PLACE_SEED`` 2, 3 or 4 to the final stage, or to the stage where
it stopped. Seed 1 is the release's placement (run r36).

=========================  ===========  ==========  ===========  ===========  ===========  ===========
Figure                     Top, seed 2  seed 3      seed 4       Derivative,  seed 3       seed 4
                                                                 seed 2
=========================  ===========  ==========  ===========  ===========  ===========  ===========
Tap roots, gate copies     14, 1,288    23, 1,157   23, 1,169    32, 1,007    26, 1,137    32, 771
clk latest at placement    3.620 ns     3.803 ns    3.503 ns     3.039 ns     3.613 ns     3.065 ns
Global routing             stopped, 38  stopped, 6  routed       routed       stopped, 2   routed
                           edges over   edges       (see below)               edges
=========================  ===========  ==========  ===========  ===========  ===========  ===========

The placements that missed spread each leaf entry's 64 registers over
400 to 650 um of the street's height, where the release's placement
keeps each in a band of 60 to 160 um (measured on the derivative's
placements from the DEF). Their leaf gates take up to half as many
copies again, and more cells behind each tap. A tap whose top items
passed 24 took a level more, so fewer roots and clk at 3.5 to 3.8 ns.

Attempt 1 (trial t1) let a tap's roots drive up to 36 cells, six to a
root. On the release's placements of both blocks the tree stage then
wrote the same DEF byte for byte, since no tap there holds more than 24
items, and it landed (commit 6ef121a). On the seeds:

==============================  ==============================================
Placement                       With attempt 1
==============================  ==============================================
``dlf_top``, seed 2             56 tap roots, clk 3.311 ns at placement;
                                global routing stopped with 26 edges over after
                                five relief rounds (38, 29, 46, 52, 34, 26)
``dlf_top``, seed 3             36 tap roots, clk 3.310 ns at placement;
                                global routing stopped with 6 edges over
``dlf_top``, seed 4             routed; ``clk`` insertion 3.458 ns (rise) and
                                ``cfg_clk`` 3.379 ns (fall) at ss, skew 0.393
                                and 0.434 ns: insertion missed
Derivative, seed 3              37 tap roots, clk 3.210 ns at placement;
                                global routing stopped with 5 edges over
Derivative, seeds 2 and 4       unchanged (32 roots, no tap over 24 items)
==============================  ==============================================

The derivative's seeds 2 and 4 routed without attempt 1 and met every
clock target of ``make check-clocks``: seed 2 at clk 3.095/2.927 ns with
skew 0.377/0.387 ns, seed 4 at 3.121/2.972 ns with 0.352/0.368 ns.
Seed 4's clock pins see at most 135.1 ps at tt. Seed 2's see 145.6 ps
at bank 1's read capture registers (19 of 17,130 pins over 142.5 ps),
within the 150 ps limit and over the target. ``make check-leaves`` passed
on both. Setup on the sign-off's extraction: +0.511 and +0.438 ns.

The congested edges of ``dlf_top``'s seed 2 lie at x 1,173 to 1,215 um
and y 504 to 635 um, inside the street's south edge, and carry the
gated leaves' clock nets of the spread entries with the node and leaf
buffers' data. Relief rounds did not converge on any of the three
stopped placements. No second or third attempt was made in this run.
