# Routed cells by class

import argparse
import csv
import os
import re
import sys
from collections import defaultdict

import odb
from openroad import Design, Tech

CLASSES = ["functional flop", "scan flop", "functional logic", "clock tree", "hold", "repair buffer", "tie"]
APART = ["macro", "tap", "fill"]

BUFFER_PREFIXES = ("BUF", "INV", "CKINV", "HB")

# names that the flow's own steps give the cells they add
HOLD_NAMES = [
    (r"hold\d+$", "hold prefix (repair_timing -hold)"),
    (r"hold_delay_\d+$", "hold_delay prefix (tree-stage hold delays)"),
    (r"eco_hold_\d+$", "eco_hold prefix (timing ECO)"),
    (r"reset_delay_\d+$", "reset_delay prefix (synchronizer removal delay)"),
]
REPAIR_NAMES = [
    (r"(input|output)\d+$", "port buffer (buffer_ports)"),
    (r"(wire|fanout|load_slew|max_length|max_cap|max_fanout)\d+$", "{} prefix (repair_design)"),
    (r"(rebuffer|split)\d*$", "{} prefix (repair_timing -setup)"),
    (r"clone\d+$", "gate clone (repair_timing -setup)"),
    (r"repeater_\d+$", "channel repeater (global placement)"),
    (r"driver_repeater_\d+$", "repeater beside a slice output (the top's global placement step)"),
    (r"slew_split_\w+$", "slew split (timing ECO)"),
]
CLOCK_NAMES = [
    (r"clkload\d+$", "dummy load on a clock net (clkload prefix)"),
    (r"(clkbuf|delaybuf|clock_trunk|clock_tap|clock_hub|clock_delay|clock_node|clock_root|clock_entry|clock_dummy)", "clock tree name, drives no traced clock net"),
]
SYNTHESIZED_NAME = re.compile(r"(^|\.)_\d+_$|\$|_ASAP7_75t_[LRS]+_[A-Z]+")

ENDPOINT_ORDER = ["scan input (SI)", "scan enable (SE)", "flop data (D)", "flop reset or control", "clock gate enable",
                  "macro input", "output port", "logic input"]


def parse_args():
    parser = argparse.ArgumentParser(description="Count the routed cells of one level by class.")
    parser.add_argument("database")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro master in the database (repeat)")
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef/asap7_tech_1x_201209.lef"))
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--csv", required=True)
    return parser.parse_args()


def fail(message):
    print(f"cell_classes: FAIL, {message}", flush=True)
    sys.exit(1)


def progress(message):
    print(f"cell_classes: {message}", flush=True)


def is_buffer(master):
    return master.getName().startswith(BUFFER_PREFIXES)


def output_nets(inst):
    return [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]


def check_macro_views(block, lef_paths, tech_lef):
    """Hold every macro master of the database to the LEF given for it, by size."""
    views = odb.dbDatabase.create()
    if not os.path.exists(tech_lef):
        fail(f"no technology LEF {tech_lef}")
    odb.read_lef(views, tech_lef)
    for path in lef_paths:
        if not os.path.exists(path):
            fail(f"no LEF {path}")
        odb.read_lef(views, path)
    given = {master.getName(): master for lib in views.getLibs() for master in lib.getMasters()}
    view_dbu = views.getTech().getDbUnitsPerMicron()
    dbu = block.getDbUnitsPerMicron()
    masters = sorted({inst.getMaster().getName(): inst.getMaster() for inst in block.getInsts() if inst.getMaster().isBlock()}.items())
    for name, master in masters:
        if name not in given:
            fail(f"macro master {name} has no LEF among {lef_paths}")
        view = given[name]
        size = (master.getWidth() / dbu, master.getHeight() / dbu)
        view_size = (view.getWidth() / view_dbu, view.getHeight() / view_dbu)
        if abs(size[0] - view_size[0]) > 0.001 or abs(size[1] - view_size[1]) > 0.001:
            fail(f"macro master {name} is {size[0]:.3f} x {size[1]:.3f} um in the database and {view_size[0]:.3f} x {view_size[1]:.3f} um in its LEF")
        progress(f"macro {name} matches its LEF, {size[0]:.3f} x {size[1]:.3f} um")


