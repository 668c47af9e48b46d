Thulite-CFEB integration notes
==============================

``cfeb`` is a flat hard block on sky130hd. It holds the whole digital core
of the front end (input packer, charge history, hit and pattern finder,
queue manager, readout formatter and register port) with its eight SRAM
macros, and runs at 80.16 MHz. Signals use met1 to met4 and
the supply grid uses met4 and met5. The block is delivered in three
revisions with the same outline, pins and clock tree. The base revision
and the two ECO revisions differ only in how a capture window at the edge
of the strip band is handled, and the two ECO revisions only in how the
change is built.

What is seen at the ports and in the registers is specified in the
interface note (Thulite-CFEB interface), and the design itself in the
Thulite-CFEB specification.

Views
-----

``make handoff`` writes the base revision's views to
``build/cfeb/handoff/``, ``make handoff-eco`` writes the all-layer ECO
revision's to ``build/cfeb_eco/handoff/``, and ``make handoff-metal`` the
metal-only revision's to ``build/cfeb_metal/handoff/``. Each reads the
final routed database of its revision and builds it first if needed. The
three folders hold the same set of files.

============================== ================================== ==================================
File                           Contents                           Use at the chip
============================== ================================== ==================================
``cfeb.gds``                   merged layout with the standard    merged into the chip's GDS for
                               cells and SRAMs, pin shapes also   DRC, LVS and tape-out
                               drawn on the metal's drawing layer
``cfeb.lef``                   abstract with size, pins, antenna  floorplan, placement, routing and
                               data and obstructions              the chip's antenna check
``cfeb.v``                     routed netlist without fill and    flat timing and gate-level
                               tap cells                          simulation of the chip
``cfeb_pg.v``                  routed netlist with every cell and LVS of the chip
                               the supply connections
``cfeb_<corner>.spef``         extracted parasitics               flat timing, with ``cfeb.v``
``cfeb_<mode>_<corner>.lib``   timing model of the block as one   timing of the chip with the block
                               cell                               as a macro
``cfeb_<mode>.sdc``            constraints of each mode in one    flat timing, and the source of the
                               file                               block's own exceptions
``cfeb_pins.txt``              pin order                          pad ring, neighbours and the chip's
                                                                  met5 grid
``cfeb.sha256``                checksums of the files above       acceptance of a delivery
============================== ================================== ==================================

The corners are ``ss_100C_1v60``, ``tt_025C_1v80`` and ``ff_n40C_1v95``.
The parasitics are extracted with the sky130A rules for maximum, nominal
and minimum interconnect at those corners in turn. The modes are ``func``
and ``shift``.

Use the ``func`` models for functional timing and the ``shift`` models for
scan shift. They are not two corners of one cell, because each mode holds
the test controls at its own values and so has its own set of arcs.

The hand-off constraints stand alone. The layout flow leaves the clocks
ideal until the tree is built and the test controls free. The hand-off
files resolve both switches as the sign-off reads the routed block, with
the clocks propagated and, in ``func``, ``scan_mode``, ``scan_en`` and the
chain inputs held at 0. They source no other file.

Timing models
-------------

Each model is written in a session with only its own corner loaded,
because a model written with several corners loaded takes the slow
corner's clock-to-output at the fast corner too. The models are timed
from the hand-off constraints with two differences:

- No driving cell. The chip drives the ports with its own cells, and the
  driver's delay would otherwise be part of every arc.
- No clock uncertainty. The chip applies its own.

Every arc counts from the ``clk`` or ``reg_clk`` pin, so it holds the
block's clock latency at the slew that the chip delivers to that pin.

The models hold the block's on-chip variation derates (5% on cells and
nets, 10% on the SRAMs). The model writer keeps them in the input checks
but leaves them out of the clock-to-output arcs, which it writes the same
with and without them. ``flow/handoff.tcl`` therefore scales each
clock-to-output table by the design-wide derates of the constraints, the
late group by 1.05 and the early group (the one with an ``sdf_cond``) by
0.95. The late group must serve late paths and the early group early
ones. The chip should not derate the ``cfeb`` cell again. The
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs stay without
derates, as the insertion delay is counted.

