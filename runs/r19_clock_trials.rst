=================================================
Run r19: Clock Tree Trials of Release 1.3
=================================================

Trial builds of the clock tree stage on 26 December, 17:20 to 19:00, each
from a placed database to the end of the tree stage (and most on to global
routing), with variants of flow/7_cts.tcl and flow/settings.tcl that were
not committed as such. The figures of a trial come from its stage log:
the latest ``clk`` register at ss_100C_1v60 on placed wires at maximum RC
with the late derate, before balancing (the latest branch as built) and
after it, and the count of balancing delay cells. The clock power figures
of the trials are those of a trial script that set the gates' enables
from run r18's workload and summed the clock group at ss. It read 28.10
mW on release 1.2's tree at the same stage, against the sign-off's 27.87
mW, and from trial z1 on it read placed wires, before that global routes,
which read about 8% higher (run r18); (gr) marks those. They rank the
trials and no more. Trials A1 and A2 ran the committed estimate of the
stages (``report_clock_power``) on placed wires, which replaced it.

Four placements served:

=====  ==================================================================
Name   Placed database
=====  ==================================================================
P0     release 1.1's sources, this session's first build (that of run r13)
P1     release 1.2's sources folded into the tree, the release's placement
G      P1's sources with clock gates on the merge nodes' entries and the
       bank write ports (the RTL trial of attempt 3)
B      P1's sources with clock gates on the bank write ports alone
=====  ==================================================================

Release 1.2's tree reached its latest register at 3.29 ns before balancing
and 3.31 ns after it on P0, and at 3.508 ns after it on P1. The breakdown
of run r18 gave the targets of the attempts: the gate copies and the
levels that feed them (3.7 and 9.1 mW), the leaf pairs (12.5 mW), and the
balancing cells (2.1 mW).

1 Attempt 1: gated leaves
=========================

Copies of the leaf buffers' gates, each with three or four registers,
made 1,131 of the 1,408 gate cells, each clocked in every cycle, for
enables that are on in 1.3% of the cycles. The trials gave each such gate
a copy and a clkbuf_16 at the centre of each cluster of up to 16 of its
registers instead, and left the tree above as it was.

=====  ===============================================  =======  ========  ======  ==========
Trial  Change (P0 unless named)                         Before   After     Delay   Clock
                                                        (ns)     (ns)      cells   (mW)
=====  ===============================================  =======  ========  ======  ==========
g1     gated leaves on every gate                       n/a      3.602     608     25.4 (gr)
g4     roots drive up to 16 top cells                   3.715    3.781     820     26.3 (gr)
g6     up to 24 top cells                               3.328    3.390     467     24.9 (gr)
g8     24 top cells on roots of 6                       3.256    3.333     516     25.0 (gr)
g10    g8 with clkinv_2 leading the leaf pairs          3.227    3.298     334     23.5 (gr)
h1     g10 with clkinv_8 roots                          3.185    3.243     313     23.3 (gr)
h2     h1 with gated leaves of up to 10 registers       3.446    3.498     405     26.0 (gr)
h3     h1 with one copy for three gated leaves          3.416    3.484     637     24.5 (gr)
=====  ===============================================  =======  ========  ======  ==========

A gate and its buffer take about 0.3 ns more than a leaf pair at the slow
corner, so the gated leaves were the latest branches, and the leaf pairs
took delay cells to reach them. With fewer cells to feed, each tap needed
fewer levels, but the levels' wires grew: the latest branch came at the
same time as release 1.2's until the roots were allowed more cells (g6)
and smaller, faster-switching cells led the pairs and drove the trunk's
taps (g10, h1). Smaller gated leaves (h2) and gates shared by several
leaves (h3) both made more or slower cells at the top. The taught figure
was placement: h1's settings on P1 (trial A1 below) gave 3.778 ns.

2 Attempt 2: trunk cut by the sinks' weight
===========================================

The trunk halved the street by area, and the taps over the dense half
needed a level more. The cut now falls where the sinks' weight halves,
a clock gate counting 1 and a register 1/16.

=====  ===============================================  =======  ========  ======  ==========
Trial  Change                                           Before   After     Delay   Clock
                                                        (ns)     (ns)      cells   (mW)
=====  ===============================================  =======  ========  ======  ==========
y0     h1 on P0                                         3.194    3.278     315     n/a
y1     h1 with the weighted cuts on P0                  3.178    3.164     366     23.7 (gr)
A1     h1 on P1                                         3.730    3.778     654     23.4
A2     h1 with the weighted cuts on P1                  3.237    3.297     481     23.0
=====  ===============================================  =======  ========  ======  ==========

The weighted cuts took 0.11 ns off on P0 and 0.48 ns on P1, whose dense
half is denser, and the taps' roots came within 0.03 ns of each other.

3 Attempt 3: clock gates in the RTL
===================================

