==============================================
Run r13: Release 1.1, SIGNOFF PASS
==============================================

A clean clone of commit d2ef868 on the frozen RTL, built from synthesis
to GDS and checked with ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``,
26 December, 10:01 to 11:05. The run recorded runs/signoff.csv.
``signoff`` gave **SIGNOFF PASS** for dlf_top with 29 checks passed
(frozen, rebuilt, levels, faults and record not applicable), in the
functional and scan shift modes at ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95, and every project script passed. Release 1.1 is signed off
with this run.

::

   PASS  lock         2 of 2 items passed
   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       22 of 22 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed, 2870 s
   PASS  goals        3 of 3 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dlf_top: 29 passed; not applicable: frozen, rebuilt,
         levels, faults, record

   PASS clk/rise/func/slow     insertion 3.325 ns (limit 3.5), skew 0.400 ns
   PASS clk/fall/func/slow     insertion 3.146 ns (limit 3.5), skew 0.508 ns
   PASS cfg_clk/fall/func/slow insertion 3.159 ns (limit 3.5), skew 0.197 ns
   PASS trunk_layers     0 wire segments of 1141 clock trunk nets on met1 or met2
   PASS spares           49 clusters, 1126 cells, 156 flops, 0 faults
   CLOCK CHECK PASS (6 of 6), RULE CHECK PASS, SCAN SHIFT PASS,
   RESET CHECK PASS, LAYOUT CHECK PASS (placed and routed)

The routed DEF is byte-identical to the builds of run r14 at 4 and 12
threads and to the routed trial 7 of run r12.

1 Change since run r11
======================

Run r11, the first candidate of release 1.1 (commit a2f1d8a), failed
``clocks`` on the registers' clock-pin slew at tt_025C_1v80 alone. The
clock stage now drives each leaf with a clkinv_4 and a clkinv_16, splits
leaf clusters over an estimated 0.15 pF and gate groups over 0.040 pF,
and lets each tap root drive at most four cells, with further roots
beside it. The routing stage pads the cells around an edge that stays
over capacity after repair and routes again (run r12). Placement, spares,
decap and every other stage are as in run r11, whose placed database this
run rebuilt unchanged.

2 Figures
=========

The table compares the release runs. Slacks and power are ``signoff``'s,
insertion delays and skews the project's clock check at ss_100C_1v60 with
the 5% late derate.

=============================  ===============  ===============  ===============  ==========
Figure                         r08              r11              r13              Limit
=============================  ===============  ===============  ===============  ==========
Setup slack, ss, func          +0.823 ns        +1.944 ns        +1.617 ns        0
Hold slack, ff                 +0.119 ns        +0.129 ns        +0.132 ns        0
Insertion, ``clk`` rise, ss    3.390 ns         3.425 ns         3.325 ns         3.5 ns
Insertion, ``clk`` fall, ss    3.348 ns         3.329 ns         3.146 ns         3.5 ns
Insertion, ``cfg_clk``, ss     3.289 ns         3.353 ns         3.159 ns         3.5 ns
Insertion, ``tb_clk``, ss      1.019 ns         1.043 ns         1.044 ns         3.5 ns
Skew, ``clk`` rise, ss         0.556 ns         0.342 ns         0.400 ns         0.6 ns
Skew, ``clk`` fall, ss         n/a              0.493 ns         0.508 ns         0.6 ns
Clock-pin slew, tt             137.0 ps         302.98 ps        132.5 ps         150 ps
Port skew, ``clk``             n/a              0.147 ns         0.152 ns
Congested gcell edges before   0                0                0                0
detailed routing
Antenna nets, DRC, LVS         0, 0, clean      0, 0, clean      0, 0, clean      0
Static IR drop                 0.047%           0.047%           0.047%           3%
Cell area                      885,627 um2      886,717 um2      883,037 um2
Decap                          none             9.98 nF          9.99 nF          5.70 nF
                                                                                  needed
Spare cells and ties           none             888 and 238      888 and 238
Clock network power            19.7 mW          28.0 mW          27.9 mW
Power on the workload          116.3 mW         124.5 mW         124.5 mW
Die area                       6.5855 mm2       6.5855 mm2       6.5855 mm2       6.59 mm2
=============================  ===============  ===============  ===============  ==========

The latest ``clk`` register came 0.10 ns earlier than in run r11, and
the delay cells of the balancing fell from 661 to 451. The clock stage
made 1,278 gate copies (1,232 in run r11), 393 leaf clusters of which 7
are parts of heavier clusters, and 4 further tap roots. The setup slack
fell by 0.33 ns and stays 1.6 ns clear. Run r11's ``signoff`` figures for
the SRAMs' clock pins, which the slew item leaves out, reached 406 ps at
tt; this run's reach 168 ps.

3 Hand-off views
================

``make handoff``, ``make handoff-check`` and ``make handoff-check-fault``
ran on this run's database after the sign-off, with ``make
integration-tables``, ``make unit-sizes`` and ``make readme-picture``.
Every view was read back (HANDOFF CHECK PASS), and the damaged abstract
failed its pin position and reserved track items. The timing views'
setup and hold agree with the routed timing within 0.121 ns at
ss_100C_1v60 and 0.037 ns at ff_n40C_1v95. The bounds on the pair's skew
at the pins are 0.386 ns late and 0.294 ns early at ff_n40C_1v95, against
0.392 and 0.309 ns in run r11. The generated tables of the integration
notes, the specification's table of cells by unit and the README's
picture come from this run.
