==========================================
Detection List Framer: Integration Notes
==========================================

The detection list framer, ``dlf_top``, is delivered to the SoC as one hard
block in sky130 (sky130_fd_sc_hd with eight
sky130_sram_2kbyte_1rw1r_32x512_8 macros), laid out flat and routed on met1
to met4 with its supply straps on met5. What it does at its ports is stated
in the Detection List Framer Interface, and how it is built in the
Detection List Framer Specification. This document gives what the SoC team
needs to place the block, connect it and time it.

The block's current release is release 1.6 (section 17), which mends five
faults of release 1.4's RTL, gates the merge nodes' clocks, has the bank
read ports grant by forecast and lays the block out again in the same
outline and pins. Its release run, run r43 at commit 8862209, signed
both blocks off (SIGNOFF PASS), with every project check passing. The
tables said to be generated are written by flow/integration_tables.tcl
from run r43's routed DEF and scan stitching report (``make integration-tables``), and every
position is in microns from the block's origin. Figures marked with an
earlier run are release 1.4's (run r27 at commit 497968e, signed off) and
hold for release 1.6 where they depend neither on the clock network, the
placement nor the power, which the text says, and section 17 gives release
1.6's own. Releases 1.3 (run r23), 1.2 (run r17, a metal patch of release
1.1's run r13, section 13) and 1.0 (run r08) are signed off at 80 MHz.
Release 1.5 added a compact derivative, ``dlf_top_compact``, described in
section 16, while sections 1 to 15 describe ``dlf_top``.

1 Outline and placement
=======================

The block is a rectangle with its origin at the south-west corner of the
die. Its outline is the die, and the core lies a few microns inside it.
The outline, the core and the keep-out are given below (generated).

.. include:: integration_tables.rst
   :start-after: .. begin outline
   :end-before: .. end outline

The block must be placed unrotated and unmirrored (R0). Its pin edges
follow the SoC's floorplan (engines on the west, DMA and register bus on
the east, time base on the south), and the keep-out must stay at the
north-east corner for the SoC's temperature and process monitor.

2 Pins
======

2.1 Edges
---------

Every signal pin is a rectangle on the die's edge. The engine streams
stand on the west edge and the packet stream, the AXI4-Lite port,
``irq``, ``cfg_clk`` and ``cfg_rst_n`` on the east edge, all at the height
of the street between the macro rows. ``clk``, ``tb_clk``, the resets other
than ``cfg_rst_n``, ``frame_sync``, the test pins and the scan ports stand
on the south edge. The north edge has no pin. The pins of each edge are
summarized below (generated).

.. include:: integration_tables.rst
   :start-after: .. begin pin_summary
   :end-before: .. end pin_summary

The abstract keeps one routing pitch of the pin's layer open on either
side of each pin along the edge, so that the SoC's router can reach it
from outside the block. Deeper in, the block's own wire continues under
the obstruction.

2.2 West edge
-------------

The west pins are listed below from south to north (generated).

.. include:: integration_tables.rst
   :start-after: .. begin pins_west
   :end-before: .. end pins_west

2.3 East edge
-------------

The east pins are listed below from south to north (generated).

.. include:: integration_tables.rst
   :start-after: .. begin pins_east
   :end-before: .. end pins_east

2.4 South edge
--------------

The south pins are listed below from west to east (generated). ``clk`` and
``tb_clk`` are on met4, each halfway between two reserved tracks.

.. include:: integration_tables.rst
   :start-after: .. begin pins_south
   :end-before: .. end pins_south

3 Supply
========

The supply pins ``VDD`` and ``VSS`` are the block's horizontal met5
straps, given below (generated). The straps end a few microns inside the
west and east edges, and those in the keep-out's rows end at the
keep-out. The SoC joins them on met5 from the west and east edges. Nothing
else of the block lies on met5.

.. include:: integration_tables.rst
   :start-after: .. begin supply
   :end-before: .. end supply

The specification limits the static IR drop to 3% of the supply on each
rail, with every SRAM macro drawing 3 mW. The block is a single level, so
the whole 3% is its share. Its own drop was 0.047% (0.75 mV) on ``VDD``
and 0.041% (0.66 mV) on ``VSS`` in run r22, as in run r13, an estimate (section 11),
computed by the sign-off command with every met5 strap held at the supply
over its full length. The drop along the straps from the points where the
SoC feeds them adds to it and must stay within the same 3%.

4 Keep-out and reserved tracks
==============================

4.1 Keep-out
------------

The keep-out is a 200 um square at the north-east corner of the core,
widened to the die's edges (section 1). It holds no cell, wire, via, pin
or supply strap of the block, and the abstract has no obstruction there on
any layer. It lies inside the block's outline, so the SoC's monitor is
placed there by a fixed placement, since a placer takes the whole outline
of a block as occupied.

4.2 Reserved met4 tracks
------------------------

Of the met4 tracks whose wire and spacing clear the columns of SRAM
macros, every fourth, counted from the die's first met4 track, is left to
the SoC for its routing between the engine cluster and the memory fabric
(Detection List Framer Specification, section 5.4). Each is open over the
die's full height, with the layer's spacing on both sides, in the layout
and in the abstract. The figures and the centre of every reserved track
are listed below (generated).

.. include:: integration_tables.rst
   :start-after: .. begin track_figures
   :end-before: .. end track_figures

.. include:: integration_tables.rst
   :start-after: .. begin tracks
   :end-before: .. end tracks

4.3 Obstructions
----------------

The abstract obstructs li1 to met4 over the whole outline, except for the
keep-out, the reserved met4 tracks and the openings beside the pins. It
leaves met5 open apart from the supply straps, so the SoC may cross the
block on met5 between them.

5 Clocks
========

5.1 Clock ports
---------------

The block has three clock ports, listed below. Their pins are given in
section 2.

