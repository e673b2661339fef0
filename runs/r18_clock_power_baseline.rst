==============================================
Run r18: Clock power baseline of release 1.2
==============================================

Release 1.2's routed block broken down by the parts of its clock network,
before any change of release 1.3, 26 December. A clean clone of commit
4ad20d3 rebuilt the block with ``make eco THREADS=4``, and its patched DEF
has run r17's SHA-256 (d734f1b0...). ``signoff run signoff/dlf_top_eco.toml
--only power -j 4 --out build/signoff/power`` then ran the power check
alone. It simulated the workload on the final netlist for the activity,
exported the layout and extracted it at ss_100C_1v60, and gave run r17's
figures. Its activity file, its power of each instance and its list of
the clock group are byte-identical to run r17's.

::

   PASS  power        5 of 5 items passed, 316 s
         note: activity comes from a run without cell delays, so glitch power is left out
   figures: power_mw=124.48
   SIGNOFF PARTIAL dlf_top (not signed off): 1 passed; not run: lock, design, bench, ...

The report's figures are clock_power_mw 27.874, power_mw 124.482,
sequential_power_mw 24.823 and macro_power_mw 59.560, over a workload of
188,106 ns. ``make clock-power`` and ``make clock-estimate`` then ran on a
build of this branch, whose patched DEF has the same SHA-256, with that
output folder as ``SIGNOFF_POWER``:

::

   CLOCK POWER 27.8736 mW (internal 10.870, switching 16.960, leakage 0.044) over 2946 cells, 130 gates of the RTL
   SEQUENTIAL POWER 24.823 mW, internal from the clock alone 23.400 mW
   PASS: parts 27.8736 mW, sign-off 27.8741 mW, -0.002%

1 Breakdown
===========

The clock group is every cell whose output carries a clock, 2,946 cells,
and the breakdown finds exactly the cells of the sign-off's own list. Each
cell is given to a part by its name as the clock tree stage makes it. The
parts add up to 27.8736 mW, 0.0005 mW (0.002%) under the check's
27.8741 mW. The switching agrees to 1 nW, and the tree cells' internal
power differs by up to 2 nW a cell. The cause was not traced. The check
reads the port loads alone, where the breakdown reads the whole
functional constraints.

=================================  =====  ========  =========  =======  =======  ========
Part                               Cells  Internal  Switching  Leakage  Total    Switched
                                          (mW)      (mW)       (mW)     (mW)     (pF)
=================================  =====  ========  =========  =======  =======  ========
Port buffers and core clock trunk  11     0.068     0.409      0.000    0.478    2.10
Trees behind the taps              282    3.942     5.134      0.006    9.082    25.19
Leaf inverter pairs                786    2.550     9.950      0.010    12.509   48.75
Clock gates and copies             1,408  2.967     0.687      0.025    3.679    28.19
Balancing delay cells and buffers  451    1.307     0.744      0.003    2.053    3.68
Test clock tree                    8      0.036     0.036      0.000    0.072    0.56
Clock group                        2,946  10.870    16.960     0.044    27.874   108.47
=================================  =====  ========  =========  =======  =======  ========

The switching of each net is shared between its wire and its load pins in
proportion to their capacitance:

=====================  ============  ==========  ================
Load                   Nets or pins  Switching   Capacitance (pF)
                                     (mW)
=====================  ============  ==========  ================
Clock wires            2,946         7.062       51.37
Clock cell inputs      2,943         6.509       31.98
Register clock pins    14,393        3.305       24.70
Spare flop clock pins  156           0.061       0.30
Macro clock pins       16            0.023       0.11
=====================  ============  ==========  ================

The sinks' own internal power is counted by the sign-off as sequential or
macro power. A second evaluation holds every pin off the clock nets
still, with its duty kept, and leaves the internal power that the clock
alone causes:

============================  =====  ===========  ==========  ===========  ===========
Sinks                         Count  Clock pins   Pin         Internal,    Internal,
                                     (pF)         switching   clock alone  workload
                                                  (mW)        (mW)         (mW)
============================  =====  ===========  ==========  ===========  ===========
Registers behind clock gates  5,799  9.95         0.324       2.255        2.351
Registers on ungated leaves   8,594  14.75        2.981       20.741       21.309
Spare flops                   156    0.30         0.061       0.403        0.403
SRAM macros                   8      0.11         0.023       35.350       35.350
============================  =====  ===========  ==========  ===========  ===========

The flops' whole power, 24.823 mW, is the check's sequential_power_mw
exactly. The clock alone causes 23.400 mW of it (94%), and the data the
other 1.4 mW. The SRAM view carries all of its internal power on the
clock pins, with no condition on the chip select, so the macros' figure
does not change when their inputs stop.

2 Clock gates
=============

The RTL places 130 clock gates, which the clock tree stage copies 1,278
times. The enable duty is the share of the workload's time that a gate's
``GATE`` input is high, the mean weighted by the registers behind each
gate.

============  =====  ======  =========  ======  ======  ======  ==========  ===========
Unit          Gates  Copies  Registers  Mean    Least   Most    Gate cells  Registers'
                                        duty    duty    duty    (mW)        clock (mW)
