#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

CASES = Path("tests/cases/gating").resolve()


# CLOCK GATES AS ENABLES
# A register on a gated clock is clocked by clk and loads only when its gate's
# enable is high, which is what the latch gate does with the scan enable low.
def enabled_gates(text):
    # A gated clock name can repeat in several generate blocks, so each gate
    # takes the first register block after it that its clock drives.
    pattern = r"\.enable\s*\(([^;]*?)\),\s*\.scan_en\s*\(\w+\),\s*\.gclk\s*\((\w+)\)"
    position = 0
    while match := re.compile(pattern).search(text, position):
        enable, gated_clock = match.groups()
        block = re.compile(rf"always_ff @\(posedge {gated_clock}( or negedge rst_n)?\) begin(\s*)(if \(!rst_n\) begin(.*?)end else )?",
                           re.S).search(text, match.end())
        position = match.end()
        if not block:
            continue
        if block.group(1):
            replaced = (f"always_ff @(posedge clk or negedge rst_n) begin{block.group(2)}if (!rst_n) begin"
                        f"{block.group(4)}end else if (!({enable})) begin{block.group(2)}end else ")
        else:
            replaced = f"always_ff @(posedge clk) if ({enable}) begin{block.group(2)}"
        text = text[:block.start()] + replaced + text[block.end():]
    # A vector of gates in a generate loop, enable and clock indexed alike.
    pattern = r"\.enable\s*\((\w+)\[(\w+)\]\),\s*\.scan_en\s*\(\w+\),\s*\.gclk\s*\((\w+)\[\2\]\)"
    for enable, _, gated_clock in re.findall(pattern, text):
        text = re.sub(rf"always_ff @\(posedge {gated_clock}\[([^\]]+)\]\) begin",
                      rf"always_ff @(posedge clk) if ({enable}[\1]) begin", text)
    return text


# A control is judged on the ports alone, so the gated unit's own checks are
# taken out of its copy.
def without_checks(text):
    return re.sub(r"\w+_check:\s*assert\s*\(.*?\)\s*else\s*\$error\(.*?\);", ";", text, flags=re.S)


# The checks of the gated units are sampled at clk, which in the proof would lag
# the state by a cycle. As claims of the induction they hold on the present state.
def present_checks(text):
    return re.sub(r"always_ff @\(posedge clk\) begin(\s*)if \(rst_n\) begin(\s*)(\w+_check:)",
                  r"always_comb begin\1if (rst_n) begin\2\3", text)


def ports(text, module):
    header = re.search(rf"module\s+{module}\s*(#\s*\(.*?\))?\s*\((.*?)\);", text, re.S).group(2)
    found = []
    for line in header.splitlines():
        line = re.sub(r"//.*", "", line).strip().rstrip(",")
        match = re.match(r"(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)$", line)
        if match:
            found.append((match.group(1), match.group(2) or "", match.group(3)))
    return found


# PROOFS
# Each gated unit against its release 1.3 version at the ports of the latter,
# from a reset, with later resets free. A control moves one enable of the gated
# unit by a cycle and passes only when a port is found different.
PACKER = dict(golden="input_packer_r13", candidate="input_packer_ports", candidate_wrapper="input_packer_ports.sv",
              coupled="input_packer.coupled")
TRIGGER = dict(golden="trigger_side_r13", candidate="trigger_side", golden_wrapper="trigger_side_r13.sv",
               candidate_wrapper="trigger_side.sv", coupled="trigger_side.coupled")
PROOFS = {
    "input_packer": dict(PACKER, helpers="input_packer.helpers.sv", depth=2),
    "input_packer_control": dict(PACKER, patch="sample_phase_early.patch", control=True, depth=24),
    "trigger_side": dict(TRIGGER, helpers="trigger_side.helpers.sv", present_checks=True, depth=1),
    "trigger_side_control": dict(TRIGGER, patch="charge_late.patch", control=True, depth=30, engine="abc bmc3"),
}

# The trigger unit split at its stage registers. Each unit sees the stage
# enables of the trigger unit and free data inputs that hold their value unless
# their strobe was given at the last edge. Each such assumption is proved as a
# claim on the unit that drives the input.
HITS = dict(golden="hit_finder_side_r13", candidate="hit_finder_side", golden_wrapper="hit_finder_side_r13.sv",
            candidate_wrapper="hit_finder_side.sv", modules=["stage_enables.sv"],
            assumptions="hit_finder.assumptions.sv")