===========  ========================  ====================  ==========================================
Clock        Functional mode           Scan shift            Source
===========  ========================  ====================  ==========================================
``clk``      100 MHz (10 ns)           25 MHz (40 ns)        SoC PLL
``cfg_clk``  50 MHz (20 ns)            25 MHz (40 ns)        ``clk`` divided by two in the SoC
``tb_clk``   25 MHz (40 ns)            25 MHz (40 ns)        SoC timer, asynchronous to the other two
===========  ========================  ====================  ==========================================

``cfg_clk`` and ``clk`` are timed as one synchronous pair. The rising
edges of ``cfg_clk`` must coincide with every other rising edge of ``clk``
at the block's pins. The skew between the two that the block tolerates
there is given in section 5.3. The constraints take each clock port as
driven by a sky130_fd_sc_hd__clkbuf_8.

5.2 Insertion delay
-------------------

From release 1.1 the upper levels of ``clk`` are laid out by the flow:
the input buffer at the south pin drives an inverter tree from the
street's centre to eight taps, and the trees behind the taps are built by
the layout's own clock stage and balanced to their latest branch
(Detection List Framer Specification, section 4.1). From release 1.3 the
trunk's cuts follow the sinks' weight, so the taps move with the
placement. ``cfg_clk`` has one tap beside the register file. On four
placements of release 1.4's netlist the latest ``clk`` register came at
3.179 to 3.243 ns at ss_100C_1v60 (runs r26 and r27), against 3.194 to
3.253 ns for release 1.3 (runs r20 and r22).

The SoC balances its own clock tree against the block's insertion delays,
given below for each edge (run r27, release 1.4). They were measured by the project's
clock check on the routed layout with extracted parasitics. The insertion
delay is the latest arrival of the edge at a register or macro clock pin,
counted from the clock port, with the 5% late derate. The skew is the
spread of those arrivals without the derate. The mean arrival at the
registers, from the sign-off report, is the point from which the port
budgets of section 8 count. The functional and scan shift modes give the
same figures.

===========  ============  ==========  =========  ==========  =========  ============
Clock        Corner        Insertion,  Skew,      Insertion,  Skew,      Mean
                           rise (ns)   rise (ns)  fall (ns)   fall (ns)  arrival (ns)
===========  ============  ==========  =========  ==========  =========  ============
``clk``      ss_100C_1v60  3.243       0.473      3.070       0.485      2.868
``clk``      tt_025C_1v80  1.800       0.254      1.724       0.259      1.632
``clk``      ff_n40C_1v95  1.204       0.161      1.165       0.167      1.103
``cfg_clk``  ss_100C_1v60  2.953       0.205      3.029       0.215      2.726
``cfg_clk``  tt_025C_1v80  1.573       0.109      1.635       0.118      1.464
``cfg_clk``  ff_n40C_1v95  1.037       0.072      1.082       0.078      0.969
``tb_clk``   ss_100C_1v60  1.070       0.013      1.050       0.007      1.006
``tb_clk``   tt_025C_1v80  0.614       0.008      0.602       0.005      0.580
``tb_clk``   ff_n40C_1v95  0.420       0.006      0.418       0.004      0.397
===========  ============  ==========  =========  ==========  =========  ============

Every clock meets the specification's 3.5 ns and 0.6 ns on both edges at
every corner. The largest insertion delay is that of the rising edge of
``clk`` at ss_100C_1v60, which reaches its latest register 3.243 ns after
the port, and the largest skew that of its falling edge, 0.485 ns. The
registers' clock pins see at most 122.3 ps of slew at tt_025C_1v80,
against the sign-off's 150 ps, and the SRAMs' clock pins at most
114.7 ps. ``tb_clk`` arrives 0.52 ns earlier than in release 1.3 (1.070 ns
at ss), as its tree follows the new placement.

5.3 Skew between cfg_clk and clk
--------------------------------

A ``cfg_clk`` edge that reaches the block's pin late shortens the hold
margin of paths from ``clk`` to ``cfg_clk`` and the setup margin of paths
back, and an early edge does the reverse. The smallest of those slacks
bounds the skew at the pins that the block tolerates beyond its clock
uncertainty (0.375 ns for setup, 0.05 ns for hold). The bounds below were
measured on the hand-off views of release 1.4 (run r27, ``make
handoff-check``), with release 1.1's (run r13) beside them.

=============  =========================  =========================  =======================
Corner         ``cfg_clk`` later by at    ``cfg_clk`` earlier by at  Release 1.1, later and
               most                       most                       earlier
=============  =========================  =========================  =======================
ss_100C_1v60   0.786 ns                   1.295 ns                   1.203 and 1.190 ns
tt_025C_1v80   0.550 ns                   0.558 ns                   0.626 and 0.517 ns
ff_n40C_1v95   0.342 ns                   0.282 ns                   0.386 and 0.294 ns
=============  =========================  =========================  =======================

The fast corner binds, so the SoC must deliver ``cfg_clk`` to the pin no
more than 0.34 ns after and 0.28 ns before the matching ``clk`` edge. At
ss_100C_1v60 the later bound fell from 1.203 to 0.786 ns, as the paths
from ``cfg_clk`` back to ``clk`` have 10 ns in place of 12.5 ns.

6 Resets
========

Each clock domain has its own active-low reset, listed below with the
minimum lengths of the Detection List Framer Interface, section 7, which
the Detection List Framer Specification, section 4.2, refers to.

=============  ===========  ====================  ==========================================
Reset          Domain       Minimum length        Sequencing
=============  ===========  ====================  ==========================================
``rst_n``      ``clk``      8 ``clk`` cycles      asserted and released together with the
                                                  reset of the DMA's stream channel
``cfg_rst_n``  ``cfg_clk``  4 ``cfg_clk`` cycles  none
``tb_rst_n``   ``tb_clk``   4 ``tb_clk`` cycles   none
=============  ===========  ====================  ==========================================

