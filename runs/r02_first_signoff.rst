==========================================
Run r02: First Route and Whole Sign-off
==========================================

The first pass through the clock tree, routing, ECO, fill and GDS, and the
first whole ``signoff run`` in both modes at all three corners, on the RTL
of commit 38b45b9 with the flow of the working tree at that time. The
verdict was SIGNOFF FAIL. The figures below are from its report.

=========================  ===============  ========================================
Figure                     Value            Limit
=========================  ===============  ========================================
Setup slack, ss, func      +2.478 ns        0
Hold slack, ff, func       +0.117 ns        0
Clock insertion delay      3.29 ns          3.5 ns
Clock skew                 0.539 ns         0.6 ns
Clock-pin slew, tt         167 ps           150 ps
Router violations          12               0
DRC, LVS                   0, clean         0
Static IR drop             3.64%            3%
Placed cells               88,223
Power, workload            113.2 mW
Coverage, lines, branches  98.97%, 97.51%   90%
Mutants, all, control      90%, 100%        85%, 70%
=========================  ===============  ========================================

The failing items and their causes were:

1. ``structure``: the read and write responses are constant (always OKAY),
   and address bits 1:0 and the write data above bit 15 are never read.
   Both are the interface as specified, so they are listed under
   ``[[allow]]``.
2. ``crossings``: ``rst_n`` reached 1,612 core flops. Synthesis had merged
   the reset synchronizer's test bypass into the logic behind it with a
   redundant term (``a222oi`` with ``C1 = rst_n``, ``C2 = second_stage``),
   which case analysis on ``test_mode`` cannot remove. The bypass is now a
   kit mux cell in ``dlf_reset_sync``. The 25,832 paths between ``clk`` and
   ``cfg_clk`` were unlisted, since the two clocks were not declared
   related.
3. ``routing``: 10 met3 shorts against the SRAM obstructions at the macro
   pins and 2 met4 spacing faults against reserved-track obstructions.
4. ``ir``: 3.62% on VDD and 3.64% on VSS, worst at the east edge of the
   street (3126, 1015), under the packetizer.
5. ``clocks``: 408 clock pins over 150 ps at the typical corner, worst at
   the bank read capture registers.
6. ``electrical``: 598 pins over the SDC's 0.75 ns slew at ss, on
   rebuffer chains, and 91 ports without a buffer.
7. ``goals``: ``merge_rate_pct`` 99.99, from the bench's measurement
   window (corrected in the bench, now 100.00).
8. ``record``: no recorded row yet.

Everything else passed, among it bench, coverage, mutants, gate-level
simulation, equivalence, rtl, slack in all twelve views, sdc, DRC and LVS.
