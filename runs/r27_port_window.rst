r27: port registers matched to the clk mean in the leaf trim
============================================================

After the trim of r24 the clock check ended OPEN on one of our own
targets: the 221 port registers lay from -0.100 to +0.069 ns of the
``clk`` mean at ss and from -0.059 to +0.034 ns at tt, against 0.05 ns at
every corner. At ss their leaves spanned 2.95 to 3.12 ns. The trim had
sized every leaf toward a target 0.10 ns under the latest register, so it
had also taken two leaves of ADC port registers (``clock_strip_3_group_0``
and ``clock_strip_5_group_0``, 19 and 20 port registers) from
``clkbuf_16`` to ``clkbuf_8`` and later, while the tree stage had matched
those leaves to the mean. Each of the other outlying leaves holds one to
four port registers among 24 or 25.

Every attempt below ran the trim stage on the same routed database
(``5_route.odb`` of the flow of ``0cfffb9``) at eight threads, and was
judged on the stage's own reading after routing and extraction, port
register by port register (``reports/trim/trim.rpt``).

Attempts
--------

1. Leaves holding port registers choose last, for the cell that brings
   their port registers nearest the mean of all registers (33 leaves).
   Then a port register more than 0.040 ns from the mean at ss (0.035 ns
   at tt) trades its clock pin with the nearest register of another leaf
   of the same gating, within 80 um and within the leaf span of 100 um,
   whose registers all lay within 0.025 ns of the mean at ss (0.015 ns at
   tt). 16 trades; window -0.092 to +0.058 ns at ss. The strip 7 port
   registers found no leaf at the mean within reach, and four trades out
   of ``clock_strip_2_group_0`` (21 ADC port registers at +0.040 ns)
   brought partners from further away onto it, which took its other port
   registers to +0.052 ns.
2. As 1, with trades only beyond 0.045 ns at ss (0.040 ns at tt),
   receiving leaves within 0.035 ns (0.025 ns), and the port registers
   that no leaf receives split off onto a new leaf under their own gate,
   with the cell of the leaf list and the free gap that bring them nearest
   the mean. The three early splits in strip 7 (one or two registers each,
   onto ``clkdlybuf4s18`` cells) came out within 0.004 ns of the mean. The
   split of ``event_count[8]`` and ``[11]`` (late, +0.058 ns) was foreseen
   at the mean without its new wires and came out at +0.068 ns: the new
   leaf and its wire load the gate, which delays everything under it.
   Window -0.044 to +0.062 ns at ss.
3. As 2 with early splits only and receiving leaves within 0.040 ns
   (0.030 ns): -0.044 to +0.058 ns. ``event_count[8]`` and ``[11]`` found
   no leaf: the nearest before the mean (``clock_strip_0_group_25``) spans
   -0.042 to -0.034 ns, and the leaves at the mean within 80 um would have
   grown past the 100 um span (104 to 131 um with the register).
4. Late port registers split off under another gate of the same gating
   whose leaf lies before the mean. Under the nearest one
   (``clock_strip_0_group_25``), the delay cell foreseen at +0.012 ns came
   out at +0.063 ns; chosen again on its own wires, the options at that
   gate jumped from 2.996 ns (``clkbuf_4``) to 3.112 ns (the fastest delay
   cell), around the mean of 3.049 ns, and the leaf took -0.053 ns. With
   buffers alone, under the gate of the four within 160 um whose leaf came
   nearest the mean, it was foreseen at +0.045 ns and came out at +0.131
   ns, over a long new input wire, and the latest register went to 3.243
   ns. Late port registers are not split.
5. As 3, with a receiving leaf judged also by the register whose place the
   port register takes: every register of the receiving leaf within the
   trade bounds (0.045 ns at ss, 0.040 ns at tt), and the partner within
   0.035 ns at ss (0.025 ns at tt): -0.044 to +0.058 ns, no partner near
   enough for the two. With the partner within 0.040 ns (0.030 ns) the
   window closed; this is the committed stage (``f7dcb7d``).

Result (attempt 5)
------------------

- Round 1: 33 leaves of port registers matched to the mean (3.046 ns at
  ss, foreseen), 18 trades, two early splits (``tp_quality[1]`` and
  ``tp_key[3]`` onto ``clock_strip_7_group_16_leaf_1_buffer``, ``tp_valid``
  and ``tp_key[2]`` onto ``clock_strip_7_group_17_leaf_1_buffer``, both
  ``clkdlybuf4s18_2``). 283 leaves resized, 579 nets routed again, 0
  router and 0 antenna violations. Three port registers then lay outside
  the bounds (``event_count[8]``, ``[9]`` and ``[11]``, traded in round 1
  onto ``clock_strip_1_group_25``, whose partner at +0.040 ns foretold
  them too late), and one receiving leaf (``clock_strip_6_group_2``, which
  took ``adc_word[139]`` from 76 um away) read 0.150 ns at tt.
- Round 2: the three traded again onto ``clock_strip_0_group_25``, the
  two leaves over the slew bound resized; 6 nets routed again, 0
  violations; no port register outside the bounds.
- Every register is still seven cells from the port, every trade kept
  both registers' leaves at their register count, and no spare flop moved.
  566 leaves of ``clk`` registers (564 and the two split leaves).
- The stage's report is the same byte for byte at four threads (``make``)
  and at eight.

``make clock-check`` on the final layout of ``f7dcb7d``:

============= ====== ====== ====== ====== ======== ============= ================
Corner        First  Mean   Last   Skew   Tree pin Register pins Port window
============= ====== ====== ====== ====== ======== ============= ================
ss            2.930  3.049  3.206  0.276  0.476    0.234         -0.044 to +0.040
tt            1.586  1.655  1.767  0.182  0.307    0.143         -0.023 to +0.019
ff            1.043  1.091  1.162  0.119  0.217    0.108         -0.013 to +0.014
============= ====== ====== ====== ====== ======== ============= ================

(ns, ``clk``, both modes alike; ``reg_clk`` 0.789 ns at ss and 0.301 ns at
ff, skew 0.100 ns.) The clock check passes, with nothing left in
``signoff/pending``. The trim's own reading: clk setup slack 0.92 ns at
ss, clk hold slack 0.09 ns at ff and 0.49 ns at ss, as before.

The first run of ``make clock-check`` on this layout failed, as it should,
because ``signoff/pending`` still listed the port window under which
nothing missed; the row was then removed.

Not done
--------

- The trades and splits were run on the base only; the three placements
  of r21 predate both the trim and this step.
- The shift mode's hold checks are not read by the trim, which times the
  functional constraints alone; the sign-off runs of the three revisions
  time both modes.
