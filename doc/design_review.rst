Design review
=============

The plan was reviewed against the requirements before any design work,
by reviewers who had no part in it. Each finding below came with a
failing case, and the plan was changed before the RTL was written. Later
findings, from a second reading of the plan, follow in their own table.
Each row names the testbench run or flow run that covers it. Testbench
runs are named by test, and the bench groups several tests into one
``+test=`` plusarg where the sign-off command's twelve runs would not
hold them all.

First review
------------

==== ============================================= ======== =============================================== ==========================================
#    Failing case                                  Severity Fix                                             Covered by
==== ============================================= ======== =============================================== ==========================================
R1   After an odd access count both toggles are    high     The crossing is reset as one unit. Each end      ``reset_core``, ``reset_reg``,
     1. A reset of one domain alone clears one              releases through its own synchronizer, held      ``reset_both`` (each reset in every cycle
     toggle, so the parities match and a write              data has no reset, and a cut access gets no      of a read and a write, after odd and
     is acknowledged that was never done, or an             acknowledge until both domains are out of        even access counts, access in the first
     access nobody issued is performed.                     reset.                                           cycle after release)
R2   A pulse above threshold in samples 2 to 7     high     One pretrigger per pulse at its charge peak,     ``peak``
     pretriggers at 2 and again on every later              decided one sample later, with a hold-off per
     sample, so the slot holds four samples before          strip.
     the peak and one track fills several slots.
R3   With the macros at the west, 46% over the     high     Utilization is taken over the placeable area     floorplan check in CI (utilization and
     whole core puts the logic column near 70%              (core less macros and halos), and the outline    region density at the first placement),
     at the start and beyond routable after                 follows from it.                                 trial global route before detailed routing
     repair and the tree.
R4   The channel between macro rows 2 and 3        high     About 110 um there, at least 60 um for the       trial global route record with overflow
     carries about 170 nets against about 88 met3           other bands, every channel budgeted from the     per channel
     tracks in 60 um.                                       LEF pin map.
R5   Pedestal and threshold banks at the north     high     The banks sit beside the hit finder and are      ``pedestal``, trial global route record
     end send 600 static nets down the column.              written over the narrow register bus. The
                                                            formatter reads pedestals through a mux there.
R6   Waiting for sample p+5 before copying left    medium   The copy starts at the take with the oldest      ``FIGURE capture_cycles`` in every run,
     1 to 3 cycles of the 64-cycle capture                  sample and reads each sample after it is         ``busy``
     budget, and a second pretrigger finished               written. A pretrigger is taken only if its
     about 102 cycles after its own.                        capture can finish within 64 cycles.
R7   Reading all six macros at full rate brings    medium   The slot is written sample-major and the six     every run compares every slot word with
     in 2880 bits in 24 cycles while 64 bits a              macros are read in lockstep, one sample at a     the reference model
     cycle leave, so about 1,500 bits must wait.            time, paced by the 64-bit path.
R8   Window shift decoded from the key in three    medium   The window start is registered once at the       equivalence of the base against the
     slices and the formatter spreads the clamp             window control and every user takes it from      patched RTL, ECO cell count report
     over about 480 um and hundreds of cells.               there, so the clamp changes one input cone.
R9   A pretrigger just after a core reset reads    medium   The ring is written from the first frame after   ``after_reset``, four-state run
     ring samples written before the reset or               the reset and a peak must be sample 2 or later.
     never.
R10  Some read address pins sit on the write       medium   Read address registers at each macro's           floorplan check (orientation, west
     edge and the west-side pins cannot be                  write-side corner, a west corridor of at least   corridor), routed design with no open
     reached by a macro flush with the core edge.           25 um, channels budgeted from the pin map.       at a macro pin
==== ============================================= ======== =============================================== ==========================================

Second review
-------------

