# Thulite-CFEB

Thulite-CFEB is the digital core of a 48-strip cathode strip chamber
front end. It samples six layers of eight strips at 20.04 MS/s, sends the
best local charge track to the trigger link every sample, keeps a 4 us
charge history in six SRAM macros, copies a five-strip window into one of
eight event slots on each pretrigger, and reads events accepted by an L1A
out with pedestals subtracted and a CRC-16. It is one flat block, `cfeb`,
on sky130hd at 80.16 MHz with eight SRAM macros. Its clock tree is a
designed structure, drawn by the tree stage in one pass, and its leaves
are sized again on the routed layout: every `clk` register is seven cells
from the port. The base revision carries 83
groups of spare cells. Two more revisions apply the edge-window clamp to
the routed base database: `cfeb_eco` adds eleven cells, and `cfeb_metal`
rewires spares, so that only metal and via masks change. Release 1.4
clocks each register group only in the cycles in which its next value can
differ.

![Routed layout](doc/images/cfeb_layout.png)

![Clock tree of the base: trunk red, feeds orange, sections blue, gate nets green](doc/images/cfeb_clock_tree.png)

![Spare groups over the placed base: gates green, flops red, full groups blue](doc/images/cfeb_spares.png)

**Status: release 1.4 (power recovery), not signed off.** Release 1.4
clocks each register group only in the cycles in which its next value can
differ (doc/spec.rst, Power consumption). Two defects found at the ports
are mended, and the RTL is frozen at `4bdd748`. The layout figures below
come from commit `b47f637` (flow of `a4afc3f`, metal-only script of
`19ef8de`, base record at `ba3cd7d`, run r37). `make signoff` on a clean
checkout of `b47f637` with the lock beside it gave SIGNOFF PASS for `cfeb`
(29 checks), with every own check passing, and SIGNOFF FAIL for `cfeb-eco`
and `cfeb-metal` on one item each: their clock and register power, 27.025
and 27.027 mW, is over our own goal of 27 mW (the base reads 26.969 mW).
That miss stands in `signoff/pending`; every locked limit is met in all
three revisions. In the same clone `signoff run --release` passed on
`cfeb` (30 checks, the record compared) and failed on `cfeb-eco` at the
power goal alone. The mutant check runs in CI again
and passes on its own (26 of 30). CI (`.ci/run`) passed on a clean clone
of `0357e02` in 358 s. Release 1.3 (commit `1026cd1`, RTL `38b5103`, runs
r19 to r29), release 1.2 (commit `88b421a`) and release 1.1 (commit
`7dc4d8d`) remain buildable from their commits.

## Targets and results

