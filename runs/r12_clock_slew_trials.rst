=============================================
Run r12: Trials on the Clock-Pin Slew at tt
=============================================

Trials of the clock tree stage on the placement of release 1.1 (the
``6_place`` database of run r11, unchanged), 26 December, 09:15 to 09:58,
each taken through the clock tree stage and global routing, and two of
them through routing and a partial ``signoff`` (``--only
clocks,electrical,slack``). They answer run r11's open item: 419 register
clock pins over the 150 ps limit at tt_025C_1v80.

1 Cause
=======

The leaf driver, not the wire, set the slew. At tt_025C_1v80 and 0.14 pF
the kit's sky130_fd_sc_hd__buf_16 and clkbuf_16 rise in 0.16 ns, and
clkinv_16 in 0.10 ns (Liberty tables). Run r11's leaves of 32 registers
loaded 0.11 to 0.28 pF as extracted at tt, of which 0.06 to 0.22 pF wire,
so most leaves stood near 150 ps at the buffer's own output, and those
with an SRAM clock pin or some 800 um or more of wire went over. The
wire's resistance added 10 to 20 ps. Gate copies of 8 registers loaded
0.041 to 0.043 pF, into which sky130_fd_sc_hd__sdlclkp_4 rises in 0.13 to
0.14 ns.

The estimate that the trials use for a driver's load, the sinks' Liberty
capacitance and a minimum spanning tree over the driver and the sinks,
came within 14% of the routed wire length on run r11's 386 leaf nets
(median 0.95). Wire capacitance as extracted at tt was 0.120 fF/um on the
leaf nets and 0.177 fF/um on the short nets of the gate copies.

2 Trials
========

"Target" is the latest register of ``clk`` before balancing, on global
routes at ss_100C_1v60 with the late derate, which the balancing then
holds every branch to. It was 3.434 ns in run r11, where the project's
clock check gave 3.425 ns once routed.

=====  =================================================  ==========  ===============================
Trial  Change                                             Target      Result
=====  =================================================  ==========  ===============================
1      leaves on clkinv_4 and clkinv_16; clusters over    3.566 ns    the levels regrouped: latest
       0.15 pF halved ahead of the levels                             branch 0.13 ns later
2      as 1, clkinv_8 first, clusters split after the     3.529 ns    level nets longer and heavier
       levels, each part's driver at its own centre
3      as 2, clkinv_4 first                               3.511 ns    as 2
4      inverter pairs, no split                           3.410 ns    pairs alone 0.024 ns earlier
5      as 3, the parts' drivers beside the cluster's      3.421 ns    routed: 8 pins over, worst
       own                                                            150.28 ps, all behind gates;
                                                                      insertion 3.440 ns
6      as 5, gate copies split over 0.040 pF              3.432 ns    1,278 copies (1,232)
7      as 6, each tap root driving at most four cells,    3.290 ns    routed: no pin over, worst
       more roots beside it                                           132.5 ps; insertion 3.325 ns
8      as 7, at most two cells to a root                  3.352 ns    the trunk's last inverters
                                                                      drive up to eight roots
=====  =================================================  ==========  ===============================

Trial 5's global routing after repair left one gcell edge one track over
its adjusted capacity (free tracks were left on it), beside the hold
buffers in the densest windows of the street. The routing stage now pads
the cells within a gcell of such an edge by a site on each side, places
them again and routes again, for up to three rounds. One round cleared
trial 5.

The tap root was the slow stage of the deepest trees. ``clk``'s taps 2
and 3 hold about 450 and 500 leaf drivers and gates, which make 64 cells
at the lowest level and 8 above it, all driven by the root from the
centre of a region of about 780 by 480 um. The root's output reached
those 8 cells with 0.46 ns of slew at ss, and they took 0.55 ns each.
Four cells to a root put the latest register of tap 3 0.14 ns earlier.

3 Figures of the routed trials
==============================

``signoff`` (clocks, electrical, slack) and the project's clock check, on
the routed trials 5 and 7. Trial 7 is the flow of commit d2ef868, but for
the names of the extra roots: ``signoff`` read the layout built before
they were renamed, and the clock check a rebuild with the names of
d2ef868.

==============================  =================  =================
Figure                          Trial 5            Trial 7
==============================  =================  =================
Clock-pin slew, tt, worst       150.28 ps, 8 over  132.5 ps, 0 over
``clk`` insertion, ss, rise     3.440 ns           3.325 ns
``clk`` skew, ss, rise / fall   0.363 / 0.495 ns   0.400 / 0.508 ns
Setup slack, ss                 +1.624 ns          +1.617 ns
Hold slack, ff                  +0.129 ns          +0.132 ns
``signoff`` clocks              FAIL, slew         PASS but for the
                                                   two pending rows,
                                                   which failed as
                                                   nothing was left
                                                   under them
==============================  =================  =================

The SRAMs' clock pins, which the slew item leaves out, saw up to 168 ps
at tt in trial 7, against 406 ps in run r11.
