=============================================================
Run r21: Release 1.3 Candidate, Signed Off With Moved Pins
=============================================================

A clean clone of commit 8d78bf4, built from synthesis to GDS and checked
with ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, 26 December, 20:18
to 21:30, then ``make handoff``, ``handoff-check`` and
``handoff-check-fault``. ``signoff`` gave **SIGNOFF PASS** for dlf_top
with 29 checks passed (frozen, rebuilt, levels, faults and record not
applicable), the power goals included, and every project script passed.
The comparison of its LEF abstract with release 1.2's then showed that
411 of the 551 pins had moved, so this build is not release 1.3.

::

   PASS  clocks       22 of 22 items passed, 518 s
   PASS  power        5 of 5 items passed, 569 s
   PASS  drc          3 of 3 items passed, 3043 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS dlf_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   clock_power_mw 20.557 (at most 22)
   power_mw 117.26 (at most 119)
   workload_ns 1.8811e+05 (at least 1.8811e+05)
   slew/func/tt_025C_1v80: 125.42 ps (at most 150), 0 of 14550 pins over

=====================================  ===============  ===============
Figure                                 Run r17 (1.2)    Run r21
=====================================  ===============  ===============
Setup, func, ss (``signoff``)          +1.617 ns        +2.029 ns
Hold, ff (``signoff``)                 +0.132 ns        +0.107 ns
``clk`` insertion, rise / fall, ss     3.325/3.146 ns   3.200/2.983 ns
``clk`` skew, rise / fall, ss          0.400/0.508 ns   0.387/0.398 ns
Clock-pin slew, tt                     132.5 ps         125.4 ps
Clock network power                    27.874 mW        20.557 mW
Block power                            124.482 mW       117.258 mW
=====================================  ===============  ===============

The pins were placed by the IO placer, which follows the netlist. The
synthesis of release 1.2's sources, folded into the tree, differs from
release 1.1's, on which release 1.2's base layers were built, so the
placer put 411 pins elsewhere on their edges (``cfg_clk`` at y 1138.51
in place of 999.79 um, for example). Every check that this run made holds
the pins to their sides and tracks and none compares them with an earlier
release, so only the comparison of the abstracts showed it. Commit
40e7eea places every pin from a table written from release 1.2's abstract
and stops where a port has no place in it or a clock pin leaves its
reserved track. Both stops were seen on damaged tables::

   Error: 3_pins.tcl, 89 released pin cfg_clock is no port of the netlist
   Error: 3_pins.tcl, 104 clk is not on its reserved track at 1569.98 um

With the pins back the placement, spares and tree are new, so the
placements of run r20 and the release (run r22) were built again.
