r25: sign-off of the three revisions on the trimmed base
========================================================

The base with the leaf trim of r24 (flow of ``2e82611``) and both ECO
revisions on it, rebuilt by the unchanged ECO scripts, went through whole
sign-off runs with ``--record`` and then with ``--release``, one after
the other, the base's ``--record`` run at ``-j 8`` and the others at
``-j 10``. Between them
ran the ECO proofs, the cone check, the supply wiring check, the mask list
and the hand-off views with their read-back.

The trim stage was first run at eight threads and then again at four, the
default of ``make``, with the same final DEF and database byte for byte.

Sign-off figures
----------------

=================== ============== ============== ================ ============================
Figure              ``cfeb``       ``cfeb-eco``   ``cfeb-metal``   Note
=================== ============== ============== ================ ============================
``--record``        PASS, 29       PASS, 30       PASS, 30         ``record`` written, N/A
``--release``       PASS, 30       PASS, 31       PASS, 31         record compared
Setup at ss         +0.976 ns      +0.978 ns      +0.983 ns        func; shift +22.02 ns
Hold at ff          +0.083 ns      +0.083 ns      +0.083 ns
Power at tt         116.7 mW       117.1 mW       117.1 mW         estimate, typical SRAM views
Clock power at tt   15.76 mW       15.76 mW       15.76 mW         estimate; 16.78 mW in r23
IR drop             0.28%          0.28%          0.28%            estimate
Clock slew at tt    136.3 ps       136.4 ps       136.4 ps         129.1 ps in r23
DRC, LVS            0, 188/188     0, 188/188     0, 188/188
Cell area           477,651 um2    477,709 um2    477,651 um2      480,082 um2 in r23
=================== ============== ============== ================ ============================

LVS has five more items than in r23, one for each cell type that the trim
brought in (``clkdlybuf4s15_1``, ``clkdlybuf4s18_1`` and ``_2``,
``clkdlybuf4s25_1`` and ``_2``), each compared inside. The
base's cell area fell by 2,431 um2 with the smaller leaves, and its
power by 1.0 mW, all of it in the clock.

The sign-off's clock check reads the port registers within 0.081 ns of the
``clk`` mean at ss in ``func`` mode (0.071 ns in r23; its bar is 0.50 ns),
and gives 0.365 ns for its own ``clock_skew_ns`` figure. ``make
clock-check`` on the same base ends OPEN, with the port window alone on
the pending list:

::

    ss_100C_1v60   func   clk       7500    16  2.930  3.048  3.206  0.276   3.05  0.476  0.234   0.5  -0.100  +0.069
    tt_025C_1v80   func   clk       7500    16  1.585  1.655  1.767  0.182   1.67  0.307  0.142   0.5  -0.059  +0.034
    ff_n40C_1v95   func   clk       7500    16  1.043  1.091  1.162  0.119   1.09  0.217  0.106   0.5  -0.036  +0.022
    clock check: OPEN, 4 misses on the pending list

ECO revisions
-------------

The all-layer ECO added the same five cells as in r23 (``inv_1``,
``maj3_1``, three ``buf_8``) and removed the wires of six nets. The
metal-only ECO took the same five spares, changed no cell and rerouted 14
nets (15 in r23, where the router also moved one net that it was not
asked to). Both proofs against the patched RTL were equivalent in both
steps (17,543 points, none differing), the cone check found the four data
inputs of the window start register alone different (4 of 33,239 points),
the supply nets' special wiring was unchanged, and the mask list gave the
same eight metal and via masks.

Hand-off views
--------------

``make handoff handoff-eco handoff-metal`` and the three read-backs
passed. The largest difference was 12.5 ps (``scan_out[4]``, late rise,
ss, shift mode) in every revision, and in ``func`` mode 6.3 ps at ss.

Clean checkout
--------------

``make signoff`` on a clean clone of ``86ed750`` at four threads (the base
built to GDS first with ``make gds``, 6 min 18 s) took 80.7 minutes and
exited 0. The final DEF of each revision was byte-identical to the
working copy's.

::

    SIGNOFF PASS cfeb: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    floorplan check: passed
    PASS  120348 components and 36 base layers as recorded for the base of f4a47cac288eb0f256b568137d9f4df74d598de7
    charge_history_31_induction: history_copy against its mutant, pass, 108 s
    charge_history_31_control: history_copy against its mutant, fail, 2 s
    mutant proofs: PASS
    clock check: OPEN, 4 misses on the pending list
    scan shift: pass (log in build/cfeb/scan_sim/2_place/scan_shift_sim.log)
    scan shift: pass (log in build/cfeb/scan_sim/6_final/scan_shift_sim.log)
    four-state after_reset: BENCH PASS
    power sources check: passed
    SIGNOFF PASS cfeb-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    only the data inputs of u_capture.u_copy.window_start differ
    SIGNOFF PASS cfeb-metal: 30 passed; not applicable: lock, rebuilt, levels, faults
    supply wires check: VDD and VSS special wires and vias as in the start
    PASS  no layer below mcon differs by geometry, 8 metal and via layers changed

Both ECO proofs ended equivalent in both steps. CI passed on a clean clone of
``86ed750`` in 274 s.

Not checked here
----------------

- The lock check in the clean checkout above, which has no lock folder
  beside it; the working copy's runs compared the lock and passed it.
- The three placements of r21 were not rebuilt with the trim stage.