============  =====  ======  =========  ======  ======  ======  ==========  ===========
u_axil_regs   1      14      71         0.0010  0.0010  0.0010  0.013       0.000
u_dup_filter  1      162     1,056      0.8225  0.8225  0.8225  1.394       2.428
u_leaf        64     1,067   4,096      0.0131  0.0000  0.0293  2.099       0.150
u_merge_ctrl  64     35      576        0.0011  0.0000  0.0021  0.173       0.002
Total         130    1,278   5,799      0.1592  0.0000  0.8225  3.679       2.580
============  =====  ======  =========  ======  ======  ======  ==========  ===========

The leaf buffers' 64 gates are enabled for 1.3% of the time on average
(below 0.03% in leaves 13 and 14, never in leaf 15), and their 1,131 gate cells draw 2.10 mW
to save the clock of 4,096 registers. The duplicate filter's window gate
is enabled 82% of the time, so its 163 cells gate little. Each gate's
figures are in build/flow/power/clock_power.rst, and flow/clock_enables.tcl
holds each gate's duty and enable toggles for the stages' estimate.

3 Registers on ungated leaves
=============================

8,594 of the 14,393 registers have no gate between the port and their
clock pin. The table gives their output toggles a cycle of their own
clock (``cfg_clk`` for the register file) and counts a register as idle
where its output changes in fewer than one cycle of 100. The clock power
is the pins' switching and the internal power from the clock alone.

============  =========  ==========  =====  ===========  ==========
Unit          Registers  Q toggles   Idle   Clock power  Of idle
                         a cycle            (mW)         (mW)
============  =========  ==========  =====  ===========  ==========
u_node        4,230      0.020       2,422  11.825       6.770
u_lane        760        0.052       324    2.126        0.907
u_packetizer  717        0.074       421    2.012        1.181
u_leaf        624        0.026       394    1.744        1.101
u_dup_filter  470        0.140       296    1.315        0.827
u_read        452        0.081       154    1.263        0.430
u_merge_ctrl  397        0.051       282    1.111        0.789
u_write       296        0.063       104    0.827        0.291
u_axil_regs   313        0.007       298    0.813        0.771
u_timebase    331        0.013       305    0.676        0.628
Reset synch.  4          0.000       4      0.009        0.009
Total         8,594      0.040       5,004  23.722       13.706
============  =========  ==========  =====  ===========  ==========

5,004 ungated registers are idle and draw 13.7 mW from the clock, not
counting the leaf drivers and wires that feed them. The merge nodes hold
almost half of them.

4 Clock power estimate of the stages
====================================

flow/clock_estimate.tcl gives the stages ``report_clock_power``, which
sets the clocks' activity from the constraints and each gate's enable
from flow/clock_enables.tcl, and prints the clock group's power at the
slow corner in the functional mode. ``make clock-estimate`` ran it on the
routed block on five sets of wires:

==========================================  ==========  ===========
Wires                                       Clock (mW)  Against the
                                                        sign-off
==========================================  ==========  ===========
Placed, the stages' layer RC                27.528      -1.2%
Placed, the kit's maximum RC                28.325      +1.6%
Global routes, the stages' layer RC         29.110      +4.4%
Global routes, the kit's maximum RC         30.094      +8.0%
Extracted, the sign-off's SPEF              28.004      +0.5%
Sign-off clock_power_mw                     27.874
==========================================  ==========  ===========

On the extracted wires the switching is the sign-off's to the microwatt
(16.960 mW), so the table's duties give the gated clocks the workload's
activity. The internal power reads 0.13 to 0.16 mW high on every set of
wires. The enables take the table's toggles and the scan enables the
timer's default activity, not the simulation's, which is the likely cause
but was not traced. On global routes the switching is 1.1 mW (6%) higher
than on the extracted wires, from the routes' clock wire. The global
routes were made again on the routed database with the routing stage's
layers and adjustments.

The timer carries a gate's enable to its output by itself, treating the
latch as open, so the gated clock gets the clock's toggles times the
duty plus half the enable's own toggles. With the gate outputs left to
the timer the estimate on extracted wires was 28.062 mW, 0.058 mW higher,
and with no table at all, on the timer's default enable activity,
28.699 mW. The procedure therefore sets each gate's output explicitly to
two transitions in each enabled cycle.

5 Checks seen to fail
=====================

``make clock-power`` was run on three bad inputs, and failed on each:

* The activity file without the window gate's enable line:
  ``Error: clock_power.tcl, 223 the activity file gives no figure for
  u_dup_filter.u_window_gate.u_gate/GATE``.
* The report with clock_power_mw set to 27.5: ``FAIL: parts 27.8736 mW,
  sign-off 27.5000 mW, +1.359%``.
* An output folder that does not exist:
  ``missing .../signoff/nothing/report.json``.

6 Not run
=========

No stage calls ``report_clock_power`` yet, and the estimate on global
routes was taken on routes made again on the routed block, not on the
routing stage's own. The idle limit of one toggle in 100 cycles is a
choice of this run. The power check was run alone, without ``--record``,
and the rest of sign-off was not run on this build.