Runs are described in [runs/](runs/README.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off of `cfeb` | SIGNOFF PASS | SIGNOFF PASS, 29 checks, in `make signoff` with `--record` on a clean checkout; `--release` SIGNOFF PASS, 30 checks, the record compared | r37 |
| Sign-off of `cfeb-eco` | SIGNOFF PASS | SIGNOFF FAIL, 29 passed, in `make signoff` with `--record` on a clean checkout: clock and register power 27.025 mW against our goal of 27 mW (listed in `signoff/pending`); setup +1.120 ns, hold +0.081 ns; `--release` SIGNOFF FAIL, 30 passed, on the same goal | r37 |
| Sign-off of `cfeb-metal` | SIGNOFF PASS | SIGNOFF FAIL, 29 passed, in `make signoff` with `--record` on a clean checkout: clock and register power 27.027 mW against our goal of 27 mW (listed in `signoff/pending`); 0 cells, 24 spares; setup +1.120 ns, hold +0.082 ns; `--release` not run (it would fail on the same goal) | r37 |
| All-layer ECO cells added and moved | <= 200 | 11 added (clamp, three copies of shared gates, five source buffers), 0 moved; proved equal to the patched synthesis (18,063 points, none differing) | r37 |
| Metal-only ECO | 0 cells, metal and via masks only | 24 spares rewired (two copies composed of several spares), 0 cells added, removed, resized or moved; proved equal to the patched synthesis (18,063 points); only the window start data inputs differ from the base; supply wiring unchanged; masks changed: mcon, met1 to met4, via to via3 | r37 |
| Clock and register power at tt on the workload | <= 27 mW (ours) | 26.97 mW: clock 13.59, registers 13.38 (release 1.3: 37.49, 15.85 and 21.65) (*estimate*) | r37 |
| Logic power (total less macros) at tt | <= 39 mW (ours) | 37.98 mW: clock 13.59, registers 13.38, combinational 11.01 (release 1.3: 49.39) (*estimate*) | r37 |
| Total power on the workload, tt | none | 105.4 mW, of which 67.4 mW in the macros (release 1.3: 116.8 mW) (*estimate*) | r37 |
| Gated registers, mean enable duty on the workload | reported | packer 1,008 (0.249), hit finder 1,010 (0.254), pattern finder 793 (0.254), pretrigger 507 (0.381 with the 16 flag registers that the mend removed), register file 97 (0.007), SRAM read data 256 (0.23); duties measured on the RTL before the mends | r34, r37 |
| Tied gate cells | reported | 212 (release 1.3: 329); 747 positions (580); the trim changes no gate | r37 |
| Cycle equivalence with release 1.3, apart from the two mends | every port, every cycle | release 1.3's testbench passed unchanged on the gated RTL (12 runs, four-state, gate simulation); hold and enable assertions in every run, each kind failing on an enable moved by one cycle; port proofs of the packer, hit finder, pattern finder, pretrigger, register file and both memory wrappers against their release 1.3 copies (the pretrigger's copy with the same mend), each beside a failing control; the joined packer and trigger unit unproved | r32, r37 |
| Die area | <= 2,940,000 um2 | 2029.06 x 1447.04 um, 2,936,131 um2 (release 1.3's outline) | r37 |
| Start utilization by the specification's definition | 46% (own check: within two points) | 45.9% without spares, 46.6% with them | r37 |
| Cell area | not above 477,727 um2 (ours) | 471,214 um2; 28,150 synthesized cells, 43,239 placed | r37 |
| Global route before detailed routing, edges over the adjusted capacity | at most 3, none as the aim | 0 (release 1.3: 3) | r34 |
| Setup at ss 1.60 V 100 C, 5% OCV, 0.2 ns uncertainty, 12.475 ns | slack >= 0 | base +1.120 ns func; TNS 0 | r37 |
| Hold at ff, 50 ps uncertainty | slack >= 0 | base +0.081 ns | r37 |
| Slack at the gates' enable pins | reported | setup +3.92 ns, hold +0.41 ns at the 535 enable pins of gates whose enable is not tied (timing session on the final DEF, flow's extraction at ss and ff) | r37 |
| `clk` latest sink (own clock check) | <= 3.5 ns at ss and ff; aim 3.3 ns at ss | 3.242 ns at ss, 1.795 ns at tt, 1.183 ns at ff | r37 |
| `clk` skew over its register clock pins (own clock check) | <= 0.30 ns at ss (ours) | 0.279 ns at ss, 0.178 ns at tt, 0.123 ns at ff | r37 |
| Port registers about the `clk` mean (own clock check) | within 0.05 ns at every corner (ours) | -0.050 to +0.049 ns at ss, -0.031 to +0.035 ns at tt, -0.023 to +0.025 ns at ff | r37 |
| Cells from the port to every `clk` register (own clock check) | all equal | 7 for all 7,595 registers and 16 SRAM pins | r37 |
| Spare flops with a clock gate in their clock path | none | 0 of 24 | r37 |
| Latest `clk` sink at ss over three placements, through the trim | within 0.10 ns, every tree pin <= 0.50 ns | on the RTL before the mends: base 3.224, spare grid 3.225 and density 0.60 3.148 ns, 0.077 ns apart; tree pins 0.474, 0.474 and 0.460 ns; the clock check passes on the first two, and the denser one misses our skew target (0.309 ns); not run again on the frozen RTL | r36 |
| Clock slew at any pin of the tree (own clock check) | <= 0.50 ns at every corner and mode | 0.473 ns at ss, 0.302 ns at tt, 0.212 ns at ff | r37 |
| Clock slew at register clock pins (own clock check, sign-off) | <= 0.150 ns at tt | 0.144 ns; sign-off 136.6 ps | r37 |
| Trigger latency, capture, readout | <= 14, <= 64, <= 128 cycles | 10, 55 and 100 cycles | r37 (bench) |
| Static IR drop per rail, 5 mW per SRAM | <= 3% | 0.27% (*estimate*) | r37 |
| DRC and LVS | clean | 0 DRC markers, 210 of 210 LVS items on the base | r37 |
| Line and branch coverage | >= 90% | 100% and 99.3% | r37 |
| Hand-off views read back (`make handoff-check handoff-check-eco handoff-check-metal`) | pass | pass on all three revisions, largest difference 11.4 ps (tolerance 5 ps plus 0.5%) | r37 |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30 (86.7%) and 16 of 20 (80%) in CI and in `make signoff` on a clean checkout, with `charge_history.sv:31` a survivor; 7 of the 8 survivors proved equal at their ports, `queue_manager.sv:324` unexamined | r37 |

