==============================================
Run r22: Release 1.3, first release build
==============================================

A clean clone of commit 40e7eea, built from synthesis to GDS and checked
with ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, 26 December, 21:43
to 22:55. ``signoff`` gave **SIGNOFF PASS** for dlf_top with 29 checks
passed, the goals among them (frozen, rebuilt, levels, faults and record
not applicable), in the functional and scan shift modes at ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95. Two project scripts failed in the run, for
faults outside the design (section 4): the rule check, on a fault of the
check itself, and the scan check, whose model build crashed when a second
build of it was started in the same folder during the run. Both passed on the
same build once the cause was removed, and run r23 repeated the whole
release at commit 15f59b3, with the rule check mended, in one run. ``make
handoff``, ``handoff-check`` and ``handoff-check-fault`` passed on this
build, and ``make clock-power`` broke its clock power down by part.

::

   PASS  bench        15 of 15 items passed, 23 s
   PASS  equiv        6 of 6 items passed, 218 s
   PASS  electrical   19 of 19 items passed, 347 s
   PASS  slack        42 of 42 items passed, 357 s
   PASS  power        5 of 5 items passed, 651 s
   PASS  clocks       22 of 22 items passed, 698 s
   PASS  rtl          7 of 7 items passed, 758 s
   PASS  lvs          10 of 10 items passed, 1629 s
   PASS  drc          3 of 3 items passed, 3268 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS dlf_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   LAYOUT CHECK PASS (placed)
   FAIL trunk_layers     1 wire segments of 1919 clock trunk nets on met1 or met2, besides 4920 ways into pins
   RULE CHECK FAIL (1)
   check-rules failed
   damaged layout failed as expected
   CLOCK CHECK PASS (6 of 6: func and shift at slow, typical and fast)
   c++: internal compiler error: Bus error signal terminated program cc1plus
   check-scan failed
   RESET CHECK PASS: 12 control outputs known for 64 cycles after release
   LAYOUT CHECK PASS (routed)
   MUTANT PROOFS PASS

1 Results against release 1.2
=============================

=================================  ===============  ===============  ==========
Figure                             r17 (1.2)        r22 (1.3)        Target
=================================  ===============  ===============  ==========
Setup slack, func, ss              +1.617 ns        +2.476 ns        0
Hold slack, ff                     +0.132 ns        +0.132 ns        0
``clk`` insertion, ss, rise        3.325 ns         3.246 ns         3.325 ns
``clk`` skew, ss, rise / fall      0.400 / 0.508    0.365 / 0.375    0.57 ns
``cfg_clk`` insertion, ss, worst   3.168 ns         3.070 ns         3.325 ns
``tb_clk`` insertion, ss, rise     1.044 ns         1.594 ns         3.5 ns
Clock-pin slew, tt                 132.5 ps         117.9 ps         142.5 ps
Port skew, ``clk``, ss             0.152 ns         0.173 ns         0.5 ns
Clock network power, workload      27.874 mW        21.900 mW        22.0 mW
Block power, workload              124.482 mW       118.860 mW       119.0 mW
Workload window                    188,106.25 ns    188,106.25 ns    188,106.25
IR drop                            0.047%           0.047%           3%
Synthesized cells                  65,196           65,196           72,000
Standard-cell area                 883,037 um2      891,869 um2
Wire length                        5,256,535 um     5,317,058 um
Decap                              9.99 nF          9.96 nF          5.92 nF
Spares and ties                    888 and 238      862 and 226      about 1%
Mutants, all and control           29/30, 19/20     29/30, 19/20     85%, 70%
Lines and branches covered         99.90%, 99.45%   99.90%, 99.45%   90%
=================================  ===============  ===============  ==========

The clock figures are the project's clock check at ss_100C_1v60 with the
5% late derate and ``signoff``'s clock-pin slew at tt_025C_1v80, the
rest ``signoff``'s. The power is at ss_100C_1v60 in the functional mode
on the bench's workload. ``tb_clk`` reaches its registers 0.5 ns later
than on the other placements of run r20, since the timebase lies about
950 um from the ``tb_clk`` pin on the south edge, behind three levels of
buffers. The synthesized netlist is release 1.2's: run r17 synthesized
the same function from the patched sources.

The clock network draws 5.97 mW less than release 1.2's and the block
6.62 mW less, both within their goals (22.0 and 119.0 mW) by 0.10 and
0.14 mW. The workload's window is release 1.2's, 188,106.25 ns. The
release's placement needed more gate copies and balancing cells than the
placements of the candidate, whose pins the IO placer had chosen (run
r21, 20.56 mW).

2 Clock power by part
=====================

``make clock-power`` on this build, with flow/clock_power.tcl as mended in
commit 15f59b3 (section 4), gave the parts below (excerpt of
build/flow/power/clock_power.rst). It reports 21.8995 mW against
``signoff``'s 21.8996 mW. The Specification, section 5.7, sets them beside
release 1.2's.

