#!/usr/bin/env python3
# Scan shift simulation of gate-level netlists

import argparse
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

root = Path(__file__).resolve().parent.parent
CELL_GROUPS = ["AO_{vt}_TT_nldm_211120.lib.gz", "INVBUF_{vt}_TT_nldm_220122.lib.gz", "OA_{vt}_TT_nldm_211120.lib.gz",
               "SIMPLE_{vt}_TT_nldm_211120.lib.gz", "SEQ_{vt}_TT_nldm_220123.lib"]
MACRO_LIBS = ["views/phy/comoe_phy_tt.lib"]
ICG_MODEL = "tests/models/icg_model.sv"
BENCH = "tests/scan/scan_shift_tb.sv"


def fail(message):
    print(f"scan_shift: FAIL, {message}", flush=True)
    sys.exit(1)


def progress(message):
    print(f"scan_shift: {message}", flush=True)


class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = {}
        self.outputs = {}
        self.instances = []
        self.assigns = []


def bits_of(declaration):
    match = re.match(r"\[(\d+):(\d+)\]", declaration)
    if not match:
        return None
    high, low = int(match.group(1)), int(match.group(2))
    return list(range(high, low - 1, -1)) if high >= low else list(range(high, low + 1))


def split_nets(text):
    """Nets of a connection, MSB first. An escaped name keeps its backslash, and
    a bit of an escaped bus is written with a space before the index."""
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        text = text[1:-1]
    nets = []
    for escaped, index, plain in re.findall(r"(\\\S+)(?:\s+(\[\d+\]))?|([A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxzXZ]+)", text):
        nets.append(plain or (f"{escaped} {index}" if index else escaped))
    return nets


def clean(name):
    return name[1:] if name.startswith("\\") else name


def parse_netlist(path):
    """Read a netlist as OpenROAD writes it: one statement per instance, pins by name."""
    modules = {}
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    for name, body in re.findall(r"\bmodule\s+(\S+)\s*\(.*?\);(.*?)\bendmodule", text, flags=re.S):
        module = Module(name)
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "inout"):
                declaration = words[1].strip()
                match = re.match(r"(\[\d+:\d+\])?\s*(\S+)$", declaration)
                if not match:
                    fail(f"{path}: unparsed port '{statement}'")
                table = module.inputs if words[0] == "input" else module.outputs
                table[clean(match.group(2))] = bits_of(match.group(1) or "")
            elif words[0] == "wire":
                continue
            elif words[0] == "assign":
                target, _, source = statement[len("assign"):].partition("=")
                target, source = split_nets(target), split_nets(source)
                if len(target) != 1 or len(source) != 1:
                    fail(f"{path}: unparsed assign '{statement}'")
                module.assigns.append((target[0], source[0]))
            else:
                match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
                if not match:
                    fail(f"{path}: unparsed statement '{statement[:80]}'")
                master, instance, pin_text = match.groups()
                pins = {}
                for pin, nets in re.findall(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)", pin_text):
                    pins[pin] = split_nets(nets)
                if len(pins) != len(re.findall(r"\.\w+\s*\(", pin_text)):
                    fail(f"{path}: unparsed pins of {instance}")
                module.instances.append((master, clean(instance), pins))
        modules[name] = module
    if not modules:
        fail(f"{path}: no module found")
    return modules


def cell_directions(cells_file):
    """Port directions of every cell model, from the model file that Yosys wrote."""
    directions = {}
    text = Path(cells_file).read_text()
    for name, body in re.findall(r"\bmodule\s+(\S+)\s*\(.*?\);(.*?)\bendmodule", text, flags=re.S):
        ports = {}
        for direction, port in re.findall(r"^\s*(input|output)\s+(?:\[\d+:\d+\]\s*)?(\S+);", body, flags=re.M):
            ports[clean(port)] = direction
        directions[name] = ports
    return directions