Run r18 found 5,004 of the 8,594 ungated registers idle, 2,422 of them in
the merge nodes' entry buffers (6.8 mW). A trial RTL gave each entry of a
merge node and each bank write port a clock gate (``dlf_clock_gate``, as
the leaves' buffers have), which removed their enable multiplexers. The
locked testbench passed on it (10 of 10 runs) and synthesis gave 56,212
cells against 64,793. The tree then had 194 gates and 1,173 gated leaves.

=====  ===============================================  =======  ========  ======  ==========
Trial  Tree (on G unless named)                         Before   After     Delay   Clock
                                                        (ns)     (ns)      cells   (mW)
=====  ===============================================  =======  ========  ======  ==========
q2     inverter leaves, buffer levels above them        3.661    3.776     755     24.5 (gr)
m020   gated leaf pairs, levels split by load           3.586    3.712     708     18.9 (gr)
s1     q2 with the latest branches' drivers split       3.662    4.657     1,156   27.0 (gr)
t1     q-tree with the weighted cuts                    3.575    3.632     530     n/a
w1     gates at the top, inverter leaves under them     3.493    3.708     394     n/a
y1     h1 with the weighted cuts                        3.554    3.583     517     n/a
n/a    release 1.2's tree                               n/a      3.680     1,096   n/a
bank   y1 on B (bank write ports alone)                 3.654    3.645     684     n/a
=====  ===============================================  =======  ========  ======  ==========

Every tree tried put the latest register at 3.5 ns or later, over the
specification's limit, because the gated registers' branches hold a gate
and a buffer, and 9,000 of the 14,393 registers were then behind gates:
the items at the top of the taps doubled. The bank write ports alone,
near the macros and far from the taps, cost 0.4 ns. Splitting the drivers
of the latest branches (s1) loaded the level above and made the next
round later each time. The RTL change was withdrawn. It stays the largest
line of the power that the margins leave (section 5.7 of the
specification).

4 Final choice
==============

On P1 with the weighted cuts (A2), the filter window's gate, on in 82% of
the cycles, went back to plain copies, as a gated leaf's buffer then
toggles nearly as often as a leaf pair (z2). Clock buffers in place of
plain ones on the levels drew less (z3), and a balance tolerance of 0.40
ns left fewer delay cells (z6).

=====  ===============================================  =======  ========  ======  ==========
Trial  Change (P1)                                      Before   After     Delay   Clock
                                                        (ns)     (ns)      cells   (mW)
=====  ===============================================  =======  ========  ======  ==========
A2     weighted cuts                                    3.237    3.297     481     23.0
z2     the window's gate on copies                      3.176    3.156     405     22.6
z5     clkbuf_16 levels, tolerance 0.35                 3.212    3.171     373     22.0
z6     clkbuf_16 levels, tolerance 0.40                 3.212    3.142     247     21.5
=====  ===============================================  =======  ========  ======  ==========

Trial z6 is commit 6cf89b5. Its routed build gave the project's clock
check, at ss_100C_1v60 with the late derate, ``clk`` insertion 3.215 ns
with 0.435 ns of skew on the rising edge and 0.451 ns on the falling
one, against release 1.2's 3.325, 0.400 and 0.508 ns on its own
placement (run r14), and the stages' estimate read 21.41 mW on placed
wires and 22.77 mW on global routes. Sixteen taps (trials e1 to e4, 3.49
to 3.77 ns) and inverter levels (q-series) were tried and dropped. The
other placements are in run r20.

5 The attempts on four placements
=================================

Each attempt was then built to the end of the tree stage on the four
placements of run r20 (seed 1, the release's, and seeds 2 to 4) from the
same placed databases. Release 1.2's tree ran from commit 47446fd's
stage, attempts 1 and 2 from commit 6cf89b5's with the settings of trials
A1 and A2, and the final tree is commit 8d78bf4, with the two fixes that
run r20's placements called for. The figures are the tree stage's: the
latest and earliest ``clk`` register at ss_100C_1v60 on placed wires at
maximum RC with the late derate, and the committed estimate of the clock
network's power there. The RTL gates of attempt 3 change the netlist and
so the placement, and ran on seed 1's sources alone (section 3). The
breakdown of the power by part was run on the baseline (run r18) and the
release (run r22) only, as it needs the sign-off's power check.

==========================  ===============  ===============  ===============  ===============
Tree                        Seed 1           Seed 2           Seed 3           Seed 4
==========================  ===============  ===============  ===============  ===============
Release 1.2, latest (ns)    3.508            3.460            3.761            3.428
  spread (ns), power (mW)   0.465, 28.7      0.444, 28.1      0.544, 29.8      0.435, 28.2
Attempt 1 (A1)              3.778            3.689            3.974            3.734
                            0.482, 23.4      0.413, 23.0      0.587, 23.4      0.519, 23.2
Attempt 2 (A2)              3.297            3.232            3.751            3.220
                            0.429, 23.0      0.434, 22.7      0.512, 23.1      0.434, 23.2
Commit 6cf89b5              3.142            3.132            4.006            3.130
                            0.438, 21.4      0.399, 21.3      0.458, 23.8      0.454, 21.7
Final (8d78bf4)             3.159            3.173            3.381            3.175
                            0.433, 21.0      0.439, 21.6      0.443, 23.0      0.451, 22.2
==========================  ===============  ===============  ===============  ===============

These placements carry the pins that the IO placer chose for release
1.2's netlist, which run r21 found moved from release 1.2's places; the
final tree on the four placements with release 1.2's pins is in run r20,
section 4.

The gated leaves took 5 mW off every placement and the weighted cuts
0.4 to 0.5 ns off three of them. Seed 3's dense part beat the cuts until
the sinks joined the taps of their own parts (run r20), and its latest
register at the tree stage stays 0.2 ns behind the others'. The routed
figures of the final tree are in run r20.

