Thulite-CFEB integration notes
==============================

``cfeb`` is a flat hard block on sky130hd. It holds the whole digital core
of the front end (input packer, charge history, hit and pattern finder,
queue manager, readout formatter and register port) with its eight SRAM
macros, and runs at 80.16 MHz. Signals use met1 to met4 and
the supply grid uses met4 and met5. The block is delivered in two
revisions with the same outline, pins and clock tree, which differ only in
how a capture window at the edge of the strip band is handled.

What is seen at the ports and in the registers is specified in the
interface note (Thulite-CFEB interface), and the design itself in the
Thulite-CFEB specification.

Views
-----

``make handoff`` writes the base revision's views to
``build/cfeb/handoff/``, and ``make handoff-eco`` writes the ECO
revision's to ``build/cfeb_eco/handoff/``. Both read the final routed
database of their revision and build it first if needed. The two folders
hold the same set of files.

============================== ===================================================
File                           Contents
============================== ===================================================
``cfeb.gds``                   merged layout with the standard cells and SRAMs,
                               pin shapes also drawn on the metal's drawing layer
``cfeb.lef``                   abstract with size, pins, antenna data and
                               obstructions
``cfeb.v``                     routed netlist without fill and tap cells, for
                               timing and simulation
``cfeb_pg.v``                  routed netlist with every cell and the supply
                               connections, for LVS
``cfeb_<corner>.spef``         extracted parasitics, for flat timing of the chip
``cfeb_<mode>_<corner>.lib``   timing model of the block as one cell
``cfeb_<mode>.sdc``            constraints of each mode in one file
``cfeb_pins.txt``              pin order
``cfeb.sha256``                checksums of the files above
============================== ===================================================

The corners are ``ss_100C_1v60``, ``tt_025C_1v80`` and ``ff_n40C_1v95``.
The parasitics are extracted with the sky130A rules for maximum, nominal
and minimum interconnect at those corners in turn. The modes are ``func``
and ``shift``.

Each timing model is written in a session with only its own corner loaded,
because a model written with several corners loaded takes the slow
corner's clock-to-output at the fast corner too. The models are written
without the driving cell of the constraints, because the chip drives the
ports with its own cells and the driver's delay would otherwise be part of
every arc.

Use the ``func`` models for functional timing and the ``shift`` models for
scan shift. They are not two corners of one cell, because each mode holds
the test controls at its own values and so has its own set of arcs.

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
counted from the west end, east and west pins from the south end. A supply
port has one line for each strap end.

Signal pins are on met2 on the south and north edges and on met3 on the
east edge. The west edge carries only supply pins.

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
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of ``clk``. The
measured insertion delay and skew are in the results table of the README.

Once ``clk`` is balanced this way, the port budgets above count from the
same clock edge as the neighbours' registers. A block clocked early or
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
  ``rst_n`` is asserted, and ``reg_ack`` is 0 while either reset is
  asserted.
- The block bounds the wire from each reset pin to its synchronizers to
  one ``clk`` period and has no hold check on it. The ``func`` models show
  that bound as setup arcs of ``rst_n`` and ``reg_rst_n`` against the
  clocks. The chip can time them so or keep its own rule for asynchronous
  resets.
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
fills the missing strips with zeros. The ECO revision clamps the window
inside the band (strips 0 to 4 or 3 to 7) and records the clamped start in
the header's window start field, which then lies in 0 to 3. The ECO is
applied to the routed base block as a script and adds or moves at most
200 cells beside the copy engine. Macros, the clock tree, the pins and the
outline are the same in both.

- The outline, pins, pin order and obstructions of the two abstracts are
  the same, so the chip's floorplan and grid serve either revision.
- GDS, netlists, parasitics and timing models differ, and are swapped
  together.
- The choice follows the readout unpacker of the off-detector trigger
  board. If it accepts clamped windows, the ECO revision is taken.
  Otherwise the base revision is taken.

Both revisions are held to the same sign-off limits. Their results are in
the results table of the README.

Limits of the views
-------------------

- The SRAM macros have typical views only (``tt``, 1.8 V, 25 C). The
  ``ss`` and ``ff`` models use those views with a 10% derate on the
  macros. Every figure that rests on an SRAM path is an estimate.
- The models contain the block's on-chip variation derates (5% on cells
  and nets, 10% on the SRAMs). The chip should not derate the ``cfeb``
  cell again.
- The models hold the boundary arcs only. Paths from register to register
  inside the block, including the register port crossing, are timed by
  the block's own sign-off and are not repeated in them.
- ``tp_shape[3]`` is constant in this build and ``reg_wdata[15:12]`` are
  not read, and these pins have no arcs.
- The models carry no power tables.
- The abstract has no inner wiring. An LVS of the chip must use the GDS
  and ``cfeb_pg.v``, because an LVS from the abstract reports false opens.
