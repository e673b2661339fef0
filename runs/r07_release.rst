=====================================================
Run r07: Closure and Release Run, SIGNOFF PASS
=====================================================

A clean clone of commit c225ce2 on the frozen RTL (commit 0e240e3), built
from synthesis to GDS and signed off with ``make signoff THREADS=8
SIGNOFF_FLAGS=--record``, 26 December, 00:15 to 01:10. The run recorded
runs/signoff.csv. ``signoff`` gave SIGNOFF PASS for dlf_top in both modes
at both corners. Of the project's own checks, the clock check failed on
one figure, the insertion delay of ``clk``'s rising edge at the slow
corner, so the block is not signed off.

::

   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS dlf_top: 29 passed; not applicable: frozen, rebuilt,
         levels, faults, record

   FAIL clk/rise/func/slow     insertion 3.719 ns (limit 3.5), skew 0.560 ns
   PASS clk/fall/func/slow     insertion 3.400 ns (limit 3.5), skew 0.406 ns
   PASS cfg_clk/fall/func/slow insertion 3.458 ns (limit 3.5), skew 0.031 ns
   PART clk/func/slow          port and input buffer 0.395 ns, trunk to 2
                               loads 0.032 ns, tree 3.292 ns (late derate)

1 Changes since run r05
=======================

The trials behind each change are in the record of run r06.

- Each clock port drives one buf_16 beside its pin, and the roots that the
  tree builder places beside it are merged into it. The ``clk`` buffer
  drives the trunk up the channel between banks 0 and 1 on met3 and met4.
- The trees are built of buf_16. The delay cells that pair ``cfg_clk``
  with ``clk`` stand between the port and the input buffer.
- The write channel between banks is 100 um wide, every channel is a soft
  placement blockage, and global routing reserves 20% of met1, 5% of met2
  and nothing of met3 and met4.
- The flow's copy of the SRAM view limits every SRAM input but the clocks
  to 0.2 ns (Specification, section 5.5).
- The ECO stage legalizes after its repair and repairs antennas after its
  last routing.

2 Figures
=========

The table compares run r05 with this run. Slacks are ``signoff``'s,
insertion delays the project's clock check, both at the slow corner with
the 5% late derate.

=============================  ===============  ===============  ==========
Figure                         r05              r07              Limit
=============================  ===============  ===============  ==========
Setup slack, ss, func          +1.793 ns        +1.906 ns        0
Hold slack, ff                 +0.086 ns        +0.104 ns        0
Antenna nets                   1                0                0
Slew over the limit, ss        3 pins           0 pins           0
Worst SRAM input slew, ss      0.75 ns allowed  0.138 ns         0.2 ns
Congested gcell edges before   1,064 tracks     0                0
detailed routing               over
Router markers, DRC, LVS       0, 0, clean      0, 0, clean      0
Port to tree, ``clk``, ss      1.21 ns          0.43 ns
Insertion, ``clk`` rise, ss    4.654 ns         3.719 ns         3.5 ns
Insertion, ``clk`` fall, ss    4.488 ns         3.400 ns         3.5 ns
Insertion, ``cfg_clk``, ss     3.968 ns         3.458 ns         3.5 ns
Skew, ``clk``, ss              0.461 ns         0.560 ns         0.6 ns
Clock-pin slew, tt             145.7 ps         140.2 ps         150 ps
Static IR drop                 0.047%           0.047%           3%
Cell area                      855,902 um2      878,105 um2
Power on the workload          113.2 mW         116.5 mW
Die area                       6.5855 mm2       6.5855 mm2       6.59 mm2
=============================  ===============  ===============  ==========

