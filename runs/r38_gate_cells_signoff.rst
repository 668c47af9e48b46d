r38: clock positions on sdlclkp_2, and all three revisions signed off
=====================================================================

In r37 both ECO revisions missed our clock and register power goal of
27 mW, by 0.025 and 0.027 mW. This run moves every clock position to an
``sdlclkp_2`` (``865402b``), lets the trim size the gate of a port leaf
that is alone under it, records the new base (``7a3abd7``) and signs off
all three revisions again. The RTL is the frozen RTL of ``4bdd748``. All
builds at four threads.

Where the clock power goes
--------------------------

The sign-off power table of r37's ``cfeb-eco`` (27.025 mW), summed by
cell, at tt on the workload:

=================== ======= ========= ========== ========= ===============
Cell                Count   Internal  Switching  Total     Per cell
                            mW        mW         mW        uW
=================== ======= ========= ========== ========= ===============
``sdfxtp_1``        5,300   7.63      0.58       8.21      1.55
``clkbuf_16``       223     2.17      3.97       6.14      27.5
``sdfrtp_1``        1,589   3.87      0.12       3.99      2.51
``sdlclkp_4``       747     3.31      0.58       3.89      5.21
``clkbuf_8``        218     0.55      1.09       1.64      7.52
=================== ======= ========= ========== ========= ===============

Every position's gate is clocked in every cycle, and each drives a single
leaf input of a few fF, while the ``sdlclkp_4``'s tables reach 0.087 pF
of load, and most of its power is spent inside the cell. Swapping the 747 gates for
``sdlclkp_2`` in that database, with its parasitics and activity and no
new routing, lowered the table by 0.81 mW, 0.67 mW of it in the gates.
At the gate's load both cells take about the same time: the mean gate
delay at ss is 0.362 ns on the new base against 0.360 ns on r37's.

Trials
------

Each from r37's placement in a folder of its own, through the trim,
judged by ``make clock-check`` and the sign-off's power check:

======================================== ========== ============== ===============
Tree                                     Clock and  Port window ss Clock check
                                         registers
                                         mW (base)
======================================== ========== ============== ===============
``sdlclkp_4`` (r37)                      26.97      -0.050/+0.049  pass
``sdlclkp_2``                            26.47      -0.043/+0.052  port window
``sdlclkp_2``, port positions ``_4``     not read   -0.053/+0.079  port window
``sdlclkp_2``, trim sizes port gates     26.44      -0.044/+0.040  pass
======================================== ========== ============== ===============

With ``sdlclkp_2`` one port register, ``u_formatter.ro_slot[2]``, was
left alone on its leaf 0.052 ns after the mean at ss. Its trace shows
why: on ``clkdlybuf4s18_1`` it read 3.000 ns and on ``clkdlybuf4s25_2``
3.114 ns, with the mean at 3.050 ns, and no cell lies between. The trim
took the first and routed it at -0.064 ns, then the second at +0.051 ns,
and no other leaf could take the register. Keeping ``sdlclkp_4`` on the
port positions left five port registers outside the bound after the
last round, up to +0.079 ns.

A port leaf that is alone under its tied gate may now also change that
gate between ``sdlclkp_1``, ``_2`` and ``_4`` where no leaf cell alone
brings its port registers within the trim's bound. The gate's section net
is then routed again. Eight gates took ``sdlclkp_1``, which at a
``clkbuf_16`` leaf's input came out 0.02 to 0.045 ns later than
``sdlclkp_2`` and at a ``clkbuf_2`` 0.012 ns earlier:

::

    clock_strip_6_ports_6_leaf_0_buffer  clkdlybuf4s18_1 -> clkdlybuf4s25_2  2.992 -> 3.094 ns, ..., gate sdlclkp_2 -> sdlclkp_1, routed 3.091 ns
    round 3: 0 port registers outside the later bounds as routed
    gate cells now: sdlclkp_2 739 sdlclkp_1 8

Layout of the new base
----------------------

The placement is r37's. The tree stage builds 747 positions (397 gate
copies, 212 tied on) and the trim routes three rounds, the router ending
with 0 violations. ``make clock-check`` passes:

============== ======== ========= ========= ========= ======= ========= ========= ================
Corner         Clock    Earliest  Mean      Latest    Skew    Tree pin  Reg. pin  Port window
============== ======== ========= ========= ========= ======= ========= ========= ================
ss_100C_1v60   clk      2.933     3.056     3.216     0.283   0.467     0.228     -0.044/+0.040
tt_025C_1v80   clk      1.603     1.687     1.781     0.179   0.299     0.140     -0.026/+0.033
ff_n40C_1v95   clk      1.055     1.114     1.176     0.122   0.210     0.105     -0.022/+0.025
============== ======== ========= ========= ========= ======= ========= ========= ================

