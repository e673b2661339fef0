==========================================
Run r03: Second Whole Sign-off
==========================================

The second pass to GDS and whole ``signoff run``, 19:17 to 19:57, on the
RTL of commit 4953998 (the reset bypass as one cell) with the fixes of run
r02 in the flow. The verdict was SIGNOFF FAIL on two checks, ``ir`` and
``record``.

The fixes that took effect, each against its item of run r02:

1. ``structure``: the constant responses and the unread address and data
   bits are listed under ``[[allow]]`` with their reasons.
2. ``crossings``: ``clk`` and ``cfg_clk`` are declared related, and the
   reset bypass is a mux cell, so ``rst_n`` reaches only its synchronizer.
3. ``electrical``: most of the 598 slow pins were on the ``scan_en`` tree,
   which repair had skipped because the pin is held by case analysis. It
   is now repaired with the test pins' case analysis lifted, with 20%
   slew and load margins, and every port has a buffer.
4. ``clocks``: the tree's slew target went from 0.25 to 0.22 ns, and
   clock-pin slew at the typical corner fell from 167 ps to 143 ps.
5. ``routing``: an SRAM pin that a wire could touch only narrowly beside a
   reserved track got an opening in that track, and the router's 12
   markers went to 0.

=========================  ===============  ===============  ==========
Figure                     r02              r03              Limit
=========================  ===============  ===============  ==========
Setup slack, ss, func      +2.478 ns        +1.949 ns        0
Setup slack, ss, shift     +11.33 ns        +11.07 ns        0
Hold slack, ff             +0.117 ns        +0.118 ns        0
Mean clock latency, clk    3.29 ns          3.25 ns
Clock skew                 0.539 ns         0.404 ns         0.6 ns
Clock-pin slew, tt         167 ps           143 ps           150 ps
Port skew                  0.251 ns         0.160 ns
Router violations          12               0                0
Static IR drop             3.64%            3.29%            3%
Placed cells               88,223           88,862
Cell area                  866,741 um2      853,422 um2
Power, workload            113.2 mW         114.0 mW
Mutants, all, control      90%, 100%        97%, 90%         85%, 70%
Coverage, lines, branches  98.97%, 97.51%   99.90%, 99.44%   90%, 90%
=========================  ===============  ===============  ==========

The remaining drop was worst at (3134, 1009), at the east edge of the
street. Its cause lay in the grid script: pdngen takes a strap's offset
to its centre, so the met4 straps sat on reserved tracks, and pdngen
dropped all but five straps of each net beside the obstructions. The
offset was corrected, and the grid is now built before the reserved-track
obstructions (run r04). ``record`` failed because no figures had yet been
recorded. A third build was stopped after three minutes, since its layout
still had straps on reserved tracks.
