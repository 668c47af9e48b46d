r30: the gated RTL and its first power figures
===============================================

Release 1.4 clocks each register group only in the cycles in which its
next value can differ (doc/spec.rst, Power consumption). The expected
saving was derived from the register counts and load rates of release 1.3
before the change: 12.5 mW, which gives 25.2 mW of clock and register power
and 36.9 mW of logic at tt, against our goals of 27 and 39 mW (R24).

RTL
---

- ``3880a8f``: the packer's word stores and sample words on gates taken
  from per-layer phase flops, every stage of the hit finder, pattern finder
  and pretrigger on a stage enable flop set by the core reset, the
  pretrigger's held registers on registered copies of their strobes, and
  the register file's counters and settings on gates. Each gated group has
  its hold or enable assertion (r32).
- ``ec272b4``: the history words and the event counter back on the core
  clock (r31: the history gate took nine leaves of about four registers
  for each layer; the event counter's 16 registers are port registers of
  ``ro_ready``).
- ``0bf887c``: the SRAM read data registers (256) on a gate enabled by
  ``read_pending``, the same flop that selected their hold multiplexer.

Synthesis of ``0bf887c``: 28,346 cells and 7,589 registers, against
29,992 and 7,524 on release 1.3. The 65 added registers are the enable
flops (phase, stage and copies). 139 gate cells come from the RTL,
against 65.

Power on the first layouts
--------------------------

Sign-off power at tt on the workload (``signoff run --only power``), each
on a whole layout of the flow of its commit. Clock and register power is
``clock_power_mw + sequential_power_mw``, logic is ``power_mw -
macro_power_mw``.

============================= ======== ========= ========= ======== =========
Layout                        Clock    Registers Clock and Logic    Total
                              mW       mW        registers mW       mW
============================= ======== ========= ========= ======== =========
release 1.3 (r28)             15.85    21.65     37.49     49.39    116.81
``ec272b4``, 623 positions    12.94    13.89     26.83     38.18    105.61
``0bf887c``, port leaves      13.28    13.24     26.51     37.66    105.10
of 8, 689 positions
============================= ======== ========= ========= ======== =========

- Register power fell by 7.8 to 8.4 mW, as the derivation foresaw for the
  gated registers' pins. Clock power fell by only 2.6 to 2.9 mW, because
  the tree holds 623 to 689 positions against 580, and every
  ``sdlclkp_4`` position is clocked in every cycle, open or closed. The
  derivation had assumed the gated registers on full leaves.
- On ``ec272b4`` the history read registers alone took 0.69 mW, with the
  clock and register goal only 0.17 mW away; gating them (``0bf887c``)
  took registers down by 0.65 mW, while the 66 positions of the smaller
  port leaves (r31) added 0.34 mW of clock.
- The measured saving on the released layout is given in r34 against the
  derivation.
