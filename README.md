# Thulite-CFEB

Thulite-CFEB is the digital core of a 48-strip cathode strip chamber
front end. It samples six layers of eight strips at 20.04 MS/s, sends the
best local charge track to the trigger link every sample, keeps a 4 us
charge history in six SRAM macros, copies a five-strip window into one of
eight event slots on each pretrigger, and reads events accepted by an L1A
out with pedestals subtracted and a CRC-16. It is one flat block, `cfeb`,
on sky130hd at 80.16 MHz with eight SRAM macros. The base revision
carries 82 groups of spare cells. Two more revisions apply the
edge-window clamp to the routed base database: `cfeb_eco` adds four
cells, and `cfeb_metal` rewires four spares, so that only metal and via
masks change.

![Routed layout](doc/images/cfeb_layout.png)

![Spare groups over the placed base: gates green, flops red, full groups blue](doc/images/cfeb_spares.png)

**Status: release 1.2.** On the layout of the released base (flow of
commit `f78202d`, RTL frozen at `38b5103`, ECO patches unchanged) all
three revisions ended with SIGNOFF PASS in whole sign-off runs written
with `--record`: `cfeb` 29 checks, `cfeb-eco` 30 and `cfeb-metal` 30.
`signoff run --release` then passed on all three on the same layout, 30,
31 and 31 checks with the record compared. `make signoff` on a clean
checkout of commit `1052e2c` rebuilt the base and both ECO revisions to
GDS and ended with SIGNOFF PASS for `cfeb` (29 checks), `cfeb-eco` (30)
and `cfeb-metal` (30), with every own check passing: the floorplan check
with spares counted, the base record, the clock check, both scan shift
runs, the four-state run, the feed points, the mutant proofs, both ECO
revisions' proofs, the supply wiring and the mask list (run r18). The
figures below come from those runs and from the own checks on the same
layout. Timing is flat, because the design is one level.
Release 1.1 (commit `7dc4d8d`, runs r13 to r15) and release 1.0 (commit
`c1ffc20`, runs r10 and r11) remain buildable from their commits.

## Targets and results

