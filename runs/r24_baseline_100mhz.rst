==============================================
Run r24: Release 1.3 Timed at 100 MHz
==============================================

Release 1.3's routed block and its synthesized netlist timed at the
periods of release 1.4 (``clk`` 10 ns, ``cfg_clk`` 20 ns) with the
constraints otherwise unchanged, before any change for the faster grade,
27 December. A clean clone of commit 7377878, release 1.3's records on
its design, rebuilt the block with ``make build/flow/layout/11_final.odb
THREADS=8``. Its routed DEF has run r23's SHA-256 (26a64c27...). The
constraints, design.json and limits of commit dc5b353 (release 1.4's
limits) were then checked out over it, and ``signoff run
signoff/dlf_top.toml --only slack,sdc -j 4`` timed the block at the new
periods, with no new optimization. ``make path-groups`` (commit f3e6c80)
read the same database with the sign-off's extracted SPEF
(``PARASITICS``), and the synthesized netlist with ideal clocks and no
wires.

::

   FAIL  slack        41 of 42 items passed, 307 s
         fail setup/func/ss_100C_1v60: -0.023553 ns (at least 0), gen_leaf[1].gen_used.u_leaf.read_request[3]$_SDFF_PP0_/Q to gen_bank[3].u_sram_high.u_macro/addr1[4]; 2 of 29918 endpoints miss, by 0.04691 ns in all
   PASS  sdc          22 of 22 items passed, 569 s
   figures: period_ns=10 setup_slack_ns=-0.023553 hold_slack_ns=0.13234

1 Setup by path group
=====================

Each endpoint is counted in the group of its worst path. The table gives
the routed block at ss_100C_1v60 with 5% OCV and 375 ps of uncertainty,
in the functional mode, and the synthesized netlist the same way. The
report's worst slack, -0.025 ns, is the sign-off's -0.0236 ns within its
rounding of the port reference.

=============================  ========================  ============================
Group                          Routed block              Synthesized netlist
                               WNS, TNS (ns), failing    WNS, TNS (ns), failing
=============================  ========================  ============================
``clk``: SRAM inputs           -0.025, -0.050, 2 of 416  +2.461, 0, 0 of 416
``clk``: merge nodes           +0.027, 0, 0 of 5,562     +1.617, 0, 0 of 2,012
``clk``: register to register  +0.063, 0, 0 of 21,838    -0.925, -4.612, 11 of 11,228
``clk``: clock gate enables    +0.131, 0, 0 of 713       +1.439, 0, 0 of 129
Packet ready input             +0.171, 0, 0 of 261       +0.679, 0, 0 of 261
Engine ready output            +0.217, 0, 0 of 4         +2.482, 0, 0 of 4
Engine stream inputs           +0.221, 0, 0 of 280       +2.531, 0, 0 of 276
``cfg_clk`` to ``clk``         +0.467, 0, 0 of 245       +1.372, 0, 0 of 229
Packet stream outputs          +1.651, 0, 0 of 130       +2.521, 0, 0 of 130
``clk``: SRAM read data        +1.914, 0, 0 of 14        +3.253, 0, 0 of 64
Register file ports            +1.976, 0, 0 of 160       +3.465, 0, 0 of 153
Scan ports                     +3.906, 0, 0 of 32        none (scan is inserted in
                                                         the layout stages)
``clk`` to ``cfg_clk``         +7.130, 0, 0 of 1         +8.072, 0, 0 of 1
Reset inputs (10 ns bound)     +8.204, 0, 0 of 9         +9.673, 0, 0 of 9
``tb_clk`` to ``clk``          +8.771, 0, 0 of 64        +9.167, 0, 0 of 64
(10 ns bound)
Inside ``cfg_clk``             +17.374, 0, 0 of 117      +18.792, 0, 0 of 1
Frame sync input               +19.483, 0, 0 of 1        +21.342, 0, 0 of 1
Inside ``tb_clk``              +24.023, 0, 0 of 261      +26.633, 0, 0 of 130
=============================  ========================  ============================

The merge nodes' group holds the paths that start and end in a merge
node's registers, the compare-and-pop loop from a child's read pointer
through the parent's compare and select into the parent's entry buffer.
In the scan shift mode every clock runs at 40 ns, and the worst setup
path is the ``tb_clk`` crossing's 10 ns bound at +8.771 ns, with every
other group at +16.5 ns or more.

2 Worst paths
=============

The ten worst paths of the routed block at ss_100C_1v60 are given below
as the report prints them. Depth counts the cells after the launching
register, and the wire is the delay and routed length of the nets along
the path.

