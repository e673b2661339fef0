==========================================================
Run r05: Reserved Tracks Clear of the Macros, Recorded Run
==========================================================

The fifth build and fourth whole ``signoff run``, 20:57 to 21:39, on the
frozen RTL (commit 0e240e3) with the reserved tracks of the design
review's finding R10: every fourth of the met4 tracks whose wire and
spacing clear the macro columns, 110 tracks over the die's height, in
place of every fourth track outside the footprints (854 pieces). The run
was made with ``--record`` and wrote runs/signoff.csv. The verdict was
SIGNOFF FAIL on ``antenna`` and ``electrical``.

::

   FAIL  antenna      0 of 1 items passed
         fail nets: 1 nets break an antenna rule: net22854 on met3 at
         gen_bank[3].u_sram_high.u_macro/csb0 (ratio 2414.53, at most 400.00)
   FAIL  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 3 pins over; worst clkbuf_0_clk/A
         0.9898 ns (at most 0.75), ANTENNA_11/DIODE 0.9896 ns (at most 0.75)
   SIGNOFF FAIL dlf_top (not signed off): 27 passed; failed: antenna,
         electrical

=========================  ===============  ===============  ==========
Figure                     r04              r05              Limit
=========================  ===============  ===============  ==========
Setup slack, ss, func      +1.213 ns        +1.793 ns        0
Hold slack, ff             +0.122 ns        +0.086 ns        0
Mean clock latency, clk    about 3.29 ns    4.31 ns
Clock skew                                  0.469 ns         0.6 ns
Clock-pin slew, tt         148.6 ps         145.7 ps         150 ps
Router markers             0                0                0
Antenna nets               0                1                0
Static IR drop             0.047%           0.047%           3%
Reserved-track shapes      434              0                0
Insertion delay, clk, ss   3.78 ns          4.65 ns          3.5 ns
Cell area                  855,483 um2      855,902 um2
=========================  ===============  ===============  ==========

The new tracks cleared the rule check (0 trunk segments on met1 or met2,
0 unpadded sides of 34,160 listed instances, 0 shapes on reserved
tracks), and the damaged copy failed all three. The scan shift, reset and
final layout checks passed.

The clock tree came out worse than in run r04. Its root buffer stands at
(1600, 993) in the street, about 1 mm from the ``clk`` pin, so the pin's
net is driven by the port alone: its slew at ss is 0.99 ns, which fails
``electrical``, and the mean latency rose from about 3.3 to 4.31 ns, which
fails the project's insertion check. The next step is a clock input
buffer at the pin. The antenna fault is on a met3 net into an SRAM input
that the flow's own check, after two repair rounds, did not report; the
next step is to repair against the SRAM view that ``signoff`` reads. Both
stand in signoff/pending.
