=========================================
Run r42: Release 1.6 on the Final Netlist
=========================================

A clean clone of commit 6f153b0, with the lock copied beside it, built
from synthesis to GDS and checked with ``make signoff THREADS=8
SIGNOFF_FLAGS=--record``, 29 December, from 15:35 to 19:00 (3 h 25 min). The two
blocks were built side by side with 4 threads each after one synthesis,
the thread count of the placement trials of run r41, and their ``signoff
run`` calls took turns, the derivative's first. ``signoff`` gave
**SIGNOFF PASS** for ``dlf_top_compact`` (29 checks passed) and
**SIGNOFF FAIL** for ``dlf_top`` (28 passed, electrical failed), in the
functional and scan shift modes at ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95, with the lock check passing in both.
Every project script of both blocks passed, and so did the checks of the
RTL (the mutant proof, the bench at 12.5 and 9.7 ns and its fault run);
the run exited with status 2, from ``dlf_top``'s failed ``signoff run``
alone. runs/signoff.csv is as the run wrote it.

The layouts are the placement trials x4 and g1 of run r41 carried to the
end: ``dlf_top`` placed and routed with the same stage figures (setup
+0.377 ns on global routes, 902 gate copies and 828 gated leaves), and
the derivative's fallback global routing left no edge over. Both blocks
routed with no marker, and the routed DEFs have SHA-256 cd5e90f5a9f71d84...
(``dlf_top``) and 5b42dd540d0d320c... (derivative).

1 Attempts before the release run
=================================

* Commit c7d78f8, from 14:39: both blocks routed, with the same routed
  DEFs as the release run. The pre-check of the RTL (``signoff run
  signoff/dlf_top.toml --only lock,design,bench,coverage,mutants`` on the
  working tree) had left survivor 15, bank 3's relay request inverted,
  which no tile pair of the bench reached, since all came from lane 0.
  The run was stopped at 15:11 for commit 66df152, whose merge_order run
  ends with a tile pair from each of lanes 1 to 3 and fails on the
  mutant (430 cycles for the lane-3 pair; Verification Plan, section 6).
  A copy of the RTL with every relay request held at zero failed the same
  run on five tile pairs from lane 0, at up to 430 cycles, so the relay
  register is what merges those pairs at one detection a cycle.
* Commit 61b0d01, from 15:11: ``dlf_top``'s ``signoff run`` stopped at
  once, since its output folder held traceback files that the stopped
  first attempt's sign-off process wrote there as it ended, and
  ``make check-leaves-fault`` failed: the damaged copy gave two
  offenders, as the first row leaf that drove a register drove that
  register alone and was left with no clock pin. Commit 6f153b0 takes
  the damaged pin from a row leaf that drives another; on that build the
  fault run then failed the copy with one offender on both blocks, and
  the other project scripts of both blocks passed. The run was stopped
  at 15:35, every process of it ended, and the release run started in a
  folder of its own.

2 Reports
=========

``dlf_top``'s run::

   PASS  lock         3 of 3 items passed, 2 s
   PASS  bench        17 of 17 items passed, 243 s
   PASS  equiv        6 of 6 items passed, 544 s
   FAIL  electrical   17 of 19 items passed, 954 s
           fail slew/func/ss_100C_1v60: 12 pins over; worst load_slew37582/A 0.8113 ns (at most 0.75),
                gen_leaf[12].gen_used.u_leaf.present_done[1]$_SDFFE_PP0P_/SCE 0.8079 ns (at most 0.75)
           fail slew/shift/ss_100C_1v60: 12 pins over; the same pins
   PASS  slack        36 of 36 items passed, 968 s
   PASS  power        5 of 5 items passed, 1093 s
   PASS  clocks       22 of 22 items passed, 1581 s
   PASS  lvs          10 of 10 items passed, 2836 s
   PASS  mutants      2 of 2 items passed, 3238 s
   PASS  drc          3 of 3 items passed, 5037 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF FAIL dlf_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

The derivative's run::

   PASS  lock         3 of 3 items passed, 2 s
   PASS  electrical   19 of 19 items passed, 960 s
   PASS  slack        36 of 36 items passed, 974 s
   PASS  bench        17 of 17 items passed, 996 s
   PASS  clocks       22 of 22 items passed, 1724 s
   PASS  power        5 of 5 items passed, 1968 s
   PASS  lvs          10 of 10 items passed, 2926 s
   PASS  mutants      2 of 2 items passed, 3382 s
   PASS  drc          3 of 3 items passed, 4754 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS dlf_top_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The excerpts leave out checks that passed; every check not shown passed
in both runs. KLayout's DRC ran from 17:21 to 18:30 on ``dlf_top`` (69
minutes) and from 16:03 to 17:06 on the derivative (63 minutes), by the
files' times, and found no violation.

The 12 pins of ``dlf_top``'s electrical failure are the input of the
slew buffer load_slew37582 and the scan enable (``SCE``) pins of leaf
12's registers on the net that drives it, a net of the ``scan_en``
tree. The functional constraints hold ``scan_en`` at zero, so the ECO
stage's routed repair, which reads them, does not see the net's slew, and
the flow's electrical reports of the routed stages, read under the same
constants, list nothing; the routing stage's design repair lifts the
constants, but the routes changed after it. The sign-off judges every
net in both modes. The two items stand in signoff/pending with their
figure.