::

    1   -0.025 ns  clk: SRAM inputs
       from gen_leaf[1].gen_used.u_leaf.read_request[3]$_SDFF_PP0_/Q
       to   gen_bank[3].u_sram_high.u_macro/addr1[4]
       depth 26, wire 0.208 ns over 3359 um, cells sdfxtp_2 nor3_1 buf_2 nor2b_4 and2b_2 nor2b_4 nor2b_2 and2b_2 nor2b_4 and2b_4 nand2_2 nor2_2 nand2_1 o2bb2a_1 inv_2 inv_6 o22ai_1 nor4_1 buf_2 nand2_2 inv_12 inv_4 inv_6 inv_6 clkinv_2 buf_2 inv_4
    2   -0.025 ns  clk: SRAM inputs
       to   gen_bank[3].u_sram_low.u_macro/addr1[4], the same path to the other half of the bank
    3    0.027 ns  clk: merge nodes
       from gen_node[8].gen_merge.u_node.read_pointer[0]$_SDFF_PP0_/Q
       to   gen_node[4].gen_merge.u_node.buffer[0][8]$_DFFE_PP_/D
       depth 30, wire 0.104 ns over 3613 um, cells sdfxtp_4 buf_6 buf_6 a22oi_1 a22oi_1 a21oi_1 nor2_1 o21ai_1 nand2_1 nand2_1 a21oi_1 o21ai_1 nand2_1 nand2_1 a21oi_2 o21ai_2 a21oi_2 o22ai_1 inv_1 inv_2 inv_8 o21bai_4 buf_8 inv_8 inv_12 buf_4 and2_4 buf_4 a22o_1 a221o_1 a22o_1
    4    0.038 ns  clk: merge nodes, as 3 to buffer[0][76]
    5    0.045 ns  clk: merge nodes, as 3 to buffer[0][4]
    6    0.054 ns  clk: merge nodes, as 3 to buffer[0][72]
    7    0.057 ns  clk: merge nodes
       from gen_node[4].gen_merge.u_node.read_pointer[1]$_SDFF_PP0_/Q
       to   gen_node[2].gen_merge.u_node.buffer[0][34]$_DFFE_PP_/D
       depth 33, wire 0.113 ns over 3256 um
    8    0.062 ns  clk: merge nodes
       from gen_node[5].gen_merge.u_node.read_pointer[0]$_SDFF_PP0_/Q
       to   gen_node[2].gen_merge.u_node.buffer[1][13]$_DFFE_PP_/D
       depth 33, wire 0.239 ns over 3806 um
    9    0.063 ns  clk: register to register
       from gen_leaf[1].gen_used.u_leaf.fetch_slot$_SDFFE_PP0P_/Q
       to   gen_node[8].gen_merge.u_node.buffer[1][126]$_DFFE_PP_/D
       depth 26, wire 0.245 ns over 3481 um, cells sdfxtp_4 inv_8 a22o_4 nor2_4 buf_6 a22o_1 nor2_1 xnor2_1 nand4_1 inv_1 nand4_2 inv_4 nand2_4 inv_4 a21oi_2 inv_6 inv_8 inv_4 inv_8 inv_2 buf_6 a22oi_1 o221ai_1 clkbuf_4 and2_0 nor2_1 o22ai_1
   10    0.067 ns  clk: register to register
       from u_merge_ctrl.gen_slot[0].gen_run[5].bound_word[0]$_DFF_P_/Q
       to   gen_node[10].gen_merge.u_node.buffer[1][94]$_DFFE_PP_/D
       depth 25, wire 0.120 ns over 3149 um

The synthesized netlist's ten worst paths all end in the merge
controller's lane age compare (``u_merge_ctrl.lane_newer``), from a
lane's beat register through a ripple of 15 to 17 majority cells, depth
18 to 20, -0.925 to -0.185 ns with ideal clocks and no wires. The tenth
ends in the duplicate filter's elevation compare (depth 13).

3 Hold
======

Hold at ff_n40C_1v95 with the sign-off's minimum extraction is +0.132 ns
in both modes, on a register to register path inside ``clk``. No group
fails. The worst of each group, functional mode:

====================  =========  ======================  =========
Group                 Hold (ns)  Group                   Hold (ns)
====================  =========  ======================  =========
Register to register  +0.132     Packet stream outputs   +0.198
Merge nodes           +0.148     Scan ports              +0.205
Inside ``cfg_clk``    +0.157     Packet ready input      +0.235
Inside ``tb_clk``     +0.180     SRAM inputs             +0.260
Register file ports   +0.180     ``cfg_clk`` to ``clk``  +0.265
Engine stream inputs  +0.195     Frame sync input        +0.392
Engine ready output   +0.435     Clock gate enables      +0.586
====================  =========  ======================  =========

The shift mode's table is the same, since its case analysis leaves the
data pins' hold checks in place and the clock edges are the same.

4 Diagnosis
===========

Release 1.3 misses 100 MHz by 24 ps on two endpoints, and six groups lie
within 0.25 ns of zero: SRAM inputs, merge nodes, register to register,
clock gate enables and the packet and engine ports. None of them is a
structural limit. The paths are 25 to 33 cells deep with 0.1 to 0.25 ns
of wire, and synthesis and repair at 12.5 ns left their cells at the
sizes and structure that 12.5 ns needed. The synthesized netlist shows
the same. At 10 ns its worst paths are the merge controller's lane age
compares, which synthesis at 12.5 ns mapped as a ripple of majority cells
because they had 1.6 ns to spare.

No group calls for a change of RTL, floorplan or clock tree. The SRAM
read data, the half cycle after the falling edge, keeps +1.9 ns, and the
crossings and the register file keep more than 0.4 ns. The first change
is therefore to synthesize, place and repair for the new period with the
constraints of commit dc5b353 and no other change (run r25).

5 Not run
=========

The ``clocks``, ``electrical`` and ``power`` checks were not run on this
database at the new periods.
