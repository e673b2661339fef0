==============================================
Run r32: Release 1.6
==============================================

A clean clone of commit 0c684fb, with the lock copied beside it, built
from synthesis to GDS and checked with ``make signoff THREADS=14
SIGNOFF_FLAGS=--record``, 27 and 28 December, from 21:59 to 01:13 (3 h 14
min). The two blocks were built side by side with 7 threads each after one
synthesis, and their ``signoff run`` calls took turns. ``signoff`` gave
**SIGNOFF OPEN** for ``dlf_top`` (28 checks passed, the goals open) and
**SIGNOFF OPEN** for ``dlf_top_compact`` (28 checks passed, the goals
open), in the functional and scan shift modes at ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95, with the lock check passing in both. The
open items are the goals on power and on the clock network's power, which
signoff/pending lists. Every project script of both blocks passed, and so
did the checks of the RTL (the mutant proof, the bench at 12.5 and 9.7 ns
and its fault run), and the run exited with status 0. The sign-off's rtl
check notes that 32 of its 50,475 compare points, the packetizer's CRC
registers, rest on 20,000 random cycles.

The run repeats the last trials of run r31. Both routed DEFs equal trial
t5's, built with 6 threads (``dlf_top`` SHA-256 066db2f1e26f4272..., the
derivative 36c432bcbd95b214..., which is also trial t3's).

1 Reports
=========

``dlf_top``'s run::

   PASS  bench        17 of 17 items passed, 63 s
   PASS  crossings    6 of 6 items passed, 289 s
   PASS  equiv        6 of 6 items passed, 320 s
   PASS  slack        36 of 36 items passed, 643 s
   PASS  power        5 of 5 items passed, 1147 s
   PASS  clocks       22 of 22 items passed, 1254 s
   PASS  mutants      2 of 2 items passed, 1613 s
   PASS  lvs          10 of 10 items passed, 2443 s
   PASS  drc          3 of 3 items passed, 5276 s
   OPEN  goals        4 of 6 items passed, 0 s
           fail clock_power_mw: 30.162 (at most 27.5) [open: ...]
           fail power_mw: 152.89 (at most 148.75) [open: ...]
   SIGNOFF OPEN dlf_top (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

and its clock check::

   PASS clk/rise/func/slow     insertion 3.294 ns (target 3.325), skew 0.414 ns (target 0.57)
   PASS clk/fall/func/slow     insertion 3.109 ns (target 3.325), skew 0.440 ns (target 0.57)
   PASS cfg_clk/fall/func/slow insertion 3.214 ns (target 3.325), skew 0.197 ns (target 0.57)
   CLOCK CHECK PASS

The derivative's run::

   PASS  bench        17 of 17 items passed, 56 s
   PASS  crossings    6 of 6 items passed, 233 s
   PASS  equiv        6 of 6 items passed, 340 s
   PASS  slack        36 of 36 items passed, 520 s
   PASS  power        5 of 5 items passed, 813 s
   PASS  clocks       22 of 22 items passed, 978 s
   PASS  mutants      2 of 2 items passed, 1351 s
   PASS  lvs          10 of 10 items passed, 2006 s
   PASS  drc          3 of 3 items passed, 4223 s
   OPEN  goals        6 of 8 items passed, 0 s
           fail clock_power_mw: 27.734 (at most 27.5) [open: ...]
           fail power_mw: 150.52 (at most 148.75) [open: ...]
   SIGNOFF OPEN dlf_top_compact (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

and its clock check::

   PASS clk/rise/func/slow     insertion 3.161 ns (target 3.325), skew 0.391 ns (target 0.57)
   PASS clk/fall/func/slow     insertion 2.982 ns (target 3.325), skew 0.394 ns (target 0.57)
   PASS cfg_clk/fall/func/slow insertion 3.047 ns (target 3.325), skew 0.235 ns (target 0.57)
   CLOCK CHECK PASS

2 Figures
=========

The figures of both blocks are listed below with release 1.5's, from run
r30.

=================================  =============  =============  =============  =============
Figure                             ``dlf_top``    ``dlf_top``    Derivative     Derivative
                                   r30 (1.5)      r32 (1.6)      r30 (1.5)      r32 (1.6)
=================================  =============  =============  =============  =============
Synthesized cells                  65,668         72,933         65,668         72,933
Placed instances                   89,191         100,118        88,998         100,420
Setup at ss, hold at ff (ns)       +0.582,        +0.378,        +0.578,        +0.526,
                                   +0.119         +0.107         +0.138         +0.112
Block power (mW)                   148.11         152.89         147.18         150.52
Clock network power (mW)           27.07          30.16          26.05          27.73
``clk`` insertion at ss (ns)       3.243          3.294          3.099          3.161
``clk`` skew, rise and fall (ns)   0.473, 0.485   0.414, 0.440   0.431, 0.391   0.391, 0.394
Clock-pin slew at tt (ps)          122.3          122.8          119.0          125.1
Decap placed (nF)                  9.97           9.45           6.43           5.97
Static IR drop                     0.058%         0.058%         0.056%         0.056%
Merge rate, one-lane tiles         100%, n/a      100%, 238      100%, n/a      100%, 238
=================================  =============  =============  =============  =============

``dlf_top`` draws 4.8 mW more than release 1.5's, 3.1 mW of it in the
clock network, since its gates take 865 copies and the balance 568 delay
cells, where the same RTL with four-entry leaves took 410 and 277 (trial
t2 of run r31). The bench's
runs, coverage (99.90% of lines, 99.48% of branches) and mutants (28 of
30, 19 of 20 in control logic, survivors 5, 9 and 109) are the same for
both blocks.

3 Hand-off
==========

``make handoff``, ``handoff-check`` and ``handoff-check-fault`` passed for
both blocks on copies of this run's build, after its sign-off runs had
ended, and so did ``make integration-tables``, ``unit-sizes`` and
``readme-picture``. The abstract's fault run failed the damaged copy on
its pin places and reserved tracks, as it should::

   FAIL pins/position      shapes of 551 signal pins equal to the DEF's
   FAIL reserved_tracks    58 met4 tracks open 0.450 um each side over 1870.000 um
   ABSTRACT CHECK FAIL (2)

The views were not compared with release 1.5's, which were not rebuilt.

4 Not run
=========

The four placements drawn with the placer's seed were not built, and
``make mutant-109`` does not build on release 1.6's leaf. The decap need
was not derived again for the higher power: scaled with it, it would be
4.97 nF for ``dlf_top``, which the 9.45 nF placed covers.
