r09: the stack at the die goal
==============================

The first layout (r07) started at 23.1% on a 3.77 mm2 die. The locked
limits now bound the die at 2,830,000 um2, so the floorplan was rebuilt
from the netlist frozen at 38b5103 with channels sized by the nets that
run along them (Thulite-CFEB specification, Floorplan). Every attempt kept
the three-row stack and was judged at the global route of the routing
stage, after the tree and repair, before any detailed route. Overflow is
the total of the router's final congestion table over the adjusted
capacity.

Attempts
--------

All at the die goal, 1990 to 1969 um wide.

==== ============================================= ========= ===========================================
Try  Change                                        Overflow  Where
==== ============================================= ========= ===========================================
1    channels of keep-out, cell rows and routing    1,491     gaps between macros: met2 131 to 156%,
     strip, 40 um gaps with rows, 1.4:1                      met4 120 to 152%, up to 310 gcells a gap
2    gaps without rows, 24 um                      894       read channel 383 gcells (met3 109%),
                                                             north band met3 105%
3    cell strips' own wiring budgeted, 1.37:1      28        gap between the event buffers (met4 128%),
                                                             read channel mouth
4    event buffer gap doubled, a strip row moved   171       logic column, met2 at y 400 to 430 along
     from the south band to the read channel                 the stack's east edge
5    as 4 at 1.4:1, a second row moved to          17 to 28  logic column beside the stack's east edge
     channel 2-3                                             (13 to 25 gcells)
6    east column's east keep-out a 10 um vertical  12        channel 2-3 under the event buffers' write
     strip                                                   pins, row 1 gap 1, logic column edge
7    routing stage cuts 0.15 on met1 and 0.05 on   2 to 9    every such edge with free tracks (GRT-9010)
     met2 (from 0.2 and 0.1)
==== ============================================= ========= ===========================================

In try 1 the placer filled the 40 um gaps with slice logic and repair
buffers, so the gaps lost the vertical tracks that join the channels.
Try 2 showed that the read channel, with its twelve rows of slices, needed
more than its nets alone: the cells' own wiring took the met3 that the
window bus was budgeted on. Tries 3 to 6 moved single rows between
channels by the usage that the router reported, and each placement moved
the few overflowing edges somewhere else. With the routing stage's cuts
reduced, the router found every remaining edge with free tracks, and a
detailed route from try 6's overflowing global route ended with no
violations. The global route stage now accepts such edges and fails on
any other overflow.

Two other arrangements were worked out on paper and not built. With the
event buffers turned R90 into a column beside two history rows, or with
the history rows beside the event buffers, the macros alone are 1,976 um
and 2,267 um wide against a core of about 1,970 um at the goal, so no
logic column is left.

Final global route
------------------

Layout of this commit's parent series (floorplan 5910262 with the tree and
repair of ce9d9c6 and a30597b), ``make gds`` at four threads: 2 gcell
edges over the adjusted capacity, all with free tracks, and 0 violations
after detailed routing.

================ ======== ======= ===================================
Region           Width    Height  Usage of met1, met2, met3, met4 (%)
================ ======== ======= ===================================
south band       1488.1   27.5    80.2, 55.8, 76.8, 10.1
row 1 gap 1      24.4     397.5   7.2, 88.3, 13.3, 74.2
row 1 gap 2      24.4     397.5   3.8, 50.1, 5.7, 22.4
channel 1-2      1488.1   71.7    86.5, 84.6, 81.6, 11.5
row 2 gap 1      24.4     397.5   4.5, 64.1, 6.2, 36.6
row 2 gap 2      24.4     397.5   4.2, 46.5, 7.2, 32.4
channel 2-3      1488.1   59.6    75.6, 54.9, 66.3, 7.5
row 3 gap 1      48.8     416.5   4.4, 15.8, 4.6, 9.6
north band       1488.1   27.8    98.5, 70.3, 90.7, 9.6
west corridor    25.3     1398.1  5.3, 46.1, 6.3, 27.2
logic column     457.2    1398.1  72.9, 138.4, 72.7, 49.8
================ ======== ======= ===================================

Usage is the guides' wire over the region's tracks, and guides overlap,
so met2 in the logic column reads over 100% without overflow. The router
named (1807.8, 565.8) to (1835.4, 593.4) um in the logic column as its
tightest area, 116% of what detailed routing can fill.

Outline and utilization
-----------------------

================================ ====================================
Figure                           Value
================================ ====================================
die                              1990.88 x 1419.84 um, 2,826,731 um2
core                             1970.64 x 1398.08 um
outline that 46% would need      2.93 mm2
start utilization                50.1%
keep-outs, gaps, corridor, strips 267,444 um2
================================ ====================================

The floorplan check fails on the start utilization, which is outside 46%
by more than two points. The channels that route need 267,444 um2 of
keep-outs and routing strips, against the plan's 231,326 um2, so the die
goal and 46% cannot both hold with this stack. The die goal is kept, and
the miss stands in ``signoff/pending``.

Clock tree
----------

The tree builder's latency at ss moved between 3.12 and 3.86 ns for the
same settings over the placements of these tries, and from 3.27 to 4.7 ns
over its leaf settings on one placement. Its own figure came out 0.15 to
0.28 ns under the routed one. These were tried on the way:

============================================= ================ ================
Tree                                          Builder, ss (ns) Routed, ss (ns)
============================================= ================ ================
leaf slew 0.25 ns, root-only wide rule        3.431            3.668
half the levels on the wide rule              3.431            3.579
small gates as leaves at sdlclkp_4            3.262            3.408
best of nine trials, by the builder's figure  3.267            3.544
============================================= ================ ================

With gates as leaves, the first whole sign-off run on that layout failed
its clock check: 600 register clock pins over 150 ps at tt (340.6 ps at
the worst), the registers of a gate lying up to 420 um apart. A buffer
behind the widest groups, moving the gates to their registers, or copies
of the gates each made the tree later or the slew worse, so gates went
back to having trees of their own.

The trials are now judged on a global route of the whole design, whose
latency was within 0.02 ns of the routed one (3.555 against 3.544 ns). On
the placement of the reserve change every one of 30 trials came out at
3.58 ns or later. With the clock pin moved from the middle of the north
edge to the strip at the stack's east edge, the trials of the same
placement ranged from 3.37 ns up, and the kept tree (32 sinks, 160 um,
0.23 ns) routed to 3.318 ns at ss and 1.204 ns at ff, with register clock
pins at most 0.127 ns at tt and no pin of the tree over 0.409 ns at ss.
The pin was also tried over the gap between the event buffers (3.48 ns),
and 1,650 and 1,760 um from the west edge (3.34 and 3.69 ns).

Putting the 0.50 ns clock path limit in the tree builder's view made its
trees 0.3 to 0.7 ns later, so it applies once the tree stands.

Not checked here
----------------

The sign-off command was not run on these tries. The ECO revision was
not rebuilt on them.
