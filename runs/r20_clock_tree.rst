r20: the designed clock tree
============================

Release 1.2's tree was the builder's, kept from trials: 928 buffers, a
latest ``clk`` sink of 3.152 ns at ss, 0.548 ns of register skew at ss,
``clk`` registers at 7, 8 or 9 cells from the port, and the port registers
-0.131 to +0.058 ns about the mean at ss (clock check on the base of
``f78202d``). The tree stage now draws the structure of doc/spec.rst (Clock
tree) in one pass. Every build below is the whole flow to GDS at four
threads, judged by ``make clock-check`` on the extracted layout. Builds a
and b are on the floorplan of release 1.2 and on that of r22; all later
ones on r22's.

Names
-----

The first build gave a latest sink of 1.965 ns at ss in the clock check,
where the tree stage's own estimate was 2.67 ns. The clock check's timer had
read no parasitics for the trunk's nets, because each net had the name of its
driver (``clock_feed_band_1`` for both), and timed a 1,300 um feed on its
0.040 pF of pins, where the stage's timer read the same SPEF with 0.29 pF.
Instances now end in ``_buffer``, ``_gate`` or ``_tie`` and nets keep the
structural names. No figure below comes from a build before that change.

Structure
---------

Ribs across the column every 90 um, fed from the column's west edge, came
out 0.3 to 0.4 ns earlier than the bands at the tree stage's estimate,
because a band's feed and sections carry three times a rib's wire. The
column was then cut into strips that run its height from a crest across its
middle, so that strips and bands both run about 1,400 um. The strips' wire
is on met4 and the bands' on met3, which carries half as much again per um,
so the strips still came first, by 0.25 ns at the feeds. A lead cell
ahead of each segment driver takes that up: the pair of cells that brings
the strips' section drivers to the bands' on average is chosen once, on the
global route.

Builds
------

==== ============================================= ======= ======= ================ ================ ======= =======
Bld  Change                                        Latest  Skew    Port window ss   Port window tt   Tree    Pins tt
==== ============================================= ======= ======= ================ ================ ======= =======
a    comb and crest lead, sized on global routes   3.253   0.443   -0.101 / +0.072  -0.063 / +0.039  0.455   0.125
b    as a, on r22's floorplan                      3.328   0.510   -0.054 / +0.151  -0.031 / +0.076  0.464   0.146
c    one offset per kind (band, strip) from b      3.178   0.339   -0.110 / +0.099  -0.063 / +0.046  0.468   0.153
d    c with the wide rule on feeds and sections    3.291   0.343   -0.078 / +0.106  -0.038 / +0.052  0.491   0.151
e    rule above the feeds only, offsets per band   3.282   0.423   -0.071 / +0.069  -0.042 / +0.038  0.464   0.134
     from c, leaf slew 0.21 ns
f    e with both leads chosen at the feeds' loads  3.205   0.357   -0.088 / +0.083  -0.053 / +0.042  0.476   0.137
g    f with delay cells on sections and leaves     3.323   0.343   -0.141 / +0.146  -0.075 / +0.072  0.487   0.148
h    f with delay cells on sections, at most six   3.216   0.336   -0.054 / +0.111  -0.028 / +0.060  0.606   0.138
     positions a section
==== ============================================= ======= ======= ================ ================ ======= =======

Latest sink and skew are of ``clk`` at ss, the port window of the 221 port
registers about the ``clk`` mean, tree the slowest pin of the tree at ss and
pins tt the slowest register clock pin at tt, all in ns. Build f is kept.

- b against a: the new floorplan lowers the event buffers and moves the
  pocket, and the same script put the bands 0.3 ns early. Global routes
  price the bands' sparse channels with the estimate's average coupling per
  um. Against extraction, feeds and sections of the strips were within
  0.03 ns, and the bands' feed and section stages 0.03 to 0.22 ns too slow,
  by a figure that is constant along each band (within 0.01 ns from 143 to
  1,402 um from the mouth) and largest in the sparsest band (south band,
  30 registers):

  ::

      band_0    feed -0.200  sections -0.143 (-0.160..-0.122, 5)
      band_1    feed -0.075  sections -0.058 (-0.070..-0.045, 5)
      band_2    feed -0.103  sections -0.086 (-0.100..-0.066, 5)
      band_3    feed -0.072  sections -0.046 (-0.054..-0.034, 6)

  These figures, measured on c (the base of ``935fa64``), are the tree
  stage's route offsets since e. Gates and leaves agreed within 0.01 ns on
  average.
- c missed the sign-off's 150 ps at register clock pins at tt (153 ps), so
  the leaves' slew bound went from 0.22 to 0.21 ns at ss.
