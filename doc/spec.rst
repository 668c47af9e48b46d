Thulite-CFEB specification
==========================

Thulite-CFEB is the digital core of a 48-strip cathode strip chamber
front end. It takes six layers of eight strips from the ADC block at
20.04 MS/s, finds local charge tracks and sends the best one to the
trigger link every sample, keeps a 4 us charge history, copies a window
of that history into an event slot on each pretrigger, and reads accepted
events out with pedestals subtracted. It is one flat level, ``cfeb``, on
sky130hd with eight SRAM macros. The ECO revision ``cfeb_eco`` is the
same level with the edge-window clamp.

What is seen at the ports and in the registers is given in the interface
note (Thulite-CFEB interface), and this document does not repeat it. Here
we describe how the block is built, and derive its main sizes and margins.

Clocks, resets and modes
------------------------

=========== ========== ========= =================================================
Clock       Frequency  Period    Use
=========== ========== ========= =================================================
``clk``     80.16 MHz  12.475 ns core, twice the bunch clock
``reg_clk`` 20 MHz     50 ns     register port front end, asynchronous to ``clk``
=========== ========== ========= =================================================

- A sample is four ``clk`` cycles and a bunch crossing two. Both are
  clock enables from a word counter that ``adc_frame`` aligns. There is
  no generated or divided clock.
- The modes are ``func`` and ``shift``. In ``shift`` both clocks run at
  20 MHz and ``scan_en`` and ``scan_mode`` are 1. Chains 0 to 6 hold the
  ``clk`` domain and chain 7 the ``reg_clk`` domain.
- ``rst_n`` and ``reg_rst_n`` are asserted asynchronously and released
  through a two-flop reset synchronizer in their own domain. ``scan_mode``
  holds both released.
- Each domain also sees the other domain's reset, through a reset
  synchronizer and one more flop, as a synchronous clear of its end of
  the register crossing. That clear arrives one edge before a toggle that
  the other reset has cleared can pass the two-flop toggle synchronizer,
  so no access is started by a reset, and no flop of a running domain
  changes asynchronously because of the other domain's reset.
- Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells behind the
  ``clock_gate`` wrapper, with the test enable on ``scan_en``. They gate
  the pedestal and threshold banks, and the copy and formatter datapaths.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A reset must reach both ends of the crossing. The own domain is cleared
at once. The other domain's synchronous clear needs one edge of that
domain's clock while the reset is still asserted, plus the capture edge
of the reset synchronizer, so at most two periods of the slower clock
(100 ns). We specify 150 ns (three ``reg_clk`` periods, twelve ``clk``
cycles), which leaves a third period for the clock edges to fall anywhere
in the pulse.

Units
-----

============================= ============================================== =========================================================
Unit                          Modules                                        Job
============================= ============================================== =========================================================
Input packer                  ``input_packer``                               pin registers, word counter, crossing counter, 576-bit
                                                                             sample register, history writes
Charge history                ``charge_history``, ``sram_256x32``,           six history macros, one per layer, with a read slice
                              ``read_slice``                                 beside each
Hit and pattern finder        ``trigger_unit``, ``strip_banks``,             pedestal and threshold banks, hits and half-strips,
                              ``hit_finder``, ``pattern_finder``,            layer counts per key and shape, best pattern, pretrigger
                              ``pretrigger``
Queue manager                 ``capture_unit``, ``queue_manager``,           slot table, L1A match, readout queue, copy engine and the
                              ``copy_engine``, ``sram_512x32``               two event buffers
Readout formatter             ``readout_formatter``                          pedestal subtraction, CRC-16, valid/ready stream
Register port                 ``register_port``, ``register_file``           request/acknowledge crossing, register map, counters
Wrappers                      ``reset_sync``, ``sync_2ff``, ``clock_gate``,  reset and data synchronizers, clock gates, scan outputs
                              ``scan_port``
============================= ============================================== =========================================================

Input packer
~~~~~~~~~~~~

The packer registers ``adc_data`` and ``adc_frame`` at the pins. Three
words are held in an assembly register, and with word 3 the whole
sample (48 strips of 12 bits) is loaded into the sample register, from
which the hit finder works for four cycles. The same sample is written
to the history as three 32-bit words per layer at address 3r + w, where
r is the ring slot (0 to 79, 4 us) and w the word. Only 240 of the 256
words of each macro are used. The ring is written from the first
``adc_frame`` after a reset.

Hit and pattern finder
~~~~~~~~~~~~~~~~~~~~~~

The hit finder subtracts the pedestal of every strip, compares with the
layer's threshold and the two neighbours, and sets one half-strip bit
per hit. The pattern finder counts, for each of the 16 key half-strips of
layer 2 and each of ``NUM_SHAPES`` shapes, the layers with a hit inside
the shape, picks the best shape of each key, and then the best key in two
stages of four. The shapes are straight lines across the six layers with
bends of 0, +-1 to +-4 half-strips over two layers, three half-strips
wide in each layer.

Pretrigger
~~~~~~~~~~

A pulse stays above threshold for several samples, so a rule on quality
alone would fire on each of them and place the window early. The block
instead follows the six-layer charge of each strip in time and raises
one pretrigger at the charge peak, once the next sample shows the fall.
The level test looks at the peak sample and the one after it, and at
the keys of the strip and its neighbours, because a late layer can
bring the quality up one sample after the peak and the best key can move
to the next strip. The strip must also be the largest among its
neighbours, so one track spread over two strips raises one pretrigger.
A hold-off per strip blocks a second pretrigger from a ringing pulse. A
peak must be sample 2 or later after a reset, so the window never reaches
a ring word written before the reset.

Capture
~~~~~~~

A pretrigger is taken only when a slot is free and no capture runs. The
copy engine then loads the window start (the key strip less 2) into one
register, reads the six history macros in lockstep one sample (three
words) at a time from p-2 to p+5, extracts the five-strip window in the
read slice beside each macro, and packs the 360 bits of a sample into a
bit stream that leaves 64 bits a cycle into the event buffers. The slices
merge their windows column by column, so one 60-bit window bus runs along
the read channel to the copy engine.

The slot entry, the header's window start and the formatter's pedestal
index all come from the value stored with the slot, so the ECO revision
changes the input of one register.

Slots, L1A match and readout order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Eight slots of 64 word pairs are held in the two event buffers, slot s at
addresses 64s to 64s+63. A slot is allocated at the take, held for the
L1A latency and window counted from its peak crossing, and then either
joins the readout queue at its L1A or is freed. The formatter reads the
queue head once its capture has ended, and frees the slot after the
trailer has left. The lifecycle was model-checked at two slots before the
queue manager was integrated (Thulite-CFEB slot protocol models).

Readout formatter
~~~~~~~~~~~~~~~~~

The formatter reads a slot's 45 word pairs, unpacks the 12-bit values,
subtracts the pedestals of the stored window through the pedestal mux at
the banks (saturating at 0), repacks them, and sends header, 90 data
words and trailer at one word a cycle. The CRC-16 is updated 32 bits a
cycle.

Register port
~~~~~~~~~~~~~

