r24: the clock leaf trim on the routed layout
=============================================

The designed tree of r20 left ``clk`` at 0.357 ns of register skew at ss
against our 0.30 ns, and the port registers from -0.088 to +0.083 ns of
the mean against 0.05 ns. Both stood in the pending list. The tree stage
sizes its leaves on a global route, which foretells a single leaf's
arrival only to within -0.075 to +0.115 ns of extraction (r20), and most
leaves came out at full size. This run adds a stage between routing and
the final database that sizes the leaves again on the extracted layout
(``flow/trim.tcl``, report in ``reports/trim/trim.rpt``).

Starting point
--------------

The routed base of 7e0b523, read with each corner's extraction: 564 leaves
of ``clk`` drive registers alone, and their registers run from 2.848 to
3.206 ns at ss (mean 3.035). The latest leaf
(``u_capture.u_history.g_layer[3].u_slice.u_gate.u_gate_leaf_14_buffer``,
24 registers, ``clkbuf_16``) sits 0.06 ns after the next. It hangs on
section ``clock_band_1_4``, whose 18 gates see 0.308 ns of slew. The
earliest are leaves of one to three registers at full size under the copy
gate, in the north band, and the leaves of the formatter's read gate.

Attempts
--------

Each attempt was run on the same routed database, judged after routing
and extraction, and read leaf by leaf.

1. Leaf cells no wider than their own, in place, with the tree stage's
   leaf slew bound (0.21 ns at ss): 183 leaves trimmed, registers 2.895 to
   3.207 ns, skew 0.312 ns. The single-register leaves rose by up to 0.235
   ns on delay cells, but a leaf that was already small had no slower
   cell of its width, and the wider delay cells did not fit.
2. As 1, and the leaf's own clock gate smaller too (``sdlclkp_2``,
   ``sdlclkp_1``): skew 0.318 ns. A smaller gate added no delay ahead of
   its leaf (a ``clkbuf_4`` leaf of three registers read 2.895 ns behind
   ``sdlclkp_4`` and 2.862 ns behind ``sdlclkp_1``), since the gate drives
   one input. A changed gate also has its ``CLK`` pin moved, so its
   section's net was routed again, and the latest leaf went from 3.206 to
   3.214 ns, and to 3.228 ns when gates could move a row.
3. Gates kept; a leaf may take a wider cell in a free gap within 25 um in
   its row or two rows off (hard blockages and a site beside each tie cell
   kept free); the slew bound read at tt on the register pins, 0.140 ns,
   the sign-off's 0.150 ns less 10 ps, in place of its stand-in at ss:
   283 leaves trimmed, registers 2.929 to 3.206 ns, skew 0.277 ns. One
   leaf (``clock_strip_2_group_13_leaf_0_buffer``, ``clkbuf_1``) was
   foreseen at 0.136 ns at tt and routed at 0.156 ns, over the sign-off's
   limit, which the clock check caught. The stage now reads every trimmed
   leaf again on its own extraction and lets any leaf over 0.145 ns at tt
   or under 0.05 ns of hold choose again: that leaf went back to a
   stronger cell in a second round (two nets routed again).

The router's own command for evening out a routed tree was also tried
once on the routed base, at ss: it counted the clock gates' pins among
the sinks (0.530 ns of skew by its count), undid its only round and
changed nothing.

Result (attempt 3, the committed stage)
---------------------------------------

- 283 of 564 leaves trimmed in two rounds, 568 nets routed again, 0
  router violations, 0 antenna violations, placement legal. Leaf cells
  after the trim: ``clkbuf_16`` 190, ``clkbuf_8`` 135, ``clkbuf_4`` 137,
  ``clkbuf_2`` 7, ``clkbuf_1`` 4, ``clkdlybuf4s15`` 13, ``clkdlybuf4s18``
  74, ``clkdlybuf4s25`` 4. Every register is still seven cells from the
  port.
- A trimmed leaf's latest register as routed against its forecast: -0.012
  to +0.047 ns, mean +0.002 ns. Leaves moved by -0.033 to +0.236 ns,
  mean +0.065 ns.
- The stage's own reading: clk setup slack 0.92 ns at ss, clk hold slack
  0.09 ns at ff and 0.49 ns at ss.
- ``make clock-check`` on the final layout:

  ============= ====== ====== ====== ====== ======== =============== ==========
  Corner        First  Mean   Last   Skew   Tree pin Register pins   Port window
  ============= ====== ====== ====== ====== ======== =============== ==========
  ss            2.930  3.048  3.206  0.276  0.476    0.234           -0.100 to +0.069
  tt            1.585  1.655  1.767  0.182  0.307    0.142           -0.059 to +0.034
  ff            1.043  1.091  1.162  0.119  0.217    0.106           -0.036 to +0.022
  ============= ====== ====== ====== ====== ======== =============== ==========

  (ns, ``clk``, both modes alike; ``reg_clk`` unchanged: 0.789 ns at ss,
  0.301 ns at ff, skew 0.100 ns at ss.) The skew target is met and its
  pending row is gone. The port window still misses ours and stays
  pending.

Why the port window stays open
------------------------------

At ss the port registers' leaves span 2.95 to 3.12 ns, wider than the
0.10 ns window at any mean. The earliest are in strip 7 (groups 15 to 18,
24 or 25 registers each). A ``clkbuf_8`` there would give 2.98 to 3.01 ns
but 0.136 to 0.164 ns at tt on the register pins; group 16 (0.136 ns)
took it and the other three stay at full size. The latest (strips 1 to 3,
up to 3.117 ns) are at full size already. Raising the early leaves lifted
the mean by 0.013 ns, which moved the early side of the window from
-0.088 to -0.100 ns and the late side from +0.083 to +0.069 ns. Each of
the outlying leaves holds only one to three port registers among its 24
or 25, so moving those registers' clock pins onto a neighbouring leaf
nearer the mean, at the same stage count, could close the window. That
was not tried.

Hand-off read-back
------------------

In the same session the hand-off read-back's one failing arc was traced:
``ro_ready``'s hold check at ss read 1.9058 ns in the model and 1.8395 ns
in the read-back. The model writer's timer takes the two inputs of an
``o32ai_1`` on ``ro_ready``'s earliest path, which carry copies of one
net, as switching together and hastened that arc by 0.150 ns; the
sign-off's timer takes them one by one. The hand-off stage now writes the
models with the inputs taken one by one (see ``tools/README.rst``), and
the read-back of the base passed with the largest difference 12.5 ps
(``scan_out[4]`` at ss in shift mode, against 5 ps plus 0.5%).
