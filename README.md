# Thulite-CFEB

Thulite-CFEB is the digital core of a 48-strip cathode strip chamber
front end. It samples six layers of eight strips at 20.04 MS/s, sends the
best local charge track to the trigger link every sample, keeps a 4 us
charge history in six SRAM macros, copies a five-strip window into one of
eight event slots on each pretrigger, and reads events accepted by an L1A
out with pedestals subtracted and a CRC-16. It is one flat block, `cfeb`,
on sky130hd at 80.16 MHz with eight SRAM macros. Its clock tree is a
designed structure, drawn by the tree stage in one pass: every `clk`
register is seven cells from the port. The base revision carries 82
groups of spare cells. Two more revisions apply the edge-window clamp to
the routed base database: `cfeb_eco` adds five cells, and `cfeb_metal`
rewires five spares, so that only metal and via masks change.

![Routed layout](doc/images/cfeb_layout.png)

![Clock tree of the base: trunk red, feeds orange, sections blue, gate nets green](doc/images/cfeb_clock_tree.png)

![Spare groups over the placed base: gates green, flops red, full groups blue](doc/images/cfeb_spares.png)

**Status: release 1.3, not signed off at every own target.** On the
layout of the released base (flow of commit `7e0b523`, ECO scripts of
`d176e87`, RTL frozen at `38b5103`, ECO patches unchanged) the three
revisions ended with
SIGNOFF PASS in whole sign-off runs written with `--record`: `cfeb` 29
checks, `cfeb-eco` 30 and `cfeb-metal` 30. `signoff run --release` then
passed on all three on the same layout, 30, 31 and 31 checks with the
record compared. `make signoff` on a clean checkout of commit `f1a24d3` rebuilt the
base and both ECO revisions to GDS (the base DEF byte-identical to the
working copy's) and ended with SIGNOFF PASS for `cfeb` (29 checks),
`cfeb-eco` (30) and `cfeb-metal` (30), and every own check passed or, for
the clock check, ended OPEN on its pending list: floorplan with spares,
base record, mutant proofs, both scan shifts, four-state run, feed points,
both ECO proofs, metal cone, supply wiring and mask list (66.5 minutes,
r23). The lock check was not applicable in that clone, which has no lock
folder beside it. Two of our own clock targets are missed and
stand in `signoff/pending` with their figures: `clk` skew (0.357 ns at ss
against 0.30 ns) and the port registers' window about the `clk` mean
(0.088 ns at ss and 0.053 ns at tt against 0.05 ns), so the clock check
ends OPEN, not pass. The hand-off views' read-back fails on one arc. The
figures below come from those runs and from the
own checks on the same layout. Timing is flat, because the design is one
level. Release 1.2 (commit `88b421a`, runs r16 to r18), release 1.1
(commit `7dc4d8d`, runs r13 to r15) and release 1.0 (commit `c1ffc20`,
runs r10 and r11) remain buildable from their commits.

## Targets and results

Runs are described in [runs/](runs/README.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off of `cfeb`, `cfeb-eco`, `cfeb-metal` | SIGNOFF PASS | SIGNOFF PASS, 29, 30 and 30 checks; `--release` 30, 31 and 31 | r23 |
| Die area | <= 2,940,000 um2 | 2029.06 x 1447.04 um, 2,936,131 um2 | r23 |
| Core | | 2008.82 x 1425.28 um, 2,863,131 um2 | r23 |
| Start utilization by the specification's definition | 46% (own check: within two points) | 47.0% without spares, 47.7% with them | r20 |
| Spare cells | about 6,000 um2 | 82 groups, 930 cells (24 scan flops), 5,690 um2 | r20 |
| Global route before detailed routing, edges over the adjusted capacity | none (aim) | 3, all with free tracks (release 1.2: 12); 0 violations after detailed routing | r22 |
| Setup at ss 1.60 V 100 C, 5% OCV, 0.2 ns uncertainty, 12.475 ns | slack >= 0 | base +0.976 ns func, +22.02 ns shift; all-layer +0.980 ns; metal-only +0.982 ns; TNS 0 | r23 |
| Hold at ff, 50 ps uncertainty | slack >= 0 | +0.083 ns on all three | r23 |
| `clk` latest sink (own clock check) | <= 3.5 ns at ss and ff; aim 3.3 ns at ss | 3.205 ns at ss, 1.767 ns at tt, 1.162 ns at ff | r20 |
| `reg_clk` latest sink (own clock check) | <= 3.5 ns at ss and ff | 0.789 ns at ss, 0.444 ns at tt, 0.301 ns at ff | r20 |
| `clk` skew over its register clock pins (own clock check) | <= 0.30 ns at ss (ours) | **0.357 ns at ss** (pending), 0.213 ns at tt, 0.147 ns at ff | r20 |
| Port registers about the `clk` mean (own clock check) | within 0.05 ns at every corner (ours) | **-0.088 to +0.083 ns at ss, -0.053 to +0.042 ns at tt** (pending), -0.032 to +0.028 ns at ff | r20 |
| Cells from the port to every `clk` register (own clock check) | all equal | 7 for all 7,500 registers and 16 SRAM pins | r20 |
| Spare flops with a clock gate in their clock path | none | 0 of 24 | r20 |
| Latest `clk` sink at ss over three placements | within 0.10 ns | 3.205, 3.222 and 3.245 ns (0.040 ns) | r21 |
| Clock slew at any pin of the tree (own clock check) | <= 0.50 ns at every corner and mode | 0.476 ns at ss, 0.307 ns at tt, 0.217 ns at ff | r20 |
| Clock slew at register clock pins (own clock check) | <= 0.150 ns at tt | 0.137 ns | r20 |
| Clock slew at register clock pins, sign-off | <= 150 ps at tt | 129.1 ps | r23 |
| Tree cells, clock power, hold buffers against release 1.2 | reported | 661 buffers, 329 tied gate cells, 186 gate copies against 928 buffers; 16.78 against 13.04 mW at tt (*estimate*); 26 against 54 hold buffers | r20, r23 |
| Trigger latency from the last input word | <= 14 cycles | 10 cycles | r23 (bench) |
| Capture of one pretrigger | <= 64 cycles | 55 cycles | r23 (bench) |
| Readout, header to header | <= 128 cycles | 100 cycles | r23 (bench) |
| Static IR drop per rail, 5 mW per SRAM | <= 3% | 0.28% (*estimate*) | r23 |
| Power on the workload, tt | none | 117.7 mW, of which 67.4 mW in the macros (*estimate*) | r23 |
| Cells | 58,000 planned in the locked limits, twice the specification's 29,000 | 29,984 synthesized | r23 |
| DRC and LVS | clean | 0 DRC markers, 183 of 183 LVS items, on every revision | r23 |
| Line and branch coverage | >= 90% | 100% and 100% (ECO revisions 100% and 99.7%) | r23 |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30, 17 of 20; of the 7 survivors 5 are proved equal at their ports (2 in r12, 3 in r19) and 2 are unexamined | r23, r19 |
| All-layer ECO cells added and moved | <= 200 | 5 added (`inv_1`, `maj3_1`, three source buffers), 0 moved, removed or resized | r23 |
| Metal-only ECO cells added and moved | <= 200 (0 expected) | 0; spares used 5, 13 nets rerouted | r23 |
| Metal-only masks | layers below mcon unchanged | 8 masks change (mcon, met1, via, met2, via2, met3, via3, met4); every layer below mcon, via4 and met5 unchanged; supply wiring unchanged | r23 |
| Released base record | rebuilt base equal to the record | pass on the base of `7e0b523` (119,956 components, 36 layers) | r23 |
| Hand-off views read back (`make handoff-check handoff-check-eco handoff-check-metal`) | pass | **fails on one arc** in each revision: the hold of `ro_ready` at ss, 66 ps between model and timer (tolerance 14 ps); every arc at tt within 7.3 ps and at ff within 2.2 ps | r23 |

Figures marked *estimate* rest on the SRAMs' typical-only timing views,
which carry a 10% derate at every corner.

## What is closed and what is open

Closed:

- The clock tree is a designed structure that the tree stage draws by
  script from the floorplan in one pass (doc/spec.rst, Clock tree): a
  root under the pin, a spine past the bands' mouths and a crest across
  the column, one unrepeated feed for each band and column strip,
  sections of about 300 um, one gate cell for each leaf (gates copied with
  all their inputs, ungated groups on the same cell with its enable tied
  on) and leaves of at most 25 registers. The builder's trials and the
  trunk switch are gone. Every `clk` register is seven cells from the
  port, no spare flop has a gate in its clock path, and `reg_clk` has its
  own tree, measured on its own (R17 to R21, runs r20 and r21).
- The latest `clk` sink is 3.205 ns at ss and 1.162 ns at ff, within the
  3.3 ns aim, and moves by 0.040 ns over three placements of the same
  scripts (r21). Skew fell from 0.548 to 0.357 ns at ss and hold repair
  from 54 to 26 buffers.
- The global route's edges over the adjusted capacity fell from 12 to 3,
  by widening the north band at channel 2-3's expense and halving the core
  straps (r22).
- Three of release 1.2's five open mutants are proved equal at their unit
  ports from a legal reset, each beside a control that fails, and the
  proofs run in `make signoff` (r19). A new testbench run fills all eight
  slots while the sink waits.
- The base record is written again at the release commit; release 1.2
  keeps its own at its commit. Both ECO revisions are reapplied on the new
  base with the same patches. The all-layer revision adds five cells, the metal-only one uses five spares and changes no cell, and both are proved equal to the patched RTL through the patched synthesis (r23).
- Design review rows R17 to R21 are each covered by the check or run that
  doc/design_review.rst names.

Open, and known weaknesses:

- `clk` skew is 0.357 ns at ss against our 0.30 ns target, and the port
  registers lie -0.088 to +0.083 ns about the mean at ss and -0.053 to
  +0.042 ns at tt against our 0.05 ns, after eight builds of the tree
  (r20). The global route predicts a single leaf only to within -0.075
  to +0.115 ns of extraction, and the latest leaves are at full size.
  Both stand in `signoff/pending`. The sign-off's own port bar is met.
- The designed tree draws 16.78 mW of clock power at tt against 13.04 mW,
  and 27,000 um2 more cells, mostly the tied gate cells and full-size
  leaves (r20).
- On the other spare grid of r21 one tree pin came to 0.506 ns at ss, over
  the 0.50 ns limit; the base is within it. A placement change must still
  pass `make clock-check`.
- The hand-off views of all three revisions were rebuilt, and their
  read-back fails on one arc: the hold of `ro_ready` at ss, where the
  timing model gives 1.906 ns and the timer 1.840 ns (66 ps against a
  tolerance of 14 ps). The cause is not found; the integration notes say
  how the chip should time that input until it is.
- The global route still ends with 3 edges over the adjusted capacity on
  the base, all with free tracks, at channel 2-3's east end, which gave up
  three rows of strip (r22).
- Two mutants stay unexamined: `charge_history.sv:31` (an extra read at a
  macro's pins during reset, which the specification leaves free) and
  `queue_manager.sv:311`, whose case the slot protocol models do not
  cover (r19).
- The spare tie nets are routed by the router, partly on met2.
- The power, IR and SRAM timing figures rest on the SRAMs' typical-only
  views and are estimates.
- The register-port reset crossing is tested in zero-delay simulation
  only.
- The chip owner has not yet accepted the abstracts.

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
| `make gds` | synthesis, floorplan, placement, clock tree, routing, final database and GDS |
| `make signoff` | everything to GDS, then `signoff run signoff/cfeb.toml`, the own checks with the base record, both ECO revisions with their proofs and sign-off, the supply wiring and the mask list |
| `make eco eco-signoff` | the all-layer ECO on the routed base database and its sign-off |
| `make eco-equiv eco-cone` | the ECO layout against the patched RTL, and the base against the patched synthesis |
| `make metal metal-signoff` | the metal-only ECO from the base's spare cells and its sign-off |
| `make metal-equiv metal-cone` | the metal-only layout against the patched RTL and synthesis, and against the base layout |
| `make base-record`, `make base-record-check` | write the released base's record (from a tree without local changes), and compare a rebuilt base with it |
| `make supply-wires-check`, `make mask-list` | the supply nets' special wiring of the base and metal-only DEF, and the masks that change (`MASK_REVISION=` another folder) |
| `make mutant-equiv` | the proofs of the surviving mutants, each beside a control that must fail |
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