A reset may be asserted and released at any time, since the block passes
both edges through two flip-flops of the reset's own clock. Its clock must
therefore run while the reset is asserted. A packet in flight is
abandoned at a core reset, which is why the DMA's stream channel must be
reset together with ``rst_n``. ``test_mode`` must be low in the functional
mode, since it bypasses the reset synchronizers.

7 Scan
======

The block has 16 scan chains, each within one clock domain: fourteen on
``clk``, one on ``cfg_clk`` and one on ``tb_clk``. Chain *n* runs from
``scan_in[n]`` to ``scan_out[n]``. The chains, their lengths and their
ports are listed below (generated).

.. include:: integration_tables.rst
   :start-after: .. begin scan
   :end-before: .. end scan

The tester shifts at 25 MHz on all three clock ports with ``scan_en`` and
``test_mode`` held high. In the functional mode the SoC must hold both at
0, and the constraints take them as constant there.

8 Port timing budgets
=====================

The budgets of each mode are given below, in ns, as the SoC's share of
the clock period on its side of the pin. They are release 1.3's in ns at
release 1.4's faster clocks, so the block takes the whole of the shorter
cycle, and only the scan ports' quarter of a period shrank. An input budget is the latest
time after the clock edge at which the SoC presents the input at the pin,
and an output budget is the time that the SoC's path from the pin to its
own register needs. Each budget counts from the mean arrival of the clock
at the block's registers (section 5.2), so it holds as stated for SoC
registers that are balanced to the block. Every minimum delay is 0.

===================  =========================  ===========  ===============  ===============
Interface            Ports                      Clock        Functional mode  Scan shift mode
===================  =========================  ===========  ===============  ===============
Engine streams       ``s_engN_*``, in and out   ``clk``      5.0              5.0
Packet stream        ``m_pkt_*``, in and out    ``clk``      6.25             6.25
AXI4-Lite            ``s_axil_*``, in and out   ``cfg_clk``  11.0             11.0
Interrupt            ``irq``, out               ``cfg_clk``  11.0             11.0
Frame sync           ``frame_sync``, in         ``tb_clk``   18.0             18.0
Scan chains 0 to 13  ``scan_in``, ``scan_out``  ``clk``      2.5              10.0
Scan chain 14        ``scan_in``, ``scan_out``  ``cfg_clk``  5.0              10.0
Scan chain 15        ``scan_in``, ``scan_out``  ``tb_clk``   10.0             10.0
===================  =========================  ===========  ===============  ===============

The resets have no budget. Inside the block each is bounded to one
``clk`` period (10 ns) from its pin to its synchronizers in the
functional mode and to 40 ns in the scan shift mode. The constraints
take every input other than a clock as driven by a
sky130_fd_sc_hd__buf_4 and every output as loaded with 20 fF. A weaker
driver or a heavier load must be checked with the block's timing views.

9 Power
=======

