==============================================
Run r16: Trials of the release 1.2 patch
==============================================

Trials of the metal patch of release 1.2 on release 1.1's routed
database, rebuilt from commit 5d6b0a0's sources, 26 December, 13:50 to
15:05, in a working build. Each trial ran the logic difference, the patch
stage and ``signoff run --only`` on some of equiv, frozen, timing and
electrical. None of them is a release. They decided the search of
eco/logic_diff.py, the routing layers and the mask change rule that run
r17 then used.

1 Trials
========

The table lists each trial in order. Slew is ``signoff``'s electrical
item at ss_100C_1v60, where it ran.

=====  ==============================================  ======  ==================================  ==============================
Trial  Patch                                           Layers  Router and antennas                 ``signoff``
=====  ==============================================  ======  ==================================  ==============================
1      at each register's D pin, taps by wire to the   met1-2  1 met1 short at spare and2_3,       not run
       register                                                1 met1 antenna (569 against 400)
2      as trial 1                                      met1-3  1 short at and2_3, 1 antenna        not run
3      as trial 1, and2_3 passed over, antennas        met1-2  clean                               equiv, frozen pass;
       bridged                                                                                     electrical fails, 15 pins
4      nets of the cone, taps by the whole net's wire  met1-2  clean                               equiv, frozen, slack pass;
                                                                                                   electrical fails, 5 pins
5      as trial 4, nets routed within met1-2 only      met1-2  no patch of s_axil_rdata[1]         not run
6      as trial 4, drivers screened at 0.15 fF/um      met1-3  clean                               electrical fails, 5 pins
7      pins of the cone, drivers screened by their     met1-3  clean                               equiv, frozen, electrical
       transition at 0.3 fF/um                                                                     pass
=====  ==============================================  ======  ==================================  ==============================

Trial 1 took the D pin of each changed register and brought the
register's old D net to the cluster. The read data registers stand 235 um
from it, and their D nets are driven by o21ai_0 and a32o_1 cells. Trial
3 routed clean but failed the slew limit there:

::

   fail slew/func/ss_100C_1v60: 15 pins over; worst spare_regs_or2_1/A 2.983 ns (at most 0.75),
        _079864_/Y 2.983 ns (at most 0.75)
   fail capacitance/func/ss_100C_1v60: 2 pins over; worst _079864_/Y 55.55 fF (at most 26.56)

The cone of each read data register shows that its read multiplexer value
is formed beside the cluster (x 2846 to 2852 um) and sent across to the
register by a buffer. Trial 4 therefore searched every net of the cone
for one to replace, and found the read multiplexer's nets there, but a
tapped nor3_1 net and an o21ai_0 net of ``pkt_timeout[10]`` still failed:

::

   _057158_/Y                              0.750000    0.913004   -0.163004 (VIOLATED)
   _072746_/Y                              0.750000    0.808213   -0.058213 (VIOLATED)

2 Decisions
===========

Trial 5 held every net that the patch routes again to met1 and met2, so
that the patch would change four masks. The search then found no patch
of ``s_axil_rdata[1]``, because the address decode and the reset nets run
on met3, so the patch is routed on met1 to met3 and changes six masks.

Trial 6 screened each driver by the Liberty transition at 0.15 fF of wire
per um of half perimeter and still left an o21ai_0 at 0.881 ns and the
nor3_1 at 0.794 ns. Trial 7 takes any input pin of the cone, so that a
net keeps its other loads and strong nets such as buffer outputs can be
used, and screens at 0.3 fF/um with an input transition of 0.3 ns and a
target of 0.7 ns. It passed:

::

   PASS  equiv        6 of 6 items passed, 98 s
   PASS  frozen       5 of 5 items passed, 193 s
         cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 21
   PASS  electrical   19 of 19 items passed, 284 s

The first mask change list of trial 3 marked li1 changed with 0.000 um2
of XOR, because via cells of the new wires count as instances on every
layer that they hold. Their li1 pads lie inside the cells' pins, so the
li1 mask is unchanged. The script now marks a layer changed where a
library cell differs or the flattened layer differs by area.

3 Not run
=========

No trial ran ``drc``, ``lvs``, ``gatesim`` or the bench, which run r17
ran. Trial 7's layout is the one that run r17 rebuilt from committed
files.