The cell area grew by 22,000 um2, mostly buffers at the SRAM inputs for
the 0.2 ns limit and the clock pins' buffers. The rule check found 0
trunk segments on met1 or met2 among 454 trunk nets, 0 unpadded sides of
34,152 listed instances and 0 shapes on reserved tracks, and its damaged
copy failed all three. The layout check, the scan shift through all 16
chains, the reset simulation (12 control outputs known for 64 cycles after
release) and the final layout check passed (``make signoff``'s log).

3 Open item
===========

``clk``'s rising edge reaches its latest register (a leaf entry register
behind its clock gate) 3.719 ns after the port, 0.22 ns over the target;
its falling edge, ``cfg_clk`` and ``tb_clk`` pass at every corner, and so
does every skew. The port and the input buffer now take 0.40 ns, and the
tree about eight buf_16 stages. Plain buffers rise more slowly than they
fall at the slow corner (3.719 against 3.400 ns); trees with inverters
balanced the edges at placement but gained 0.07 to 0.09 ns on the rising
edge only (trials i1 and i2 against i0, 3.714 and 3.690 against
3.784 ns), not enough for the target, so they were not taken. After the release,
a trial from this run's placement with gates copied to 24 registers and
clusters of 32 (trial V1, 8 threads) routed to 3.611 ns, still over the
target, and the same with inverters (V2) left two congested gcell edges.
The item stands in signoff/pending after three attempts at its cause
(runs r06 and r07), with the release's figure.

4 Hand-off views
================

``make handoff``, ``make handoff-check`` and ``make handoff-check-fault``
then ran on this run's database, 01:10 to 01:14. They built the GDS, the
LEF abstract, Liberty at ss_100C_1v60 and ff_n40C_1v95, the netlist, SPEF
at the three RC corners, the SDC of both modes, the routed database and
DEF, and the rule report. The read-back passed on every item: the
abstract's 553 pins match the routed DEF in name, direction, layer, edge
and position, its supply pins are the 76 ``VDD`` and 77 ``VSS`` met5
straps, and all 111 reserved met4 tracks and the keep-out are open. KLayout
read the GDS (top cell dlf_top, 553 pin labels), and OpenSTA read the
netlist, each SPEF and both SDC files at every corner (func at ss +1.692
ns setup and +0.455 ns hold, at ff +4.493 and +0.110 ns). The damaged
abstract failed its pin position and reserved track items. The routed
database in the layout tool's format was read by no open tool; its DEF
was read in its place.

The Liberty views' arcs were compared with the routed block's own timing
at the same corner, for ports of each interface. Some rows at
ss_100C_1v60 follow. Setup and hold agree within 0.14 ns at ss (0.04 ns
at ff). The clock-to-output values of the views carry no derate and lie
0.20 to 0.36 ns inside the derated routed figures, which the SoC's own
derate restores.

================  =======  =============  =========  ===========  ==========
Port              Clock    Check          View (ns)  Routed (ns)  Difference
================  =======  =============  =========  ===========  ==========
s_eng0_tdata[0]   clk      setup          -0.799     -0.886       +0.087
s_eng0_tdata[0]   clk      hold           2.362      2.226        +0.136
s_eng0_tready     clk      output, late   7.295      7.654        -0.359
s_eng0_tready     clk      output, early  4.929      4.682        +0.247
m_pkt_tready      clk      setup          0.256      0.255        +0.001
m_pkt_tready      clk      hold           2.138      2.137        +0.001
m_pkt_tdata[0]    clk      output, late   4.476      4.697        -0.221
m_pkt_tdata[0]    clk      output, early  4.254      4.040        +0.214
s_axil_wdata[0]   cfg_clk  setup          -0.732     -0.732       +0.000
s_axil_wdata[0]   cfg_clk  hold           2.514      2.513        +0.001
s_axil_rdata[0]   cfg_clk  output, late   4.303      4.516        -0.213
s_axil_rdata[0]   cfg_clk  output, early  4.101      3.897        +0.204
frame_sync        tb_clk   setup          0.518      0.518        +0.000
frame_sync        tb_clk   hold           -0.069     -0.069       +0.000
================  =======  =============  =========  ===========  ==========