The resets are bounded inside the block by ``set_max_delay`` without clock
latency, which no model can hold. Their ``func`` arcs are ordinary setup
checks against the clock pin: the wire and setup time of the first
synchronizer stage less that stage's clock latency. ``rst_n`` has arcs
against both clocks and ``reg_rst_n`` against ``reg_clk``. In ``shift``
they have none, because ``scan_mode`` holds both resets released.

Pin order
---------

``cfeb_pins.txt`` is a plain text table with one line for every pin,
after a line of column names:

======== ==================================================================
Column   Meaning
======== ==================================================================
pin      port name, with the bit in brackets (``adc_data[17]``)
edge     ``south``, ``east``, ``north`` or ``west``
order    position along the edge, from 1
layer    metal layer of the shape
x_um     centre of the shape, from the lower left corner of the block
y_um     centre of the shape, from the lower left corner of the block
======== ==================================================================

Edges are listed south, east, north and west. South and north pins are
counted from the west end, east and west pins from the south end, by the
centre of the shape. A supply port has one line for each strap end. Two
overlapping shapes make up each strap end, together 3.2 um deep, so its
centre lies 1.6 um inside the edge.

Signal pins are on met2 on the south and north edges and on met3 on the
east edge. The west edge carries only supply pins.

The block is 2029.06 by 1447.04 um (2,936,131 um2), long edge south, and
the macros stand in its western three quarters. Every signal pin lies
over the logic column at the east, so the chip's wiring to the block
stays clear of the macro stack:

=============================== =========== ===================================
Pins                            Edge        Position
=============================== =========== ===================================
``adc_data``, ``adc_frame``     south       x = 1582.63 to 1980.07 um, in bit order
``clk``                         north       x = 1543.99 um, the westmost signal pin
other north pins                north       x = 1575.27 to 1993.87 um
``tp_*``, ``ro_*``              east        y = 517.82 to 1278.74 um
supply strap ends               west, east  104 a side, 13.6 um apart
=============================== =========== ===================================

The outline grew from 1990.88 by 1419.84 um in release 1.0 to give the
channels and the logic column the routing that the specification's 46%
start asks for. Pin order and layers are unchanged, and every position
moved with the outline, so a chip floorplan made for release 1.0 must
take the new ``cfeb_pins.txt`` and ``cfeb.lef``.

================================================ ====== ============ ==============
Ports                                            Edge   Clock        Budget
================================================ ====== ============ ==============
``adc_data``, ``adc_frame``                      south  ``clk``      input 2.2 ns
``fc_l1a``, ``fc_bc0``                           north  ``clk``      input 3.1 ns
``tp_valid``, ``tp_key``, ``tp_shape``,          east   ``clk``      output 2.8 ns
``tp_quality``
``ro_data``, ``ro_valid``, ``ro_last``           east   ``clk``      output 3.0 ns
``ro_ready``                                     east   ``clk``      input 3.0 ns
``reg_req``, ``reg_we``, ``reg_addr``,           north  ``reg_clk``  in and out
``reg_wdata``, ``reg_rdata``, ``reg_ack``                            20 ns
``scan_in``, ``scan_out``                        north  both         in and out
                                                                     20 ns, shift
``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``,  north
``scan_en``, ``scan_mode``
================================================ ====== ============ ==============

The 145 ADC pins lie along the south edge in bit order, which is layer
order, with ``adc_frame`` last.

Port budgets
------------

An input budget is the latest arrival of the input after the clock edge,
and an output budget is the time that the receiver needs after the pin
before the next edge. Both count from the mean clock arrival at the
block's registers, not from the clock pin. Minimum input and output delays
are 0 ns. The block's constraints drive every input with
``sky130_fd_sc_hd__buf_4`` and load every output with 20 fF, and the
hand-off constraints keep both.

The sign-off finds the mean arrival on the layout itself. The chip has no
copy of that lookup, so the hand-off constraints name, for each clock, the
register of the routed block whose clock arrival is nearest the mean at
every corner, as the ``-reference_pin`` of the port delays. The names
differ between builds of the layout.

