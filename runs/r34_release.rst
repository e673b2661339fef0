===============================================
Run r34: Release 1.6 with the Merge Nodes Gated
===============================================

A clean clone of commit a94f3f6, with the lock copied beside it, built
from synthesis to GDS and checked with ``make signoff THREADS=14
SIGNOFF_FLAGS=--record``, 28 December, from 03:48 to 07:20 (3 h 32 min). The two
blocks were built side by side with 7 threads each after one synthesis,
and their ``signoff run`` calls took turns. ``signoff`` gave **SIGNOFF
PASS** for ``dlf_top`` (29 checks passed) and **SIGNOFF PASS** for
``dlf_top_compact`` (29 checks passed), in the functional and scan shift modes at
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, with the lock check passing
in both. Every project script of both blocks passed, and so did the
checks of the RTL (the mutant proof, the bench at 12.5 and 9.7 ns and its
fault run), and the run exited with status 0.

A first start of the same run at 03:37 was stopped at 03:48, in its GDS
stage, by a kill meant for other jobs of the machine. The clone was made
again and the run started from an empty build folder.

The run repeats the candidates of run r33. Both routed DEFs equal those
of trial p6 (``dlf_top``, SHA-256 2c80e47abb451e83...) and trial p9 (the
derivative, cbd77eb390e5af76...), built with 7 threads.

1 Reports
=========

``dlf_top``'s run::

   PASS  bench        17 of 17 items passed, 55 s
   PASS  crossings    6 of 6 items passed, 313 s
   PASS  equiv        6 of 6 items passed, 424 s
   PASS  slack        36 of 36 items passed, 680 s
   PASS  power        5 of 5 items passed, 1163 s
   PASS  clocks       22 of 22 items passed, 1468 s
   PASS  mutants      2 of 2 items passed, 1679 s
   PASS  lvs          10 of 10 items passed, 2579 s
   PASS  drc          3 of 3 items passed, 5566 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS dlf_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The derivative's run::

   PASS  bench        17 of 17 items passed, 56 s
   PASS  crossings    6 of 6 items passed, 351 s
   PASS  slack        36 of 36 items passed, 703 s
   PASS  equiv        6 of 6 items passed, 796 s
   PASS  power        5 of 5 items passed, 1309 s
   PASS  clocks       22 of 22 items passed, 1333 s
   PASS  mutants      2 of 2 items passed, 1601 s
   PASS  lvs          10 of 10 items passed, 2474 s
   PASS  drc          3 of 3 items passed, 4931 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS dlf_top_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

2 Figures
=========

The figures of both blocks are listed below with release 1.6's first
build, run r32.

=================================  =============  =============  =============  =============
Figure                             ``dlf_top``    ``dlf_top``    Derivative     Derivative
                                   r32            r34            r32            r34
=================================  =============  =============  =============  =============
Synthesized cells                  72,933         72,310         72,933         72,310
Placed instances                   100,118        97,945         100,420        98,713
Setup at ss, hold at ff (ns)       +0.378,        +0.503,        +0.526,        +0.481,
                                   +0.107         +0.107         +0.112         +0.094
Block power (mW)                   152.89         136.01         150.52         137.32
Clock network power (mW)           30.16          23.80          27.73          24.35
``clk`` insertion at ss (ns)       3.294          3.234          3.161          3.251
``clk`` skew, rise and fall (ns)   0.414, 0.440   0.471, 0.409   0.391, 0.394   0.436, 0.389
Clock-pin slew at tt (ps)          122.8          130.3          125.1          125.2
Gate copies, delay cells           865, 568       782, 173       876, 249       1,025, 166
Decap placed (nF)                  9.45           9.55           5.97           5.90
Static IR drop                     0.058%         0.058%         0.056%         0.056%
=================================  =============  =============  =============  =============

The merge nodes' gates take 16.9 mW off ``dlf_top``, 6.4 mW of it in the
clock network: the nodes' 4,080 entry registers leave the ungated leaves,
which are fewer (229 against 373), and the balance needs 173 delay cells
where it needed 568. The bench's runs, coverage (99.90% of lines, 99.48%
of branches) and mutants (28 of 30, 20 of 20 in control logic, survivors
5 and 9) are the same for both blocks. The draw changed with the RTL: run
r32's survivor 109 is not in it.

3 Hand-off
==========

``make handoff``, ``handoff-check`` and ``handoff-check-fault`` passed for
both blocks on the build of trials p6 and p9, whose routed DEFs equal this
run's, and so did ``make integration-tables``, ``unit-sizes`` and
``readme-picture``, after the project checks of both blocks had run on the
same build. The abstract's fault run failed the damaged copy as it
should::

   FAIL pins/position      shapes of 551 signal pins equal to the DEF's
   FAIL reserved_tracks    111 met4 tracks open 0.450 um each side over 2097.120 um
   ABSTRACT CHECK FAIL (2)

and the derivative's on the same two items (58 tracks over 1870.000 um).

The views were not compared with release 1.5's, which were not rebuilt.

4 Not run
=========

The four placements drawn with the placer's seed were not built, and
``make mutant-109`` was not part of this run. The decap need was not
derived again.
