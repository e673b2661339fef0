=================================================
Run r26: Four Placements at 100 MHz
=================================================

Routed builds of release 1.4's flow on the release's placement (seed 1)
and on three others drawn with the placer's seed (seeds 2 to 4,
``PLACE_SEED``), each from a clean clone at 4 threads, 27 December. Each
build ran the flow to the final stage, the project's clock check (``make
check-clocks``, both modes, three corners) and ``signoff run
signoff/dlf_top.toml --only clocks,slack`` with its own ``--out``. The
first round, on run r25's flow, failed one placement twice, and the
trials that followed changed the routing stage's congestion relief and
the clock tree's leaves. The second round built the four placements at
commit 497968e.

1 First round, run r25's flow
=============================

Seed 1 is run r25's build. Seed 3's routing stage stopped on its first
build::

   congestion round 1: 1 edges over, 0 cells padded
   congestion round 2: 1 edges over, 3 cells padded
   congestion round 3: 1 edges over, 38 cells padded
   Error: 8_groute.tcl, 67 global routing leaves 1 congested gcell edges

The edge (1511 to 1518 um, 524 to 531 um) lies under the soft blockage at
the mouth of the channel between banks 0 and 1, at the corner of bank 0's
upper macro, where the few cells within two gcells could not free it.
Commit 037137e lets the relief look a gcell further out after a round
that left as many edges over, for up to five rounds. The third round then
padded 61 cells and the edge cleared. The other placements never enter
the relief and are unchanged by it. Seed 3's rebuild then failed the
sign-off's clock-pin slew::

   FAIL  clocks       20 of 22 items passed, 876 s
         fail slew/func/tt_025C_1v80: 175.89 ps (at most 150), gen_bank[2].u_write.write_high[26]$_DFFE_PP_/CLK; 7 of 14546 pins over

That register stands in the north channel, on a leaf whose pair and
other registers are in the street. Every placement had four or five such
leaves, with clock pins on both sides of a macro row's edge, and some had
their pair in a row, up to 480 um from the street registers that they
drove (README, section 1.5 of release 1.3, names the case).

====================================  =============  =============  =============  =============
Figure, first round                   Seed 1 (r25)   Seed 2         Seed 3         Seed 4
====================================  =============  =============  =============  =============
Setup, hold (``signoff``, ns)         +0.743/+0.125  +0.741/+0.115  +0.527/+0.117  +0.407/+0.136
``clk`` insertion at ss, rise (ns)    3.181          3.201          3.208          3.183
``clk`` skew at ss, rise / fall (ns)  0.446/0.411    0.460/0.426    0.423/0.417    0.352/0.352
``cfg_clk`` insertion at ss (ns)      3.039          3.050          3.040          3.091
Clock-pin slew at tt (ps)             118.7          136.2          175.9, fails   124.6
Leaves across a row's edge            4              5              5              4
Congested gcell edges after repair    0              0              0 (commit      0
                                                                    037137e)
====================================  =============  =============  =============  =============

2 Tree trials
=============

The leaves were split at the street's edges so that each side's part has
a pair at its own centre (commit aac9883, then 7c7aea1, which counts an
SRAM clock pin on the edge facing the street as the street's). Where the
row leaves hang decides the tree's latest branch. The latest register at
the tree stage, on placed wires at maximum RC, against the first round's
tree:

====================================================  =======  =======  =======  =======
Latest register at the tree stage (ns)                Seed 1   Seed 2   Seed 3   Seed 4
====================================================  =======  =======  =======  =======
First round, leaves across the edges                  3.164    3.159    3.286    3.188
Split by side, row leaves on the street's levels      3.419    n.r.     n.r.     n.r.
Row leaves on roots of their own on the tap nets      3.221    3.216    3.337    3.257
One buffer a row beside each root                     3.362    3.122    3.286    3.184
One buffer a row, and a second halfway out            3.526    3.263    3.268    3.258
One buffer a leaf beside each root (commit 497968e)   3.182    3.122    3.286    3.184
====================================================  =======  =======  =======  =======

On the levels, a leaf at a far SRAM clock pin (98, 1841 um) shared a net
with eight street leaves and made them 0.3 ns late, and the balance took
every branch to 3.49 ns. Roots of their own on the trunk's tap nets made
the taps 0.07 ns later (1.658 against 1.592 ns). A buffer for all of a
root's row leaves drove two leaves 900 um apart at 0.50 ns of slew, and
their pairs took 0.64 ns, so seed 1's latest register came at 3.362 ns.
A second buffer halfway out added its own delay and left the far wire as
long. With a buffer for each row leaf beside the root the latest
registers are within 0.02 ns of the first round's, and seed 2's is
earlier.

3 Second round, commit 497968e
==============================

Every item of ``signoff``'s clocks and slack checks passed on every
placement, in both modes at the three corners, and the project's clock
check passed in both modes at ss, tt and ff. Seed 1 is the release run's
build (run r27), whose routed DEF is this round's seed 1 at 4 threads.

========================================  =============  =============  ===============  =============
Figure, second round                      Seed 1 (r27)   Seed 2         Seed 3           Seed 4
========================================  =============  =============  ===============  =============
Setup, hold (``signoff``, ns)             +0.582/+0.119  +0.743/+0.137  +0.778/+0.127    +0.805/+0.111
``clk`` insertion at ss, rise (ns)        3.243          3.204          3.179            3.200
``clk`` skew at ss, rise / fall (ns)      0.473/0.485    0.438/0.442    0.402/0.409      0.421/0.429
``cfg_clk`` insertion at ss (ns)          3.029          3.054          3.040            3.041
``cfg_clk`` skew at ss, rise / fall (ns)  0.205/0.215    0.151/0.152    0.104/0.109      0.228/0.238
``tb_clk`` insertion at ss (ns)           1.070          1.116          1.090            1.098
Clock-pin slew at tt (ps)                 122.3          133.4          121.0            125.1
Leaves on one side (check-leaves)         840, pass      852, pass      855, pass        845, pass
Rounds of congestion relief               none           none           4, then 0 edges  none
Gate copies, delay cells                  566, 247       574, 256       583, 303         574, 305
Routed DEF SHA-256                        77f63fe8...    9148876e...    13f905b9...      65929414...
========================================  =============  =============  ===============  =============

The release's own placement is the latest: ``clk`` reaches its latest
register 0.082 ns inside the 3.325 ns target, where the other three keep
0.121 to 0.146 ns. Every skew keeps 0.085 ns or more to 0.57 ns, and the
clock pins keep 9.1 ps or more to 142.5 ps (seed 2). Seed 3 needed four
rounds of the congestion relief; the others none. Its setup slack is
above the release's, so no placement limits the release.

4 Threads
=========

The release's placement was built at 4 threads (seed 1 above), at 8
threads (run r27) and at 12 threads from a clean clone of commit 497968e.
The three routed DEFs have the same SHA-256,
77f63fe83771ef408a9084e43d54a31772c6c019f98d5574dc4102f57ad52a9e.

5 Not run
=========

The whole sign-off ran on seed 1 alone (run r27). The power check was not
run on seeds 2 to 4.