In a flat timing run of the chip, the block's netlist and its SPEF
(``read_spef -path`` with the instance name) take the place of the
models. The block's own exceptions (the register port crossing and the
reset bounds) then apply with the instance path put in front of their
cell and pin names.

Clocks
------

============ =========== ========== =========================================
Clock        Frequency   Period     Notes
============ =========== ========== =========================================
``clk``      80.16 MHz   12.475 ns  core, twice the bunch clock
``reg_clk``  20 MHz      50 ns      register port, asynchronous to ``clk``
============ =========== ========== =========================================

In ``shift`` both clocks run at 20 MHz. The block creates no generated or
divided clock. Setup uncertainty is 0.2 ns and hold uncertainty 50 ps on
both clocks.

Insertion delay
~~~~~~~~~~~~~~~

The insertion delay of ``clk`` stays at or below 3.5 ns at the ``ss``
and ``ff`` corners. The chip clocks the ADC block and the serializers at
3.5 ns on its own tree and exchanges data with this block
system-synchronously. The chip's tree must therefore add the difference
between 3.5 ns and the block's insertion delay ahead of the ``clk`` pin.
The models give the block's own figure at each corner as the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of ``clk``, from
the pin to the earliest and the latest register or SRAM clock pin, without
derates. The clock check counts the same delay from the input of the
constraints' driving cell (``sky130_fd_sc_hd__buf_4``) ahead of the pin,
so its figure also holds that cell's delay. The measured insertion delay
and skew are in the results table of the README, and ``make
handoff-check`` prints both ends of each clock's tree as the models hold
them.

Release 1.4 keeps the designed tree of release 1.3, with the gated groups
on positions of their own, and its leaves are sized again on the routed
layout: heavy early leaves are split, and the port registers are matched to
the ``clk`` mean (Runs, r24, r27, r31, r36, r38 and r39). On its base
(flow of the release commit) the clock check gives, on OpenROAD's
extraction as the sign-off reads the layout, from the driving cell's input
to the register and SRAM clock pins (ns):

============== ======== ========== ======== ========== ========
Corner         Clock    Earliest   Mean     Latest     Skew
============== ======== ========== ======== ========== ========
ss_100C_1v60   clk      2.861      2.997    3.151      0.290
tt_025C_1v80   clk      1.585      1.670    1.775      0.190
ff_n40C_1v95   clk      1.053      1.110    1.179      0.126
ss_100C_1v60   reg_clk  0.652      0.680    0.697      0.045
tt_025C_1v80   reg_clk  0.367      0.383    0.394      0.027
ff_n40C_1v95   reg_clk  0.245      0.257    0.265      0.020
============== ======== ========== ======== ========== ========

Earliest, mean and skew are over the registers; latest is over the
registers and SRAM clock pins. Earlier bases were read on the router's own
extraction, whose arrivals differ from these by up to 0.09 ns (release
1.3's ``clk`` read 3.206 ns at ss and 1.162 ns at ff at its latest sink
there), so a chip tree balanced to an earlier base must be balanced again
to the figures above.

The latest sink moved by 0.027 ns at ss over three placements of the same
scripts (Runs, r39). The ECO revisions keep the base's tree. The clamp adds
no register, so no sink is added.

Once ``clk`` is balanced this way, the port budgets above count from the
same clock edge as the neighbours' registers: the 221 port registers lie
within -0.045 to +0.034 ns of the ``clk`` mean at ss, -0.031 to +0.028 ns
at tt and -0.027 to +0.019 ns at ff (Runs, r39). A block clocked early or
late shifts every ``clk`` budget by the same amount.

``reg_clk`` needs no balancing. Its ports are budgeted against ``reg_clk``
alone, and the crossing to ``clk`` is inside the block.

Resets
------

``rst_n`` resets the core domain and ``reg_rst_n`` the register port front
end. Both are active low, may be asserted at any time without regard to
either clock, and are released inside the block through two-flop
synchronizers. Each must be held low for at least 150 ns. The interface
note gives what a reset of one domain alone does, and when the first
access after a release is served.