- d: the wide rule on the loaded feeds and sections added more capacitance
  than it took resistance away, the slowest pin of the tree came to 0.491
  ns and the latest sink 0.11 ns later, so the rule stays on the root,
  leads, spine and crest.
- e to f: with the crest's lead alone the steps between cells were up to
  0.1 ns; choosing both leads, at the feeds' loads, took skew from 0.423
  to 0.357 ns.
- g and h: delay cells let the sparse bands' drivers come later at the tree
  stage, but after extraction they put the port registers twice as far
  from the mean (g), and more sections on the heavy channel gave its feed
  0.606 ns of slew (h), over the 0.50 ns limit.

Kept tree
---------

On the base (flow of ``7e0b523``), ``make clock-check``:

============== ======== ======= ======= ======= ======= ========= ========== ================
Corner         Clock    First   Mean    Latest  Skew    Tree pin  Reg. pins  Port window
============== ======== ======= ======= ======= ======= ========= ========== ================
ss_100C_1v60   clk      2.849   3.034   3.205   0.357   0.476     0.224      -0.088 / +0.083
tt_025C_1v80   clk      1.554   1.647   1.767   0.213   0.307     0.137      -0.053 / +0.042
ff_n40C_1v95   clk      1.015   1.086   1.162   0.147   0.217     0.101      -0.032 / +0.028
ss_100C_1v60   reg_clk  0.689   0.754   0.789   0.100   0.251     0.140
tt_025C_1v80   reg_clk  0.382   0.422   0.444   0.061   0.155     0.088
ff_n40C_1v95   reg_clk  0.256   0.285   0.301   0.044   0.113     0.065
============== ======== ======= ======= ======= ======= ========= ========== ================

Every ``clk`` register and SRAM pin is 7 cells from the port and every
``reg_clk`` register 2. None of the 24 spare flops has a gate in its clock
path. The verdict is OPEN, with skew and the port window on the pending
list:

::

    miss (pending): ss_100C_1v60 func clk: register skew 0.357 ns, over 0.30 ns
    miss (pending): ss_100C_1v60 func: port registers from -0.088 to +0.083 ns of the clk mean, outside 0.05 ns
    miss (pending): tt_025C_1v80 func: port registers from -0.053 to +0.042 ns of the clk mean, outside 0.05 ns
    clock check: OPEN, 6 misses on the pending list

The tree stage's stage sum at ss on its global route is 2.823 ns (means of
each level), its register mean 2.936 ns with the port's input transition,
and the extracted mean 3.034 ns, 3% more.

Against release 1.2:

=================================== ============================ ==================================
Figure                              Release 1.2 (``f78202d``)    Release 1.3 (``7e0b523``)
=================================== ============================ ==================================
Cells of the ``clk`` tree           928 buffers and inverters    661 buffers, 329 gate cells with
                                                                 their enables tied on (and their
                                                                 329 tie cells), 186 gate copies
Cells from the port to a register   7 to 9                       7
Latest ``clk`` sink, ss and ff      3.152 and 1.157 ns           3.205 and 1.162 ns
``clk`` register skew at ss         0.548 ns                     0.357 ns
Clock power at tt (sign-off)        13.04 mW                     16.78 mW
Sequential power at tt (sign-off)   21.69 mW                     21.65 mW
Total power at tt (sign-off)        113.5 mW                     117.7 mW
Hold repair buffers                 54 (23 tree stage, 31        26 (24 tree stage, 2 global
                                    global route)                route)
Hold slack at ff (sign-off)         +0.074 ns                    +0.083 ns
Cell area (sign-off)                452,971 um2                  480,082 um2
=================================== ============================ ==================================

Release 1.2's hold buffers were counted on its tree database rebuilt from
``88b421a`` (r22), whose DEF equals the release's. The designed tree costs
3.7 mW more clock power at tt and 27,000 um2 of cells: every ungated group
carries a gate cell and a tie, and 372 of the 580 leaves came out at
``clkbuf_16``, the size that the latest leaves need to reach the level's
target. It needs half the hold buffers, since its skew is lower.

What limits it
--------------

The leaves that end latest are those of the slice gates in channel 1-2 (25
registers spread over 100 um), at ``clkbuf_16`` already, and the earliest
are single registers of the copy gate in the north band and the SRAM
pins, at the smallest leaf the slew bound allows. After the route offsets,
the global route still predicts single leaves only to within -0.075 to
+0.115 ns of extraction (standard deviation 0.034 ns), which is as large as
the port window. Skew and the port window therefore stay in the pending
list with the kept figures. A further step would size the leaves once more
on the extracted layout, as a scripted change of the routed database; that
was not tried.

Not checked here
----------------

The offsets were measured on one base and reused on the two other
placements of r21. The sign-off figures above are those of the base's
whole sign-off run of r23.
