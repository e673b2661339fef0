=========================================================
Run r20: The Clock Tree of Release 1.3 on Four Placements
=========================================================

Routed builds of the clock tree of run r19 on the release's placement
(seed 1) and on three others drawn with the placer's seed (seeds 2 to 4,
``PLACE_SEED``), each from a clean clone with its own spares and tree,
26 December, 18:55 to 22:40. Each build ran the flow to the final stage,
the project's clock check (``make check-clocks``) and ``signoff run
--only clocks,slack`` with its own ``--out``. Four rounds were needed:
the first two each showed a fault of the tree that the next commit
mended, and after the third, run r21 found that the IO placer had moved
the pins from release 1.2's places, so the fourth round built the four
placements again with release 1.2's pins.

1 First round, commit 6cf89b5
=============================

=====================================  ============  ============  ============  ============
Figure                                 Seed 1        Seed 2        Seed 3        Seed 4
=====================================  ============  ============  ============  ============
Latest register, tree stage (ns)       3.142         3.132         4.006         3.130
``clk`` insertion, rise (ns)           3.215         3.228         3.967         3.183
``clk`` skew, rise / fall (ns)         0.435/0.451   0.426/0.441   0.336/0.529   0.469/0.469
=====================================  ============  ============  ============  ============

On seed 3 one tap held twice the cells of the others and needed a level
more. The trunk's cuts had balanced the sinks' weight of each part, but
each sink went to the tap whose centre was nearest, and across an uneven
cut that is often the other part's. The sign-off's clock check on seed 1
failed the clock-pin slew::

   fail slew/func/tt_025C_1v80: 171.68 ps (at most 150),
        gen_leaf[5].gen_used.u_leaf.gen_buffer[1].stored[3]$_DFF_P_/CLK; 153 of 14550 pins over

That leaf's clkbuf_16 drove four registers 470 um apart, 0.15 pF once
routed against an estimate of 0.097 pF. Commit 5f89a7d sends each sink to
the tap of its own part and drives each gated leaf with an inverter pair,
as the ungated leaves are. The window of a gated leaf's reach and a lower
load limit were tried first: the gated leaves rose from 441 to 780 and
the latest register on seed 1 to 3.367 ns at the tree stage, so they were
dropped.

2 Second round, commits 5f89a7d and 9cb2222
===========================================

Seed 3's routing stage stopped on its first build: one gcell edge at the
mouth of the clock trunk's channel stayed one track over after repair,
with only fixed trunk cells within a gcell of it, and the congestion
relief passed an empty list to the padding command. Commit 9cb2222 widens
the window by a gcell in each round that finds no cell, and the edge
cleared in the third round. The builds of the other seeds had no edge
over and are the same with either commit.

=====================================  ============  ============  ============  ============
Figure                                 Seed 1        Seed 2        Seed 3        Seed 4
=====================================  ============  ============  ============  ============
Latest register, tree stage (ns)       3.154         3.207         3.381         3.175
``clk`` insertion, rise (ns)           3.150         3.191         3.320         3.279
``clk`` skew, rise / fall (ns)         0.393/0.367   0.365/n.r.    0.378/0.372   0.477/n.r.
``signoff`` clocks                     FAIL, slew    PASS          not run       PASS
``signoff`` slack, setup / hold (ns)   +0.943/0.126  +1.905/0.128  not run       +1.848/0.100
=====================================  ============  ============  ============  ============

(n.r.: not recorded from that build.) Seed 1 still failed the clock-pin
slew, on ten pins::

   fail slew/func/tt_025C_1v80: 166.25 ps (at most 150),
        gen_bank[0].u_write.write_address[1]$_DFFE_PP_/CLK; 10 of 14550 pins over

