r36: early leaf splits in the trim, the metal-only clamp from composed spares, and sign-off of the three revisions
==================================================================================================================

Release 1.4's base (r34) missed two targets of our clock check, the
``clk`` skew at ss (0.345 ns against 0.30 ns) and the port window at ss
(-0.063 to +0.040 ns against 0.05 ns), and its metal-only revision could
not be built, because the clamp needs copies of gate functions that the
frozen spare table does not hold. This run changes the leaf trim
(``a4afc3f``) and the metal-only script (``a616789``). The RTL (``0bf887c``),
the tree stage, the placement and the route are those of r34; the trim
starts from r34's routed database. All builds at four threads.

The trim on the gated base
--------------------------

The skew was set by heavy leaves of gates near the root that no slower
cell could delay within the register pin slew of 0.140 ns at tt. The
readout formatter's read gate drives leaves of 20 to 24 registers at
2.88 ns at ss; a leaf of 24 on ``clkbuf_16`` read 2.883 ns with 0.095 ns
of slew, on ``clkbuf_8`` 2.917 ns with 0.141 ns. Each trim below ran on
r34's routed database in a folder of its own and is judged by its own
report after routing (``make clock-check`` on the last).

=== ============================================= ======== ============== ================================
#   Change                                        Skew ss  Port window ss Note
=== ============================================= ======== ============== ================================
0   r34's trim                                    0.344    -0.063/+0.040  read gate leaves at 2.88 ns
1   early leaves split in halves, towards the     0.344    -0.065/+0.044  halves of 12 took only
    trim target                                                           ``clkbuf_4`` (2.91 to 2.94 ns)
2   parts of at most six, towards the target;     0.285    -0.056/+0.059  the parts raised the mean by
    any port leaf outside chooses again                                   0.011 ns
3   as 2, a port leaf all early hands half over,  0.285    -0.047/+0.076  a leaf split in round 3 was
    four rounds                                                           routed 0.076 ns late
4   as 3, the last round only chooses             0.285    -0.056/+0.076  leaves under one gate move
                                                                          each other
5   parts aimed at the mean, split before the     0.297    -0.046/+0.077  two parts of six took only
    port leaves are matched                                               ``clkbuf_4`` (2.93 ns)
6   parts of at most five                         0.279    -0.047/+0.076  clock check: port window
                                                                          missed
7   as 6, six rounds, moves and splits in the     0.279    -0.046/+0.059  three registers between
    first four only                                                       ``clkbuf_4`` (-0.064) and
                                                                          ``clkdlybuf4s18_2`` (+0.059)
8   as 7, a port leaf all late splits too         0.279    -0.046/+0.059  two registers found no cell
                                                                          nearer
9   as 8, the smaller half moves                  0.279    -0.046/+0.044  one register onto a leaf of
                                                                          its own
=== ============================================= ======== ============== ================================

Run 9 is kept (``a4afc3f``). Each heavy early leaf is cut into parts of
at most five along the longer side of its registers, each further part on
a new leaf under the same gate, and each part takes the option nearest
the register mean within the slew and floor bounds: 15 leaves were split
onto 39 new leaves. Eight port leaves handed one or two registers to a new
leaf, so the base has 721 ``clk`` leaves that drive registers alone (674
before the trim). A port leaf whose registers are all outside on one side
hands its smaller half to a new leaf under its own gate, any port leaf
outside the bounds chooses again after routing, and of six rounds the
last two only choose cells. ``make clock-check`` on the rebuilt base
passes:

============== ======== ========= ========= ========= ======= ========= ========= ================
Corner         Clock    Earliest  Mean      Latest    Skew    Tree pin  Reg. pin  Port window
============== ======== ========= ========= ========= ======= ========= ========= ================
ss_100C_1v60   clk      2.945     3.048     3.224     0.279   0.474     0.240     -0.047/+0.044
tt_025C_1v80   clk      1.577     1.661     1.777     0.200   0.301     0.144     -0.033/+0.031
ff_n40C_1v95   clk      1.033     1.095     1.163     0.131   0.211     0.106     -0.024/+0.020
============== ======== ========= ========= ========= ======= ========= ========= ================