::

   Part                               Cells  Internal (mW)  Switching (mW)  Leakage (mW)  Total (mW)
   Port buffers and core clock trunk  11     0.068          0.489           0.000         0.557
   Trees behind the taps              162    1.596          3.206           0.003         4.805
   Leaf inverter pairs                794    2.134          9.988           0.009         12.131
   Clock gates and copies             721    1.755          0.649           0.013         2.417
   Gated leaf inverter pairs          922    0.053          0.151           0.013         0.218
   Balancing delay cells and buffers  420    1.173          0.496           0.003         1.671
   Test clock tree                    11     0.049          0.050           0.000         0.099
   Other clock cells                  1      0.001          0.000           0.000         0.001
   Clock group                        3042   6.830          15.029          0.041         21.899

   Unit          Gates  Copies  Registers  Mean duty
   u_axil_regs   1      7       71         0.0010
   u_dup_filter  1      163     1056       0.8225
   u_leaf        64     389     4096       0.0131
   u_merge_ctrl  64     32      576        0.0011
   Total         130    591     5799       0.1592

The one other clock cell is a buffer with an open output, which the
router's antenna repair left as a load on a leaf net (section 4).

3 Views that differ from release 1.2's
======================================

The views of this build's ``make handoff`` were compared with those of run
r17, release 1.2's release build. Every file differs, since the placement
and the clock tree are new. What changes for the SoC:

* LEF abstract: the size, the pins (names, layers, shapes and places) and
  the obstructions are release 1.2's. The 3,473 lines that differ are all
  ANTENNA lines of the pins (gate and diffusion areas), which follow the
  wiring and the cells that each pin now reaches.
* SDC of each mode: equal to release 1.2's but for the registers that
  each port budget names as its ``-reference_pin``, which the new tree
  chose.
* Liberty at ss_100C_1v60 and ff_n40C_1v95: the same 1,723 arcs, moved by
  the new placement and tree. ``python3 flow/compare_liberty.py`` on the
  two releases' views (each arc taken at the largest entry of its table)
  gives, at ss, 1,352 arcs moved by more than 0.1 ns and a mean change of
  -0.080 ns; the engine inputs' setup grows by up to 1.339 ns
  (``s_eng3_tdata[11]``, -1.264 to +0.076 ns), ``scan_out[9]``'s
  clock-to-output by 1.172 ns, and ``cfg_clk``'s minimum period falls from
  7.880 to 5.944 ns. At ff the largest growth of a setup is 0.369 ns. The
  sign-off's port budgets (sdc and constrained checks) pass, and the
  Integration Notes, section 5.2, give release 1.3's figures.
* Netlist, SPEF, DEF, GDS and the layout database: new placement, tree,
  repair buffers and routing. The routed DEF's SHA-256 is
  26a64c2769e795bbcbf6a3a01f9fea22518399032ac614903d912339ef1f05cb, the
  same at 4, 8 and 12 threads (run r20, section 5).

4 Faults in the run
===================

The rule check failed on one net::

   FAIL trunk_layers     1 wire segments of 1919 clock trunk nets on met1 or met2, besides 4920 ways into pins

The router's antenna repair had put a buffer (``antload1``, buf_1, with
its output open) on the leaf net ``clk_tap_4_root_leaf_64_out`` beside
two SRAM clock pins. The check took any net that feeds a buffer's input
for a trunk, so the leaf net became a trunk and its met1 wires a fault.
Commit 15f59b3 counts a cell that drives nothing as a load. On this
build's routed database the check then gave 0 segments of 1,918 trunk
nets, 0 padding sides and 0 reserved-track shapes (RULE CHECK PASS), and
its fault target still failed on the damaged layout with all three
faults. The same open output stopped ``make clock-power``, which commit
15f59b3 also mends; it counts the buffer as an other clock cell.

The scan check failed when its model's compiler crashed (a bus error in
cc1plus). The previous session had ended during the run, and the run was
taken for stopped: a second ``make check-scan`` was started in the same
folder and replaced the model's files while the run's compiler read
them. That second build, the only one left, passed: 16 chains with
14,393 flops shift with no wrong bit (SCAN SHIFT PASS). The run's reset,
routed layout and mutant proof checks passed in the run. Run r23 repeats
every check in one run.

5 What was not run
==================

The skew bounds between ``cfg_clk`` and ``clk`` at the pins (Integration
Notes, section 5.3) were not measured again on this release's views. The
SRAMs' clock-pin slew at tt was not measured again. The final stage of
this run checked the decap against a need of 5.79 nF, derived from run
r20's build; the need derived from this run's own power, 5.92 nF, which
the head carries, is also met (9.96 nF), and it changes no cell.
