=================================================
Run r25: First Build at 100 MHz
=================================================

The first attempt of release 1.4: the block synthesized, placed, clocked,
routed and repaired for the new periods, with no change but the
constraints, 27 December. Run r24 found release 1.3 24 ps short of
100 MHz on two SRAM address paths and six path groups within 0.25 ns of
zero, all of them whole-cycle paths of 25 to 33 cells that synthesis and
repair at 12.5 ns had left as 12.5 ns needed them (run r24, section 4). No
group called for RTL, floorplan or clock tree changes, so the constraints
of commit dc5b353 went through the unchanged flow. A clean clone of
dc5b353 ran ``make build/flow/layout/11_final.odb THREADS=8``, then
``signoff run signoff/dlf_top.toml --only slack,sdc,clocks -j 4``, the
power and goals checks (``--only power,goals``) in a folder of their own,
``make check-clocks``, ``make clock-power`` and ``make path-groups`` on the
sign-off's parasitics.

::

   PASS  slack        42 of 42 items passed, 295 s
   PASS  clocks       22 of 22 items passed, 579 s
   PASS  sdc          22 of 22 items passed, 580 s
   figures: period_ns=10 setup_slack_ns=0.74349 hold_slack_ns=0.12473

   PASS  power        5 of 5 items passed, 365 s
   figures: power_mw=147.69

   CLOCK CHECK PASS
   PASS: parts 26.5334 mW, sign-off 26.5336 mW, -0.001%

The goals check of that power run had only the power figures, so it
erred on the bench, area and die figures, which other checks give. Its
power figures meet their goals (section 3).

1 Setup by path group
=====================

Synthesis read the 10 ns constraints and reported 65,676 cells (65,204
at 12.5 ns), with the estimate missing 10 ns by 0.12 ns on the core
reset's path to ``s_eng1_tready``. On its netlist with ideal clocks the
worst group is the packet ready input at +0.723 ns, and the merge
controller's lane age compares that missed by 0.925 ns in run r24 now
have +1.701 ns. The routed block's groups at ss_100C_1v60 with the
sign-off's parasitics, against release 1.3's layout at the same periods:

====================================  ======================  =========================
Group                                 Run r24, release 1.3    Run r25
                                      WNS (ns), failing       WNS (ns), failing
====================================  ======================  =========================
``clk``: SRAM inputs                  -0.025, 2 of 416        +0.864, 0
``clk``: merge nodes                  +0.027, 0               +0.932, 0
``clk``: register to register         +0.063, 0               +0.906, 0
``clk``: clock gate enables           +0.131, 0               +1.115, 0
Packet ready input                    +0.171, 0               +1.029, 0
Engine ready output                   +0.217, 0               +1.284, 0
Engine stream inputs                  +0.221, 0               +0.730, 0
``cfg_clk`` to ``clk``                +0.467, 0               +0.970, 0
Packet stream outputs                 +1.651, 0               +1.637, 0
``clk``: SRAM read data               +1.914, 0               +0.958, 0
Register file ports                   +1.976, 0               +3.807, 0
``clk`` to ``cfg_clk``                +7.130, 0               +3.890, 0
All (the sign-off's figure)           -0.0236, 2              +0.7435, 0
Hold at ff_n40C_1v95, both modes      +0.132                  +0.125
====================================  ======================  =========================

The worst path is now an engine input, ``s_eng2_tvalid`` to a lane's
beat register, 12 cells deep with 0.015 ns of wire. It is followed by the
SRAM inputs and the register to register paths. The SRAM read data,
timed from the falling edge, fell from +1.9 to +0.96 ns, since its half
cycle is now 5 ns. It stays above the worst group.

2 Clocks
========

The project's clock check passes in both modes at the three corners. The
figures against release 1.3's targets are listed below.

==================================  ==================  ==================
Figure                              Target              Run r25
==================================  ==================  ==================
``clk`` insertion at ss, rise       at most 3.325 ns    3.181 ns
``clk`` skew at ss, rise / fall     at most 0.57 ns     0.446 / 0.411 ns
``cfg_clk`` insertion at ss         at most 3.325 ns    3.039 ns (fall)
``cfg_clk`` skew at ss              at most 0.57 ns     0.217 / 0.225 ns
Clock-pin slew at tt_025C_1v80      at most 142.5 ps    118.7 ps
Port skew (sign-off)                n.a.                0.215 ns
==================================  ==================  ==================

The tree has 130 gates with 566 copies, 439 gated leaves, 397 leaf
clusters and 251 delay cells (591 copies and 420 delay cells in release
1.3).

3 Power and decap
=================

The power check simulated the workload at 10 ns and reported the figures
below against the release's goals.

==========================  ===========================  ==============
Figure                      Goal                         Run r25
==========================  ===========================  ==============
``power_mw``                at most 148.75               147.69
``clock_power_mw``          at most 27.5                 26.53
``workload_ns``             at least 150,485.0           150,485.0
Sequential, combinational   none                         30.99, 15.76
SRAM macros                 none                         74.41
==========================  ===========================  ==============

``make clock-power`` breaks the clock network's 26.533 mW down by part.
Against release 1.3's parts scaled to 100 MHz (run r22 times 1.25), the
trunk, trees, leaf pairs and gates are within 2.5%, and the balancing
cells draw 1.224 mW where 2.089 mW would be the same energy a cycle, with
251 cells for 420.

=================================  ======================  ==================
Part                               Release 1.3 at 1.25 x   Run r25
                                   (mW)                    cells, mW
=================================  ======================  ==================
Port buffers and core clock trunk  0.696                   11, 0.687
Trees behind the taps              6.006                   162, 6.145
Leaf inverter pairs                15.164                  794, 15.182
Clock gates and copies             3.021                   696, 2.962
Gated leaf inverter pairs          0.273                   878, 0.263
Balancing delay cells and buffers  2.089                   251, 1.224
Test clock tree                    0.124                   8, 0.071
Clock network                      27.374                  2,800, 26.533
=================================  ======================  ==================

The final stage placed 9.94 nF of decap in 270,157 cells. With this
run's power by part, the derivation of the Specification, section 5.7,
gives a need of 4.81 nF at 100 MHz and a droop of 25 mV (1.57%) over the
burst with the decap placed, which costs a path 0.150 ns. The setup
slack of +0.743 ns covers it. Commit e8117f4 sets the final stage's floor
to the new need.

4 Result
========

The first attempt meets setup and hold at every corner in both modes,
the clock targets and the power goals on this placement, so no second
attempt at timing was made. This build's routed DEF has the SHA-256
7e2e0739c2f1d26e... Its leaves still crossed the macro rows' edges, and
on another placement such a leaf failed the clock-pin slew (run r26), so
the release (run r27) carries a changed tree on the same synthesis and
placement.

5 Not run
=========

The whole sign-off (DRC, LVS, IR drop, antennas, electrical, bench,
equivalence) was not run on this build. Run r27 ran it on the release.
