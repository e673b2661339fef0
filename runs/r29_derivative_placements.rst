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
decap need of Specification 9.7, which only the final stage reads.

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

2 Second round
==============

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