A four-phase request on ``reg_clk`` is captured into held address and
data registers and crosses as a toggle through a two-flop synchronizer.
The core performs the access, holds the read data and returns an
acknowledge toggle. The held registers have no reset and are stable while
their toggle crosses.

Derived sizes and margins
-------------------------

Trigger path
~~~~~~~~~~~~

Word 3 of a sample is on ``adc_data`` in cycle 0, and the trigger
primitive must be on ``tp_*`` by cycle 14. The table gives what is
registered at the end of each cycle.

===== ====================================== ======================================
Cycle Primitive path                         Pretrigger path
===== ====================================== ======================================
0     input register (word 3)
1     sample register (576 bits)
2     pedestal-subtracted charge
3     hits and half-strip bits               three-layer partial sums per strip
4     layer count per key and shape          six-layer charge Q[j]
5     best shape, first half
6     best shape, each key's quality
7     best of 16, first two levels           near quality N[j]
8     best of 16, last two levels            candidates of the previous sample, from
                                             Q compared in this cycle
9     ``tp_*`` output register               selection, 8 to 4
10    ``tp_*`` on the pins                   selection, 4 to 2
11                                           selection, 2 to 1, hold-off update
===== ====================================== ======================================

The primitive latency is 10 cycles, which leaves 4 of the 14 for timing
repair. With nine shapes a one-stage best shape would take well over six
cell levels, so it takes two stages, and the hits and half-strip bits
share one. The pretrigger of peak p is decided with sample p+1 and is on
the queue's input in cycle 12 after word 3 of p+1.

Capture time
~~~~~~~~~~~~

Every capture runs the same schedule, counted in cycles after the take.
The six history macros are read in lockstep in three of every six cycles
from cycle 1 to 48, each slice loads a sample's window every six cycles,
one layer window (60 bits) enters the packer in each of cycles 7 to 54,
and the 45 slot writes fall between cycles 8 and 55. The capture length
is therefore 55 cycles, against the 64 allowed. Sample p+5 is complete in
the history at the end of cycle 6 after the take and is first read in
cycle 43, a margin of 37 cycles. A schedule that does not depend on the
data keeps the take rule simple: the queue only needs to know that no
capture runs.

Readout rate
~~~~~~~~~~~~

An event is 92 words. The formatter works on one layer group of a sample
(60 bits) at a time, so each group uses one pedestal window, and keeps a
four-word output queue. With ``ro_ready`` held high the next header
follows the previous one after 100 cycles, against the 128 required. The
next event is taken once the trailer has entered the output queue, and
events do not overlap in the formatter.

Size
~~~~

The plan expected about 37,000 cells and made ``NUM_SHAPES`` the sizing
parameter. Each shape costs about 330 cells, so the whole range from 3 to
9 shapes moves the design by only about 2,100 cells. We set
``NUM_SHAPES`` to 9, which comes nearest, and correct the planned size to
29,000 cells rather than pad the design. The first synthesis of the full
design at 9 shapes gave the figures below, from the hierarchical count
that the synthesis script makes besides the flat netlist.

============================= =======
Unit                          Cells
============================= =======
Input packer                  3,385
Charge history with slices    3,343
Queue manager                 2,372
Copy engine                   1,095
Strip banks                   1,386
Hit finder                    5,562
Pattern finder                3,447
Pretrigger                    2,242
Readout formatter             4,001
Register file                 1,127
Register port                 206
Top level and wrappers        465
Total                         28,830
============================= =======

The flat netlist had 28,998 cells, of which 7,524 are registers. The
netlist of the signed-off layout has 29,984 cells by the sign-off count,
after ``and2_0`` was barred and the constraints changed.

Floorplan
---------

The eight macros stand in three rows at the west: row 1 holds the history
macros of layers 0 to 2 (R0), row 2 those of layers 3 to 5 (MX), and row 3
the two event buffers (R0). Each history column holds layers L and L+3, so
the read data of all six history macros faces the channel between rows 1
and 2, where the read slices sit. No macro is rotated, because their pins
are on met4 at the top and bottom edges and on met3 at the sides. The logic
column stands east of the stack. ``flow/floorplan.tcl`` derives every size
below by query from the netlist, the LEF pin map and the locked limits, and
writes the figures to ``reports/floorplan/floorplan.rpt``.

Outline
~~~~~~~

Utilization is the standard-cell area (scan flops at their scan twin's
area, and taps) over the placeable area, which is the core less the
macros, their keep-outs, the gaps between macros, the west corridor and
the channels' routing strips. The outline is 1.4:1 with the long edge
south. It is solved from 46% together with the channels, and the locked
die area of at most 2,940,000 um2 bounds it.

========================================= ===================================
Figure                                    Value
========================================= ===================================
standard cells with scan flops            374,389 um2, 388,898 um2 with the taps
macros                                    1,713,352 um2
outline solved at 46%                     2,953,962 um2, routing strips at 0.70 of their nets
die at the goal                           2029.06 x 1447.04 um, 2,936,131 um2, 1.402:1
core                                      2008.82 x 1425.28 um
keep-outs, gaps, corridor and strips      322,531 um2
start utilization                         47.0%
logic column                              495.42 um wide
========================================= ===================================

The solve at 46% asks for 0.5% more than the goal since the east strip
was widened to 20 um, so the goal binds, the routing strips get 0.68 of
what their nets need and the start is 47.0%, within the two points that
the floorplan check allows. Against the first outline at the goal of
2,830,000 um2 (50.1%, runs r09), the added area went to two places:

- The routing strips, from 0.50 to 0.68 of their nets: the south band's
  strip from 10.88 to 16.32 um, the read channel's from 21.76 to 29.92 um,
  channel 2-3's from 32.64 to 43.52 um and the north band's from 10.88 to
  13.60 um, with 13.7 um more rows beside it from the rounding. In r09
  the north band used 98.5% of its met1 and 90.7% of its met3, and the
  read channel 86.5% and 81.6%.
- The logic column, from 457.24 to 495.42 um, where the global routes
  of r09 and r10 put every edge over the adjusted capacity. The stack's
  east strip takes 10 um of that, because the router's tightest area lay
  over the 10 um strip at the first 46% placement.

Channels
~~~~~~~~

A channel is, from each macro edge outward, the pin access keep-out, a
strip of rows for the cells that serve the pins, and a routing strip
without rows for the nets that run along the channel. Its busiest
cross-section is the mouth at the logic column, where every such net
passes. A register that serves a macro pin sits at that pin, so the net
between them takes no track along the channel. The history macros' read
data and read address are registered at the pins (read slices on the
read edge, read address registers at each macro's write-side east
corner, where most ``addr1`` pins are), so the read channel carries the
60-bit window bus and the slice controls and every write-side channel the
shared read address. The other nets along a
channel are counted by query from the macro pins that face it, a pin on a
side going with the channel nearer to it.

- Keep-outs are two rows in front of an edge with signal pins, one row in
  front of an edge without, and ten sites beside a side with pins. The
  east column's east side gets a 20 um vertical routing strip, because the
  nets of every channel turn north or south there.
