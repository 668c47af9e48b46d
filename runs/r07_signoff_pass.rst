r07: sign-off passes on the base revision
=========================================

The layout of the flow at acc0144 (tree built without timing, ``scan_mode``
repaired), rebuilt by make at four threads, went through a whole sign-off
run with an empty pending list and ``--record``. It took about 24 minutes
and ended in SIGNOFF PASS.

::

    PASS  equiv        6 of 6 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          170 of 170 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS cfeb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

============================= ==================== =====================
Figure                        r05 (second run)     r07
============================= ==================== =====================
Setup slack, ss, func         +1.054 ns            +1.107 ns
Hold slack, ff                +0.046 ns            +0.058 ns
Slew over the limit           15 pins              0
Clock latency (sign-off)      3.456 ns             3.345 ns
Own clock check, ss, latest   3.584 ns             3.402 ns
Own clock check, ff, latest   not read             1.254 ns
IR drop, worst rail           0.288%               0.288%
Power (workload, tt)          112.6 mW             112.2 mW
Mutants caught                not judged           26 of 30, 17 of 20
============================= ==================== =====================

The own checks of ``make signoff`` passed on this layout: the floorplan
check (after it learned to follow the scan outputs through their port
buffers), the clock check at every corner and mode, the scan shift
through all eight chains of the placed and final netlists, and the
four-state run. The power and IR figures rest on the SRAMs' typical
views and 5 mW for each macro, so they are estimates.

Mutant survivors
----------------

Four of the 30 mutants over all modules and three of the 20 in control
logic survived. The bars are met, and each survivor was
traced. By our reading none of them can change a port, but the
sign-off command could not prove it, so they stay listed:

- ``strip_banks.sv:110``, one bit of the pedestal window mux stuck at 0:
  it needs a window start of -4, and the start only takes -2 to 5.
- ``charge_history.sv:31``, ``macro_re`` of layer 1 not reset: one extra
  read of address 0 in the first cycle of a reset, always overwritten by
  a fresh read before a slice uses it.
- ``scan_port.sv:10``, ``scan_mode`` inverted at one scan output gate: in
  the RTL the gate's other input is tied to 0.
- ``readout_formatter.sv:218``, ``extract_valid`` not reset: it can
  reload two datapath registers once during a reset, and both are loaded
  again before use.
- ``queue_manager.sv:216``, ``age`` not reset: the age of a free slot is
  never read, and a take loads it.
- ``queue_manager.sv:267``, ``start_pending`` stuck at 1: the slot entry
  of the capturing slot is rewritten with the value it already holds.
- ``queue_manager.sv:311``, ``any_match`` stuck at 1: it rewrites the
  readout queue's tail entry, which is unused unless all eight slots are
  queued, and then with the value it holds.