- No port accepts a transfer while the logic behind it is in reset.
  ``tp_valid``, ``ro_valid`` and ``ro_last`` are 0 from the cycle that
  ``rst_n`` is asserted, and ``reg_ack`` is 0 while ``reg_rst_n`` is
  asserted and from the third ``reg_clk`` edge after ``rst_n`` is
  asserted.
- The block bounds the wire from each reset pin to its synchronizers to
  one ``clk`` period, without clock latency, and has no hold check on it.
  The models cannot hold that bound (see Timing models). The chip should
  keep its own rule for asynchronous resets, or time the bound flat from
  the hand-off constraints.
- ``scan_mode`` holds both resets released, so the chip's reset sources
  do not disturb scan shift.

Power
-----

The supplies are ``VDD`` and ``VSS``. Each met5 strap of the block runs
from the west to the east edge, and each end of a strap is a supply pin
on met5. There are no other supply pins, and there is no supply
connection on the north or south edge.

The block joins the chip's met5 grid only at these strap ends, on the west
and east edges. The chip's met5 straps must end on the block's pins at the
positions of the pin table. The abstract closes met1 to met5 over the
whole block apart from the pins, and no chip wire or strap may cross it.

Static IR drop must stay within 3% per rail, with 5 mW for each SRAM
macro. The block's sign-off feeds its grid at the strap ends alone and
measures the drop from there to every cell. The chip's drop up to the
strap ends adds to that, and the chip's grid must keep its own drop at the
strap ends within the part of the 3% that the block leaves. The block's
measured share is in the results table of the README.

The sign-off's power estimate at tt on the workload, with 5 mW for each
SRAM macro as the limits state, is 105.28 mW for the release 1.4 base:
67.43 mW in the macros, 13.33 mW in the clock tree, 13.39 mW in the
registers and 11.14 mW in other logic (Runs, r39). Release 1.3's base came
to 116.81 mW, 11.53 mW more, almost all of it in the registers and the
tree that clock gating now stops. The ECO revisions differ by less than
0.4 mW. The macro figures rest on the SRAMs' typical views, so all of
these are estimates, and a chip budget should keep a margin on them.

Scan
----

The block has full scan with eight chains. Chains 0 to 6 hold the ``clk``
domain and chain 7 the ``reg_clk`` domain. No chain crosses a clock
domain. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. The chain
lengths are in the scan chain report of the placement stage.

====================== ============= ============= =========================
Mode                   ``scan_mode`` ``scan_en``   Clocks
====================== ============= ============= =========================
``func``               0             0             ``clk`` 80.16 MHz,
                                                   ``reg_clk`` 20 MHz
``shift``              1             1             both 20 MHz
====================== ============= ============= =========================

- ``scan_en`` and ``scan_mode`` are static in each mode and carry no arcs
  in the models.
- ``scan_out`` is 0 while ``scan_mode`` is 0.
- The clock gates pass the clock while ``scan_en`` is 1.
- Only these two modes are timed. A capture cycle with ``scan_mode`` at 1
  and ``scan_en`` at 0 is not timed.

Revisions
---------

The base revision truncates a capture window that crosses strip 0 or 7 and
fills the missing strips with zeros. Both ECO revisions clamp the window
inside the band (strips 0 to 4 or 3 to 7) and record the clamped start in
the header's window start field, which then lies in 0 to 3. Each is
applied to the routed base block as a script. Macros, the clock tree, the
pins and the outline are the same in all three.

- ``cfeb_eco`` adds five cells beside the copy engine and the strip
  registers, so every mask changes.
- ``cfeb_metal`` makes the same clamp from the base revision's spare
  cells (doc/spec.rst, Spare cells). No cell is added, moved or removed,
  and only the masks in the table below change, so it can follow base
  layers that are already made.
- The outline, pins, pin order and obstructions of the three abstracts
  are the same, so the chip's floorplan and grid serve any revision.
- GDS, netlists, parasitics and timing models differ, and are swapped
  together.
- The choice follows the readout unpacker of the off-detector trigger
  board. If it accepts clamped windows, an ECO revision is taken, the
  metal-only one once the base layers are released. Otherwise the base
  revision is taken.

