r08: the ECO revision signed off
================================

The edge-window clamp was applied by ``make eco`` to the base database
of r07 and signed off with ``signoff/cfeb_eco.toml``.

First attempt
-------------

The first ECO on this database added three cells (the majority cell and
two inverters in the reserve), was proved equal to the patched RTL, and
failed ``electrical`` in its sign-off run:

::

    fail slew/func/ss_100C_1v60: 12 pins over; worst eco_clamp_majority/A 1.914 ns (at most 0.75)
    fail capacitance/func/ss_100C_1v60: 3 pins over; worst u_trigger.u_pretrigger.pt_strip[0]$_DFF_PP0_/Q 148.8 fF (at most 115.4)

The clamp reads the strip bits from the copies nearest to the cone, but
those copies and the strip flops stand far from the reserve, so each
drove a new long branch. The run was stopped after this check.

Fix
---

The script now puts a buffer beside the driver of each strip copy whose
branch would take the clamp input over 0.5 ns, and moves the clamp's pins
onto it. With ``buf_4`` the placement estimate at the clamp inputs was
0.46 to 0.56 ns, too close to the limit once extracted, so the buffers
are ``buf_8`` (0.28 to 0.34 ns).

============================= ============== ==============
Figure                        First attempt  Final
============================= ============== ==============
Cells added and moved         3 of 200       6 of 200
Worst slew at a clamp input   1.914 ns       within limits
Electrical check              fail           pass
Equivalence to patched RTL    equivalent     equivalent
Sign-off                      stopped        SIGNOFF PASS
============================= ============== ==============

::

    SIGNOFF PASS cfeb-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    cells_added=6 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=11
    setup_slack_ns=1.1069 hold_slack_ns=0.0577 ir_drop_pct=0.288
