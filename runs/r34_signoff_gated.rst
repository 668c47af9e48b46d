r34: sign-off of the gated base and its ECO revisions
=====================================================

Whole sign-off runs with ``--record`` on the layout of the flow of
``423c054`` (RTL ``0bf887c``, ECO scripts of ``7387bbf``), at four to eight
threads in the working copy, one run at a time. The lock was compared
and passed.

Base (``cfeb``)
---------------

::

    PASS  power        4 of 4 items passed
    PASS  goals        6 of 6 items passed
    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    PASS  drc          3 of 3 items passed
    PASS  lvs          187 of 187 items passed
    SIGNOFF FAIL cfeb (not signed off): 28 passed; failed: mutants

Every check but the mutants passed (20 min 27 s). Setup +1.036 ns at ss,
hold +0.083 ns at ff, clock slew 136.2 ps at tt, IR drop 0.27%, 0 DRC
markers, 187 of 187 LVS items, 28,338 synthesized cells, 467,485 um2 of
placed cells. The mutant check and its survivors are in r35.

Power against the derivation
----------------------------

======================= ======== ======== ========== ==========
mW at tt                r28      r34      Saving     Derived
======================= ======== ======== ========== ==========
clock tree              15.85    12.85    3.00
registers               21.65    13.24    8.41
clock and registers     37.49    26.09    11.40      12.27
combinational           11.89    11.07    0.83
logic                   49.39    37.15    12.24      12.51
total                   116.81   104.58   12.23
======================= ======== ======== ========== ==========

The derived saving is that of the specification (Power consumption),
12.53 mW less 0.26 mW of enable flops, and for logic the 0.24 mW of hold
multiplexers on top. The registers saved what was derived for their
pins; the tree saved 1.1 mW less than derived, because it holds 690
positions against 580 and every position is clocked in every cycle (r31).
Both goals are met (27 and 39 mW).

================ ========= ============ =================== =====================
Unit             Gated     Mean enable  Registers mW        Positions and leaves
                 registers duty         (r28)               mW (r28)
================ ========= ============ =================== =====================
Input packer     1,008     0.249        2.99 (5.26)         2.06 (2.35)
Hit finder       1,010     0.254        1.11 (3.48)         0.68 (1.98)
Pattern finder   793       0.254        0.80 (2.61)         0.55 (1.38)
Pretrigger       523       0.381        0.99 (1.98)         0.60 (0.94)
Register file    97        0.007        0.32 (0.68)         0.31 (0.31)
History and      192 and   0.196 and    1.56 (2.06), with   1.46 (1.97), with the
event buffer     64        0.331        the slices          slices
read data
================ ========= ============ =================== =====================

Duty is the gated clock's edges over the core clock's on the workload,
from the sign-off's activity, averaged over the unit's gated registers.
195 tied gate cells remain (329). The worst slack at the 495 enable pins
of real gates is +4.39 ns for setup (``u_register_file.u_drop_gate``) and
+0.37 ns for hold, from a timing session on the final database with the
sign-off's extraction at ss and ff.

Own checks on the base
----------------------

``make clock-check``: FAIL with four misses, the skew (0.345 ns at ss)
and the port window at ss (-0.063 to +0.040 ns), in both modes. Latest
sink 3.224 ns at ss and 1.163 ns at ff, worst tree pin 0.474 ns,
register pins 0.145 ns at tt, seven cells to every ``clk`` register and
SRAM pin, no spare flop behind a gate. Passed: the floorplan check with
spares (start 46.4%), both scan shifts, the four-state run, the feed
points of all three configurations, the supply wiring, ``make
gating-controls`` (four controls, r32), ``make gating-proofs`` (all
entries and controls as in r32, 20 min with the hand-off), ``make
mutant-equiv`` (r35), the placed netlist against the RTL, ``signoff run
--early`` on the placed DEF, and the hand-off views of the base and the
all-layer revision read back (largest difference 11.3 ps, on
``scan_out[6]`` in the shift mode at ss).

All-layer ECO (``cfeb-eco``)
----------------------------

On the first rebuild the ECO's own proof against the patched synthesis
ended inconclusive with 185 differing points, and the revision's gate
simulation read a window start of -4 for strip 2 in every run. Synthesis
of the gated netlist had shared 10 of the 22 gates that read the key
strip, two of them driving window start data pins, which the clamp left
on the unclamped strip. With those pins taken into the boundary
(``7387bbf``) the script copies eight shared gates, adds 16 cells and 0
moved, and the layout is proved equal to the patched synthesis register
by register (17,963 points, none differing). A clamp output that its
largest cell could not drive (0.751 ns after extraction at one load) is
handed to a ``buf_8`` (``423c054``).

::

    PASS  frozen       6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        7 of 7 items passed
    SIGNOFF PASS cfeb-eco: 30 passed; not applicable: rebuilt, levels, faults, record

Setup +1.036 ns, hold +0.083 ns, clock slew 136.2 ps, IR drop 0.27%,
power 104.94 mW (clock and registers 26.14 mW, logic 37.51 mW), cell area
467,651 um2, 16 cells added and 0 moved of 200 (21 min 11 s). Its mutant
draw on the patched RTL caught 27 of 30 (90%), with the charge history's
read enable set aside in this run. ``signoff run --release`` then passed
with 31 checks, the record compared (20 min 11 s).

Metal-only ECO (``cfeb-metal``)
-------------------------------

Open. The clamp on this base needs copies of an ``o21ai``, an
``o221ai`` and two ``or3`` gates, and the frozen spare table holds none
of those functions (inverters, buffers, ``nand2``/``nand3``,
``nor2``/``nor3``, ``a21oi``, ``xor2``, ``mux2``, ``maj3``). The
metal-only revision was not built and not signed off on release 1.4's
base. A rebuild before the boundary fix used 7 spares and 0 cells, but
its clamp was incomplete in the same way, so it is not counted.

CI
--

``.ci/run`` passed on a clean clone of ``78b4426`` in 163 s (the lock,
design, bench and coverage checks, the placed flow and its checks).
