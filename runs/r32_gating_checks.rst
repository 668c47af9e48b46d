r32: cycle equivalence of the gated units with release 1.3
===========================================================

Release 1.4 changes clocking only, so every port must behave in every
cycle as on release 1.3. Three kinds of check show it, and each is seen to
fail once on an enable moved by one cycle.

Held testbench
--------------

The testbench and reference model of release 1.3 (``tb/``,
``model/cfeb_model.sv``) are unchanged. On the gated RTL all twelve runs
of ``make sim`` pass, the four-state run passes (``make sim-fourstate``),
and the sign-off bench passes on the RTL and on the synthesized and final
netlists (gate simulation, r34).

Assertions in every bench run
-----------------------------

Each gated group that release 1.3 clocked every cycle has an immediate
assertion (label ``*_hold_check``) that its next value equals its present
one whenever its gate is off. Each group converted from a hold multiplexer
whose enable comes from a flop of its own has an assertion (``*_enable_check``)
that the enable equals the release 1.3 load condition, computed from the
release 1.3 state (the packer's word phase registers, ``stage_valid``).
Synthesis drops the assertions. ``make gating-controls`` patches a copy of
the RTL, builds the held bench with Verilator and runs one run. A control
passes only when the run fails and its log names the expected assertion;
the unpatched design must pass the same run first (52 to 59 s).

================================ ==================================== ========================= ============
Control                          Change                               Assertion named           Run
================================ ==================================== ========================= ============
``charge_late``                  hit finder charge enable a cycle     ``charge_hold_check``     workload
                                 late
``sample_phase_early``           packer sample phase a cycle early    ``sample_enable_check``   workload
``entry_late``                   pretrigger candidate enable a cycle  ``entry_hold_check``      workload
                                 late
``drop_late``                    drop counter enable a cycle late     ``drop_hold_check``       busy, queue
                                                                                                full, drop
================================ ==================================== ========================= ============

All four failed as they should (4 min 23 s for the target at four
threads). The charge control, run once by hand in the four-state
simulator, fails there too; the others were not run there.

Port proofs against release 1.3
-------------------------------

``make gating-proofs`` regenerates the release 1.3 copies of the changed
units from ``38b5103`` (modules renamed with ``_r13``, committed in
``tests/cases/gating/release_1_3`` and checked to be identical), then
proves each changed unit equal at its ports to its copy, from reset, with
the reset free to be asserted in any later cycle. Each proof runs beside a
control with one enable moved by a cycle, which must be found different.

================== ======================================== ========= =========================== ===============
Unit               Method                                   Verdict   Control                     Control verdict
================== ======================================== ========= =========================== ===============
register file      equivalence checker, reset mode,         equal     drop enable a cycle late    different
                   12 reset cycles
input packer       k-induction, depth 2                     proved    sample phase a cycle early  different at
                                                            (6 s)                                 ``sample_data``
``sram_256x32``    k-induction, depth 2, macro as a free    proved    gate enabled by ``re``      different at
                   read word                                (1 s)                                 ``rdata``
``sram_512x32``    as above                                 proved    as above                    different at
                                                            (1 s)                                 ``rdata``
hit finder         k-induction, depth 1, inputs held unless proved    charge enable a cycle late  different at
                   their strobe came (claims below)         (36 s)                                ``halfstrip``
pattern finder     as above, half-strips held unless their  proved    shape enable a cycle late   different at
                   stage loaded                             (18 s)                                ``tp_valid``
pretrigger         as above, strip charges and key          proved    entry enable a cycle late   different at
                   qualities held unless their stages       (4 s)                                 ``pt_valid``
                   loaded
trigger side       k-induction, depth 1 to 3, packer and    no answer charge enable a cycle late  different at
(packer + trigger  trigger unit of each version joined      in 600 s  (bounded search)            ``tp_valid``
unit)                                                                                             (not in the
                                                                                                  default list)
================== ======================================== ========= =========================== ===============

Each stability assumption of the three trigger proofs is itself proved as
a claim on the unit that drives the input: ``sample_data`` changes only at
an edge where ``sample_load`` was set, or in reset (on the packer, 15 s);
a pedestal or threshold changes only at its write strobe or in reset (on
the banks, 6 s); the half-strips and strip charges change only after their
stage's enable (on the hit finder, 7 s); the key qualities likewise (on the
pattern finder, 6 s). Each claim has a control that makes it fail (the
sample phase a cycle early, a pedestal write address one lower, a stage
enable a cycle early or late). A copy check ties the trigger unit's enable
chain and its three instances in the proofs, line by line, to
``rtl/trigger_unit.sv``; it was seen to fail on an altered copy. The
trigger unit's own wiring is covered by that copy check and by the bench,
not by a proof of the trigger unit as a whole. The pretrigger's nine held
registers have no reset and are taken to start equal in both versions, as
are the packer's and the memories' unreset registers. The whole target took
9 min 40 s at four threads (exit 0).

The joined proof of the packer and trigger unit stays unproved and out of
the default list, with its reason in ``tests/gating.mk``: each failed
induction step pointed to a missing claim, and with all of them added the
step gives no answer in 600 s at depth 1 or 2. The equivalence checker gave
no answer for the packer (268 to 402 s, no register relation found), which
is why the packer is proved by induction. The register file is compared
with clears read as immediate (``clears: at_once``); with clears at the
edge the checker reported a difference at ``l1a_latency[1]`` in frame 25,
which the induction flow, reading the asynchronous reset directly, does
not show (proved in 4 s). That trace was not stepped through.