Figures marked *estimate* rest on the SRAMs' typical-only timing views,
which carry a 10% derate at every corner.

## What is closed and what is open

Closed:

- The gated RTL (doc/spec.rst, Power consumption): the packer's word
  stores and sample words, every stage of the hit finder, pattern finder
  and pretrigger, the register file's counters and settings and the SRAM
  read data registers are clocked through `clock_gate` only when their
  next value can differ. Enables are flops (stage enable flops set by the
  core reset, per-layer phase flops, registered strobes), duplicated per
  layer or key quarter where they reach many gate copies. The design
  review's R22 to R25 are covered by the checks that doc/design_review.rst
  names.
- Two RTL defects are mended and the RTL is frozen at `4bdd748`. Slot
  ages count modulo 3564, so a slot whose take age is 3562 or 3563 after
  `fc_bc0` renumbered the crossings wraps to 0 and is matched (test
  `slot_wrap`), and the pretrigger's time and space tests read the
  charges as they stand at the decision, so a pedestal write that reaches
  the strip charges in the cycle before it loses no peak
  (`pedestal_write`, `pedestal_space`). Each test fails on the RTL before
  its mend and passes after it (r37).
- The mutant check runs in CI again and passes on its own: 26 of 30 and
  16 of 20, with `charge_history.sv:31` left a survivor, since
  `below_pedestal` kills `hit_finder.sv:53` and `window_slots` kills
  `queue_manager.sv:299`. The bar is no longer listed as pending (r37).
- The testbench of release 1.3 passes on the gated design. Each gated
  group has an assertion that runs in every bench run (`*_hold_check`,
  `*_enable_check`), and `make gating-controls` shows each kind failing on
  an enable moved by one cycle. `make gating-proofs` proves the packer,
  hit finder, pattern finder, pretrigger, register file and both memory
  wrappers equal at their ports to their release 1.3 copies from reset,
  each input's stability proved as a claim on its driver, each proof
  beside a control that is found different (r32). The release 1.3 copy
  of the pretrigger carries the same mend as the RTL, and the proofs
  pass again (r37).
- Both power goals are met on the base, with 0.03 and 1.0 mW to spare (r37).
- The all-layer ECO is reapplied with the same patch and meets every
  locked limit; it misses only our power goal (see Open). On the gated
  base synthesis shares window start logic with other loads,
  and the clamp copies shared gates up to the start register's data
  pins (doc/eco.rst, r34, r37).
- The tree keeps seven cells from the port to every register, and the
  gated groups take over positions that had a tied-on gate (212 tied
  cells left). The leaf grouping cuts a group at its widest gap, port
  registers take leaves of their own, a long band feed gives its far
  third a second feed, and the input paths are repaired with 0.15 ns of
  hold to spare (r31).
- Our clock check passes on the base (r37). The leaf trim cuts heavy
  early leaves into parts of at most five under the same gate, each aimed
  at the register mean (skew 0.345 to 0.279 ns at ss), a port leaf whose
  registers all lie outside on one side hands its smaller half to a new
  leaf, and two rounds at the end only choose cells (port window -0.050 to
  +0.049 ns at ss).
- The three placements of the RTL before the mends ran through routing
  and the trim: latest sinks at ss 0.077 ns apart and every tree pin under
  0.50 ns (r36).
- The metal-only revision is built on this base: copies of gate functions
  that the spare table lacks are composed of several spares (on this base
  `o22ai` and `xnor2`; `o21ai`, `o221ai` and `or3` on the base of
  `a616789`, r36), and its strip inputs are buffered by the clamp (r37,
  doc/eco.rst).
- The outline, macros, pins and spare table of release 1.3 stay; start
  utilization is 46.6% with spares.

Open, and known weaknesses:

- Clock and register power: the base reads 26.969 mW against our goal
  of 27 mW, and the two ECO revisions 27.025 and 27.027 mW, so both fail
  their sign-off on this goal alone (listed in `signoff/pending`). The
  clamp adds about 0.06 mW in the registers. The tree holds 747 gate
  positions on this base against 690 before the mends, because placement
  of the mended netlist spreads the gated groups wider and the tree stage
  cuts a group whose span passes 100 um, and the queue manager's 12-bit
  ages add 48 registers clocked every cycle (r37).
  Two trials widened the leaf span to 130 um: for every leaf (652
  positions, 26.67 mW on the base) and for the gated groups alone (665
  positions, 26.82 mW). Both missed our clock check's port window at ss
  (-0.057/+0.057 and -0.056/+0.059 ns), the first also the `reg_clk` pin
  slew at tt (r37).