On the testbench's sustained workload (run ``workload``, one detection
per ``clk`` cycle) the block draws the power below, in the functional mode
at ss_100C_1v60 (run r27 at 100 MHz, sign-off power check, with release
1.3's run r22 at 80 MHz beside it). The SRAMs are taken at their Liberty
figures plus 3.75 mW each at 100 MHz (3 mW at 80 MHz), so the figures are
estimates (section 11).

===================  ===========  ===========
Part                 Release 1.4  Release 1.3
                     (mW, r27)    (mW, r22)
===================  ===========  ===========
Eight SRAM macros    74.4         59.6
Clock network        27.1         21.9
Sequential cells     31.0         24.8
Combinational logic  15.6         12.6
Total                148.1        118.9
===================  ===========  ===========

Leakage takes 0.7 mW of the total. The energy a cycle is release 1.3's
within 0.4% (1.481 against 1.486 nJ), so the power follows the clock.

The block carries its own decoupling for the burst of current after each
``clk`` edge: 9.97 nF in 270,766 decap cells of the kit (run r27), against
the 4.81 nF that the Detection List Framer Specification, section 5.7,
derives for a supply droop of 3% (48 mV) at 100 MHz. With the decap
placed the droop over the burst is 25 mV (1.6%). The cells fill every row
gap of three sites or more, first beside the clock tree and in the
densest windows of the street. Their leakage is 0.95 uW at ss_100C_1v60.
The SoC's own supply network and package must still deliver the cycle's
average current of 93 mA, since the decap holds the block only within a
cycle.

10 Hand-off views
=================

``make handoff`` writes the views below into build/flow/handoff from the
final routed database. ``make handoff-check`` reads each of them back
with the open tool that takes it in the SoC's flow and compares the
abstract with the routed DEF.

===================================  ==========================================================
File                                 Content
===================================  ==========================================================
``dlf_top.gds``                      layout with the cells' and macros' layouts merged, pins
                                     labelled on the pin and drawing datatypes
``dlf_top.lef``                      abstract: pins, supply straps and obstructions
``dlf_top_ss_100C_1v60.lib``         timing view at the slow corner, functional mode
``dlf_top_ff_n40C_1v95.lib``         timing view at the fast corner, functional mode
``dlf_top.v``                        netlist, with fill and tap cells and no supply ports
``dlf_top_max.spef``                 parasitics with the kit's maximum RC, for ss_100C_1v60
``dlf_top_nom.spef``                 parasitics with the nominal RC, for tt_025C_1v80
``dlf_top_min.spef``                 parasitics with the minimum RC, for ff_n40C_1v95
``dlf_top_func.sdc``                 constraints of the functional mode
``dlf_top_shift.sdc``                constraints of the scan shift mode
``dlf_top.def``, ``dlf_top.odb``     routed database, as DEF and in the layout tool's format
``dlf_top_rules.log``                report of the manufacturability rule check
===================================  ==========================================================

The constraints are those of the project with every port budget tied to
a named register of the routed block, so they need no script beside them.
The timing views were written one corner at a time from the routed block
with its extracted parasitics and without the ports' driving cells.

In run r13 every view was read back without a fault. The layout tool's
database was not read, since no open tool reads it, and its DEF was read
in its place. The rule report is read by people. The read-back found
that the setup and hold values of the timing views agree with the routed
timing under the 5% derate to within 0.121 ns at ss_100C_1v60 and
0.037 ns at ff_n40C_1v95. Their clock-to-output values are those of the
routed timing without the derate, 0.19 to 0.36 ns inside the derated
figures at ss_100C_1v60 and 0.07 to 0.13 ns at ff_n40C_1v95. The SoC's own
cell derate applied to the block's arcs restores them, and it leaves the
setup and hold checks as they are.

11 Estimates
============

The SRAM macros have a typical timing and power view only. Every figure
that rests on it is an estimate: the slack of the SRAM read and write
paths inside the block, the load of the SRAM clock pins in the insertion
delays of section 5.2, the SRAM share of the power in section 9 and the
IR drop of section 3.

12 Spare cells
==============

The block carries unused spare cells for changes that are made in the
metal layers alone (Detection List Framer Specification, section 5.6).
They stand in 49 clusters in the street, 48 on a grid of 12 columns and 4
rows and one among the register file's registers. Every spare instance
name begins with ``spare_`` and the cluster's name, and every input of a
spare is tied through a sky130_fd_sc_hd__conb_1 of its cluster, while its
outputs are open. The spare flops are clocked from the tree of the clock
given for their cluster and are on no scan chain. Five clusters in parts
of the street without registers hold no flops (clock ``none``).

The clusters are listed below with the mean position of their cells and
the number of cells of each function (generated, run r43).

.. include:: integration_tables.rst
   :start-after: .. begin spare_clusters
   :end-before: .. end spare_clusters

The master of each function and the total count are given below
(generated, run r43).

.. include:: integration_tables.rst
   :start-after: .. begin spare_mix
   :end-before: .. end spare_mix

The spares add no port and move no pin. In release 1.3 their 150 flops
add as many sinks to the clock trees and draw 0.39 mW of internal power
and 0.06 mW on their clock pins at ss_100C_1v60 (run r22, ``make
clock-power``).

Release 1.2 used eight spares of release 1.1's register file cluster
(section 13), and the other 880 stayed on their ties. Release 1.3 has new
base layers with release 1.2's function in the logic, and all its 862
spares are on their ties.

13 Release 1.2 engineering change
=================================

Release 1.2 is release 1.1 with two constants of the register file
changed in the metal and via layers alone (Detection List Framer
Specification, section 8). Its base layers, outline, pins, pin order and
clock tree are release 1.1's, so a floorplan, power connection and pin
plan made for release 1.1 hold unchanged, and the LEF abstract is the
same.

==============================  ============  ============
Item                            Release 1.1   Release 1.2
==============================  ============  ============
``ID`` read value               0x444C4601    0x444C4602
``PKT_TIMEOUT`` reset value     1024          512
==============================  ============  ============

Software sees two differences. The ``ID`` register's version field (bits
7:0) reads 0x02, so a driver that checks the version must accept it.
After a register file reset, an open packet closes after 512 idle
``clk`` cycles instead of 1024 unless software writes ``PKT_TIMEOUT``. A
driver that writes the register after reset sees no change.

The masks that change are mcon, met1, via, met2, via2 and met3. The
layers below mcon, and via3, met4, via4 and met5, are those of release 1.1
(run r17, ``make mask-changes``). The timing views, netlist and
parasitics are new, since the nets of the patch changed. The block's
port timing and clock figures are those of release 1.1 (sections 5 and
8), with two exceptions. ``cfg_clk``'s insertion delay at ss_100C_1v60 is
3.168 ns in place of 3.159 ns (section 5.2), since the patch's wires
couple to its tree beside the register file. In the timing views, the
setup of ``s_axil_araddr`` to ``cfg_clk`` is 3.827 ns at ss_100C_1v60 and
0.943 ns at ff_n40C_1v95, in place of 3.288 and 0.805 ns, since the read
address now passes the patch's gates on its way to the read data. It
stays far inside the 11 ns budget of the AXI4-Lite inputs. Every other
arc of the views read back within 0.02 ns of release 1.1's (run r17,
``make handoff-check``).

The spares used and those left in the register file's cluster are given
below. The other 48 clusters are untouched, with all their cells left.

==========  ============  ======  ======
Function    In cluster    Used    Left
==========  ============  ======  ======
Inverter    4             3       1
NAND2       4             1       3
NOR2        4             0       4
AND2        4             3       1
OR2         4             1       3
XOR2        2             0       2
MUX2        2             0       2
Buffer      2             0       2
Scan flop   4             0       4
Reset flop  2             0       2
==========  ============  ======  ======

14 Release 1.3
==============

Release 1.3 is a new set of base layers with release 1.2's function. It
changes no register, reset value or output, so software reads the same
``ID`` (0x444C4602) on release 1.2 and release 1.3, and a driver written
for release 1.2 needs no change. The ``ID`` register identifies the
function seen at the ports and registers, and release 1.3 keeps it.

The outline, the pins, the macros' places, the keep-out, the supply
straps and the reserved met4 tracks are release 1.2's, so the SoC's
floorplan needs no change either. The SoC's clock tree is balanced
against the insertion delays of section 5.2, which moved by up to
0.55 ns (``tb_clk``), and its power budget can take the lower figures of section 9.
The views that differ from release 1.2's and the reason for each are
listed in run r22.

