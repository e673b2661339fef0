==============================================
Run r23: Release 1.3
==============================================

A clean clone of commit 15f59b3, built from synthesis to GDS and checked
with ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, 26 December, 23:05
to 27 December, 00:26 (1 h 21 min). Commit 15f59b3 is run r22's commit
40e7eea with the rule check and the clock power breakdown mended (run
r22, section 4), and changes no design file. ``signoff`` gave **SIGNOFF
PASS** for dlf_top with 29 checks passed, the goals among them (frozen,
rebuilt, levels, faults and record not applicable), in the functional and
scan shift modes at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, and every
project script passed in the run, which exited with status 0. ``make
handoff``, ``handoff-check``, ``handoff-check-fault`` and ``make
clock-power`` passed on the same build.

::

   PASS  lock         3 of 3 items passed, 2 s
   PASS  bench        15 of 15 items passed, 32 s
   PASS  equiv        6 of 6 items passed, 229 s
   PASS  electrical   19 of 19 items passed, 488 s
   PASS  slack        42 of 42 items passed, 494 s
   PASS  power        5 of 5 items passed, 730 s
   PASS  clocks       22 of 22 items passed, 900 s
   PASS  lvs          10 of 10 items passed, 1962 s
   PASS  drc          3 of 3 items passed, 3709 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS dlf_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   LAYOUT CHECK PASS (placed), RULE CHECK PASS, damaged layout failed as expected,
   CLOCK CHECK PASS (6 of 6), SCAN SHIFT PASS,
   RESET CHECK PASS: 12 control outputs known for 64 cycles after release,
   LAYOUT CHECK PASS (routed), MUTANT PROOFS PASS
   HANDOFF CHECK PASS, damaged abstract failed as expected
   CLOCK POWER 21.8995 mW (internal 6.830, switching 15.029, leakage 0.041) over 3042 cells, 130 gates of the RTL
   PASS: parts 21.8995 mW, sign-off 21.8996 mW, -0.000%

.. image:: ../doc/layout.png
   :width: 480
   :alt: Routed dlf_top of release 1.3

1 Same layout as run r22
========================

The routed DEF has run r22's SHA-256,
26a64c2769e795bbcbf6a3a01f9fea22518399032ac614903d912339ef1f05cb, and the
figures that ``--record`` wrote to runs/signoff.csv are run r22's, value
for value. Every figure of ``signoff``'s report equals run r22's but the
simulator's run time. The tables of runs/r22_release.rst (results against
release 1.2, clock power by part, views that differ from release 1.2's)
therefore hold for this run, and the README's figures of release 1.3 are
those of both runs.

The hand-off views of the two runs are byte-identical but the GDS, whose
library and 405 cell records differ in their date stamps alone, and
``make integration-tables`` and ``make unit-sizes`` wrote the same
tables. ``make check-layout-fault``, which is not among the release's
checks, was run on this build's placed layout after the run: the damaged
layout failed ten items, among them the spare flop put behind a clock
gate (design review, F4).

The final stage checked the decap against the need that the Specification,
section 5.7, derives from release 1.3's own power::

   [stage] decap 9961.3 pF in 270438 cells against a need of 5920.0 pF, leakage 0.953 uW (slow corner, Liberty); net load 1675.0 pF signal, 142.2 pF clock (slow, maximum RC)

2 What was not run
==================

The skew bounds between ``cfg_clk`` and ``clk`` at the pins (Integration
Notes, section 5.3) were not measured again on this release's views, and
the SRAMs' clock-pin slew at tt was not measured again.
