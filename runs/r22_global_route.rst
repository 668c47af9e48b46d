r22: global route edges over the adjusted capacity
==================================================

The base of release 1.2 closed its final global route with 12 gcell edges
one track over the adjusted capacity, all with free tracks (r16). Detailed
routing cleared them, but the aim is none, with the clock's wide wires in.
The global route stage was run again alone on release 1.2's tree database
(the same DEF as the release) and its congestion report read edge by edge,
with the nets that it names and the route guides on each layer:

::

    region              width   height  usage of met1 met2 met3 met4 (%), edges over the adjusted capacity
    channel 2-3        1488.1     66.5   48.8  25.4  45.9   5.4  0
    north band         1488.1     41.2  102.7  94.9  98.0  16.4  8
    logic column        495.4   1425.3   70.3 131.4  70.0  46.5  1

Causes on release 1.2
---------------------

- North band (11 edges, three of them in the die margin just above it).
  The formatter's read queue (four 64-bit entries loaded from the event
  buffers' read data) is placed along the band from x 1000 to 1700 um, and
  144 nets cross the band at x 1400 um, where the floorplan had sized the
  band for the 68 nets of the buffers' north pins. Channel 2-3 below the
  buffers used under half of its met1 and met3.
- Logic column (1 edge on met2). The column's south half carries about
  1,000 vertical nets across any cut. A met4 strap with its via stacks stood
  every 13.57 um, so about 63% of the gcell columns held part of one, and
  every column edge seen over the adjusted capacity lay under one.

Attempts
--------

1. Three rows of routing strip moved from channel 2-3 to the north band
   (the event buffers go down one 6.9 um step): the north band's edges went
   to none in every placement tried.
2. Core met4 straps every 54.28 um instead of every 27.14 um for each net:
   the router's met2 resource rose by 8%, met3 by 8% and met4 by 11%, and the
   column's edge went. Both together left no edge on three placements with a
   stand-in for the new tree's wide wires.
3. The banks' outputs held to met3 and met4 at global route was tried and
   dropped: the router filled met2 again with other nets, and the column kept
   1 or 2 edges in three of four placements.

With the designed tree (r20, r21) the final global route gave:

======================= ====== ============================================
Placement               Edges  Where
======================= ====== ============================================
release 1.2             12     north band (11), logic column (1)
base of release 1.3     3      channel 2-3, x 1442 um, y 917 to 952 um
spare grid 4 x 12       0
density 0.60            8
======================= ====== ============================================

The base's three edges are horizontal, one track over each (17/18, 24/25
and 26/27), at the east end of channel 2-3 below the pocket, where the
copy engine's write nets to the high event buffer leave the column and the
pocket's own logic joins them; the pocket's met2 is at 103.7% of its
tracks. That channel gave three rows of strip to the north band in attempt
1. Detailed routing of the base ended without violations, and sign-off's
routing check passed (r23). The edges stay open, with this as their cause.

Not checked here: moving one row back from the north band to channel 2-3,
which needs the macro rows to move by less than the 6.9 um step.
