====================================================
Run r08: Release Run, SIGNOFF PASS, Signed Off
====================================================

A clean clone of commit 171f33f on the frozen RTL (commit 0e240e3),
built from synthesis to GDS and signed off with ``make signoff THREADS=8
SIGNOFF_FLAGS=--record``, 26 December, 01:28 to 02:29. The run recorded
runs/signoff.csv. ``signoff`` gave SIGNOFF PASS for dlf_top in both modes
at both corners, and every project script passed, so the block is signed
off in this run. It replaces run r07 as release 1.0.

::

   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS dlf_top: 29 passed; not applicable: frozen, rebuilt,
         levels, faults, record

   PASS clk/rise/func/slow     insertion 3.390 ns (limit 3.5), skew 0.556 ns
   PASS clk/fall/func/slow     insertion 3.348 ns (limit 3.5), skew 0.542 ns
   PASS cfg_clk/fall/func/slow insertion 3.289 ns (limit 3.5), skew 0.123 ns
   PART clk/func/slow          port and input buffer 0.371 ns, trunk to 2
                               loads 0.028 ns, tree 2.992 ns (late derate)
   RULE CHECK PASS, SCAN SHIFT PASS, RESET CHECK PASS, LAYOUT CHECK PASS

1 Change since run r07
======================

The clock gates are copied until no copy drives more than 16 registers
(48 before), and the tree's leaf clusters take up to 32 sinks (24
before). The subtrees behind the gates are a level shallower, which took
``clk``'s latest register at ss from 3.719 to 3.390 ns. The setting was
chosen from two trials on run r07's placement with 8 threads, which
routed to 3.390 ns (W1, taken) and 4.077 ns (W2, gates of 24 and clusters
of 40); the release rebuilt W1 exactly.

2 Figures
=========

The table compares the two release runs. Slacks are ``signoff``'s,
insertion delays the project's clock check, at the slow corner with the
5% late derate.

=============================  ===============  ===============  ==========
Figure                         r07              r08              Limit
=============================  ===============  ===============  ==========
Setup slack, ss, func          +1.906 ns        +0.823 ns        0
Hold slack, ff                 +0.104 ns        +0.119 ns        0
Insertion, ``clk`` rise, ss    3.719 ns         3.390 ns         3.5 ns
Insertion, ``clk`` fall, ss    3.400 ns         3.348 ns         3.5 ns
Insertion, ``cfg_clk``, ss     3.458 ns         3.289 ns         3.5 ns
Insertion, ``tb_clk``, ss      1.018 ns         1.019 ns         3.5 ns
Skew, ``clk``, ss              0.560 ns         0.556 ns         0.6 ns
Clock-pin slew, tt             140.2 ps         137.0 ps         150 ps
Worst SRAM input slew, ss      0.138 ns         0.137 ns         0.2 ns
Congested gcell edges before   0                0                0
detailed routing
Antenna nets, DRC, LVS         0, 0, clean      0, 0, clean      0
Static IR drop                 0.047%           0.047%           3%
Cell area                      878,105 um2      885,627 um2
Placed cells                   87,301           89,088
Power on the workload          116.5 mW         116.3 mW
Die area                       6.5855 mm2       6.5855 mm2       6.59 mm2
=============================  ===============  ===============  ==========

The setup slack fell by 1.08 ns. The worst path now ends at the enable of
a clock gate copy (``gen_bank[2].u_read.owner[11]`` to
``gen_leaf[11]...u_gate.u_gate_copy_2/GATE``): with 294 copies in place
of 96 the enables fan out further, and the gating check counts from the
gate's own clock, which reaches the copies earlier than the registers
behind them. The slack stays 0.82 ns above zero at ss. Every insertion
delay and skew passes at ss, tt and ff in both modes. The rule check
found 0 trunk segments on met1 or met2 among 609 trunk nets, 0 unpadded
sides of 34,152 listed instances and 0 shapes on reserved tracks, and its
damaged copy failed all three. The scan shift through all 16 chains, the
reset simulation (12 control outputs known for 64 cycles) and the layout
checks passed.

Nothing is left in signoff/pending. Every figure that rests on the
typical-only SRAM view (the SRAM read paths, the SRAM pin slews, the
power and the IR drop) is an estimate.

3 Hand-off views
================

``make handoff``, ``make handoff-check``, ``make handoff-check-fault``,
``make integration-tables`` and ``make unit-sizes`` then ran on this run's
database. They built the GDS, the LEF abstract, Liberty at ss_100C_1v60
and ff_n40C_1v95, the netlist, SPEF at the three RC corners, the SDC of
both modes, the routed database and DEF, and the rule report. The
read-back passed on every item: the abstract's 553 pins match the routed
DEF in name, direction, layer, edge and position, its supply pins are the
76 ``VDD`` and 77 ``VSS`` met5 straps, and all 111 reserved met4 tracks
and the keep-out are open. KLayout read the GDS (top cell dlf_top, 553
pin labels), and OpenSTA read the netlist, each SPEF and both SDC files at
every corner (func at ss +0.613 ns setup and +0.535 ns hold, at ff +4.496
and +0.128 ns, on the views' own constraints). The damaged abstract failed
its pin position and reserved track items. The routed database in the
layout tool's format was read by no open tool; its DEF was read in its
place, and the rule report is read by people.

The Liberty views' arcs were compared with the routed block's own timing
at the same corner, for ports of each interface. Some rows at
ss_100C_1v60 follow. Setup and hold agree within 0.132 ns at ss and
0.041 ns at ff. The views' clock-to-output values carry no derate and lie
0.20 to 0.39 ns inside the derated routed figures at ss, which the SoC's
own derate restores.

================  =======  =============  =========  ===========  ==========
Port              Clock    Check          View (ns)  Routed (ns)  Difference
================  =======  =============  =========  ===========  ==========
s_eng0_tdata[0]   clk      setup          -0.686     -0.764       +0.078
s_eng0_tdata[0]   clk      hold           2.179      2.047        +0.132
s_eng0_tready     clk      output, late   7.768      8.155        -0.387
s_eng0_tready     clk      output, early  4.782      4.542        +0.240
m_pkt_tready      clk      setup          0.484      0.482        +0.002
m_pkt_tready      clk      hold           1.993      1.992        +0.001
m_pkt_tdata[0]    clk      output, late   4.661      4.892        -0.231
m_pkt_tdata[0]    clk      output, early  4.385      4.165        +0.220
s_axil_wdata[0]   cfg_clk  setup          -0.597     -0.597       +0.000
s_axil_wdata[0]   cfg_clk  hold           2.294      2.294        +0.000
s_axil_rdata[0]   cfg_clk  output, late   4.176      4.383        -0.207
s_axil_rdata[0]   cfg_clk  output, early  3.971      3.774        +0.197
frame_sync        tb_clk   setup          0.520      0.521        -0.001
frame_sync        tb_clk   hold           -0.072     -0.072       +0.000
================  =======  =============  =========  ===========  ==========