=================================  =============  =============
Figure, ss_100C_1v60               Release 1.2    Release 1.3
=================================  =============  =============
Block power on the workload        124.5 mW       118.9 mW
Clock network                      27.9 mW        21.9 mW
``clk`` insertion, rising edge     3.325 ns       3.246 ns
=================================  =============  =============

15 Release 1.4
==============

Release 1.4 is the block's 100 MHz grade: release 1.3's function, ID,
outline, pins and macros, signed off with ``clk`` at 10 ns and
``cfg_clk`` at 20 ns on new base layers (run r27). The SoC's port delays
are those of release 1.3 in ns (section 8), so the block takes the whole
of the shorter cycle on its side.

No register, reset value or output changes, so software reads the same
``ID`` (0x444C4602) on releases 1.2, 1.3 and 1.4. The ``ID`` names the
function seen at the ports and registers, and the faster grade does not
change it. A driver that needs to know the grade reads it from the SoC's
clock configuration.

The LEF abstract keeps release 1.3's size, pins and obstructions (run
r27), so the SoC's floorplan needs no change. The timing views, SPEF,
netlist and GDS are new, and the SDC of the functional mode carries the
new periods. The SoC's clock tree is balanced against the insertion
delays of section 5.2, and its power budget takes the figures of section
9, which are higher at 100 MHz.

The hand-off views that differ from release 1.3's:

* LEF abstract: the size, the pins (names, layers, shapes and places) and
  the obstructions are release 1.3's, line for line. The 3,213 lines that
  differ are all ANTENNA lines of the pins, which follow the new wiring.
* Liberty at ss_100C_1v60 and ff_n40C_1v95: the same 1,723 arcs, written
  with the 100 MHz constraints on the new placement and tree.
  ``python3 flow/compare_liberty.py`` on the two releases' slow views
  gives a mean change of +0.002 ns and 1,132 arcs moved by more than
  0.1 ns. The register file's address inputs need up to 1.94 ns less
  setup (``s_axil_araddr[7]``, 4.078 to 2.142 ns), the engine inputs up to
  0.87 ns more hold (``s_eng1_tdata[24]``, 0.924 to 1.793 ns) and
  ``scan_out[3]``'s clock-to-output grows by 0.95 ns. The sign-off's port
  budgets (sdc and constrained checks) pass at 100 MHz.
* SDC of each mode: the functional mode's clocks at 10, 20 and 40 ns, the
  one-period bounds at 10 ns and the scan ports' budgets at a quarter of
  the new periods, with the registers that each budget names as its
  ``-reference_pin`` chosen by the new tree.
* Netlist, SPEF, DEF, GDS and the layout database: new synthesis,
  placement, tree, repair and routing.

The skew that the block tolerates between ``cfg_clk`` and ``clk`` at the
pins is 0.34 ns late and 0.28 ns early at ff_n40C_1v95 (section 5.3),
against 0.39 and 0.29 ns for release 1.1. Releases 1.0 to 1.3 are the
80 MHz grade, and their views and constraints stay as they were
released.

=================================  =============  =============
Figure, ss_100C_1v60               Release 1.3    Release 1.4
=================================  =============  =============
Core clock                         80 MHz         100 MHz
Block power on the workload        118.9 mW       148.1 mW
Clock network                      21.9 mW        27.1 mW
``clk`` insertion, rising edge     3.246 ns       3.243 ns
Setup slack (``signoff``)          +2.476 ns      +0.582 ns
=================================  =============  =============

16 Compact derivative (release 1.5)
===================================

``dlf_top_compact`` is release 1.4's synthesized netlist placed and routed
a second time for a second SoC, whose slot is 2,950 um wide and 1,870 um
high. Its function, ``ID`` (0x444C4602), clock ports, port budgets, resets
and scan chains are release 1.4's, so sections 5.1, 6 and 8 hold for it,
and section 7 except for the places of the scan ports. Its outline, pin
places, reserved tracks, supply straps, decap and clock figures differ and
are given here. The plan behind them is in the Detection List Framer
Specification, section 9.

The figures of this section in the text come from the derivative's
release 1.5 run, run r30 at commit e1faf89, on its routed layout, and
section 17 gives release 1.6's where they changed. The tables said to be
generated are written by the same script as release 1.4's, from release
1.6's routed DEF of the derivative and its scan stitching report (run
r43, ``make integration-tables``). Release 1.6 keeps the derivative's
outline, pins and reserved tracks. Every ``make`` command of this section
is run with ``BLOCK=dlf_top_compact``.

16.1 Outline and placement
--------------------------

The die fills the slot. The derivative's outline, core and keep-out are
given below (generated, run r43).

.. include:: integration_tables_compact.rst
   :start-after: .. begin outline
   :end-before: .. end outline

The block must be placed unrotated and unmirrored (R0), with release 1.4's pin
edges. The keep-out is again a 200 um square at the north-east corner of
the core, widened to the die's edges, and the abstract holds nothing in it
(``make handoff-check``).

16.2 Pins
---------

The derivative has release 1.4's 551 signal pins on the same edges and
layers, at new places. Each group is centred in its share of the street
between the macro rows, and its pins stand bit by bit in the order given
after the table, not in release 1.4's order. The groups are given below
with the centres of their first and last pins.

=======  ============================================  ====  ==========  ==========  ==========================
Edge     Group                                         Pins  Layer       Pitch (um)  Centres (um)
=======  ============================================  ====  ==========  ==========  ==========================
West     ``s_eng0_*``                                  68    met3        2.04        y 530.06 to 666.74
West     ``s_eng1_*``                                  68    met3        2.04        y 710.26 to 846.94
West     ``s_eng2_*``                                  68    met3        2.04        y 890.46 to 1027.14
West     ``s_eng3_*``                                  68    met3        2.04        y 1070.66 to 1207.34
East     ``m_pkt_*``                                   131   met3        2.04        y 555.90 to 821.10
East     ``cfg_clk``, ``cfg_rst_n``, ``s_axil_*``,     109   met3        2.04        y 938.74 to 1159.06
         ``irq``
