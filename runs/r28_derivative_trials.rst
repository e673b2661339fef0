===================================================
Run r28: Floorplan Trials of the Compact Derivative
===================================================

Trial builds of ``dlf_top_compact`` (``make ... BLOCK=dlf_top_compact``)
on 27 December, from the working tree on the way to commit 607850a, each
with 4 threads to the global routing stage and some to the final stage. All share release 1.4's synthesized
netlist. A trial's changes to the settings stood in a file of its own
(``TRIAL_SETTINGS``). Latencies are the tree stage's figures at ss on
placed wires at maximum RC with the late derate, and clock power is that
stage's estimate. They rank the trials only. Release 1.4's own build at
the head (the DEF of run r27) read 3.182 ns, 247 delay cells and
27.50 mW there.

1 Channels and row ends
=======================

Release 1.4's channels of 40, 100 and 40 um leave 13.3 um at each row
end in the slot, too little for the end macros' write controls
(Specification 9.2). The first trials took the width from the channels.

=====  ===============================  ========  =========  ======  =====  =======  =========
Trial  Channels (read, write) and       Row ends  Probe at   Latest  Delay  Clock    Congested
       other settings                   (um)      placement  (ns)    cells  (mW)     edges left
=====  ===============================  ========  =========  ======  =====  =======  =========
t1     30, 80                           33.3      8          3.484   703    31.34    7
t2     40, 70                           28.3      1          3.160   546    29.17    4
t3     40, 70, south margin 40 um       28.3      0          3.160   502    28.72    4
t4     30, 80, south margin 40 um       33.3      0          3.536   678    29.85    42
t5     40, 70, met1 share 0.15          28.3      0          3.690   762    30.44    4
=====  ===============================  ========  =========  ======  =====  =======  =========

Every trial stopped in the routing stage after five relief rounds, whose
counts rose and fell without converging (t1: 5, 7, 9, 35, 37 edges). The
congested edges lay in two places. Vertical ones filled the north write
channel at 70 and 80 um near the margin (t1, t4, t5, capacity 12 to 14
tracks a gcell). Horizontal ones lay in the upper street west of the
north write channel, x 1,090 to 1,430 um, where the lanes' buses run east
to the channel's mouth, for example::

   Horizontal congestion  capacity:16 usage:17  bbox = (1090.2, 1104.0) - (1097.1, 1110.9)
   net4405: rebuffer4405/Y@799,1117 -> gen_bank[3].u_lane.stage_data[6]/D@1598,1213

2 Clock tree
============

The trees of t1 to t5 ended 0.2 to 0.5 ns later than release 1.4's and
needed two to three times its delay cells. In t5 the three latest units
were gate copies of leaf 6, at 3.88 ns, 0.58 ns after the next. Their
level cell stood in the north margin at (1261.8, 1656.5), 430 um from
them, since it also drove gate copies of write-port registers there, and
its output slew was 0.35 ns. The balance then delayed 127 of the 128
lowest-level cells to it. The levels are now split at the street's edges
as the leaves were (``clock_levels_by_side``, commit 607850a).

=====  ==================================  ======  =====  =======  =========
Trial  Settings                            Latest  Delay  Clock    Congested
                                           (ns)    cells  (mW)     edges left
=====  ==================================  ======  =====  =======  =========
t6     25, 100, south 40 um, met1 0.15     3.359   642    29.65    4
t7     25, 100, south 40 um                3.318   563    29.23    24
t8     25, 100, met1 0.15                  3.226   508    29.07    2
t9     t8's placement, roots clkinv_16     3.176   455    29.07    not run
t10    t8's placement, balance 0.45 ns     3.188   456    28.84    not run
t11    t8's placement, both                3.176   336    28.53    not run
=====  ==================================  ======  =====  =======  =========

With the levels split the outliers went, but the clock power stayed
1 mW above release 1.4's. A breakdown of t11's tree by part (the stage's
estimate, grouped by cell name) put it in the row leaves' buffers (22
against 12, +0.62 mW) and the delay cells (+0.45 mW). The registers
behind them were counted by side of the street:

===============================  ===========  ===========
Registers outside the street     Release 1.4  Trial t11
===============================  ===========  ===========
Write ports, north and south     43, 36       101, 41
Leaves' buffers                  0            133, 60
Merge nodes                      0            92, 30
Time base                        0            0, 84
Lanes                            0            6, 0
===============================  ===========  ===========

Global placement had pushed the street's logic into the row ends and the
margins. t8's read channels of 25 um also overflowed vertically at the
middle of the north row (capacity 11 tracks a gcell).

3 Placement kept in the street
==============================

Commit 607850a's ``place_street_only`` puts soft blockages over the bands
above and below the street, as over the channels. The read channels went
back to 30 um and the write channel to 90 um.

=====  =====================================  ======  =====  =======  =========  ==============
Trial  Settings (30, 90 unless named)         Latest  Delay  Clock    Congested  Routed setup,
                                              (ns)    cells  (mW)     edges      hold (ns)
=====  =====================================  ======  =====  =======  =========  ==============
t12    street only, met1 0.15, clkinv_16      3.070   36     26.03    0          +0.488, +0.144
       roots, balance 0.45 ns
t13    as t12 with 25, 100                    3.041   60     26.50    0          not run
t14    as t12 without street only             3.151   292    28.55    0 after    not run
                                                                      relief
t15    t12's placement, release 1.4's tree    2.974   120    26.16    0 after    +0.578, +0.144
       settings                                                       one round
t16    t12's placement and tree, met1 0.2     3.070   36     26.02    0          not run
=====  =====================================  ======  =====  =======  =========  ==============

Keeping the logic in the street alone took the clock power below release
1.4's and the delay cells from 292 to 36 (t14 against t12), and global
routing overflowed nowhere. The release 1.4 tree settings on the same
placement (t15) gave an earlier latest register at the same power, so
the derivative keeps them. The routed slacks are the flow's own at
maximum RC.

On t15's routed block:

- ``signoff run signoff/dlf_top_compact.toml --only power`` read
  146.82 mW, 25.86 mW of it in the clock network, against release 1.4's
  148.11 and 27.07 mW. The decap need of Specification 9.7 comes from it.
- ``make channel-cuts`` counted the nets across each gap of the rows
  (Specification 9.2).
- ``make check-sram-slews`` read 456 SRAM inputs, the worst 0.153 ns at
  ``gen_bank[3].u_sram_high.u_macro/din0[19]``, an end macro's data input,
  and none over 0.2 ns. Its fault run on a copy of the wires with one
  address net loaded forty times failed on that pin (0.911 ns).

The first round of the four placements (run r29) then showed that met1's
share of 0.15 is needed at another seed.

Nothing was signed off in this run.
