r28: sign-off of the three revisions on the matched base
========================================================

The base with the port registers matched to the ``clk`` mean (r27, flow
of ``f7dcb7d``) and both ECO revisions on it, rebuilt by the unchanged
ECO scripts, were signed off twice: by ``make signoff`` on a clean
checkout, and in the working copy by whole runs with ``--record`` and
then with ``--release``, one at a time at ``-j 12``.

Clean checkout
--------------

``make signoff`` on a clean clone of ``fc3077b`` at four threads, after
``make gds`` (5 min 56 s), took 72.4 minutes and exited 0. The final DEF
of each revision was byte-identical to the working copy's.

::

    SIGNOFF PASS cfeb: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    floorplan check: passed
    PASS  120337 components and 36 base layers as recorded for the base of f7dcb7d9a7e90e5e9970be9541237830dd8d9888
    charge_history_31_induction: history_copy against its mutant, pass, 83 s
    charge_history_31_control: history_copy against its mutant, fail, 3 s
    mutant proofs: PASS
    clock check: pass
    scan shift: pass (log in build/cfeb/scan_sim/2_place/scan_shift_sim.log)
    scan shift: pass (log in build/cfeb/scan_sim/6_final/scan_shift_sim.log)
    four-state after_reset: BENCH PASS
    power sources check: passed
    SIGNOFF PASS cfeb-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    only the data inputs of u_capture.u_copy.window_start differ
    SIGNOFF PASS cfeb-metal: 30 passed; not applicable: lock, rebuilt, levels, faults
    supply wires check: VDD and VSS special wires and vias as in the start
    PASS  no layer below mcon differs by geometry, 8 metal and via layers changed

Every own check passed, the clock check among them, for the first time in
release 1.3. Both ECO proofs ended equivalent in both steps (17,543
points, none differing), and the cone check found the four data inputs of
the window start register alone different (4 of 33,239 points). The
record check of the clean run compared the figures with those of r25 and
passed.

Sign-off figures
----------------

=================== ============== ============== ================ ============================
Figure              ``cfeb``       ``cfeb-eco``   ``cfeb-metal``   Note
=================== ============== ============== ================ ============================
``--record``        PASS, 29       PASS, 30       PASS, 30         ``record`` written, N/A
``--release``       PASS, 30       PASS, 31       PASS, 31         record compared
Setup at ss         +0.976 ns      +0.981 ns      +0.984 ns        func
Hold at ff          +0.083 ns      +0.083 ns      +0.083 ns
Power at tt         116.8 mW       117.2 mW       117.2 mW         estimate, typical SRAM views
Clock power at tt   15.85 mW       15.85 mW       15.85 mW         estimate; 15.76 mW in r25
IR drop             0.28%          0.28%          0.28%            estimate
Clock slew at tt    139.9 ps       139.9 ps       139.9 ps         136.3 ps in r25
DRC, LVS            0, 188/188     0, 188/188     0, 188/188
Cell area           477,727 um2    477,786 um2    477,727 um2      477,651 um2 in r25
=================== ============== ============== ================ ============================

The ``--record`` runs took 16 to 21 minutes each and the ``--release``
runs 19 to 24, and their last lines read:

::

    SIGNOFF PASS cfeb: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cfeb-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cfeb-metal: 31 passed; not applicable: rebuilt, levels, faults

with ``lock`` and ``record`` passing in each (18, 19 and 19 record items).
The figures of the ``--record`` runs equal those of the clean run, apart
from simulation times and the metal revision's mutant figure (below).

The two split leaves and the slower leaves of the trades added 76 um2
and 0.09 mW of clock power. The sign-off's own port check reads the port
registers within 0.043 ns of the ``clk`` mean at ss in ``func`` mode, 0.029
ns at tt and 0.017 ns at ff (0.081 ns at ss in r25; its bar is 0.50 ns).
Its overall ``port_skew_ns`` figure, 0.130 ns, is that of ``shift`` mode,
where the scan ports count 14 more registers, as in r25.

The sign-off's mutant check of ``cfeb-metal`` read 93.3% (28 of 30) in
the clean clone and 90.0% (27 of 30) in the working copy, both over its
85%. In the clone it set aside nine drawn mutants by its rule for changes
of a RAM's idle pins and drew others, ``charge_history.sv:31`` among the
set-aside ones; in the working copy it set none aside and that mutant
survived, as in r25. The base's figures were the same in both.

ECO revisions
-------------

The all-layer ECO added the same five cells as in r25 (``inv_1``,
``maj3_1``, three ``buf_8``), 5 of 200 added and moved. The metal-only ECO
took the same five spares, changed no cell and rerouted 15 nets, one of
them moved by the router without being asked (14 in r25). Supply wiring
and the mask list are as before.

Hand-off views
--------------

``make handoff handoff-eco handoff-metal`` and the three read-backs in the
working copy passed, with the same largest difference as in r25 (12.5 ps,
``scan_out[4]``, late rise, ss, shift mode; 6.3 ps in ``func`` mode).

The CI command (``.ci/run``) passed on a clean clone of ``f19eab5`` in
262 s.

Not checked here
----------------

- The lock check in the clean checkout, which has no lock folder beside
  it; the working copy's runs compared the lock.
- The three placements of r21 were not rebuilt with the trim stage.