Runs are described in [runs/](runs/README.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off of `cfeb`, `cfeb-eco`, `cfeb-metal` | SIGNOFF PASS | SIGNOFF PASS, 29, 30 and 30 checks | r18 |
| Die area | <= 2,940,000 um2 | 2029.06 x 1447.04 um, 2,936,131 um2 | r18 |
| Core | | 2008.82 x 1425.28 um, 2,863,131 um2 | r18 |
| Start utilization by the specification's definition | 46% (own check: within two points) | 47.0% without spares, 47.7% with them | r16 |
| Spare cells | about 6,000 um2 | 82 groups, 930 cells (24 scan flops), 5,630 um2 | r16 |
| Largest distance from a logic column register to its nearest spare group | about 75 um (the plan's reach) | 70.9 um (`u_formatter.group_queue[3][59]` to `col_12_1`) | r16 |
| Global route before detailed routing, edges over the adjusted capacity | none (aim) | 12, all with free tracks; 0 violations after detailed routing | r16 |
| Setup at ss 1.60 V 100 C, 5% OCV, 0.2 ns uncertainty, 12.475 ns | slack >= 0 | base +0.648 ns func, +22.34 ns shift; all-layer +0.647 ns; metal-only +0.649 ns; TNS 0 | r18 |
| Hold at ff, 50 ps uncertainty | slack >= 0 | base +0.074 ns, all-layer +0.074 ns, metal-only +0.074 ns | r18 |
| Clock insertion delay, latest sink (own clock check) | <= 3.5 ns at ss and ff (aim 3.3 ns at ss) | 3.152 ns at ss, 1.725 ns at tt, 1.157 ns at ff | r16 |
| Clock skew over all register clock pins (own clock check) | | 0.562 ns at ss, 0.273 ns at tt, 0.184 ns at ff | r16 |
| Clock slew at register clock pins (own clock check) | <= 0.50 ns, the SDC's clock path limit | 0.220 ns at ss, 0.139 ns at tt, 0.105 ns at ff | r16 |
| Clock slew at any pin of the tree (own clock check) | <= 0.50 ns | 0.478 ns at ss, 0.299 ns at tt, 0.210 ns at ff | r16 |
| Clock slew at register clock pins, sign-off | <= 150 ps at tt | 132.1 ps | r18 |
| Trigger latency from the last input word | <= 14 cycles | 10 cycles | r18 (bench) |
| Capture of one pretrigger | <= 64 cycles | 55 cycles | r18 (bench) |
| Readout, header to header | <= 128 cycles | 100 cycles | r18 (bench) |
| Static IR drop per rail, 5 mW per SRAM | <= 3% | 0.27% (*estimate*) | r18 |
| Power on the workload, tt | none | 113.5 mW, of which 67.4 mW in the macros (*estimate*) | r18 |
| Cells | 58,000 planned in the locked limits, twice the specification's 29,000 | 29,984 synthesized, 40,973 placed with taps, spares, tree and repair | r18 |
| DRC and LVS | clean | 0 DRC markers, 194 of 194 LVS items, on every revision | r18 |
| Line and branch coverage | >= 90% | 100% and 100% | r18 |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 (ECO revisions 27 of 30, 18 of 20); of the 7 survivors 2 are proved equal at their ports and 5 are unexamined | r18, r12 |
| All-layer ECO cells added and moved | <= 200 | 4 added (`inv_1`, `maj3_1`, two `buf_8`), 0 moved, removed or resized | r17 |
| Metal-only ECO cells added and moved | <= 200 (0 expected) | 0; spares used 4 (`inv_2`, `maj3_1`, two `buf_8`), 16 nets rerouted | r17 |
| Metal-only masks | layers below mcon unchanged | 8 masks change (mcon, met1, via, met2, via2, met3, via3, met4); every layer below mcon, via4 and met5 unchanged; supply wiring unchanged | r17 |
| Released base record | rebuilt base equal to the record | pass on the base of `f78202d`; seen to fail on an edited spare table | r16 |
| Hand-off views read back (`make handoff-check handoff-check-eco handoff-check-metal`) | pass | pass on all three, largest difference 11.5 ps (scan_out at ss) | r18 |

Figures marked *estimate* rest on the SRAMs' typical-only timing views,
which carry a 10% derate at every corner.

## What is closed and what is open

Closed:

- The base revision carries a spare-cell plan from a table in the flow
  settings (doc/spec.rst, Spare cells): a grid of light groups over the
  logic column and its pocket, a group in each channel, full groups
  beside the window control and the strip registers, and 24 spare scan
  flops in the chains. The floorplan check counts them in the start
  (47.7%) and reports the reach (70.9 um).
- The base with spares is closed at the die goal on every class, and its
  tree, built on the placement with spares, is 3.152 ns at ss and 1.157 ns
  at ff, with every tree pin within 0.50 ns. The run record gives the
  trial tables of six placements (r16).
- The released base's commit and base-layer digests are recorded in
  `eco/base_record.txt`, and `make signoff` fails when the rebuilt base
  differs; an edited spare table was seen to fail it (r16).
- The metal-only revision makes the clamp from four spares with no cell
  added, moved, removed or resized, holds met5 and via4, keeps the supply
  wiring, changes only eight metal and via masks, is proved equal to the
  patched RTL and register by register to the patched synthesis, and
  signs off (r17, r18). The mask list fails on the all-layer revision, as
  it must (r17).
- The all-layer revision is rebuilt on the new base and signs off (r17,
  r18). Hand-off views of all three revisions are rebuilt and read back.
- Design review rows R13 to R16 are each covered by the check or run
  that doc/design_review.rst names.

Open, and known weaknesses:

- The global route still ends with 12 edges over the adjusted capacity,
  all with free tracks, against the aim of none (r16). The placement with
  spares that had 2 such edges lost the register reach and the clock aim.
- The tree builder stays chaotic: trials on the six placements with
  spares ranged from 3.15 to 4.61 ns at ss on global routes, and 30
  trials did not reach the aim on the kept placement, so the tree stage
  now tries two more leaf sizes when that happens (r16). Any placement
  change must be checked again by `make clock-check`. The kept tree's skew
  at ss (0.562 ns) is the largest of the six.
- The spare tie nets are routed by the router, mostly on met1 but with
  204 short met2 and 4 met3 segments, so a cut may touch met2.
- Five of the seven surviving mutants are unexamined (r12).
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
| `make cts CLOCK_STRUCTURE=trunk` | the clock tree from the designed trunk instead of the builder's trials (in a build folder of its own) |
| `make place SPARE_GRID='...'` | placement with another spare grid (in a build folder of its own) |
| `make picture-spares` | the picture of the spare groups over the placed base |
| `make handoff handoff-eco handoff-metal` | GDS, LEF, Liberty per corner and mode, netlists, SPEF, SDC and pin order |
| `make handoff-check handoff-check-eco handoff-check-metal` | reads the hand-off views back against the layout and its timing |

The build needs the sign-off command `signoff`, Verilator, Icarus
Verilog, OpenROAD, KLayout, and the synthesis, layout, simulation and
equivalence programs named in [tools/README.rst](tools/README.rst), with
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
