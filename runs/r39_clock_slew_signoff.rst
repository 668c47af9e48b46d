r39: clock slew on the sign-off's parasitics, and the three revisions signed off again
======================================================================================

On the base of r38 the sign-off's parasitics give eleven pins of the
``clk`` tree more than the SDC's 0.50 ns clock-path slew limit at ss, in
both modes: ``clock_band_3_0_buffer/A`` 0.5428 ns, ``clock_band_3_1_buffer/A``
0.541 ns, the other section driver inputs of band 3 and four of band 1,
and the band 3 feed's own output. Our clock check had read 0.467 ns as the
slowest tree pin. This run finds why, changes the clock check, the tree
and the trim, records the new base and signs off all three revisions
again. The RTL is the frozen RTL of ``4bdd748``. All builds at four
threads, except the rebuild of r38's base, which was at eight.

Why the clock check missed it
-----------------------------

The base of ``7a3abd7`` was rebuilt from a clean folder (its base record
check passes, so it is r38's layout) and read three ways at ss with the
func SDC:

=============================== ================= ===============
Parasitics                      ``clock_feed_     Slowest tree pin
                                band_3`` (pF)     (ns)
=============================== ================= ===============
router's own extraction         0.2554            0.467
OpenROAD's extraction, the      0.3026            0.541
corner's rules, the final DEF
the sign-off's parasitics       0.3026            0.543
=============================== ================= ===============

Both use the same rules file. The router's extraction finds 15 to 18%
less capacitance on every band feed and 2 to 20% less on the strip
feeds, and register clock arrivals at ss differ from OpenROAD's by -0.054
to +0.089 ns. The clock check read the router's SPEF; it now extracts
the final DEF itself with OpenROAD (``69baf0f``). On r38's layout it then
fails: ten tree pins over the limit, worst 0.541 ns at
``clock_band_3_0_buffer/A`` (the sign-off's parasitics differ by 2 ps,
since the technology LEF carries no via resistance), and a register skew
of 0.378 ns at ss, over our 0.30 ns, where it had read 0.283 ns. The port
window read -0.045/+0.040 ns at ss.

The band 1 and band 3 feeds each run about 1,380 um of met3 from the
mouth to five section drivers of ``clkbuf_16`` inputs. Their slew is
mostly the driver's against the whole load: 0.528 ns already at the
feed's output, for 0.30 pF. A far feed was given only to a band with more
than five sections.

Trials
------

Each from r38's placement in a folder of its own, through the trim,
judged by the new clock check (figures at ss):

============================================ ========== ========= ====== ============= ====================
Tree                                         Trim reads Tree pin  Skew   Port window   Clock check misses
============================================ ========== ========= ====== ============= ====================
r38's                                        router     0.541     0.378  -0.045/+0.040 slew, skew
feeds at three times the spacing             router     0.524     0.336  -0.048/+0.053 slew, skew, port
far feed from five sections                  router     0.503     0.382  -0.043/+0.052 slew, skew, port
both                                         router     0.487     0.376  -0.042/+0.065 skew, port
both, trunk at three times the spacing       router     0.488     0.376  -0.042/+0.065 skew, port
both, spine at the default width             router     0.487     0.467  -0.061/+0.058 latest, skew, port
both                                         OpenROAD   0.487     0.369  -0.043/+0.040 skew
both, spine cut at the crest (taken)         OpenROAD   0.478     0.290  -0.045/+0.034 none
both, far feeds on a second spine driver     OpenROAD   0.471     0.298  -0.043/+0.033 none
============================================ ========== ========= ====== ============= ====================

- Three times the spacing on the feeds took 3 to 12% of capacitance off
  them (``clock_feed_band_3`` 0.3026 to 0.2912 pF): their capacitance is
  mostly to the wires that cross them above and below, not beside them.
- A far feed for the farthest section of a five-section band brings that
  band's near feed under the limit, but the far feed then runs the
  band's whole length alone, and the three new feed inputs put the spine
  at 0.487 ns (``clock_feed_band_0_buffer/A``).
- With the trim on the router's extraction the port window came out at
  +0.065 ns at ss on OpenROAD's. The trim now writes a DEF and reads
  OpenROAD's extraction, one process a corner, each round (``1a16844``).
- Cutting the spine at the crest leaves each spine driver about half the
  wire and four feed inputs; the spine lead, a ``clkbuf_16``, now drives
  the wire down to band 1's mouth. The slowest pin is then the band 3 far
  feed's section driver (0.478 ns). A second spine driver for the far
  feeds alone read 0.471 ns but a skew of 0.298 ns against our 0.30 ns,
  so the cut spine was taken (``aec1b26``).

Layout of the new base
----------------------

The placement is r38's. The tree stage builds 747 positions (397 gate
copies, 212 tied on) with 17 feeds, four of them far feeds, and the
leads take a ``clkbuf_16`` (spine) and a ``clkdlybuf4s18_2`` (crest).
The trim routes three rounds, the router ending with 0 violations, and
leaves 742 ``sdlclkp_2`` and 5 ``sdlclkp_1`` gates. ``make clock-check``
passes:

============== ======== ========= ========= ========= ======= ========= ========= ================
Corner         Clock    Earliest  Mean      Latest    Skew    Tree pin  Reg. pin  Port window
============== ======== ========= ========= ========= ======= ========= ========= ================
ss_100C_1v60   clk      2.861     2.997     3.151     0.290   0.478     0.228     -0.045/+0.034
tt_025C_1v80   clk      1.585     1.670     1.775     0.190   0.318     0.142     -0.031/+0.028
ff_n40C_1v95   clk      1.053     1.110     1.179     0.126   0.223     0.109     -0.027/+0.019
============== ======== ========= ========= ========= ======= ========= ========= ================