def trace_clock_nets(block, port):
    """Nets of the clock tree from the port through buffers, inverters and clock gates, each marked gated or not."""
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        fail(f"no net on clock port {port}")
    gated = {bterm.getNet().getName(): False}
    pending = [(bterm.getNet(), False)]
    while pending:
        net, below_gate = pending.pop()
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if master.getName().startswith("ICG"):
                if iterm.getMTerm().getName() != "CLK":
                    continue
                after_gate = True
            elif is_buffer(master):
                after_gate = below_gate
            else:
                continue
            for out in output_nets(inst):
                if out.getName() not in gated:
                    gated[out.getName()] = after_gate
                    pending.append((out, after_gate))
    return gated


def hold_chain_end(inst, is_hold):
    """What the chain of hold cells that starts at inst finally drives."""
    found = set()
    pending = list(output_nets(inst))
    seen = set()
    while pending:
        net = pending.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        if any(bterm.getIoType() == "OUTPUT" for bterm in net.getBTerms()):
            found.add("output port")
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            load = iterm.getInst()
            master = load.getMaster()
            pin = iterm.getMTerm().getName()
            if is_hold(load):
                pending.extend(output_nets(load))
            elif master.isBlock():
                found.add("macro input")
            elif master.getName().startswith("SDF") and pin in ("SI", "SE"):
                found.add(f"scan {'input' if pin == 'SI' else 'enable'} ({pin})")
            elif master.getName().startswith(("SDF", "DFF", "DHL", "DLL")):
                found.add("flop data (D)" if pin == "D" else "flop reset or control")
            elif master.getName().startswith("ICG"):
                found.add("clock gate enable")
            else:
                found.add("logic input")
    for label in ENDPOINT_ORDER:
        if label in found:
            return label
    return "no load"


def scan_hops(block, classes):
    """Scan hops by whether both flops sit on one leaf clock net, and whether a hold cell lies between them."""
    hops = defaultdict(lambda: [0, 0])
    for inst in block.getInsts():
        if not inst.getMaster().getName().startswith("SDF"):
            continue
        net = inst.findITerm("SI").getNet()
        holds = 0
        source = None
        while net is not None:
            drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
            if not drivers:
                break
            driver = drivers[0]
            if driver.getMaster().getName().startswith(("SDF", "DFF")):
                source = driver
                break
            if not is_buffer(driver.getMaster()):
                break
            holds += classes[driver.getName()][0] == "hold"
            net = driver.findITerm("A").getNet()
        if source is None:
            continue
        shared = source.findITerm("CLK").getNet() == inst.findITerm("CLK").getNet()
        counts = hops["flops on one leaf clock net" if shared else "flops on two leaf clock nets"]
        counts[0] += 1
        counts[1] += holds > 0
    return hops


def match_names(name, table):
    for pattern, label in table:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups())
    return None


def classify(inst, clock_nets):
    """Class of one instance and the rule that put it there, or (None, reason)."""
    master = inst.getMaster()
    master_name = master.getName()
    name = inst.getName()
    kind = master.getType()

    # cells counted apart
    if master.isBlock():
        return "macro", f"block master {master_name}"
    if kind.startswith(("CORE_WELLTAP", "ENDCAP")) or master_name.startswith("TAPCELL"):
        return "tap", "endcap (PHY_EDGE_ROW prefix)" if name.startswith("PHY_EDGE_ROW") else "well tap"
    if kind.startswith("CORE_SPACER") or master_name.startswith("FILLER"):
        return "fill", "filler master"
    if master_name.startswith("DECAP"):
        return "fill", "decap master"

    # by master
    if master_name.startswith(("TIEHI", "TIELO")):
        return "tie", "tie master"
    if master_name.startswith("SDF"):
        return "scan flop", "scan flop master (SDF)"
    if master_name.startswith("DFF"):
        return "functional flop", "flop master (DFF)"
    if master_name.startswith(("DHL", "DLL")):
        return "functional flop", "latch master"
    if master_name.startswith("ICG"):
        return "clock tree", "clock gate master (ICG)"

    # by the nets a buffer drives
    if is_buffer(master):
        driven = [net.getName() for net in output_nets(inst) if net.getName() in clock_nets]
        if driven:
            gated = any(clock_nets[net] for net in driven)
            return "clock tree", "drives a clock net below a clock gate" if gated else "drives an ungated clock net"

    # by the flow's instance names
    label = match_names(name, CLOCK_NAMES)
    if label:
        return "clock tree", label
    label = match_names(name, HOLD_NAMES)
    if label:
        return "hold", label
    if master_name.startswith("HB"):
        return "hold", "hold cell master (HB)"
    label = match_names(name, REPAIR_NAMES)
    if label:
        return "repair buffer", label

    # what synthesis left
    if SYNTHESIZED_NAME.search(name):
        return "functional logic", "synthesized buffer or inverter" if is_buffer(master) else "synthesized combinational cell"
    return None, f"{name} ({master_name}) matches no rule"


