#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
PROBE_CHAINS = 4
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM/asap7sc7p5t_*_*_SS_nldm_*.lib*")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")
BUS = re.compile(r"\.(\w+)\(\s*\{(.*?)\}\s*\)", re.S)
PORT = re.compile(r"^\s*(input|output)\s*(?:\[(\d+):0\])?\s*(\w+)\s*;", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*;", re.M)


def fail(text):
    sys.exit(f"scan_shift: FAIL, {text}")


def run(command, log, tool):
    with open(log, "w") as stream:
        if subprocess.call(command, stdout=stream, stderr=subprocess.STDOUT) != 0:
            with open(log) as output:
                sys.stderr.write("".join(output.readlines()[-20:]))
            fail(f"{tool} stopped, see {log}")


# CHAIN TRACE
# Walks back from each scan_out through flops (SI), buffers and inverters to scan_in. At the top, a chain
# passes through one chain of one probe instance, whose flops and inversions come from the probe's trace.
def trace(text, count, probe_chains=None):
    drivers = {}
    flops = []
    probes = []
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        pins = dict(PIN.findall(body))
        if master.startswith("SDFH"):
            drivers[pins.get("QN")] = ("flop", name, pins.get("SI"))
            flops.append(name)
        elif master.startswith("INV"):
            drivers[pins.get("Y")] = ("inverter", name, pins.get("A"))
        elif master.startswith(("BUF", "HB")):
            drivers[pins.get("Y")] = ("buffer", name, pins.get("A"))
        elif master == "ntm_probe":
            if probe_chains is None:
                fail(f"an ntm_probe instance {name} in a netlist without the probe's own")
            buses = {pin: [net.strip() for net in nets.split(",")][::-1] for pin, nets in BUS.findall(body)}
            for pin in ("scan_in", "scan_out"):
                if len(buses.get(pin, [])) != PROBE_CHAINS:
                    fail(f"{name} has no {PROBE_CHAINS}-bit {pin} in the netlist")
            for chain in range(PROBE_CHAINS):
                drivers[buses["scan_out"][chain]] = ("probe", (name, chain), buses["scan_in"][chain])
            probes.append(name)
    for target, source in ASSIGN.findall(text):
        drivers[target] = ("assign", target, source)
    if not flops:
        fail("the netlist has no SDFH scan flop")

    chains = []
    crossed = []
    for chain in range(count):
        net = f"scan_out[{chain}]"
        members = []
        inversions = 0
        seen = set()
        while net != f"scan_in[{chain}]":
            if net not in drivers or net in seen:
                fail(f"chain {chain} stops at net {net}, which no flop, buffer, inverter or probe of the chain drives")
            seen.add(net)
            kind, name, net = drivers[net]
            if kind == "flop":
                members.append(name)
            if kind in ("flop", "inverter"):
                inversions += 1
            if kind == "probe":
                inner, invert = probe_chains[name[1]]
                members += [f"{name[0]}/{flop}" for flop in reversed(inner)]
                inversions += invert
                crossed.append(name)
        if not members:
            fail(f"chain {chain} holds no flop")
        chains.append((list(reversed(members)), inversions % 2))
    own = set(flops)
    stitched = sum(1 for members, _ in chains for flop in members if flop in own)
    if stitched != len(flops):
        fail(f"{len(flops) - stitched} of {len(flops)} scan flops are on no chain")
    if sorted(crossed) != sorted((name, chain) for name in probes for chain in range(PROBE_CHAINS)):
        fail(f"the chains pass {len(crossed)} probe chains, not each of the {len(probes) * PROBE_CHAINS} once")
    return chains, own


# NETLIST
# A database is written out as Verilog first. Taps, fill and decap have no signal pins and no Liberty
# function, so they are left out.
def read_netlist(path, work, stem, module):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    netlist = os.path.join(work, f"{stem}.v")
    if path.endswith(".odb"):
        script = os.path.join(work, f"write_{stem}.tcl")
        with open(script, "w") as stream:
            stream.write(f"read_db {{{os.path.abspath(path)}}}\nwrite_verilog {{{netlist}}}\n")
        run(["openroad", "-exit", "-no_splash", "-no_init", "-threads", "4", script],
            os.path.join(work, f"write_{stem}.log"), "openroad")
        path = netlist
    with open(path) as stream:
        text = stream.read()
    if not re.search(rf"^\s*module\s+{module}\b", text, re.M):
        fail(f"{path} has no module {module}")
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
        fail(f"{path} is not a flat netlist")
    return re.sub(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\);\n", "", text, flags=re.M)


# DESIGN UNDER TEST
# Both clocks take the bench's clock, scan enable and test mode are high, the resets inactive, and every other
# input is 0.
def wrapper(text, module, count):
    connections = []
    for direction, msb, name in PORT.findall(text):
        if name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "output":
            connections.append(f".{name}()")
        elif name in ("noc_clk", "fabric_clk"):
            connections.append(f".{name}(clk)")
        elif name in ("scan_en", "test_mode") or name.endswith("rst_n"):
            connections.append(f".{name}(1'b1)")
        else:
            connections.append(f".{name}('0)")
    return (f"// Written by scripts/scan_shift/scan_shift.py for the netlist under test\n"
            f"module scan_shift_dut (input logic clk, input logic [{count - 1}:0] scan_in,"
            f" output logic [{count - 1}:0] scan_out);\n"
            f"  {module} under_test (\n    " + ",\n    ".join(connections) + ");\nendmodule\n")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of an ntm_probe or "
                                     "ntm_top netlist")
    parser.add_argument("netlist", help="scan-stitched netlist (.v) or database (.odb) of ntm_probe or ntm_top")
    parser.add_argument("--probe", help="the probe's netlist or database, for an ntm_top netlist")
    parser.add_argument("--work", default=os.path.join(ROOT, os.environ.get("CHECKS_WORK", "build/checks"), "scan_shift"))
    parser.add_argument("--break-scan-enable", action="store_true",
                        help="tie SE of one flop of the netlist's own low in the copy, to see the check fail")
    args = parser.parse_args()

    if not os.path.isfile(args.netlist):
        fail(f"no file {args.netlist}")
    os.makedirs(args.work, exist_ok=True)
    module = "ntm_top" if args.probe else "ntm_probe"
    text = read_netlist(args.netlist, args.work, module, module)
    widths = {name: int(msb) + 1 for direction, msb, name in PORT.findall(text) if msb}
    count = widths.get("scan_in", 0)
    if count < 1 or widths.get("scan_out") != count:
        fail(f"{module} has no scan_in and scan_out of one width")
    sources = []
    if args.probe:
        probe_text = read_netlist(args.probe, args.work, "ntm_probe", "ntm_probe")
        probe_chains, _ = trace(probe_text, PROBE_CHAINS)
        for chain, (members, invert) in enumerate(probe_chains):
            print(f"probe chain {chain}: {len(members)} flops, {'inverting' if invert else 'not inverting'}")
        sources.append(os.path.join(args.work, "ntm_probe.v"))
        with open(sources[-1], "w") as stream:
            stream.write(probe_text)
        chains, own = trace(text, count, probe_chains)
    else:
        chains, own = trace(text, count)
    for chain, (members, invert) in enumerate(chains):
        print(f"chain {chain}: {len(members)} flops, {'inverting' if invert else 'not inverting'}")

    # The victim is the middle flop of the netlist's own in the first chain that has any
    if args.break_scan_enable:
        mine = next(flops for flops in ([flop for flop in members if flop in own] for members, _ in chains) if flops)
        victim = re.escape(mine[len(mine) // 2])
        text, replaced = re.subn(r"(\s" + victim + r"\s*\(.*?\.SE\()(\\\S+ |[^()\s]+)(\))", r"\g<1>1'b0\g<3>", text,
                                 count=1, flags=re.S)
        if replaced != 1:
            fail("could not tie SE low in the copy")
        print(f"SE of {mine[len(mine) // 2]} tied low in the copy")
    netlist = os.path.join(args.work, f"{module}.v")
    with open(netlist, "w") as stream:
        stream.write(text)
    dut = os.path.join(args.work, "scan_shift_dut.v")
    with open(dut, "w") as stream:
        stream.write(wrapper(text, module, count))

    # CELL MODELS
    # Standard cells come from the kit's Liberty functions through Yosys. The clock gate has only
    # a statetable there, so its model is our own.
    libraries = sorted(path for path in glob.glob(LIBERTY) if "FAKE" not in path)
    if not libraries:
        fail(f"no Liberty files match {LIBERTY}")
    cells = os.path.join(args.work, "cells.v")
    reads = "; ".join(f"read_liberty -ignore_miss_func {path}" for path in libraries)
    run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {cells}"], os.path.join(args.work, "cells.log"), "yosys")

    # SIMULATION
    simulation = os.path.join(args.work, "scan_shift.vvp")
    sources += [os.path.join(ROOT, "scripts/scan_shift/scan_shift_tb.sv"), dut, cells,
                os.path.join(ROOT, "tests/models/ICGx1_ASAP7_75t_R.v"), netlist]
    sources += sorted(glob.glob(os.path.join(ROOT, "rtl/macros/*.sv")))
    run(["iverilog", "-g2012", "-s", "scan_shift_tb", f"-Pscan_shift_tb.CHAINS={count}", "-o", simulation] + sources,
        os.path.join(args.work, "compile.log"), "iverilog")
    plusargs = []
    for chain, (members, invert) in enumerate(chains):
        plusargs += [f"+length{chain}={len(members)}", f"+invert{chain}={invert}"]
    log = os.path.join(args.work, "simulation.log")
    run(["timeout", "3600", "vvp", "-n", simulation] + plusargs, log, "vvp")
    with open(log) as stream:
        output = stream.read()
    print(output.strip())
    if not re.search(r"^SCAN SHIFT PASS$", output, re.M):
        fail("a chain did not shift its pattern")


if __name__ == "__main__":
    main()
