==============================================
Run r27: Release 1.4
==============================================

A clean clone of commit 497968e, built from synthesis to GDS and checked
with ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, 27 December,
04:26 to 05:40 (1 h 14 min). ``signoff`` gave **SIGNOFF PASS** for dlf_top with 28
checks passed, the goals among them (lock, frozen, rebuilt, levels,
faults and record not applicable), in the functional and scan shift modes
at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, at the periods of release
1.4 (``clk`` 10 ns, ``cfg_clk`` 20 ns). Every project script passed in
the run, which exited with status 0. The routed DEF is run r26's seed 1,
built at 4 threads, and a build at 12 threads gave it too (SHA-256
77f63fe83771ef408a9084e43d54a31772c6c019f98d5574dc4102f57ad52a9e).

The clone stood with no copy of the lock beside it, so the lock check had
nothing to compare and was not applicable in the run. ``signoff lock``
then ran in the same clone with the lock copied beside it and passed (15
locked files, no pending row).

::

   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        15 of 15 items passed, 70 s
   PASS  equiv        6 of 6 items passed, 273 s
   PASS  electrical   19 of 19 items passed, 497 s
   PASS  slack        42 of 42 items passed, 501 s
   PASS  gatesim      20 of 20 items passed, 555 s
   PASS  power        5 of 5 items passed, 664 s
   PASS  clocks       22 of 22 items passed, 785 s
   PASS  ir           2 of 2 items passed, 833 s
   PASS  mutants      2 of 2 items passed, 848 s
   PASS  lvs          10 of 10 items passed, 1614 s
   PASS  drc          3 of 3 items passed, 3120 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: bench_merge_rate_pct=100 bench_tile_latency_cycles=14 ... power_mw=148.11 period_ns=10 setup_slack_ns=0.58238 hold_slack_ns=0.11912
   SIGNOFF PASS dlf_top: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

   LOCK PASS (signoff lock, same clone, lock copied beside it)
   LAYOUT CHECK PASS (placed), RULE CHECK PASS, damaged layout failed as expected,
   LEAF CHECK PASS (840 leaves: 825 in the street, 8 south, 7 north), damaged layout failed as expected,
   CLOCK CHECK PASS (6 of 6), SCAN SHIFT PASS,
   RESET CHECK PASS: 12 control outputs known for 64 cycles after release,
   LAYOUT CHECK PASS (routed), MUTANT PROOFS PASS,
   bench at 12.5 and 9.7 ns: 20 passed, 0 failed; fault copy: 10 passed, 10 failed, failed as expected
   PATH GROUPS func ss_100C_1v60 setup 0.582 ns, hold 0.489 ns
   PATH GROUPS func ff_n40C_1v95 setup 2.507 ns, hold 0.119 ns
   PATH GROUPS shift ss_100C_1v60 setup 8.523 ns, hold 0.489 ns
   PATH GROUPS shift ff_n40C_1v95 setup 9.530 ns, hold 0.119 ns
   CLOCK POWER 27.0729 mW (internal 8.006, switching 19.028, leakage 0.039) over 2816 cells, 130 gates of the RTL
   PASS: parts 27.0729 mW, sign-off 27.0730 mW, -0.000%

.. image:: ../doc/layout.png
   :width: 480
   :alt: Routed dlf_top of release 1.4

1 Results against release 1.3
=============================

The release's figures against release 1.3's release run are given below.
The goals of release 1.4 pass: ``power_mw`` 148.11 against 148.75,
``clock_power_mw`` 27.07 against 27.5 and ``workload_ns`` 150,485.0 against
at least 150,485.0. The bench measured a merge rate of 100% and a tile
latency of 14 cycles at 10 ns.

=======================================  ==========================  =============================
Figure                                   Release 1.3 (r23)           Release 1.4 (r27)
=======================================  ==========================  =============================
Core clock, ``cfg_clk``                  12.5 ns, 25 ns              10 ns, 20 ns
Setup at ss, hold at ff                  +2.476, +0.132 ns           +0.582, +0.119 ns
Block power, clock network               118.86, 21.90 mW            148.11, 27.07 mW
Sequential, combinational, SRAM          24.82, 12.58, 59.56 mW      30.98, 15.64, 74.41 mW
Workload window                          188,106.25 ns               150,485.0 ns
``clk`` insertion at ss, skew            3.246 ns, 0.365 / 0.375 ns  3.243 ns, 0.473 / 0.485 ns
``cfg_clk``, ``tb_clk`` insertion at ss  3.070, 1.594 ns             3.029, 1.070 ns
Clock-pin slew at tt                     117.9 ps                    122.3 ps (SRAM pins 114.7 ps)
Gate copies, delay cells                 591, 420                    566, 247
Decap placed, need                       9.96 nF, 5.92 nF            9.97 nF, 4.81 nF
Spares, ties                             862, 226                    882, 236
Synthesized cells (logic)                65,196 (63,969)             65,668 (64,240)
Placed instances, cell area              89,375, 891,869 um2         89,191, 889,319 um2
IR drop                                  0.047%                      0.058%
Mutants, all and control                 29 of 30, 19 of 20          29 of 30, 19 of 20
Coverage, lines and branches             99.90%, 99.45%              99.90%, 99.45%
=======================================  ==========================  =============================

