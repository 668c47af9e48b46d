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
from the port. The base revision carries 82
groups of spare cells. Two more revisions apply the edge-window clamp to
the routed base database: `cfeb_eco` adds five cells, and `cfeb_metal`
rewires five spares, so that only metal and via masks change.

![Routed layout](doc/images/cfeb_layout.png)

![Clock tree of the base: trunk red, feeds orange, sections blue, gate nets green](doc/images/cfeb_clock_tree.png)

![Spare groups over the placed base: gates green, flops red, full groups blue](doc/images/cfeb_spares.png)

**Status: release 1.3, SIGNOFF PASS on all three revisions, every own
check passed.** On the layout of the released base (flow of commit
`f7dcb7d`, RTL frozen at `38b5103`, ECO patches unchanged) the three
revisions ended with SIGNOFF PASS in whole sign-off runs written with
`--record`: `cfeb` 29 checks, `cfeb-eco` 30 and `cfeb-metal` 30.
`signoff run --release` then passed on all three on the same layout,
30, 31 and 31 checks with the record compared (r28). `make signoff` on a clean
checkout of commit `fc3077b` rebuilt the base and both ECO revisions
(every final DEF byte-identical to the working copy's) and ended with
SIGNOFF PASS for `cfeb` (29 checks), `cfeb-eco` (30) and `cfeb-metal`
(30), with every own check passed: floorplan with spares, base record,
mutant proofs, clock check, both scan shifts, four-state run, feed
points, both ECO proofs, metal cone, supply wiring and mask list (72.4
minutes, r28). The lock check was not applicable in that clone, which
has no lock folder beside it. The clock check now meets all of our own
clock targets: the skew by a leaf trim on the routed layout (0.276 ns at
ss, r24), and the port registers' window about the `clk` mean by matching
their leaves, trading clock pins with registers of leaves at the mean and
splitting early ones off onto leaves of their own (within 0.044 ns at
ss, r27). The hand-off views read back within tolerance. The figures
below come from those runs and from the own checks on the same layout.
Timing is flat, because the design is one level. Release 1.2 (commit
`88b421a`, runs r16 to r18), release 1.1 (commit `7dc4d8d`, runs r13 to
r15) and release 1.0 (commit `c1ffc20`, runs r10 and r11) remain
buildable from their commits, and so do the first build of release 1.3
(commit `921d572`, runs r19 to r23) and its trimmed base (commit
`86ed750`, runs r24 and r25).

## Targets and results

Runs are described in [runs/](runs/README.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off of `cfeb`, `cfeb-eco`, `cfeb-metal` | SIGNOFF PASS | SIGNOFF PASS, 29, 30 and 30 checks; `--release` 30, 31 and 31 | r28 |
| Die area | <= 2,940,000 um2 | 2029.06 x 1447.04 um, 2,936,131 um2 | r28 |
| Core | | 2008.82 x 1425.28 um, 2,863,131 um2 | r28 |
| Start utilization by the specification's definition | 46% (own check: within two points) | 47.0% without spares, 47.7% with them | r20 |
| Spare cells | about 6,000 um2 | 82 groups, 930 cells (24 scan flops), 5,690 um2 | r20 |
| Global route before detailed routing, edges over the adjusted capacity | none (aim) | 3, all with free tracks (release 1.2: 12); 0 violations after detailed routing | r22 |
| Setup at ss 1.60 V 100 C, 5% OCV, 0.2 ns uncertainty, 12.475 ns | slack >= 0 | base +0.976 ns func; all-layer +0.981 ns; metal-only +0.984 ns; TNS 0 | r28 |
| Hold at ff, 50 ps uncertainty | slack >= 0 | +0.083 ns on all three | r28 |
| `clk` latest sink (own clock check) | <= 3.5 ns at ss and ff; aim 3.3 ns at ss | 3.206 ns at ss, 1.767 ns at tt, 1.162 ns at ff | r27 |
| `reg_clk` latest sink (own clock check) | <= 3.5 ns at ss and ff | 0.789 ns at ss, 0.444 ns at tt, 0.301 ns at ff | r27 |
| `clk` skew over its register clock pins (own clock check) | <= 0.30 ns at ss (ours) | 0.276 ns at ss (0.357 ns before the leaf trim), 0.182 ns at tt, 0.119 ns at ff | r24, r27 |
| Port registers about the `clk` mean (own clock check) | within 0.05 ns at every corner (ours) | -0.044 to +0.040 ns at ss, -0.023 to +0.019 ns at tt, -0.013 to +0.014 ns at ff (-0.100 to +0.069 ns at ss before they were matched); the sign-off's own bar met (0.043 ns at ss, at most 0.5) | r27, r28 |
| Cells from the port to every `clk` register (own clock check) | all equal | 7 for all 7,500 registers and 16 SRAM pins | r27 |
| Spare flops with a clock gate in their clock path | none | 0 of 24 | r27 |
| Latest `clk` sink at ss over three placements | within 0.10 ns | 3.205, 3.222 and 3.245 ns (0.040 ns) | r21 |
| Clock slew at any pin of the tree (own clock check) | <= 0.50 ns at every corner and mode | 0.476 ns at ss, 0.307 ns at tt, 0.217 ns at ff | r27 |
| Clock slew at register clock pins (own clock check) | <= 0.150 ns at tt | 0.143 ns | r27 |
| Clock slew at register clock pins, sign-off | <= 150 ps at tt | 139.9 ps | r28 |
| Tree cells, clock power, hold buffers against release 1.2 | reported | 661 buffers, 329 tied gate cells, 186 gate copies against 928 buffers; clock power 15.85 against 13.04 mW at tt (*estimate*; 16.78 mW before the trim), sequential power 21.65 against 21.69 mW; 26 against 54 hold buffers; hold at ff +0.083 against +0.074 ns | r20, r24, r28 |
| Trigger latency from the last input word | <= 14 cycles | 10 cycles | r28 (bench) |
| Capture of one pretrigger | <= 64 cycles | 55 cycles | r28 (bench) |
| Readout, header to header | <= 128 cycles | 100 cycles | r28 (bench) |
| Static IR drop per rail, 5 mW per SRAM | <= 3% | 0.28% (*estimate*) | r28 |
| Power on the workload, tt | none | 116.8 mW, of which 67.4 mW in the macros (*estimate*) | r28 |
| Cells | 58,000 planned in the locked limits, twice the specification's 29,000 | 29,984 synthesized; 477,727 um2 of cells placed | r28 |
| DRC and LVS | clean | 0 DRC markers, 188 of 188 LVS items, on every revision | r28 |
| Line and branch coverage | >= 90% | 100% and 100% (ECO revisions 100% and 99.7%) | r28 |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30, 17 of 20; of the 7 survivors 6 are proved equal at their ports (2 in r12, 3 in r19, 1 in r26) and 1 is unexamined (r29) | r28, r19, r26, r29 |
| All-layer ECO cells added and moved | <= 200 | 5 added (`inv_1`, `maj3_1`, three source buffers), 0 moved, removed or resized | r28 |
| Metal-only ECO cells added and moved | <= 200 (0 expected) | 0; spares used 5, 15 nets rerouted | r28 |
| Metal-only masks | layers below mcon unchanged | 8 masks change (mcon, met1, via, met2, via2, met3, via3, met4); every layer below mcon, via4 and met5 unchanged; supply wiring unchanged | r28 |
| Released base record | rebuilt base equal to the record | pass on the base of `f7dcb7d` (120,337 components, 36 layers) | r28 |
| Hand-off views read back (`make handoff-check handoff-check-eco handoff-check-metal`) | pass | pass on all three revisions, largest difference 12.5 ps (tolerance 5 ps plus 0.5%) | r28 |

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
- The latest `clk` sink is 3.206 ns at ss and 1.162 ns at ff, within the
  3.3 ns aim, and moved by 0.040 ns over three placements of the same
  tree scripts (r21). Hold repair fell from 54 to 26 buffers.
- A trim stage after routing sizes the `clk` leaves again on the
  extracted layout, within the register pin slew at tt and without taking
  any hold check below its slack or 0.05 ns (doc/spec.rst, Clock tree).
  It trimmed 283 of 564 leaves and took the skew from 0.357 to 0.276 ns
  at ss, under our 0.30 ns, and the clock power from 16.78 to 15.76 mW at
  tt (r24, r25).
- The 221 port registers lie within -0.044 to +0.040 ns of the `clk`
  mean at ss, -0.023 to +0.019 ns at tt and -0.013 to +0.014 ns at ff,
  against our 0.05 ns. In the trim stage their leaves take the cell
  nearest the mean, 18 outlying port registers trade clock pins with a
  register of a leaf at the mean (same gating, same register counts), and
  four early ones are split off onto two leaves of their own under their
  own gates, still seven cells from the port (doc/spec.rst, Clock tree;
  r27). Splits of late port registers were tried and came out later than
  foreseen, so they are not made.
- The hand-off views of all three revisions read back within tolerance.
  The one arc that failed, the hold of `ro_ready` at ss, came from the
  router's timer taking two inputs of one gate, which carry copies of one
  net, as switching together. The models are now written with the inputs
  taken one by one, as the sign-off's timer takes them (r24).
- The global route's edges over the adjusted capacity fell from 12 to 3,
  by widening the north band at channel 2-3's expense and halving the core
  straps (r22).
- Four of release 1.2's five open mutants are proved equal at their unit
  ports from a legal reset, each beside a control that fails, and the
  proofs run in `make signoff` (r19, r26). `charge_history.sv:31` is
  proved with the copy engine joined to the charge history and the
  macros seen from their read ports. A new testbench run fills all eight
  slots while the sink waits.
- The base record is written again at the release commit; release 1.2
  keeps its own at its commit. Both ECO revisions are reapplied on the new
  base with the same patches. The all-layer revision adds five cells, the
  metal-only one uses five spares and changes no cell, and both are proved
  equal to the patched RTL through the patched synthesis (r23, r25, r28).
- Design review rows R17 to R21 are each covered by the check or run that
  doc/design_review.rst names.

Open, and known weaknesses:

- The designed tree still draws more clock power than release 1.2's
  builder tree (15.85 against 13.04 mW at tt) and more cell area
  (477,727 against 452,971 um2), mostly in the tied gate cells (r20, r28).
- On the other spare grid of r21 one tree pin came to 0.506 ns at ss, over
  the 0.50 ns limit; the base is within it. A placement change must still
  pass `make clock-check`. The three placements of r21 were built before
  the trim stage existed, and the trim, with its port register trades and
  splits, has been run on the base alone.
- The global route still ends with 3 edges over the adjusted capacity on
  the base, all with free tracks, at channel 2-3's east end, which gave up
  three rows of strip (r22).
- One mutant stays unexamined: `queue_manager.sv:311`, whose case needs
  the crossing counter, slot table, copy engine and formatter together,
  and which the slot protocol models do not cover (r19). No bench
  sequence that the specification allows was found to kill it, a miter
  at the queue manager's ports fails on inputs its neighbours never give,
  and a miter with stand-ins for the neighbours gave no answer and would
  rest on an unproved ordering claim (r29).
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
| `make gds` | synthesis, floorplan, placement, clock tree, routing, leaf trim, final database and GDS |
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
