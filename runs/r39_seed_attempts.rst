=====================================================
Run r39: Seed Placements, Second and Third Attempts
=====================================================

Trials on the three placements of each block drawn with the placer's
seed (``PLACE_SEED`` 2 to 4) and on the release's own (seed 1), 28
December, each in a clone of its own with 3 threads, restarting from the
tree stage (``7_cts``) on run r35's placements, after run r35's first
attempt (a tap's roots drive up to 36 cells). Each trial's settings were
given to the flow through ``TRIAL_SETTINGS``. A routed trial was judged
with ``make check-clocks``, ``make check-leaves`` and ``signoff run
--only clocks,slack`` with its own ``--out``. The aim was the clock
targets of Specification 7 on every placement, with the release's
layouts left as they are.

1 Cause
=======

On the seed placements the tree stage made 1,157 to 1,288 gate copies on
``dlf_top`` against 863 on the release's placement. The leaf entries'
64 registers stand, on a seed placement, in two bands near the south
and north edges of the street, where the release keeps them in one band
about 1,000 um wide. The gated leaves halve a gate's registers at the
middle register along the wider side, and a half that takes part of one
band with the other is over its load and is halved again, which
multiplies the copies and the leaves.

* Diagnostic t2p: global placement with ``-skip_register_spreading``
  gave placements byte for byte equal to the same seeds' (seed 2 and the
  release's), so register spreading is not the cause.
* A model of the tree stage's clustering, a scratch script that was not
  kept, matched the stage's gated-leaf counts (520 against 518 on the
  release's placement, 892 against 889 on seed 2).

2 Attempt 2: cut at the widest gap (trial t2)
=============================================

A gate's registers that stand in two clumps at least 400 um apart along
the wider side are cut at the widest gap (``clock_gated_gap``). The
merge nodes' gates, with their own reach, keep halving. Gate copies:

=====================  =========  ==============
Placement              Attempt 1  With attempt 2
=====================  =========  ==============
``dlf_top``, seed 2    1,288      1,168
``dlf_top``, seed 3    1,157      1,059
``dlf_top``, seed 4    1,169      1,098
Derivative, seed 2     1,007      1,003
Derivative, seed 3     1,137      1,114
Derivative, seed 4     771        771
=====================  =========  ==============

The release's placements kept ``7_cts.def`` and ``8_groute.def`` byte
for byte on both blocks. On ``dlf_top``'s seed 4 the taps fell to 32
roots and ``clk`` at the tree stage from 3.329 to 3.264 ns. Global
routing after five relief rounds still left congested edges: ``dlf_top``
seeds 2, 3 and 4 with 24, 5 and 2 (seed 4 had routed with attempt 1),
the derivative's seed 3 with 9.

Every edge left lies at the south edge of the street, beside the mouth
of the channel between banks 0 and 1 that brings the clock trunk up, and
is made of routes passing through: the padding moved the excess from
edge to edge. A wider channel corner would move the release's placement,
so it was not tried.

3 Root sizing, rejected (trial t3)
==================================

Sizing a tap's root up where its estimated load passed 0.14 pF sized
two of ``dlf_top``'s roots on the release's placement (largest load
0.1475 pF; the derivative's 0.123 pF) and made the latest arrivals later
there and on seed 2. It changed the release's tree and was dropped.

4 Attempt 3: a second global routing (trial t3f)
================================================

Attempt 2, plus: where the relief rounds leave edges over, global
routing takes ``route_fallback_adjustments`` (met1 0.15 on ``dlf_top``
against 0.20, 0.07 on the derivative against 0.12) and routes again with
relief rounds of its own. Results:

=====================  ===================================================
Placement              Result
=====================  ===================================================
``dlf_top``, seed 1    ``7_cts.def`` and ``8_groute.def`` equal the
                       release's (1a02bba4..., ecbdf917...)
``dlf_top``, seed 2    miss: 24 edges, then 9 after the second routing;
                       ``clk`` 3.305 ns at the tree stage
``dlf_top``, seed 3    routed; ``check-clocks`` and ``check-leaves`` pass
                       (``clk`` 3.289 ns, skew 0.463 / 0.444 ns,
                       ``cfg_clk`` 3.068 ns); slew miss 148.98 ps at tt
                       against 142.5 ps, 14 of 17,131 pins over, the
                       worst at ``gen_bank[2].u_read.capture[12]``;
                       setup +0.194 ns, hold +0.127 ns
``dlf_top``, seed 4    routed; ``clk`` insertion miss 3.360 ns (rise,
                       latest ``spare_c01r3_flop_2``) against 3.325 ns;
                       fall 3.173 ns, skew 0.360 / 0.398 ns, ``cfg_clk``
                       3.264 ns, slew 134.6 ps; ``signoff`` clocks and
                       slack pass (setup +0.617 ns)
Derivative, seed 1     ``7_cts.def`` and ``8_groute.def`` equal the
                       release's (369be5aa..., 7e2c3d1d...)
Derivative, seed 2     routed without the second routing; clock targets
                       met (``clk`` 3.118 ns, skew 0.376 / 0.416 ns); slew
                       miss 144.81 ps against 142.5 ps (145.6 with attempt
                       1), 19 pins over, worst at
                       ``gen_bank[1].u_read.capture[30]``; setup
                       +0.512 ns
Derivative, seed 3     miss: 9 edges, then 1 after the second routing;
                       ``clk`` 3.292 ns at the tree stage
Derivative, seed 4     tree as with attempt 1; every target met (``clk``
                       3.121 ns, skew 0.352 / 0.368 ns, slew 135.1 ps);
                       setup +0.438 ns
=====================  ===================================================

Every measured figure is within its limit (3.5 ns, 0.6 ns, 150 ps).
Attempts 2 and 3 were committed (3306a7b), since they leave the release's
layouts as they are and route two more seed placements; the misses above
stand after three attempts.

5 Not run
=========

No full sign-off ran on a seed placement, and the seeds' hold was read
from the slack check alone. The two placements that stop in global
routing have no routed clock figures.
