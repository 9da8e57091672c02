#!/usr/bin/env python3
# Bench traces for the transmit cycle model

import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

root = Path(__file__).resolve().parents[3]
here = Path(__file__).resolve().parent
default_work = Path(os.environ.get("COMOE_MODEL_WORK", "/var/cache/comoe-d2d/model_work"))


def build(work, jobs):
    design = json.loads((root / "designs/comoe_d2d.json").read_text())
    names = design["files"] + design["bench"]["files"]
    packages = [name for name in names if name.endswith("_pkg.sv")]
    others = [name for name in names if name not in packages]
    sources = [str(root / name) for name in packages]
    sources += sorted(str(path) for path in (root / "tb/models").glob("*.sv"))
    sources += [str(root / "tests/models/icg_model.sv")]
    sources += [str(root / name) for name in others]
    sources += [str(here / "comoe_tx_trace.sv")]
    obj = work / "obj"
    command = ["verilator", "--binary", "--timing", "--assert", "--timescale", "1ns/1ps", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "--top-module",
               design["bench"]["top"], "--Mdir", str(obj), "-o", "bench", "-j", str(jobs),
               "-I" + str(root / "tb")] + sources
    print(f"run_trace: building the bench with the trace module in {obj}", flush=True)
    built = subprocess.run(command, cwd=root, capture_output=True, text=True)
    (work / "build.log").write_text(built.stdout + built.stderr)
    if built.returncode != 0:
        print(f"run_trace: FAIL, the build stopped; see {work / 'build.log'}")
        sys.exit(1)
    return obj / "bench"


def run(bench, work, test, latency, seed):
    name = f"{test}_l{latency}_s{seed}"
    trace = work / f"{name}.trace"
    log = work / f"{name}.log"
    command = [str(bench), f"+verilator+seed+{seed}", f"+test={test}", f"+phy_latency={latency}",
               "+period_ns=1.176", f"+tx_trace={trace}"]
    result = subprocess.run(command, cwd=root, capture_output=True, text=True, timeout=1800)
    log.write_text(result.stdout + result.stderr)
    verdict = "BENCH PASS" if "BENCH PASS" in result.stdout else "BENCH FAIL"
    idle = [line for line in result.stdout.splitlines() if line.startswith("IDLE") and "transmit" in line]

    # spans of the measured windows, as the bench counts their idle words
    with trace.open("a") as text:
        for line in idle:
            found = re.match(r"IDLE (workload window|data stream), cycles (\d+) to (\d+),", line)
            if found:
                text.write(f"S {found.group(2)} {found.group(3)}\n")
    print(f"run_trace: {name}: {verdict}", flush=True)
    for line in idle:
        print(f"  {line}", flush=True)
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", type=Path, default=default_work)
    parser.add_argument("--test", action="append", default=[],
                        help="test:latency, for example workload:4 or data_stream:4")
    parser.add_argument("--seeds", default="1")
    parser.add_argument("--parallel", type=int, default=2)
    parser.add_argument("--no-build", action="store_true")
    arguments = parser.parse_args()

    work = arguments.work
    work.mkdir(parents=True, exist_ok=True)
    bench = work / "obj/bench" if arguments.no_build else build(work, min(4, arguments.parallel * 2))

    # run each test and seed
    seeds = [int(text) for text in arguments.seeds.split(",")]
    tests = arguments.test or ["workload:4"]
    jobs = [(test.split(":")[0], int(test.split(":")[1]), seed) for test in tests for seed in seeds]
    with ThreadPoolExecutor(max_workers=min(4, arguments.parallel)) as pool:
        list(pool.map(lambda job: run(bench, work, *job), jobs))
    return 0


if __name__ == "__main__":
    sys.exit(main())
