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
the routed base database: `cfeb_eco` adds seventeen cells, and `cfeb_metal`
rewires spares, so that only metal and via masks change. Release 1.4
clocks each register group only in the cycles in which its next value can
differ.

![Routed layout](doc/images/cfeb_layout.png)

![Clock tree of the base: trunk red, feeds orange, sections blue, gate nets green](doc/images/cfeb_clock_tree.png)

![Spare groups over the placed base: gates green, flops red, full groups blue](doc/images/cfeb_spares.png)

**Status: release 1.4 (power recovery), not signed off.** Release 1.4
clocks each register group only in the cycles in which its next value can
differ, with every port unchanged in every cycle (doc/spec.rst, Power
consumption). The RTL is frozen at `0bf887c`; the layout figures below
come from the flow of `a4afc3f` with the ECO scripts of `a616789`, and the
base record names `a616789` (runs r30 to r36). `make signoff` on a clean checkout of `8e8372c` with the lock beside it exited 0: SIGNOFF PASS for `cfeb` (30 checks), `cfeb-eco` (31) and `cfeb-metal` (31), with every own check passing (r36). The base's mutant bar depends on whether the sign-off's own analysis sets one survivor aside in its time: it did in that run (26 of 30) and not in the `--record` run of the same layout (25 of 30, SIGNOFF FAIL), so the item stands in `signoff/pending` with a reason that starts with `tool:` (see Open below). In the same clone `signoff run --release` passed on `cfeb-eco` and `cfeb-metal` (31 checks each, the record compared) and failed on `cfeb` at the mutant bar (25 of 30). The power
goals are met: clock and register power 26.26 mW against 27 mW and logic
power 37.33 mW against 39 mW at tt (116.8 mW in all on release 1.3,
104.8 mW now, *estimates*). Our clock check passes on the base: skew
0.279 ns at ss and the port registers within -0.047 to +0.044 ns of the
`clk` mean at ss (r36). CI (`.ci/run`) passed on a clean clone of `8e8372c` in 186 s. Release 1.3 (commit `1026cd1`, RTL
`38b5103`, runs r19 to r29), release 1.2 (commit `88b421a`) and release
1.1 (commit `7dc4d8d`) remain buildable from their commits.

## Targets and results