The energy a cycle is release 1.3's within 0.4% (1.481 against 1.486 nJ).
The clock network draws 21.66 mW at 80 MHz's rate, 0.24 mW under release
1.3's, with fewer delay cells. The clock tree's parts are in the
Specification, section 5.7. The same two mutants survive (9 and 109).

2 Path groups
=============

``make path-groups`` read the release's database with the sign-off's
extracted SPEF and gave the sign-off's worst slack, +0.582 ns, on a leaf
buffer's clock gate enable, fed from the merge control's forward address
through 26 cells. The groups of the functional mode at ss_100C_1v60:

::

   Group                            WNS (ns)   TNS (ns)  Failing Endpoints
   clk: clock gate enables             0.582      0.000        0       688
   clk: merge nodes                    0.636      0.000        0      5510
   clk: SRAM inputs                    0.641      0.000        0       416
   clk: register to register           0.649      0.000        0     20560
   engine stream inputs                0.689      0.000        0       284
   packet ready input                  0.947      0.000        0       261
   clk: SRAM read data                 0.969      0.000        0       157
   cfg_clk to clk                      1.027      0.000        0      1428
   engine ready output                 1.231      0.000        0         4
   packet stream outputs               1.299      0.000        0       130
   scan ports                          3.729      0.000        0        32
   register file ports                 3.789      0.000        0       159
   clk to cfg_clk                      3.932      0.000        0         2
   tb_clk to clk                       8.523      0.000        0        64
   reset inputs                        8.561      0.000        0         9
   inside cfg_clk                     17.719      0.000        0       117
   frame sync input                   19.980      0.000        0         1
   inside tb_clk                      23.716      0.000        0       261

Hold at ff_n40C_1v95 is +0.119 ns at worst, on a register file port, and
every group holds +0.119 ns or more in both modes. Against run r24 (release
1.3's layout at 10 ns), the SRAM inputs went from -0.025 to +0.641 ns, the
merge nodes from +0.027 to +0.636 ns and the clock gate enables from
+0.131 to +0.582 ns. The supply droop's cost to a path is 0.150 ns with
the decap placed (Specification, section 5.7), so the worst slack covers
it 3.9 times.

3 Views
=======

``make handoff``, ``handoff-check`` and ``handoff-check-fault`` ran on a
copy of this build's flow folder after the run. Every view was read back
(HANDOFF CHECK PASS) and the damaged abstract failed as expected. The
abstract's size, pins and obstructions equal release 1.3's line for line
(run r24's rebuild of release 1.3, ``make build/flow/handoff/dlf_top.lef``
at commit 7377878), and the 3,213 lines that differ are the pins' antenna
figures. The skew bounds between ``cfg_clk`` and ``clk`` at the pins read
back from the views::

   NOTE pair/skew                cfg_clk may arrive up to 0.786 ns after and 1.295 ns before clk at ss_100C_1v60
   NOTE pair/skew                cfg_clk may arrive up to 0.550 ns after and 0.558 ns before clk at tt_025C_1v80
   NOTE pair/skew                cfg_clk may arrive up to 0.342 ns after and 0.282 ns before clk at ff_n40C_1v95

The read-back's setup slack at ss_100C_1v60 is +0.398 ns, on the flow's
own extraction at maximum RC with the views' constraints, where the
sign-off's is +0.582 ns. Its worst path is a leaf's fetch slot to its
read request, inside ``clk``. ``python3 flow/compare_liberty.py`` on the
two releases' slow views: 1,723 arcs in each, a mean change of
+0.002 ns, 1,132 arcs moved by more than 0.1 ns (Integration Notes,
section 15).

4 What was not run
==================

The power check ran on this placement alone, not on the other three of
run r26. The hand-off views were built and read back on a copy of this
build's flow folder, not in the run itself. ``make check-layout-fault``
and the early sign-off of the placed layout are CI's and did not run
here. ``make mutant-109`` is not among the release's checks and ran
apart, on the sources of commit 442b152, in about 57 minutes: its cover
reached the mutant's open run at step 25, the scripted case reached a
difference in leaf 15's requests at step 57, and the same case without
the mutation showed none in 64 steps (bmc3). No proof reached the ports,
so the mutant stays listed as inferred (Verification Plan, section 6).
