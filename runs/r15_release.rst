==============================================
Run r15: Release 1.1 with the skid sequence
==============================================

A clean clone of commit f2067af on the frozen RTL, built from synthesis
to GDS and checked with ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``,
26 December, 11:58 to 13:04. ``signoff`` gave **SIGNOFF PASS** for dlf_top
with 29 checks passed (frozen, rebuilt, levels, faults and record not
applicable), in the functional and scan shift modes at ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95, and every project script passed, the new
mutant proof among them. The recorded figures equal run r13's, so
runs/signoff.csv is unchanged.

::

   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       22 of 22 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed, 2782 s
   SIGNOFF PASS dlf_top: 29 passed; not applicable: frozen, rebuilt,
         levels, faults, record

   96.667 % (at least 85), 29 of 30 caught
   95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)
   108,control,caught,test=stream,"rtl/dlf_packetizer.sv:136: 'filter_fire && fill_block' stuck at 0 ..."

   CLOCK CHECK PASS (6 of 6), RULE CHECK PASS, SCAN SHIFT PASS,
   RESET CHECK PASS, LAYOUT CHECK PASS (placed and routed)
   [mutant_proof] summary: engine_0 (abc pdr) returned PASS
   [mutant_fault] summary:   failed assertion dlf_axil_regs_miter.irq_equal ... step 4
   MUTANT PROOFS PASS

1 Change since run r13
======================

Only the testbench's cases and the project's checks changed. The stream
run ends with four packets of five detections under a stalled DMA, each
closed by a flush or a frame sync whose marker waits in the packetizer's
input skid, and ``make mutant-proofs`` proves surviving mutant 9 equal to
the register file at its ports (Verification Plan, section 6). The
synthesized netlist and the routed DEF are byte-identical to run r13's.

2 Figures
=========

The table gives the figures that moved. Every layout, timing, clock and
power figure equals run r13's.

===========================  ===============  ===============  ========
Figure                       r13              r15              Bar
===========================  ===============  ===============  ========
Mutants, all                 29 of 30         29 of 30         85%
Mutants, control             18 of 20         19 of 20         70%
Lines covered                971 of 972       971 of 972       90%
Branches covered             362 of 364       362 of 364       90%
Stream run, cycles           30,506           37,906
RTL simulation, ten runs     7.846 s          7.926 s          40 s
===========================  ===============  ===============  ========

3 Hand-off views
================

``make handoff``, ``make handoff-check`` and ``make handoff-check-fault``
ran on this run's database after the sign-off, with ``make
integration-tables``, ``make unit-sizes`` and ``make readme-picture``.
Every view was read back (HANDOFF CHECK PASS), and the damaged abstract
failed as expected. The LEF abstract, both Liberty views, the netlist,
the DEF and the SPEF are byte-identical to run r13's, and the GDS differs
only in its header's date. The generated tables came out unchanged, and
the README's picture unchanged pixel for pixel.

4 Unchecked
===========

Mutant 109 still survives. Its reason in the verification plan is
inferred from the RTL and not proved. The mutant proof holds for the
register file alone, under its stated clock assumptions, and without
timing.
