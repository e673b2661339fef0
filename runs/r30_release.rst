==============================================
Run r30: Release 1.5
==============================================

A clean clone of commit e1faf89, with the lock copied beside it, built
from synthesis to GDS and checked with ``make signoff THREADS=14
SIGNOFF_FLAGS=--record``, 27 December, 10:36 to 12:48 (2 h 12 min). The
two blocks were built side by side with 7 threads each after one
synthesis, and their ``signoff run`` calls took turns. ``signoff`` gave
**SIGNOFF PASS** for ``dlf_top_compact`` with 29 checks passed, the goals
among them, and **SIGNOFF PASS** for ``dlf_top`` with 29 checks
passed, in the functional and scan shift modes at ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95 (frozen, rebuilt, levels, faults and
record not applicable), with the lock check passing in both. Every project
script of both blocks and the checks of the RTL passed in the run, which
exited with status 0. ``dlf_top``'s sign-off figures equal run r27's.

``dlf_top``'s routed DEF equals run r27's (``make check-def-gate``,
SHA-256 77f63fe8...), so release 1.4 is rebuilt byte for byte.
``dlf_top_compact``'s routed DEF equals seed 1 of run r29's third round,
built with 3 threads (SHA-256 3a2dddcc7de4a5123740455d5...).

1 Earlier attempts
==================

Two clean clones started the release before this one.

* 09:25, commit 795d54b: both blocks stopped in the ECO stage with
  ``cannot write the database: No space left on device``. The cache
  folder held the trial and placement builds of runs r28 and r29 and two
  earlier sessions' builds. They were removed and nothing was changed.
* 09:33, commit ec7ffb8: ``signoff`` gave **SIGNOFF PASS** for
  ``dlf_top_compact`` (29 checks), ``dlf_top``'s routed DEF equalled run
  r27's, and then ``check-leaves-fault`` failed for the derivative::

     Error: leaves_damage.tcl, 40 no row register or street leaf to damage
     check-leaves-fault failed

  The fault test moved a register's clock pin from a leaf in a macro row,
  and the derivative keeps every register in the street. Commit e1faf89
  moves an SRAM's clock pin from a row leaf that drives another instead,
  and the test then failed the damaged copy of both blocks with one
  offender. The run was stopped during ``dlf_top``'s sign-off. The
  hand-off views and the integration tables were built on a copy of its
  build, whose routed DEFs equal this run's.

2 Reports
=========

The derivative's run, and the project's scripts on it::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        15 of 15 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       22 of 22 items passed
   PASS  lvs          10 of 10 items passed, 1553 s
   PASS  drc          3 of 3 items passed, 2932 s
   PASS  goals        8 of 8 items passed, 0 s
   figures: ... die_area_um2=5.5165e+06 ... cell_area_um2=9.078e+05 ... power_mw=147.18 period_ns=10 setup_slack_ns=0.57771 hold_slack_ns=0.13801
   SIGNOFF PASS dlf_top_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   LAYOUT CHECK PASS (placed: 55.2% planned, 57.2% placed, aspect 1.578, die 2950.00 x 1870.00 um in the slot)
   RULE CHECK PASS, damaged layout failed as expected
   LEAF CHECK PASS (869 leaves: 863 in the street, 3 south, 3 north), damaged layout failed as expected
   CLOCK CHECK PASS (6 of 6), SCAN SHIFT PASS
   RESET CHECK PASS: 12 control outputs known for 64 cycles after release
   LAYOUT CHECK PASS (routed)
   456 SRAM inputs read at the slow corner, the worst 0.145 ns at gen_bank\[1\].u_sram_high.u_macro/csb1, 0 over 0.20 ns
   SRAM SLEW CHECK PASS; loaded copy failed as expected (1.177 ns at gen_bank[0].u_sram_low.u_macro/addr0[3])
   PATH GROUPS func ss_100C_1v60 setup 0.567 ns, hold 0.578 ns
   PATH GROUPS func ff_n40C_1v95 setup 2.577 ns, hold 0.138 ns
   CLOCK POWER 26.0489 mW (internal 7.654, switching 18.355, leakage 0.040) over 2822 cells, 130 gates of the RTL
   PASS: parts 26.0489 mW, sign-off 26.0491 mW, -0.001%
   dlf_top_compact: every check ran and passed

``dlf_top``'s run and its scripts::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  lvs          10 of 10 items passed, 1700 s
   PASS  drc          3 of 3 items passed, 3471 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: ... die_area_um2=6.5855e+06 ... power_mw=148.11 period_ns=10 setup_slack_ns=0.58238 hold_slack_ns=0.11912
   SIGNOFF PASS dlf_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   LAYOUT CHECK PASS, RULE CHECK PASS, LEAF CHECK PASS, each damaged layout failed as expected
   CLOCK CHECK PASS (6 of 6), SCAN SHIFT PASS, RESET CHECK PASS, LAYOUT CHECK PASS (routed)
   456 SRAM inputs read at the slow corner, the worst 0.140 ns at gen_bank\[1\].u_sram_low.u_macro/din0[24], 0 over 0.20 ns
   SRAM SLEW CHECK PASS; loaded copy failed as expected
   build/flow/layout/11_final.def: 77f63fe83771ef408a9084e43d54a31772c6c019f98d5574dc4102f57ad52a9e
   run r27: 77f63fe83771ef408a9084e43d54a31772c6c019f98d5574dc4102f57ad52a9e
   DEF GATE PASS; moved copy failed as expected
   PATH GROUPS func ss_100C_1v60 setup 0.582 ns, hold 0.489 ns
   CLOCK POWER 27.0729 mW; PASS: parts 27.0729 mW, sign-off 27.0730 mW, -0.000%
   dlf_top: every check ran and passed

   MUTANT PROOFS PASS
   bench at 12.5 and 9.7 ns: 20 passed, 0 failed; fault copy: 10 passed, 10 failed, failed as expected