All three revisions are held to the same sign-off limits. Their results
are in the results table of the README.

Masks of the metal-only revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make mask-list`` compares the GDS of the base and metal-only revisions
layer by layer. A layer whose digest differs is compared by its merged
geometry, and a layer counts as changed only where the two differ by
area. On the released base of release 1.3 (the release commit, after the
leaf trim) the metal-only clamp changes these masks:

======== ============= ======================== =============================
Layer    GDS           Shapes, base and metal   Difference (merged geometry)
======== ============= ======================== =============================
mcon     67/44         5,913,518 and 5,913,523  17 shapes, 0.491 um2
met1     68/20         7,255,252 and 7,255,354  60 shapes, 109.373 um2
via      68/44         2,283,251 and 2,283,304  91 shapes, 2.047 um2
met2     69/20         5,028,122 and 5,028,285  75 shapes, 96.000 um2
via2     69/44         102,018 and 102,054      64 shapes, 2.560 um2
met3     70/20         385,022 and 385,156      55 shapes, 236.662 um2
via3     70/44         66,839 and 66,879        48 shapes, 1.920 um2
met4     71/20         92,448 and 92,522        24 shapes, 383.338 um2
======== ============= ======================== =============================

Every other layer is unchanged, via4 and met5 and all layers below mcon
included. li1 holds five more shapes, the li1 pads of the vias onto the
five spare outputs, which lie inside the cells' pins, so its merged
geometry and its mask are the same. The labels and pin purposes of every
metal are unchanged as well. The supply nets' special wires and vias are
the same in both DEF files (``make supply-wires-check``).

Limits of the views
-------------------

- The SRAM macros have typical views only (``tt``, 1.8 V, 25 C). The
  ``ss`` and ``ff`` models use those views with a 10% derate on the
  macros, and every figure that rests on them is an estimate. No port's
  path reaches an SRAM, so the port arcs do not. The
  ``min_clock_tree_path`` of ``clk`` at ``ss`` and ``tt`` ends at an SRAM
  clock pin, and the load of that pin comes from the typical view, so that
  arc is an estimate. The ``minimum_period`` arc covers every path inside
  the block, those through the SRAMs included. In the build checked below
  it is set at ``ss`` by a path from the pedestal bank into the hit
  finder, which passes no SRAM.
- The models hold the boundary arcs only. Paths from register to register
  inside the block, including the register port crossing, are timed by
  the block's own sign-off and are not repeated in them.
- ``reg_wdata[15:12]`` are not read, and ``scan_en`` and ``scan_mode`` are
  held in both modes. In ``func`` the scan chain ports are held as well.
  These pins have no arcs.
- The models carry no power tables.
- The abstract has no inner wiring. An LVS of the chip must use the GDS
  and ``cfeb_pg.v``, because an LVS from the abstract reports false opens.

Read-back check
---------------

``make handoff-check`` reads the base revision's views back, and ``make
handoff-check-eco`` the ECO revision's. Each builds nothing and fails on a
missing or empty view, a line it cannot parse, a missing section or any
difference below. It runs in OpenROAD, so the timing is redone by a timer
other than the router's.

- Every view is present, begins as its format does, and matches
  ``cfeb.sha256``, which lists exactly these views. ``cfeb.gds`` is the
  layout's own GDS.
- The constraints source nothing, hold no condition, read no flow
  variable, create both clocks and propagate them.
- The abstract's size is the die's. Its pins equal the final DEF's in
  name, direction and use, and on every layer the union of each pin's
  shapes equals the layout's, so layer, edge and position agree. Every
  shape lies on an edge, no obstruction covers a pin, and every routing
  layer is closed.
- Every line of ``cfeb_pins.txt`` is one merged shape of the DEF, with its
  edge, layer and centre to 1 nm, the edges come in the stated order and
  each edge is numbered from 1 along it.
- Each model is the library ``cfeb_<mode>_<corner>`` with one cell
  ``cfeb``, the nominal temperature and voltage of its corner, and one pin
  for each port of ``cfeb.v`` with its direction.
