"""Command line of the reference model"""

import argparse
import sys

from .flit import CLASS_NAMES, DATA
from .loops import EGRESS_CREDITS, far_loop, sustained_rate
from .trace import read_trace, check_trace
from . import txcycle


def transmit_rate(arguments):
    design = txcycle.Design(hold_entries=arguments.hold, prime=arguments.prime, stage=arguments.stage,
                            loop_cut=arguments.loop_cut, equal_delay=arguments.equal_delay,
                            whole_data=arguments.whole_data,
                            escape_data_entries=3 if arguments.whole_data else 1,
                            notice_held=not arguments.notice_arrival, held_read=arguments.notice_arrival or "",
                            settled_count=arguments.settled_count, prime_busy=arguments.prime_busy,
                            rearm=arguments.rearm, data_rule=arguments.data_rule,
                            pick_seen=arguments.pick_seen)
    print(f"transmit cycle model: {design.name()}")
    failed = 0
    for path in arguments.trace:
        traffic = txcycle.read_trace(path)
        design.latency = traffic.latency
        model, idle = txcycle.simulate(traffic, design)
        first, last = model.window
        causes = ", ".join(f"{name} {count}" for name, count in idle.items() if count or name != "stage")
        words = last - first
        print(f"{path}: PHY latency {traffic.latency}, cycles {first} to {last - 1}: "
              f"tx_flits_per_cycle {(words - sum(idle.values())) / words:.4f}, "
              f"transmit {sum(idle.values())} idle of {words}: {causes}")
        if arguments.stats:
            figures = model.figures(first, last)
            latency, wait, backlog = figures["latency"], figures["wait"], figures["backlog"]
            print(f"{path}: pick to grant mean {latency[0]:.1f}, 99% {latency[1]}, max {latency[2]}; "
                  f"ready to grant mean {wait[0]:.1f}, 99% {wait[1]}, max {wait[2]}; "
                  f"held flits {figures['held']}, longest hold {figures['longest_hold']}; "
                  f"backlog mean {backlog[0]:.1f}, max {backlog[1]}")
            if model.pauses:
                split = model.restart(first, last)
                print(f"{path}: restart at word {split['restart']}: idle before the pause {split['before']}, "
                      f"in the pause {split['paused']}, in the restart's first 50 {split['start_up']}, "
                      f"after {split['after']}")
        if model.unsafe or model.overflows:
            print(f"{path}: {len(model.unsafe)} reads before their write, {model.overflows} holding overflows")
            failed += 1
    return 1 if failed else 0


def rate(arguments):
    if arguments.trace:
        return transmit_rate(arguments)
    cls = DATA if arguments.mix == "data" else CLASS_NAMES.index(arguments.cls)
    vcs = {"adaptive": (0,), "escape": (1,), "both": (0, 1)}[arguments.vc]
    if "," in arguments.slices:
        slices = [int(text) for text in arguments.slices.split(",")]
    else:
        slices = list(range(int(arguments.slices)))
    print(f"PHY latency {arguments.latency}, far-die credit loop "
          f"{far_loop(arguments.latency)} cycles")
    print(f"traffic {CLASS_NAMES[cls]} over slices {','.join(map(str, slices))}, "
          f"vc {arguments.vc}, {arguments.egress_credits} mesh egress credits per channel")
    sent, delivered = sustained_rate(arguments.latency, arguments.mix, slices,
                                     cls, vcs, arguments.cycles, arguments.warmup,
                                     arguments.egress_credits)
    print(f"tx_data {sent:.3f} flits per cycle, far mesh egress {delivered:.3f} flits per cycle")
    return 0


def check(arguments):
    events = read_trace(arguments.trace)
    print(f"checking {len(events)} events from {arguments.trace}")
    result = check_trace(events, drained=not arguments.undrained)
    for violation in result.violations:
        print(violation)
    for name, value in result.counters.items():
        print(f"expected {name} {value}")
    print(f"{len(result.violations)} violations")
    return 0 if result.passed else 1


def main(argv=None):
    parser = argparse.ArgumentParser(prog="comoe_ref")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("rate", help="sustained flits per cycle over the credit loops")
    command.add_argument("-L", "--latency", type=int, default=7)
    command.add_argument("--mix", choices=("single", "data"), default="single")
    command.add_argument("--cls", choices=CLASS_NAMES[:3], default="response",
                         help="class of single-flit traffic")
    command.add_argument("--slices", default="4",
                         help="a count from slice 0, or a list such as 4,5,6,7")
    command.add_argument("--vc", choices=("adaptive", "escape", "both"), default="adaptive")
    command.add_argument("--egress-credits", type=int, default=EGRESS_CREDITS)
    command.add_argument("--cycles", type=int, default=6000)
    command.add_argument("--warmup", type=int, default=1000)
    command.add_argument("--trace", nargs="+", default=[],
                         help="bench traces for the transmit cycle model, which then runs instead")
    command.add_argument("--hold", type=int, default=0, help="holding entries per TX buffer")
    command.add_argument("--prime", type=int, default=0, help="cycles before the first grant after link up")
    command.add_argument("--stage", type=int, default=0, help="words a PHY-end transmit stage collects first")
    command.add_argument("--loop-cut", type=int, default=0, help="cycles taken off the far-die credit loop")
    command.add_argument("--equal-delay", type=int, default=0, help="fewest cycles from any pick to its grant")
    command.add_argument("--whole-data", action="store_true",
                         help="ingress takes a data message's three flits in consecutive cycles")
    command.add_argument("--notice-arrival", choices=("forward", "refuse"),
                         help="notice at the last flit's arrival; a read of a held entry is served from its "
                              "holding entry or refused by the arbiter")
    command.add_argument("--settled-count", action="store_true",
                         help="the arbiter counts held flits after each cycle's write")
    command.add_argument("--prime-busy", type=int, default=0,
                         help="the hold-back ends after this many cycles without an ingress pick")
    command.add_argument("--rearm", type=int, default=0,
                         help="the hold-back is armed again after this many cycles without a ready message")
    command.add_argument("--data-rule", choices=("strict",),
                         help="with --hold, the RTL arbiter's hold rule, which refuses a data grant that leaves "
                              "the holding entries full")
    command.add_argument("--pick-seen", type=int, default=0,
                         help="with --prime-busy, the arbiter sees each ingress pick this many cycles late")
    command.add_argument("--stats", action="store_true",
                         help="also print latency, holds, backlog and the idle words around a pause")
    command.set_defaults(action=rate)

    command = commands.add_parser("check", help="check a recorded port trace")
    command.add_argument("trace")
    command.add_argument("--undrained", action="store_true",
                         help="the trace stops with traffic still in flight")
    command.set_defaults(action=check)

    arguments = parser.parse_args(argv)
    return arguments.action(arguments)


if __name__ == "__main__":
    sys.exit(main())
