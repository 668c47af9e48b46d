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

**Status: release 1.4 (power recovery), signed off.** Release 1.4
clocks each register group only in the cycles in which its next value can
differ (doc/spec.rst, Power consumption). Two defects found at the ports
are mended, and the RTL is frozen at `4bdd748`. The layout figures below
come from run r39: the base at commit `61cc51a` (flow of `aec1b26`, base
record at `8191f79`) and the all-layer ECO at `55df8b5`. The clock tree's
inner nets now meet the SDC's 0.50 ns clock-path slew limit on the
sign-off's parasitics, which r38's base did not (0.543 ns at
`clock_band_3_0_buffer/A`), and the clock check and the leaf trim read the
same extraction as the sign-off. `make signoff` on a clean checkout of
`61cc51a` with the lock beside it gave SIGNOFF PASS for `cfeb` and
`cfeb-metal` (29 and 30 checks) and every own check passed, but
`cfeb-eco` failed electrical: a clamp input on a long branch read 0.782
ns against the 0.75 ns data slew limit. With the source buffer change of
`55df8b5`, `make eco-equiv eco-signoff` in the same checkout gave SIGNOFF
PASS for `cfeb-eco` (30 checks). `signoff run --release` in the same clone gave SIGNOFF PASS on all three
(30, 31 and 31 checks, the record compared). CI (`.ci/run`) passed on a
clean clone of `589328c` in 273 s, the mutant check passing.
Release
1.3 (commit `1026cd1`, RTL `38b5103`, runs r19 to r29), release 1.2
(commit `88b421a`) and release 1.1 (commit `7dc4d8d`) remain buildable
from their commits.

## Targets and results

