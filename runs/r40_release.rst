==================================================================
Run r40: Release 1.6 with the Clock and Global Routing Fallbacks
==================================================================

A clean clone of commit 3306a7b, with the lock copied beside it, built
from synthesis to GDS and checked with ``make signoff THREADS=14
SIGNOFF_FLAGS=--record``, 29 December, from 03:32 to 06:35 (3 h 03 min).
The two blocks were built side by side with 7 threads each after one
synthesis, and their ``signoff run`` calls took turns, the derivative's
first. ``signoff`` gave **SIGNOFF PASS** for ``dlf_top`` (29 checks
passed) and **SIGNOFF PASS** for ``dlf_top_compact`` (29 checks passed),
in the functional and scan shift modes at ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95, with the lock check passing in both. Every project script
of both blocks passed, and so did the checks of the RTL (the mutant
proof, the bench at 12.5 and 9.7 ns and its fault run); the run exited
with status 0. A CI run (.ci/run on a clean clone of commit 107c470,
with an empty HOME) shared the machine from 03:54 to 04:09.

Commit 3306a7b cuts gated leaves at a gap of 400 um and adds a second
global routing where relief rounds leave congested edges (run r39). On
the release's placements neither acts: ``7_cts.def`` (``dlf_top``
1a02bba4..., the derivative 369be5aa...) and ``8_groute.def``
(ecbdf917..., 7e2c3d1d...) equal run r38's, and so do the routed DEFs
(``dlf_top`` SHA-256 239d83a3cd05114b..., the derivative
0656c39e84d272cb...), which are run r36's. The figures of run r36's
record hold for this layout.

KLayout's DRC ran from 05:06 to 06:12 on ``dlf_top`` (66 minutes) and
from 03:55 to 04:51 on the derivative (56 minutes), by the files' times,
and found no violation. The times in the reports below count from the
start of each block's ``signoff run``.

1 Reports
=========

``dlf_top``'s run::

   PASS  lock         3 of 3 items passed, 2 s
   PASS  bench        17 of 17 items passed, 78 s
   PASS  crossings    6 of 6 items passed, 200 s
   PASS  equiv        6 of 6 items passed, 415 s
   PASS  slack        36 of 36 items passed, 593 s
   PASS  power        5 of 5 items passed, 703 s
   PASS  clocks       22 of 22 items passed, 1139 s
   PASS  mutants      2 of 2 items passed, 1294 s
   PASS  lvs          10 of 10 items passed, 2159 s
   PASS  drc          3 of 3 items passed, 4852 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS dlf_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The derivative's run::

   PASS  lock         3 of 3 items passed, 2 s
   PASS  bench        17 of 17 items passed, 72 s
   PASS  crossings    6 of 6 items passed, 258 s
   PASS  equiv        6 of 6 items passed, 394 s
   PASS  slack        36 of 36 items passed, 640 s
   PASS  power        5 of 5 items passed, 970 s
   PASS  clocks       22 of 22 items passed, 1311 s
   PASS  mutants      2 of 2 items passed, 1598 s
   PASS  lvs          10 of 10 items passed, 2396 s
   PASS  drc          3 of 3 items passed, 4320 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS dlf_top_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

2 Figures
=========

The sign-off's figures equal runs r36 and r38: setup +0.385 ns and hold
+0.103 ns on ``dlf_top``, +0.846 and +0.094 ns on the derivative; block
power 140.35 and 137.60 mW. The mutants give 29 of 30 (all) and 20 of 20
(control logic) on both blocks, with survivor 9, which ``make
mutant-proofs`` proves to change no output. Coverage is 99.90% of lines
and 99.48% of branches. ``runs/signoff.csv`` as the run wrote it equals
run r38's.

3 Not run
=========

The hand-off targets were not run on this clone; run r36's record gives
them for the same DEFs. ``make mutant-109`` and ``make rate-sweep`` were
not part of this run. No seed placement was built in this run (run
r39).
