r14: a designed trunk against the builder's trials
==================================================

At the 46% outline the tree stage as it stood (30 trials of the builder,
buffers only, the first within 3.35 ns kept) came out at 3.67 ns at ss on
global routes at best, and all 30 trials were over the 3.5 ns limit. The
latest sinks were the copy engine's write data registers: the placer had
left their clock gate, an ``sdlclkp_1``, in the north band 440 um from
them, and the path ran down from the pin to row 2, west, up to the gate
and back down:

::

    clkbuf_0_clk           (1533.6, 1428.0)  0.498
    clkbuf_1_1_0_clk       ( 957.3,  919.4)  0.897
    clkbuf_3_3__f_clk      ( 700.6,  924.8)  1.635
    clkbuf_leaf_0_clk      ( 493.6, 1400.8)  2.012
    u_capture.u_copy.u_gate.u_gate  ( 386.9, 1406.2)  2.436
    clkbuf_2_1__f__00565_  ( 608.1,  968.3)  3.538
    clkbuf_leaf_3__00565_  ( 341.8,  968.3)  3.865

Every gate now stands at the centre of its registers at ``sdlclkp_4``, and
the builder may use ``clkinv_8`` and ``clkinv_16`` as well as the two
buffers. Both figures below are the latest register clock pin at ss on a
global route of the whole design, the tree stage's judge.

Trials
------

=========================================== ============= ================== =================
Placement 1 (try 1 of r13)                  Trials run    Over 3.5 ns        Best
=========================================== ============= ================== =================
buffers, gates as placed                    30            30                 3.670
buffers, gates at their registers           30            30                 3.595
inverters and buffers, gates moved          3 (kept)      2                  3.311
``clkbuf_16`` alone, gates moved            30            29                 3.494
=========================================== ============= ================== =================

Designed trunk
--------------

``flow/clock_trunk.tcl`` draws the trunk from the floorplan: a root under
the clock pin, a spine down the logic column's west edge beside the
stack's east strip, a buffer for each of four tiers of the column, a
driver at each channel's mouth and at each of eight column regions (two
across, four up), placed by query, and a tap net under each driver on
which the builder only clusters the leaves. Gates keep their own trees.
The taps are then delayed toward the latest sink by chains of
``clkbuf_4`` in two passes. Each version fixed what the one before showed:

==== ============================================================ ========== ==========
Ver  Change                                                       Built      Balanced
==== ============================================================ ========== ==========
1    gates under the taps, builder buffers                        5.481      not run
2    gates at their registers, one pass of delay                  5.323      6.485
3    gates spread along a channel at its mouth, on the tier net    3.528      4.093
4    other gates on a driver of their own per region, two passes  3.468      3.452
5    wide gates among their registers, express buffer per gate     3.490      3.477
     on the tier net
6    express buffers on the spine, and every gate of 100           3.162      3.211
     registers or more counted as wide
==== ============================================================ ========== ==========

Under a channel's tap (versions 1 and 2) a slice gate's tree started
2.7 ns after the pin, and its registers, spread over 1,300 um of the read
channel, came 2 ns after the rest. Version 6 on placement 1 read, at the
tree stage's placement estimate, a spread of 0.505 ns over the core
registers against 0.266 ns for the trials, and its tier buffers alone
took 0.50 ns a stage with every driver and gate of a tier on one net.

Two placements
--------------

Placement 2 is try 2 of r13, the one kept. The same scripts gave:

=================================== ================ ================
Structure                           Placement 1      Placement 2
=================================== ================ ================
trials, inverters and buffers       3.311            3.301
designed trunk, version 5           3.477            3.403
designed trunk, version 6           3.211            3.365
=================================== ================ ================

Version 6 moved its latest sink by 0.15 ns between the two placements and
the trials by 0.01 ns. Over all five placements of r13 the trials gave
3.301, 3.311, 3.355, 3.380 and 3.552 ns, so they still move by 0.25 ns. On
placement 2 a third pass of the balancing, after legalizing the tree,
came to 3.484 ns: legalization and the second global route each moved a
tap's latest sink by about 0.1 ns, which is the size of a delay step.

The trunk beat the trials on placement 1 and lost on placement 2, with
twice the spread and many more delay cells, so the trials stay the
default and ``CLOCK_STRUCTURE=trunk`` builds the trunk.

Kept tree, extracted
--------------------

Layout of f2c2d41 (placement 2, the trials), ``make clock-check``:

============== ========== ========== ========== ==================== ==================
Corner         Earliest   Latest     Skew       Worst pin of tree    Register pins
============== ========== ========== ========== ==================== ==================
ss_100C_1v60   2.798      3.245      0.447      0.440                0.218
tt_025C_1v80   1.560      1.794      0.234      0.271                0.135
ff_n40C_1v95   1.046      1.196      0.150      0.198                0.101
============== ========== ========== ========== ==================== ==================

Not checked here
----------------

The designed trunk was not taken to detailed routing or sign-off. It was
tried with the leaf settings of the trials' first two sizes only.
