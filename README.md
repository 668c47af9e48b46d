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

**Status: both revisions signed off.** `signoff run` gave SIGNOFF PASS
on the base revision (run r07) and on the ECO revision (run r08), and the
project's own checks passed on the base layout. `make signoff` on a clean
checkout of commit `d254a21` rebuilt both revisions to GDS and ended with
SIGNOFF PASS for `cfeb` (30 checks, the record check included) and for
`cfeb-eco` (31 checks), with every own check passing. Timing is flat,
because the design is one level.

## Targets and results

Figures from sign-off run r07 on the layout of commit `acc0144` (the
RTL frozen at `38b5103`), unless the row names another run. Runs are
described in [runs/](runs/README.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off (`signoff run signoff/cfeb.toml`) | SIGNOFF PASS | SIGNOFF PASS, 29 checks | r07 |
| Setup at ss 1.60 V 100 C, 5% OCV, 0.2 ns uncertainty, 12.475 ns | slack >= 0 | +1.107 ns func, +23.12 ns shift, TNS 0 | r07 |
| Hold at ff, 50 ps uncertainty | slack >= 0 | +0.058 ns | r07 |
| Clock insertion delay at ss and ff | <= 3.5 ns | 3.402 ns at ss, 1.254 ns at ff (latest register, own clock check) | r07 |
| Clock pin slew at tt | <= 150 ps | 128 ps | r07 |
| Trigger latency from the last input word | <= 14 cycles | 10 cycles | r07 (bench) |
| Capture of one pretrigger | <= 64 cycles | 55 cycles | r07 (bench) |
| Readout, header to header | <= 128 cycles | 100 cycles | r07 (bench) |
| Static IR drop per rail, 5 mW per SRAM | <= 3% | 0.29% (*estimate*) | r07 |
| Power on the workload, tt | none | 112.2 mW, of which 67.4 mW in the macros (*estimate*) | r07 |
| Cells | about 37,000 planned | 29,984 synthesized at `NUM_SHAPES` = 9; the plan is corrected to 29,000 | r07 |
| Start utilization (cells and taps over core less macros and keep-outs) | 46% | 23.2%: the macro stack sets the outline | r07 build |
| Placed timing at ss | WNS no worse than -0.62 ns | func +0.737 ns, shift +22.85 ns, TNS 0 | r07 build |
| Trial global route after placement | reported | 87 tracks over the placement's layer cuts (70 in the logic column, 16 between macro rows 1 and 2) | r07 build |
| Global route before detailed routing | no overflow | 0 | r07 build |
| DRC and LVS | clean | 0 DRC markers, 170 of 170 LVS items | r07 |
| Line and branch coverage | >= 90% | 100% and 99.7% | r07 |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | r07 |
| Die and core | 1.4:1, long edge south | die 2296.32 x 1640.16 um, core 2276.08 x 1618.40 um | r07 |
| ECO cells added and moved | <= 200 | 6 added, 0 moved, 0 removed, 0 resized | r08 |
| ECO revision sign-off (`signoff run signoff/cfeb_eco.toml`) | SIGNOFF PASS | SIGNOFF PASS, 30 checks, setup +1.107 ns, hold +0.058 ns | r08 |

Figures marked *estimate* rest on the SRAMs' typical-only timing views,
which carry a 10% derate at every corner.

## What is closed and what is open

Closed:

- The base revision is signed off: `signoff run signoff/cfeb.toml` gave
  SIGNOFF PASS on every check, both modes, all three corners (r07), and
  the own checks of `make signoff` passed on the same layout (floorplan
  and scan check, clock insertion delay and slew at every corner and
  mode, scan shift through all eight chains of the placed and final
  netlists, the four-state run).
- The ECO revision is applied by `flow/eco.tcl` on the routed base
  database with six added cells and none moved, proved equal to the
  patched RTL and register by register to its netlist, and signed off
  with the same limits and a `[frozen]` table (SIGNOFF PASS, r08).
- The slot lifecycle is model-checked at two slots (`make model`).
- Hand-off views of both revisions are built by `make handoff
  handoff-eco`.
- CI (`make ci`) passed on a clean clone of `c918d9b` in 456 s.

Open, and known weaknesses:

- The margin of the clock insertion delay is about 0.1 ns at ss. The tree
  builder's latency moved by up to 0.7 ns between placements that
  differed only slightly (runs/r06), so any change to the placement must
  be checked again by `make clock-check`; the tree stage stops when its
  estimate is over 3.5 ns.
- The design has 29,984 cells against about 37,000 planned. `NUM_SHAPES`
  is at the top of its range, and the specification corrects the planned
  size instead of padding it. The locked limits' `cells` figure rests on
  the old estimate; it is an upper bound and does not bind here.
- The macro stack sets the outline, so placement starts at 23.2% instead
  of 46%.
- The power, IR and SRAM timing figures rest on the SRAMs' typical-only
  views and are estimates.
- Seven mutants survive that, by our tracing, no port can show
  (runs/r07); the bars are met.
- Not tested: irregular `adc_frame` (the interface leaves it undefined),
  a core reset during a capture, counter saturation of `DROP_COUNT`. The
  register-port reset crossing is tested in zero-delay simulation only;
  the argument for its synchronizer ordering is in the RTL comments.
- The chip owner has not yet accepted the abstracts.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/cfeb.toml --only lock,design,bench,coverage,mutants`,
the flow through placement with its checks for unconstrained endpoints,
unmatched constraints, illegal macros and unconnected supplies, the
equivalence of the placed netlist with the RTL, `signoff run --early` on
the placed DEF, and the floorplan check.

Other targets:

| Target | What it does |
|---|---|
| `make sim` | every testbench run in Verilator |
| `make sim-fourstate`, `make sim-random` | the four-state run and the random-start reset runs |
| `make model` | the Murphi models of the slot lifecycle (needs the `rumur` package; not in CI) |
| `make gds` | synthesis, floorplan, placement, clock tree, routing, final database and GDS |
| `make signoff` | everything to GDS, then `signoff run signoff/cfeb.toml` and the own checks |
| `make eco eco-signoff` | the ECO on the routed base database and its sign-off |
| `make handoff handoff-eco` | GDS, LEF, Liberty per corner, netlists, SPEF, SDC and pin order |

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
