===================================================
Run r04: Grid Fixed, All Sign-off Checks but Record
===================================================

The fourth build and third whole ``signoff run``, 20:07 to 20:46, with the
met4 strap offset corrected. Every check of the sign-off passed but
``record``, which had no recorded row. Static IR drop fell from 3.29% to
0.047%.

=========================  ===============  ==========
Figure                     r04              Limit
=========================  ===============  ==========
Setup slack, ss            +1.213 ns        0
Hold slack, ff             +0.122 ns        0
Clock-pin slew, tt         148.6 ps         150 ps
Port skew                  0.137 ns
Router markers, antennas   0, 0             0
DRC, LVS                   0, clean         0
Static IR drop             0.047%           3%
Cell area                  855,483 um2
=========================  ===============  ==========

The project's own checks on this layout did not all pass:

1. Clock insertion delay at ss_100C_1v60: ``clk`` reached 3.78 ns with the
   late derate (about 3.60 ns without it) and the fall edge of ``cfg_clk``
   3.51 ns, against 3.5 ns. Skew passed at 0.38 ns, and the typical and
   fast corners passed. Plain buffers in place of clock buffers, clock
   gates copied to at most 48 registers each (the filter window's gate
   drove 1,057), repair on the routed tree, and the cluster, skew and slew
   settings did not bring it under the limit. Across builds the figure
   moved between 3.56 and 3.89 ns.
2. Reserved tracks: 434 block shapes, 414 of them 5 um stubs from SRAM
   met4 pins that lay on reserved tracks. The macro's met3 obstruction
   strip and its met4 obstructions beside the pins leave no room for a via
   inside it, so the plan's reach through met3 from the side cannot be
   built. This led to the design review's finding R10 and run r05.
3. Reset simulation: ``m_pkt_tlast`` was unknown for all 64 cycles after
   reset, since it was loaded only with the beat data. It is now reset
   (commit 0e240e3).

The scan shift simulation passed on all 16 chains. The clean rebuild to
GDS took 3 minutes 42 seconds on 8 threads, and the sign-off run 34 to 38
minutes.