class Chains:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.drivers = {}
        self.sinks = {}
        self.shorts = 0

    def pin_bits(self, master, pin, nets):
        """Name each bit of an instance pin, MSB first as written."""
        module = self.modules.get(master)
        if module is None:
            return [pin] if len(nets) == 1 else [f"{pin}[{bit}]" for bit in range(len(nets) - 1, -1, -1)]
        if len(nets) == 1 and module.inputs.get(pin) is None and module.outputs.get(pin) is None:
            return [pin]
        bits = module.inputs.get(pin) or module.outputs.get(pin)
        if bits is None or len(bits) != len(nets):
            fail(f"pin {pin} of {master} has {len(nets)} nets")
        return [f"{pin}[{bit}]" for bit in bits]

    def direction(self, master, pin):
        base = pin.split("[")[0]
        if master in self.modules:
            module = self.modules[master]
            return "output" if base in module.outputs else "input"
        if master not in self.cells or base not in self.cells[master]:
            return None
        return self.cells[master][base]

    def index(self, name):
        """Find every net's driver and the nets on every instance pin."""
        if name in self.drivers:
            return
        module = self.modules[name]
        drivers = {}
        pins = {}
        for port, bits in module.inputs.items():
            for net in ([port] if bits is None else [f"{port}[{bit}]" for bit in bits]):
                drivers[net] = ("port", net)
        for target, source in module.assigns:
            if target in drivers:
                fail(f"{name}: {target} is assigned and also driven by {drivers[target][0]} {drivers[target][1]}")
            drivers[target] = ("assign", source)
        for master, instance, connections in module.instances:
            for pin, nets in connections.items():
                for bit_name, net in zip(self.pin_bits(master, pin, nets), nets):
                    pins[(instance, bit_name)] = net
                    if self.direction(master, bit_name) == "output":
                        if net in drivers:
                            other = drivers[net]
                            print(f"{name}: net {net} is driven by {master} {instance}/{bit_name} "
                                  f"and by {other[0]} {other[1]}")
                            self.shorts += 1
                            continue
                        drivers[net] = ("pin", instance, master, bit_name)
        self.drivers[name] = drivers
        self.sinks[name] = pins

    def trace(self, name, net, path):
        """Follow a chain back from a net to an input port, listing its flops per instance."""
        self.index(name)
        drivers = self.drivers[name]
        pins = self.sinks[name]
        inverted = 0
        seen = set()
        while True:
            if net in seen:
                fail(f"{name}: scan path loops at net {net}")
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                return None, f"{name}: net {net} has no driver", inverted
            if driver[0] == "port":
                return driver[1], None, inverted
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, instance, master, pin = driver
            if master in self.modules:
                port, problem, flipped = self.trace(master, pin, path + [instance])
                if port is None:
                    return None, problem, inverted
                inverted ^= flipped
                net = pins.get((instance, port))
                if net is None:
                    return None, f"{name}: pin {instance}/{port} is open", inverted
                continue
            ports = self.cells.get(master, {})
            if pin == "QN" and "SI" in ports:
                key = "/".join(path) if path else name
                if self.segments and self.segments[-1][0] == key:
                    self.segments[-1][1] += 1
                else:
                    self.segments.append([key, 1])
                inverted ^= 1
                net = pins.get((instance, "SI"))
            elif re.match(r"(BUF|HB)", master) and pin == "Y":
                net = pins.get((instance, "A"))
            elif master.startswith("INV") and pin == "Y":
                inverted ^= 1
                net = pins.get((instance, "A"))
            else:
                return None, f"{name}: net {net} is driven by {master} {instance}/{pin}, not a scan flop or buffer", inverted
            if net is None:
                return None, f"{name}: an input of {instance} is open", inverted

    def chain(self, top, out_bit):
        """Trace one chain, and list its flops by level in order from its scan input."""
        self.segments = []
        port, problem, inverted = self.trace(top, out_bit, [])
        return port, problem, inverted, list(reversed(self.segments))

    def scan_flops(self, name):
        """Scan flops below a module, counted once per instance."""
        total = 0
        for master, _, _ in self.modules[name].instances:
            if master in self.modules:
                total += self.scan_flops(master)
            elif "SI" in self.cells.get(master, {}):
                total += 1
        return total