3 Figures
=========

============================  ====================  ====================
Figure                        ``dlf_top``           Derivative
============================  ====================  ====================
Setup at ss, hold at ff       +0.705, +0.126 ns     +0.431, +0.085 ns
Block power, clock network    142.78, 27.13 mW      140.31, 24.64 mW
Workload window               150,485 ns            150,485 ns
Clock-pin slew, tt            130.2 ps              131.2 ps
Static IR drop                0.058%                0.056%
Placed cells                  106,006               103,989
Synthesized cells, registers  76,064, 17,205        76,064, 17,205
``clk`` insertion, skew       3.317 ns, 0.365 /     3.149 ns, 0.375 /
(``make check-clocks``)       0.403 ns              0.401 ns
============================  ====================  ====================

The mutants give 29 of 30 (all) and 20 of 20 (control logic) on both
blocks, with survivor 9, which ``make mutant-proofs`` proves to change no
output. Coverage is 99.90% of lines and 99.50% of branches. Every tile of
the bench's merge_order run took 238 cycles and every tile pair 358.

4 Seed placements
=================

Clones of commit 61b0d01 (seed 2) and 6f153b0 (seeds 3 and 4), which
differ in the leaf check's fault run alone, each built both blocks with
``PLACE_SEED`` set and 4 threads a block to the routed GDS, then ran
``signoff run --only clocks,slack`` with an ``--out`` of its own, ``make
check-clocks`` and ``make check-leaves``. Every seed placement held the
registers at run r40's places through the scan stage, as the release
does.

=============  ==========================  =========================  ====================
Placement      ``clk`` rise / fall (ns),   ``cfg_clk`` rise / fall,   Slew (ps), setup,
               skew rise / fall            ``make check-clocks``      hold (ns)
=============  ==========================  =========================  ====================
Top, seed 2    3.442 (missed) / 3.235,     3.171 / 3.273              121.6, +0.730,
               0.423 / 0.428                                          +0.133
Top, seed 3    3.349 (missed) / 3.161,     3.178 / 3.269              133.1, +0.737,
               0.384 / 0.420                                          +0.118
Top, seed 4    3.422 (missed) / 3.204,     3.235 / 3.349 (missed)     142.4, +0.624,
               0.391 / 0.413                                          +0.131
Deriv. seed 2  3.216 / 3.038,              3.103 / 3.172              136.8, +0.496,
               0.379 / 0.376                                          +0.094
Deriv. seed 3  3.150 / 3.003,              3.006 / 3.068              133.9, +0.218,
               0.354 / 0.393                                          +0.095
Deriv. seed 4  3.270 / 3.108,              3.179 / 3.257              135.2, +0.445,
               0.362 / 0.360                                          +0.090
=============  ==========================  =========================  ====================

The insertions are at ss with the late derate, against 3.325 ns; the
slew is at tt against the bar of 142.5 ps, and the setup and hold are
``signoff``'s. ``signoff``'s clocks and slack checks passed on all six,
and so did ``make check-leaves``. The trees held 889, 892 and 890 gate
copies on ``dlf_top``'s seeds (902 on the release's placement) and 800,
816 and 815 on the derivative's (814), so the held registers give each
seed nearly the release's clusters; ``dlf_top``'s latest branches stay
24 to 117 ps over the target where the release's keeps 8 ps under it.

5 Other checks
==============

* CI: .ci/run on a clean clone of commit 61b0d01 with an empty HOME, from
  15:20, passed in 15 min 49 s (model tests, the RTL's sign-off checks,
  the mutant proof, the bench at other periods, placement, equivalence,
  the floorplan check and the early sign-off of both blocks). The
  commits after it change the leaf check's fault run and documents.
* ``make handoff``, ``handoff-check`` and ``handoff-check-fault``, then
  ``make integration-tables``, ``readme-picture`` and ``unit-sizes``,
  passed for both blocks on the build of commit 61b0d01, whose routed
  DEFs equal this run's, with the abstract's fault run failing the
  damaged copy as it should.
* ``make rate-sweep`` on the RTL of commit 6f153b0 passed at ``FAN_IN``
  16 and 32: at each, the 240 wide and narrow tiles took at most 238
  cycles and the 62 tiles and tile pairs of the two border files at most
  238 and 358.

6 ECO trial on the slew failure
===============================

A copy of the release build (folder of its own, not committed) took one
change to flow/10_eco.tcl: ``unset_case_analysis [get_ports {scan_en
test_mode}]`` before the routed repair (``repair_on_routes``) and
``read_constraints constraints/func.sdc`` after it, as the routing
stage's design repair does. The ECO and final stages were run again on
run r42's routed databases. On ``dlf_top``, ``signoff run --only
slack,electrical`` then passed: electrical 19 of 19, setup +0.623 ns and
hold +0.126 ns. The change also changes the derivative's ECO stage (257,508
against 257,521 decap cells on ``dlf_top``, 176,820 against 176,821 on the
derivative, setup on the flow's extraction +0.584 and +0.240 ns), so both
blocks would need a whole sign-off again, which did not fit in this
session. The change is not committed, and ``dlf_top`` stays open.

7 Not run
=========

``make mutant-109`` was not part of this run. No timing view was
compared with release 1.5's. The decap need and the derivative's droop
were not derived again.