- For each corner and mode, in a session of its own, the block is timed
  from ``cfeb.v``, that corner's SPEF and the mode's hand-off constraints,
  as the models are written (see Timing models), with each port against
  one clock at a time. Every setup and hold arc of an input, both
  clock-to-output groups of an output and the clock tree arcs are
  compared with the timer, rise and fall, at two points: no slew and no
  load, which falls on the first entry of every table, and 0.1 ns slew
  with 20 fF load, between entries. An arc that one side has and the other
  lacks fails as well. The clock pins' ``min_pulse_width`` and
  ``minimum_period`` arcs are not compared.

The two timers' delay calculators differ a little. On the views below the
model and the timer differed by at most 6.3 ps on the ``func`` arcs and
by 12.5 ps on a ``scan_out`` arc at ``ss`` (0.2% of 5.7 ns). We allow
5 ps plus 0.5% of the timer's figure, about three times the largest of
these. It still fails on a derate left out (5% of an arc, about 28 ps on
the shortest clock-to-output arc, 0.55 ns from ``reg_clk`` to ``reg_ack``
at ``ff``) and on a table entry changed by 0.1 ns, both seen below. A
model of another corner is off by far more, since the insertion delay of
``clk`` alone averages 3.05 ns at ``ss`` and 1.66 ns at ``tt``.

The router's timer takes the inputs of a gate that carry one signal as
switching together, and the sign-off's timer takes them one by one. The
models are written with the inputs taken one by one, because the first
views of release 1.3 failed on the hold of ``ro_ready`` at ``ss`` (1.906
ns in the model against 1.840 ns in the timer), where ``ro_ready``'s
earliest path passes an ``o32ai_1`` whose A3 and B2 take two copies of one
net (Runs, r24).

The check was run on the three revisions of release 1.3, after ``make
handoff handoff-eco handoff-metal``:

========== ====== ====== =============== =============== ===============
Revision   Pins   Pin    Arcs compared   Largest         Result
                  lines  per corner      difference
                         (func, shift)
========== ====== ====== =============== =============== ===============
base       261    467    1888, 2008      12.5 ps         pass
all-layer  261    467    1888, 2008      12.5 ps         pass
metal-only 261    467    1888, 2008      12.5 ps         pass
========== ====== ====== =============== =============== ===============

The largest difference is ``scan_out[4]``'s late rise at ``ss`` in shift
mode. In ``func`` mode no arc differs by more than 6.3 ps at ``ss``, 2.7 ps
at ``tt`` and 2.0 ps at ``ff``.

``cfeb.lef`` and ``cfeb_pins.txt`` are the same byte for byte in the three
folders. The constraint files differ only in the register that the port
budgets refer to, the one whose clock arrives nearest the mean, which the
rerouted nets of an ECO move by a few picoseconds.

The largest difference is on a ``scan_out`` arc at ``ss`` in shift mode,
within the tolerance of 5 ps and 0.5% of the timer's 5.7 ns.

On the views as first written, the check failed in three places, and
``flow/handoff.tcl`` and ``scripts/handoff_sdc.tcl`` were changed:

- The constraints propagated the clocks only when a flow variable was
  set, so a chip's session timed the routed block with ideal clocks, and
  the case analysis of the test controls hung on a second variable.
- Every clock-to-output arc lacked the derates, by up to 0.29 ns at
  ``ss`` (``ro_data[10]`` rising: 4.368 ns late and 4.366 ns early in the
  model, against 4.585 ns and 4.149 ns in the timer), while every input
  check agreed.
- The pin table numbered the east edge by the lower end of each shape,
  which in three places put a supply pin ahead of a signal pin whose
  centre lies lower.

It was also seen to fail on a copy with one pin moved in the abstract,
with one entry of a model changed, with a SPEF removed, and with a line
that it cannot parse in the abstract and in a model.

Acceptance
----------

The views of the three revisions are ready for the chip owner's
acceptance, which takes place outside this repository. What we checked is
the list above, on the build named there. The GDS is checked only as the
layout's own file, and the netlists, SPEF and constraints only as far as
the timing comparison reads them.
