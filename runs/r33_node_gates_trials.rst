=================================================
Run r33: Trials of Clock Gates on the Merge Nodes
=================================================

Builds of both blocks from working trees on the way to the commit that
gates the merge nodes, 28 December, each block with 3 to 7 threads from
synthesis to the final stage or to the stage where it stopped, then
``make check-clocks`` and ``signoff run ... --only power`` with its own
``--out``. Release 1.6 (run r32) missed the goals on power (148.75 mW)
and on the clock network's power (27.5 mW) on both blocks. The nodes'
4,080 entry registers sat on ungated leaves and drew 12.8 mW of
``dlf_top``'s 31.3 mW of sequential power in r32, and their leaves a
share of its 30.16 mW of clock power, though an entry changes only when
its node stores. Slacks are the flow's own at ss on its extraction at
maximum RC, clock arrivals at placement are the tree stage's estimate at
ss on placed wires, and power is ``signoff``'s on the workload at
ss_100C_1v60.

1 A gate on each entry
======================

The first RTL gave each of a node's four entries (two a side, 68
registers each) a gate of its own, enabled by the store into that entry.
Synthesis gave 63,805 cells, 9,136 fewer than r32's netlist, since the
entries lost their hold multiplexers, and 222 gates where r32 had 162.

=====  ====================================  ===========  ==========================
Trial  Clock tree settings                   ``dlf_top``  Derivative
=====  ====================================  ===========  ==========================
s1     release 1.6's: gated leaves of up     latest       latest 3.398 ns placed;
       to 16 registers, levels of 12, 24     3.653 ns     23 congested edges after
       cells at a tap's top                  placed; 11   five relief rounds
                                             congested
                                             edges
s2     the nodes' gated leaves of up to 32   3.410 ns; 1  3.436 ns; stopped on setup
       registers and 0.15 pF                 congested    of -0.651 ns on global
                                             edge         routes before repair
s3     s2 with 36 cells at a tap's top       3.281 ns     3.150 ns; 24 edges
s4     s2 with levels of 16                  3.253 ns;    3.197 ns; 11 edges
                                             routed       (8, 8, 7, 8 and 10 over
                                                          the five rounds)
s5     s4 with the nodes' gates driving      not built    70 edges; stopped
       their registers through copies of
       up to 8
=====  ====================================  ===========  ==========================

In s1 the 4,080 registers took 485 more gated leaves than r32 had, some
eight registers a leaf, because the 68 registers of an entry stand bit by
bit beside the node's selects, among the other entries' bits, and a
cluster of one entry's registers spans the node's region. Their gate
copies put a second level of clock buffers behind five of the eight taps
(32 to 40 cells at the lowest level against at most 24 in r32), and the
latest register came 0.4 ns after r32's 3.256 ns at the same stage.
Leaves of 32 (s2) left the second level behind two taps. s3 let the
roots drive it, and s4 made the levels wider.

On s4 ``dlf_top`` routed with ``clk`` at 3.301 ns (target 3.325) and a
skew of 0.394 ns, setup +0.699 ns, and drew 133.40 mW, 24.29 mW of it in
the clock network and 19.78 mW in the registers. The derivative's
congestion lay in the street's middle at the clock trunk's column (x
1,235 to 1,304 um), where 468 node cells stood against r32's 142 and 28
gated leaf nets crossed the congested edges. Padding did not relieve it.
Trial s2's two builds ran their syntheses into the same folder at once;
both logs give the same netlist summary, and no later trial used that
netlist.

2 A gate on each node
=====================

The RTL that lands gives each node one gate, enabled by a store into
either input's buffer, and keeps the entries' hold multiplexers.
Synthesis gave 72,318 cells and 177 gates. The nodes' gated leaves hold
up to 32 registers and 0.15 pF.

=====  ======================================  ======================  ======================
Trial  Settings                                ``dlf_top``             Derivative
=====  ======================================  ======================  ======================
p1     levels of 16                            ``clk`` 3.380 ns,       3 congested edges
                                               missed; 136.93 mW,      (3, 1, 2, 2, 3)
                                               24.65 mW in the clock
p2     release 1.6's levels of 12              not built               as p1, edge for edge
p3     p2 with ten relief rounds               not built               2 edges
p4     p2 with two sites each side of the      not built               0 edges after repair,
       dense cells in the routing stage                                setup +0.108 ns on
                                                                       global routes
