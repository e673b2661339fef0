==========================================================
Run r43: Release 1.6, the ECO Stage's Repair on Both Modes
==========================================================

A clean clone of commit 8862209, with the lock copied beside it, built
from synthesis to GDS and checked with ``make signoff THREADS=8
SIGNOFF_FLAGS=--record``, 30 December, from 02:08 to 03:49 (1 h 41 min). The two
blocks were built side by side with 4 threads each after one synthesis,
and their ``signoff run`` calls took turns, ``dlf_top``'s first.
``signoff`` gave **SIGNOFF PASS** for both blocks (29 checks passed on
each), in the functional and scan shift modes at ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95, with the lock check passing in both.
Every project script of both blocks passed, and so did the checks of the
RTL (the mutant proof, the bench at 12.5 and 9.7 ns and its fault run).
runs/signoff.csv is as the run wrote it.

The run builds the final netlist of run r42 (the RTL is unchanged) with
one change to the layout: the ECO stage's routed repair runs with
``scan_en`` and ``test_mode`` free of the functional constraints' case
analysis (commit d9c7822). The stages up to routing are run r42's: the
routed databases before the ECO stage give the same figures (setup
+0.377 ns on global routes, 902 gate copies and 828 gated leaves on
``dlf_top``). The routing stage leaves 12 pins over a limit on
``dlf_top`` and 12 on the derivative, read with both test pins free; the
ECO stage leaves none on either. Both blocks routed with no marker, and
the routed DEFs have SHA-256 19122b4629fde9ff... (``dlf_top``) and
249306f6ddac29a6... (derivative).

1 Attempts before the release run
=================================

* Commit d9c7822, from 01:35: both blocks built to GDS with the ECO
  stage's repair on both test pins free. Its electrical reports read
  each mode's constraints in turn, and gave 0 pins on the layout of run
  r42's ECO stage as well, since each mode holds the test pins constant
  and the timer then gives the scan enable's tree no slew. The run was
  stopped at 01:50 for commit 7114e52, whose report reads with both pins
  free (section 4).
* Commit 7114e52, from 01:51: ``dlf_top``'s electrical check passed 19
  of its 21 items. The two that failed were signoff/pending's slew rows,
  under which nothing failed any more ("remove the row"). The run was
  stopped at 02:08 for commit 8862209, which removes the file, and the
  release run started in a folder of its own with every process of the
  stopped run ended. Its routed DEFs equal this run's.

2 Reports
=========

``dlf_top``'s run::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        17 of 17 items passed, 98 s
   PASS  electrical   19 of 19 items passed, 489 s
   PASS  slack        36 of 36 items passed, 494 s
   PASS  clocks       22 of 22 items passed, 806 s
   PASS  lvs          10 of 10 items passed, 1495 s
   PASS  mutants      2 of 2 items passed, 1799 s
   PASS  drc          3 of 3 items passed, 2541 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS dlf_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The derivative's run::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  bench        17 of 17 items passed, 105 s
   PASS  electrical   19 of 19 items passed, 525 s
   PASS  slack        36 of 36 items passed, 527 s
   PASS  clocks       22 of 22 items passed, 794 s
   PASS  lvs          10 of 10 items passed, 1646 s
   PASS  mutants      2 of 2 items passed, 1825 s
   PASS  drc          3 of 3 items passed, 2280 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS dlf_top_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The excerpts leave out checks that passed; every check not shown passed
in both runs. KLayout's DRC ran from 02:21 to 02:56 on ``dlf_top`` (35
minutes) and from 03:03 to 03:34 (31 minutes) on the derivative, by the files' times, and
found no violation.

``dlf_top``'s electrical check, at ss_100C_1v60 in both modes::

   slew/func/ss_100C_1v60         0 pins over; worst gen_bank[0].u_sram_high.u_macro/addr1[2]
                                  0.1364 ns (at most 0.75)
   slew/shift/ss_100C_1v60        0 pins over; the same

3 Figures
=========

============================  ====================  ====================
Figure                        ``dlf_top``           Derivative
============================  ====================  ====================
Setup at ss, hold at ff       +0.623, +0.126 ns     +0.348, +0.085 ns
Block power, clock network    142.78, 27.13 mW      140.31, 24.64 mW
Workload window               150,485 ns            150,485 ns
Clock-pin slew, tt            130.2 ps              131.2 ps
Static IR drop                0.058%                0.056%
Placed cells                  106,022               103,989
Synthesized cells, registers  76,064, 17,205        76,064, 17,205
``clk`` insertion, skew       3.317 ns, 0.365 /     3.149 ns, 0.375 /
(``make check-clocks``)       0.402 ns              0.401 ns
Setup on the flow's own       +0.584 ns             +0.240 ns
extraction (final stage)
Decap (final stage)           9.24 nF in 257,508    5.75 nF in 176,820
                              cells                 cells
============================  ====================  ====================

Against run r42, ``dlf_top``'s setup fell from +0.705 to +0.623 ns and
the derivative's from +0.431 to +0.348 ns, as the ECO stage's repair and
reroutes now differ; hold, power, clock power, clock-pin slew and
``clk``'s insertion are unchanged to the figures given. ``dlf_top``
places 16 cells more than in run r42 (106,022) and the derivative the
same number (103,989).