Runs are described in [runs/](runs/README.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off of `cfeb` | SIGNOFF PASS | SIGNOFF PASS, 30 checks, in `make signoff` on a clean checkout (mutants 26 of 30); SIGNOFF FAIL with `--record` in the working copy, 28 passed, mutants 25 of 30; the mutant bar is listed in `signoff/pending` (`tool:`); `--release` SIGNOFF FAIL on the mutant bar (25 of 30) | r36 |
| Sign-off of `cfeb-eco` | SIGNOFF PASS | SIGNOFF PASS, 30 checks with `--record`, 31 on the clean checkout; `--release` SIGNOFF PASS, 31 checks; setup +1.036 ns, hold +0.063 ns | r36 |
| Sign-off of `cfeb-metal` | SIGNOFF PASS | SIGNOFF PASS, 30 checks with `--record`, 31 on the clean checkout; `--release` SIGNOFF PASS, 31 checks; 0 cells, 36 spares; setup +1.036 ns, hold +0.064 ns | r36 |
| All-layer ECO cells added and moved | <= 200 | 17 added (clamp, its output buffer, source buffers, eight copies of shared gates), 0 moved; proved equal to the patched synthesis (17,963 points, none differing) | r36 |
| Metal-only ECO | 0 cells, metal and via masks only | 36 spares rewired (four copies composed of several spares), 0 cells added, removed, resized or moved; proved equal to the patched synthesis (17,963 points); only the window start data inputs differ from the base; supply wiring unchanged; masks changed: mcon, met1 to met4, via to via3 | r36 |
| Clock and register power at tt on the workload | <= 27 mW (ours) | 26.26 mW: clock 13.02, registers 13.24 (release 1.3: 37.49, 15.85 and 21.65) (*estimate*) | r36 |
| Logic power (total less macros) at tt | <= 39 mW (ours) | 37.33 mW: clock 13.02, registers 13.24, combinational 11.07 (release 1.3: 49.39) (*estimate*) | r36 |
| Total power on the workload, tt | none | 104.8 mW, of which 67.4 mW in the macros (release 1.3: 116.8 mW) (*estimate*) | r36 |
| Gated registers, mean enable duty on the workload | reported | packer 1,008 (0.249), hit finder 1,010 (0.254), pattern finder 793 (0.254), pretrigger 523 (0.381), register file 97 (0.007), SRAM read data 256 (0.23) | r34 |
| Tied gate cells | reported | 195 (release 1.3: 329); 690 positions (580); the trim changes no gate | r34, r36 |
| Cycle equivalence with release 1.3 | every port, every cycle | held testbench passes unchanged (12 runs, four-state, gate simulation); hold and enable assertions in every run, each kind failing on an enable moved by one cycle; port proofs of the packer, hit finder, pattern finder, pretrigger, register file and both memory wrappers, each beside a failing control; the joined packer and trigger unit unproved | r32 |
| Die area | <= 2,940,000 um2 | 2029.06 x 1447.04 um, 2,936,131 um2 (release 1.3's outline) | r36 |
| Start utilization by the specification's definition | 46% (own check: within two points) | 45.7% without spares, 46.4% with them | r36 |
| Cell area | not above 477,727 um2 (ours) | 467,981 um2; 28,338 synthesized cells, 43,409 placed | r36 |
| Global route before detailed routing, edges over the adjusted capacity | at most 3, none as the aim | 0 (release 1.3: 3) | r34 |
| Setup at ss 1.60 V 100 C, 5% OCV, 0.2 ns uncertainty, 12.475 ns | slack >= 0 | base +1.036 ns func; TNS 0 | r36 |
| Hold at ff, 50 ps uncertainty | slack >= 0 | base +0.063 ns | r36 |
| Slack at the gates' enable pins | reported | setup +4.39 ns, hold +0.37 ns at the 495 enable pins of real gates (timing session on the final database, flow's extraction at ss and ff) | r36 |
| `clk` latest sink (own clock check) | <= 3.5 ns at ss and ff; aim 3.3 ns at ss | 3.224 ns at ss, 1.777 ns at tt, 1.163 ns at ff | r36 |
| `clk` skew over its register clock pins (own clock check) | <= 0.30 ns at ss (ours) | 0.279 ns at ss, 0.200 ns at tt, 0.131 ns at ff (0.345 ns at ss before the early leaf splits) | r36 |
| Port registers about the `clk` mean (own clock check) | within 0.05 ns at every corner (ours) | -0.047 to +0.044 ns at ss, -0.033 to +0.031 ns at tt, -0.024 to +0.020 ns at ff; the sign-off's own bar met (0.172 ns, at most 0.5) | r36 |
| Cells from the port to every `clk` register (own clock check) | all equal | 7 for all 7,565 registers and 16 SRAM pins | r36 |
| Spare flops with a clock gate in their clock path | none | 0 of 24 | r36 |
| Latest `clk` sink at ss over three placements, through the trim | within 0.10 ns, every tree pin <= 0.50 ns | base 3.224, spare grid 3.225 and density 0.60 3.148 ns, 0.077 ns apart; tree pins 0.474, 0.474 and 0.460 ns; the clock check passes on the first two, and the denser one misses our skew target (0.309 ns) | r36 |
| Clock slew at any pin of the tree (own clock check) | <= 0.50 ns at every corner and mode | 0.474 ns at ss, 0.301 ns at tt, 0.211 ns at ff | r36 |
| Clock slew at register clock pins (own clock check, sign-off) | <= 0.150 ns at tt | 0.144 ns; sign-off 143.8 ps | r36 |
| Trigger latency, capture, readout | <= 14, <= 64, <= 128 cycles | 10, 55 and 100 cycles | r34 (bench) |
| Static IR drop per rail, 5 mW per SRAM | <= 3% | 0.27% (*estimate*) | r36 |
| DRC and LVS | clean | 0 DRC markers, 187 of 187 LVS items on the base | r36 |
| Line and branch coverage | >= 90% | 100% and 99.3% | r36 |
| Hand-off views read back (`make handoff-check handoff-check-eco handoff-check-metal`) | pass | pass on all three revisions, largest difference 11.2 ps (tolerance 5 ps plus 0.5%) | r36 |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30 (86.7%) on the clean checkout, 25 of 30 (83.3%) in the `--record` run, 16 of 20 (80%) in both; 7 of the 9 survivors proved equal at their ports, 1 different, 1 unexamined; listed in `signoff/pending` as a sign-off limit (`tool:`) | r35, r36 |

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
- The held testbench and model pass unchanged. Each gated group has an
  assertion that runs in every bench run (`*_hold_check`,
  `*_enable_check`), and `make gating-controls` shows each kind failing on
  an enable moved by one cycle. `make gating-proofs` proves the packer,
  hit finder, pattern finder, pretrigger, register file and both memory
  wrappers equal at their ports to their release 1.3 copies from reset,
  each input's stability proved as a claim on its driver, each proof
  beside a control that is found different (r32).
- Both power goals are met with 0.7 and 1.7 mW to spare, against 2 mW
  derived before the change (r30, r36).
- The all-layer ECO is reapplied with the same patch and signs off. On
  the gated base synthesis shares window start logic with other loads,
  and the clamp copies shared gates up to the start register's data
  pins (doc/eco.rst, r34, r36).
- The tree keeps seven cells from the port to every register, and the
  gated groups take over positions that had a tied-on gate (195 tied
  cells left). The leaf grouping cuts a group at its widest gap, port
  registers take leaves of their own, a long band feed gives its far
  third a second feed, and the input paths are repaired with 0.15 ns of
  hold to spare (r31).
- Our clock check passes on the base (r36). The leaf trim cuts heavy
  early leaves into parts of at most five under the same gate, each aimed
  at the register mean (skew 0.345 to 0.279 ns at ss), a port leaf whose
  registers all lie outside on one side hands its smaller half to a new
  leaf, and two rounds at the end only choose cells (port window -0.047 to
  +0.044 ns at ss).
- The three placements run through routing and the trim: latest sinks at
  ss 0.077 ns apart and every tree pin under 0.50 ns (r36).
- The metal-only revision is built on this base: copies of gate functions
  that the spare table lacks (`o21ai`, `o221ai`, `or3`) are composed of
  several spares, and its strip inputs are buffered by the clamp (r36,
  doc/eco.rst).
- The outline, macros, pins and spare table of release 1.3 stay; start
  utilization is 46.4% with spares.

Open, and known weaknesses:

- The base's sign-off mutant bar: 26 of 30 caught in `make signoff` on a
  clean checkout, 25 against 26 in the `--record` run of the same layout.
  It stands in `signoff/pending` as `cfeb:mutants:all` with a reason that
  starts with `tool:`: the sign-off's own analysis set
  `charge_history.sv:31` aside in two of six runs of the base RTL and
  bench (and in all five runs of the patched RTL) and not in the others,
  and its proofs leave three more survivors undecided. `make mutant-equiv` stands in: it
  proves those four equal at their units' ports, each beside a failing
  control. The held bench cannot be changed, and the draw and design may
  not be changed to remove a mutant. Of the nine survivors of both draws,
  seven are proved equal at their units' ports, `hit_finder.sv:53`
  differs (a strip below its pedestal gets charge 1) and the held bench
  does not kill it, and `queue_manager.sv:311` stays unexamined (r29,
  r35). Whether a whole run of the base passes therefore depends on the
  sign-off's own time: two of six runs of this RTL and bench passed the
  bar (r35, r36), and `signoff run --release` on the base failed on it.
- The denser of the three placements misses our skew target by 0.009 ns
  (r36).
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

It runs `signoff run signoff/cfeb.toml --only lock,design,bench,coverage`,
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
