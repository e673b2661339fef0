======
Runs
======

The table lists every run that decided something, with the stage that it
reached. Slacks are the worst at the slow corner for setup and at the
fast corner for hold, in ns. Overflow is the global router's count after
repair, and DRC the router's markers of the final layout. Area is the
standard-cell area in um2. A record of each run stands beside this file.

====  =====================  =========  =====  ======  ========  ===  =======  ==========================
Run   Stage reached          WNS        TNS    Hold    Overflow  DRC  Area     Verdict
====  =====================  =========  =====  ======  ========  ===  =======  ==========================
r01   placement              +0.937     0      n/a     38        n/a  723,423  setup met, ideal clocks
r02   whole sign-off         +2.478     0      +0.117  327       12   866,741  FAIL, eight groups
r03   whole sign-off         +1.949     0      +0.118  n/a       0    853,422  FAIL, ir and record
r04   whole sign-off         +1.213     0      +0.122  133       0    855,483  FAIL, record
r05   whole sign-off         +1.793     0      +0.086  1064      0    855,902  FAIL, antenna, electrical
r06   trials, sign-off       +1.783     0      +0.115  0         0    879,416  FAIL, electrical; stopped
      stopped in drc                                                           before drc
r07   whole sign-off,        +1.906     0      +0.104  0         0    878,105  PASS; clock insertion
      release                                                                  open
r08   whole sign-off,        +0.823     0      +0.119  0         0    885,627  PASS; all project checks
      release 1.0                                                              pass
r09   trials, routed         +1.289     0      +0.111  0         0    n/a      clock structure, spares,
                                                                               decap chosen
r10   routed builds, 3       +0.910 to  0      +0.086  0 or 1    0    n/a      clock limits met on
      threads, 4 seeds       +1.733                                            three seeds of four
r11   whole sign-off,        +1.944     0      +0.129  0         0    886,717  FAIL, clocks (tt slew);
      release 1.1 candidate                                                    all project checks pass
r12   trials, two routed,    +1.617     0      +0.129  0         0    n/a      clock-pin slew closed on
      partial sign-off       +1.624            +0.132                          trial 7
r13   whole sign-off,        +1.617     0      +0.132  0         0    883,037  PASS; all project checks
      release 1.1                                                              pass
r14   routed builds, 3       +0.751 to  0      +0.093  0         0    n/a      clock limits met on all
      threads, 4 seeds       +2.014                                            four seeds
r15   whole sign-off,        +1.617     0      +0.132  0         0    883,037  PASS; all project checks
      release 1.1 rerun                                                        pass; mutant 108 caught
r16   trials, metal patch,   +1.617     0      +0.132  0         0    883,037  patch search, layers and
      partial sign-off                                                         mask rule chosen
r17   whole sign-off,        +1.617     0      +0.132  0         0    883,037  PASS; all project checks
      release 1.2                                                              pass; frozen passes
r18   partial sign-off,      n/a        n/a    n/a     n/a       n/a  883,037  clock power 27.874 mW
      power, release 1.2                                                       broken down by part
r19   trials, tree stage     n/a        n/a    n/a     0         n/a  n/a      gated leaves, weighted
                                                                               trunk cuts chosen
r20   routed builds, 4       +1.736 to  0      +0.104  0         0    n/a      clock targets met on
      seeds, 3 threads       +2.862                                            3 of 4 (round 3), 4 of 4
                                                                               with release pins
r21   whole sign-off,        +2.029     0      +0.107  0         0    884,018  PASS; pins moved by the
      release 1.3 candidate                                                    IO placer, not released
r22   whole sign-off,        +2.476     0      +0.132  0         0    891,869  PASS; rule and scan checks
      first build of 1.3                                                       failed in the run, passed
                                                                               after (check fault, clash)
r23   whole sign-off,        +2.476     0      +0.132  0         0    891,869  PASS; all project checks
      release 1.3                                                              pass; r22's routed DEF
