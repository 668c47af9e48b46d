# Thulite-CFEB

Thulite-CFEB is the digital core of a 48-strip cathode strip chamber
front end. It samples six layers of eight strips at 20.04 MS/s, sends the
best local charge track to the trigger link every sample, keeps a 4 us
charge history in six SRAM macros, copies a five-strip window into one of
eight event slots on each pretrigger, and reads events accepted by an L1A
out with pedestals subtracted and a CRC-16. It is one flat block, `cfeb`,
on sky130hd at 80.16 MHz with eight SRAM macros. A second revision,
`cfeb_eco`, applies the edge-window clamp as an ECO on the routed base
database.

![Routed layout](doc/images/cfeb_layout.png)

**Status: release 1.0.** `make signoff` on a clean checkout of commit
`55802e7` rebuilt both revisions at the specification's outline and ended
with SIGNOFF PASS for `cfeb` (29 checks) and `cfeb-eco` (30 checks), the
die goal included, and `signoff run --release` then passed on both at
commit `fc0a25a` (runs r10 and r11). Every own check passes with one item
open: the floorplan check's start utilization reads 50.1% against 46%
within two points, and stands in `signoff/pending`. The figures below
come from that layout (base first built at `ac9321b`, the RTL frozen at
`38b5103`), which later commits rebuild unchanged. Timing is flat,
because the design is one level.

## Targets and results

Runs are described in [runs/](runs/README.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off (`signoff run signoff/cfeb.toml`, and `--release`) | SIGNOFF PASS | SIGNOFF PASS, 29 checks, release bars passed | r10, r11 |
| Die area | <= 2,830,000 um2 | 1990.88 x 1419.84 um, 2,826,731 um2 | r10 |
| Aspect ratio, long edge south | about 1.4:1 | 1.402:1 | r10 |
| Core | | 1970.64 x 1398.08 um, 2,755,112 um2 | r10 |
| Start utilization by the specification's definition | 46% (own check: within two points) | 50.1%, in `signoff/pending` | r09 |
| Global route before detailed routing, by channel | no overflow | south band, rows 1-2, rows 2-3, north band, gaps, corridor: 0; logic column: 3 edges over the adjusted capacity, all with free tracks (usage by channel in r09) | r10 |
| Setup at ss 1.60 V 100 C, 5% OCV, 0.2 ns uncertainty, 12.475 ns | slack >= 0 | +0.739 ns func, +22.36 ns shift, TNS 0 | r10 |
| Hold at ff, 50 ps uncertainty | slack >= 0 | +0.085 ns | r10 |
| Clock insertion delay, latest sink (own clock check) | <= 3.5 ns at ss and ff | 3.318 ns at ss, 1.814 ns at tt, 1.204 ns at ff | r10 |
| Clock slew at register clock pins (own clock check) | <= 0.50 ns, the SDC's clock path limit | 0.204 ns at ss, 0.127 ns at tt, 0.093 ns at ff | r10 |
| Clock slew at any pin of the tree (own clock check) | <= 0.50 ns | 0.409 ns at ss, 0.245 ns at tt, 0.171 ns at ff | r10 |
| Clock slew at register clock pins, sign-off | <= 150 ps at tt | 125.8 ps | r10 |
| Trigger latency from the last input word | <= 14 cycles | 10 cycles | r10 (bench) |
| Capture of one pretrigger | <= 64 cycles | 55 cycles | r10 (bench) |
| Readout, header to header | <= 128 cycles | 100 cycles | r10 (bench) |
| Static IR drop per rail, 5 mW per SRAM | <= 3% | 0.27% (*estimate*) | r10 |
| Power on the workload, tt | none | 113.6 mW, of which 67.4 mW in the macros (*estimate*) | r10 |
| Cells | about 37,000 planned | 29,984 synthesized at `NUM_SHAPES` = 9; the plan is corrected to 29,000 | r10 |
| DRC and LVS | clean | 0 DRC markers, 189 of 189 LVS items | r10 |
| Line and branch coverage | >= 90% | 100% and 100% | r10 |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | r10 |
| ECO cells added and moved | <= 200 | 4 added, 0 moved, 0 removed, 0 resized | r11 |
| ECO revision sign-off (`signoff run signoff/cfeb_eco.toml`, and `--release`) | SIGNOFF PASS | SIGNOFF PASS, 30 checks, release bars passed, setup +0.740 ns, hold +0.085 ns, IR 0.27% | r11 |
| Hand-off views read back (`make handoff-check handoff-check-eco`) | pass | pass, largest difference 12.2 ps (scan_out at ss) | r10, r11 |

Figures marked *estimate* rest on the SRAMs' typical-only timing views,
which carry a 10% derate at every corner.

## What is closed and what is open

Closed:

- The base revision passes `signoff run signoff/cfeb.toml` on every
  check, both modes and all three corners, at the die goal (r10). The
  first layout, at the old outline of 3.77 mm2, passed as r07.
- The clock tree is within 3.5 ns at ss and ff on the extracted layout,
  and both modes limit the clock path slew, which `make clock-check` reads
  at every pin of the tree at every corner and mode.
- The feed points of both sign-off configurations are the new outline's,
  and `make signoff` fails where they differ from the grid stage's list.
- The ECO revision is applied by `flow/eco.tcl` on the new routed base
  with four added cells and none moved, proved equal to the patched RTL
  and register by register to its netlist, and signed off with the same
  limits and a `[frozen]` table (r11); only the data inputs of the window
  start register differ from the base.
- CI (`make ci`) passed on a clean clone of `fc0a25a` in 281 s.
- A core reset in mid-capture and mid-readout, `DROP_COUNT` at
  saturation, and `adc_frame` early, late and missing are specified in the
  interface and tested.
- Hand-off views of both revisions are built by `make handoff
  handoff-eco` and read back by `make handoff-check handoff-check-eco`.
- The slot lifecycle is model-checked at two slots (`make model`).

Open, and known weaknesses:

- Start utilization is 50.1%, outside 46% within two points. The channels
  that route need 267,444 um2 of keep-outs, gaps and routing strips, more
  than the 231,326 um2 that the die goal was derived with, so 46% would
  need a 2.93 mm2 die (runs/r09, `signoff/pending`). Release 1.0 carries
  this item open.
- The tree builder's latency moves by up to three levels with small
  changes of the placement or its settings. The tree stage keeps the
  earliest of 30 trials judged on global routes; any change to the
  placement must be checked again by `make clock-check`.
- The logic column runs close to the router's capacity: 2 to 9 gcell
  edges over the adjusted capacity after every placement, all with free
  tracks, and the router's tightest area at 116% of what detailed routing
  can fill.
- The design has 29,984 cells against about 37,000 planned; the locked
  `cells` figure rests on the old estimate and does not bind.
- The power, IR and SRAM timing figures rest on the SRAMs' typical-only
  views and are estimates.
- Seven mutants survive that, by our tracing, no port can show
  (runs/r07); the bars are met.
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
| `make signoff` | everything to GDS, then `signoff run signoff/cfeb.toml`, the own checks, and the ECO revision with its sign-off |
| `make eco eco-signoff` | the ECO on the routed base database and its sign-off |
| `make handoff handoff-eco` | GDS, LEF, Liberty per corner and mode, netlists, SPEF, SDC and pin order |
| `make handoff-check handoff-check-eco` | reads the hand-off views back against the layout and its timing |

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
- [ECO revision](doc/eco.rst)
- [Integration notes](doc/integration.rst)
- [Runs](runs/README.rst)