- Cell strips are two rows on each macro edge outside the read channel
  (read address registers, repair buffers and the first cells of the
  nets) and six rows on each side of the read channel, from the slices'
  26,560 um2 at 60%. Without rows on the event buffers' edges the logic
  column alone took the cells and the global route overflowed by tens of
  thousands of tracks.
- Routing strips carry their nets on met1 and met3 at a global route
  adjustment of 0.2, 3.53 tracks per um. A cell strip's own wiring is
  budgeted as half its height again of routing strip.
- The gaps between the macros of a row hold no rows and are 24.38 um wide,
  from the pins of the two sides that face them. With rows, the placer
  filled 40 um gaps with slice logic and their vertical layers ran 30 to
  55% over. The gap between the event buffers is the only way between
  channel 2-3 and the north band west of the logic column, and is twice as
  wide.
- The west corridor is 25.30 um and carries the ``addr0``, ``csb0``,
  ``web0`` and event buffer ``clk0`` pins of the west column.

============== ===== ========== ========== ================= ==========
Channel        Nets  Keep-outs  Cell rows  Routing (needed)  Width
============== ===== ========== ========== ================= ==========
south band     115   5.44 um    5.44 um    16.32 (35.30) um  27.52 um
rows 1 and 2   90    10.88 um   32.64 um   29.92 (41.82) um  78.60 um
rows 2 and 3   196   10.88 um   13.32 um   35.36 (60.97) um  59.56 um
north band     68    5.44 um    20.86 um   21.76 (21.99) um  48.06 um
============== ===== ========== ========== ================= ==========

The widths include each SRAM's raise onto the 6.9 um grid and one row of
routing strip moved from the south band to each of the read channel and
channel 2-3, where the first global routes ran a track over while the
south band used 62 to 71% of its met3. The rounding leaves the north band
13.7 um of rows beside its strip. Moving two rows of strip from channel 2-3
to the north band took the north band from 103% to 75% of its met1 at the
global route, but the over-capacity edges moved to the read channel's
mouth (13 of them), so the transfer was not kept (runs, r12). Release 1.3
moves three rows of strip from channel 2-3 to the north band, which lowers
the event buffers by one 6.9 um step. The formatter's read queue spreads
along the north band's east end, so about 145 nets pass there against the
68 pins that the table counts, and 11 of release 1.2's 12 edges over the
adjusted capacity stood at that end while channel 2-3 used under half of
its met1 and met3 (Runs, r22).

Logic column and pins
~~~~~~~~~~~~~~~~~~~~~

The logic column holds, from south to north, the ADC pin registers, hit
finder and banks over the ADC pins, the pattern finder beside the
``tp_*`` pins, the queue manager, and the register file and formatter
beside the ``ro_*`` pins. The 144 ADC pin registers are held in a 40 um
band along the column's south edge, over their pins, because placed
freely some went 500 um north and their hold delay cells drove that wire
past the slew limit. Soft blockages keep the first 40 um of each cell
strip at the channel mouths for repair buffers, and an area of ten rows by 59.8 um
beside the copy engine's window start register, where the read channel
opens onto the column, is kept free for the ECO's cells.

Pins are placed by script from the port list: the 145 ADC pins in layer
order along the south edge under the logic column, the fast commands,
resets, register port and scan on the north edge over the column, the
clock pin on the north edge over the stack's east strip, and the trigger
primitive and readout stream on the east edge.

Power
-----

VDD and VSS rails run on met1, with met4 vertical and met5 horizontal
straps. The met4 core straps repeat every 54.28 um. At half that pitch
every logic column edge that ran a track over at global route lay under a
strap and its via stacks (Runs, r22). The met5 straps cross the macros and join their met4 rings. The
block's supply pins are the met5 strap ends on the west and east edges,
where the chip grid joins it, and the IR analysis is fed only there. The
static drop must stay within 3% per rail with 5 mW per SRAM macro.

Scan
----

Every flop is swapped for its scan twin after the floorplan, and the
chains are stitched by location after a first global placement: chains 0
to 6 hold the 7,476 ``clk`` flops (1,068 each) and chain 7 the 48
``reg_clk`` flops. No chain mixes domains or ends on a synchronizer's
first stage. ``scan_en`` gets a buffer tree. The scan outputs pass
through AND cells with ``scan_mode``, so they are low in functional mode.

Clock tree
----------

The tree is a designed structure that the tree stage draws from the
floorplan in one pass, with fixed settings and no trials. Sinks, gates and
SRAM clock pins are found by query.

=============== ========== ========================================================
Clock           Sinks      Where
=============== ========== ========================================================
``clk``         7,500      about 6,340 registers in the logic column and the pocket
                registers  east of the event buffers, about 920 in the four bands
                           (550 of them in channel 1-2), 24 spare flops
``clk``         16 SRAM    on the macros' edges, in the bands
                pins
``clk``         65 gates   48 pedestal strip and 6 threshold gates of 12 registers,
                           6 slice gates and the copy gate of 124, the formatter's
                           four of 60 to 256
``reg_clk``     48         the register port, below its own pin
                registers
=============== ========== ========================================================

Every ``clk`` register and SRAM pin is seven cells from the port:

=========== ================================== ===================================================
Level       Cell                               Drives
=========== ================================== ===================================================
root        ``clkbuf_16`` under the pin        the two leads
lead        ``clkbuf_16`` (spine),             the two spine drivers, or the crest driver
            ``clkdlybuf4s18_2`` (crest)
segment     ``clkbuf_16``                      the spine down the column's west edge past the
                                               mouths of the northern bands, or from band 1's
                                               mouth past the southern ones, or the crest
                                               across the column's middle
feed        ``clkbuf_16`` or smaller           one net the length of a band (from its mouth) or of
                                               a column strip (from the crest), with its sections
section     ``clkbuf_2`` to ``clkbuf_16``      one net of about 300 um with every position in it
position    ``sdlclkp_2``                      one leaf
leaf        ``clkbuf_2`` to ``clkbuf_16``;     at most 25 registers within 100 um
            after the trim also ``clkbuf_1``
            and ``clkdlybuf4s15`` to ``s25``
=========== ================================== ===================================================

- The column is cut into eight strips of about 60 um and the pocket is a
  strip of its own. Strips and bands both run about 1,400 um, so their
  feeds and sections carry similar wire. No net of the tree is repeated
  between its taps (R17).
- A ``clkbuf_16`` at ss reaches the 0.50 ns slew limit at about 0.3 pF. A
  whole band, 1,500 um of wire with its positions, is about 0.47 pF, so a
  band or strip is driven as sections of about 300 um (about 0.1 to 0.2
  pF) on a feed of about 0.3 pF.
- A leaf carries at most 25 registers (0.043 pF of pins) within a span of
  100 um. Its slew at ss is held to 0.22 ns, which gives 0.15 ns at tt.
  A group that fits a leaf by count but not by span is cut at its widest
  gap, so that a gated group spread over a few clusters takes a leaf for
  each cluster. Port registers take leaves of their own of at most four,
  so that their trim has cells fine enough within the slew bound
  (Runs, r31).
