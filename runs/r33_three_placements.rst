r33: three placements of the gated design through routing and the trim
=======================================================================

The tree and trim scripts of the released base (``21deee9``, unchanged
since for the base) were run on three placements of the gated RTL
(``0bf887c``): the base, another spare grid (``SPARE_GRID="columns 4 rows
12 flop_every 3 stagger 1 pocket 1"``) and another placement density
(``PLACE_DENSITY=0.60``). Unlike r21, each is a whole build from synthesis
through routing and the leaf trim at four threads, in a build folder of its
own, judged by ``make clock-check`` where the build reached the final
database.

======================= ======= ======= ====== ========= ============= ========
Placement               Latest  Latest  Skew   Tree pin  Port window   Global
                        ss      ff      ss     ss        ss            route
======================= ======= ======= ====== ========= ============= ========
base                    3.224   1.163   0.345  0.474     -0.063/+0.040 0 edges
spare grid 4 x 12       -       -       -      -         -             0 edges
density 0.60            3.148   1.138   0.301  0.460     -0.067/+0.051 0 edges
======================= ======= ======= ====== ========= ============= ========

Times in ns, from ``make clock-check``. The global route column counts
gcell edges over the adjusted capacity at the final global route.

- The spare grid's build stopped in the trim: after three rounds one leaf
  of port registers (``clock_strip_3_ports_0``) read 0.145 ns at tt after
  routing, over the trim's bound, and 12 port registers were still outside
  its later bounds. Before the trim its registers spanned 2.833 to 3.225
  ns at ss (skew 0.392 ns). The wider search for a gap of r31 lets a port
  leaf's cell sit eight rows from its registers, and the longer wire can
  take the routed slew over the estimate's.
- The denser placement ran through: its latest sink lies 0.076 ns from
  the base's and its worst tree pin is 0.460 ns. It misses our skew
  target by 0.001 ns and the port window at ss, like the base.

On the two placements that ran through, the latest sinks lie within
0.076 ns and every tree pin under 0.50 ns; the spare grid's did not reach
the final database, so the aim is not shown on all three. An earlier set of the three on the flow of
``b21e76f`` (a smaller outline that the locked supply list rejects, r31
run 9) ran through on all three: latest sinks 3.140, 3.167 and 3.227 ns at
ss (0.087 ns apart), worst tree pins 0.449, 0.459 and 0.487 ns, global
route 1, 1 and 0 edges.
