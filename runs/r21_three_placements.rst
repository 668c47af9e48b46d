r21: the same tree scripts on three placements
==============================================

A tree whose latency moves with the placement has to be checked again after
every change, so the kept tree stage (``7e0b523``) was run unchanged on
three placements: the base, another spare grid (``SPARE_GRID="columns 4
rows 12 flop_every 3 stagger 1 pocket 1"``, 74 groups) and another
placement density (``PLACE_DENSITY=0.60`` against the base's 0.52). Each is
a whole build from the floorplan to GDS at four threads, judged by ``make
clock-check``. The route offsets of the tree stage were measured on the
base only (r20).

======================= ======== ======== ======== ========= ============= =========== ========
Placement               Latest   Latest   Skew     Tree pin  Port window   Hold        Global
                        ss       ff       ss       ss        ss            buffers     route
======================= ======== ======== ======== ========= ============= =========== ========
base                    3.205    1.162    0.357    0.476     -0.088/+0.083 24 + 2      3 edges
spare grid 4 x 12       3.222    1.165    0.385    0.506     -0.103/+0.077 1 + 29      0 edges
density 0.60            3.245    1.172    0.380    0.463     -0.085/+0.070 39 + 1 + 6  8 edges
======================= ======== ======== ======== ========= ============= =========== ========

Times in ns. Hold buffers are those of the tree stage and the global route
stage. The global route column counts gcell edges over the adjusted
capacity at the final global route, all with free tracks.

The latest sinks at ss lie within 0.040 ns of each other, inside the 0.10 ns
that the plan asks, where the builder's trials had moved by 0.25 to 1.46 ns
between and within placements (r14, r16). Skew and the port window stay
over our targets on all three.

On the spare grid's placement one pin of the tree, the input of the north
band's first section driver, came to 0.506 ns at ss, over the 0.50 ns limit.
Its feed is at full size already, so the tree stage can only let it stand;
the base is 0.024 ns inside the limit at the same net. A placement that is
to be released must therefore still pass ``make clock-check``.

Not checked here: sign-off of the two other placements, which were built
only to compare the tree.
