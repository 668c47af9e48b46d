Edge-window clamp ECO
=====================

The ECO revision ``cfeb_eco`` keeps the five-strip capture window inside
the band. In the base revision the window start is w = j - 2 for key strip
j, so a key near either edge gives a window that crosses strip 0 or 7, and
the missing strips are filled with zeros. In the ECO revision the start is
clamped to 0 to 3, the window covers strips 0 to 4 or 3 to 7, and the
event header carries the clamped start. Both revisions are delivered until
the rule is approved.

=========== ========== =================== ========= ==============
Key strip j Base start Base strips         ECO start ECO strips
=========== ========== =================== ========= ==============
0           -2         0 to 2, two zeros   0         0 to 4
1           -1         0 to 3, one zero    0         0 to 4
2 to 5      j - 2      j - 2 to j + 2      j - 2     j - 2 to j + 2
6           4          4 to 7, one zero    3         3 to 7
7           5          5 to 7, two zeros   3         3 to 7
=========== ========== =================== ========= ==============

The frozen RTL and scripts are not changed, so the base database can be
rebuilt at any time. The ECO is made of these files:

- ``eco/edge_window_clamp.patch`` clamps the input of the window start
  register in ``rtl/copy_engine.sv``.
- ``eco/edge_window_clamp_bench.patch`` gives the reference model the
  clamped start, which sets both the header field and the window
  contents that the testbench expects.
- ``flow/eco.tcl`` applies the change to the routed base database. The
  cone analysis and the clamp's wiring stand in ``flow/eco_clamp.tcl``,
  which the metal-only revision shares.
- ``eco/eco.mk`` holds the targets ``eco-rtl``, ``eco-synth``,
  ``eco-cone``, ``eco``, ``eco-equiv`` and ``eco-signoff``.
- ``signoff/cfeb_eco.toml`` is the sign-off configuration, with the locked
  limits of the base revision, and ``designs/cfeb_eco.json`` points at the
  patched sources, which ``make eco-rtl`` writes to
  ``build/cfeb_eco/src``.

Why one register changes
------------------------

The window start is registered once, at the window control in the copy
engine (``u_capture.u_copy.window_start``), when a pretrigger is taken.
The read slices' shift and zero fill, the slot entry, the header's start
field and the formatter's pedestal index all read that register and never
the key. The clamp therefore only changes the register's input. The zero
fill and the signed pedestal index stay in the netlist, and in the ECO
revision they only ever see starts of 0 to 3.

The patch writes the clamp as an ``always_comb`` in front of the existing
load. The enable and the hold path of the register are not touched, so a
held value is the same in both revisions. The ECO adds no flop.

Cone check
----------

``make eco-cone`` compares the base netlist with the netlist of the
patched RTL, register by register from the same start state. It passes
only if every difference is a data input of the window start register.

=========================== ==============================================
Compare points              17,543 (outputs, register inputs, macro pins)
Points that differ          4
Where they differ           data inputs of ``u_capture.u_copy.window_start[0]`` to ``[3]``
=========================== ==============================================

Every output, every other register and every macro pin is unchanged.

The ECO script
--------------

``make eco`` runs ``flow/eco.tcl`` on ``build/cfeb/6_final.odb`` and
writes ``build/cfeb_eco/6_final.odb``, ``.def`` and ``.v`` and the GDS.
Incremental global routing is started first, so that the router follows
every netlist change. The steps are:

#. Find the four window start flops and the three ``pt_strip`` flops by
   name, and trace the data input cone of the window start flops back to
   registers. Within the cone, find the gates whose every load is in the
   cone, and the nets that carry a strip bit through buffers and
   inverters.
#. Insert the clamp in front of the existing start arithmetic. Clamping
   the key strip to 2 to 5 maps j - 2 onto 0 to 3, and the clamped strip
   is ``{s2, ~s2, majority(s0, s1, s2)}``. Every pin of the cone's own
   gates that reads ``s0`` or ``s1``, or a complement, is moved to the
   clamped bit. The clamp cells read the strip bits from the buffered
   copies nearest to the cone, so that the strip flops get no new long
   branch. A
   strip gate that also serves other logic would be copied, not changed,
   and gates left without a load are removed.
#. Remove the reserve's one-row blockages beside the window control, put
   the new cells at the point of the reserve nearest to the cells they
   connect to, and take out the fill around them.
