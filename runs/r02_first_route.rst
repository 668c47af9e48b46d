r02: first placement, clock tree and route of the full design
==============================================================

The design at nine shapes (28,998 cells, commit 38b5103 with the flow
scripts of 18a7734) was taken through the flow for the first time.

Placement and trial global route
--------------------------------

The macro stack sets the outline, so placement started at 23.1%
utilization. Placed setup slack at ss was +0.687 ns in func and
+22.96 ns in shift. The trial global route left 66 tracks of overflow,
61 of them in the logic column and 4 in the channel between rows 1 and 2.

::

    south band     overflow     0 tracks
    rows 1-2       overflow     4 tracks
    rows 2-3       overflow     1 tracks
    logic column   overflow    61 tracks

Global route
------------

With the layer cuts that placement and the channel budget use (met1 0.6,
met2 0.2, met3 0.2, met4 0.15), the global route ended with 56 tracks of
overflow, all in the logic column where met2 was about 80% used, and the
stage stopped as it should. The cuts were set for a denser block than
this one, whose logic column is at 23% to 30% density, so the stage now
uses met1 0.2, met2 0.1, met3 0.05 and met4 0. With them the route had
no overflow, and detailed routing ended with no violation.

============================== =========== ===========
Figure                         Old cuts    New cuts
============================== =========== ===========
Global route overflow          56 tracks   0
Detailed route violations      not run     0
Setup slack, ss, extracted     not run     +1.00 ns
Hold slack, ff, extracted      not run     +0.06 ns
============================== =========== ===========

Clock tree
----------

At ss the registers saw 3.003 to 3.478 ns from the clock port, 22 ps
inside the 3.5 ns limit, and the latest sink was a gated bank register.
The tree builder's result moved by up to 0.5 ns for small changes of its
skew and slew settings, so this margin was not trusted (see r04).
