r01: trial placement of the first netlist
==========================================

The first netlist (27,867 cells at five shapes) was placed on a trial
outline whose channel between macro rows 1 and 2 had the plan's first
width of about 94 um.

What we saw
-----------

- The trial global route overflowed by 1,029 tracks in the channel
  between rows 1 and 2. The congestion map put all of it along the read
  slices, and the netlist showed why: the six 60-bit slice windows were
  merged by one wide OR beside the copy engine, so about 380 window nets
  ran the length of the channel.
- Placed setup slack at ss was -0.019 ns in func. The worst paths were
  the hit finder's six-layer sums, which synthesis had built as ripple
  adders because it saw slack to spare at the nominal period.

What we changed
---------------

- The floorplan now sizes that channel from the window flops it finds in
  the netlist, which gave 178.5 um, and the core grew to 3.68 mm2, inside
  the plan's 3.35 to 3.7 mm2.
- The slices now merge their windows column by column from west to east,
  so the bus along the channel is 60 bits wide.
- Synthesis now works to a 0.6 ns tighter setup margin and a 10% late
  derate of its own, which cost under 0.1% of area.

============================= ============== =============
Figure                        Before         After
============================= ============== =============
Channel rows 1 and 2          94 um          178.5 um
Overflow, channel rows 1-2    1,029 tracks   37 tracks
Overflow, logic column        not read       44 tracks
Placed WNS at ss, func        -0.019 ns      +0.646 ns
============================= ============== =============

This was a throw-away build outside the make flow, so no database of it
is kept.