PATTERNS = dict(golden="pattern_finder_side_r13", candidate="pattern_finder_side",
                golden_wrapper="pattern_finder_side_r13.sv", candidate_wrapper="pattern_finder_side.sv",
                modules=["stage_enables.sv"], assumptions="pattern_finder.assumptions.sv")
PEAKS = dict(golden="pretrigger_side_r13", candidate="pretrigger_side", golden_wrapper="pretrigger_side_r13.sv",
             candidate_wrapper="pretrigger_side.sv", modules=["stage_enables.sv"], coupled="pretrigger.coupled",
             assumptions="pretrigger.assumptions.sv")
STAGE_OUTPUTS = dict(claim="stage_output_hold.sv", modules=["stage_enables.sv", "hit_finder_side.sv"])
KEY_QUALITIES = dict(claim="key_quality_hold.sv", modules=["stage_enables.sv", "pattern_finder_side.sv"])
PROOFS.update({
    "hit_finder": dict(HITS, helpers="hit_finder.helpers.sv", present_checks=True, depth=1),
    "hit_finder_control": dict(HITS, patch="hit_finder_charge_late.patch", control=True, depth=20, engine="abc pdr"),
    "pattern_finder": dict(PATTERNS, helpers="pattern_finder.helpers.sv", present_checks=True, depth=1),
    "pattern_finder_control": dict(PATTERNS, patch="shape_late.patch", control=True, depth=30, engine="abc pdr"),
    "pretrigger": dict(PEAKS, helpers="pretrigger.helpers.sv", present_checks=True, depth=1),
    "pretrigger_control": dict(PEAKS, patch="entry_late.patch", control=True, depth=30, engine="abc bmc3"),
    "sample_hold": dict(claim="sample_hold.sv"),
    "sample_hold_control": dict(claim="sample_hold.sv", patch="sample_phase_early.patch", control=True, depth=20),
    "stage_output_hold": dict(STAGE_OUTPUTS),
    "stage_output_hold_sum_control": dict(STAGE_OUTPUTS, patch="sum_early.patch", control=True, depth=8),
    "stage_output_hold_strip_control": dict(STAGE_OUTPUTS, patch="strip_charge_early.patch", control=True, depth=8),
    "key_quality_hold": dict(KEY_QUALITIES),
    "key_quality_hold_control": dict(KEY_QUALITIES, patch="shape_late.patch", control=True, depth=10),
    "bank_hold": dict(claim="bank_hold.sv"),
    "bank_hold_control": dict(claim="bank_hold.sv", patch="pedestal_address_low.patch", control=True, depth=4),
})

# The memories have no reset, so their registers start equal. Both macros see
# the same ports in every cycle, so a read of the same address returns the same
# free word in both.
for words in (256, 512):
    MEMORY = dict(golden=f"sram_{words}x32_r13", candidate=f"sram_{words}x32_ports",
                  candidate_wrapper=f"sram_{words}x32_ports.sv", coupled=f"sram_{words}x32.coupled",
                  macros="macro_read_ports.sv", assumptions="sram.assumptions.sv")
    PROOFS[f"sram_{words}x32"] = dict(MEMORY, helpers="sram.helpers.sv", depth=2)
    PROOFS[f"sram_{words}x32_control"] = dict(MEMORY, patch=f"read_early_{words}.patch", control=True, depth=8,
                                              engine="abc bmc3")


