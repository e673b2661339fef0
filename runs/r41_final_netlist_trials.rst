===========================================================
Run r41: First Build of the Final Netlist, Placement Trials
===========================================================

A clean clone of commit be1e972, with the lock copied beside it, built
with ``make signoff THREADS=14 SIGNOFF_FLAGS=--record``, 29 December
from 07:29, then trials in clones of their own, each from synthesis to
global routing of both blocks with 4 threads a block. The aim was a
layout of release 1.6's netlist with the merge-rate mend (shared range bins and one-lane tile borders) that
meets the clock targets of the Specification, section 7, and routes, since the
release's layouts of runs r36 to r40 no longer fit the netlist.

1 The release attempt on commit be1e972
=======================================

Commit be1e972 forwarded detections to the leaves from any bank's write
register, an 8-way choice in each leaf, and synthesized to some 2,500
more cells than commit c21fa04. The RTL's checks passed: the bench at
12.5 and 9.7 ns (12 runs each, every ``merge_order`` tile at 238
cycles; the tiles of shared range bins and the tile pairs were not yet in the bench at that
commit), its fault run, and the mutant proof. Both blocks stopped in
global routing, so no ``signoff run`` was made:

=============================  ======================  ======================
Figure (flow's own, ss)        ``dlf_top``             Derivative
=============================  ======================  ======================
Utilization, floorplan/placed  48.3%, 50.5%            57.8%, 60.7%
Street density at placement    0.54                    0.60 (limit 0.55)
Gate copies, gated leaves      1,146, 1,063            1,340, 1,261
Delay cells                    706                     245
``clk`` latest at the tree     3.855 ns                3.167 ns
stage
Clock power, placed wires      30.76 mW                28.95 mW
Global routing                 stopped, 63 congested   stopped, setup
                               edges after relief and  -1.788 ns on global
                               the second routing      routes before repair
=============================  ======================  ======================

Run r40's placement of the same outline had 863 copies and 799 gated
leaves on ``dlf_top``. A count of the leaf entries' 6,144 registers in
``6_place.def`` gives the cause: 45% of them stand in the street's
southern 300 um and 373 stand outside the street, where run r40 has 30%
and none, so a gate's registers spread over two clumps and its leaves
multiply, as on the seed placements of run r39.

2 Trials
========

Trials x1 and x2 were earlier candidates of the RTL mend at the flow of
commit c21fa04: x1 the 20-bit ranking with the capture registers'
forward alone, x2 with a relay register that named its lane in two
bits. Both drew the same kind of placement: ``dlf_top`` had
1,052 and 1,067 gated leaves and 29.98 and 28.59 mW of clock power on
placed wires; x1 stopped with 10 and 3 congested edges, x2 routed with
setup +0.074 ns on ``dlf_top`` and -0.081 ns on the derivative and
30.93 mW of clock power on ``dlf_top``'s global routes. So the placement,
not the RTL form, was the cause, and the flow gained a file of register
places read from run r40's placed DEFs (``flow/register_places.py``,
``flow/places/``). The trials x3 to g1 ran on the final RTL (commit
e89a9d6):

=====  ============================  =======================  =======================
Trial  Registers held                ``dlf_top``              Derivative
=====  ============================  =======================  =======================
x3     all, through the scan and     862 copies, 798 leaves,  764 copies, 682 leaves;
       the placement stages' global  ``clk`` 3.276 ns; setup  street density 0.64;
       placement                     +0.180 ns on global      stopped, setup -0.759 ns
                                     routes, 29.28 mW         on global routes (a
                                                              merge node's path)
x4     all, through the scan         902 copies, 828 leaves,  814 copies, 736 leaves,
       stage's global placement,     ``clk`` 3.282 ns, 27.19  24.46 mW placed;
       free in the placement         mW placed; setup         stopped with 4 edges
       stage's incremental one       +0.377 ns on global      one track over after
                                     routes, 29.33 mW         the second routing
x5     the gated registers alone     street density 0.62,     street density 0.63,
                                     17 congested edges at    5 at the probe; not
                                     the probe; not carried   carried on
                                     on
g1     as x4, the derivative's       as x4                    0 congested edges;
       second routing with no met2                            setup -0.079 ns on
       share                                                  global routes, 26.65 mW
=====  ============================  =======================  =======================

Holding every register through both stages (x3) kept the clock trees of
run r40 but packed the merge nodes' cells into the street's middle on
the derivative, where the street alone takes them. Holding them only for
the scan stage (x4) lets the placement stage's incremental placement
make room, at 40 more gated leaves than run r40. The four to five edges
that x4 left on the derivative were vertical met2 edges beside leaf 2's
key nets, each over the 5% share that the second routing held back for
detailed routing, not over the layer's tracks; with no met2 share in the
second routing (g1) none is left. Commit c7d78f8 takes x4 and g1.

The trials' figures are the flow's own, from its stage reports, at 4
threads a block. None of the trials ran detailed routing or a
``signoff`` check. The gated-leaf and clock power figures at global
routing are estimates on global routes at maximum RC, which run r40's
sign-off read about 2 mW lower.
