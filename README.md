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

**Status: release 1.1.** `make signoff` on a clean checkout of commit
`835449f` rebuilt both revisions at the specification's 46% outline and
ended with SIGNOFF PASS for `cfeb` (29 checks) and `cfeb-eco` (30 checks),
the die goal included, and every own check passed, with no item in
`signoff/pending`. `signoff run --release` then passed on both on the
same layout in the working copy, 30 and 31 checks with the locked limits
compared (runs r15). The figures below come from that layout (flow of
`f2c2d41`, which later commits rebuild unchanged, RTL frozen at
`38b5103`). Timing is flat, because the design is one level. Release 1.0
(commit `c1ffc20`, runs r10 and r11) remains buildable from its commit on
the 2.83 mm2 outline, where it started at 50.1%.

## Targets and results

Runs are described in [runs/](runs/README.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off (`signoff run signoff/cfeb.toml`, and `--release`) | SIGNOFF PASS | SIGNOFF PASS, 29 checks, release bars passed | r15 |
| Die area | <= 2,940,000 um2 | 2029.06 x 1447.04 um, 2,936,131 um2 | r15 |
| Aspect ratio, long edge south | about 1.4:1 | 1.402:1 | r13 |
| Core | | 2008.82 x 1425.28 um, 2,863,131 um2 | r15 |
| Start utilization by the specification's definition | 46% (own check: within two points) | 47.0% | r13 |
| Global route before detailed routing, edges over the adjusted capacity | none (aim) | south band, channel 1-2, channel 2-3, gaps, row 3 east, west corridor: 0; north band: 2; logic column: 1; one more at the high event buffer's north edge; all with free tracks, and 0 violations after detailed routing | r13 |
| Setup at ss 1.60 V 100 C, 5% OCV, 0.2 ns uncertainty, 12.475 ns | slack >= 0 | +0.686 ns func, +22.06 ns shift, TNS 0 | r15 |
| Hold at ff, 50 ps uncertainty | slack >= 0 | +0.082 ns | r15 |
| Clock insertion delay, latest sink (own clock check) | <= 3.5 ns at ss and ff (aim 3.3 ns at ss) | 3.245 ns at ss, 1.794 ns at tt, 1.196 ns at ff | r14 |
| Clock skew over all register clock pins (own clock check) | | 0.447 ns at ss, 0.234 ns at tt, 0.150 ns at ff | r14 |
| Clock slew at register clock pins (own clock check) | <= 0.50 ns, the SDC's clock path limit | 0.218 ns at ss, 0.135 ns at tt, 0.101 ns at ff | r14 |
| Clock slew at any pin of the tree (own clock check) | <= 0.50 ns | 0.440 ns at ss, 0.271 ns at tt, 0.198 ns at ff | r14 |
| Clock slew at register clock pins, sign-off | <= 150 ps at tt | 126.5 ps | r15 |
| Trigger latency from the last input word | <= 14 cycles | 10 cycles | r15 (bench) |
| Capture of one pretrigger | <= 64 cycles | 55 cycles | r15 (bench) |
| Readout, header to header | <= 128 cycles | 100 cycles | r15 (bench) |
| Static IR drop per rail, 5 mW per SRAM | <= 3% | 0.27% (*estimate*) | r15 |
| Power on the workload, tt | none | 113.3 mW, of which 67.4 mW in the macros (*estimate*) | r15 |
| Cells | 58,000 planned in the locked limits, twice the specification's 29,000 | 29,984 synthesized, 40,005 placed with taps, tree and repair | r15 |
| DRC and LVS | clean | 0 DRC markers, 194 of 194 LVS items | r15 |
| Line and branch coverage | >= 90% | 100% and 100% | r15 |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30, 17 of 20; of the 7 survivors 2 are proved equal at their ports and 5 are unexamined | r15, r12 |
| ECO cells added and moved | <= 200 | 4 added, 0 moved, 0 removed, 0 resized | r15 |
| ECO revision sign-off (`signoff run signoff/cfeb_eco.toml`, and `--release`) | SIGNOFF PASS | SIGNOFF PASS, 30 checks, release bars passed, setup +0.686 ns, hold +0.082 ns, IR 0.27% | r15 |
| Hand-off views read back (`make handoff-check handoff-check-eco`) | pass | pass, largest difference 11.0 ps (scan_out at ss) | r15 |

Figures marked *estimate* rest on the SRAMs' typical-only timing views,
which carry a 10% derate at every corner.

## What is closed and what is open

Closed:

- Both revisions pass their sign-off configurations on every check, both
  modes and all three corners, at the 46% outline and within the die goal
  (r15). Release 1.0's layout at the 2.83 mm2 goal passed as r10 and r11,
  and the first layout at 3.77 mm2 as r07.
- Start utilization is 47.0%, within two points of the specification's
  46%, and the floorplan check passes on it. The added area went to the
  channels' routing strips (0.50 to 0.68 of their nets) and the logic
  column (457 to 495 um), as doc/spec.rst (Floorplan) gives.
- The clock tree is within 3.3 ns at ss and 3.5 ns at ff on the extracted
  layout, both modes limit the clock path slew, and `make clock-check`
  reads every pin of the tree at every corner and mode.
- The feed points of both sign-off configurations are the new grid's,
  and `make signoff` fails where they differ.
- The ECO revision is applied by `flow/eco.tcl` on the new routed base
  with four added cells and none moved, proved equal to the patched RTL
  and register by register to its netlist, and signed off with the same
  limits and a `[frozen]` table (r15).
- Two of the seven surviving mutants are proved equal to the frozen design
  at their units' ports, each beside a control that fails (`make
  mutant-equiv`, r12).
- Hand-off views of both revisions are rebuilt at the new outline and read
  back (r15); doc/integration.rst gives the outline and pin positions.
- CI (`make ci`) passed on a clean clone of `835449f` in 301 s.
- A core reset in mid-capture and mid-readout, `DROP_COUNT` at
  saturation, and `adc_frame` early, late and missing are specified in the
  interface and tested. The slot lifecycle is model-checked at two slots
  (`make model`).

Open, and known weaknesses:

- The global route still ends with 4 edges over the adjusted capacity,
  all with free tracks, against the aim of none: two at the north band's
  east end, one in the logic column and one at an event buffer's north
  edge. Every floorplan change that removed them moved as many somewhere
  else (r13). The routing stage keeps its layer cuts of 0.15, 0.05, 0.05
  and 0, because the platform's 0.2 gave 241 such edges and 0.2, 0.1,
  0.1, 0.05 gave 20.
- The tree builder is still chaotic: its trials gave 3.30 to 3.55 ns at ss
  over the five placements of r13. The designed trunk
  (`CLOCK_STRUCTURE=trunk`) beat the trials on one placement and lost on
  the other, with twice their spread, so the trials are kept (r14). Any
  change to the placement must be checked again by `make clock-check`.
- Five of the seven surviving mutants are unexamined: four gave the
  equivalence checker no answer and the charge history's extra SRAM read
  differs at the macro's pins (r12). No test can show any of the seven at
  a port, by our reading.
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
| `make signoff` | everything to GDS, then `signoff run signoff/cfeb.toml`, the own checks, and the ECO revision with its sign-off |
| `make eco eco-signoff` | the ECO on the routed base database and its sign-off |
| `make eco-equiv eco-cone` | the ECO layout against the patched RTL, and the base against the patched synthesis |
| `make mutant-equiv` | the proofs of the surviving mutants, each beside a control that must fail |
| `make cts CLOCK_STRUCTURE=trunk` | the clock tree from the designed trunk instead of the builder's trials (in a build folder of its own) |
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