#. Size each new cell up until the placement estimate of its output slew
   is under 0.5 ns. The estimate read about a fifth below extraction, and
   the limit is 0.75 ns.
#. Add the new cells to the window control's placement group, which the
   legalizer requires inside the group's region, lock every other cell
   and legalize.
#. Remove the wires of each net whose pins changed, end the incremental
   global route, and route in detail. Antennas are checked and repaired
   with a new detailed route, up to three times.
#. Fill, connect the supplies, write the outputs and report the cells
   added, removed, resized and moved against the limit of 200
   (``reports/cells.rpt``), the rewired pins (``reports/cone.rpt``) and
   the paths through the clamp (``reports/clamp_paths.rpt``).

Because the clamp sits on the strip bits before the enable mux, the held
value of each flop still comes from its own output. A clamp on the flop's
data net after the mux would also clamp a held value, which the patched
RTL does not do.

Equivalence
-----------

``make eco-equiv`` runs two proofs, with the scan enable held low and the
scan outputs left out:

- the ECO netlist against the patched RTL, with the same script that
  proves the base netlist against its RTL,
- the ECO netlist against the netlist of the patched RTL, register by
  register.

Source buffers
--------------

The clamp's inputs read the strip bits from the copies nearest to the
cone, but those copies are still far from the reserve. In the first ECO
sign-off run the branch to the reserve gave 1.914 ns of slew at the
majority cell's input and 148.8 fF on a strip flop's output, against
0.75 ns and 115.4 fF. The script now puts a ``buf_8`` beside the driver of
each net whose branch to a clamp input is longer than 100 um, or would be
slower than 0.5 ns at that input by the placement estimate, and moves the
clamp's far pins onto it. These buffers stand beside the drivers, not in
the reserve, because their job is to carry the long branch from there.
The estimate alone is no guide on a long branch: on the base of r39 the
copy of a shared ``o22ai`` took an input 175 um beyond its net's nearest
pin, which the estimate read at 0.481 ns and the sign-off at 0.782 ns,
over the limit, with the net's wire up from 0.09 to 0.16 pF (Runs, r39).

Results
-------

On release 1.4's base (Runs, r34) synthesis of the gated netlist had
shared 10 of the 22 cone gates that read the key strip with other logic,
and two shared buffers drove the data pins of window start bits 2 and 3
directly. The script takes such data pins into its boundary as well, so it
moved five pins onto the clamp and copied eight shared gates, and one clamp
output that ``maj3_4`` could not drive went to a ``buf_8`` beside it. On
the released base of release 1.4's frozen RTL (Runs, r39) synthesis shares
three gates of the cone, and the same script gives:

=========================== ======================================
Cells added                 13: the clamp (``maj3_1``, ``inv_1``,
                            ``inv_4``), three copies of shared gates
                            (``buf_6``, ``o22ai_1``, ``xnor2_1``) and
                            seven source buffers
Cells removed               0
Cells resized               0
Cells moved                 0
Added and moved             13 of 200
Router violations           0
Antenna violations          0
Clamp paths                 setup +7.41 ns, hold +0.68 ns
=========================== ======================================

On this base the patched synthesis is equivalent to the patched RTL, and
the routed netlist is equivalent register by register to the patched
synthesis (18,063 points, none differing). Before the boundary took the
data pins, the same proof ended inconclusive with 185 differing points
and the sign-off's gate simulation read a window start of -4 for strip 2,
so both checks see an incomplete clamp. The tree's gate cells with their
enables tied on and the gate copies have no partner in the RTL, and the
checker gave no answer comparing the layout with the RTL directly in four
settings, so the proof goes through the synthesis (Runs, r23). The cone
check finds 4 points different, all data inputs of the window start
register. Release 1.3's base needed five cells (Runs, r28).

The slack figures come from the script's own reports after routing. The
sign-off run below times the design afresh. At the die goal the logic
column is denser, and the fill within 10 um of a strip driver left no gap
as wide as a ``buf_8``, so the script now clears fill within 30 um and
three rows of each source buffer.

The testbench passes every run on the patched RTL with the bench patch,
including the band-edge checks of the ``edge_window`` test (keys 0 and 1
give start 0, keys 6 and 7 give start 3, with the header's start field and
every value against the pedestal of the clamped strip). With the base
bench the patched RTL fails at the first event whose key is at a band
edge, so the bench sees the change.

Sign-off
--------

