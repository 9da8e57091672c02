# Floorplan and scan check

import fnmatch
import os
import pathlib
import re
import subprocess
import sys
import tomllib

from openroad import Design, Tech

DUMP_SETTINGS = r"""
source [lindex $argv 0]
foreach name [lsort [info globals]] {
  if {$name in {argv argv0 argc env tcl_interactive tcl_library tcl_patchLevel tcl_version tcl_pkgPath auto_path errorInfo errorCode}} continue
  if {[array exists ::$name]} continue
  puts "$name\t[string map {\n { }} [set ::$name]]"
}
"""


def read_settings(path):
    result = subprocess.run(["tclsh", "/dev/stdin", path], input=DUMP_SETTINGS, capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"cannot read {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def tcl_list(text):
    return re.findall(r"[^\s{}]+|\{[^{}]*\}", text)


def tcl_dict(text):
    items = tcl_list(text)
    return {items[i]: tcl_list(items[i + 1].strip("{}")) for i in range(0, len(items) - 1, 2)}


class Check:
    def __init__(self):
        self.faults = 0

    def expect(self, condition, message):
        if not condition:
            self.faults += 1
            print(f"FAIL: {message}")
        return condition

    def passed(self, message):
        print(f"ok: {message}")


def scan_successors(net, out_port):
    """Scan flops whose SI the net reaches through buffers and inverters, and whether it reaches out_port."""
    flops = []
    reaches_out = False
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        reaches_out |= any(bterm.getName() == out_port for bterm in net.getBTerms())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if iterm.getMTerm().getName() == "SI":
                flops.append(inst)
            elif master.startswith(("BUF", "INV", "HB")):
                pending.extend(out.getNet() for out in inst.getITerms() if out.isOutputSignal())
    return flops, reaches_out


def buffered_nets(net):
    """The net and every net that it drives through buffers, so a repaired enable still counts."""
    found = set()
    pending = [net]
    while pending:
        net = pending.pop()
        if net is None or net.getName() in found:
            continue
        found.add(net.getName())
        for iterm in net.getITerms():
            if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith(("BUF", "HB")):
                pending.extend(out.getNet() for out in iterm.getInst().getITerms() if out.isOutputSignal())
    return found


def microns(value, dbu):
    return value / dbu


# standard-cell area of the routed slice over that of each stage, from run slice-06
ROUTED_GROWTH = {
    "3_1_global": 1.27,
    "3_place": 1.135,
    "4_cts": 1.005,
    "5_route": 1.0,
    "5_2_eco": 1.0,
    "5_3_eco": 1.0,
    "5_4_eco": 1.0,
    "6_final": 1.0,
}


def rail_gaps(block):
    """Longest stretch of each M2 rail segment from its nearest M2-M3 strap via, in database units."""
    gaps = []
    for name in ("VDD", "VSS"):
        rails = {}
        vias = {}
        for swire in block.findNet(name).getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    via = wire.getBlockVia() or wire.getTechVia()
                    if via.getName().upper().startswith("VIA23"):
                        vias.setdefault((wire.yMin() + wire.yMax()) // 2, []).append((wire.xMin() + wire.xMax()) // 2)
                elif wire.getTechLayer().getName() == "M2" and wire.getWireShapeType() == "FOLLOWPIN":
                    rails.setdefault((wire.yMin() + wire.yMax()) // 2, []).append((wire.xMin(), wire.xMax()))
        for y, spans in rails.items():
            for low, high in spans:
                inside = sorted(x for x in vias.get(y, []) if low <= x <= high)
                if not inside:
                    gaps.append((high - low, name, y, low, high))
                    continue
                middle = max([(b - a) // 2 for a, b in zip(inside, inside[1:])] + [0])
                gaps.append((max(inside[0] - low, high - inside[-1], middle), name, y, low, high))
    return gaps


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: openroad -exit -python scripts/check_floorplan.py DATABASE SETUP_TCL")
    database, setup = sys.argv[1:]
    check = Check()

    print(f"reading settings {setup}")
    settings = read_settings(setup)
    design_name = settings["top_module"]

    print(f"reading database {database}")
    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    layers = {layer.getName(): layer for layer in block.getTech().getLayers()}
    die = block.getDieArea()

    # settings: pin sides and layers
    pin_edges = tcl_dict(settings["pin_edges"])
    sides = set(pin_edges)
    if check.expect(sides <= {"north", "south"}, f"settings put pins on {sorted(sides - {'north', 'south'})}, only north and south are allowed"):
        check.passed("settings put signal pins on the north and south edges only")
    pin_layers = tcl_list(settings["pin_layers"])
    for name in pin_layers:
        check.expect(name in layers and layers[name].getDirection() == "VERTICAL", f"pin layer {name} does not run north to south")
    check.passed(f"pin layers {' '.join(pin_layers)} are vertical")

    # settings: routing layers against the specification's limit
    limits = tomllib.loads(open(os.path.join("signoff", f"{design_name}.limits.toml")).read())
    top_layer = limits["routing"]["top_layer"]
    check.expect(settings["max_routing_layer"] == top_layer, f"max_routing_layer {settings['max_routing_layer']} differs from the limit {top_layer}")
    check.expect(settings["min_routing_layer"] == "M2", f"min_routing_layer is {settings['min_routing_layer']}, not M2")
    check.expect(settings["supply_pin_layer"] == limits["routing"]["top_supply_layer"], f"supply pins on {settings['supply_pin_layer']}, limit {limits['routing']['top_supply_layer']}")
    check.passed(f"signals route {settings['min_routing_layer']} to {settings['max_routing_layer']}, supply pins on {settings['supply_pin_layer']}")

    # die
    width = microns(die.xMax() - die.xMin(), dbu)
    height = microns(die.yMax() - die.yMin(), dbu)
    check.expect(abs(width - float(settings["die_width"])) < 0.001 and abs(height - float(settings["die_height"])) < 0.001, f"die {width} x {height} differs from the settings")
    print(f"die {width:.3f} x {height:.3f} um")

    # pins: sides, layers, pairs at one x
    positions = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if bterm.getSigType() in ("POWER", "GROUND"):
            for box in boxes:
                layer = box.getTechLayer().getName()
                check.expect(layer == settings["supply_pin_layer"] and layers[layer].getDirection() == "HORIZONTAL", f"supply pin {name} on {layer}")
            continue
        if not check.expect(boxes and bterm.getFirstPinPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "COVER"), f"pin {name} is not placed"):
            continue
        box = boxes[0]
        layer = box.getTechLayer().getName()
        if box.yMin() == die.yMin():
            side = "south"
        elif box.yMax() == die.yMax():
            side = "north"
        elif box.xMin() == die.xMin():
            side = "west"
        elif box.xMax() == die.xMax():
            side = "east"
        else:
            side = "inside"
        check.expect(side in ("north", "south"), f"pin {name} is on the {side} side")
        check.expect(layer in pin_layers, f"pin {name} is on {layer}")
        wanted = [edge for edge, patterns in pin_edges.items() if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        check.expect(wanted == [side], f"pin {name} is on the {side} side, settings want {wanted}")
        positions[name] = (box.xMin() + box.xMax()) // 2
    pairs = 0
    for name, x in positions.items():
        match = re.match(r"(rxb|egb|igb|txb)_in_(.*)|scan_in(.*)", name)
        if not match:
            continue
        partner = name.replace("_in_", "_out_", 1) if match.group(1) else name.replace("scan_in", "scan_out", 1)
        check.expect(positions.get(partner) == x, f"pins {name} and {partner} are not at the same x")
        pairs += 1
    check.passed(f"{len(positions)} signal pins checked, {pairs} input and output pairs")

    # macros: orientation, west and east edges, keep-outs
    halo = round(float(settings["macro_halo"]) * dbu)
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    expected = {
        "rx": (settings["rx_ram_master"], settings["rx_ram_pattern"], "MY", "west"),
        "scoreboard": (settings["scoreboard_ram_master"], settings["scoreboard_ram_pattern"], "MY", "west"),
        "tx": (settings["tx_ram_master"], settings["tx_ram_pattern"], "R0", "east"),
    }
    for role, (master, pattern, orient, edge) in expected.items():
        found = [inst for inst in macros if inst.getMaster().getName() == master and fnmatch.fnmatchcase(inst.getName(), pattern)]
        if not check.expect(len(found) == 1, f"{role} SRAM: {len(found)} instances of {master} match {pattern}"):
            continue
        inst = found[0]
        box = inst.getBBox()
        check.expect(inst.getOrient() == orient, f"{role} SRAM {inst.getName()} is {inst.getOrient()}, not {orient}")
        flush = box.xMin() == die.xMin() if edge == "west" else box.xMax() == die.xMax()
        check.expect(flush, f"{role} SRAM {inst.getName()} is not flush with the {edge} edge")
        check.passed(f"{role} SRAM {inst.getName()} {inst.getOrient()} on the {edge} edge")
    # Global placement leaves cells off the rows and may overlap an SRAM edge, so keep-outs are judged once legalized.
    site = block.getRows()[0].getSite()
    legal = all(inst.getLocation()[0] % site.getWidth() == 0 and inst.getLocation()[1] % site.getHeight() == 0
                for inst in block.getInsts() if not inst.getMaster().isBlock())
    intruders = 0
    cell_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        if master.getType() not in ("CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"):
            cell_area += master.getWidth() * master.getHeight()
        box = inst.getBBox()
        for macro in macros:
            keep_out = macro.getBBox()
            if (keep_out.xMin() - halo < box.xMax() and box.xMin() < keep_out.xMax() + halo
                    and keep_out.yMin() - halo < box.yMax() and box.yMin() < keep_out.yMax() + halo):
                intruders += 1
                break
    if not legal:
        print("note: cells are not legalized yet, so the SRAM keep-outs are not judged")
    elif check.expect(intruders == 0, f"{intruders} cells overlap an SRAM or its {settings['macro_halo']} um keep-out"):
        check.passed(f"no cell in the SRAMs or their keep-outs of {settings['macro_halo']} um")

    # Every rail reaches a strap via within one strap pitch, since a rail fed from one end drops too far.
    reach = float(settings["strap_pitch"])
    gaps = rail_gaps(block)
    if check.expect(gaps, "no M2 rails found"):
        gap, name, y, low, high = max(gaps)
        if check.expect(gap <= reach * dbu, f"{name} rail at y {y / dbu:.3f} um ({low / dbu:.2f} to {high / dbu:.2f} um) runs {gap / dbu:.2f} um from a strap via, more than {reach} um"):
            check.passed(f"{len(gaps)} rail segments, each within {gap / dbu:.2f} um of a strap via")

    # Utilization of the core less the SRAMs. The target holds for the routed
    # slice, so an earlier stage is projected by the growth measured from it to the route.
    core = block.getCoreArea()
    free_area = core.dx() * core.dy() - sum(macro.getBBox().getDX() * macro.getBBox().getDY() for macro in macros)
    utilization = cell_area / free_area
    target = float(settings["logic_utilization"])
    tolerance = float(settings["utilization_tolerance"])
    stage = next((name for name in ROUTED_GROWTH if pathlib.Path(database).name.startswith(name)), None)
    if check.expect(stage is not None, f"no growth to the route is known for {database}"):
        projected = utilization * ROUTED_GROWTH[stage]
        if check.expect(abs(projected - target) <= tolerance,
                        f"logic utilization {utilization:.1%} at {stage}, {projected:.1%} projected to the route, is outside {target:.0%} +/- {tolerance:.0%}"):
            check.passed(f"logic utilization {utilization:.1%} at {stage}, {projected:.1%} projected to the route, target {target:.0%}")

    # scan: every flop a scan flop, enables tied, chains whole
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith(("DFF", "SDF"))]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDFH")]
    check.expect(not plain, f"{len(plain)} flops are not scan flops, for example {plain[:3]}")
    scan_enable = block.findBTerm("scan_en").getNet()
    enables = buffered_nets(scan_enable)
    loose = [inst.getName() for inst in flops if inst.findITerm("SE") is None or inst.findITerm("SE").getNet() is None
             or inst.findITerm("SE").getNet().getName() not in enables]
    check.expect(not loose, f"{len(loose)} scan flops have SE off scan_en")
    chained = set()
    chains = int(settings["scan_chains"])
    broken = 0
    for chain in range(chains):
        net = block.findBTerm(f"scan_in[{chain}]").getNet()
        length = 0
        while True:
            successors, reaches_out = scan_successors(net, f"scan_out[{chain}]")
            if reaches_out and not successors:
                break
            if len(successors) != 1 or successors[0].getName() in chained:
                net = None
                break
            chained.add(successors[0].getName())
            length += 1
            net = successors[0].findITerm("QN").getNet()
        if not check.expect(net is not None and length > 0, f"scan chain {chain} breaks after {length} flops"):
            broken += 1
        print(f"scan chain {chain}: {length} flops")
    check.expect(len(chained) == len(flops), f"{len(flops) - len(chained)} scan flops are on no chain")
    if not plain and not loose and not broken and len(chained) == len(flops):
        check.passed(f"{len(flops)} scan flops on {chains} chains")

    if check.faults:
        print(f"check_floorplan: FAIL, {check.faults} faults")
        sys.exit(1)
    print("check_floorplan: PASS")


main()
