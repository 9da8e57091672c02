#!/usr/bin/env python3
# Targets across the levels

import argparse
import hashlib
import json
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

PLANNED_CELLS = 174000
ABOUT = 0.10
UTILIZATION_MAX_PCT = 52.0
CHANNEL_MAX_UM = 10.0
PLANNED_ASPECT = 8.0
SLVT_MAX_PCT = 25.0
CLOCK_SPREAD_MAX_PS = 30.0
IR_MAX_PCT = 3.0
SLICE_MASTER = "comoe_slice"
CORNERS = ("SS", "FF")


def parse_args():
    parser = argparse.ArgumentParser(description="Check the targets that the sign-off command does not measure.")
    parser.add_argument("--slice-db", default="build/comoe_slice/6_final.odb")
    parser.add_argument("--top-db", default="build/comoe_d2d/6_final.odb")
    parser.add_argument("--slice-spef", default="auto", help="SPEF of the slice; auto takes the database's own, 'none' estimates")
    parser.add_argument("--top-spef", default="auto")
    parser.add_argument("--slice-ir", default="build/signoff/comoe_slice/report.json")
    parser.add_argument("--top-ir", default="build/signoff/comoe_d2d/report.json")
    parser.add_argument("--out", default="build/targets")
    parser.add_argument("--openroad", default="openroad")
    return parser.parse_args()


class Verdicts:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def judge(self, name, value, limit, ok):
        self._line(name, value, limit, "pass" if ok else "FAIL")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def missing(self, name, reason, limit):
        self.judge(name, f"missing ({reason})", limit, False)

    def report(self, name, value):
        self._line(name, value, "no limit", "reported")

    @staticmethod
    def _line(name, value, limit, verdict):
        print(f"{name:<44} {value:<34} {limit:<30} {verdict}", flush=True)


def spef_for(db, choice):
    if choice == "none":
        return ""
    if choice != "auto":
        return choice
    spef = Path(db).with_suffix(".spef")
    return str(spef) if spef.exists() else ""


def run_level(args, design, db, spef, corner, clock_slew=None):
    """Run one level at one corner in OpenROAD and return its figures, or the reason that there are none."""
    if not Path(db).exists():
        return None, f"no database {db}"
    out = Path(args.out) / f"{design}_{corner}.json"
    out.unlink(missing_ok=True)
    log = Path(args.out) / f"{design}_{corner}.log"
    command = [args.openroad, "-no_splash", "-threads", "1", "-exit", "-python", "scripts/targets_level.py",
               "--design", design, "--db", db, "--corner", corner, "--out", str(out)]
    if spef:
        command += ["--spef", spef]
    if clock_slew is not None:
        command += ["--clock-slew", f"{clock_slew:.2f}"]
    print(f"reading {design} at {corner} ({'parasitics from ' + spef if spef else 'parasitics estimated'}), log in {log}", flush=True)
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode or not out.exists():
        return None, f"OpenROAD stopped on {db}, see {log}"
    with open(out) as stream:
        return json.load(stream), ""


def slice_instances(top):
    slices = [macro for macro in top["macros"] if macro["master"] == SLICE_MASTER]
    return sorted(slices, key=lambda macro: macro["box"][1])


def check_placed(verdicts, slice_level, top):
    about = f"about {PLANNED_CELLS:,} (within 10%)"
    if slice_level and top:
        copies = len(slice_instances(top))
        cells = top["cells"] + copies * slice_level["cells"]
        ratio = cells / PLANNED_CELLS
        value = f"{cells:,} ({top['cells']:,} + {copies} x {slice_level['cells']:,}), ratio {ratio:.3f}"
        verdicts.judge("placed cells, all levels", value, about, abs(ratio - 1) <= ABOUT)
    else:
        verdicts.missing("placed cells, all levels", "a level was not read", about)

    limit = f"at most {UTILIZATION_MAX_PCT:.0f}%"
    if slice_level:
        free = slice_level["core_area_um2"] - slice_level["macro_area_um2"]
        utilization = 100 * slice_level["cell_area_um2"] / free
        value = f"{utilization:.1f}% ({slice_level['cell_area_um2']:.0f} of {free:.0f} um2)"
        verdicts.judge("utilization, slice", value, limit, utilization <= UTILIZATION_MAX_PCT)
    else:
        verdicts.missing("utilization, slice", "the slice was not read", limit)

    limit = f"at most {CHANNEL_MAX_UM:.0f} um"
    slices = slice_instances(top) if top else []
    if len(slices) < 2:
        verdicts.missing("channels between slices", f"{len(slices)} slice instances found", limit)
    for lower, upper in zip(slices, slices[1:]):
        channel = upper["box"][1] - lower["box"][3]
        verdicts.judge(f"channel {lower['name']} to {upper['name']}", f"{channel:.2f} um", limit, 0 <= channel <= CHANNEL_MAX_UM)

    limit = f"about {PLANNED_ASPECT:.0f}:1 (within 10%)"
    if top:
        width, height = top["die_um"]
        aspect = height / width
        value = f"{aspect:.2f}:1 ({width:.3f} x {height:.2f} um)"
        verdicts.judge("aspect ratio of the strip", value, limit, abs(aspect / PLANNED_ASPECT - 1) <= ABOUT)
    else:
        verdicts.missing("aspect ratio of the strip", "the top was not read", limit)


