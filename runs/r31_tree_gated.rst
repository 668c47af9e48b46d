r31: the tree on the gated design
=================================

The tree stage draws positions from the gates it finds, so the gated RTL
(``3880a8f`` to ``0bf887c``) changed the tree without a change to its
scripts. The gated groups took over positions that had a tied-on gate
(329 tied positions on release 1.3), but they also split into many more
leaves than their register counts need, and the trim could no longer bring
the port registers to the ``clk`` mean. Each run below is a whole build from
synthesis, or from the placement of the run named, to the final database.
The trim's own reading after routing is quoted where ``make clock-check``
was not run.

Runs
----

=== ==================================== ========= ====== ====== ============== =========================
#   Change                               Positions Tied   Skew   Port window    Result
                                                   on     ss     ss (ns)
=== ==================================== ========= ====== ====== ============== =========================
1   gated RTL, tree scripts of 1.3       790       209    -      -              trim stops: 205 port
                                                                                registers found, 221
                                                                                expected
2   event counter and history words      767       215    -      -0.072         latest register 3.361 ns,
    ungated again                                                               trim stops over bounds
3   gap split in the leaf grouping       623       173    0.302  -0.084/+0.102  68 port registers out
4   port registers on leaves of 12       645       195    0.295  -0.116/+0.076  31 out
5   SRAM read registers gated            678       173    0.257  -0.142/+0.041  7 out
6   port leaves of 8                     689       184    0.241  -0.052/+0.038  clock check: band 1 feed
                                                                                0.519 ns at ss, window
7   as 6, band feeds on the wide rule    696       191    0.311  -0.075/+0.060  clock check: feed 0.564 ns
8   as 6, second feed for far sections   689       184    0.278  -0.128/+0.058  ``bc0`` held by hold
9   as 8, 0.15 ns more hold on the       689       184    0.281  -0.040/+0.040  clock check: pass
    inputs, early port leaves split
=== ==================================== ========= ====== ====== ============== =========================

Runs 1 to 6 are whole builds, and runs 7 to 9 start from the placement of
run 6 (``0bf887c``). Leaves of 4, 5, 6 and 10 port
registers (with the wide rule of run 7) ended at -0.060 to -0.097 ns and
0.31 to 0.33 ns of skew and were not kept.

Causes and fixes
----------------

- The gated registers are placed by their data, not by their gate, so a
  group of 24 could spread over seven leaves of the 100 um span. The
  grouping cut such a group at its median, which often split one cluster
  in two. A group that fits a leaf by count is now cut at its widest gap
  instead (run 3, 144 positions fewer).
- Gating the event counter moved ``ro_ready``'s path from 16 registers
  to their gate's enable, so the port register count fell to 205. The
  counter stays on the core clock. The history words, whose gate saved a
  quarter of their clocks, took nine leaves of about four registers for
  each layer along the macro pins and stay on their hold multiplexer.
- Around the ADC registers most neighbours are gated now, so the trim's
  port trades found no partner of the same gating. The port registers
  now take leaves of their own of at most eight (``port_leaf_size``),
  which give the trim finer cells within the slew bound.
- Band 1's feed drove six section inputs of ``clkbuf_16`` over 1,376 um
  and read 0.519 ns at ss. The wide rule made it worse (0.564 ns). A band
  feed with more than five sections now gives the far half its own feed
  from the mouth (``clock_feed_band_1_far``); the worst tree pin is then
  0.449 ns.
- The early ADC leaves and ``bc0`` could not take a slower cell without
  going under the 0.05 ns hold floor of the trim, since their data paths
  from the pins are short. The tree stage repairs the input paths with
  0.15 ns of hold to spare (24 hold buffers), and a port leaf that is
  early as a whole splits off its earliest half, so each half can take a
  weaker cell.

Run 9 passed the whole clock check (port window -0.040/+0.040 ns at ss,
skew 0.281 ns, worst tree pin 0.449 ns), but its first sign-off run failed
the drop check: the feed points of the locked supply list lay on no wire.
The floorplan sizes the core for 46% and takes the locked die goal only
where that outline is larger, and the gated netlist, 11,000 um2 smaller,
had shrunk the die to 2018.48 x 1441.60 um. The floorplan now always takes
the die goal, so the outline, macros and pins of release 1.3 stay
(2029.06 x 1447.04 um, start 45.7% without spares), and the tree was built
again on that outline.

On the die goal
---------------

=== ==================================== ========= ====== ====== ==============
#   Change                               Positions Tied   Skew   Port window
                                                   on     ss     ss (ns)
=== ==================================== ========= ====== ====== ==============
10  run 9's scripts on the die goal      664       169    0.411  -0.045/+0.074
11  far feed for the farthest third      664       169    0.301  -0.141/+0.121
    only
12  as 11, without the half split        664       169    0.301  -0.127/+0.094
13  as 12, port leaves of 12             654       159    0.336  -0.097/+0.085
14  as 12, port leaves of 4              690       195    0.344  -0.088/+0.041
15  as 12, port leaves of 6              673       178    0.360  -0.100/+0.066
16  as 12, and at least six positions    664       169    0.337  -0.115/+0.076
    a section
17  as 14, the trim looking eight rows   690       195    0.344  -0.063/+0.041
    either side for a gap
=== ==================================== ========= ====== ====== ==============

The trim's reading after routing. Runs 10 to 16 are builds from the
placement of run 10; run 17 is the trim alone on the route of run 14.

- On run 9's outline band 1 had six sections; on the die goal band 2 has
  six, and an even split left its near feed 0.118 ns ahead of the level
  (run 10, band 2 leaves from 2.814 ns at ss). The far feed now takes the
  farthest third of the sections.
- The half split of run 9 cascaded on this placement: each split added a
  leaf to its gate, which delayed the gate's other leaves, and three
  rounds ended further out than they began (run 11). It is dropped.
- The remaining outliers are whole leaves of ADC or readout port
  registers that are early by 0.05 to 0.13 ns. With eight registers a
  delay cell took the register pins over the trim's 0.140 ns at tt; with
  four the slew fits, but around the ADC pins the rows are full, and the
  wider delay cells found no gap within two rows (only ``clkbuf_1`` to
  ``clkbuf_4`` were offered). Looking eight rows either side (run 17)
  brought the traced leaf from -0.088 to +0.038 ns.
- The skew over all registers (0.30 ns at ss, ours) is set by band 2's
  and band 0's early leaves against the history slices' latest ones; it
  rose with the number of port positions, from 0.301 ns at leaves of
  eight to 0.344 ns at leaves of four.

Kept: run 14's scripts with run 17's trim (``port_leaf_size`` 4, far feed
for the farthest third, 0.15 ns of input hold, port leaves looking eight
rows for a gap). The clock check of the released base is in r34.
