r06: the clock tree built without timing
========================================

After the r04 fixes and the barred ``and2_0``, the full rebuild of r05 passed
every flow stage, but the own clock check on the extracted layout read
3.584 ns at ss for the latest register, a gated pedestal register, over
the 3.5 ns limit. The flow's estimate at the tree stage had been 3.446 ns.

Cause
-----

The tree builder by default looks at the data paths and spends skew on
purpose, and it reported keeping back up to 375 ps for that. On one
placement (the one with ``scan_mode`` repaired like any other net) the
same settings gave these trees:

================================ ============ ============ ==========
Build                            Latency, ss  Path depth   Buffers
================================ ============ ============ ==========
with timing, leaves of 32        3.46-4.16 ns 8-9          669
with timing, leaves of 48        3.84-4.22 ns              
with timing, leaves of 64        2.94-3.46 ns              496
without timing, leaves of 32     2.93-3.42 ns 7-9          746
without timing, leaves of 48     3.85-4.16 ns 10-13        637
================================ ============ ============ ==========

The timing-driven build moved by up to 0.7 ns between placements that
differed in a few hundred cells, so its margin could not be trusted. Setup
has about 1 ns to spare at ss, so the skew that the builder spends on
purpose buys nothing here.

Fix
---

The tree is now built without timing, with the leaves of 32 sinks and
the 0.25 ns skew limit kept. On that placement the extracted layout gave:

::

    ss_100C_1v60   func   clk   7476   16   2.921   3.223   3.402   0.481
    tt_025C_1v80   func   clk   7476   16   1.634   1.791   1.884   0.250

with setup slack +0.99 ns at ss and hold +0.05 ns at ff. Larger leaves
were not taken, because the builder then buffered the long wires to the
west end of the stack in more stages (path depth up to 13).

The five builds above were made side by side in throw-away folders from
the same placed database; only the chosen setting is in the flow.

The make flow at acc0144, at four threads, rebuilt the same tree (2932.8
to 3416.3 ps at the tree stage) and the same slack, so the build repeats
at a fixed thread count.