The mutants give 29 of 30 (all) and 20 of 20 (control logic) on both
blocks, with survivor 9, which ``make mutant-proofs`` proves to change no
output. Coverage is 99.90% of lines and 99.50% of branches. Every tile of
the bench's merge_order run took 238 cycles and every tile pair 358.

4 The final stage's electrical check on run r42's layout
========================================================

The final stage now reads slew, capacitance and fanout against their
limits with ``scan_en`` and ``test_mode`` free, and fails on any pin over
(``report_electrical`` in flow/common.tcl). To see it fail on the layout
that sign-off failed, a clone of commit 7114e52 took the routed database
of the attempt at commit d9c7822 (equal to run r42's up to the ECO
stage), ran the ECO stage of commit 6f153b0 on it, which gave run r42's
decap count of 257,521 cells and 483,461 instances, and then the final
stage of commit 7114e52::

   [stage] 12 pins over a slew, capacitance or fanout limit (scan_en and test_mode free)
   Error: 11_final.tcl, 202 12 pins over a slew, capacitance or fanout limit: build/flow/reports/11_final_electrical.txt
   make: *** Deleting file 'build/flow/layout/11_final.odb'

   load_slew37582/A                        0.75    0.84   -0.09 (VIOLATED)
   gen_leaf[12].gen_used.u_leaf.present_done[1]$_SDFFE_PP0P_/SCE    0.75    0.83   -0.08 (VIOLATED)

The first pin is the one that led sign-off's list in run r42 (0.811 ns
there; the flow's extraction reads 0.84 ns). The per-mode reports of
commit d9c7822 had given 0 pins on the same database. The same final
stage on this run's ECO databases gave 0 pins on both blocks, and the
release run's final stages gave the same.

5 Seed placements
=================

Clones of commit 7114e52, whose flow is this run's, each built both
blocks with ``PLACE_SEED`` set and 4 threads a block to the routed GDS,
then ran ``make check-clocks``, ``make check-leaves`` and ``signoff run
--only clocks,slack`` with an ``--out`` of its own. Every seed placement
held the registers at run r40's places through the scan stage, as the
release does, and every one passed the final stage's electrical check.

=============  ==========================  =========================  ====================
Placement      ``clk`` rise / fall (ns),   ``cfg_clk`` rise / fall,   Slew (ps), setup,
               skew rise / fall            ``make check-clocks``      hold (ns)
=============  ==========================  =========================  ====================
Top, seed 2    3.443 (missed) / 3.235,     3.171 / 3.273              121.6, +0.507,
               0.423 / 0.428                                          +0.133
Top, seed 3    3.349 (missed) / 3.161,     3.178 / 3.269              133.1, +0.737,
               0.384 / 0.420                                          +0.118
Top, seed 4    3.422 (missed) / 3.205,     3.235 / 3.349 (missed)     142.4, +0.624,
               0.392 / 0.413                                          +0.131
Deriv. seed 2  3.216 / 3.038,              3.103 / 3.172              136.8, +0.496,
               0.379 / 0.376                                          +0.094
Deriv. seed 3  3.150 / 3.003,              3.006 / 3.068              133.9, +0.274,
               0.354 / 0.392                                          +0.095
Deriv. seed 4  3.270 / 3.108,              3.179 / 3.257              135.2, +0.445,
               0.362 / 0.360                                          +0.090
=============  ==========================  =========================  ====================

The insertions are at ss with the late derate, against 3.325 ns; the
slew is at tt against the bar of 142.5 ps, and the setup and hold are
``signoff``'s. ``signoff``'s clocks and slack checks passed on all six,
and so did ``make check-leaves``. The clock figures are run r42's to
1 ps, as the ECO stage does not touch the clock tree; setup moved on
``dlf_top``'s seed 2 (+0.507 against +0.730 ns) and the derivative's
seed 3 (+0.274 against +0.218 ns).

6 Other checks
==============

* ``make handoff``, ``handoff-check`` and ``handoff-check-fault``
  (after ``make check-rules``) and ``make unit-sizes`` passed for both
  blocks on the build of commit 7114e52, whose routed DEFs equal this
  run's, with the abstract's fault run failing the damaged copy as it
  should. ``make integration-tables`` and ``readme-picture`` then ran on
  this run's build, for both blocks. The integration tables differ from
  run r42's in ``dlf_top``'s instance count alone (483,465 against
  483,461), and the unit sizes not at all.
* CI: .ci/run on a clean clone of commit 17d5602 with an empty HOME,
  from 03:56, passed in 5 min 23 s (model tests, the RTL's sign-off
  checks, the mutant proof, the bench at other periods, placement,
  equivalence, the floorplan check and the early sign-off of both
  blocks). The commits after 8862209 change documents and run records
  alone.

7 Not run
=========

``make mutant-109`` and ``make rate-sweep`` were not part of this run;
the RTL is run r42's, on which the rate sweep passed. No timing view was
compared with release 1.5's. The decap need and the derivative's droop
were not derived again.
