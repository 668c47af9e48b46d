Runs
====

One row for each run that decided something. Slack is at ss (setup) and
ff (hold) from extracted parasitics where the stage reached routing, and
from placement estimates otherwise. Overflow is the global route's, in
tracks. DRC is the router's count, or the sign-off deck's where a
sign-off run was made. Cell area excludes macros, fill and taps.

==== ========= =================== ========= ======= ========= ============ ======== ============
Run  Commit    Stage reached       WNS (ns)  TNS     Hold (ns) Overflow     DRC      Cell area
==== ========= =================== ========= ======= ========= ============ ======== ============
r01  before    trial global route  +0.646    0       not run   81           not run  not read
     38b5103
r02  38b5103   GDS                 +1.00     0       +0.06     0 (56 with   0        not read
                                                               old cuts)
r03  35daf5d   sign-off            +1.094    0       +0.054    0            3        436,840 um2
r04  6ee3d90   GDS                 +1.15     0       +0.08     0            0        not read
r05  5eb4f80   sign-off            +1.054    0       +0.046    0            0        436,347 um2
r06  acc0144   GDS                 +0.99     0       +0.05     0            0        not read
r07  acc0144   sign-off, PASS      +1.107    0       +0.058    0            0        437,465 um2
r08  4cf8e07   ECO sign-off, PASS  +1.107    0       +0.058    0            0        437,535 um2
r09  a30597b   GDS, die at the     +0.48     0       +0.09     2 edges, all 0        not read
               goal                                            with free
                                                               tracks
r10  ac9321b   sign-off, PASS      +0.739    0       +0.085    3 edges, all 0        447,414 um2
                                                               with free
                                                               tracks
r11  55802e7   clean make signoff, +0.740    0       +0.085    3 edges, all 0        447,470 um2
               both PASS                                       with free
                                                               tracks
r12  38b5103   mutant proofs       not run   not run not run   not run      not run  not read
r13  a878103   GDS at the 46%      +0.77     0       +0.09     4 edges, all 0        not read
               outline                                         with free
                                                               tracks
r14  f2c2d41   clock tree stage,   +0.48     0       +0.10     not run      not run  not read
               trials against a
               designed trunk
r15  f2c2d41   sign-off, PASS      +0.686    0       +0.082    4 edges, all 0        446,787 um2
                                                               with free
                                                               tracks
r16  f78202d   GDS, six placements +0.57     0       +0.07     12 edges,    0        not read
               with spares                                     all with
                                                               free tracks
r17  f78202d   both ECO revisions  +7.83     0       +0.80     not run      0        not read
               built and proved    (clamp)           (clamp)
r18  f78202d,  sign-off of three   +0.648    0       +0.074    12 edges,    0        452,971 um2
     clean     revisions and                                   all with
     1052e2c   clean make                                      free tracks
               signoff, all PASS
r19  1f719e8   mutant tests and    not run   not run not run   not run      not run  not run
               proofs
r20  7e0b523   GDS, eight builds   +0.92     0       +0.08     3 edges, all 0        not read
               of the designed                                 with free
               tree                                            tracks
r21  7e0b523   GDS on three        +0.74 to  0       +0.07 to  0 to 8 edges 0        not read
               placements          +0.92             +0.10
r22  88b421a,  global route edges  not run   not run not run   12 to 3      0        not read
     7e0b523   and their causes
r23  7e0b523,  sign-off of three   +0.976    0       +0.083    3 edges, all 0        480,082 um2
     d176e87   revisions, PASS                                 with free
                                                               tracks
r24  2e82611   GDS, leaf trim on   +0.92     0       +0.09     3 edges, all 0        not read
               the routed base                                 with free
                                                               tracks
r25  2e82611,  sign-off of three   +0.976    0       +0.083    3 edges, all 0        477,651 um2
     clean     revisions, PASS                                 with free
     86ed750                                                   tracks
r26  a0e2886,  mutant proof        not run   not run not run   not run      not run  not run
     6ae0334
r30  ec272b4,  gated RTL, power    +0.64     0       +0.05     not read     0        not read
     0bf887c   on two layouts
r31  0bf887c,  tree on the gated   +0.89     0       +0.08     1 edge, with 0        not read
     423c054   design, 17 builds                               free tracks
r32  0bf887c   gate assertions and not run   not run not run   not run      not run  not run
               port proofs
r33  b21e76f   three placements    +0.64     0       +0.05     0 to 1 edge  0        not read
r34  423c054,  sign-off of the     +1.036    0       +0.083    1 edge, with 0        467,485 um2
     7387bbf   base (FAIL:                                     free tracks
               mutants) and ECO
r35  0bf887c   mutants redrawn     not run   not run not run   not run      not run  not run
r36  a4afc3f,  trim splits, metal  +1.036    0       +0.063    1 edge, with 0        467,981 um2
     a616789   clamp from spares,                              free tracks
               sign-off of three
               (base: mutants)