- Of the eight survivors of the base's mutant draw, seven are proved equal
  at their units' ports by `make mutant-equiv`, and `queue_manager.sv:324`
  (the readout queue push taken without its match condition) stays
  unexamined (r29, r37).
- The queue manager's oldest-match order in a crossing that `fc_bc0`
  numbers 0 compares the regular next ages, not the ages from the renumbered
  crossing. By reasoning the two can order differently only for slots that
  cannot be open and unmatched there; no proof or test covers it.
- Around a pedestal write the reference model stops with a failure, rather
  than choosing, if a write in flight changes the pretrigger level test,
  and it expects every pretrigger of such a step to be matched and read
  out. The space test's first write cannot show the defect at the pins,
  because every outcome it gives is allowed for some sample boundary; its
  write back does.
- The denser of the three placements misses our skew target by 0.009 ns
  (r36, RTL before the mends). The three placements were not run again on
  the frozen RTL.
- The joined proof of the packer and trigger unit gives no answer; the
  trigger unit's own wiring rests on a line-by-line copy check and the
  bench (r32).
- The power, IR and SRAM timing figures rest on the SRAMs' typical-only
  views and are estimates. The register-port reset crossing is tested in
  zero-delay simulation only. The chip owner has not yet accepted the
  abstracts.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/cfeb.toml --only lock,design,bench,coverage,mutants`,
the flow through placement with its checks for unconstrained endpoints,
unmatched constraints, illegal macros and unconnected supplies, the
equivalence of the placed netlist with the RTL, `signoff run --early` on
the placed DEF, and the floorplan check of the placed design.

Other targets:

| Target | What it does |
|---|---|
| `make sim` | every testbench run in Verilator |
| `make sim-fourstate`, `make sim-random` | the four-state run and the random-start reset runs |
| `make model` | the Murphi models of the slot lifecycle (needs the `rumur` package; not in CI) |
| `make gds` | synthesis, floorplan, placement, clock tree, routing, leaf trim, final database and GDS |
| `make signoff` | everything to GDS, then `signoff run signoff/cfeb.toml`, the own checks with the base record, both ECO revisions with their proofs and sign-off, the supply wiring and the mask list (`SIGNOFF_OPTIONS=--record` or `--release` is passed to the three sign-off runs) |
| `make eco eco-signoff` | the all-layer ECO on the routed base database and its sign-off |
| `make eco-equiv eco-cone` | the ECO layout against the patched RTL, and the base against the patched synthesis |
| `make metal metal-signoff` | the metal-only ECO from the base's spare cells and its sign-off |
| `make metal-equiv metal-cone` | the metal-only layout against the patched RTL and synthesis, and against the base layout |
| `make base-record`, `make base-record-check` | write the released base's record (from a tree without local changes), and compare a rebuilt base with it |
| `make supply-wires-check`, `make mask-list` | the supply nets' special wiring of the base and metal-only DEF, and the masks that change (`MASK_REVISION=` another folder) |
| `make mutant-equiv` | the proofs of the surviving mutants, each beside a control that must fail |
| `make gating-controls` | each kind of gate assertion seen to fail on an enable moved by one cycle |
| `make gating-proofs` | the gated units proved equal at their ports to their release 1.3 copies, each beside a failing control |
| `make place SPARE_GRID='...'`, `make place PLACE_DENSITY=0.60` | placement with another spare grid or density (in a build folder of its own) |
| `make picture-spares`, `make picture-tree` | the pictures of the spare groups and of the clock tree |
| `make handoff handoff-eco handoff-metal` | GDS, LEF, Liberty per corner and mode, netlists, SPEF, SDC and pin order |
| `make handoff-check handoff-check-eco handoff-check-metal` | reads the hand-off views back against the layout and its timing |

The build needs the sign-off command `signoff`, Verilator, Icarus
Verilog, OpenROAD, KLayout, the formal tools of the mutant proofs, and the
synthesis, layout, simulation and equivalence programs named in
[tools/README.rst](tools/README.rst), with
the sky130A PDK under `$PDK_ROOT` and the flow platform under
`$FLOW_HOME`. `build/` may be a link to a cache folder; every stage is
rebuilt from committed files, and a stage is redone only when the digest
of its inputs changes.

## Documents

- [Specification](doc/spec.rst), with the floorplan, clocking and the
  derivation of the main sizes and margins
- [Interface](doc/interface.rst): ports, registers, event format and
  every rule that the testbench checks
- [Design review](doc/design_review.rst)
- [Slot protocol models](doc/slot_protocol.rst)
- [ECO revisions](doc/eco.rst)
- [Integration notes](doc/integration.rst)
- [Runs](runs/README.rst)
