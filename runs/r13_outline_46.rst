r13: the 46% outline and its global route
=========================================

The locked die goal went from 2,830,000 to 2,940,000 um2, which holds the
outline that the floorplan solves at 46%. The floorplan stage had not
listed the limits file among its inputs, so the first build kept the old
outline; it does now. Every attempt below was judged at the global route
of the routing stage, after the tree and repair and before any detailed
route, with the netlist frozen at 38b5103. Edges over are gcell edges over
the adjusted capacity; every one of them had free tracks (GRT-9010).

Attempts
--------

==== ================================================ ======= ============ ===========================================
Try  Floorplan                                        Start   Edges over   Where
==== ================================================ ======= ============ ===========================================
1    solve at 46%, east strip 10 um                   46.9%   6            read channel mouth 2, north band's east
                                                                           end 1, logic column beside the strip 3;
                                                                           tightest area
                                                                           (1504, 718) to (1532, 745) um, 115%, over
                                                                           the strip
2    east strip 20 um, soft blockage at the north     47.0%   4            north band's east end 3, logic column
     band's mouth                                                          1 at (1801, 566) um
3    as 2, two rows of strip moved from channel 2-3   47.0%   13           read channel mouth 12, logic column 1
     to the north band, no north mouth blockage
4    as 3 with the north mouth blockage               47.0%   4            read channel mouth 2, logic column 1, a
                                                                           history macro's north edge 1
5    east strip 20 um alone                           47.0%   2            north band's east end 2
==== ================================================ ======= ============ ===========================================

The wider strip took the tightest area and every edge off the stack's east
edge. Moving strip rows from channel 2-3 (49% of its met1) to the north band
(103%) brought the north band down to 75% in tries 3 and 4, but each
placement moved the few edges somewhere else, mostly to the read channel's
mouth in the logic column. No try reached zero. The placement of try 2 was
kept, because its tree came out earliest (3.301 ns at ss on global routes,
r14) and its edges are as few as any but try 5, whose tree came out at
3.355 ns. Detailed routing of try 2 ended with no violations.

Usage by region
---------------

Layout of commit a878103 (try 2), routing stage cuts, ``make gds`` at four
threads. Usage is the guides' wire over the region's tracks; guides
overlap, so met2 in the logic column reads over 100% without overflow.

================ ======== ======== =============================== ========== ===========
Region           Width    Height   met1, met2, met3, met4 (%)      Edges      r09 (%)
================ ======== ======== =============================== ========== ===========
south band       1488.1   27.5     63.8, 31.4, 64.3, 7.4           0          80, 56, 77, 10
row 1 gaps       24.4     397.5    2.9, 32.0, 4.7, 21.6 (widest)   0
channel 1-2      1488.1   78.6     76.1, 78.1, 72.1, 10.3          0          87, 85, 82, 12
row 2 gaps       24.4     397.5    4.0, 59.8, 8.0, 44.2 (widest)   0
channel 2-3      1488.1   66.5     49.0, 25.5, 45.7, 5.6           0          76, 55, 66, 8
row 3 gap        48.8     416.5    5.2, 55.1, 7.3, 33.3            0
row 3 east       73.1     416.5    48.2, 98.0, 49.1, 24.4          0
north band       1488.1   41.2     102.6, 94.3, 96.4, 15.8         2          99, 70, 91, 10
west corridor    25.3     1425.3   5.2, 44.0, 6.5, 23.3            0          5, 46, 6, 27
logic column     495.4    1425.3   69.8, 130.9, 69.3, 46.0         1          73, 138, 73, 50
================ ======== ======== =============================== ========== ===========

The fourth edge lies at the north edge of the high event buffer, at
(1442, 1394) um, over no region of the table.

Layer cuts
----------

The routing stage cuts 0.15, 0.05, 0.05 and 0 on met1 to met4, where the
platform's value is 0.2 on every layer. With the wider column the cuts
were taken back toward it on the same tree and placement (try 2):

=========================== ============ ============= ============= =============
Cuts on met1 to met4        Edges over   north band    logic column  channel 1-2
=========================== ============ ============= ============= =============
0.15, 0.05, 0.05, 0         4            2             1             0
0.2, 0.1, 0.1, 0.05         20           9             8             0
0.2, 0.2, 0.2, 0.2          241          100           94            1
=========================== ============ ============= ============= =============

The edges stay in the north band and the logic column, and their count
grows fivefold at the halfway cuts, so the routing stage keeps its cuts.
Region usage moved by at most two points between the settings.

Not checked here
----------------

Detailed routing was run only on tries 1 and 2. The sign-off command was
run on try 2 only (r15).