p5     release 1.6's clock settings, and the   ``clk`` 3.220 ns, skew  ``clk`` 3.245 ns, skew
       derivative's routing stage as p4        0.422 ns, setup         0.395 ns, setup
                                               +0.414 ns               +0.311 ns routed and
                                                                       -0.023 ns after the
                                                                       ECO stage
=====  ======================================  ======================  ======================

On p1 the latest register, a leaf buffer word, sat behind a level cell
that drove 16 cells and 0.290 pF at 0.446 ns of slew, so the levels of 12
were kept. The gates' enables on p1's workload (``make clock-power``,
flow/clock_enables.tcl) are on in 0.5% (the node nearest the leaves) to
84% (the root) of the cycles, 22% on average. A gate for each node costs
3.5 mW against a gate for each entry on ``dlf_top`` (s4) and leaves the
placement and the trees as r32 had them: 1,003 gate copies and 178 delay
cells on p2's derivative, against 876 and 249 in r32.

The derivative's three edges were one horizontal track over each in the
street's middle, on signal and gated leaf nets, and the relief rounds of
one-site padding moved them about without freeing them (p1 to p3). r32's
derivative had gone from one edge to five and then none. Two sites each
side of the dense cells while the routing stage legalizes (p4) freed
them in the first round; the derivative's settings take that since this
run. On p5 the derivative's ECO stage repaired 12 slew violations and 4
hold endpoints and routed again, and the worst setup path, a leaf
buffer's gate enable, went from +0.311 to -0.023 ns on the flow's
extraction.

3 The clusters' reach and the derivative's met1
===============================================

On p5 the sign-off's clock check failed the derivative: three clock pins
of the last node saw 144.21 ps at tt_025C_1v80, against the target of
142.5 ps. Their gated cluster held eight registers in two groups 450 um
apart, with its pair between them, and loaded 0.207 pF once routed,
0.194 pF of it wire. Half the nodes' clusters spanned less than 110 um
and 98% less than 580 um. ``dlf_top`` passed the check with 24.05 mW in
the clock network and 136.03 mW in all, setup +0.659 ns on the sign-off's
extraction, and the derivative drew 137.31 and 24.35 mW with setup
+0.247 ns.

=====  ======================================  ======================  ======================
Trial  Settings                                ``dlf_top``             Derivative
=====  ======================================  ======================  ======================
p6     p5 with the nodes' clusters within      ``clk`` passes, setup   2 edges after five
       400 um (width and height together)      +0.423 ns               rounds (5, 5, 7, 2, 6)
p7     p6 with two sites in the relief         not built               5 edges (5, 4, 3, 4, 7)
       rounds' padding
p8     p6 with the derivative's global         not built               no edge in the first
       routing taking a further 3% of met1                             global route, setup
                                                                       +0.294 ns after repair
p9     p8 built through                        as p6                   0 router markers,
                                                                       setup +0.423 ns
=====  ======================================  ======================  ======================

The sign-off's slack and clock checks passed p6's ``dlf_top`` and p9's
derivative::

   dlf_top          PASS  clocks  22 of 22 items passed; setup_slack_ns=0.5034 hold_slack_ns=0.10688
   dlf_top_compact  PASS  clocks  22 of 22 items passed; setup_slack_ns=0.48118 hold_slack_ns=0.094192

and the project clock check gave ``clk`` 3.234 ns with 0.471 ns of skew
on ``dlf_top`` and 3.251 ns with 0.436 ns on the derivative. Commit
a94f3f6 holds p6's ``dlf_top`` and p9's derivative.

The derivative's edges lay beside the taps' column in the upper street,
where the clock nets up to the last inverter before the registers run on
met3 and met4 and the lanes' buses cross to the north write channel. p8
and p9 take the derivative's met1 share for detailed routing from 15% to
12%. p7 and p8 ran the routing stage alone from p6's tree, p7 from a
worktree copy of the flow with the relief rounds' padding changed.

4 Not run
=========

No trial ran the whole sign-off. p2 to p4 built the derivative alone and
p3 and p4 its routing stage alone, from p2's tree. s1 to s3 and s5 ran no
project script, and s4 and p1 the clock check alone. p5 ran the project
checks of the layout, the clock check, the rule, leaf, SRAM slew, reset
and scan checks, and the sign-off's power, slack and clock checks; p6 and p9 the
project clock check and the sign-off's slack and clock checks.