Seven cells from the port to all 7,595 ``clk`` registers and 16 SRAM
pins, 0 of 24 spare flops behind a gate. A timing session on the final
DEF with the flow's extraction gives +3.53 ns of setup at ss and +0.41 ns
of hold at ff at the enable pins of the 535 gates whose enable is not
tied (the same session reads +3.92 ns at ss on r37's DEF). The base
record was written at ``da8a2cd`` (``7a3abd7``): 118,921 components of
209 masters, 36 base layers.

The ECO revisions are reapplied with the same patches. The all-layer
revision adds 11 cells: the clamp, the same three copies as in r37, four
source buffers where r37 took five, and an antenna diode, which the
sign-off's count of 10 leaves aside (clamp paths +7.18 ns setup and
+0.86 ns hold on the global route). The metal-only revision takes 25
spares, one more than in r37 because one source feed needs a third
repeater, reroutes 95 nets (49 with changed pins, 46 moved by the
router) and ends with 0 router violations. ``make handoff handoff-eco
handoff-metal`` and the three read-back checks pass, the largest
difference being 11.7 ps (``scan_out[4]`` in the shift mode at ss,
tolerance 5 ps plus 0.5%).

Three placements
----------------

The other two placements of r33, built from synthesis through the trim on
the frozen RTL with this flow, each in a folder of its own:

======================= ======= ======= ====== ========= ============= ==============
Placement               Latest  Latest  Skew   Tree pin  Port window   Clock check
                        ss      ff      ss     ss        ss
======================= ======= ======= ====== ========= ============= ==============
base                    3.216   1.176   0.283  0.467     -0.044/+0.040 pass
spare grid 4 x 12       3.236   1.184   0.337  0.461     -0.053/+0.036 skew, port
                                                                       window
density 0.60            3.223   1.171   0.362  0.459     -0.045/+0.044 skew
======================= ======= ======= ====== ========= ============= ==============

The density 0.60 placement first stopped in the placement stage: the
spare flop beside ``u_capture.u_packer.history_wdata[174]``, the last
flop of chain 3, found no chain link, because timing-driven placement had
put two inverters on that flop's output and a buffer on ``scan_out[3]``,
so the port's driver was no longer the chain's output gate. The link
search now takes each output gate behind the repeaters (``978d949``); the
base's placement rebuilt with it is byte-identical.

The latest sinks lie within 0.020 ns and every tree pin is under 0.50 ns,
but only the base passes our clock check. On the other two an early leaf
stays far below the latest register: five registers on a ``clkbuf_4``
at 2.898 ns on the spare grid, and seven on the copy gate's first leaf at
2.862 ns at density 0.60. The trim tried to split both and found no cell
and gap for the parts within the slew and hold bounds (``3 registers of
clock_band_2_group_0_leaf_0_buffer stay``). These builds went no further
than the clock check.

make signoff on a clean checkout
--------------------------------

A clean clone of ``7a3abd7`` with a copy of the lock beside it ran ``make
signoff SIGNOFF_OPTIONS=--record THREADS=4``, which built everything from
synthesis and exited 2 after 124 min:

::

    SIGNOFF PASS cfeb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cfeb-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS cfeb-metal: 30 passed; not applicable: rebuilt, levels, faults, record

============================ ========== ========== ==========
Figure                       cfeb       cfeb-eco   cfeb-metal
============================ ========== ========== ==========
setup at ss (ns)             +1.207     +1.206     +1.207
hold at ff (ns)              +0.082     +0.082     +0.082
clock slew at tt (ps)        136.4      136.4      136.4
IR drop                      0.27%      0.27%      0.27%
DRC markers, LVS items       0, 213     0, 213     0, 213
clock tree (mW)              13.06      13.06      13.06
registers (mW)               13.38      13.43      13.43
clock and registers (mW)     26.44      26.50      26.50
logic, total less macros     37.51      37.85      37.85
(mW)
total (mW)                   104.94     105.28     105.29
cells added and moved        -          10         0
mutants (all, control)       26/30,     27/30,     28/30,
                             16/20      16/20      16/20
============================ ========== ========== ==========

The base has 28,150 synthesized cells and 43,364 placed, and 470,985 um2
of cell area. The power figures are estimates, since the SRAMs have
typical views only. The final DEFs of all three revisions are
byte-identical to the working copy's, and ``runs/signoff.csv`` holds the
figures that these three runs recorded.

make exited 2 because ``make gating-proofs`` failed on one control, which
must be found different: ``pattern_finder_control`` gave no answer in its
600 s. ``make gating-proofs`` run again alone in the clone passed, with
that control found different in 210 s. Why the same search took more
than 600 s in the first run was not found; nothing else of ours ran on
the machine then. (In both runs the engine found
``hit_finder_control``'s difference at frame 18 in both runs without
writing a trace, and the script named the failing check from the
engine's map of outputs, as it is written to do.) In both runs every
proof passed, and every other own check passed in the first: the
floorplan check, the base record, ``make mutant-equiv``, ``make clock-check``, both
scan shifts, the four-state run, the feed points, ``make
gating-controls``, both ECO proofs (18,063 points, none differing), the
metal cone (34,642 points, the four window start data inputs alone
different), the supply wiring and the mask list (mcon, met1 to met4, via
to via3).

Release run
-----------

``signoff run --release`` in the clean clone after ``make signoff``, one
at a time, each with the record compared:

- ``cfeb``: SIGNOFF PASS, 30 checks (17 min).
- ``cfeb-eco``: SIGNOFF PASS, 31 checks (20 min).
- ``cfeb-metal``: SIGNOFF PASS, 31 checks (20 min).

CI (``.ci/run``) passed on a clean clone of ``978d949`` in 309 s.