South    clocks, resets, test and scan ports           39    met2, met4              x 97.29 to 2931.58
=======  ============================================  ====  ==========  ==========  ==========================

Within an engine the pins run from south to north as ``tvalid``,
``tready``, ``tdata[0]`` to ``tdata[63]``, ``tlast`` and ``tuser``. The
packet stream runs from ``m_pkt_tvalid``, ``m_pkt_tready`` and
``m_pkt_tdata[0]`` up to ``m_pkt_tdata[127]`` and ``m_pkt_tlast``. The
register interface begins with ``cfg_clk`` and ``cfg_rst_n``, continues
with the AXI4-Lite channels in the RTL's order and ends with ``irq``. The
pitch of 2.04 um is three met3 tracks. On the south edge ``scan_in[n]``
and ``scan_out[n]`` stand 3.68 um apart, and ``clk`` and ``tb_clk`` are on
met4, each halfway between two reserved tracks (``clk`` in the write
channel, ``tb_clk`` in the east row end). As in release 1.4, the abstract
keeps one routing pitch of the pin's layer open on either side of each
pin. The pins of each edge are summarized below (generated, run r43).

.. include:: integration_tables_compact.rst
   :start-after: .. begin pin_summary
   :end-before: .. end pin_summary

The west pins are listed below from south to north (generated).

.. include:: integration_tables_compact.rst
   :start-after: .. begin pins_west
   :end-before: .. end pins_west

The east pins are listed below from south to north (generated).

.. include:: integration_tables_compact.rst
   :start-after: .. begin pins_east
   :end-before: .. end pins_east

The south pins are listed below from west to east (generated).

.. include:: integration_tables_compact.rst
   :start-after: .. begin pins_south
   :end-before: .. end pins_south

The 16 scan chains keep release 1.4's clocks and lengths. Their ports are
given below (generated).

.. include:: integration_tables_compact.rst
   :start-after: .. begin scan
   :end-before: .. end scan

16.3 Abstract, obstructions and reserved tracks
-----------------------------------------------

The abstract holds one macro, ``dlf_top``, of 2950 by 1870 um, with the
551 signal pins and the supply pins ``VDD`` and ``VSS``. As in release 1.4
(section 4.3), it obstructs li1 to met4 over the outline except for the
keep-out, the reserved met4 tracks and the openings beside the pins, and
it leaves met5 open apart from the supply straps. It has 659 obstruction
rectangles, of which 2 are on li1, 2 on met1, 76 on met2, 516 on met3 and
63 on met4 (run r30, ``make handoff-check``).

The rule of section 4.2 holds unchanged. Only the row ends and the
channels between the macros clear the macros' columns, so the derivative
leaves 58 reserved met4 tracks to the SoC against release 1.4's 111. The
SoC therefore has 53 fewer north-south met4 tracks across the block, and
the 58 that remain lie in the two row ends and the three channels. Routes
that the SoC would lay across release 1.4's block must be fewer, or must
go round the derivative. The figures and the centre of every reserved
track are listed below (generated, run r43).

.. include:: integration_tables_compact.rst
   :start-after: .. begin track_figures
   :end-before: .. end track_figures

.. include:: integration_tables_compact.rst
   :start-after: .. begin tracks
   :end-before: .. end tracks

The rule check finds no block shape on any of the 58 tracks (``make
check-rules``, run r30). On an earlier placement (run r29) four short
``VSS`` straps that the grid generator adds in the east row end reached
into the track at x 2933.42 um. The grid stage now moves such straps
0.92 um west, halfway between two reserved tracks, so every track that
the abstract opens is clear in the layout too.

16.4 Supply
-----------

The supply pins are the block's horizontal met5 straps, as in section 3,
and are given below (generated, run r43).

.. include:: integration_tables_compact.rst
   :start-after: .. begin supply
   :end-before: .. end supply

``VDD`` has 69 straps and ``VSS`` 68, each 1.6 um wide, with the two nets
alternating every 13.6 um. As in release 1.4, the straps end a few microns
inside the west and east edges, and the eight ``VDD`` and seven ``VSS``
straps in the keep-out's rows end at x 2742.86 um, beside it. One further
``VDD`` strap, at y 1657.50 um from x 2713.66 to 2936.06 um, lies between
the north-east macro and the keep-out, which is why the table gives the
``VDD`` pitch as 20.06, 27.20 and 7.14 um. It reaches neither edge and
takes its supply through the block's met4 straps. The SoC joins the other
straps on met5 from the west and east edges. The static IR drop is
0.056% of the supply (0.89 mV) at ss_100C_1v60 with each SRAM at 3.75 mW,
fed from all straps (``signoff`` ir, run r30), against release 1.4's
0.058%. It rests on the SRAMs' typical power view and is an estimate.

16.5 Clocks
-----------

The derivative's insertion delays and skews are given below for each edge.
They were measured by the project's clock check (``make check-clocks``) on
run r30's routed layout, with extracted parasitics and counted as in
section 5.2. The functional and scan shift modes give the same figures.
Every clock meets the specification's 3.5 ns and 0.6 ns at every corner,
and ``clk`` and ``cfg_clk`` meet the derivative's own 3.325 ns and 0.57 ns
at ss_100C_1v60 (Detection List Framer Specification, section 9.8).

===========  ============  ==========  =========  ==========  =========
Clock        Corner        Insertion,  Skew,      Insertion,  Skew,
                           rise (ns)   rise (ns)  fall (ns)   fall (ns)