==== ============================================= ======== =============================================== ==========================================
#    Failing case                                  Severity Fix or reason for none                          Covered by
==== ============================================= ======== =============================================== ==========================================
S1   A track whose fourth layer comes late         high     The level test looks at the sample of the peak   ``peak``
     reaches the level in p+1 while its charge              and the one after it, and over the keys of the
     peaked in p, so neither sample passes both             neighbouring strips, so the best key may move.
     tests and nothing is captured.
S2   A second pretrigger taken while a copy runs   high     A pretrigger is taken only while no capture      ``busy``
     reloads the window start and the running               runs. The window start is loaded at the take
     copy extracts its last samples from the                and the header and pedestal index come from
     wrong strips.                                          the value stored with the slot.
S3   The register port reset clears core-end       high     Each domain sees the other's reset only          ``reset_reg``, ``reset_core``; the
     flops asynchronously while a decoded write             through its own synchronizer, as a               crossing check lists no asynchronous
     enable is being sampled, so a threshold can            synchronous clear that blocks requests one       path from the other reset
     be half written.                                       edge before a cleared toggle can arrive.
S4   A peak in sample 0 or 1 after reset is        medium   The hold-off after reset counts the peak's       ``after_reset``
     decided after the time-based hold-off ends,            sample number: a peak must be sample 2 or
     so the window reads samples from before the            later.
     reset.
S5   The width and phase of ``fc_l1a`` and         medium   Both are one crossing wide, aligned to the       ``l1a``
     ``fc_bc0`` were not defined, so an L1A can             crossings of ``adc_frame``, and are acted on
     be lost or counted twice.                              only in the first cycle of a crossing.
==== ============================================= ======== =============================================== ==========================================

Floorplan review
----------------

The first layout followed the plan's outline estimate. The outline was
then derived again from the channels, and that plan was read by a
reviewer who had no part in it and got only the requirements and the
specification. R11 is the finding from the first layout, F1 to F8 those
of that reading.

==== ============================================= ======== =============================================== ==========================================
#    Failing case                                  Severity Fix or reason for none                          Covered by
==== ============================================= ======== =============================================== ==========================================
R11  The plan's outline estimate sized channels    high     The outline is derived from 46% with the         floorplan check (die against the goal,
     by the pins on their edges and let the                 measured cell area and bounded by the locked     aspect ratio, start utilization, region
     macro stack set it: a die of 2,296 by                  die goal. Channels are sized by the nets that    densities), global route record with
     1,640 um at 23.1%, a 178.5 um read channel             run along them, with registers at the pins       overflow by channel (Runs, r09),
     and empty corners in the logic column.                 they serve.                                      ``die_area_um2`` in every sign-off run
F1   By the plan's own track count the south       high     None in the layout. The count credits the        global route by channel (Runs, r09):
     band's 10.88 um routing strip holds 38 of              routing strip alone, while the router also       south band at 80% of met1 and 77% of
     its 115 nets, and the row moved out of it              uses met3 over the cell strips. The row moves    met3, no edge over its tracks
     took 19 tracks from the tightest channel.              were made on the router's usage.
F2   Channel 2-3 holds about 165 tracks by the     high     None in the layout, for the same reason. The     global route by channel (Runs, r09):
     plan's full-width count for 196 to 201                 pin-based count overstates what the router       channel 2-3 at 76% of met1 and 66% of
     nets, and the plan's own first route                   sees, because the write data of the macros       met3
     disagrees with its counts.                             ahead thins out along the channel; the
                                                            channel was sized on the router's usage.
