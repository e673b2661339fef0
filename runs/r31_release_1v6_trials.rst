==============================================
Run r31: Trials of Release 1.6
==============================================

Builds of both blocks from working trees on the way to commit 0c684fb,
27 December, each block with 4 to 6 threads from synthesis to the final
stage, then ``make check-clocks`` and ``signoff run ... --only power`` with
its own ``--out``. The trials decide how the leaves meet the one-lane
rate of the release issue, and what that costs. Slacks are the flow's own
at ss on its extraction at maximum RC, and power is ``signoff``'s on the
workload at ss_100C_1v60.

1 Leaf depth and grant rule
===========================

The first trial, t1, took the leaf to eight entries with the round-robin
grant. Synthesis gave 73,853 cells and 18,553 registers against 65,707
and 14,465 with four. The macro stage stopped at once::

   Error: 2_macros.tcl, 79 gen_bank\[0\].u_sram_high.u_macro is reached by no engine's tdata

Its trace from a macro's write data back to the engines' ``tdata`` went
six cells deep and, on the new netlist, reached none of that macro's
bits. It goes twelve deep since commit e3fcb2e, and every macro then found
its engine. ``dlf_top`` routed, but the clock check failed it::

   FAIL clk/rise/func/slow     insertion 4.040 ns (target 3.325), skew 0.403 ns (target 0.57)
   FAIL cfg_clk/fall/func/slow insertion 3.905 ns (target 3.325), skew 0.141 ns (target 0.57)

This is the first run of the check with the specification's targets
(commit 47690a9), and it failed as it should on this layout. The derivative
stopped in the routing stage with 571 congested gcell edges after five
relief rounds, in the leaves' region of the street, and with -0.73 ns of
setup on global routes before repair. ``dlf_top`` drew 159.42 mW, 36.34 mW
of it in the clock network.

Meanwhile the testbench showed that eight entries do not mend the fault.
With the round-robin grant the one-lane tiles took 238, 239, 238 and 238
cycles for 1, 4, 8 and 16 runs, and random sweeps of 130 tiles a split
still had slow tiles. The cause is in the tree: its node buffers take some
three entries a leaf in the first cycles of a merge, and with every run in
one bank the port's one read a cycle cannot give them back while the root
takes one a cycle. A leaf that the tree then drains competes in
round-robin order with leaves that it does not drain. The sweeps below
count slow tiles out of 130 a split, from the testbench in scratch copies
at ``FAN_IN`` = 16.

===============================  ======  ======  =======
Leaf entries and grant           4 runs  8 runs  16 runs
===============================  ======  ======  =======
4, round-robin (release 1.5)     130     130     130
8, round-robin                   18      41      2
4, neediest                      79      41      13
5, neediest                      0 to 9  2       0 to 1
6, neediest (release 1.6)        0       0       0
8, neediest                      0       0       0
===============================  ======  ======  =======

The bank port now grants among the leaves that will hold the fewest
entries (commit 8f4f7f5), and a leaf holds six. With ``FAN_IN`` = 32 in a
scratch copy, 180 tiles of 32 runs and 50 of 24 were all at 238 cycles.
Burstier tiles, with one to eight consecutive detections drawn into each
run, still ran slow at six entries: 29 of 50 tiles of 8 runs and 38 of 50
of 16 runs, the worst 247 cycles for 238. Eight entries left 2 of 50. No
such case is in the bench.

2 Builds
========

Trial t2 is the release's RTL with four entries and the round-robin
grant, t3 the release's leaf and grant, t4 t3 with gated leaves of up to
32 registers and 0.15 pF, and t5 t3 with the gated leaves split at the
street's edges (commit 3ab7daa).

=========================  ========  ========  ========  ========  ========
Figure                     t2        t3        t4        t5        Target
=========================  ========  ========  ========  ========  ========
``dlf_top`` setup          +0.596    +0.641    +0.171    +0.076    0
``dlf_top`` clk insertion  3.066     3.353     3.408     3.294     3.325
at ss (ns)
``dlf_top`` gate copies,   410, 277  866, 517  585, 564  865, 568
delay cells
``dlf_top`` power (mW)     146.96    152.62    152.22    152.89    148.75
``dlf_top`` clock power    26.27     29.91     29.55     30.16     27.5
(mW)
Derivative setup           +0.483    +0.285    -0.036    +0.285    0
Derivative clk insertion   3.172     3.161     3.249     3.161     3.325
at ss (ns)
Derivative power (mW)      n/a       150.52    151.75    150.52    148.75
Derivative clock power     n/a       27.73     28.42     27.73     27.5
(mW)
=========================  ========  ========  ========  ========  ========

The six entries and the grant cost ``dlf_top`` 5.7 mW, 3.6 mW of it in
the clock network. The leaf buffers' 96 gates took 670 copies on t3
(``make clock-power``), since the words of a leaf spread over more of the
street and their gated clusters split on load, and the balance took 517
delay cells against 277. Larger gated leaves (t4) cut the copies to 585
but made the latest register later and saved 0.4 mW on ``dlf_top``, and
the derivative drew more, so they were not kept. The power goals stay
open in signoff/pending.

On t3 the leaf check failed ``dlf_top``::

   _000631__copy_7_gated_leaf_0_drive: pair in the north, sinks in the street
   LEAF CHECK FAIL (1)

The gated cluster of a leaf buffer word held three registers at the
street's north edge and one in the north margin, so its pair stood in a
write channel between them. Gated clusters were never split
at the street's edges as the leaf clusters are. Commit 3ab7daa splits
them, and t5 passed the leaf check with ``clk`` at 3.294 ns, inside its
target. The derivative had no such cluster, and its routed DEF on t5
equals t3's. The layout check also failed both blocks on t3 against the
outline's 46% and the derivative's 55.2% (placed 49.2% and 59.0%), which
commit 5c5a116 moves to release 1.6's 47.5% and 56.9%.

The crossing check (``--only crossings``) on t1's placed ``dlf_top`` found
exactly two crossings of ``tb_rst_n``, into the first stages of the
time base's synchronizer and of the timestamp flag's, which the narrowed
reset entry names.

3 Not run
=========

No trial ran the whole sign-off, and t2 and t4 ran no project script but
the clock check. The one-lane sweeps are samples and prove no bound.