def main():
    args = parse_args()
    if not os.path.exists(args.database):
        fail(f"no database {args.database}")

    # load the routed level
    progress(f"reading {args.database}")
    tech = Tech()
    design = Design(tech)
    design.readDb(args.database)
    block = design.getBlock()
    level = block.getName()
    dbu = block.getDbUnitsPerMicron()
    progress(f"level {level}, {len(block.getInsts()):,} instances")

    # check the macros' abstracts
    check_macro_views(block, args.lef, args.tech_lef)

    # trace the clock tree
    clock_nets = trace_clock_nets(block, args.clock_port)
    progress(f"{len(clock_nets):,} clock nets traced from port {args.clock_port}, {sum(clock_nets.values()):,} of them below a clock gate")

    # classify every instance
    counts = defaultdict(int)
    areas = defaultdict(float)
    unmatched = []
    classes = {}
    for inst in block.getInsts():
        classes[inst.getName()] = classify(inst, clock_nets)

    def is_hold(inst):
        return classes[inst.getName()][0] == "hold"

    for inst in block.getInsts():
        cell_class, rule = classes[inst.getName()]
        if cell_class is None:
            unmatched.append(rule)
            continue
        if cell_class == "hold":
            rule = f"{rule}, ends at {hold_chain_end(inst, is_hold)}"
        master = inst.getMaster()
        counts[(cell_class, rule)] += 1
        areas[(cell_class, rule)] += master.getWidth() * master.getHeight() / dbu**2
    if unmatched:
        for reason in unmatched[:10]:
            print(f"  unclassified: {reason}")
        fail(f"{len(unmatched):,} cells fall in no class")
    progress(f"{sum(counts.values()):,} instances classified")

    # rules
    print()
    print(f"{'class':<18} {'rule':<72} {'cells':>8} {'area um2':>10}")
    for cell_class in CLASSES + APART:
        for key in sorted(key for key in counts if key[0] == cell_class):
            print(f"{cell_class:<18} {key[1]:<72} {counts[key]:>8,} {areas[key]:>10.1f}")

    # classes
    total = sum(count for key, count in counts.items() if key[0] in CLASSES)
    total_area = sum(area for key, area in areas.items() if key[0] in CLASSES)
    rows = []
    for cell_class in CLASSES + APART:
        cells = sum(count for key, count in counts.items() if key[0] == cell_class)
        area = sum(value for key, value in areas.items() if key[0] == cell_class)
        rows.append((cell_class, cells, area))
    print()
    print(f"{level}: cells by class")
    print(f"{'class':<18} {'cells':>8} {'share':>7} {'area um2':>10} {'share':>7}")
    for cell_class, cells, area in rows:
        if cell_class in CLASSES:
            print(f"{cell_class:<18} {cells:>8,} {100 * cells / total:>6.1f}% {area:>10.1f} {100 * area / total_area:>6.1f}%")
    print(f"{'total':<18} {total:>8,} {'':>7} {total_area:>10.1f}")
    for cell_class, cells, area in rows:
        if cell_class in APART:
            print(f"{cell_class + ' (apart)':<18} {cells:>8,} {'':>7} {area:>10.1f}")

    # scan hops
    hops = scan_hops(block, classes)
    print()
    print(f"{'scan hops':<30} {'hops':>8} {'with hold cells':>16}")
    for label in sorted(hops):
        print(f"{label:<30} {hops[label][0]:>8,} {hops[label][1]:>16,}")

    # write the table
    with open(args.csv, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["level", "class", "rule", "cells", "area_um2", "in_total"])
        for key in sorted(counts, key=lambda key: ((CLASSES + APART).index(key[0]), key[1])):
            writer.writerow([level, key[0], key[1], counts[key], f"{areas[key]:.3f}", "yes" if key[0] in CLASSES else "no"])
        for cell_class, cells, area in rows:
            writer.writerow([level, cell_class, "all", cells, f"{area:.3f}", "yes" if cell_class in CLASSES else "no"])
        writer.writerow([level, "total", "all", total, f"{total_area:.3f}", "yes"])
        for label in sorted(hops):
            writer.writerow([level, "scan hop", label, hops[label][0], "", "no"])
            writer.writerow([level, "scan hop", f"{label}, with hold cells", hops[label][1], "", "no"])
    progress(f"wrote {args.csv}")


main()