Seven cells from the port to all 7,565 ``clk`` registers and 16 SRAM
pins, 221 port registers found, 0 of 24 spare flops behind a gate. The
latest sink is unchanged (the history slices' leaves, at full size), and
the trim changed no gate, so the positions and tied gate cells are those
of r34 (690 and 195).

Three placements through the trim
---------------------------------

The kept trim on the routed databases of r33's other two placements,
each from its own route, judged by ``make clock-check``:

======================= ======= ======= ====== ========= ============= ==========
Placement               Latest  Latest  Skew   Tree pin  Port window   Clock
                        ss      ff      ss     ss        ss            check
======================= ======= ======= ====== ========= ============= ==========
base                    3.224   1.163   0.279  0.474     -0.047/+0.044 pass
spare grid 4 x 12       3.225   1.165   0.287  0.474     -0.044/+0.040 pass
density 0.60            3.148   1.138   0.309  0.460     -0.042/+0.041 skew missed
======================= ======= ======= ====== ========= ============= ==========

The spare grid's trim, which stopped in r33 on a port leaf's routed slew,
now runs through. The latest sinks at ss lie within 0.077 ns and every
tree pin is under 0.50 ns on all three. The denser placement misses our
skew target by 0.009 ns: its earliest register (2.839 ns) is 0.309 ns
before its latest, whose leaves are earlier than the base's (3.148 ns), so
more leaves fall below the split floor than the parts' cells can lift.
The global routes are those of r33 (0 edges over the adjusted capacity on
all three).

The metal-only clamp
--------------------

On the gated base the clamp copies an ``o21ai_1``, an ``o221ai_1`` and an
``or3_1`` twice, and the spare table has inverters, buffers,
``nand2``/``nand3``, ``nor2``/``nor3``, ``a21oi``, ``xor2``, ``mux2`` and
``maj3``. The script now composes such a copy from several spares
(``nor2`` or ``nor3`` and an inverter for ``or3``, ``nand2(not nor2(A1,
A2), B1)`` for ``o21ai``, ``nand3`` of two inverted ``nor2`` and ``C1``
for ``o221ai``), each part a clamp cell of its own. The first builds ran
on r34's base and the later ones on the trimmed bases of the runs above
(make rebuilt the base whenever the trim script had changed), the last on
the kept base. Each was judged by ``signoff run --only electrical,slack``
with an output folder of its own:

=== =========================================== ==================================================
#   Change                                      Electrical at ss (limit 0.75 ns)
=== =========================================== ==================================================
1   composed copies, r34's source buffers       fail: an ``or3``'s ``nor3_1`` 80 um from its
                                                inverter, through an output buffer 182 um away,
                                                1.82 ns
2   inverters of a composed copy beside their   fail: a light ``buf_4`` by the strip driver took
    driving part                                ten clamp pins and the far loads, 1.10 ns
3   a second buffer by the clamp's pins         fail: the same, 1.10 ns
4   one buffer by the clamp's pins alone        fail: a strip flop drove it over 600 um, 169 fF
                                                and 2.19 ns
5   as 4, fed by a buffer beside the driver     fail: the feeds' ``buf_4``, 0.92 ns
6   as 5, feeds over 0.5 ns repeated halfway    fail: an output buffer's loads, 0.756 ns
7   as 6, output buffer compared with nearby    fail: 0.766 ns
    ones
8   as 7, an output buffer over the target      pass (19 of 19 items)
    gives its farther half of the loads a
    buffer of its own
=== =========================================== ==================================================

Build 8 is kept (``a616789``): 36 spares (the clamp's two, 16 for the
eight copies, five source buffers, five feeds, three repeaters and five
output buffers), 0 cells added, removed, resized
or moved, 0 router and antenna violations, met5 and via4 unchanged.
``make metal-equiv`` proves the layout equal to the patched synthesis
(17,963 points, none differing), ``make metal-cone`` finds only the four
window start data inputs different from the base (34,366 points), the
supply nets' special wires and vias are the base's, and no layer below
mcon differs in merged geometry (mcon, met1 to met4 and via to via3
changed). The all-layer revision's script shares the clamp's cone
analysis, and its layout on r34's base came out byte-identical after the
change. On the trimmed base it adds 17 cells and moves none.

Base record
-----------

``make base-record`` at ``a616789`` (``b2959a8``): 119,322 components of
183 masters, 36 base layers.

Sign-off of the three revisions
-------------------------------

Whole runs with ``--record`` in the working copy, one at a time, the lock
compared.

Base (``cfeb``), about 19 min::

    PASS  electrical   19 of 19 items passed
    PASS  power        4 of 4 items passed
    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    PASS  drc          3 of 3 items passed
    PASS  lvs          187 of 187 items passed
    PASS  goals        6 of 6 items passed
    SIGNOFF FAIL cfeb (not signed off): 28 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults, record

Setup +1.036 ns at ss, hold +0.063 ns at ff, clock slew 143.8 ps at tt,
IR drop 0.27%, 0 DRC markers, 187 of 187 LVS items, 28,338 synthesized
cells and 43,409 placed, cell area 467,981 um2. Power at tt on the
workload 104.76 mW: clock 13.02, registers 13.24, combinational 11.07,
macros 67.43; clock and registers 26.26 mW (goal 27), logic 37.33 mW
(goal 39).

The mutant check drew the same 30 as in r35 and again kept
``charge_history.sv:31`` a survivor: its own analysis, which sets that
mutant aside when it finishes in its time, did not finish (see the clean
checkout below). ``signoff/pending`` now lists ``cfeb:mutants:all`` with a reason
that starts with ``tool:``; ``make mutant-equiv`` stands in for the four
survivors that it proves equal (r35).

All-layer ECO (``cfeb-eco``), about 20 min::

    PASS  frozen       6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        7 of 7 items passed
    SIGNOFF PASS cfeb-eco: 30 passed; not applicable: rebuilt, levels, faults, record

Setup +1.036 ns, hold +0.063 ns, clock slew 143.8 ps, IR drop 0.27%,
power 105.11 mW (clock and registers 26.32 mW, logic 37.68 mW), cell area
468,150 um2. The script counts 17 added cells, one of them an antenna
diode; the sign-off's ``eco_cells`` figure reads 16 of 200. Its mutant
draw on the patched RTL caught 27 of 30 (90%), with the charge history's
read enable set aside in this run.

Metal-only ECO (``cfeb-metal``), about 20 min::

    PASS  electrical   19 of 19 items passed
    PASS  frozen       9 of 9 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          187 of 187 items passed
    PASS  goals        7 of 7 items passed
    SIGNOFF PASS cfeb-metal: 30 passed; not applicable: rebuilt, levels, faults, record

Setup +1.036 ns, hold +0.064 ns, clock slew 143.8 ps, IR drop 0.27%,
power 105.11 mW (clock and registers 26.32 mW, logic 37.68 mW), cell area
467,981 um2 (the base's), 0 cells added and moved. The ``frozen`` check
found the base layers, placement, clock tree, ports, pins, pin order and
outline unchanged, and met5 and via4 whole.

Hand-off and own checks
-----------------------

A timing session on the final database, with the flow's extraction at ss
and ff, gives the same worst slack at the 495 enable pins of real gates as
r34: +4.39 ns for setup (``u_register_file.u_drop_gate``) and +0.37 ns for
hold.

``make handoff handoff-eco handoff-metal`` and the three read-back checks
passed; the largest difference is 11.2 ps on each revision
(``scan_out[0]`` in the shift mode at ss, tolerance 5 ps plus 0.5%). The
floorplan check with spares, both scan shifts (8 chains, 7,613 scan
flops), the four-state run and the feed points of all three
configurations passed.

make signoff on a clean checkout
--------------------------------

A clean clone of ``b2959a8``, with a copy of the lock beside it, built
``make gds`` at four threads in 7 min 45 s; its final DEF was
byte-identical to the working copy's. The clone was then fast-forwarded
to ``8e8372c`` (records, documents and the pending list only, which no
stage reads), and ``make signoff THREADS=4`` exited 0 in 97 min:

::

    SIGNOFF PASS cfeb: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cfeb-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cfeb-metal: 31 passed; not applicable: rebuilt, levels, faults

The lock passed in all three, and each record check compared the run with
``runs/signoff.csv`` within 2%. In this run the sign-off's own analysis
set ``charge_history.sv:31`` aside, so the base caught 26 of 30, and it
noted that nothing failed under the pending row ``cfeb:mutants:all``. Of
six runs of the base RTL and bench (r35 and this one), two set that mutant
aside; all five runs of the patched RTL did. Every own
check passed: the floorplan check with spares, the base record, ``make
mutant-equiv``, ``make clock-check``, both scan shifts, the four-state
run, the feed points, ``make gating-controls`` and ``make gating-proofs``,
both ECO proofs, the metal cone, the supply wiring and the mask list. The
final DEFs of all three revisions are byte-identical to the working
copy's.

Release runs
------------

``signoff run --release`` on each configuration in the clean clone, one at
a time, after ``make signoff``:

- ``cfeb``: SIGNOFF FAIL, 29 passed, the record compared; the mutant
  check kept ``charge_history.sv:31`` a survivor again (25 of 30), and at
  a release nothing may be open, so the pending row does not make the
  verdict OPEN (19 min).
- ``cfeb-eco``: SIGNOFF PASS, 31 checks, the record compared (19 min).
- ``cfeb-metal``: SIGNOFF PASS, 31 checks, the record compared (21 min).

CI
--

``.ci/run`` passed on a clean clone of ``8e8372c`` in 186 s.