def build_models(folder, platform):
    """Write Verilog models of the kit's cells and the macros' black boxes from their Liberty."""
    libraries = [f"{platform}/lib/NLDM/asap7sc7p5t_" + group.format(vt=vt)
                 for vt in ("LVT", "RVT", "SLVT") for group in CELL_GROUPS]
    macros = [str(path) for path in sorted(Path(f"{platform}/lib/NLDM").glob("fakera*.lib"))]
    macros += [str(root / name) for name in MACRO_LIBS]
    for path in libraries + macros:
        if not Path(path).is_file():
            fail(f"library {path} is missing")
    cells = folder / "cells.v"
    boxes = folder / "macros.v"
    script = (f"read_liberty -ignore_miss_func {' '.join(libraries)}; opt_clean; write_verilog -noattr {cells}; "
              f"design -reset; "
              f"read_liberty -lib {' '.join(macros)}; write_verilog -noattr -blackboxes {boxes}")
    run = subprocess.run(["yosys", "-q", "-l", str(folder / "models.log"), "-p", script],
                         capture_output=True, text=True)
    if run.returncode != 0 or not cells.is_file() or not boxes.is_file():
        fail(f"yosys could not write the cell models; see {folder / 'models.log'}")
    return cells, boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+",
                        help="the level's netlist or database first, then those of its blocks")
    parser.add_argument("--out", required=True, help="work folder, emptied first")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--held-low", action="append", default=[], metavar="INSTANCE/PIN",
                        help="an input pin of the level that must stay low during the shift")
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="verilator")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    start = time.time()
    platform = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7"
    tools = ["yosys", "iverilog" if args.simulator == "icarus" else "verilator"]
    tools += ["openroad"] if any(path.endswith(".odb") for path in args.netlists) else []
    for tool in tools:
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    for path in args.netlists + [str(root / ICG_MODEL), str(root / BENCH)]:
        if not Path(path).is_file():
            fail(f"{path} is missing")
    folder = Path(args.out)
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)

    # write the netlist of every database
    netlists = []
    for index, path in enumerate(args.netlists):
        if not path.endswith(".odb"):
            netlists.append(path)
            continue
        netlist = folder / f"netlist{index}.v"
        script = folder / f"netlist{index}.tcl"
        script.write_text(f"read_db {Path(path).resolve()}\nwrite_verilog {netlist.resolve()}\n")
        progress(f"writing the netlist of {path}")
        written = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                                 capture_output=True, text=True)
        (folder / f"netlist{index}.log").write_text(written.stdout + written.stderr)
        if written.returncode != 0 or not netlist.is_file():
            fail(f"OpenROAD could not write the netlist of {path}; see {folder / f'netlist{index}.log'}")
        netlists.append(str(netlist))

    # read the netlists and the cell models
    modules = {}
    for index, path in enumerate(netlists):
        progress(f"reading {path}")
        found = parse_netlist(path)
        if index == 0:
            top = next(iter(found))
        modules.update(found)
    cells_file, boxes_file = build_models(folder, platform)
    cells = cell_directions(cells_file)
    cells.update(cell_directions(boxes_file))
    for size in ("x1", "x2", "x3", "x4"):
        for flavour in ("L", "R", "SL"):
            cells[f"ICG{size}_ASAP7_75t_{flavour}"] = {"GCLK": "output", "CLK": "input", "ENA": "input", "SE": "input"}
    design = modules[top]

    # every master must have a model, except physical cells without pins
    empty = set()
    for module in modules.values():
        for master, _, pins in module.instances:
            if master in modules or master in cells:
                continue
            if pins:
                fail(f"no model for {master}")
            empty.add(master)
    stubs = folder / "physical.v"
    stubs.write_text("".join(f"module {name};\nendmodule\n" for name in sorted(empty)))

    # trace every chain back from its scan output
    if args.scan_out not in design.outputs or args.scan_in not in design.inputs:
        fail(f"{top} has no {args.scan_in} and {args.scan_out} ports")
    width = len(design.outputs[args.scan_out] or [0])
    chains = Chains(modules, cells)
    lengths = []
    inverts = []
    broken = 0
    for chain in range(width):
        out_bit = f"{args.scan_out}[{chain}]" if design.outputs[args.scan_out] else args.scan_out
        port, problem, inverted, segments = chains.chain(top, out_bit)
        length = sum(count for _, count in segments)
        if port != f"{args.scan_in}[{chain}]":
            broken += 1
            problem = problem or f"it starts at {port}"
            print(f"chain {chain}: cannot be traced from {out_bit} to {args.scan_in}[{chain}], {problem}")
        parts = ", ".join(f"{key} {count}" for key, count in segments)
        print(f"chain {chain}: {length} flops in the netlist ({parts}), {'inverting' if inverted else 'not inverting'}")
        lengths.append(length)
        inverts.append(inverted)
    if chains.shorts:
        broken += chains.shorts
        print(f"netlist: {chains.shorts} nets with two drivers")
    total = chains.scan_flops(top)
    print(f"scan flops: {total} in the design, {sum(lengths)} on the chains")
    if total != sum(lengths):
        broken += 1
        print(f"scan flops: {total - sum(lengths)} are on no chain")

    # list the pins that the shift must hold low
    held = []
    held_bits = 0
    for name in args.held_low:
        instance, _, pin = name.partition("/")
        found = [entry for entry in design.instances if entry[1] == instance]
        if not found or pin not in found[0][2]:
            fail(f"{top} has no pin {name}")
        held.append(f"dut.{instance}.{pin}")
        held_bits += len(found[0][2][pin])
    defines = [f"-DSCAN_TOP={top}", f"-DSCAN_CHAINS={width}"]
    if held:
        (folder / "scan_held.svh").write_text(f"localparam int HELD_WIDTH = {held_bits};\n"
                                             f"wire [HELD_WIDTH-1:0] held = {{{', '.join(held)}}};\n")
        defines += ["-DSCAN_HELD", f"-I{folder}"]
        print(f"held: {held_bits} bits of {', '.join(args.held_low)} must stay low")

    # build the simulation
    sources = [str(cells_file), str(boxes_file), str(stubs), str(root / ICG_MODEL)] + netlists
    if args.simulator == "icarus":
        binary = folder / "scan.vvp"
        command = ["iverilog", "-g2012", "-o", str(binary), *defines, "-s", "scan_shift_tb", str(root / BENCH)]
        simulate = ["vvp", "-n", str(binary)]
    else:
        # Optimising the generated C++ costs more time than the few thousand cycles save.
        binary = folder / "obj/scan"
        command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", *defines, "--top-module", "scan_shift_tb", "--Mdir", str(folder / "obj"), "-o", "scan",
                   "-j", str(args.threads), "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
                   "--x-assign", "unique", "--x-initial", "unique", str(root / BENCH)]

        # Build each block once as its own library. Flattened, the eight slices
        # take Verilator longer than a quarter of an hour.
        blocks = [name for name in modules if name != top]
        if blocks:
            config = folder / "blocks.vlt"
            config.write_text("`verilator_config\n" + "".join(f'hier_block -module "{name}"\n' for name in blocks))
            command += ["--hierarchical", str(config)]
        simulate = [str(binary), "+verilator+seed+1", "+verilator+rand+reset+2"]
    progress(f"compiling {top} in {args.simulator}")
    try:
        built = subprocess.run(command + sources, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"{args.simulator} did not compile the netlist within {args.timeout} s")
    (folder / "compile.log").write_text(built.stdout + built.stderr)
    if built.returncode != 0:
        fail(f"{args.simulator} could not compile the netlist; see {folder / 'compile.log'}")

    # shift through every chain
    plusargs = [f"+length{chain}={length}" for chain, length in enumerate(lengths)]
    plusargs += [f"+invert{chain}={invert}" for chain, invert in enumerate(inverts)]
    progress(f"shifting through {width} chains")
    log = folder / "sim.log"
    with open(log, "w") as handle:
        process = subprocess.Popen(simulate + plusargs, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        watchdog = threading.Timer(args.timeout, process.kill)
        watchdog.start()
        for line in process.stdout:
            handle.write(line)
            if line.startswith(("scan:", "chain", "held:", "SCAN")):
                print(line.rstrip(), flush=True)
        process.wait()
        watchdog.cancel()
    if process.returncode < 0:
        fail(f"the simulation was stopped after {args.timeout} s; see {log}")
    text = log.read_text()
    results = re.findall(r"^chain (\d+): .*, (PASS|FAIL)$", text, flags=re.M)
    if process.returncode != 0 or len(results) != width or not re.search(r"^SCAN (PASS|FAIL)", text, flags=re.M):
        fail(f"the simulation gave no verdict for every chain; see {log}")
    held_verdict = re.findall(r"^held: .*, (PASS|FAIL)$", text, flags=re.M)
    if held and len(held_verdict) != 1:
        fail(f"the simulation gave no verdict on the held inputs; see {log}")
    failed = [chain for chain, verdict in results if verdict == "FAIL"]
    if failed or broken or "FAIL" in held_verdict or not re.search(r"^SCAN PASS$", text, flags=re.M):
        fail(f"{len(failed)} of {width} chains failed in simulation, {broken} problems in the netlist"
             f"{', held pins moved' if 'FAIL' in held_verdict else ''} ({time.time() - start:.0f} s)")
    print(f"scan_shift: PASS, {width} chains of {top}, {min(lengths)} to {max(lengths)} flops "
          f"({time.time() - start:.0f} s)")


if __name__ == "__main__":
    main()