def prove(work, name, wall):
    entry = dict(golden_wrapper=None, candidate_wrapper=None, patch=None, coupled=None, helpers=None, depth=0,
                 control=False, present_checks=False, macros=None, assumptions=None, engine="smtbmc yices",
                 modules=[], claim=None)
    entry.update(PROOFS[name])
    for key in ("golden_wrapper", "candidate_wrapper", "patch", "coupled", "helpers", "macros", "assumptions", "claim"):
        entry[key] = CASES / entry[key] if entry[key] else None
    entry["modules"] = [CASES / path for path in entry["modules"]]
    options = argparse.Namespace(folder=work / name, wall=wall, **entry)
    folder = options.folder.resolve()
    shutil.rmtree(folder, ignore_errors=True)
    (folder / "rtl").mkdir(parents=True)
    rtl_files = json.loads(Path("design.json").read_text())["files"]
    for path in rtl_files:
        shutil.copy(path, folder / "rtl")
    if options.patch and subprocess.run(["patch", "-d", str(folder), "-p1", "-i", str(options.patch.resolve())],
                                        capture_output=True).returncode != 0:
        print(f"{folder.name}: the patch does not apply")
        return False

    # SOURCES
    sources = [folder / path for path in rtl_files] + sorted((CASES / "release_1_3").glob("*.sv"))
    sources += [path.resolve() for path in (options.golden_wrapper, options.candidate_wrapper) if path]
    sources += [path.resolve() for path in options.modules]
    (folder / "read").mkdir()
    read = []
    for path in sources:
        copy = folder / "read" / path.name
        text = enabled_gates(path.read_text())
        if options.present_checks:
            text = present_checks(text)
        # A claim is judged on its own assertions alone, since the gate checks of
        # a unit hold only with its inputs stable.
        copy.write_text(without_checks(text) if options.control or options.claim else text)
        read.append(copy)

    # A claim on one unit is its own top, with its checks written as assertions.
    if options.claim:
        (folder / "proof_top.sv").write_text(options.claim.read_text())
    else:
        write_miter(folder, options, read)
    return run_proof(folder, options, read)


def write_miter(folder, options, read):
    golden_text = next(path.read_text() for path in read if re.search(rf"module\s+{options.golden}\b", path.read_text()))
    golden_ports = ports(golden_text, options.golden)

    # MITER
    # Both units share every input. The reset is held for the first twelve clk
    # cycles and, once asserted again, for at least twelve. It reaches the units
    # from a flop on clk, so that it is asserted and released at clock edges.
    # A unit without a reset is checked from the first cycle.
    inputs = [port for port in golden_ports if port[0] == "input"]
    outputs = [port for port in golden_ports if port[0] == "output"]
    reset = any(name == "rst_n" for _, _, name in inputs)
    lines = ["module proof_top ("]
    lines.append(",\n".join(f"  input logic {width} {name}" for _, width, name in inputs))
    lines.append(");\n\n  logic unit_rst_n = 1'b0;\n  logic checking = 1'b0;\n" if reset else
                 ");\n\n  logic checking = 1'b1;\n")
    for _, width, name in outputs:
        lines.append(f"  logic {width} golden_{name};\n  logic {width} gated_{name};")
    for instance, module in (("golden", options.golden), ("gated", options.candidate)):
        connections = [f"    .{name} ({'unit_rst_n' if name == 'rst_n' else name})" for _, _, name in inputs]
        connections += [f"    .{name} ({instance}_{name})" for _, _, name in outputs]
        lines.append(f"\n  {module} {instance} (\n" + ",\n".join(connections) + "\n  );")
    if not reset:
        lines.append("""
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin""")
    else:
        lines.append("""
  logic [3:0] low_cycles = 4'd0;
  logic       started = 1'b0;

  always_ff @(posedge clk) begin
    started    <= 1'b1;
    unit_rst_n <= rst_n;
    checking   <= checking || (started && rst_n);
    low_cycles <= rst_n ? 4'd0 : ((low_cycles == 4'd15) ? 4'd15 : low_cycles + 4'd1);
  end

  always_comb begin
    if (!started) assume (!rst_n);
    if (low_cycles != 4'd0 && low_cycles < 4'd12) assume (!rst_n);""")
    if options.assumptions:
        lines += [f"    {line}" for line in options.assumptions.read_text().splitlines() if line.strip()]
    # Registers that no reset sets power up with equal values in both units.
    if options.coupled:
        for line in options.coupled.read_text().splitlines():
            if line.strip():
                golden_name, gated_name = line.split()
                lines.append(f"    if (!started) assume (golden.{golden_name} == gated.{gated_name});")
    if options.helpers and not options.control:
        lines += [f"    {line}" for line in options.helpers.read_text().splitlines() if line.strip()]
    for _, _, name in outputs:
        lines.append(f"    if (checking) assert (golden_{name} == gated_{name});")
    lines.append("  end\n\nendmodule")
    (folder / "proof_top.sv").write_text("\n".join(lines) + "\n")


