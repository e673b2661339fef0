==================================================
Run r29: Four Placements of the Compact Derivative
==================================================

Routed builds of ``dlf_top_compact`` on the release's placement (seed 1)
and on three others drawn with the placer's seed (seeds 2 to 4,
``PLACE_SEED``), each from a copy of the working tree with 3 threads,
27 December. Each build ran the flow to the final stage, then ``signoff
run signoff/dlf_top_compact.toml --only clocks,slack`` with its own
``--out``, ``make check-clocks`` (both modes, three corners) and ``make
check-leaves``, all with ``BLOCK=dlf_top_compact``. The second round
built the four placements with the settings of commit 607850a and the
decap need of Specification 9.7, which only the final stage reads. The
rule check then failed on seed 1, and the third round, at commit
4b92885, is the release's.

1 First round
=============

The first round had met1's share at release 1.4's 0.2. Seed 2's routing
stage stopped::

   congestion round 1: 3 edges over, 65 cells padded
   congestion round 2: 3 edges over, 113 cells padded
   congestion round 3: 5 edges over, 275 cells padded
   congestion round 4: 3 edges over, 275 cells padded
   congestion round 5: 5 edges over, 375 cells padded
   Error: 8_groute.tcl, 67 global routing leaves 3 congested gcell edges

The three edges were horizontal, at x 1,166 um and y 1,111 to 1,221 um,
with 15 to 19 tracks a gcell: the upper street beside the taps' column,
where the lanes' buses cross to the north write channel (run r28). The
other seeds routed, and seeds 1 and 4 ended at -0.019 and -0.003 ns of
setup on the flow's own extraction. The derivative's global routing then
took met1's share to 0.15, as run r28's trials t5, t8 and t12 to t15 had
done, and the four placements were built again.

2 Second round, commit 607850a
==============================

Seed 1 repeats trial t15 of run r28 byte for byte: its routed DEF, built
with 3 threads, equals t15's, built with 4 (SHA-256 511ae03e...). The
targets are those of Specification 9.8.

====================================  =============  =============  =============  =============  ==========
Figure                                Seed 1         Seed 2         Seed 3         Seed 4         Target
====================================  =============  =============  =============  =============  ==========
Congested edges after repair, and     1, 0 after     0              0              1, 0 after     0
after relief                          one round                                    one round
Setup, hold (``signoff``, ns)         +0.747/+0.139  +0.624/+0.140  +0.884/+0.103  +0.193/+0.101  0 or more
``clk`` insertion at ss, rise/fall    3.085/2.901    3.134/2.966    3.101/2.922    3.139/2.949    3.325
(ns)
``clk`` skew at ss, rise/fall (ns)    0.475/0.434    0.460/0.467    0.385/0.385    0.392/0.361    0.57
``cfg_clk`` insertion at ss,          2.788/2.852    2.844/2.915    3.013/3.084    2.947/3.030    3.325
rise/fall (ns)
``cfg_clk`` skew, rise/fall (ns)      0.151/0.153    0.173/0.182    0.154/0.157    0.209/0.228    0.57
``tb_clk`` insertion (ns)             1.109          1.093          1.095          1.133          3.5
Clock-pin slew at tt (ps)             125.8          121.8          112.9          116.9          142.5
Leaves, each on one side              876            885            669            803            every leaf
Tree stage: delay cells, clock power  120, 26.16 mW  167, 26.63 mW  346, 25.89 mW  216, 26.05 mW
(placed wires)
Decap placed (pF)                     6,447          6,426          6,556          6,346          4,740
====================================  =============  =============  =============  =============  ==========

Every placement passed ``signoff``'s clocks and slack items (22 and 42),
the project's clock check in both modes at the three corners, and the
leaf check. The insertion and skew are the larger of the two modes at
ss, as the clock check reports them. Seed 4's setup slack of +0.193 ns is
the thinnest: its ECO stage's 1,004 hold buffers took setup to -0.416 ns
on the new wires before the repair's second round brought it back to
+0.007 ns, and the sign-off's extraction reads it at +0.193 ns. Seed 3
built a tree of 30 tap roots, 416 gate copies and 290 gated leaves
against some 600 and 480 on the others, and its routing kept the lowest
clock slew.

The rule check, run on seed 1 for its hand-off views, failed::

   FAIL reserved_tracks  30 block shapes on reserved met4 tracks
   RULE CHECK FAIL (1)

The 30 shapes were four ``VSS`` straps on met4 in the east row end, at
x 2931.70 to 2933.30 um, and their 26 vias. The grid generator had added
them where the row end's rails lie beside the end macros' pins, and they
reached 0.03 um into the wire of the reserved track at x 2933.42 um. The
reserved tracks' blockages are drawn after the grid, so nothing kept the
straps off. The abstract opens every reserved track by rule, so an SoC
wire there would have touched ``VSS``. The floorplan check in CI found
the same four straps on the placed layout. Release 1.4's grid has no such
strap. Commit 4b92885 moves them, with their vias, 0.92 um west to the
middle between two reserved tracks, where they still join the same rails
and met5 straps, and checks that each supply is in one piece.

3 Third round, commit 4b92885
=============================

The moved straps change every placement a little. Each build also ran
``make check-rules`` and ``make check-sram-slews``.

====================================  =============  =============  =============  =============  ==========
Figure                                Seed 1         Seed 2         Seed 3         Seed 4         Target
====================================  =============  =============  =============  =============  ==========
Straps moved off a reserved track     4              4              4              4
Congested edges after repair, and     0              0              0              1, 0 after     0
after relief                                                                       one round
Setup, hold (``signoff``, ns)         +0.578/+0.138  +0.393/+0.137  +0.617/+0.074  +0.239/+0.140  0 or more
``clk`` insertion at ss, rise/fall    3.099/2.906    3.181/3.001    3.082/2.897    3.146/2.952    3.325
(ns)
``clk`` skew at ss, rise/fall (ns)    0.431/0.391    0.395/0.413    0.415/0.399    0.434/0.413    0.57
``cfg_clk`` insertion at ss,          2.858/2.929    2.949/3.024    2.908/2.980    2.838/2.914    3.325
rise/fall (ns)
``cfg_clk`` skew, rise/fall (ns)      0.165/0.170    0.206/0.205    0.201/0.200    0.184/0.192    0.57
``tb_clk`` insertion (ns)             1.114          1.111          1.108          1.108          3.5
Clock-pin slew at tt (ps)             119.0          119.8          119.4          119.2          142.5
Leaves, each on one side              869            870            669            808            every leaf
Rule check: trunks, padding,          0, 0, 0        0, 0, 0        0, 0, 0        0, 0, 0        0
reserved tracks
Worst SRAM input slew at ss (ns)      0.145          0.144          0.141          0.153          0.2
Tree stage: delay cells, clock power  163, 26.31 mW  265, 26.80 mW  169, 25.08 mW  230, 26.36 mW
(placed wires)
Decap placed (pF)                     6,430          6,418          6,579          6,449          4,740
Spares and ties                       798, 208       816, 212       834, 217       828, 216
====================================  =============  =============  =============  =============  ==========

Every placement passed ``signoff``'s clocks and slack items, the project's
clock check in both modes at the three corners, and the leaf, rule and
SRAM slew checks. Seed 1's setup slack of +0.578 ns covers the droop's
cost of 0.218 ns (Specification 9.7) 2.7 times. Seed 4 keeps the least
setup, +0.239 ns, after its ECO stage's hold buffers, and seed 3 the least
hold, +0.074 ns. No placement needed more than one relief round.
