=========================================================
Run r14: The Clock Tree of Release 1.1 on Several Builds
=========================================================

The flow of commit d2ef868 (clean clones of commit e561398, whose flow
differs only in comments) taken from synthesis through routing and the
project's clock check at 4 and 12 threads and on three placements drawn
with other seeds, 26 December, 10:02 to 10:55. The release run r13 is the
build at 8 threads. The builds answer section 3 of release 1.1's brief
for the clock tree that closed the clock-pin slew (run r12).

1 Thread counts
===============

The routed layouts at 4, 8 (run r13) and 12 threads are byte-identical:
the three DEF files have the same checksum, and so do the routed trial 7
of run r12 and these. The project's clock check ran on each build at
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 in both modes, and passed
every item on each.

=====================  ==========  ==========  ==========
Figure, ss_100C_1v60   4 threads   8 threads   12 threads
=====================  ==========  ==========  ==========
``clk`` insertion      3.325 ns    3.325 ns    3.325 ns
``clk`` skew, rise     0.400 ns    0.400 ns    0.400 ns
``clk`` skew, fall     0.508 ns    0.508 ns    0.508 ns
``cfg_clk`` insertion  3.159 ns    3.159 ns    3.159 ns
``tb_clk`` insertion   1.044 ns    1.044 ns    1.044 ns
Setup slack, flow      +1.416 ns   +1.416 ns   +1.416 ns
=====================  ==========  ==========  ==========

The thread count therefore draws no new placement, as in run r10, and
the placer's seed (``PLACE_SEED``) stands in for other placements.

2 Placements
============

Seed 1 is the release's placement at 8 threads, seeds 2 to 4 ran at 4
threads, each with its own placement, spare clusters and clock tree. The
table gives the project's clock check at ss_100C_1v60 in the functional
mode (the scan shift mode reads the same), with the late derate on the
insertion delays and the parts, and ``signoff``'s clock-pin slew at
tt_025C_1v80 from a run of its ``clocks`` check alone on each build.
Run r10's figures for the same seeds, with the tree of release 1.1's
first candidate, are in brackets.

=================================  ===============  ===============  ===============  ===============
Figure                             Seed 1           Seed 2           Seed 3           Seed 4
=================================  ===============  ===============  ===============  ===============
``clk`` insertion, rise (ns)       3.325 (3.425)    3.455 (3.575)    3.333 (3.427)    3.330 (3.467)
``clk`` insertion, fall (ns)       3.146 (3.329)    3.292 (3.454)    3.139 (3.321)    3.162 (3.346)
``clk`` skew, rise (ns)            0.400 (0.342)    0.363 (0.399)    0.488 (0.352)    0.360 (0.369)
``clk`` skew, fall (ns)            0.508 (0.493)    0.503 (0.606)    0.537 (0.467)    0.469 (0.545)
``cfg_clk`` insertion, fall (ns)   3.159 (3.353)    3.348 (3.369)    3.158 (3.388)    3.172 (3.381)
``tb_clk`` insertion, rise (ns)    1.044 (1.043)    1.066 (1.066)    1.049 (1.049)    1.361 (1.342)
Port and input buffer (ns)         0.431            0.426            0.418            0.432
Trunk to the taps (ns)             1.077            1.097            1.120            1.067
Spread of the taps (ns)            0.181            0.151            0.178            0.136
Trees behind the taps (ns)         1.817            1.933            1.795            1.832
Clock-pin slew, tt, worst (ps)     132.5 [#]_       140.2            138.4            143.2
Setup slack, flow, max RC (ns)     +1.416           +2.014           +0.751           +1.303
=================================  ===============  ===============  ===============  ===============

.. [#] run r13's ``signoff``; 132.5 ps on the same layout in run r12

Every build meets every limit of the project's clock check at the three
corners in both modes and the sign-off's clock-pin slew. The latest
``clk`` register spreads over 0.130 ns (3.325 to 3.455 ns) across the
four placements, against 0.150 ns in run r10, and lies 0.10 to 0.14 ns
earlier on each seed than there. Seed 2 is again the latest and keeps
0.045 ns under the limit: its trees take 0.12 ns more than seed 1's.
Its falling-edge skew is 0.503 ns (0.606 ns in run r10).

The trunk's taps spread over 0.14 to 0.18 ns (0.05 to 0.12 ns in run
r10), as the split roots add load to the trunk's last inverters where a
tap has more than four cells at its top, and the balancing takes that
spread up.

Seeds 2 and 3 stopped in run r10's routing stage with one congested gcell
edge after repair. With the tree of commit d2ef868 both routed globally
with none, so the new relief of the routing stage (padding around an edge
that stays over) did not act on any of the four builds; it acted once on
a trial of run r12.

The figures come from the flow of commit d2ef868, from the logs of
``make check-clocks`` and of ``signoff run --only clocks`` in each
build's folder.
