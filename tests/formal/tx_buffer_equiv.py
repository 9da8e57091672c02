#!/usr/bin/env python3
# TX buffer equivalence

import argparse
import subprocess
import sys
import tempfile
from pathlib import Path

root = Path(__file__).resolve().parents[2]
here = Path(__file__).resolve().parent

# Registers and nets that differ while no walk is pending, left unmatched so that the induction does not assume them.
UNMATCHED = ["walk_set", "u_buffer.walk_set", "u_buffer.same_set",
             "u_buffer.g_walk[0].walk_set_q", "u_buffer.g_walk[1].walk_set_q",
             "u_buffer.g_walk[0].set_here", "u_buffer.g_walk[1].set_here"]


def read(source, name):
    files = [source, root / "rtl/common/comoe_sram_64x256.sv", root / "tb/models/fakeram7_64x256.sv",
             here / "tx_buffer_ports.sv"]
    return [f"read_slang {' '.join(str(path) for path in files)} --top tx_buffer_ports",
            "hierarchy -top tx_buffer_ports",
            "proc",
            "chformal -remove",
            "flatten",
            "setundef -zero",
            "memory -nomap",
            "memory_map",
            "opt_clean",
            f"rename tx_buffer_ports {name}",
            f"design -stash {name}"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gold", type=Path, help="comoe_tx_buffer.sv taken as the reference")
    parser.add_argument("gate", type=Path, help="comoe_tx_buffer.sv to compare with it")
    parser.add_argument("--work", type=Path, help="folder for the script and log, else a temporary one")
    arguments = parser.parse_args()

    work = arguments.work or Path(tempfile.mkdtemp(prefix="tx_buffer_equiv_"))
    work.mkdir(parents=True, exist_ok=True)
    (work / "unmatched.txt").write_text("\n".join(UNMATCHED) + "\n")

    # Pair every other register and net by name, then prove the pairs by one-step induction.
    script = read(arguments.gold.resolve(), "gold") + read(arguments.gate.resolve(), "gate") + [
        "design -copy-from gold -as gold gold",
        "design -copy-from gate -as gate gate",
        f"equiv_make -blacklist {work / 'unmatched.txt'} gold gate equiv",
        "hierarchy -top equiv",
        "equiv_simple -seq 1",
        "equiv_induct -seq 1",
        "equiv_status"]
    (work / "equiv.ys").write_text("\n".join(script) + "\n")

    print(f"tx_buffer_equiv: {arguments.gold} against {arguments.gate}, log in {work / 'equiv.log'}", flush=True)
    result = subprocess.run(["yosys", "-q", "-l", str(work / "equiv.log"), str(work / "equiv.ys")],
                            capture_output=True, text=True)
    log = (work / "equiv.log").read_text() if (work / "equiv.log").exists() else result.stderr
    status = [line.strip() for line in log.splitlines() if "are proven and" in line]
    unproven = [line.strip() for line in log.splitlines() if line.strip().startswith("Unproven $equiv")]
    if result.returncode != 0 or not status:
        print(f"tx_buffer_equiv: FAIL, yosys stopped: {result.stderr.strip()[-400:]}")
        return 1
    print(f"tx_buffer_equiv: {status[-1]}")
    for line in unproven[:20]:
        print(f"  {line}")
    if unproven or " 0 are unproven" not in status[-1]:
        print("tx_buffer_equiv: FAIL, not equivalent")
        return 1
    print("tx_buffer_equiv: PASS, equivalent at every port, the walk's set while its walk is pending")
    return 0


if __name__ == "__main__":
    sys.exit(main())
