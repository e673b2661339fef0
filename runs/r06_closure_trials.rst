====================================================
Run r06: Clock Structure and Routing Closure Trials
====================================================

Trial builds of 25 December, 22:20 to 23:45, on the frozen RTL, to find
the causes of run r05's misses before the next whole sign-off. The clock
trials ran the tree stage alone on one placed database with 4 threads
(trials c1 to c13 on the placement of trial t1, e1 to e4 on that of the
main build), the full trials F1 and F2 ran synthesis to global routing
with 4 threads, and the main builds ran with 8. Latencies below are from
the timer on placed wires at ss_100C_1v60, with the late derate of 5% for
the latest register and none for the mean. They are placement figures,
so they only rank the trials.

1 Clock root and insertion delay
================================

In run r05 the ``clk`` port drove 341 fF over a 1 mm detour alone (0.72 ns
and a slew of 0.89 ns), and the root buffer added 0.49 ns, so 1.21 ns
passed before the tree began. The first fix was a buf_16 or clkbuf_16
fixed beside each clock pin.

=====  ===============================================  =========  ===========
Trial  Tree                                             Mean, clk  Latest, clk
=====  ===============================================  =========  ===========
c1     input buffer, tree from the port, clkbuf_8/16                4.104
c4     as c1 in buf_8/16                                3.335
c6     as c1, gates copied to 16 registers              3.121      3.996
c7     trees from the input buffers, gates of 16        2.986      3.813
       drive their registers, clkbuf_8/16
c8     as c7 in buf_8/16                                3.056      3.754
c10    as c7 in buf_16 alone                            2.907      3.543
c13    as c7 in clkbuf_16 alone                         3.156      3.965
F2     as c10 on the final synthesis and floorplan      3.442      4.236
e1     as c10 on the main build's placement             3.054      3.833
e3     as e1, clusters of 32                            3.073      3.785
=====  ===============================================  =========  ===========

The input buffer removed the root's slew fault and cut the time to the
tree from 1.21 ns to 0.2 to 0.4 ns. Plain buffers took 0.42 ns off the
latest register against clock buffers (c10 against c13), so the trees are
built of buf_16. Letting the gates drive their registers without a tree
(c7 to e3) saved up to half a stage, but the first main build with it
routed the gated leaf registers with clock slews up to 1.29 ns at ss: the
64 registers of a leaf entry spread over some 400 um, so a gate of 16
registers drives over a millimetre of wire. Splitting the gates by span as
well (40 um) made 2,204 copies and put the latest register at 4.279 ns. The
flow therefore lets the tree builder grow and balance the gated branches,
and merges the roots that it places beside the input buffer into it. The
spread between trials of one structure (c10 to F2 to e1, 3.54 to 4.24 ns)
comes from the placement and is as large as any gain above.

2 Global routing
================

Every congested gcell edge of run r05 was vertical, in the two channels
between banks 0 and 1 and between banks 2 and 3, which carry the write
buses of two macros and the clock trunk to the margin. The placer also
filled those channels with logic.

================================================  =====================  ======================
Build                                             First global route     After repair
================================================  =====================  ======================
r05, 40 um write channel, flat 0.2                198                    1,064 tracks over
F1, 40 um, flat 0.2                               471                    813
F2, 100 um, flat 0.2                              105                    154
main, 100 um, met1 0.2, met2 0.05, met3 0.05,     11                     12
met4 0
main, as above with met3 0                        not read (probe 4)     1
main, as above with soft blockages at the         not read (probe 20)    22
channel mouths only
main, as above with soft blockages in every       0 and 1 in two builds  0
channel
================================================  =====================  ======================

Global routing on F2's tree database alone, with other adjustments, read
94 congested edges at a flat 0.2, 35 at 0.1 on met2 to met4 and 1 at 0 on
met2 to met4. The remaining edges lay in the street's gcells beside the
macro corners at the channel mouths. The flow now keeps the 100 um write
channel, the adjustments of the last rows and a soft blockage over every
channel, and the routing stage stops on any congested gcell edge, read
from the router's markers in the database. A partial blockage (at most
25% density) in place of the soft ones failed the placement check on the
taps beneath it.

3 Other faults found
====================

- The first main build named each input buffer and its output net alike
  (``cfg_clk_input``), and the SPEF then resolved the net's nodes to the
  instance's pins (176 warnings in the hand-off read-back). The net is now
  ``PORT_buffered``.
- The ECO stage's repair placed antenna buffers beside padded cells, and
  the placement check failed. Its own antenna pass is now off, and the
  stage legalizes, routes and repairs antennas after the last round.
- At 200 um between buffers the tree builder made a deeper tree (mean
  5.61 ns); the setting is 1,000 um, where it matched the builder's own
  choice (trial F2 against d1000).

Nothing was signed off in this run; the next whole run is r07.