r24   partial sign-off,      -0.024     -0.05  +0.132  n/a       n/a  891,869  release 1.3 at 10 ns: 2
      slack and sdc at 100                                                     SRAM inputs short
      MHz, release 1.3
r25   partial sign-off,      +0.743     0      +0.125  0         0    897,152  100 MHz met; clock targets
      first build at 100                                                       and power goals met
      MHz
r26   routed builds, 4       +0.407 to  0      +0.111  0         0    n/a      round 1: slew fail, leaves
      seeds, 4 threads,      +0.805                                            across the rows' edges;
      tree trials                                                              round 2: all met
r27   whole sign-off,        +0.582     0      +0.119  0         0    889,319  PASS; all project checks
      release 1.4                                                              pass
r28   trials, derivative,    +0.488,    0      +0.144  0 to 42   0    n/a      channels, street-only
      16 floorplans and      +0.578                                            placement and split levels
      trees                                                                    chosen
r29   routed builds,         +0.239 to  0      +0.074  0         0    n/a      round 1: seed 2 stopped in
      derivative, 4 seeds,   +0.617                                            routing; round 2: rule
      3 threads, three                                                         check failed; round 3: all
      rounds                                                                   met
r30   whole sign-off of      +0.582     0      +0.119  0         0    889,319  PASS both; all project
      both blocks, release   +0.578            +0.138                 907,802  checks pass; dlf_top's DEF
      1.5                                                                      is run r27's
r31   trials, both blocks,   -0.036 to  0      +0.090  0 to 571  0    n/a      six-entry leaves and the
      five builds, power     +0.641                                            neediest grant chosen;
      and clock checks                                                         power goals missed
r32   whole sign-off of      +0.378     0      +0.107  0         0    1034717  OPEN both, the power
      both blocks, release   +0.526            +0.112                 1033302  goals; all project checks
      1.6                                                                      pass
r33   trials, both blocks,   -0.023 to  0      +0.075  0 to 70   0    n/a      a clock gate a merge node
      clock gates on the     +0.699                                            chosen; power goals met on
      merge nodes                                                              p5
r34   whole sign-off of      +0.503     0      +0.107  0         0    1006391  PASS both; all project
      both blocks, release   +0.481            +0.094                 1033178  checks pass
      1.6, nodes gated
r35   trials, forecasting    +0.438 to  0      +0.088  0 to 26   0    n/a      forecast ranking chosen;
      ports, rate sweeps,    +0.511            +0.141                          clock targets missed on
      seed placements                                                          four seeds of six
r36   whole sign-off of      +0.385     0      +0.103  0         0    1044055  FAIL dlf_top, DRC time-out;
      both blocks, release   +0.846            +0.094                 1022842  PASS derivative; all
      1.6, forecasting                                                         project checks pass
      ports
r37   DRC of r36's           n/a        n/a    n/a     n/a       n/a  n/a      not ended when the release
      ``dlf_top`` again                                                        landed
r38   whole sign-off of      +0.385     0      +0.103  0         0    1044055  PASS both; all project
      both blocks, release   +0.846            +0.094                 1022842  checks pass; DEFs are
      1.6, patience 5                                                          r36's
r39   trials, seed           +0.194 to  0      +0.088  0 to 9    0    n/a      gap cut and second global
      placements, attempts   +0.617                                            routing chosen; clock
      2 and 3                                                                  targets missed on four
                                                                               seeds of six
r40   whole sign-off of      +0.385     0      +0.103  0         0    1044055  PASS both; all project
      both blocks, release   +0.846            +0.094                 1022842  checks pass; DEFs are
      1.6, seed fallbacks                                                      r36's
r41   global routing of the  -0.081 to  -0.5   +0.007  0 to 63   n/a  n/a      stopped in global routing
      final netlist, trials  +0.377     to 0   to                              on both blocks; register
      x1 to x5 and g1                          +0.090                          places and no met2 share
                                                                               in the fallback chosen
