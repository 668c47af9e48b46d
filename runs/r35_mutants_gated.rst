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
==================== ================ ================ ========================================

The sign-off sets a mutant aside when its own analysis shows that only a
RAM's pins change while idle, and keeps it a survivor where that analysis
does not finish in its time. For ``charge_history.sv:31`` (a read enable
that loses its reset) it finished in one of the three runs, so the bar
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

The three new survivors come from the gating. ``hit_finder.sv:53`` is the
charge clamp of release 1.3 in a new expression. ``pretrigger.sv:66`` and
``trigger_unit.sv:104`` are enable flops and terms; a missing threshold
term is expected to leave no trace at the ports, because every stage that
it would reload is loaded again by the next sample before it is read.
The proofs of ``make mutant-equiv`` on the gated RTL are recorded below.