- A band feed with more than four sections gives the farthest third of
  them, at least one, a second feed from the mouth. On the sign-off's
  parasitics, five ``clkbuf_16`` inputs over about 1,380 um of met3 took
  the feeds of bands 1 and 3 to 0.51 and 0.54 ns at ss (Runs, r39). The
  far feed of a band runs its whole length to a single section and is the
  slowest net of the tree, 0.478 ns at ss at band 3.
- The spine is cut at the crest: the spine driver under the root takes the
  feeds of bands 2 and 3, and a second spine driver at the mouth of band
  1, on the spine lead's net, those of bands 0 and 1. One spine driver for
  all eight band feeds read 0.49 ns at ss (Runs, r39).
- The tree stage repairs the input ports' paths with 0.15 ns of hold to
  spare, so that the trim can move early port leaves later.
- Every leaf hangs under a position, and every position is an
  ``sdlclkp_2`` that drives only that leaf (after the trim, that leaf and
  at most one more of split-off port registers, below). A gate whose registers need
  more than one leaf is copied, and the copy takes the original's ``CLK``
  section, ``GATE`` and ``SCE`` nets (R21). An ungated group has an
  ``sdlclkp_2`` with ``GATE`` tied high and ``SCE`` tied low by a
  ``conb_1`` of its own, so the gate's delay, which a buffer would not
  have, is matched by the same cell at every corner (R18).
- A position drives one leaf input of a few fF, where an ``sdlclkp_4`` is
  no faster than an ``sdlclkp_2`` and spends more internal power at every
  edge. On the base of the frozen RTL the ``sdlclkp_2`` took 0.50 mW off
  the clock tree (Runs, r38).
- Spare flops are grouped with the ungated registers of their strip or
  band, so no spare flop has a gate in its clock path (R20). Each SRAM
  clock pin has a position and a leaf of its own beside the pin.
- The root, lead, spine and crest nets carry a rule of twice the width and
  spacing on met3 and met4. Feeds and sections carry their positions along
  their length, where the wider wire's capacitance costs more than its
  resistance saves, so they keep the default width (Runs, r20). Feeds
  carry three times the default spacing on met3 and met4, which took 3 to
  12% of capacitance off them; twice the width and three times the spacing
  on the spine read the same as twice both (Runs, r39).
- Drivers are sized once, level by level from the root, from arrivals at
  ss on a global route of the whole design. The two leads take the pair
  of cells that brings the strips' section drivers to the bands' on
  average, since the strips' wire is on met4 and the bands' on met3, which
  carries half as much again per um, and the feeds are at full size. Below
  the leads, each feed, section and leaf takes the size (``clkbuf_1`` to
  ``clkbuf_16``) that brings its loads nearest to the level's target,
  within 0.40 ns of slew at ss (0.21 ns for leaves). The level's target
  lies midway between the latest of the earliest arrivals that the drivers
  can reach and the earliest of the latest. Leaves of port registers are
  then matched to the mean of all registers.
- The global route prices the bands' sparse channels with the estimate's
  average coupling per um. Against extraction their feed and section
  stages were 0.03 to 0.22 ns too slow by a figure constant along each
  band, while strips, gates and leaves agreed within 0.03 ns. The sizing
  adds these offsets, measured once (Runs, r20).
- ``reg_clk`` has a root under its own pin and a level of leaves, and is
  measured on its own (R19).
- The global route foretells a single leaf's arrival only to within -0.075
  to +0.115 ns of extraction, so a trim stage after routing sizes the
  leaves again on the extracted layout (``flow/trim.tcl``). The trim, the
  clock check and the sign-off read the same extraction, OpenROAD's with
  the corner's rules; the router's own extraction finds 15 to 18% less
  capacitance on the band feeds, and register arrivals at ss 0.05 ns
  earlier to 0.09 ns later (Runs, r39). Each ``clk``
  leaf that drives only registers takes the cell of the leaf list
  (``clkbuf_1`` to ``clkbuf_16``, ``clkdlybuf4s15`` to ``s50``) whose
  latest register comes nearest to a target 0.10 ns below the latest
  register at ss, from below for a leaf before it, with its register pins
  within 0.140 ns of slew at tt and every hold check at its registers at
  its slack or above 0.05 ns. A wider cell takes a free gap within 25 um,
  in its row or two rows off. The gates stay as they are, except below
  for port leaves: a smaller gate added no delay ahead of its leaf, and a
  change to one reroutes its section's net, which moved the latest leaf
  on that section by 22 ps. Only the trimmed leaves' nets are routed
  again. A trimmed leaf whose
  routed pins then read over 0.145 ns at tt chooses again on its new
  wires. The stage count does not change (Runs, r24).
- Port budgets count from the ``clk`` mean, so in the same stage the
  leaves of the 221 port registers take the option that brings their port
  registers nearest the mean of all registers instead, once the other
  leaves have chosen. A port register still more than 0.045 ns from the
  mean at ss (0.040 ns at tt) then trades its clock pin with a register of
  another leaf of the same gating (tied on, or the same ``GATE`` and
  ``SCE`` nets) whose registers all lie within those bounds and read at
  most 0.135 ns of slew at tt, within 80 um and keeping that leaf's span
  within 100 um; the partner is the nearest
  register of that leaf within 0.040 ns of the mean at ss (0.030 ns at
  tt) that is neither a port register nor a spare, and the trade is taken
  only where both registers keep their hold checks above 0.05 ns and
  their setup checks above 0.30 ns with the shift. Both leaves keep their
  register count. Early port registers that no leaf can receive (on
  leaves that a smaller cell would take over the slew bound) are split
  off onto a new leaf under their own gate, with the cell and gap that
  bring them nearest the mean. Late ones are not split: a split adds load
  to the gate, and under another gate the new input wire made them later
  than foreseen (Runs, r27). A port leaf whose registers all lie outside
  the bounds on one side hands the smaller half of them to a new leaf
  under its own gate, so that each part can take a cell between the ones
  that the whole leaf's load allows. Between the delay cells the leaf list
  steps by up to 0.11 ns at ss, so a port leaf of one or two registers
  can find no cell within the bounds. Where that leaf is alone under its
  tied gate, it may also change the gate between ``sdlclkp_1``, ``_2``
  and ``_4``, which moves it by up to about 0.04 ns either way with the
  leaf's input load, and the gate's section net is routed again (Runs,
  r38). After routing, port registers outside
  the bounds choose again and move again for four rounds, and two more
  rounds only choose cells, since a move or a split adds wires that the
  choice cannot yet see (Runs, r36).
