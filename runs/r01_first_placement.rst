==========================================
Run r01: First Placement at FAN_IN 16
==========================================

The first full-size synthesis and placement of the complete RTL, on the
floorplan of the specification, section 5. It decided the merge fan-in and
the outline.

Synthesis at ss_100C_1v60 gave 65,637 cells with 14,413 registers at
``FAN_IN`` = 16. The front end's own synthesis at 32 gave about 110,600
cells and 24,400 registers, more than the 108,000 synthesized cells that
the specification's limit of 72,000 allows, and further from the planned
36,000. ``FAN_IN`` stays at 16.

The outline came out at 3137.2 x 2091.7 um from 0.723 mm\ :sup:`2` of
cells (scan flops in) and 2.276 mm\ :sup:`2` of macros at 46.0%. Placement
reported the lines below.

::

   [stage] utilization 47.4% (48.5% with taps), street density at most 0.52
           at 2905.52 708.5 (limit 0.55), 0 soft blockages
   [stage] worst setup slack 0.937 ns, total 0.0 ns (func, ss, ideal clocks)
   [stage] global route probe: 22.4% of tracks used, overflow 38,
           worst edges 0 horizontal and 4 vertical

Setup was met with ideal clocks in both modes (+11.36 ns in shift), so no
RTL path needed work. The placed picture showed the street logic in two
clusters, the merge tree in the centre and the filter and packetizer in
the east, with the channels between macros clear. Equivalence of the
placed netlist with the RTL was proved.

Not checked in this run: the clock tree, routing and sign-off.
