==============================================
Run r17: Release 1.2, the metal patch
==============================================

A clean clone of commit 4ad20d3, built from synthesis to GDS and checked
with ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, 26 December, 15:06
to 16:22. The run rebuilt release 1.1's routed database from its own
sources, synthesized release 1.2's patched RTL, patched the database on
its spares and took the result through sign-off. ``signoff`` gave
**SIGNOFF PASS** for dlf_top with 30 checks passed, the frozen check
among them (rebuilt, levels, faults and record not applicable), in the
functional and scan shift modes at ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95, and every project script passed. ``make handoff``,
``handoff-check`` and ``handoff-check-fault`` passed on the same build.

::

   PASS  bench        15 of 15 items passed, 64 s
   PASS  equiv        6 of 6 items passed, 307 s
   PASS  electrical   19 of 19 items passed, 417 s
   PASS  slack        42 of 42 items passed, 425 s
   PASS  frozen       5 of 5 items passed, 565 s
   PASS  gatesim      20 of 20 items passed, 746 s
   PASS  rtl          7 of 7 items passed, 923 s
   PASS  lvs          10 of 10 items passed, 1814 s
   PASS  drc          3 of 3 items passed, 3245 s
   SIGNOFF PASS dlf_top: 30 passed; not applicable: rebuilt, levels, faults, record

   CLOCK CHECK PASS (6 of 6), RULE CHECK PASS, SCAN SHIFT PASS,
   RESET CHECK PASS, LAYOUT CHECK PASS (placed and routed), MUTANT PROOFS PASS
   [stage] patch paths at slow in func: 17 nets, 0 negative slacks, worst setup 1.416 ns, worst hold 0.539 ns
   [stage] patch paths at fast in func: 17 nets, 0 negative slacks, worst setup 4.526 ns, worst hold 0.138 ns
   MASK CHANGES PASS
   MASK CHANGES FAIL (frozen layers changed: areaid boundary diff hvtp li1 licon1 npc nsdm nwell poly psdm pwell)
   moved cell failed as expected

1 Base
======

The base is release 1.1 (commit d2ef868, run r13). Its routed database is
rebuilt by this run from the committed sources, with no copy from an
earlier build, and matches run r13's and run r15's:

==================================  ==================================================================
File                                SHA-256
==================================  ==================================================================
Routed DEF, run r13 and run r15     1d764c17e052eac26e0a34436183082a60b247a45e098928e864630d60dc950b
Routed DEF, run r17 (the base)      1d764c17e052eac26e0a34436183082a60b247a45e098928e864630d60dc950b
Patched DEF, run r17                d734f1b0564d2b5da92fdf4ef6ecd7df959aaac5b2b0021d01c58ea6e5e71658
==================================  ==================================================================

Release 1.1's synthesized and routed netlists are byte-identical to run
r15's too. The GDS of the base differs from run r15's in its header
alone: the mask change script finds no layer changed between the two.

2 Patch
=======

The logic difference proved 380 of the register file's 384 registers
unchanged and found four changed, ``pkt_timeout[9]``, ``pkt_timeout[10]``,
``s_axil_rdata[0]`` and ``s_axil_rdata[1]``. It placed one patch for each
and proved the patched netlist equal to the new synthesis at all 384
(Specification, section 8).

::

   PATCH u_axil_regs.pkt_timeout[10]$_DFFE_PP_: net9576 (rebuffer9576/Y) at _072746_/B1 becomes net9576 & ~(_016869_)
   PATCH u_axil_regs.pkt_timeout[9]$_DFFE_PP_: _022436_ (_072745_/X) at u_axil_regs.pkt_timeout[9]$_DFFE_PP_/D becomes _022436_ |(~_004980_)
   PATCH u_axil_regs.s_axil_rdata[0]$_DFFE_PP_: net26450 (rebuffer26450/X) at _075848_/B1 becomes net26450 & ~(net26281)
   PATCH u_axil_regs.s_axil_rdata[1]$_DFFE_PP_: _025661_ (_075965_/Y) at rebuffer26504/A becomes _025661_ & ~(_006829_ & _015849_)
   LOGIC DIFF PASS 4 registers, 4 patches, 8 spares
   [stage] patch: 8 spares, 21 nets to route, 88853 nets held
   [stage] patch routed on met1 to met3: 0 router markers in the patch session, 0 in the block, 0 antenna nets, 0 wiring faults

The frozen check gives 0 cells added, 0 removed, 0 resized and 0 moved,
and 21 nets rerouted, with the base layers, pins, pin order, outline and
clock tree unchanged. The final layout check lists the eight used spares
and finds the other 880 on their ties.

3 Mask change list
==================

Six layers change. The layers below mcon, and via3, met4, via4 and met5,
are unchanged:

::

   mcon.drawing   67/44  10532287  10532295    0.699 um2, instances 9 removed, 17 placed                    CHANGED
   met1.drawing   68/20   7445884   7445981   39.929 um2, instances 19 removed, 79 placed, 117 top shapes  CHANGED
   via.drawing    68/44   2278814   2278866    1.620 um2, instances 10 removed, 62 placed                   CHANGED
   met2.drawing   69/20   4688162   4688322   43.443 um2, instances 18 removed, 110 placed, 92 top shapes  CHANGED
   via2.drawing   69/44    332894    332934    2.240 um2, instances 8 removed, 48 placed                    CHANGED
   met3.drawing   70/20    662695    662768  136.634 um2, instances 8 removed, 48 placed, 47 top shapes   CHANGED
   MASK CHANGES PASS