r37  4bdd748,  mended RTL, sign-   +1.120    0       +0.081    0            0        471,214 um2
     19ef8de   off of three (ECOs:
               power goal)
r38  865402b,  sdlclkp_2           +1.207    0       +0.082    0            0        470,985 um2
     7a3abd7   positions, sign-off
               of three, all PASS
r39  aec1b26,  clock slew fix,     +1.125    0       +0.044    0            0        473,692 um2
     61cc51a,  sign-off of three,
     55df8b5   all PASS
==== ========= =================== ========= ======= ========= ============ ======== ============

r04 was built before ``and2_0`` was barred, which 6ee3d90 also contains.

Records:

- `r01: trial placement of the first netlist <r01_trial_placement.rst>`_
- `r02: first placement, clock tree and route <r02_first_route.rst>`_
- `r03: first whole sign-off run <r03_first_signoff.rst>`_
- `r04: port buffers and the clock pin <r04_clock_pin.rst>`_
- `r05: second whole sign-off run <r05_second_signoff.rst>`_
- `r06: the clock tree built without timing <r06_clock_tree_build.rst>`_
- `r07: sign-off passes on the base revision <r07_signoff_pass.rst>`_
- `r08: the ECO revision signed off <r08_eco_signoff.rst>`_
- `r09: the stack at the die goal <r09_new_outline.rst>`_
- `r10: sign-off of the base revision at the die goal <r10_signoff_new_outline.rst>`_
- `r11: the ECO revision on the new base, and make signoff on a clean checkout <r11_eco_new_base.rst>`_
- `r12: the surviving mutants <r12_mutants.rst>`_
- `r13: the 46% outline and its global route <r13_outline_46.rst>`_
- `r14: a designed trunk against the builder's trials <r14_clock_tree.rst>`_
- `r15: sign-off of both revisions at the 46% outline <r15_signoff_46.rst>`_
- `r16: spare cells in the base, and the tree on their placements <r16_spare_placements.rst>`_
- `r17: the clamp from spares, and the all-layer clamp on the new base <r17_metal_only.rst>`_
- `r18: sign-off of the three revisions of release 1.2 <r18_signoff_three.rst>`_
- `r19: the five open mutants <r19_mutants.rst>`_
- `r20: the designed clock tree <r20_clock_tree.rst>`_
- `r21: the same tree scripts on three placements <r21_three_placements.rst>`_
- `r22: global route edges over the adjusted capacity <r22_global_route.rst>`_
- `r23: sign-off of the three revisions of release 1.3 <r23_signoff_three.rst>`_
- `r24: the clock leaf trim on the routed layout <r24_clock_trim.rst>`_
- `r25: sign-off of the three revisions on the trimmed base <r25_signoff_three.rst>`_
- `r26: the charge history survivor <r26_mutant_history.rst>`_
- `r27: port registers matched to the clk mean in the leaf trim <r27_port_window.rst>`_
- `r28: sign-off of the three revisions on the matched base <r28_signoff_three.rst>`_
- `r29: the queue tail survivor <r29_mutant_queue_tail.rst>`_
- `r30: the gated RTL and its first power figures <r30_gated_rtl.rst>`_
- `r31: the tree on the gated design <r31_tree_gated.rst>`_
- `r32: cycle equivalence of the gated units with release 1.3 <r32_gating_checks.rst>`_
- `r33: three placements of the gated design through routing and the trim <r33_three_placements.rst>`_
- `r34: sign-off of the gated base and its ECO revisions <r34_signoff_gated.rst>`_
- `r35: mutants drawn again on the gated RTL <r35_mutants_gated.rst>`_
- `r36: early leaf splits in the trim, the metal-only clamp from composed spares, and sign-off of the three revisions <r36_trim_metal_signoff.rst>`_
- `r37: two RTL defects mended, the mutant check back in CI, and the three revisions laid out and signed off again <r37_mended_signoff.rst>`_
- `r38: clock positions on sdlclkp_2, and all three revisions signed off <r38_gate_cells_signoff.rst>`_
- `r39: clock slew on the sign-off's parasitics, and the three revisions signed off again <r39_clock_slew_signoff.rst>`_

``signoff.csv`` holds the main figures of the last whole sign-off run of
each revision, written by ``signoff run --record``. Release 1.0's figures
are those of r10 and r11 (commit c1ffc20), release 1.1's those of r15
(commit 7dc4d8d), release 1.2's those of r18 (commit 88b421a), the first build of
release 1.3's those of r23 (commit 921d572), the trimmed base's those
of r25 (commit 86ed750), the matched base's those of r28 (commit 1026cd1),
release 1.4's gated base before the trim those of r34, release 1.4's
trimmed base those of r36, release 1.4's frozen RTL those of r38, and
release 1.4's base with the clock slew fix those of r39 (base and
``cfeb-metal`` at commit 61cc51a, ``cfeb-eco`` at 55df8b5).