Two write-port registers beside a macro's pins in the south margin lay
440 um from the other 26 registers of their leaf at the street's edge.
The leaf loaded its pair with 0.20 pF against an estimate under 0.15 pF.
Commit 8d78bf4 gives such sinks (in a macro row or margin and more than
200 um from their leaf's centre) a pair of their own, beside the leaf on
the same level net. Leaves of their own at the far sinks' centre put the
latest register on seed 1 at 3.504 ns at the tree stage, and were not
kept. The power check of this round's seed 1 build gave the figures from
which the specification derives the decap need of release 1.3 (section
5.7): clock network 20.53 mW, sequential 24.84, combinational 12.05 and
macros 59.56, 116.97 mW in all.

3 Third round, commit 8d78bf4
=============================

=====================================  ============  ============  ============  ============
Figure                                 Seed 1 [#]_   Seed 2        Seed 3        Seed 4
=====================================  ============  ============  ============  ============
Latest register, tree stage (ns)       3.159         3.173         3.381         3.175
``clk`` insertion, rise (ns)           3.200         3.172         3.324         3.275
``clk`` insertion, fall (ns)           2.983         2.991         3.128         3.070
``clk`` skew, rise (ns)                0.387         0.384         0.331         0.486
``clk`` skew, fall (ns)                0.398         0.394         0.324         0.470
``cfg_clk`` insertion, worst (ns)      3.075         3.070         3.257         3.046
``tb_clk`` insertion, rise (ns)        1.127         1.080         1.119         1.085
Clock-pin slew, tt, worst (ps)         125.4         124.1         213.8         127.1
Congested gcell edges before
detailed routing                       0             0             0             0
``signoff`` clocks                     PASS          PASS          FAIL, slew    PASS
``signoff`` slack, setup / hold (ns)   +2.029/0.107  +2.862/0.123  +2.499/0.119  +1.736/0.104
=====================================  ============  ============  ============  ============

.. [#] the release candidate of run r21

The clock figures are the project's clock check at ss_100C_1v60 with the
5% late derate (the scan shift mode reads the same), the slew that of
``signoff``'s clocks check at tt_025C_1v80. On seed 3 the ten pins over
are the street registers of a leaf whose cluster straddled the north
macro row's edge: its pair stood at the cluster's centre in the row, 430
um from the street registers that the load split left on it, and the
rule of commit 8d78bf4 takes out far sinks outside the street and not far
ones inside it.

4 Release pins, commit 40e7eea
==============================

=====================================  ============  ============  ============  ============
Figure                                 Seed 1 [#]_   Seed 2        Seed 3        Seed 4
=====================================  ============  ============  ============  ============
Latest register, tree stage (ns)       3.207         3.219         3.278         3.178
``clk`` insertion, rise (ns)           3.246         3.253         3.241         3.194
``clk`` insertion, fall (ns)           3.029         3.045         3.084         2.996
``clk`` skew, rise (ns)                0.365         0.414         0.323         0.445
``clk`` skew, fall (ns)                0.375         0.415         0.338         0.426
``cfg_clk`` insertion, worst (ns)      3.070         3.076         3.256         2.965
``tb_clk`` insertion, rise (ns)        1.594         1.080         1.099         1.076
Clock-pin slew, tt, worst (ps)         117.9         119.2         133.7         115.5
Congested gcell edges before
detailed routing                       0             0             0             0
``signoff`` clocks                     PASS          PASS          PASS          PASS
``signoff`` slack, setup / hold (ns)   +2.476/0.132  +2.282/0.127  +2.319/0.129  +2.437/0.137
=====================================  ============  ============  ============  ============

.. [#] the release build of run r22

With release 1.2's pins every placement meets every clock target of the
specification (section 7): ``clk`` and ``cfg_clk`` insertion at most
3.325 ns, skew at most 0.57 ns on each edge, clock-pin slew at most
142.5 ps at tt, and ``tb_clk`` within 3.5 ns, with no congested gcell edge
before detailed routing and every ``signoff`` slack item passing in both
modes at the slow and fast corners. The third placement's leaf of the
third round does not recur, since its clusters formed differently around
the released pins; the rule that would prevent it is listed in the
README's weaknesses. Seed 1's ``tb_clk`` reaches its registers 0.5 ns
later than the other seeds', since its timebase lies about 950 um from the
pin on the south edge, behind three levels of buffers (limit 3.5 ns).

5 Thread counts
===============

The routed DEF of seed 1 has the same SHA-256 built at 4, 8 and 12
threads, at commit 8d78bf4 (8 threads: run r21) and at commit 40e7eea
(8 threads: run r22), as it had at commit 9cb2222 at 4, 5 and 12 threads:

=======  ==================================================================  ==================================================================
Threads  SHA-256 of 11_final.def, commit 8d78bf4                             SHA-256 of 11_final.def, commit 40e7eea
=======  ==================================================================  ==================================================================
4        f4e69e0f557acce5a1190c9c4779821cc2b4f79ef79c83f1a144f6b09bf2dbf5    26a64c2769e795bbcbf6a3a01f9fea22518399032ac614903d912339ef1f05cb
8        f4e69e0f557acce5a1190c9c4779821cc2b4f79ef79c83f1a144f6b09bf2dbf5    26a64c2769e795bbcbf6a3a01f9fea22518399032ac614903d912339ef1f05cb
12       f4e69e0f557acce5a1190c9c4779821cc2b4f79ef79c83f1a144f6b09bf2dbf5    26a64c2769e795bbcbf6a3a01f9fea22518399032ac614903d912339ef1f05cb
=======  ==================================================================  ==================================================================

6 Checks seen to fail
=====================

The final stage's new decap check ran once on seed 1's routed database
with a need of 20,000 pF in place of the derived 5,790 pF, and stopped::

   Error: 11_final.tcl, 186 decap of 9981.8 pF is below the block's need of 20000.0 pF

The layout check's new rule on spare flops failed its damaged layout
(``make check-layout-fault``)::

   FAIL spares ... 2 faults {spare_c00r0_flop_0 is sky130_fd_sc_hd__sdfxtp_2, not sky130_fd_sc_hd__sdfxtp_1}
        {spare_c01r0_flop_1 behind clock gate gen_leaf\[0\].gen_used.u_leaf.gen_buffer\[0\].u_gate.u_gate}
   damaged layout failed as expected