F3   The nets of every channel turn at the mouth   high     The east strip (10 um, then 20 um at the 46%     global route (2 to 9 edges over the
     into the logic column, where the east strip            outline) and the smaller cuts of the routing     adjusted capacity, all with free
     gives about 26 vertical tracks and the                 stage closed the column's edge; routing strips   tracks), detailed route without
     column's own rows take half the rest.                  reaching into the column were not tried.         violations (Runs, r09 and r13)
F4   A tree at 3.29 ns by the builder passes the   high     Trials are judged on a global route of the       ``make clock-check`` on the extracted
     3.3 ns aim and routes to 3.54 ns, and when             whole design (within 0.02 ns of the routed       layout, every sink at every corner and
     no trial passes the earliest is kept, however          figure), the clock pin moved over the east       mode; ``make signoff`` fails above
     late.                                                  strip, the tree stage stops above 3.5 ns and     3.5 ns
                                                            the clock check fails the sign-off target.
F5   The locked 2.83 mm2 die cannot reach 46%      high     Release 1.0 kept the die at the goal, with the   floorplan check at 47.0%, global route
     under the plan's definition, which gives               start open. The locked goal is now 2.94 mm2,     by region (Runs, r13)
     50.1%, and the plan's solve needs 2.93 mm2.            and the floorplan takes its own solve.
F6   Gates that drive their bank registers as      medium   Gates no longer drive their registers as         ``make clock-check``, sign-off clock
     leaves put those registers a gate later and            leaves. Tried, they also broke the sign-off      slew at tt
     at 0.6 ns of slew against a 0.65 ns limit.             limit of 150 ps at tt on 600 pins.
F7   The north band count leaves out the event     low      The count takes every pin that faces the band,   global route by channel (Runs, r09):
     buffers' read address and the clock root.              side pins by the channel nearer to them; the     north band at 99% of met1 and 91% of
                                                            clock trunk now runs in the east strip.          met3, no edge over its tracks
F8   Smaller faults in the text: the core area,    low      Corrected in the specification.                  none needed
     the cell strip rule, the window bus width,
     where the read address registers stand, and
     the size of the ECO area.
==== ============================================= ======== =============================================== ==========================================

The reviewer found no fault in the outline arithmetic, the read channel,
the gaps and corridor, the logic column's density after repair and the
tree (59 to 62% by its estimate), the pins, the ECO area or the power
feed.

Spare cell review
-----------------

Spare cells in the base revision, for a clamp made by a change of metal
and via masks alone, changed the architecture. The findings on that plan,
each shown with a failing case, are R13 to R16.

==== ============================================= ======== =============================================== ==========================================
#    Failing case                                  Severity Fix or reason for none                          Covered by
==== ============================================= ======== =============================================== ==========================================
R13  A group within 75 um of every logic column    high     Spares are budgeted from the real room at about floorplan check (start utilization with
     register needs a pitch of about 106 um, so 70          6,000 um2. Light groups stand on a 99 by 102 um spares, groups against the spare table,
     groups in the column and 115 with the bands.           grid in the column and in the pocket east of    largest distance from a column register to
     At about 105 um2 a group (one gate of each             the event buffers, full groups only beside the  its nearest group, 70.9 um on the released
     kind, two inverters, ``buf_8``, tie and                window control and the strip registers, and a   base; Runs, r16)
     ``sdfxtp_1``) that is 12,090 um2 and a start           flop in one grid group in three. The layout has
     of 48.5%, while the released base at 47.0%             82 groups, 5,630 um2 and a start of 47.7%.
     has 8,180 um2 left below 48.0% with the die
     at its goal.
R14  Spares give the base a new placement and a    high     No spare flop in the channels or the full       ``make clock-check`` at ss and ff on the
     new tree, and the trials moved by 0.25 ns              groups. The tree is built on the placement with base with spares (3.152 and 1.157 ns),
     between placements (3.301 to 3.552 ns at ss            spares, over at least three placements, and the trial table of six placements (Runs, r16),
     over five), so the 0.255 ns margin of the              base keeps the 3.3 ns aim at ss. Where no trial floorplan check (no spare flop outside the
     kept tree does not carry over. Spare flops in          meets the aim, the tree stage tries two more    logic column)
     the channels would add sinks where the latest          leaf sizes.
     ones were.
R15  ``cfeb_metal`` started from whatever routed   high     The released base's commit and base-layer       base record comparison in ``make
     base make rebuilds. A group added to the               digests (DEF cells, places and fill, GDS layers signoff``, seen to fail once on an edited
     spare table after release reruns placement,            below mcon) are recorded, ``make signoff``      spare table (Runs, r16)
     tree and routing, ``base_layers`` compares             fails when the rebuilt base differs, and the
     the rewired layout with the same new base and          spare table is frozen with the base.
     passes, and every base layer differs from the
     masks already made.
R16  ``[frozen] layers`` holds whole layers. The   medium   met5 and via4 are held as layers, the supply    ``frozen`` check with met5 and via4,
     grid's rails are on met1 and its straps on             nets' special wires and vias are compared       supply wire comparison, list of changed
     met4, which signals share, and the ties that           between the start and final DEF by our own      masks, which fails on the all-layer
     the change cuts are met1 wires, so holding             script, and the changed masks are listed from a revision (Runs, r17)
     met1 or met4 fails on the first cut tie or             layer-by-layer comparison of the two GDS files.
     rerouted neighbour, and a held grid could not
     be shown.
==== ============================================= ======== =============================================== ==========================================

Clock tree review
-----------------

Release 1.3 replaces the builder's tree with a designed structure. The
findings on that plan, each shown with a failing case, are R17 to R21.

==== ============================================= ======== =============================================== ==========================================
#    Failing case                                  Severity Fix or reason for none                          Covered by
==== ============================================= ======== =============================================== ==========================================
R17  Bands repeated at a fixed pitch put taps of   high     No net of the tree is repeated between its      ``make clock-check`` skew and latest sink
     one band one or two repeaters apart, 0.40 ns           taps. Each band and each column strip has one   at ss and ff, the tree report's arrivals
     a stage at ss for 480 um of wide met3, so              feed from its mouth or middle, and sections of  by section (Runs, r20)
     taps differ by 0.40 to 0.81 ns against a               about 300 um hang on that feed, each one net
     0.30 ns skew target.                                   with every position of the section on it.
R18  A gate counted as a stage left the stages     high     Every register is exactly seven cells from the  clock check's stage count (every ``clk``
     under each gate to the builder: an                     port. Every gate position drives one leaf of at register 7), skew and port window at
     ``sdlclkp_4`` with 124 registers gets a level          most 25 registers (and after the trim at most   each corner (Runs, r20, r27)
     more than one with 12, and the gated                   one more, of split-off port registers), a gate
     registers come late of the ungated port                with more registers is copied, and every
     registers.                                             ungated group has the same gate cell with its
                                                            enable tied on, so the gate's delay is matched
                                                            at every corner.