def run_proof(folder, options, read):
    # PROOF
    models = sorted(str(path.resolve()) for path in Path("tb/models").glob("*.v")
                    if not (options.macros and path.name.startswith("sky130_sram")))
    if options.macros:
        models.append(str(options.macros.resolve()))
    searched = options.helpers or options.control
    engine = f"depth {options.depth}\n\n[engines]\n{options.engine}\n" if searched else "\n[engines]\nabc pdr\n"
    (folder / "proof.sby").write_text(
        f"[options]\nmode {'bmc' if options.engine.startswith('abc bmc') else 'prove'}\n{engine}\n[script]\n"
        f"read_slang {' '.join(str(path) for path in read)} {' '.join(models)} proof_top.sv --top proof_top\n"
        f"prep -top proof_top\n{'setundef -undriven -anyseq' if options.macros else ''}\n\n[files]\n{folder / 'proof_top.sv'}\n")
    start = time.time()
    subprocess.run(f"cd {folder} && timeout {options.wall} sby -f proof.sby > proof.log 2>&1", shell=True)
    seconds = time.time() - start
    status_file = folder / "proof" / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "no answer"
    subject = options.claim.stem if options.claim else f"{options.candidate} against {options.golden}"
    print(f"{folder.name}: {subject}, {status.lower()}, {seconds:.0f} s")
    log = (folder / "proof.log").read_text(errors="replace")
    for line in log.splitlines():
        if "summary: engine" in line or "summary: successful" in line or "Property proved" in line:
            print(f"  {line.split('summary:', 1)[-1].strip()}")

    # A control counts only when a port differs, not when an assumption or helper fails.
    if options.control:
        top = (folder / "proof_top.sv").read_text().splitlines()
        lines = re.findall(r"failed assertion \S+ at proof_top\.sv:(\d+)", log)
        # The trace writer can fail on a large design after a search engine has
        # found the failing frame. The failing output is then named through the
        # engine's map of outputs to checks.
        outputs = re.findall(r"Output (\d+) of miter \S+ was asserted in frame (\d+)", log)
        if not lines and outputs and "returned FAIL" in log:
            checks = json.loads((folder / "proof/model/design_aiger.ywa").read_text())["asserts"]
            design = (folder / "proof/model/design.il").read_text()
            for output, frame in outputs:
                name = re.escape(checks[int(output)][-1].lstrip("\\"))
                source = re.search(rf'attribute \\src "proof_top\.sv:(\d+)[^"]*"\n(\s*attribute.*\n)*\s*cell \S+ \\_witness_\.{name}\n', design)
                if not source:
                    print(f"  output {output} of frame {frame} is not found among the checks")
                    return False
                print(f"  frame {frame}, no trace written")
                lines.append(source.group(1))
            status = "FAIL"
        failed = [top[int(number) - 1].strip() for number in lines]
        for line in dict.fromkeys(failed):
            print(f"  differs: {line}")
        if options.claim:
            return status == "FAIL" and bool(failed)
        return status == "FAIL" and bool(failed) and all("golden_" in line for line in failed)
    return status == "PASS"


# COPIES OF THE TRIGGER UNIT
# The split proofs drive each unit as the trigger unit does, so every line of
# the copied enable chain and of each unit's connections must be a line of the
# trigger unit. Only the scan enable, held low, and the pattern finder's
# result_valid, left free, are connected otherwise.
def copy_differences(cases=CASES):
    original = {line.strip() for line in Path("rtl/trigger_unit.sv").read_text().splitlines()}
    body = (cases / "stage_enables.sv").read_text().split(");", 1)[1].rsplit("endmodule", 1)[0]
    lines = [("stage_enables.sv", line) for line in body.splitlines()]
    for unit in ("hit_finder", "pattern_finder", "pretrigger"):
        block = re.search(rf"^  {unit} .*?^  \);", (cases / f"{unit}_side.sv").read_text(), re.S | re.M)
        lines += [(f"{unit}_side.sv", line) for line in (block.group(0) if block else "(no instance)").splitlines()]
    return [f"{name}: {line.strip()}" for name, line in lines
            if line.strip() and not line.strip().startswith("//")
            and not re.match(r"\.(scan_en|result_valid)\b", line.strip()) and line.strip() not in original]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("work", type=Path)
    parser.add_argument("names", nargs="+")
    parser.add_argument("--wall", type=int, default=600)
    options = parser.parse_args()

    failed = False
    if any("stage_enables.sv" in PROOFS.get(name, {}).get("modules", []) for name in options.names):
        for line in copy_differences():
            print(f"not in the trigger unit: {line}")
            failed = True
    for name in options.names:
        if name not in PROOFS:
            print(f"{name}: no such proof")
            failed = True
            continue
        failed |= not prove(options.work.resolve(), name, options.wall)
    print(f"gating induction proofs: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
