==========================================================
Run r38: Release 1.6 with the Sign-off's Patience at 5
==========================================================

A clean clone of commit 975968c, with the lock copied beside it, built
from synthesis to GDS and checked with ``make signoff THREADS=14
SIGNOFF_FLAGS=--record``, from 21:41 on 28 December to 01:22 on 29
December (3 h 41 min). The two blocks were built side by side with 7
threads each after one synthesis, and their ``signoff run`` calls took
turns, the derivative's first. ``signoff`` gave **SIGNOFF PASS** for
``dlf_top`` (29 checks passed) and **SIGNOFF PASS** for
``dlf_top_compact`` (29 checks passed), in the functional and scan shift
modes at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, with the lock check
passing in both. Every project script of both blocks passed, and so did
the checks of the RTL (the mutant proof, the bench at 12.5 and 9.7 ns and
its fault run); the run exited with status 0.

KLayout's DRC ran from 23:45 to 00:56 on ``dlf_top`` (71 minutes) and
from 22:07 to 23:24 on the derivative (76 minutes), by the files'
times, and found no violation. In run r36, beside other runs, the same
deck on the same layout had not ended at the 90 minutes that a patience
of 3 allows; with 5 the sign-off allows 150. The times in the reports
below count from the start of each block's ``signoff run``.

The routed DEFs (``dlf_top`` SHA-256 239d83a3cd05114b..., the derivative
0656c39e84d272cb...) equal run r36's, so the figures of run r36's record
hold for this layout and are not repeated here.

1 Reports
=========

``dlf_top``'s run::

   PASS  lock         3 of 3 items passed, 3 s
   PASS  bench        17 of 17 items passed, 54 s
   PASS  coverage     3 of 3 items passed, 287 s
   PASS  crossings    6 of 6 items passed, 380 s
   PASS  equiv        6 of 6 items passed, 400 s
   PASS  slack        36 of 36 items passed, 986 s
   PASS  power        5 of 5 items passed, 1211 s
   PASS  clocks       22 of 22 items passed, 1690 s
   PASS  mutants      2 of 2 items passed, 1805 s
   PASS  lvs          10 of 10 items passed, 2653 s
   PASS  drc          3 of 3 items passed, 5542 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS dlf_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The derivative's run::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        17 of 17 items passed, 78 s
   PASS  crossings    6 of 6 items passed, 289 s
   PASS  equiv        6 of 6 items passed, 541 s
   PASS  slack        36 of 36 items passed, 634 s
   PASS  power        5 of 5 items passed, 1034 s
   PASS  clocks       22 of 22 items passed, 1416 s
   PASS  mutants      2 of 2 items passed, 1772 s
   PASS  lvs          10 of 10 items passed, 2841 s
   PASS  drc          3 of 3 items passed, 5655 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS dlf_top_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

2 Figures
=========

The sign-off's figures equal run r36's: setup +0.385 ns and hold
+0.103 ns on ``dlf_top``, +0.846 and +0.094 ns on the derivative; block
power 140.35 and 137.60 mW. The mutants give 29 of 30 (all) and 20 of 20
(control logic) on both blocks, where run r36 gave 28 of 30: survivor 8,
a double grant in bank 1's port, is caught by the bench runs that commit
9895b2e added. Survivor 9 is the one that ``make mutant-proofs`` proves
to change no output. Coverage is 99.90% of lines and 99.48% of branches.
``runs/signoff.csv`` gained the three ``burst_lane`` figures of the
``merge_order`` run, which run r36's record did not hold.

3 Not run
=========

The hand-off targets were not run on this clone; run r36's record gives
them for the same DEFs. ``make mutant-109`` and ``make rate-sweep`` were
not part of this run.
