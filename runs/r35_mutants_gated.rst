r35: mutants drawn again on the gated RTL
==========================================

The sign-off's mutant check draws from each expression's text, so the
gated RTL (``0bf887c``) brought new expressions into the draw. The
testbench is held, and the draw and the design are not changed to remove
a mutant.

==================== ================ ================ ========================================
Run                  All (bar 85%)    Control (70%)    Note
==================== ================ ================ ========================================
``--only mutants``,  25 of 30, 83.3%  16 of 20         ``charge_history.sv:31`` a survivor
loaded machine
whole run, first     26 of 30, 86.7%  16 of 20         ``charge_history.sv:31`` set aside by
gated base                                             rule (only a RAM's idle pins change)
whole run, released  25 of 30, 83.3%  16 of 20         ``charge_history.sv:31`` a survivor
base (r34)
whole run, all-layer 27 of 30, 90.0%  16 of 20         ``charge_history.sv:31`` set aside; the
ECO (r34)                                              patched RTL draws a little differently
==================== ================ ================ ========================================

The sign-off sets a mutant aside when its own analysis shows that only a
RAM's pins change while idle, and keeps it a survivor where that analysis
does not finish in its time. For ``charge_history.sv:31`` (a read enable
that loses its reset) it finished in one of the three runs, so the base's bar
passed once and failed twice on the same RTL.

Survivors of the released base's run:

================================ ======= ============================================= =================================
Mutant                           Draw    Change                                        Standing
================================ ======= ============================================= =================================
``strip_banks.sv:110``           all     a window row bit stuck at 0                   proved equal before (r26)
``charge_history.sv:31``         all     ``macro_re`` loses its reset                  proved equal before (r26)
``scan_port.sv:10``              all     ``scan_mode`` inverted at a chain gate        proved equal before (r12)
``hit_finder.sv:53``             all     the zero of a charge below its pedestal       new; a charge of 1 in place of 0
                                         becomes 1                                     changes strip charges, so it is
                                                                                       not expected to be equal
``readout_formatter.sv:218``     all     ``extract_valid`` loses its reset             proved equal before (r19)
``pretrigger.sv:66``             control ``decide_load`` loses its reset               new
``queue_manager.sv:216``         control ``age`` loses its reset                       proved equal before (r19)
``queue_manager.sv:311``         control ``any_match`` stuck at 1                      unexamined (r29)
``trigger_unit.sv:104``          control the threshold write term of the stage 3       new
                                         enable stuck at 0
================================ ======= ============================================= =================================

The three new survivors come from the gating. ``make mutant-equiv`` at
two threads, on the gated RTL, passed in 16 min 52 s with two new entries
and every earlier one unchanged:

- ``trigger_unit.sv:104`` is equal at the trigger unit's ports from a
  12-cycle reset (92 s). The term is in the hit finder's strip charge
  enable, and the strip charges are sums of charges, which never read the
  threshold, so the extra load after a threshold write changes nothing.
  Its control (the strip charge enable taken from ``load_stage[1]``) is
  found different at ``pt_bx[0]``.
- ``pretrigger.sv:66`` is not equal at the pretrigger's own ports (a
  difference at step 23: after a reset the mutant may reload the held
  registers once, and a free sample count of 3 lets the first decide use
  them). With the real input packer numbering the samples it is proved by
  k-induction at depth 3 (7 s): ``counted`` is set only from the fourth
  sample, by which time two decides have refreshed the held registers.
  The charges and key qualities are held unless their stage loaded, as the
  gating proofs claim on their drivers, and the six unreset ring slot and
  crossing registers are taken to start equal. Its control fails at step
  32 on ``pt_valid``. No reachability run finished, so the control is the
  only evidence that the proof is not vacuous.
- ``hit_finder.sv:53`` is different at the hit finder's ports
  (``halfstrip[45]`` in frame 25), as expected: a strip below its pedestal
  gets charge 1 in place of 0. It stays a survivor that the held bench does
  not kill, out of the default list.
- ``queue_manager.sv:311`` stays unexamined (r29).

So of the nine survivors, seven are proved equal at their units' ports,
one differs and is not killed by the held bench, and one is unexamined.
The sign-off's own count does not change with these proofs.
