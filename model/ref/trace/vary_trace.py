#!/usr/bin/env python3
# Changed copies of bench traces

import argparse
import sys
from pathlib import Path


def window_start(lines):
    for line in lines:
        fields = line.split()
        if fields and fields[0] == "S":
            return int(fields[1])
    for line in lines:
        fields = line.split()
        if fields and fields[0] == "W" and fields[2] == "1":
            return int(fields[1])
    raise SystemExit("vary_trace: the trace has no window")


def burst(target, count, at=1000, latency=4):
    """A message to slice 5 at rest, then count snoops to one slice offered in consecutive cycles."""
    lines = [f"W 0 0 {latency}", f"W 3000 0 {latency}", "F 40 0", "Q 200 2", "O 200 2 5 1"]
    for number in range(count):
        lines += [f"Q {at - 5} 2", f"O {at + number} 2 {target} 1"]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", nargs="?", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--pause", nargs=2, type=int, metavar=("AT", "CYCLES"),
                        help="the mesh stop offers nothing for CYCLES from window cycle AT")
    parser.add_argument("--slow", nargs=3, type=int, metavar=("AT", "CYCLES", "EVERY"),
                        help="the mesh stop offers in every EVERY-th cycle only, for CYCLES from window cycle AT")
    parser.add_argument("--slices", help="new slice of each slice that the trace uses, such as 1:4,3:5,4:6,6:7")
    parser.add_argument("--burst", nargs=2, type=int, metavar=("SLICE", "COUNT"),
                        help="write a burst of COUNT snoops to SLICE instead of changing a trace")
    arguments = parser.parse_args()

    # make a snoop burst
    if arguments.burst:
        arguments.output.write_text("\n".join(burst(*arguments.burst)) + "\n")
        print(f"vary_trace: {arguments.output}: {arguments.burst[1]} snoops to slice {arguments.burst[0]}")
        return 0

    lines = arguments.source.read_text().splitlines()
    first = window_start(lines)
    notes = []

    # move the offers of some slices to others
    if arguments.slices:
        mapping = dict(tuple(int(text) for text in pair.split(":")) for pair in arguments.slices.split(","))
        for number, line in enumerate(lines):
            fields = line.split()
            if fields and fields[0] == "O":
                fields[3] = str(mapping.get(int(fields[3]), int(fields[3])))
                lines[number] = " ".join(fields)
        notes.append(f"slices {arguments.slices}")

    # pause or slow the mesh stop
    if arguments.pause:
        at, cycles = arguments.pause
        lines.append(f"M {first + at} {first + at + cycles} 0")
        notes.append(f"pause of {cycles} cycles from cycle {first + at}")
    if arguments.slow:
        at, cycles, every = arguments.slow
        lines.append(f"M {first + at} {first + at + cycles} {every}")
        notes.append(f"one offer in {every} for {cycles} cycles from cycle {first + at}")

    arguments.output.write_text("\n".join(lines) + "\n")
    print(f"vary_trace: {arguments.output}: {', '.join(notes) or 'unchanged'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