Runs are described in [runs/](runs/README.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off of `cfeb` | SIGNOFF PASS | SIGNOFF PASS, 29 checks, in `make signoff` with `--record` on a clean checkout; `--release` SIGNOFF PASS, 30 checks, the record compared | r39 |
| Sign-off of `cfeb-eco` | SIGNOFF PASS | SIGNOFF PASS, 30 checks, with `--record` on the same clean checkout after the source buffer change (`55df8b5`; in `make signoff` at `61cc51a` it failed electrical, below): setup +1.125 ns, hold +0.044 ns, clock and register power 26.77 mW, 13 ECO cells, mutants of the patched RTL 28 of 30 and 16 of 20; `--release` SIGNOFF PASS, 31 checks, the record compared | r39 |
| Sign-off of `cfeb-metal` | SIGNOFF PASS | SIGNOFF PASS, 30 checks, in `make signoff` with `--record` on a clean checkout: 0 cells, 22 spares; setup +1.125 ns, hold +0.044 ns, clock and register power 26.77 mW, mutants of the patched RTL 28 of 30 and 16 of 20; `--release` SIGNOFF PASS, 31 checks, the record compared | r39 |
| All-layer ECO cells added and moved | <= 200 | 13 added (clamp, three copies of shared gates, seven source buffers), 0 moved; proved equal to the patched synthesis (18,063 points, none differing) | r39 |
| Metal-only ECO | 0 cells, metal and via masks only | 22 spares rewired (two copies composed of several spares), 0 cells added, removed, resized or moved; proved equal to the patched synthesis (18,063 points, none differing); only the window start data inputs differ from the base (34,622 points compared); supply wiring unchanged; masks changed: mcon, met1 to met4, via to via3 | r39 |
| Clock and register power at tt on the workload | <= 27 mW (ours) | base 26.71 mW: clock 13.33, registers 13.39; `cfeb-eco` 26.77 mW, `cfeb-metal` 26.77 mW (release 1.3: 37.49, 15.85 and 21.65) (*estimate*) | r39 |
| Logic power (total less macros) at tt | <= 39 mW (ours) | base 37.85 mW: clock 13.33, registers 13.39, combinational 11.14 (release 1.3: 49.39) (*estimate*) | r39 |
| Total power on the workload, tt | none | 105.3 mW, of which 67.4 mW in the macros (release 1.3: 116.8 mW) (*estimate*) | r39 |
| Gated registers, mean enable duty on the workload | reported | packer 1,008 (0.249), hit finder 1,010 (0.254), pattern finder 793 (0.254), pretrigger 507 (0.381 with the 16 flag registers that the mend removed), register file 97 (0.007), SRAM read data 256 (0.23); duties measured on the RTL before the mends | r34, r37 |
| Tied gate cells | reported | 212 (release 1.3: 329); 747 positions (580), 742 on `sdlclkp_2` and 5 port gates on `sdlclkp_1` after the trim | r39 |
| Cycle equivalence with release 1.3, apart from the two mends | every port, every cycle | release 1.3's testbench passed unchanged on the gated RTL (12 runs, four-state, gate simulation); hold and enable assertions in every run, each kind failing on an enable moved by one cycle; port proofs of the packer, hit finder, pattern finder, pretrigger, register file and both memory wrappers against their release 1.3 copies (the pretrigger's copy with the same mend), each beside a failing control; the joined packer and trigger unit unproved | r32, r37 |
| Die area | <= 2,940,000 um2 | 2029.06 x 1447.04 um, 2,936,131 um2 (release 1.3's outline) | r39 |
| Start utilization by the specification's definition | 46% (own check: within two points) | 45.9% without spares, 46.6% with them | r39 |
| Cell area | not above 477,727 um2 (ours) | 473,692 um2; 28,150 synthesized cells, 43,554 placed | r39 |
| Global route before detailed routing, edges over the adjusted capacity | at most 3, none as the aim | 0 (release 1.3: 3) | r39 |
| Setup at ss 1.60 V 100 C, 5% OCV, 0.2 ns uncertainty, 12.475 ns | slack >= 0 | base +1.125 ns func; TNS 0 | r39 |
| Hold at ff, 50 ps uncertainty | slack >= 0 | base +0.044 ns (shift), +0.079 ns (func) | r39 |
| Slack at the gates' enable pins | reported | setup +3.59 ns, hold +0.40 ns at the 535 enable pins of gates whose enable is not tied (timing session on the final DEF, OpenROAD's extraction at ss and ff) | r39 |
| `clk` latest sink (own clock check) | <= 3.5 ns at ss and ff; aim 3.3 ns at ss | 3.151 ns at ss, 1.775 ns at tt, 1.179 ns at ff | r39 |
| `clk` skew over its register clock pins (own clock check) | <= 0.30 ns at ss (ours) | 0.290 ns at ss, 0.190 ns at tt, 0.126 ns at ff | r39 |
| Port registers about the `clk` mean (own clock check) | within 0.05 ns at every corner (ours) | -0.045 to +0.034 ns at ss, -0.031 to +0.028 ns at tt, -0.027 to +0.019 ns at ff | r39 |
| Cells from the port to every `clk` register (own clock check) | all equal | 7 for all 7,595 registers and 16 SRAM pins | r39 |
| Spare flops with a clock gate in their clock path | none | 0 of 24 | r39 |
| Latest `clk` sink at ss over three placements, through the trim | within 0.10 ns, every tree pin <= 0.50 ns | base 3.151, spare grid 3.174 and density 0.60 3.178 ns, 0.027 ns apart; tree pins 0.478, 0.478 and 0.430 ns; the clock check passes on all three (skew 0.290, 0.299 and 0.275 ns at ss) | r39 |
| Clock slew at any pin of the tree (own clock check, on OpenROAD's extraction as the sign-off reads it) | <= 0.50 ns at every corner and mode (the SDC's clock-path limit) | 0.478 ns at ss, 0.318 ns at tt, 0.223 ns at ff; with the sign-off's parasitics 0.478 ns at ss (`clock_band_3_0_buffer/A`) | r39 |
| Clock slew at register clock pins (own clock check, sign-off) | <= 0.150 ns at tt | 0.142 ns; sign-off 142.4 ps | r39 |
| Trigger latency, capture, readout | <= 14, <= 64, <= 128 cycles | 10, 55 and 100 cycles | r39 (bench) |
| Static IR drop per rail, 5 mW per SRAM | <= 3% | 0.27% (*estimate*) | r39 |
| DRC and LVS | clean | 0 DRC markers, 211 of 211 LVS items on the base | r39 |
| Line and branch coverage | >= 90% | 100% and 99.3% | r39 |
| Hand-off views read back (`make handoff-check handoff-check-eco handoff-check-metal`) | pass | pass on all three revisions, largest difference 11.4 ps (tolerance 5 ps plus 0.5%) | r39 |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30 (86.7%) and 16 of 20 (80%) in `make signoff` on a clean checkout, with `charge_history.sv:31` a survivor; 7 of the 8 survivors proved equal at their ports, and `queue_manager.sv:324` argued unable to differ at the ports, without proof | r39 |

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
- Both power goals are met on all three revisions. Every clock position
  is an `sdlclkp_2`, which at its one leaf input is no slower than the
  `sdlclkp_4` and took 0.50 mW off the tree (r38), so clock and registers
  read 26.71 mW on the base, 26.77 mW on `cfeb-eco` and 26.77 mW on
  `cfeb-metal`, against our goal of 27 mW (r39).