===========  ============  ==========  =========  ==========  =========
``clk``      ss_100C_1v60  3.099       0.431      2.906       0.391
``clk``      tt_025C_1v80  1.720       0.237      1.641       0.224
``clk``      ff_n40C_1v95  1.154       0.155      1.113       0.149
``cfg_clk``  ss_100C_1v60  2.858       0.165      2.929       0.170
``cfg_clk``  tt_025C_1v80  1.542       0.105      1.583       0.095
``cfg_clk``  ff_n40C_1v95  1.023       0.074      1.050       0.064
``tb_clk``   ss_100C_1v60  1.114       0.008      1.081       0.006
``tb_clk``   tt_025C_1v80  0.639       0.006      0.620       0.004
``tb_clk``   ff_n40C_1v95  0.436       0.004      0.429       0.004
===========  ============  ==========  =========  ==========  =========

The mean arrival at the registers, from which the port budgets of section
8 count, is 2.755 ns for ``clk``, 2.611 ns for ``cfg_clk`` and 1.071 ns for
``tb_clk`` at ss_100C_1v60 (``signoff`` clocks, run r30).

The skew between ``cfg_clk`` and ``clk`` that the derivative tolerates at
its pins, beyond its clock uncertainty, was measured on its hand-off views
as in section 5.3. The bounds are given below with release 1.4's (run r27)
beside them.

=============  =========================  =========================  =======================
Corner         ``cfg_clk`` later by at    ``cfg_clk`` earlier by at  Release 1.4, later and
               most                       most                       earlier
=============  =========================  =========================  =======================
ss_100C_1v60   1.055 ns                   1.175 ns                   0.786 and 1.295 ns
tt_025C_1v80   0.544 ns                   0.553 ns                   0.550 and 0.558 ns
ff_n40C_1v95   0.338 ns                   0.312 ns                   0.342 and 0.282 ns
=============  =========================  =========================  =======================

The fast corner binds, so the SoC must deliver ``cfg_clk`` to the
derivative's pin no more than 0.33 ns after and 0.31 ns before the
matching ``clk`` edge, about release 1.4's bounds.

16.6 Hand-off views
-------------------

``make handoff`` writes the views below into build/compact/handoff from
the derivative's routed database. The file names carry the derivative's
name, but the cell inside keeps the module's name, ``dlf_top``, in the
abstract's macro, the GDS top cell, the netlist's module, the SPEF's
design and both timing views. The timing views' libraries are named after
the files. An SoC that reads these views instantiates ``dlf_top``.

==================================================  ==========================================================
File                                                Content
==================================================  ==========================================================
``dlf_top_compact.gds``                             layout with the cells' and macros' layouts merged, pins
                                                    labelled
``dlf_top_compact.lef``                             abstract: pins, supply straps and obstructions
``dlf_top_compact_ss_100C_1v60.lib``                timing view at the slow corner, functional mode
``dlf_top_compact_ff_n40C_1v95.lib``                timing view at the fast corner, functional mode
``dlf_top_compact.v``                               netlist, with fill and tap cells and no supply ports
``dlf_top_compact_max.spef``                        parasitics with the kit's maximum RC, for ss_100C_1v60
``dlf_top_compact_nom.spef``                        parasitics with the nominal RC, for tt_025C_1v80
``dlf_top_compact_min.spef``                        parasitics with the minimum RC, for ff_n40C_1v95
``dlf_top_compact_func.sdc``                        constraints of the functional mode
``dlf_top_compact_shift.sdc``                       constraints of the scan shift mode
``dlf_top_compact.def``, ``dlf_top_compact.odb``    routed database, as DEF and in the layout tool's format
``dlf_top_compact_rules.log``                       report of the manufacturability rule check
==================================================  ==========================================================

The views are written as in section 10. ``make handoff-check`` read every
view of run r30 back without a fault (HANDOFF CHECK PASS).
The layout tool's database was not read, since no open tool reads it, and
its DEF was read in its place. The rule report is read by people, and
it holds no violation. ``make
handoff-check-fault`` gave a copy of the derivative's abstract one pin
moved by 10 um and one met4 obstruction over a reserved track, and the
read-back failed on both. The read-back timed the netlist with each mode's
constraints and each corner's parasitics, with the slacks below.

=====  ============  ==========  =========
Mode   Corner        Setup (ns)  Hold (ns)
=====  ============  ==========  =========
func   ss_100C_1v60  +0.494      +0.596
func   tt_025C_1v80  +2.114      +0.266
func   ff_n40C_1v95  +2.568      +0.141
shift  ss_100C_1v60  +8.515      +0.596
shift  ff_n40C_1v95  +9.529      +0.141
=====  ============  ==========  =========

Compared as in section 10, the setup and hold values of the timing views
agree with the routed timing to within 0.102 ns at ss_100C_1v60 and
0.039 ns at ff_n40C_1v95. Their clock-to-output values lie up to 0.29 ns
inside the routed figures at ss_100C_1v60 and up to 0.11 ns at
ff_n40C_1v95.

16.7 Differences from release 1.4
---------------------------------

A floorplan, pin connection, supply connection and routes over the block
made for release 1.4 must be redone for the derivative. Software drivers
made for release 1.4 hold, and so do the port budgets of section 8. The
hand-off constraints, timing views, netlist and parasitics are the
derivative's own, and its scan patterns must come from its netlist, since
its chains are stitched on its own placement. The items that differ are
listed below, release 1.4 from run r27 and the derivative from run r30.

=========================================  ============================  ============================
Item                                       Release 1.4 (``dlf_top``)     Derivative
                                                                         (``dlf_top_compact``)
