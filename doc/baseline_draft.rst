Release 1.2's baseline
~~~~~~~~~~~~~~~~~~~~~~

On the testbench's workload release 1.2 draws 124.5 mW at ss_100C_1v60 in
the functional mode, and its clock network 27.874 mW of that (run r18, the
sign-off power check on a rebuild of run r17's routed block). The clock
network is the sign-off's clock group, every cell whose output carries a
clock, 2,946 cells. Its parts are given below by the names that the clock
tree stage gives its cells. Each change of release 1.3 to the clock
network cites the line that it reduces. ``make clock-power`` gives the same
lines for any routed block from the output of the sign-off power check,
and fails where they add up to more than 1% from its clock power.

=================================  =====  ========  =========  =======  ========
Part                               Cells  Internal  Switching  Total    Switched
                                          (mW)      (mW)       (mW)     (pF)
=================================  =====  ========  =========  =======  ========
Port buffers and core clock trunk  11     0.068     0.409      0.478    2.10
Trees behind the taps              282    3.942     5.134      9.082    25.19
Leaf inverter pairs                786    2.550     9.950      12.509   48.75
Clock gates and copies             1,408  2.967     0.687      3.679    28.19
Balancing delay cells and buffers  451    1.307     0.744      2.053    3.68
Test clock tree                    8      0.036     0.036      0.072    0.56
Clock network                      2,946  10.870    16.960     27.874   108.47
=================================  =====  ========  =========  =======  ========

The totals include 0.044 mW of leakage. The switching of each net is
shared between its wire and its load pins in proportion to their
capacitance, as listed below.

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

The sinks' own internal power counts as sequential or macro power. The
part of it that the clock alone causes is found with every pin off the
clock nets held still. For the flops it is 23.40 mW of their 24.82 mW,
the sign-off's sequential power, so the clock network causes 51.3 mW of
the block's 124.5 mW. The SRAM view carries all of the macros' internal
power on their clock pins, whatever the chip select, so the macros'
35.35 mW does not fall when they are idle in that model.

============================  =====  ===========  ==========  ===========
Sinks                         Count  Clock pins   Pin         Internal,
                                     (pF)         switching   clock alone
                                                  (mW)        (mW)
============================  =====  ===========  ==========  ===========
Registers behind clock gates  5,799  9.95         0.324       2.255
Registers on ungated leaves   8,594  14.75        2.981       20.741
Spare flops                   156    0.30         0.061       0.403
============================  =====  ===========  ==========  ===========

The RTL's 130 clock gates and their 1,278 copies are summed below by
unit. The duty is the share of the workload's time that a gate's enable
is high, weighted by the registers behind each gate. The registers' clock
power counts their pins' switching and their internal power from the
clock alone.

============  =====  ======  =========  =========  ==========  ===========
Unit          Gates  Copies  Registers  Mean duty  Gate cells  Registers'
                                                   (mW)        clock (mW)
============  =====  ======  =========  =========  ==========  ===========
u_axil_regs   1      14      71         0.0010     0.013       0.000
u_dup_filter  1      162     1,056      0.8225     1.394       2.428
u_leaf        64     1,067   4,096      0.0131     2.099       0.150
u_merge_ctrl  64     35      576        0.0011     0.173       0.002
============  =====  ======  =========  =========  ==========  ===========

8,594 registers have no gate between the port and their clock pin. 5,004
of them are idle, their output changing in fewer than one cycle of 100 of
their clock, and draw 13.7 mW of clock power in their pins and internal
power, as listed below by unit. The leaf drivers and wires that feed them
come on top.

============  =========  =========  ==========
Unit          Ungated    Idle       Idle, clock
              registers  registers  power (mW)
============  =========  =========  ==========
u_node        4,230      2,422      6.770
u_packetizer  717        421        1.181
u_leaf        624        394        1.101
u_lane        760        324        0.907
u_dup_filter  470        296        0.827
u_merge_ctrl  397        282        0.789
u_axil_regs   313        298        0.771
u_timebase    331        305        0.628
u_read        452        154        0.430
u_write       296        104        0.291
Reset synch.  4          4          0.009
Total         8,594      5,004      13.706
============  =========  =========  ==========

The layout stages estimate the clock network's power with the clocks'
activity from the constraints and each gate's enable duty from
flow/clock_enables.tcl, a table generated from the workload's activity
by gate name in the RTL, so that it holds for a new tree. The timer alone
would pass an enable to the gated clock as if the latch were open, adding
half the enable's toggles, so each gate's output is set to two
transitions in each enabled cycle. On release 1.2's routed block the
estimate tracks the sign-off's 27.874 mW as given below.

===============================  ==========  ==========
Wires                            Clock (mW)  Difference
===============================  ==========  ==========
Placed, layer RC of the stages   27.528      -1.2%
Global routes, layer RC          29.110      +4.4%
Global routes, maximum RC        30.094      +8.0%
Extracted                        28.004      +0.5%
===============================  ==========  ==========