R19  The 48 ``reg_clk`` registers listed as sinks  medium   ``reg_clk`` has a tree of its own (a root under clock check per clock: insertion delay of
     of the ``clk`` tree make one skew figure               its pin and a level of leaves), and skew and    both clocks at ss and ff, skew and port
     over two asynchronous clocks.                          the port mean are measured per clock.           window of ``clk`` alone (Runs, r20)
R20  A spare flop hung on the nearest leaf can sit  medium  Spare flops are grouped with the ungated        tree report and clock check (0 of 24 spare
     under a pedestal strip gate, which clocks              registers of their strip or band, so they hang  flops behind a gate), scan shift through
     only when that strip is written, and                   on tied positions only.                         every chain with the spares (Runs, r20)
     ``cfeb_metal`` freezes the tree.
R21  A copied gate with ``SCE`` tied low passes    high     A copy takes the original's ``GATE`` and        sign-off equivalence of the final netlist,
     an equivalence proof that holds ``scan_en``            ``SCE`` nets. The proof and the scan shift      scan shift simulation of the final netlist
     at 0 and breaks its chain in shift.                    simulation run on the netlist after copying.    (Runs, r20)
==== ============================================= ======== =============================================== ==========================================

Power recovery review
---------------------

Release 1.4 gates the clocks of registers that hold their value. The
findings on that plan, each shown with a failing case, are R22 to R25.