.. image:: ../doc/layout_compact.png
   :width: 480
   :alt: Routed dlf_top_compact of release 1.5

3 The derivative against release 1.4
====================================

The derivative's figures against release 1.4's are given below. The goals
of its configuration pass: ``power_mw`` 147.18 against 148.75,
``clock_power_mw`` 26.05 against 27.5, ``workload_ns`` 150,485.0 against
at least 150,485.0, and the die 2,950.00 x 1,870.00 um (5.5165 mm2)
against the slot's 2,950 x 1,870 um and 5,516,500 um2.

=======================================  ==========================  =============================
Figure                                   Release 1.4 (r27)           Release 1.5 (r30)
=======================================  ==========================  =============================
Die, core less the keep-out              6.5855 mm2, 6.487 mm2       5.5165 mm2, 5.420 mm2
Utilization planned, placed, aspect      46.1%, 47.8%, 1.497         55.2%, 57.2%, 1.578
Street height, mean window density       963.5 um, 0.28              728.9 um, 0.39
Setup at ss, hold at ff                  +0.582, +0.119 ns           +0.578, +0.138 ns
Setup on the flow's own extraction       +0.397 ns                   +0.424 ns
Droop over the burst, cost to a path     25.3 mV, 0.150 ns           37.0 mV, 0.220 ns
Block power, clock network               148.11, 27.07 mW            147.18, 26.05 mW
Sequential, combinational, SRAM          30.98, 15.64, 74.41 mW      30.97, 15.75, 74.42 mW
Workload window                          150,485.0 ns                150,485.0 ns
``clk`` insertion at ss, skew            3.243 ns, 0.473 / 0.485 ns  3.099 ns, 0.431 / 0.391 ns
``cfg_clk``, ``tb_clk`` insertion at ss  3.029, 1.070 ns             2.929, 1.114 ns
Mean ``clk`` arrival at ss               2.868 ns                    2.755 ns
Clock-pin slew at tt                     122.3 ps                    119.0 ps
Gate copies, delay cells                 566, 247                    603, 163
Worst SRAM input slew at ss              0.140 ns                    0.145 ns
Decap placed, need                       9.97 nF, 4.81 nF            6.43 nF, 4.74 nF
Static IR drop                           0.058%                      0.056%
Reserved met4 tracks                     111                         58
Spares, ties                             882, 236                    798, 208
Placed instances, cell area              89,191, 889,319 um2         88,998, 907,802 um2
Wire length                              5.51 m                      5.54 m
Congested edges, router markers          0, 0                        0, 0
=======================================  ==========================  =============================

The shorter die draws 0.93 mW less. The clock network gives 1.02 mW of
it, and the combinational logic takes back 0.11 mW, as the fuller street
lengthens some nets: the wire is 0.5% longer over all, since the lanes'
buses cross the street to the channels.

The clock network by part, from ``make clock-power`` on the sign-off's
parasitics and activity (the parts add up to the check's figure within
0.001%), against release 1.4's (run r27):

=================================  ====================  ====================
Part                               Release 1.4 (r27)     Release 1.5 (r30)
                                   cells, mW             cells, mW
=================================  ====================  ====================
Port buffers and core clock trunk  11, 0.694             11, 0.670
Trees behind the taps              174, 6.798            168, 6.463
Leaf inverter pairs                802, 15.086           786, 14.779
Clock gates and copies             696, 2.961            733, 3.036
Gated leaf inverter pairs          878, 0.263            952, 0.248
Balancing delay cells and buffers  247, 1.201            163, 0.777
Test clock tree                    8, 0.071              9, 0.076
Clock network                      2,816, 27.073         2,822, 26.049
=================================  ====================  ====================

The leaves and the trees behind the taps are shorter in the lower street,
and the balance needed a third fewer cells. The derivative's leaf-buffer
registers spread over more gate copies and gated leaves, which cost
0.06 mW.

4 Other checks
==============

* Every SRAM input of the derivative's routed block reads at most
  0.145 ns at ss_100C_1v60 on the flow's extracted wires at maximum RC
  (``make check-sram-slews``), and ``dlf_top``'s at most 0.140 ns. The
  worst input of each macro, the four end macros among them, is listed
  by the check. The fault run loaded one address net forty times and
  failed on it alone.
* The derivative's routed DEF is the same at 3 threads (run r29) and at
  7 (this run).
* ``make handoff``, ``handoff-check`` and ``handoff-check-fault`` passed
  for both blocks on a copy of the second attempt's build, whose routed
  DEFs equal this run's: ``HANDOFF CHECK PASS``, and the damaged
  abstract failed on ``pins/position`` and ``reserved_tracks``. The
  derivative's abstract is 2950 x 1870 um with 551 signal pins, 69 ``VDD``
  and 68 ``VSS`` straps on met5, 659 obstruction rectangles and 58
  reserved tracks open. ``dlf_top``'s views are those of run r27.
* The machine's used memory peaked at 27.7 GB during ``dlf_top``'s
  sign-off run, with the derivative's project checks beside it, and at
  25.5 GB during the derivative's. The two runs took turns, so the
  release took 2 h 12 min. Running them side by side was not tried.
* Not run here: ``make mutant-109`` (about an hour, outside the release,
  Verification Plan section 6), and no seed other than the release's was
  signed off in full. The four placements of run r29 were judged with
  ``signoff``'s clocks and slack items and the project's checks only.