def check_slvt(verdicts, slice_level, top):
    limit = f"at most {SLVT_MAX_PCT:.0f}% of cells"
    levels = [("slice", slice_level, 1), ("top", top, 1)]
    for name, level, _ in levels:
        if level:
            share = 100 * level["slvt_cells"] / level["cells"]
            verdicts.judge(f"SLVT share, {name}", f"{share:.1f}% ({level['slvt_cells']:,} of {level['cells']:,})", limit, share <= SLVT_MAX_PCT)
        else:
            verdicts.missing(f"SLVT share, {name}", f"the {name} was not read", limit)
    if slice_level and top:
        copies = len(slice_instances(top))
        slvt = top["slvt_cells"] + copies * slice_level["slvt_cells"]
        cells = top["cells"] + copies * slice_level["cells"]
        share = 100 * slvt / cells
        verdicts.judge("SLVT share, all levels", f"{share:.1f}% ({slvt:,} of {cells:,})", limit, share <= SLVT_MAX_PCT)
    else:
        verdicts.missing("SLVT share, all levels", "a level was not read", limit)


def spread(values):
    return max(values) - min(values)


def clock_problem(level, reason, what):
    if reason:
        return reason
    if not level["clock_tree_built"]:
        return f"the {what} has no clock tree, {level['clock_port_loads'][0]} is on the clk port's net"
    if not level.get("registers"):
        return f"no register of the {what} was timed"
    return ""


def mean(values):
    return sum(values) / len(values)


def check_clock(verdicts, corner, slice_level, top, slice_reason, top_reason):
    limit = f"at most {CLOCK_SPREAD_MAX_PS:.0f} ps"
    slice_problem = clock_problem(slice_level, slice_reason, "slice")
    top_problem = clock_problem(top, top_reason, "top")

    # Report insertion and skew within each level. Gated branches spread a
    # level's own registers; the sign-off command judges the arrival at its ports.
    if slice_problem:
        verdicts.missing(f"clock skew {corner}, slice registers", slice_problem, "reported")
    else:
        slice_arrivals = [arrival for _, arrival in slice_level["registers"]]
        verdicts.report(f"clock insertion {corner}, slice", f"{mean(slice_arrivals):.1f} ps mean, {max(slice_arrivals):.1f} ps max")
        verdicts.report(f"clock skew {corner}, slice registers", f"{spread(slice_arrivals):.1f} ps over {len(slice_arrivals):,}")
    if top_problem:
        verdicts.missing(f"clock skew {corner}, top registers", top_problem, "reported")
    else:
        top_arrivals = [arrival for _, arrival in top["registers"]]
        verdicts.report(f"clock insertion {corner}, top", f"{mean(top_arrivals):.1f} ps mean, {max(top_arrivals):.1f} ps max")
        verdicts.report(f"clock skew {corner}, top registers", f"{spread(top_arrivals):.1f} ps over {len(top_arrivals):,}")

    # Judge the balance along the strip: the mean register arrival of each
    # slice, through the top's tree and its own, and of each end's registers.
    name = f"clock balance {corner}, slices and ends"
    if slice_problem or top_problem:
        verdicts.missing(name, top_problem or slice_problem, limit)
        return
    groups = {}
    for macro in slice_instances(top):
        pin = f"{macro['name']}/clk"
        if pin not in top["macro_clock_pins"]:
            verdicts.missing(name, f"no arrival at {pin}", limit)
            return
        groups[macro["name"]] = top["macro_clock_pins"][pin]["arrival_ps"] + mean(slice_arrivals)
    ends = {}
    for register, arrival in top["registers"]:
        ends.setdefault(register.split(".")[0].split("/")[0], []).append(arrival)
    for end, arrivals in ends.items():
        groups[end] = mean(arrivals)
    verdicts.report(f"clock mean arrival {corner}", ", ".join(f"{group} {arrival:.1f}" for group, arrival in groups.items()) + " ps")
    verdicts.report(f"clock insertion {corner}, all levels", f"{max(pins_latest(top, slice_arrivals), max(top_arrivals)):.1f} ps max")
    earliest = min(groups.values())
    latest = max(groups.values())
    verdicts.judge(name, f"{latest - earliest:.1f} ps ({earliest:.1f} to {latest:.1f})", limit, latest - earliest <= CLOCK_SPREAD_MAX_PS)