==== ============================================= ======== =============================================== ==========================================
#    Failing case                                  Severity Fix or reason for none                          Covered by
==== ============================================= ======== =============================================== ==========================================
R22  Enables made only of ``stage_valid`` and      high     Every group that release 1.3 clocked every      port proofs from reset with a reset in any
     write strobes are low through the core reset.          cycle also loads while the core reset is        cycle (``make gating-proofs``: packer,
     With such enables the queue manager's window           asserted and in the first cycle after its       register file and memory wrappers proved;
     limits keep their reset values 0, 0, 0, 0 and          release, through its enable flop, which the     the trigger side unproved, Runs r32), the
     1 and never take 64, 67, 63, 66 and 0 from             reset sets. A group converted from a hold       held testbench's reset runs (``reset_core``,
     the reset values of ``L1A_LATENCY`` and                multiplexer keeps exactly its old load          ``reset_both``, ``after_reset``) and the
     ``L1A_WINDOW``, so every slot closes at its            condition, which holds it through a reset. The  hold assertions, which the reset load keeps
     first crossing and no L1A matches until a              queue manager is not gated in this release.     quiet
     write. The pretrigger's unreset quad stage
     keeps a candidate through a reset in its
     decide cycle, and after the release strip j's
     hold-off is lost and later peaks differ from
     release 1.3.
R23  An enable on the cycle after the stage before high     Each group's enable is derived from its own     per-group assertions (gate off implies
     it loaded misses the edge at which a                   next-state function and is on in every cycle    next state equal to present state) in
     qualified stage returns to zero.                       after any register, strobe or setting that the  every testbench run, each seen to fail on
     ``candidate_q``, ``entry_charge`` and                  group reads has changed. A qualified stage also an enable moved by one cycle (``make
     ``entry_quality`` then hold their candidates           loads in the cycle after it loaded, and a bank  gating-controls``); the port proof of the
     until the next decide, ``raise`` stays high            write is carried down every later stage at that trigger side gives no answer (Runs, r32)
     in cycles 11 to 14, ``pt_valid`` is offered            stage's depth. The specification lists each
     four times and ``DROP_COUNT`` grows by 3 a             stage's enable and load rate (Power
     pretrigger. A pedestal write carried only to           consumption).
     the charge stage leaves ``lower_sum`` and
     ``strip_charge`` on the old pedestal, so a
     sample that is no peak on release 1.3 can
     pretrigger.
R24  Targets of 30 mW for clock and registers and  medium   Targets of 27 and 39 mW. The specification      sign-off power figures of release 1.4
     41 mW of logic were about 5 mW looser than             derives the saving from the register counts,    against the derivation, in the run records
     the register counts give. At about 3.25 uW             load rates and power figures of release 1.3     (Runs, r30 and r34)
     for a ``dfxtp_1`` clock pin and 1.6 uW of              before the change (25.2 and 36.9 mW expected),
     leaf a clocked register, removing about 2,950          and takes the smallest group worth a gate from
     of 6,100 register clocks a cycle gives about           the same figures (Power consumption).
     23 and 35 mW. A group threshold of 16
     registers had no support either, since a
     small gated leaf pays for itself from about
     three.
R25  For a group converted from a hold             medium   Such a group is checked against its release 1.3 enable assertions against the release 1.3
     multiplexer, an assertion that the next state          load condition, computed from the release 1.3   load condition in every testbench run (the
     equals the present state while the gate is             state and not from the gate: for the packer,    packer's words, the pretrigger's held
     off fails on every word that the register              from its word phase registers, where the gates  registers), and for the register file and
     skips if it reads the D pin, and can never             take per-layer phase flops set a cycle early).  the memory wrappers, whose gates take the old
     fail if it uses the load signal that drives            Where the enable is the old condition itself,   condition itself, the port proofs alone;
     the gate.                                              the port proof covers it.                       each seen to fail on an enable moved by
                                                                                                            one cycle (``make gating-controls``,
                                                                                                            ``make gating-proofs``)
==== ============================================= ======== =============================================== ==========================================
