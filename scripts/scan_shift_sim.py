import argparse
import glob
import os
import re
import subprocess
import sys

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
CHAINS = 8


def netlist_from_def(def_file, work, build):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd", "lef")
    lefs = [os.path.join(platform, "sky130_fd_sc_hd.tlef"), os.path.join(platform, "sky130_fd_sc_hd_merged.lef")]
    lefs += sorted(glob.glob(os.path.join(build, "views", "*.lef")))
    netlist = os.path.join(work, "netlist.v")
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as tcl:
        for lef in lefs:
            tcl.write(f"read_lef {os.path.abspath(lef)}\n")
        tcl.write(f"read_def {os.path.abspath(def_file)}\n")
        tcl.write(f"write_verilog {os.path.abspath(netlist)}\n")
    subprocess.run(["openroad", "-exit", os.path.abspath(script)], check=True, stdout=subprocess.DEVNULL)
    return netlist


def sram_stubs(netlist, work):
    # The chains never pass through an SRAM, so each one is an empty shell
    # with the kit model's ports and its outputs held low.
    used = set(re.findall(r"^\s*(sky130_sram_\w+)\s", open(netlist).read(), re.M))
    models = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_sram_macros", "verilog")
    stubs = os.path.join(work, "sram_stubs.v")
    with open(stubs, "w") as out:
        for name in sorted(used):
            text = open(os.path.join(models, name + ".v")).read()
            parameters = dict(re.findall(r"parameter\s+(\w+)\s*=\s*(\d+)", text))
            header = re.search(r"module\s+" + name + r"\s*\((.*?)\);", text, re.S).group(1)
            ports = [word for word in re.findall(r"\b(\w+)\b", re.sub(r"(`\w+|//).*", "", header)) if word != "vccd1" and word != "vssd1"]
            out.write(f"module {name} ({', '.join(ports)});\n")
            for direction, width, port in re.findall(r"^\s*(input|output)\s*(\[[^\]]*\])?\s*(\w+)\s*;", text, re.M):
                if port not in ports:
                    continue
                for key, value in parameters.items():
                    width = width.replace(key, value)
                out.write(f"  {direction} {width} {port};\n")
                if direction == "output":
                    out.write(f"  assign {port} = '0;\n")
            out.write("endmodule\n\n")
    return stubs


def trace_chains(netlist):
    # Follow each chain from its scan_in port through scan flops and the
    # buffers and inverters between them. A fork or a dead end leaves the chain
    # untraced. Each chain's count of inversions is kept, so that the shift can
    # be compared with the right polarity.
    cells = {}
    loads = {}
    for cell, name, body in re.findall(r"^\s*(sky130_\w+)\s+(\S+)\s*\((.*?)\);", open(netlist).read(), re.M | re.S):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in ("A", "SCD"):
                loads.setdefault(net, []).append((name, pin))
    lengths = {}
    inverted = {}
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        length = 0
        parity = 0
        while True:
            reached = []
            pending = [(net, 0)]
            while pending:
                current, flips = pending.pop()
                for name, pin in loads.get(current, []):
                    cell, pins = cells[name]
                    if pin == "SCD":
                        reached.append((name, flips))
                    elif repeater(cell, pins):
                        pending.append((pins.get("X", pins.get("Y", "")), flips ^ ("inv" in cell)))
            if len(reached) != 1:
                break
            length += 1
            parity ^= reached[0][1]
            net = cells[reached[0][0]][1].get("Q", "")
        tail = tail_parity(net, loads, cells)
        lengths[chain] = length if not reached and tail is not None else -1
        inverted[chain] = parity ^ (tail or 0)
    return lengths, inverted


def repeater(cell, pins):
    # A cell with the single input A is a buffer or, by its name, an inverter.
    return set(pins) - {"VPWR", "VGND", "VPB", "VNB"} in ({"A", "X"}, {"A", "Y"})


def tail_parity(net, loads, cells):
    # Inversions between the last flop and the scan_out gate, or None where
    # the gate is not reached.
    pending = [(net, 0)]
    while pending:
        current, flips = pending.pop()
        for name, pin in loads.get(current, []):
            cell, pins = cells[name]
            if "__and2_" in cell and pin == "A":
                return flips
            if repeater(cell, pins):
                pending.append((pins.get("X", pins.get("Y", "")), flips ^ ("inv" in cell)))
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="Verilog netlist, or a DEF that is turned into one")
    parser.add_argument("--work", default=None)
    arguments = parser.parse_args()

    build = os.environ.get("BUILD_DIR", "build/cfeb")
    name = os.path.splitext(os.path.basename(arguments.netlist))[0]
    work = arguments.work or os.path.join(build, "scan_sim", name)
    os.makedirs(work, exist_ok=True)

    netlist = arguments.netlist
    if netlist.endswith(".def"):
        netlist = netlist_from_def(netlist, work, build)

    # SCAN FLOPS
    text = open(netlist).read()
    scan_flops = len(re.findall(r"^\s*sky130_fd_sc_hd__sdf\w+\s", text, re.M))
    if scan_flops == 0:
        sys.exit(f"{netlist} has no scan flops")

    traced, inverted = trace_chains(netlist)
    mask = sum(1 << chain for chain in range(CHAINS) if inverted[chain])
    longest = max(traced.values())
    if longest <= 0:
        sys.exit(f"no chain could be traced in {netlist}")

    # SIMULATION
    # Cells run in zero delay and flops switch one unit after the clock, so
    # that the clock tree and the hold buffers cannot race the shift.
    cells = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_fd_sc_hd", "verilog")
    binary = os.path.join(work, "scan_shift_sim.vvp")
    subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "scan_shift_sim", "-o", binary,
                    os.path.join(cells, "primitives.v"), os.path.join(cells, "sky130_fd_sc_hd.v"),
                    sram_stubs(netlist, work), netlist, os.path.join(SCRIPTS, "scan_shift_sim.sv")], check=True)
    run = subprocess.run(["vvp", "-n", binary, f"+limit={longest + 2}", f"+inverted={mask}"], capture_output=True, text=True)
    log = os.path.join(work, "scan_shift_sim.log")
    with open(log, "w") as out:
        out.write(run.stdout + run.stderr)

    lengths = {int(chain): int(length) for chain, length in re.findall(r"^LENGTH (\d+) (-?\d+)", run.stdout, re.M)}
    for line in run.stdout.splitlines():
        if line.startswith("chain "):
            print(line)
    print(f"{netlist}: {scan_flops} scan flops")
    print("chain  traced  shifted")
    for chain in range(CHAINS):
        print(f"{chain:5d}  {traced[chain]:6d}  {lengths.get(chain, 'none'):>7}")

    failed = run.returncode != 0 or "SCAN SHIFT PASS" not in run.stdout
    if any(traced[chain] != lengths.get(chain) for chain in range(CHAINS)):
        print("the shifted lengths differ from the traced chains")
        failed = True
    if len(lengths) != CHAINS or sum(lengths.values()) != scan_flops:
        print(f"the chains hold {sum(lengths.values())} of the {scan_flops} scan flops")
        failed = True
    print(f"scan shift: {'FAIL' if failed else 'pass'} (log in {log})")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
