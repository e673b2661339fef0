=====================================================
Run r36: Release 1.6 with the Forecasting Read Ports
=====================================================

A clean clone of commit f60cbd9, with the lock copied beside it, built
from synthesis to GDS and checked with ``make signoff THREADS=14
SIGNOFF_FLAGS=--record``, 28 December, from 16:07 to 20:32. The two
blocks were built side by side with 7 threads each after one synthesis,
and their ``signoff run`` calls took turns. ``signoff`` gave **SIGNOFF
PASS** for ``dlf_top_compact`` (29 checks passed) and **SIGNOFF FAIL**
for ``dlf_top`` (28 checks passed, the DRC failed), in the functional and
scan shift modes at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, with the
lock check passing in both. ``dlf_top``'s DRC ran KLayout's deck from
18:26 and was stopped at the sign-off's time-out of 90 minutes, with no
result::

   ERROR drc          2 of 3 items passed, 6990 s
           error run: klayout had not finished after 90 minutes (patience = 3 triples every time-out)

KLayout ran on one core throughout (92 minutes of CPU when stopped),
while the seed placements' builds of run r35, the hand-off builds and a
CI run shared the machine; in run r34 the same block's DRC ended within
the time-out. The DRC alone was started again on the clone's files at
20:10 (run r37) and had not ended when this release landed. Every project
script of both blocks passed, and so did
the checks of the RTL (the mutant proof, the bench at 12.5 and 9.7 ns and
its fault run). The run exited with status 2, from ``dlf_top``'s
sign-off alone.

The routed DEFs (``dlf_top`` SHA-256 239d83a3cd05114b..., the derivative
0656c39e84d272cb...) equal those of the working tree's builds at the
same commit, and those of the head after commit 6ef121a, which raised
the clock stage's limit on a tap's roots, built again with 7 threads.

1 Reports
=========

``dlf_top``'s run::

   PASS  bench        17 of 17 items passed, 115 s
   PASS  crossings    6 of 6 items passed, 559 s
   PASS  equiv        6 of 6 items passed, 926 s
   PASS  slack        36 of 36 items passed, 946 s
   PASS  power        5 of 5 items passed, 1288 s
   PASS  clocks       22 of 22 items passed, 1585 s
   PASS  mutants      2 of 2 items passed, 2085 s
   PASS  lvs          10 of 10 items passed, 3396 s
   ERROR drc          2 of 3 items passed, 6990 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF FAIL dlf_top (not signed off): 28 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults, record

The derivative's run::

   PASS  bench        17 of 17 items passed, 86 s
   PASS  crossings    6 of 6 items passed, 258 s
   PASS  equiv        6 of 6 items passed, 464 s
   PASS  slack        36 of 36 items passed, 800 s
   PASS  power        5 of 5 items passed, 1437 s
   PASS  clocks       22 of 22 items passed, 1728 s
   PASS  mutants      2 of 2 items passed, 1999 s
   PASS  lvs          10 of 10 items passed, 3060 s
   PASS  drc          3 of 3 items passed, 6274 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS dlf_top_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

2 Figures
=========

=================================  =============  =============  =============  =============
Figure                             ``dlf_top``    ``dlf_top``    Derivative     Derivative
                                   r34            r36            r34            r36
=================================  =============  =============  =============  =============
Synthesized cells                  72,310         73,275         72,310         73,275
Placed cells (``signoff``)         n/a            100,614        n/a            97,150
Setup at ss, hold at ff (ns)       +0.503,        +0.385,        +0.481,        +0.846,
                                   +0.107         +0.103         +0.094         +0.094
Block power (mW)                   136.01         140.35         137.32         137.60
Clock network power (mW)           23.80          26.64          24.35          23.80
``clk`` insertion at ss (ns)       3.234          3.273          3.251          3.074
``clk`` skew, rise and fall (ns)   0.471, 0.409   0.383, 0.382   0.436, 0.389   0.374, 0.361
Clock-pin slew at tt (ps)          130.3          134.3          125.2          132.8
Gate copies, delay cells           782, 173       863, 510       1,025, 166     764, 245
Decap placed (nF)                  9.55           9.40           5.90           5.93
Static IR drop                     0.058%         0.058%         0.056%         0.056%
=================================  =============  =============  =============  =============

The clock figures of ``make check-clocks`` and the flow's stage figures
were read on the working tree's builds of the same DEFs. The bench's
runs, coverage (99.90% of lines, 99.48% of branches) and mutants (28 of
30, 20 of 20 in control logic, survivors 8 and 9) are the same for both
blocks. Survivor 8, a double grant in bank 1's port, is caught by the
head's bench (commit 9895b2e, run r35), where the mutants give 29 of 30.

3 Hand-off
==========

``make check-rules``, ``check-leaves``, ``check-sram-slews``, then
``make handoff``, ``handoff-check`` and ``handoff-check-fault`` passed for
both blocks on the working tree's build at commit 6ef121a, whose routed
DEFs equal this run's. ``make integration-tables``, ``unit-sizes`` and
``readme-picture`` ran on the working tree's build at f60cbd9, of the
same DEFs. The abstract's fault run failed
the damaged copy of each block on two items, as it should. Each corner's
timing view is written in a run of its own.

4 Not run
=========

``make mutant-109`` and ``make rate-sweep`` were not part of this run
(the sweep's results are in run r35). The decap need was not derived
again, and the views were not compared with release 1.5's.