Seven cells from the port to all 7,595 ``clk`` registers and 16 SRAM
pins, 0 of 24 spare flops behind a gate. The tree pins of the trial
build, whose final DEF is byte-identical, read with the sign-off's own
parasitics give 0.478 ns at ss
(``clock_band_3_0_buffer/A``), 0.319 ns at tt and 0.224 ns at ff. A
timing session on the final DEF with OpenROAD's extraction gives +3.59
ns of setup at ss and +0.40 ns of hold at ff at the enable pins of the
535 gates whose enable is not tied. The base record was written at
``aec1b26`` (``8191f79``): 118,847 components of 207 masters, 36 base
layers. The comment change of ``61cc51a`` in both SDCs rebuilt the base
byte for byte.

Three placements
----------------

The other two placements of r33, built from synthesis through the trim
with this flow, each in a folder of its own:

======================= ======= ======= ====== ========= ============= ===========
Placement               Latest  Latest  Skew   Tree pin  Port window   Clock check
                        ss      ff      ss     ss        ss
======================= ======= ======= ====== ========= ============= ===========
base                    3.151   1.179   0.290  0.478     -0.045/+0.034 pass
spare grid 4 x 12       3.174   1.174   0.299  0.478     -0.044/+0.037 pass
density 0.60            3.178   1.174   0.275  0.430     -0.045/+0.038 pass
======================= ======= ======= ====== ========= ============= ===========

The latest sinks lie within 0.027 ns, every tree pin is under 0.50 ns,
and all three pass the clock check, the spare grid with 1 ps of skew to
spare. These builds went no further than the clock check.

make signoff on a clean checkout
--------------------------------

A clean clone of ``61cc51a`` with a copy of the lock beside it ran ``make
signoff SIGNOFF_OPTIONS=--record THREADS=4``, which built everything from
synthesis and exited 2 after 88 min. Its final DEF of the base is
byte-identical to the working copy's.

::

    SIGNOFF PASS cfeb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    FAIL  electrical   17 of 19 items passed, 154 s
            fail slew/func/ss_100C_1v60: 8 pins over; worst eco_clamp_copy_2/A1 0.7824 ns (at most 0.75), _25844_/B2 0.776 ns (at most 0.75)
    SIGNOFF FAIL cfeb-eco (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS cfeb-metal: 30 passed; not applicable: rebuilt, levels, faults, record

``cfeb-eco`` failed on the net ``net9419``, an ``inv_4`` five of whose
six loads lie 210 to 375 um away. The copy of a shared ``o22ai`` in the
reserve took one more input from it, 175 um beyond its nearest pin: the
net's wire went from 0.09 to 0.16 pF, and its slew at ss from 0.446 ns
on the base to between 0.752 and 0.782 ns. The ECO script had read 0.481 ns at that input on the placement
estimate, under its 0.5 ns target, so it added no source buffer. The
metal-only revision buffers the same net with a spare and passed. From
``55df8b5`` on, a clamp input more than 100 um from the nearest other pin
of its net takes a source buffer whatever the estimate reads. ``make
eco-equiv eco-signoff SIGNOFF_OPTIONS=--record`` in the same clone then
gave:

::

    ECO cells: 13 added, 0 removed, 0 resized, 0 moved; added and moved 13 of 200
    compared points: 18063
    differing points: 0
    PASS  electrical   19 of 19 items passed, 122 s
    SIGNOFF PASS cfeb-eco: 30 passed; not applicable: rebuilt, levels, faults, record

============================ ========== ========== ==========
Figure                       cfeb       cfeb-eco   cfeb-metal
============================ ========== ========== ==========
setup at ss (ns)             +1.125     +1.125     +1.125
hold at ff (ns)              +0.044     +0.044     +0.044
clock slew at tt (ps)        142.4      142.4      142.4
IR drop                      0.27%      0.27%      0.27%
DRC markers, LVS items       0, 211     0, 211     0, 211
clock tree (mW)              13.33      13.33      13.33
registers (mW)               13.39      13.44      13.44
clock and registers (mW)     26.71      26.77      26.77
logic, total less macros     37.85      38.19      38.19
(mW)
total (mW)                   105.28     105.62     105.62
cells added and moved        -          13         0
mutants (all, control)       26/30,     28/30,     28/30,
                             16/20      16/20      16/20
============================ ========== ========== ==========

The base has 28,150 synthesized cells and 43,554 placed, and 473,692 um2
of cell area. The power figures are estimates, since the SRAMs have
typical views only. ``runs/signoff.csv`` holds the figures that the
three recorded runs wrote. Every own check passed in the run: the
floorplan check, the base record, ``make mutant-equiv``, ``make
clock-check``, both scan shifts, the four-state run, the feed points,
``make gating-controls``, ``make gating-proofs`` (``pattern_finder_control``
answered in time), both ECO proofs (18,063 points, none differing), the
metal cone (34,622 points, the four window start data inputs alone
different), the supply wiring and the mask list (mcon, met1 to met4, via
to via3). The metal-only revision took 22 spares and rerouted 84 nets.

``make handoff handoff-eco handoff-metal`` and the three read-back checks
pass in the same clone, the largest difference being 11.4 ps
(``scan_out[1]`` in the shift mode at ss, tolerance 5 ps plus 0.5%).