r42   whole sign-off of      +0.705     0      +0.126  0         0    1085765  FAIL dlf_top, electrical
      both blocks, release   +0.431            +0.085                 1068875  (12 scan-enable pins over
      1.6, final netlist                                                       slew); PASS derivative;
                                                                               all project checks pass
r43   whole sign-off of      +0.623     0      +0.126  0         0    1085900  PASS both; all project
      both blocks, release   +0.348            +0.085                 1068878  checks pass; ECO repair
      1.6, ECO repair on                                                       with both test pins free
      both modes
====  =====================  =========  =====  ======  ========  ===  =======  ==========================

Run r01 placed with ideal clocks and probed global routing. The slack of
r01 is from placement, the others from the sign-off's extracted timing.
The overflow of r05 counts tracks over the router's adjusted capacity,
with free tracks left on every edge, and detailed routing finished with no
marker. From r06 on it counts congested gcell edges, and the routing
stage stops on any. The slacks of r06 are the flow's own, on its
extraction at the slow and fast corners, for the last of its main builds,
whose whole sign-off was stopped in ``drc`` once ``electrical`` had failed
on four clock gate pins. Run r03 has no overflow figure because its logs were overwritten
by the next build. From run r28 the rows of the compact derivative,
``dlf_top_compact``, are named so. The slacks of r28 are the flow's own at
maximum RC on its two routed trials, and its overflow the counts left
after the relief rounds, 0 once placement was kept in the street. Run r30
gives ``dlf_top``'s figures on its first line and ``dlf_top_compact``'s
on its second.

The slacks of r16 are ``signoff``'s from trial 4, the last of its
trials whose slack check ran; its router counts are those of trial 7. The
area of r16 and r17 is release 1.1's cell area, since the patch adds no
cell.

The slacks of r09, r10 and r14 are the flow's own, on its extraction at
the kit's maximum RC, for the last build of r09 and the four seeds of r10
and r14. The slacks of r12 are ``signoff``'s, from its slack check alone
on the two routed trials.

Two seeds of r10 started detailed routing with one congested gcell edge
each, by a trial setting, to give their clock figures.

The slacks of r24 to r27 are ``signoff``'s at 100 MHz; r24's TNS is the
sign-off's 0.0469 ns over two endpoints. The range of r26 spans both of
its rounds.

The slacks of r20 are ``signoff``'s, from its slack check alone on seeds
2 to 4 of its last two rounds (seed 1 is run r21 in the third and run
r22 in the fourth). Runs r18 and r19 ran no
slack check: r18 the power check alone, r19 the tree stage.

The slacks of r33 are the flow's own, on its extraction at maximum RC,
over its routed builds of both blocks, and its overflow of 70 edges is
trial s5's derivative, which stopped in routing.

The slacks of r31 are the flow's own, on its extraction at maximum RC,
over the five builds of both blocks, and its overflow of 571 edges is
trial t1's derivative, which stopped in routing. The areas of r32 and
r34 are ``dlf_top``'s and the derivative's.

The slacks of r35 are ``signoff``'s on the seed placements that routed
(the derivative's seeds 2 and 4), and its overflow of 26 edges is
``dlf_top``'s seed 2, which stopped in global routing. The areas of r36
are ``dlf_top``'s and the derivative's.

The slacks and areas of r42 and r43 are ``dlf_top``'s and the derivative's.

The slacks of r41 are the flow's own on global routes at maximum RC,
after repair, over the builds that reached that point (trials x2 and
x4 on both blocks, x3's ``dlf_top``, g1's derivative); the failed
build's derivative and x3's stopped before repair with -1.788 and
-0.759 ns. Its overflow of 63 edges is the failed build's ``dlf_top``.

The slacks of r39 are ``signoff``'s on the seed placements that routed
with attempt 3 (``dlf_top``'s seeds 3 and 4, the derivative's 2 and 4),
and its overflow of 9 edges is ``dlf_top``'s seed 2 after the second
global routing, which stopped there.
