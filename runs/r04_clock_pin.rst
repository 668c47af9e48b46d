r04: port buffers and the clock pin
===================================

With buffers on every port (r03), the next clock tree put the registers
at 4.24 to 4.43 ns from the clock port at ss, and the stage stopped on
the 3.5 ns limit.

Cause
-----

The tree must be balanced to its latest sinks, which are the history
macros' clock pins and the read slices at the west end of the stack. The
clock pin stood on the north edge above the logic column, about 3.4 mm of
Manhattan distance from them, so every branch was delayed to match that
path. How much buffering the builder added on the way moved by up to
1 ns between placements that differed only slightly.

Fix
---

The clock pin now stands at the middle of the north edge, where the
longest way to any sink is about 2.8 mm instead of 3.4 mm. No setting of
the tree builder was changed.

=========================== ================= =================
Figure (ss, func)           Pin over column   Pin at middle
=========================== ================= =================
Insertion delay, tree stage 4.237 to 4.426 ns 3.076 to 3.418 ns
Insertion delay, extracted  stage stopped     2.872 to 3.395 ns
Skew, extracted             stage stopped     0.523 ns
Clock pin slew at tt        stage stopped     0.133 ns
Setup slack, extracted      stage stopped     +1.15 ns
Hold slack at ff, extracted stage stopped     +0.08 ns
=========================== ================= =================

The run was made in a separate build folder with six threads, and the
clock check script passed on it at every corner and mode.