=========================================  ============================  ============================
Die                                        3140.26 x 2097.12 um          2950.00 x 1870.00 um
Keep-out, south-west corner                (2934.44, 1891.68) um         (2744.46, 1663.20) um
West pin centres                           y 508.98 to 1463.70 um        y 530.06 to 1207.34 um
East pin centres                           y 508.98 to 1463.70 um        y 555.90 to 1159.06 um
Pitch where the pins are densest           1.36 um                       2.04 um
Pin order within a group                   release 1.2's abstract        bit by bit
``clk`` and ``tb_clk`` pins                x 1569.98 and 3082.46 um      x 1477.98 and 2931.58 um
Reserved met4 tracks                       111                           58
met5 straps of ``VDD`` and ``VSS``         76 and 77                     69 and 68
Decap                                      9.97 nF in 270,766 cells      6.43 nF in 184,449 cells
Power on the workload, ss, clock network   148.11 mW, 27.07 mW           147.18 mW, 26.05 mW
Static IR drop                             0.058%                        0.056%
``clk`` insertion, rising edge, ss         3.243 ns                      3.099 ns
``clk`` skew, largest, ss                  0.485 ns                      0.431 ns
Mean ``clk`` arrival at the registers, ss  2.868 ns                      2.755 ns
``cfg_clk`` against ``clk``, ff            0.34 ns later, 0.28 ns        0.33 ns later, 0.31 ns
                                           earlier                       earlier
Setup at ss, hold at ff (``signoff``)      +0.582, +0.119 ns             +0.578, +0.138 ns
=========================================  ============================  ============================

The derivative's decap comes from its final layout stage and is 136% of
the 4.74 nF that the Detection List Framer Specification, section 9.7,
derives for it. Every check of the sign-off command passed for the
derivative in run r30 (SIGNOFF PASS), and the rule check, the hand-off,
its read-back and fault test and the clock check were run on that run's
routed block.

17 Release 1.6
==============

Release 1.6 mends five faults of the RTL, gates the merge nodes' clocks,
has the bank read ports grant by forecast, and lays both blocks out again
from the new netlist: ``dlf_top`` in
release 1.4's outline and pins, and ``dlf_top_compact`` in the second
SoC's slot with release 1.5's pins. The ports, pin places, keep-outs,
reserved tracks, clocks, port budgets, resets, register map and ``ID``
(0x444C4602) are unchanged, so sections 2 to 8 hold, and sections 16.1 to
16.4 for the derivative. What the SoC sees differently is listed below.

* A register write or read whose valid signals the master withdraws at
  its own reset, after the register file has seen them and before the
  handshake edge, no longer takes effect and gets no response. A master
  that keeps its valid signals until the handshake, as AXI4 requires
  outside reset, sees no change.
* The timestamp flag falls at the second ``clk`` edge after ``tb_rst_n``
  falls, through a two-flop synchronizer, where it fell at once. Packets
  opened in those two cycles still carry the count from before the reset,
  marked valid (Interface, section 7).
* Runs are numbered by the edge that accepted their first detection, so
  at the merge fan-in the run of the lane that began later is the one
  dropped, and lanes that wait for a free slot open slots in the order in
  which they began their tiles. A waiting lane applies the slot rules
  again whenever a slot opens: it joins one that opens with its tile, is
  marked absent from one with an older tile number, and discards its tile
  when one opens with any other tile number (Interface, sections 2.3 and
  2.4).
* A tile whose runs all come from one engine merges at one detection a
  cycle, also when its runs take blocks of consecutive detections, when
  they share range bins, and across the border to the engine's next
  tile. Each leaf holds six entries, each bank read port reads for the
  leaf whose last fetched detection has the lowest key {range bin,
  Doppler bin}, and a relay register forwards a lane's write to a waiting
  leaf while the lane's bank reads for others. The rate held on every
  tile measured, at ``FAN_IN`` 16 and 32, and is not proved for every
  split (Verification Plan, section 4.4).
* Each merge node clocks its entries through a clock gate. The nodes'
  gate enables are redundant with the entries' own hold condition, so a
  stuck-at-1 fault on a node's enable or on a gate copy's ``GATE`` pin
  changes only the power and escapes scan tests (Design Review, N1). The
  pattern generator must count them as untestable.

The SoC's power budget takes the figures below, on the workload at
ss_100C_1v60 with the SRAMs at their Liberty figures plus 3.75 mW each. The
figures of release 1.6 are those of run r43's layouts, both signed off.

=================================  ===============  ===============  ===============  ===============
Figure, run r43 against r30        ``dlf_top`` 1.5  ``dlf_top`` 1.6  Derivative 1.5   Derivative 1.6
=================================  ===============  ===============  ===============  ===============
Power on the workload, ss          148.11 mW        142.78 mW        147.18 mW        140.31 mW
Clock network                      27.07 mW         27.13 mW         26.05 mW         24.64 mW
``clk`` insertion, rising edge,    3.243 ns         3.317 ns         3.099 ns         3.149 ns
ss
``cfg_clk`` insertion, ss, later   3.029 ns         3.218 ns         2.929 ns         3.084 ns
edge
Mean ``clk`` arrival at the        2.868 ns         3.005 ns         2.755 ns         2.864 ns
registers, ss
Setup at ss, hold at ff            +0.582,          +0.623,          +0.578,          +0.348,
(``signoff``)                      +0.119 ns        +0.126 ns        +0.138 ns        +0.085 ns
Decap                              9.97 nF          9.24 nF          6.43 nF          5.75 nF
Static IR drop                     0.058%           0.058%           0.056%           0.056%
Scan chain length, ``clk``         1,010 or 1,011   1,211 or 1,212   1,010 or 1,011   1,211 or 1,212
=================================  ===============  ===============  ===============  ===============

Both blocks' hand-off views were built from the release's layout and read
back (``make handoff`` and ``handoff-check``, with the fault run on a
damaged abstract failing as it should). They were not compared with
release 1.5's views, which were not rebuilt for this release. The pins,
outline, keep-out, reserved tracks and supply straps come from the same
tables and settings, and the generated tables of sections 1 to 4 and 16.1
to 16.3 are release 1.6's. The scan patterns must be generated again from
release 1.6's netlists, since the chains hold more flops.