li1 shows 9 via instances removed and 17 placed with no change of area,
since the via pads lie inside the cells' pins. The fault run moved one
cell in a copy of the base GDS and failed on twelve frozen layer groups.

4 Figures
=========

The table gives the main figures against release 1.1's run r13.

===========================  ===============  ===============  ========
Figure                       r13              r17              Bar
===========================  ===============  ===============  ========
Setup slack, func, ss        +1.617 ns        +1.617 ns        0
Hold slack, ff               +0.132 ns        +0.132 ns        0
Patch paths, setup at ss     n/a              +5.924 ns        0
Patch paths, hold at ff      n/a              +0.416 ns        0
clk insertion, ss            3.325 ns         3.325 ns         3.5 ns
cfg_clk insertion, ss        3.159 ns         3.168 ns         3.5 ns
Clock-pin slew, tt           132.5 ps         132.5 ps         150 ps
Power, workload, ss          124.481 mW       124.482 mW
IR drop                      0.047%           0.047%           3%
Synthesized cells            64,785           65,196           72,000
Wire length                  5,255,980 um     5,256,535 um
Mutants, all and control     29/30, 19/20     29/30, 19/20     85%, 70%
Lines and branches covered   99.90%, 99.45%   99.90%, 99.45%   90%
===========================  ===============  ===============  ========

The two sets of patch figures cover different paths. The table's setup
of +5.924 ns and hold of +0.416 ns are the worst slacks of the paths
through the 17 patch nets alone, from the per-net reports of
``make eco-timing`` (build/eco/reports/patch_timing_*.txt). The setup
figure is taken at ss_100C_1v60 on the maximum-RC extraction, through
``_025661_`` and ``eco_patch_8`` to ``s_axil_rdata[1]``. The hold figure
is taken at ff_n40C_1v95 on the minimum-RC extraction, through
``net9576`` to ``pkt_timeout[9]``. Both are in the functional mode. The
``patch paths`` lines at the top of this record count the patch nets and
their negative slacks, but their worst setup and hold are the whole
block's in that session, from the flow's own timer on the same
extraction. They are 1.416 ns of setup and 0.539 ns of hold at ss, and
0.138 ns of hold at ff. Release 1.1's routed block gave the same
+1.416 ns in run r13, and ``signoff`` measured the block at +1.617 and
+0.132 ns.

``cfg_clk``'s insertion rose by 9 ps because the patch's wires beside the
register file now couple to its tree, whose own wires are held. The
synthesized cells are those of the new synthesis, which is
files.synth of release 1.2 and is not laid out. Its timing-driven mapping
differs from release 1.1's throughout, so its cell count does too.
runs/signoff.csv holds this run's figures.

5 Hand-off views
================

The views of ``make handoff`` were compared with release 1.1's of run
r15 by their SHA-256.

======================================  =========  ====================================================
View                                    Against    Why
                                        1.1
======================================  =========  ====================================================
LEF abstract (dlf_top.lef)              same       the pins, outline and obstructions are release 1.1's
SDC of each mode                        same       the constraints did not change
Routed DEF, database, netlist           differ     21 nets rerouted and 8 spares connected
GDS                                     differ     six metal and via layers (section 3)
SPEF at three RC corners                differ     the patch nets and their neighbours' coupling
Liberty at ss_100C_1v60, ff_n40C_1v95   differ     ``s_axil_araddr`` setup 3.827 ns at ss (3.288 in
                                                   1.1) and 0.943 ns at ff (0.805), through the patch;
                                                   every other arc within 0.02 ns
Rule report                             differs    the DEF's name and eight more nets (89,167)
======================================  =========  ====================================================

``make handoff-check`` read every view back and passed, and
``handoff-check-fault`` failed on its damaged abstract as it should.

6 Checks seen to fail
=====================

The project's new checks were run by hand on bad inputs, on the working
build whose patched DEF is byte-identical to this run's:

* The final layout check with the used spares listed, on release 1.1's
  routed DEF, where those spares are still tied, fails its spares item:
  ``FAIL spares ... 21 faults {used spare spare_regs_inverter_0/A still
  tied} {used spare spare_regs_inverter_0/Y is open} ...``.
* The patch timing with ``cfg_clk`` cut to 3 ns fails: ``17 slacks of the
  patch paths are negative``, worst setup -16.076 ns.
* The logic difference of release 1.1's routed netlist against its own
  synthesis fails: ``proved: 384 of 384 registers of u_axil_regs.*
  unchanged`` and ``LOGIC DIFF FAIL no register differs``.
* ``make mask-changes-fault``, part of this run, fails on the copy with
  one cell moved (section 3).

7 Not run
=========

The patch paths' figures are the flow's, on its own extraction, one
corner a session (``make eco-timing``). ``signoff``'s slack check covers
the same paths at every corner in both modes. ``rtl`` rests 32 of 43,827
compare points (the packetizer's CRC) on 20,000 random cycles, as in
release 1.1.