``signoff/cfeb_eco.toml`` ended in SIGNOFF PASS with 30 checks on release
1.3's base (Runs, r25 and r28), as it did on the bases of releases 1.2, 1.1 and 1.0
(Runs, r18, r15 and r11). The ``frozen`` check found ports, pins, pin
order, outline, clock tree and placement unchanged, and the goal on added
and moved cells read 5 of 200.

::

    PASS  frozen       6 of 6 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF PASS cfeb-eco: 30 passed; not applicable: rebuilt, levels, faults, record

On the old outline the same script added six cells and signed off as run
r08. The ECO is applied again, and its sign-off repeated, on each new
base database.

Metal-only revision
-------------------

The base layers may be released before the clamp rule is approved, so the
clamp can also be made by a change of metal and via masks alone. The
metal-only revision ``cfeb_metal`` is built by ``make metal``, which runs
``flow/eco_metal.tcl`` on ``build/cfeb/6_final.odb`` and writes
``build/cfeb_metal``. It uses the same patches, the same patched synthesis
and the same cone analysis as the all-layer revision, and it takes every
clamp cell from the spare groups that the placement stage puts into the
base.

Choosing the spares
~~~~~~~~~~~~~~~~~~~

A spare gate is free while all its inputs sit on its group's tie net and
its output is open. The script wires the clamp exactly as ``flow/eco.tcl``
does, but each cell that the all-layer revision would create is a free
spare:

- The majority cell and the inverters take the free spare of their
  function nearest to the point where the all-layer revision places the
  new cell, which is the point of the ECO reserve nearest to the cells it
  connects to. Two rounds let the clamp cells that feed each other settle.
- An inverter starts as ``inv_1`` and moves to the nearest ``inv_2`` when
  the placement estimate of its output slew is over 0.5 ns, the rule by
  which the all-layer revision sizes its cells.
- A shared gate that the clamp must copy takes a spare of the same
  function, of its own drive strength or the next larger. A function that
  no spare has is made from several spares, as listed in the script's
  composition table: ``or2`` and ``or3`` as a ``nor2`` or ``nor3`` and an
  inverter, ``and2`` and ``and3`` as a ``nand2`` or ``nand3`` and an
  inverter, ``o21ai`` as ``nand2(not nor2(A1, A2), B1)``, ``o22ai``
  and ``o221ai`` in the same way with two ``nor2`` and a ``nand2`` or
  ``nand3``, and ``xnor2`` as an ``xor2`` and an inverter. Each part is a clamp cell of its own, and each inverter of a
  composed function then takes the free inverter nearest to the part that
  drives it, so that the weak ``nor`` drives a short net.
- A clamp cell whose output is still over 0.5 ns hands its loads to the
  ``buf_8`` or ``buf_4`` nearest to it. Where that buffer is over 0.5 ns
  too, the three nearest free buffers of each size around the clamp cell
  and around the point halfway to its loads are tried, and if the best is
  still over, the farther half of the loads takes a buffer of its own.
- Where a clamp input is slower than 0.5 ns, the buffer nearest to the
  clamp's pins on that strip copy takes them over. Where the copy's
  driver lies more than 150 um away, a second buffer beside the driver
  feeds it, and a feed still over 0.5 ns gets a repeater halfway. The
  copy's own loads stay on it.

``reports/spares.rpt`` lists each spare used, its group and its distance
from that point (for a source buffer, from the clamp pins that it drives;
for a feed, from the strip copy's driver; for a repeater, from the point
halfway along its feed; for an output buffer, from its clamp cell).

What is cut and rerouted
~~~~~~~~~~~~~~~~~~~~~~~~

Each spare used is cut off its tie net, its inputs join the strip nets or
the clamp's own nets, and its output drives a new net. A gate of the old
cone that nothing reads any more stays in place with its inputs
connected, and only its output net is removed. No cell is added, removed,
moved or resized, and the fill is not touched.

Incremental global routing is started before the first edit. At the end,
every net whose pins differ from the base loses its wire, the tie nets of
the used groups included, and the router routes them again. The router
cures antennas with metal bridges only, because a diode is a new cell. If
a violation is left that only a diode would cure, the script says so and
the sign-off run's antenna check fails on it.

Before writing, the script compares the result with the base and stops
if any cell differs in master, place, orientation or placement status, or
if any wire or via on met5 or via4 differs. ``reports/route/nets.rpt``
lists each rerouted net, whether its pins changed or the router only
moved it to make room.

Sign-off and own checks
~~~~~~~~~~~~~~~~~~~~~~~