- The all-layer ECO is reapplied with the same patch and signs off. On the
  gated base synthesis shares window start logic with other loads, and
  the clamp copies shared gates up to the start register's data pins
  (doc/eco.rst, r34, r38). A clamp input more than 100 um from the nearest
  other pin of its net takes a source buffer whatever the placement
  estimate reads, since on r39's base one such input read 0.481 ns there
  and 0.782 ns on the sign-off's parasitics (r39).
- The `clk` tree meets the SDC's 0.50 ns clock-path slew limit on the
  sign-off's parasitics at every pin, in both modes and at every corner:
  0.478 ns at ss at worst (`clock_band_3_0_buffer/A`), where r38's base
  read 0.543 ns there and ten more pins over the limit. A band feed with
  more than four sections gives its farthest sections a second feed, the
  feeds carry three times the default spacing, and the spine is cut at
  the crest into two drivers on the spine lead (r39).
- The clock check and the leaf trim extract the layout with OpenROAD, as
  the sign-off does. The router's own extraction finds 15 to 18% less
  capacitance on the band feeds, and the clock check, which read it,
  had put r38's slowest tree pin at 0.467 ns (r39).
- The tree keeps seven cells from the port to every register, and the
  gated groups take over positions that had a tied-on gate (212 tied
  cells left). The leaf grouping cuts a group at its widest gap, port
  registers take leaves of their own, a long band feed gives its far
  third a second feed, and the input paths are repaired with 0.15 ns of
  hold to spare (r31).
- Our clock check passes on the base (r39). The leaf trim cuts heavy
  early leaves into parts of at most five under the same gate, each aimed
  at the register mean, a port leaf whose registers all lie outside on
  one side hands its smaller half to a new leaf, a port leaf alone under
  its tied gate may resize that gate where no leaf cell comes within the
  bound, and two rounds at the end only choose cells (skew 0.290 ns, port
  window -0.045 to +0.034 ns at ss, r39).
- The three placements of the frozen RTL ran through routing and the
  trim, and our clock check passes on all three: latest sinks at ss 0.027
  ns apart, every tree pin under 0.50 ns, skews of 0.290, 0.299 and 0.275
  ns at ss (r39). The density 0.60 placement first stopped at the spare flops'
  scan links, because placement had buffered a scan output; the link
  search now finds the chain's output gate behind repeaters (`978d949`).
- The metal-only revision is built on this base and signs off: copies of
  gate functions that the spare table lacks are composed of several
  spares (on this base `o22ai` and `xnor2`; `o21ai`, `o221ai` and `or3`
  on the base of `a616789`, r36), and its strip inputs are buffered by
  the clamp (r39, doc/eco.rst).
- The outline, macros, pins and spare table of release 1.3 stay; start
  utilization is 46.6% with spares.

Open, and known weaknesses:

- Of the eight survivors of the base's mutant draw, seven are proved equal
  at their units' ports by `make mutant-equiv`. `queue_manager.sv:324`
  (the readout queue push taken without its match condition) writes slot
  0 into the free queue entry in cycles without a match, and by reasoning
  that entry is live only in a full queue whose head is slot 0, so the
  mutant cannot differ at the ports. A bench run outside the tree that
  held the queue full for 35 cycles read the same events with and without
  it. No
  proof covers it: the proof needs the crossing counter, the slot table
  and the formatter together, and earlier attempts gave no answer in 600
  s (r29, r38).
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
- The margins left by the slew fix are small: the slowest tree pin reads
  0.478 ns at ss against 0.50 ns (the band 3 far feed, which runs the
  band's 1,380 um alone), the spare grid placement's skew 0.299 ns against
  our 0.30 ns, and the register clock pins 142.4 ps against the sign-off's
  150 ps at tt. Hold at ff is +0.044 ns in the shift mode, down from
  +0.082 ns in r38 (r39).
- Only the sign-off, the clock check and the trim read OpenROAD's
  extraction. The other layout stages, the flow's final SPEF and the
  hand-off views still rest on the router's own extraction, which finds
  15 to 18% less capacitance on the band feeds; the sign-off's timing is
  what is signed off.
- `make gating-proofs` failed once in the clean run of r38, because
  `pattern_finder_control` gave no answer within its 600 s; run again
  alone in the same clone it passed, with that control found different in
  210 s, and it passed in the clean run of r39. Why the search time
  varies was not found, so the target can fail on time alone.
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
