r23: sign-off of the three revisions of release 1.3
===================================================

The base of ``7e0b523`` (the kept tree of r20) and both ECO revisions on it
went through whole sign-off runs with ``--record``, one after the other at
``-j 8``, and then ``--release``.

First runs
----------

``cfeb`` and ``cfeb-eco`` ended with SIGNOFF PASS (29 and 30 checks).
``cfeb-metal`` failed one check:

::

    FAIL  electrical   11 of 19 items passed, 422 s
        fail slew/func/ss_100C_1v60: 4 pins over; worst spare_window_1_g2/A 2.058 ns (at most 0.75), rebuffer3787/A 2.054 ns (at most 0.75)
        fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_trigger.u_pretrigger.pt_strip[2]$_DFF_PP0_/Q 160.4 fF (at most 115.4)

On the new base the clamp needed three source buffers where release 1.2's
needed two, and the metal-only script took the nearest free ``buf_8``, the
one of ``window_1``, 300 um from the strip register that drives it. The
script now takes the nearest light group's ``buf_4`` where no free
``buf_8`` lies within 75 um of the driver; it took ``col_07_4``'s, and
``--only electrical`` then passed (19 of 19 items). The revision still
uses five spares and changes no cell.

The ECO proofs against the patched RTL (``make eco-equiv``,
``make metal-equiv``) gave no answer on the new layouts:

::

    diagnosis: registers without partner (clock gates): candidate clock_band_0_group_0_gate, ... and 228 more
    diagnosis: 575 registers have no partner
    Verdict: INCONCLUSIVE (exit 2): no-reset the designs differ from some power-up, but no difference was found after a reset (rst_n=1)

The tree's 329 gate cells with their enables tied on and 186 gate copies
have no partner in the RTL. A reset of 12 cycles, reading gates as
enables with copies allowed, and two settling ticks of each clock also
gave no answer (four settings, 15 to 25 minutes each). Each proof now
takes the patched synthesis against the patched RTL, and then the layout
register by register against that synthesis, with tied gate cells read as
buffers and copied gates allowed. Both steps are equivalent on both ECO
revisions (17,543 points compared, 0 differ, about a minute each), and the
sign-off's own equivalence check proves each final netlist against its
synthesis. The metal-only cone check finds only the four data inputs of
the window start register different (4 of 33,239 points), the supply
wiring is unchanged, and the mask list gives the same eight metal and via
masks, with li1's digest different and its geometry equal.

Sign-off figures
----------------

=================== ============== ============== ================ ============================
Figure              ``cfeb``       ``cfeb-eco``   ``cfeb-metal``   Note
=================== ============== ============== ================ ============================
``--record``        PASS, 29       PASS, 30       PASS, 30         ``record`` written, N/A
``--release``       PASS, 30       PASS, 31       PASS, 31         record compared
Setup at ss         +0.976 ns      +0.980 ns      +0.982 ns        func; shift +22.02 ns
Hold at ff          +0.083 ns      +0.083 ns      +0.083 ns
Power at tt         117.7 mW       118.1 mW       118.1 mW         estimate, typical SRAM views
Clock power at tt   16.78 mW       16.79 mW       16.79 mW         estimate
IR drop             0.28%          0.28%          0.28%            estimate
Clock slew at tt    129.1 ps       130.4 ps       129.1 ps
DRC, LVS            0, 183/183     0, 183/183     0, 183/183
Cell area           480,082 um2    480,140 um2    480,082 um2
=================== ============== ============== ================ ============================

The sign-off's clock check found the port registers within 0.071 ns of the
``clk`` mean by its own measure (limit 0.50 ns with macros). ``make
clock-check`` on the same base is OPEN, with skew and the port window on
the pending list (r20).

Clean checkout
--------------

``make signoff`` on a clean clone of ``f1a24d3`` at four threads (the base
built to GDS first with ``make gds``, 4 min 52 s, its final DEF
byte-identical to the working copy's) took 66.5 minutes and failed no
target:

::

    SIGNOFF PASS cfeb: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    floorplan check: passed
    PASS  119956 components and 36 base layers as recorded for the base of 7e0b523
    mutant proofs: PASS
    clock check: OPEN, 6 misses on the pending list
    scan shift: pass (log in build/cfeb/scan_sim/2_place/scan_shift_sim.log)
    scan shift: pass (log in build/cfeb/scan_sim/6_final/scan_shift_sim.log)
    four-state after_reset: BENCH PASS
    power sources check: passed
    SIGNOFF PASS cfeb-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    only the data inputs of u_capture.u_copy.window_start differ
    SIGNOFF PASS cfeb-metal: 30 passed; not applicable: lock, rebuilt, levels, faults
    supply wires check: VDD and VSS special wires and vias as in the start
    PASS  no layer below mcon differs by geometry, 8 metal and via layers changed

Both ECO proofs ended equivalent in both steps. CI passed on a clean clone
of ``f1a24d3`` in 260 s.

Not checked here
----------------

- The hand-off views of all three revisions were rebuilt (``make handoff
  handoff-eco handoff-metal``) and read back; each read-back fails on one
  arc, the hold of ``ro_ready`` against ``clk`` at ss, 66 to 67 ps between
  the model and the timer against a tolerance of 14 ps (Thulite-CFEB
  integration notes, Read-back check). Its cause is not found.
- The lock check in the clean checkout above, which has no lock folder
  beside it; the working copy's runs compared the lock and passed it.