``signoff/cfeb_metal.toml`` has the locked limits, the modes, macros,
crossings and power sources of ``cfeb_eco`` and the same goal of at most
200 added and moved cells. Its ``[frozen]`` table starts from the base's
``6_final.def`` and keeps the base layers, placement, clock tree, ports,
pins, pin order and outline. It holds met5 and via4 as whole layers.

We hold only these two because ``[frozen] layers`` compares whole layers.
The signal router stops at met4, so met5 and via4 carry nothing but the
grid's straps and their vias. The grid's met1 rails and met4 straps share
their layers with signals, and the cut ties are met1 wires, so holding
met1 or met4 would fail on the first cut tie or rerouted neighbour. Two
own checks cover the rest:

- ``make supply-wires-check`` compares the special wires and vias of the
  supply nets between the base and final DEF, on every layer, so the met1
  rails and met4 straps are held too.
- ``make mask-list`` compares the base and final GDS layer by layer and
  lists the masks that changed. For this revision it may name only mcon
  and the metal and via layers up to met4.

``make metal-equiv`` proves the metal-only netlist against the patched RTL
and, register by register, against the patched synthesis.
``make metal-cone`` compares it with the base netlist and passes only
when the data inputs of the window start register are all that differ.
``make metal-signoff`` runs the sign-off configuration with the base,
ECO and metal-only folders that make was given.

Metal-only results
~~~~~~~~~~~~~~~~~~

On the released base of release 1.4's frozen RTL (Runs, r39) the clamp
copies a ``buf_6``, an ``o22ai_1`` and an ``xnor2_1``. The spare table
holds neither of the last two, so each is composed of spares, and the
strip inputs are buffered by the clamp's pins.

======================= ===================================================
Spares used             22: the ``maj3_1`` and two inverters of the clamp,
                        three copies in 8 spares (the ``o22ai`` of 5 and
                        the ``xnor2`` of 2), four source buffers, four
                        feeds, two repeaters and one output buffer
Cells added or moved    0 of 200 (none removed or resized)
Nets rerouted           84 (43 with changed pins, 41 moved by the router)
Router violations       0
Antenna violations      0
Clamp paths             setup +6.87 ns, hold +1.00 ns
Masks changed           mcon, met1, via, met2, via2, met3, via3 and met4
======================= ===================================================

The metal-only netlist is proved equal to the patched synthesis register
by register (18,063 points, none differing), the cone check against the
base layout compares 34,622 points and finds the four window start data
inputs alone different, the supply nets' special wires and vias are the
base's, and no layer below mcon differs in merged geometry. The rules for
composed copies, source buffers, feeds and output buffers came from eight
builds on the base before (Runs, r36).

On release 1.3's base (Runs, r28) the clamp took five spares and changed
no cell:

======================= ===================================================
Spares used             ``inv_2`` and ``maj3_1`` of ``window_1``, the
                        ``buf_8`` of ``strip_0`` and of ``strip_1``, the
                        ``buf_4`` of ``col_07_4``
Cells added or moved    0 of 200 (none removed or resized)
Nets rerouted           15 (one of them moved by the router, which was not
                        asked to route it; 14 in r25)
Router violations       0
Antenna violations      0
Clamp paths, extracted  setup +7.75 ns, hold +0.86 ns
Masks changed           mcon, met1, via, met2, via2, met3, via3 and met4
======================= ===================================================

The third strip copy's source buffer is a light group's ``buf_4``. The
full groups' one free ``buf_8`` stood 300 um from that copy's driver, and
with it the driver's net came to 2.06 ns of slew, which failed the
sign-off's electrical check, so a free ``buf_8`` is taken only within
75 um of the driver and a nearer ``buf_4`` otherwise. The metal-only
netlist is proved like the all-layer one, through the patched synthesis
(17,543 points, none differing). The cone check against the base layout
compares 33,239 points and finds the same four different. The supply nets'
special wires and vias are the same as the base's, and no layer below mcon
differs in its merged geometry (Thulite-CFEB integration notes, Masks of
the metal-only revision).

``signoff/cfeb_metal.toml`` ended in SIGNOFF PASS with 30 checks on
release 1.3's base (Runs, r23), once its electrical check passed with the
nearer source buffer, and again after the leaf trim and on the matched
base (Runs, r25 and r28):

::

    PASS  frozen       9 of 9 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF PASS cfeb-metal: 30 passed; not applicable: rebuilt, levels, faults, record