def pins_latest(top, slice_arrivals):
    return max(pin["arrival_ps"] for name, pin in top["macro_clock_pins"].items() if name.startswith("u_slice")) + max(slice_arrivals)


def ir_drops(path, database):
    """Drop per rail in percent from a sign-off report of this database, or the reason that there is none."""
    if not Path(path).exists():
        return None, f"no report {path}"
    with open(path) as stream:
        report = json.load(stream)
    # The report must judge the database that the other targets read: sign-off
    # lists each input with its SHA-256.
    recorded = report.get("inputs", {}).get(str(database))
    if recorded is None:
        return None, f"{path} does not list {database} among its inputs"
    hasher = hashlib.sha256()
    with open(database, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    if hasher.hexdigest() != recorded:
        return None, f"{path} judged another {database} than the one here"
    check = report.get("checks", {}).get("ir")
    if check is None:
        return None, f"{path} has no ir check"
    drops = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        rail = item["name"].split("/", 1)[1]
        match = re.match(r"([-+0-9.eE]+) %", item["text"])
        if item["status"] == "error" or not match:
            return None, f"{rail} in {path}: {item['text'][:60]}"
        drops[rail] = float(match.group(1))
    if not drops:
        texts = [item["text"] for item in check.get("items", [])]
        return None, f"{path} gives no drop" + (f": {texts[0][:100]}" if texts else "")
    return drops, ""


def check_ir(verdicts, slice_path, top_path, slice_db, top_db):
    limit = f"at most {IR_MAX_PCT:.0f}% per rail"
    slice_drops, slice_reason = ir_drops(slice_path, slice_db)
    top_drops, top_reason = ir_drops(top_path, top_db)
    if slice_drops is None or top_drops is None:
        verdicts.missing("static IR drop, both levels", slice_reason or top_reason, limit)
        return
    for rail in sorted(set(slice_drops) | set(top_drops)):
        name = f"static IR drop {rail}, both levels"
        if rail not in top_drops or (rail not in slice_drops and rail != "VDDQ"):
            verdicts.missing(name, f"{rail} not analysed at one level", limit)
            continue
        if rail not in slice_drops:
            verdicts.judge(name, f"{top_drops[rail]:.2f}% (top alone)", limit, top_drops[rail] <= IR_MAX_PCT)
            continue
        total = slice_drops[rail] + top_drops[rail]
        verdicts.judge(name, f"{total:.2f}% ({slice_drops[rail]:.2f} slice + {top_drops[rail]:.2f} top)", limit, total <= IR_MAX_PCT)


def main():
    args = parse_args()
    Path(args.out).mkdir(parents=True, exist_ok=True)
    verdicts = Verdicts()
    slice_spef = spef_for(args.slice_db, args.slice_spef)
    top_spef = spef_for(args.top_db, args.top_spef)

    # read the top first, since each slice is clocked with the slew that the top gives it
    with ThreadPoolExecutor(max_workers=2) as pool:
        top_runs = dict(zip(CORNERS, pool.map(lambda corner: run_level(args, "comoe_d2d", args.top_db, top_spef, corner), CORNERS)))

        def slice_run(corner):
            top = top_runs[corner][0]
            slews = [pin["slew_ps"] for name, pin in (top.get("macro_clock_pins", {}).items() if top else []) if name.startswith("u_slice")]
            return run_level(args, "comoe_slice", args.slice_db, slice_spef, corner, max(slews) if slews else None)

        slice_runs = dict(zip(CORNERS, pool.map(slice_run, CORNERS)))

    print()
    for corner in CORNERS:
        for design, (level, reason) in (("top", top_runs[corner]), ("slice", slice_runs[corner])):
            if level:
                print(f"{design} at {corner}: {level['db']}, clock parasitics {level.get('parasitics', 'not read')}")
            else:
                print(f"{design} at {corner}: {reason}")
    print()

    # judge placement and threshold voltages from the slow corner's sessions
    slice_level, top = slice_runs[CORNERS[0]][0], top_runs[CORNERS[0]][0]
    check_placed(verdicts, slice_level, top)
    check_slvt(verdicts, slice_level, top)

    # judge the clock tree at each corner
    for corner in CORNERS:
        (slice_level, slice_reason), (top, top_reason) = slice_runs[corner], top_runs[corner]
        check_clock(verdicts, corner, slice_level, top, slice_reason, top_reason)

    # add the static IR drop of both levels
    check_ir(verdicts, args.slice_ir, args.top_ir, args.slice_db, args.top_db)

    print(f"\ntargets: {verdicts.passed} passed, {verdicts.failed} failed")
    return 1 if verdicts.failed else 0


sys.exit(main())