- On the gated design a few heavy leaves of gates near the root (the
  readout formatter's read and extract gates above all) sit 0.3 ns and
  more before the latest register, and no slower cell keeps their 20 to
  24 registers within the slew bound. After the first round's choices,
  and before the port leaves are matched, each leaf whose earliest
  register lies more than 0.28 ns before the latest is cut along the
  longer side of its registers into parts of at most five, each further
  part on a new leaf under the same gate. Each part takes the option that
  brings its latest register nearest the mean of all registers within the
  same bounds, so that the mean and with it the port window move little.
  The stage count does not change (Runs, r36).

Stage delays on the base, from the tree stage's global route (Runs, r39):

=========== ======= ======= ======= ======= ======= ======= ======= =========
Corner      Root    Lead    Segment Feed    Section Gate    Leaf    Sum
=========== ======= ======= ======= ======= ======= ======= ======= =========
ss          0.346   0.443   0.415   0.534   0.465   0.365   0.270   2.838
tt          0.203   0.256   0.240   0.314   0.266   0.185   0.153   1.617
ff          0.135   0.164   0.157   0.203   0.168   0.113   0.102   1.042
=========== ======= ======= ======= ======= ======= ======= ======= =========

The figures are means over each level in ns. With the port's own input
transition the register mean on the global route is 2.938 ns at ss, and
2.997 ns in the clock check after extraction.

- Insertion delay must stay at or below 3.5 ns at ss and ff for both
  clocks, where the chip balances the ADC block and the serializers. Our
  aim is 3.3 ns at ss for ``clk``, a skew of 0.30 ns at ss over its
  register clock pins, 0.50 ns of slew at every pin of the tree in every
  corner and mode, 0.15 ns at register clock pins at tt, and the 221 port
  registers within 0.05 ns of the ``clk`` mean at every corner.
  ``make clock-check`` measures all of these per clock on the layout as
  OpenROAD extracts it with each corner's rules, as the sign-off does,
  with the stage count and the spare flops' paths.
- Release 1.4's gated base meets every one of these targets (Runs, r39):
  3.151 ns at ss and 1.179 ns at ff for ``clk``, 0.697 and 0.265 ns for
  ``reg_clk``, a ``clk`` skew of 0.290 ns at ss, 0.478 ns at the slowest
  pin of the tree, 0.142 ns at register clock pins at tt, and the port
  registers from -0.045 to +0.034 ns of the mean at ss, -0.031 to +0.028
  ns at tt and -0.027 to +0.019 ns at ff.
- The base of r38 read 0.467 ns at the slowest pin of the tree and a skew
  of 0.283 ns in the clock check of the time, which read the router's own
  extraction. On OpenROAD's extraction of the same layout its band 1 and
  band 3 feeds reach 0.50 to 0.54 ns, over the limit, and its skew 0.378
  ns (Runs, r39).
- As the clock check then read them, on the router's own extraction,
  release 1.3's base met every one of these targets: 3.206 ns at ss and 1.162 ns
  at ff for ``clk``, 0.789 and 0.301 ns for ``reg_clk``, a ``clk`` skew of
  0.276 ns at ss (0.357 ns before the trim), 0.476 ns at the slowest pin
  of the tree, 0.143 ns at register clock pins at tt, and the port
  registers from -0.044 to +0.040 ns of the mean at ss, -0.023 to +0.019
  ns at tt and -0.013 to +0.014 ns at ff (-0.100 to +0.069 ns at ss
  before the port registers were matched, Runs, r24 and r27).

Spare cells
-----------

The base layers are released before the clamp rule is approved, so the
clamp must also be buildable as a change of metal and via masks alone.
The base revision therefore carries spare cells. The placement stage
creates them after global placement from the spare table at the end of
``flow/settings.tcl`` and places each group by query. A group is named by
its place (``GROUP``) and holds a tie cell ``spare_GROUP_tie``, gates
``spare_GROUP_gN`` and, in some groups, a scan flop ``spare_GROUP_flop``.

Group mix
~~~~~~~~~

A light group holds one gate of each kind that a small fix needs. A full
group has a ``buf_8`` instead of the ``buf_4`` and adds a multiplexer.
Areas are those of the LEF.

============ ========= ===== =====
Cell         Area um2  Light Full
============ ========= ===== =====
``inv_1``    3.75      1     1
``inv_2``    3.75      1     1
``buf_4``    7.51      1
``buf_8``    15.01           1
``nand2_1``  3.75      1     1
``nand3_1``  5.00      1     1
``nor2_1``   3.75      1     1
``nor3_1``   5.00      1     1
``a21oi_1``  5.00      1     1
``mux2_1``   11.26           1
``xor2_1``   8.76      1     1
``maj3_1``   10.01     1     1
``conb_1``   3.75      1     1
Group                  60.03 78.79
============ ========= ===== =====

A scan flop ``sdfxtp_1`` (26.28 um2) is added in one grid group in three.

Ties
~~~~

- Every gate input of a group, and the data input of its flop, is tied to
  the LO output of the group's own ``conb_1`` (net ``spare_GROUP_lo``)
  through a routed wire. A metal change frees an input by cutting that
  wire and connects it to the new signal. The HI output and every gate
  output are left open. The router chooses the layers. On the released
  base the 82 tie nets are met1 but for 204 short met2 and 4 met3
  segments where a group's row was crowded.
- Gates, ties and tie nets are dont_touch. A light group's tie drives 21
  gate inputs and a full group's 24, more than the fanout limit of 20
  that placement repair works to, and a buffered tie net would put a
  buffer, not the tie cell, at the far end of the wire that the change
  cuts.

Placement of the groups
~~~~~~~~~~~~~~~~~~~~~~~

- A grid of light groups covers the logic column in 5 columns and 14 rows
  (``col_R_C``, row R from the south, column C from the west).
- The third macro row (the event buffers) is 73 um narrower than the
  history rows, and the pocket east of it holds registers that are over
  100 um from the grid. Each of the four grid rows that cross the pocket
  adds one light group there (``col_R_p``), spread evenly over the
  pocket's height.
- Each channel and band gets one light group at the centre of its
  registers (``chan_*``).
- The full groups ``window_0`` and ``window_1`` stand beside the ECO
  reserve of the window control, where the clamp needs its gates. The
  full groups ``strip_0`` and ``strip_1`` stand beside the strip registers
  ``u_trigger.u_pretrigger.pt_strip``, where the clamp needs the source
  buffer that carries a strip bit to the reserve. On the base with
  spares the all-layer clamp takes ``inv_1``, ``maj3_1`` and two
  ``buf_8`` (Edge-window clamp ECO, Results).
- Flops stand in the grid groups whose index 5R + C, counted along the
  rows, is a multiple of three. Because five is not a multiple of three,
  the flop groups move by one column from row to row, and every grid
  group without a flop has a neighbour with one, at most one pitch away.
- The channel and full groups get no flop. The latest branches of the
  clock tree run in the channels, and a sink added there would make them
  later (Design review, R14). Each spare flop is clocked from the nearest
  leaf of the tree and stitched into the chain after its nearest core
  flop, so a change that uses it needs no new clock branch and leaves the
  chains whole. The tree is built on the placement that carries the
  spares.

Budget and pitch
~~~~~~~~~~~~~~~~

The room for spares is what the start utilization leaves. The released
base has 388,898 um2 of cells and taps over 827,247 um2 of placeable
area, a start of 47.0%, with the die at its goal. At 48.0% the same area
holds 8,180 um2 more. We budget spares at about 6,000 um2, so the start
stays at or below about 47.7% and repair keeps some of the room.

- The four full, four channel and four pocket groups take 315, 240 and
  240 um2, which leaves 5,205 um2 for the grid.
- A grid group costs 60.03 um2 and a third of a flop, 68.79 um2 on
  average, so the grid can hold at most 75 groups. Over the logic column
  of 495.42 by 1425.28 um that is a pitch of about 97 um.
- We take five columns of 99.1 um and fourteen rows of 101.8 um. The grid
  cells are nearly square, and the grid costs 4,833 um2.
- No point of a grid cell is further from its centre than half the
  diagonal, which is 71 um for 99 by 102 um. With every group at its cell
  centre, every point of the logic column east of the stack is within
  about 71 um of a group.

The table gives the totals from the group mixes.

============ ====== ===== ==== ===== ========
Kind         Groups Gates Ties Flops Area um2
============ ====== ===== ==== ===== ========
grid         70     700   70   24    4,832.82
pocket       4      40    4    0     240.12
channels     4      40    4    0     240.12
full         4      44    4    0     315.16
total        82     824   82   24    5,628.22
============ ====== ===== ==== ===== ========

From the cell widths rather than the rounded areas the total is
5,630.40 um2. The start with spares is then (388,898 + 5,630) / 827,247,
or 47.7%, and 2,550 um2 remain below 48.0%.

The placement stage stores the start area (cells and taps of the floorplan
database) and the spare area on the block, as the properties
``start_cell_area`` and ``spare_area``. The floorplan check reads them and
reports the start utilization with spares from the layout, the spare count
and area by kind of group, and the largest distance from a logic column
register (flop or latch) to the centre of the box of its nearest group's
cells, with the register and the group. It counts the registers in the
pocket too. On the released base the largest distance is 70.9 um, from
``u_formatter.group_queue[3][59]`` to ``col_12_1``. The check fails when either property is
missing, when the start with spares is not within two points of 46%, when
the groups differ from the spare table, when a spare flop stands outside
the logic column, or when a gate input is off its group's tie net or a
gate output is connected or a gate is not dont_touch.

Power consumption
-----------------

On release 1.3 the block draws 116.8 mW at tt on the bench workload of
14,420 cycles (sign-off run r28). The figure is an estimate, because the
SRAMs have typical views only. The macros take 67.4 mW and the logic
49.4 mW. The macros are left as they are, so the logic is where power can
be recovered.

============================================ ======= =========
Component at tt (run r28)                    Cells   Power mW
============================================ ======= =========
clock trunk, root to sections                82      3.30
gate positions (``sdlclkp_4``)               580     3.64
leaves                                       593     8.91
registers                                    7,548   21.65
combinational logic                          34,743  11.89
SRAM macros                                  8       67.42
total                                                116.81
============================================ ======= =========

Clock tree and registers take 37.5 mW together. The macro figure is that
of the sign-off report, while the macro instances of its power table add
up to 27.4 mW.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

We split the sign-off power table by unit. Registers belong to the unit
that their name gives. Positions and leaves go with the registers they
clock, and a combinational cell with the unit that most of its loads
belong to. Cells of the tree above the positions are counted once, as
the trunk.

==================================== ========= ======== ========== =========== ========
Unit                                 Registers Clocked  Registers  Positions   Logic
                                               every    mW         and leaves  mW
                                               cycle               mW
==================================== ========= ======== ========== =========== ========
Input packer                         1,433     1,433    5.26       2.35        3.24
Hit finder                           1,010     1,010    3.48       1.98        0.70
Pattern finder                       805       805      2.61       1.38        0.09
Pretrigger                           593       593      1.98       0.94        0.34
Queue manager and copy engine        676       552      2.37       1.69        1.57
Read slices and history wrappers     996       252      2.06       1.97        0.91
Pedestal and threshold banks         708       60       0.21       0.28        0.26
Formatter                            1,003     327      2.61       1.16        2.07
Register file and port               215       173      0.68       0.31        0.01
Other (see below)                    85        79       0.32       0.17        0.12
Spare flops                          24        24       0.08       0.06        0.01
SRAM clock pins and input buffers                                  0.28        2.51
Clock trunk                                                        3.30
Fill, taps and spare gates                                                     0.07
Total                                7,548     5,308    21.65      15.85       11.89
==================================== ========= ======== ========== =========== ========

The counts are those of the synthesis register list of release 1.3. The
RTL of the queue manager holds 36 more registers (``older``) and that of
the register port 8 more (write data bits 12 to 15), which synthesis
removes as unused. The other registers are the event buffer wrappers'
66, the trigger unit's 7 stage strobes, the core reset synchronizer and
the register port's synchronizers. A register counts as clocked every
cycle when its leaf hangs under a position with ``GATE`` tied on.

Clock cost of a register
~~~~~~~~~~~~~~~~~~~~~~~~

Most register power is spent at the clock pin. A register whose output
never toggled on the workload spends only its clock power, and a register
behind a gate that stayed closed spends nothing.

=================================================== ========== ===========
Figure at tt (run r28)                              Count      Power
=================================================== ========== ===========
``sdfxtp_1`` clocked every cycle, output quiet      87         3.19 uW
``sdfrtp_1`` clocked every cycle, output quiet      113        3.78 uW
``sdfxtp_1`` clocked every cycle, all               3,698      3.32 uW
hit finder ``charge``, new data once a sample       576        3.31 uW
bank register behind a closed gate                  648        0.001 uW
leaf per register, tied-on positions                5,308      1.43 uW
leaf per added register (slope over ``clkbuf_16``)  157 leaves 0.84 uW
leaf per added register (slope over ``clkbuf_4``)   50 leaves  0.58 uW
tied-on ``sdlclkp_4`` position                      329        8.13 uW
closed ``sdlclkp_4`` position (bank gates)          104        2.19 uW
=================================================== ========== ===========

So a register clocked every cycle costs 3.19 uW at its pin (3.78 uW with
an asynchronous reset), 1.43 uW of leaf and 0.35 uW of position
(5.94 uW over 16.9 registers a leaf). The design review used 3.25 and
1.6 uW. Data that changes once a sample adds only about 0.1 uW to the
register.

Register groups and their enables
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 clocks a group of registers only in the cycles in which its
next value can differ from its present value. Each group has its own
``clock_gate`` on the positions that its registers take over. Below,
stage k of the trigger pipeline loads at the k-th edge after the packer
loads the sample, ``stage_valid[n]`` is ``sample_valid`` delayed by n
cycles, and an enable is sampled for the coming edge.

- Each group's enable is derived from its own next-state function. It is
  on in every cycle after any register, strobe or setting that the group
  reads has changed.
- A qualified stage (candidates, pairs, quads) returns to zero one cycle
  after it loaded, so its enable covers that cycle too.
- A bank write is carried down every later stage at that stage's own
  depth, not only to the stage that reads the bank. A pedestal write
  reaches the charge one cycle later, the sums and half-strips two,
  the strip charges and layer counts three, and so on to the pattern
  finder's last stage at seven.
- Every group that release 1.3 clocked every cycle also loads while the
  core reset is asserted and in the first cycle after its release. Its
  enable flop is set by the reset, so the gate is open then.
- A group converted from a hold multiplexer keeps exactly its release
  1.3 load condition, which holds it through a reset.
- Every enable of the trigger pipeline and the packer is a flop, or an OR
  or AND of at most two flops (four phase flops for the packer's enable
  check), and never a long decode. The register file's enables are the
  decode of its access registers, as its hold multiplexers were, and the
  SRAM wrappers' enable is the ``read_pending`` flop.

Load rates are those of the workload, where a sample arrives every four
cycles and writes, clears and events are about zero (106 events in
14,420 cycles, 0.007 a cycle). Reset and write loads are left out of the
rates.

============== ============================= ===== ========================================= =======
Unit           Group (stage)                 Regs  Enable                                    Load
                                                                                             rate
============== ============================= ===== ========================================= =======
Input packer   ``word_store``, per layer and 432   word k follows (phase flop of the layer,  1/4
               word (18 gates)                     set a cycle early) and no frame, or for
                                                   word 0 a frame
Input packer   ``sample_data``, per layer    576   word 3 follows and no frame               1/4
Hit finder     ``charge`` (1)                576   ``sample_valid``, or a pedestal write     1/4
                                                   in the cycle before
Hit finder     ``lower_sum``, ``upper_sum``  224   stage 2 flop (stage 1 enable delayed)     1/4
               (2)
Hit finder     ``halfstrip_q`` (2)           90    stage 2 flop, or a threshold write in     1/4
                                                   the cycle before
Hit finder     ``strip_charge`` (3)          120   stage 3 flop                              1/4
Pattern finder layer counts (3)              426   stage 3 flop                              1/4
Pattern finder group quality and offset (4)  208   stage 4 flop                              1/4
Pattern finder best shape per key (5)        112   stage 5 flop                              1/4
Pattern finder quarters (6)                  36    stage 6 flop                              1/4
Pattern finder best pattern (7)              11    stage 7 flop                              1/4
Pretrigger     ``near`` (6)                  24    stage 6 flop                              1/4
Pretrigger     held charge, peak and near    152   ``decide``, registered                    1/4
Pretrigger     ``candidate_q``,              152   ``decide`` or the cycle after             1/2
               ``entry_charge``,
               ``entry_quality``
Pretrigger     pair stage, ``others_pair``   79    ``stage_valid[6]`` or ``[7]``, registered 1/2
Pretrigger     quad stage, ``others_quad``   43    ``stage_valid[7]`` or ``[8]``, registered 1/2
Pretrigger     ``ring``, ``bx`` new and held 38    ``sample_hold``, registered               1/4
Pretrigger     ``ring``, ``bx`` peak         19    ``peak_advance``, registered              1/4
Register file  event counters (taken, L1A,   48    event or clear                            0.007
               L1A miss)
Register file  ``drop_count``                16    drop, lost count or clear, and a flop     0
                                                   set by the reset
Register file  settings                      19    write decode                              0
Register file  ``capture_last``,             14    capture end or clear                      0.007
               ``capture_max``
SRAM wrappers  read data of the six history  256   ``read_pending`` (the read in the cycle   low
               memories and two event              before)
               buffers
============== ============================= ===== ========================================= =======

The table is the RTL as built. Three changes followed the first layout of
the gated design (run r30). The history words (192 registers, load rate
3/4) stay on their hold multiplexer, because they lie along the history
macros' pins and their gate took nine leaves of about four registers for
each layer, more than the quarter of their clocks that it saved. The
event counter stays on the core clock, because its event comes from
``ro_ready`` and its 16 registers are port registers of that input. The
SRAM read data registers were added, since the first layout measured
0.69 mW in the history read registers alone against a clock and register
total only 0.2 mW under the goal.

The hit finder's stage flops also carry the pedestal and threshold
writes at the depths above. ``decide`` is ``stage_valid[6]``,
``sample_hold`` is ``stage_valid[3]`` and ``peak_advance`` is
``stage_valid[7]``, so the pretrigger's hold multiplexers already loaded
once a sample. The ungated remainder is ``adc_word`` (144), the history
words (192) and the packer's 89 reset registers, the event counter, the ``tp_*`` and ``pt_*`` port registers,
``falling_held``, ``counted`` and ``gap``, the queue manager, the
formatter's ungated registers, the register port and the banks' pedestal
window.

Smallest group worth a gate
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A group that takes over positions already in the tree costs nothing new.
A group that needs a position of its own pays an ``sdlclkp_4`` whose
clock pin toggles every cycle (2.19 uW closed) and, at its load rate r,
the gated clock (5.94 uW) and the fixed part of a small leaf (about
4 uW, from the intercept over ``clkdlybuf4s18_1`` leaves). Each register
moved onto it from an every-cycle leaf saves (1 - r) times its pin and
its marginal leaf load (about 0.75 uW, between the two slopes above),
3.19 + 0.75 uW.

=========== ============== ================= ===================
Load rate   Position costs Saving a register Smallest group
=========== ============== ================= ===================
0           2.19 uW        3.94 uW           1 register
1/4         4.68 uW        2.96 uW           2 registers
1/2         7.16 uW        1.97 uW           4 registers
3/4         9.65 uW        0.99 uW           10 registers
=========== ============== ================= ===================

The review's estimate of about three registers lies within this range.

Enable timing
~~~~~~~~~~~~~

The gate's clock leads its registers by the gate and leaf stages, about
0.69 ns at ss (0.362 and 0.326 ns, the means over the gates and leaves
of the extracted base, Runs, r38). An enable flop is clocked with the registers, so its
path to ``GATE`` has the period less that lead, the setup uncertainty
and the gate's setup. The ``GATE`` setup of ``sdlclkp_2`` at ss is 0.34
to 0.44 ns for a falling enable and 0.19 to 0.26 ns for a rising one,
over 0.10 to 0.40 ns of ``CLK`` slew and 0.05 to 0.15 ns of ``GATE``
slew. The budget is therefore 12.475 - 0.69 - 0.20 - 0.44, or 11.1 ns,
before the 5% OCV on the two clock paths. A flop, or an OR of two flops,
meets it with a wide margin anywhere in the logic column. The lead adds
0.69 ns to the hold margin at the gate. An enable
that reaches many copies of a gate is duplicated at its source per
region, so that its wire stays within the slew limit.

Expected saving
~~~~~~~~~~~~~~~

For each gated group we take its registers' clock pin power by cell, the
share of its leaves, and the share of its positions' gated clock, all
from run r28, and scale them by (1 - r). Register power from data
changes stays, since gating does not change what a register loads.

============== ========= ============== ===========
Unit           Registers Clocks removed Saving mW
                         a cycle
============== ========= ============== ===========
Input packer   1,200     804            3.88
Hit finder     1,010     758            3.72
Pattern finder 793       595            2.76
Pretrigger     523       322            1.53
Register file  113       112            0.63
Total          3,639     2,590          12.53
============== ========= ============== ===========

On release 1.3 about 6,130 registers are clocked a cycle (5,308 every
cycle, the rest behind the banks', slices', copy and formatter gates at
the rates that their gates' power shows), so gating removes 42% of them.

- Clock and registers: 37.49 - 12.53 + 0.26 = 25.2 mW, against a target
  of 27 mW. The 0.26 mW are about 50 enable flops clocked every cycle
  (one per packer layer and word, the stage flops and their copies).
- Logic (total less macros): 49.39 - 12.53 + 0.26 - 0.24 = 36.9 mW,
  against a target of 39 mW. The 0.24 mW are the hold multiplexers that
  the converted groups lose.
- The margin is about 2 mW on each target, half of the review's 4 mW. Its
  estimate of 23 and 35 mW took 1.6 uW of leaf per register and 2,950
  register clocks removed a cycle, where run r28 gives 1.43 uW and the
  group rates above give 2,590.
- The saving assumes that the tree stage puts each enable's registers on
  full leaves of their own. The gated registers now share 209 leaves, in
  645 pairs of leaf and group, and every position added beyond the
  present count costs about 5 uW at a load rate of 1/4. The 436 extra
  positions of keeping today's leaves would take about 2 mW, nearly all
  the margin.

These figures are derived before the change.

Measured on release 1.4
~~~~~~~~~~~~~~~~~~~~~~~

The sign-off power of the gated base before and after the leaf trim of
r36 (Runs, r34 and r36), and of the base of the frozen RTL with
``sdlclkp_4`` and with ``sdlclkp_2`` positions (Runs, r37 and r38), and
with the far feeds and the cut spine of r39, at tt on the same workload,
against run r28. The released base is r39's. Its tree holds 747 gate
positions (690 in r36), and the queue manager's 12-bit ages add 48
registers clocked every cycle. With the three new far feeds and the
second spine driver the tree reads 0.27 mW more than r38's. The ECO
revisions add about 0.06 mW in the registers.

============================ ========== ========== ========== ========== ========== ========== =========
Component (mW)               r28        r34        r36        r37        r38        r39        Goal
============================ ========== ========== ========== ========== ========== ========== =========
clock tree                   15.85      12.85      13.02      13.59      13.06      13.33
registers                    21.65      13.24      13.24      13.38      13.38      13.39
clock and registers          37.49      26.09      26.26      26.97      26.44      26.71      27
combinational logic          11.89      11.07      11.07      11.01      11.07      11.14
logic (total less macros)    49.39      37.15      37.33      37.98      37.51      37.85      39
macros                       67.42      67.43      67.43      67.43      67.43      67.43
total                        116.81     104.58     104.76     105.41     104.94     105.28
============================ ========== ========== ========== ========== ========== ========== =========

================ ========= ============ =========== =========================
Unit             Gated     Mean enable  Registers   Positions and leaves
                 registers duty         mW (r28)    mW (r28)
================ ========= ============ =========== =========================
Input packer     1,008     0.249        2.99 (5.26) 2.06 (2.35)
Hit finder       1,010     0.254        1.11 (3.48) 0.68 (1.98)
Pattern finder   793       0.254        0.80 (2.61) 0.55 (1.38)
Pretrigger       523       0.381        0.99 (1.98) 0.60 (0.94)
Register file    97        0.007        0.32 (0.68) 0.31 (0.31)
SRAM read data   256       0.23         with the    with the memories
                                        memories
================ ========= ============ =========== =========================

The table is run r34's. The duty is the gated clock's edges over the
core clock's on the workload, taken from the sign-off's activity and
averaged over the gated registers of the unit. The frozen RTL has 507
gated registers in the pretrigger, since its falling and strip peak
flags are no longer registers. The saving in registers is 8.4 mW, as derived for
the registers' pins. The clock tree saved 3.0 mW against 4.1 mW derived
for leaves and positions: the tree holds 690 positions against 580, since
the gated groups' registers are placed by their data and fill their
leaves less than the ungated groups did, and every position's gate is
clocked in every cycle. The trunk rose from 3.30 to 3.73 mW with the
positions. On the released base (r39) the tree holds 747 positions, 212
tied gate cells remain (329 on release 1.3), and the worst slack at the
enable pins of the 535 gates whose enable is not tied is +3.59 ns for
setup at ss and +0.40 ns for hold at ff, on OpenROAD's extraction.

Sign-off configuration
----------------------

``signoff/cfeb.toml`` includes the locked limits. Timing is checked flat,
because the design is one level, in ``func`` and ``shift`` at
``ss_100C_1v60``, ``tt_025C_1v80`` and ``ff_n40C_1v95`` with 5% OCV and
0.2 ns setup and 50 ps hold uncertainty. The SRAMs have typical views
only, so they carry a 10% derate, and every figure that rests on them is
an estimate.

- The register port crossings are bounded by ``set_max_delay
  -ignore_clock_latency`` of one ``clk`` period with ``set_false_path
  -hold``, on the toggles into their first synchronizer stage and on the
  held access and read data. The toggles are listed as synchronizers and
  the held data as qualified crossings.
- The resets are listed as reset crossings in ``func``.
- Scan is inserted after synthesis, so the equivalence and RTL checks
  hold ``scan_en`` at 0 and leave the scan ports out.
- The IR analysis is fed only at the met5 strap ends on the west and east
  edges, with 5 mW for each SRAM macro.

RTL freeze
----------

The RTL of release 1.4 is frozen at commit 4bdd748. The clock gating
(Power consumption) ended at commit 0bf887c, whose sign-off power report
is run r34. Two defects then followed from failing tests: slot ages that
lost the wrap from 3563 to 0 after ``fc_bc0`` renumbered the crossings
(``slot_wrap``, commit 2b5c65a), and a pretrigger lost when a pedestal
write reached the strip charges in the cycle before the decision
(``pedestal_write`` and ``pedestal_space``, commit 4bdd748). Release 1.3's
RTL was frozen at commit 38b5103. Later RTL changes
need a reason from a report, a review or a failing test. Before the freeze, the
edge-window clamp was applied to a copy and compared with the base: only
the data inputs of the window-start register differ (Thulite-CFEB
edge-window clamp ECO).

The first layout's outline was set by the macro stack (die 2296.32 x
1640.16 um, 3,766,300 um2, start 23.1%) and signed off as run r07. Release
1.0 took the locked die area of 2,830,000 um2 (die 1990.88 x 1419.84 um,
start 50.1%, runs r10). Release 1.1 takes the outline of the floorplan
section, which the locked die area of 2,940,000 um2 bounds. Release 1.2
keeps that outline and adds the spare cells, which are counted in the
start below. Release 1.4 keeps the same outline, macros and pins. Its
netlist is about 11,000 um2 smaller, so the floorplan no longer reaches
the die goal at 46% and takes the goal as it stands.

================ =====================================
Frozen figure    Value
================ =====================================
die              2029.06 x 1447.04 um, 2,936,131 um2
core             2008.82 x 1425.28 um, 2,863,131 um2
start            45.7% of the placeable area (47.0% on release 1.3)
start, spares    46.4% (5,690 um2 of spares added; 47.7% on release 1.3)
================ =====================================

ECO revision
------------

The edge-window clamp is a patch in ``eco/`` and a script on the routed
base database. It clamps the window-start register's input to 0 to 3,
and everything else follows from that register. The ECO adds its cells
in the area reserved beside the window control, and is proved equal to
the patched RTL and signed off with the same limits and a ``[frozen]``
table (Thulite-CFEB edge-window clamp ECO).
