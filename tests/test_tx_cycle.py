# Transmit cycle model tests

import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model" / "ref"))

from comoe_ref import txcycle
from comoe_ref.__main__ import main
from comoe_ref.txcycle import Design, TransmitPath, read_trace, simulate

CHOSEN = dict(hold_entries=2, prime=16)
REVISED = dict(hold_entries=2, prime=16, notice_held=False, held_read="forward", settled_count=True,
               prime_busy=2, rearm=16)
REFUSED = dict(REVISED, held_read="refuse")
BUILT = dict(hold_entries=2, prime=24, data_rule="strict", prime_busy=2, pick_seen=2, rearm=16)


def write_trace(path, messages, latency=4, window=(200, 700)):
    """A bench trace from (cycle, channel, slice) messages, offered one flit per cycle from that cycle on."""
    lines = []
    offered = []
    cycle = 0
    for start, chan, target in messages:
        lines.append(f"Q {start} {chan}")
        cycle = max(cycle, start)
        flits = 3 if chan >> 1 == 3 else 1
        for index in range(flits):
            offered.append(f"O {cycle} {chan} {target} {index + 1 if flits == 3 else 1}")
            cycle += 1
    lines += offered
    lines.append(f"F 8 0")
    lines.append(f"W {window[0]} 1 {latency}")
    lines.append(f"W {window[1]} 0 {latency}")
    path.write_text("\n".join(lines) + "\n")
    return path


def run(path, **design):
    traffic = read_trace(path)
    traffic.link_up = -300
    model, idle = simulate(traffic, Design(latency=traffic.latency, **design))
    return model, idle


def mixed(count=400, slices=(0, 2, 5, 7)):
    """Requests, snoops, responses and data over four slices, about a tenth on escape channels."""
    messages = []
    cycle = 10
    for number in range(count):
        target = slices[number % len(slices)]
        cls = (0, 1, 2, 0, 3, 1, 2)[number % 7]
        vc = 1 if number % 10 == 9 else 0
        messages.append((cycle, 2 * cls + vc, target))
        cycle += 3 if cls == 3 else 1
    return messages


def test_pick_to_grant_follows_slice_and_class(tmp_path):
    print("checking the as-built delay from pick to grant per slice and class")
    trace = write_trace(tmp_path / "single.trace", [(10 + 30 * k, chan, k) for k in range(8) for chan in (4, 0)])
    model, _ = run(trace)
    for message in model.messages:
        delay = message.granted - message.picked[-1]
        assert delay == 9 + message.slice + (1 if message.cls == 0 else 0)


def test_as_built_holds_a_grant_against_an_announced_write(tmp_path):
    print("checking that a read is never granted into a write cycle of its slice")
    model, _ = run(write_trace(tmp_path / "mixed.trace", mixed()))
    for message in model.messages:
        if message.granted is None:
            continue
        reads = {message.granted + 2 + message.slice + index for index in range(message.flits)}
        for other in model.messages:
            if other.slice == message.slice:
                assert not reads & set(other.written)


@pytest.mark.parametrize("design", [{}, CHOSEN, REVISED, REFUSED, BUILT],
                         ids=["as built", "chosen", "revised", "refused", "rtl"])
def test_no_entry_is_read_before_it_is_written(tmp_path, design):
    print(f"checking credit safety, {Design(**design).name()}")
    model, _ = run(write_trace(tmp_path / "mixed.trace", mixed()), **design)
    assert all(message.granted is not None for message in model.messages)
    assert model.unsafe == []
    assert model.overflows == 0


def test_credit_safety_check_catches_an_early_read(tmp_path, monkeypatch):
    print("checking that a read before its write is reported")
    monkeypatch.setattr(txcycle, "ISSUE_TO_READ", -6)
    model, _ = run(write_trace(tmp_path / "mixed.trace", mixed(40)))
    assert model.unsafe


@pytest.mark.parametrize("design", [{}, CHOSEN], ids=["as built", "chosen"])
def test_third_request_to_a_set_waits_while_other_slices_pass(tmp_path, design):
    print(f"checking a request without a free way, {Design(**design).name()}")
    messages = [(10, 0, 2), (11, 0, 2), (12, 0, 5), (13, 0, 2), (14, 0, 5), (15, 1, 2)]
    traffic = read_trace(write_trace(tmp_path / "set.trace", messages))
    traffic.link_up = -300
    model = TransmitPath(traffic, Design(latency=4, **design))
    third = model.messages[1]
    model.way_free[third.number] = 150
    model.run(400)
    after = model.messages[3]
    assert third.granted > 150
    assert after.granted > third.granted
    assert all(model.messages[n].granted < 150 for n in (0, 2, 4, 5))


@pytest.mark.parametrize("design", [{}, CHOSEN, REVISED, REFUSED, BUILT],
                         ids=["as built", "chosen", "revised", "refused", "rtl"])
def test_escape_channels_progress_with_every_adaptive_credit_held(tmp_path, design):
    print(f"checking escape progress with no adaptive credit, {Design(**design).name()}")
    messages = [(10 + 2 * n, (2 * (n % 4)) + (n % 2), (0, 2, 5, 7)[n % 4]) for n in range(64)]
    traffic = read_trace(write_trace(tmp_path / "escape.trace", messages))
    traffic.link_up = -300
    model = TransmitPath(traffic, Design(latency=4, **design))
    model.far_hold = {0, 2, 4, 6}
    model.run(1200)
    escape = [message for message in model.messages if message.chan % 2 == 1]
    adaptive = [message for message in model.messages if message.chan % 2 == 0]
    assert escape and all(message.granted is not None for message in escape)
    assert all(message.granted is None for message in adaptive)


def test_grants_keep_order_within_a_slice_and_channel(tmp_path):
    print("checking order within each slice and channel, chosen set")
    model, _ = run(write_trace(tmp_path / "mixed.trace", mixed()), **CHOSEN)
    last = {}
    for message in model.messages:
        if message.key in last:
            assert message.granted > last[message.key]
        last[message.key] = message.granted


def test_rate_command_runs_the_cycle_model(tmp_path, capsys):
    print("checking the rate command on a trace")
    trace = write_trace(tmp_path / "mixed.trace", mixed())
    assert main(["rate", "--hold", "2", "--trace", str(trace)]) == 0
    assert "transmit cycle model: hold 2" in capsys.readouterr().out


def snoop_burst(path, target, count):
    """A lone response at rest, then snoops to one slice offered in consecutive cycles."""
    return write_trace(path, [(200, 2, 5)] + [(1000, 2, target)] * count, window=(0, 1500))


@pytest.mark.parametrize("design", [REVISED, REFUSED], ids=["forward", "refuse"])
def test_held_reads_are_forwarded_or_refused(tmp_path, design):
    print(f"checking reads of held entries in snoop bursts, {Design(**design).name()}")
    for target, count in ((0, 8), (1, 7)):
        model, _ = run(snoop_burst(tmp_path / "burst.trace", target, count), **design)
        assert all(message.granted is not None for message in model.messages)
        assert max(leave - arrive for _, arrive, leave in model.holds) >= 5
        assert model.unsafe == []
        assert model.overflows == 0


def test_notice_at_arrival_without_a_rule_reads_a_held_entry(tmp_path):
    print("checking that a read of a held entry is reported when nothing serves it")
    bare = dict(REVISED, held_read="")
    model, _ = run(snoop_burst(tmp_path / "burst.trace", 0, 8), **bare)
    assert model.unsafe


def test_forwarded_burst_leaves_on_consecutive_words(tmp_path):
    print("checking that six snoops to slice 0 are granted back to back")
    model, _ = run(snoop_burst(tmp_path / "burst.trace", 0, 6), **REVISED)
    grants = sorted(message.granted for message in model.messages if message.slice == 0)
    assert grants == list(range(grants[0], grants[0] + 6))


@pytest.mark.parametrize("busy", [0, 1, 2])
def test_hold_back_ends_without_a_pick(tmp_path, busy):
    print(f"checking a lone message after link up, hold-back ending after {busy} cycles without a pick")
    built, _ = run(write_trace(tmp_path / "lone.trace", [(100, 4, 3)]))
    model, _ = run(write_trace(tmp_path / "lone.trace", [(100, 4, 3)]), **dict(REVISED, prime_busy=busy))
    late = model.messages[0].granted - built.messages[0].granted
    assert late == (0 if busy else 16)


def test_strict_rule_refuses_a_data_grant_that_leaves_two_held(tmp_path):
    print("checking the RTL arbiter's hold rule against the model's own")
    traffic = read_trace(write_trace(tmp_path / "one.trace", [(10, 4, 3)]))
    for rule, data_refused in (("", False), ("strict", True)):
        model = TransmitPath(traffic, Design(latency=4, hold_entries=2, data_rule=rule))
        first = model.messages[0]
        t = 100
        read = t + txcycle.ISSUE_TO_READ + 3

        # Keep two flits held up to the grant's reads, with other reads in every cycle before them.
        model.held[3].extend([(first, 0, t), (first, 0, t)])
        model.reads[3].update(range(t + 1, read))
        assert model._overflow(3, t, 3) == data_refused
        assert not model._overflow(3, t, 1)

    # A single read that leaves two held is refused only when a write follows it.
    model.writes[3][read + 1].append((first, 0))
    assert model._overflow(3, t, 1)


@pytest.mark.parametrize("seen", [0, 2])
def test_late_seen_picks_still_end_the_hold_back_for_a_lone_message(tmp_path, seen):
    print(f"checking a lone message with picks seen {seen} cycles late and a 24-cycle hold-back")
    built, _ = run(write_trace(tmp_path / "lone.trace", [(100, 4, 3)]))
    model, _ = run(write_trace(tmp_path / "lone.trace", [(100, 4, 3)]), **dict(BUILT, pick_seen=seen))
    assert model.messages[0].granted == built.messages[0].granted


def test_hold_back_is_armed_again_after_a_lull(tmp_path):
    print("checking that the hold-back runs again after 16 cycles without a ready message")
    steady = [(10 + n, 2 * (n % 3), (0, 2, 5, 7)[n % 4]) for n in range(120)]
    later = [(600 + n, 2 * (n % 3), (0, 2, 5, 7)[n % 4]) for n in range(120)]
    trace = write_trace(tmp_path / "lull.trace", steady + later)
    once, _ = run(trace, **dict(REVISED, rearm=0))
    again, _ = run(trace, **REVISED)
    full = [(start, end) for start, end in again.holdbacks if end - start >= 16]
    assert len([1 for start, end in once.holdbacks if end - start >= 16]) == 1
    assert len(full) == 2
    assert full[1][0] > 600
    assert again.unsafe == []


def test_pause_in_a_trace_stops_the_offers(tmp_path):
    print("checking a pause written into a trace")
    trace = write_trace(tmp_path / "steady.trace", [(10 + n, 4, n % 4) for n in range(200)])
    with trace.open("a") as text:
        text.write("M 100 150 0\n")
    model, _ = run(trace)
    offers = [message.offered[0] for message in model.messages]
    assert not [cycle for cycle in offers if 100 <= cycle < 150]
    assert max(offers) >= 150


def test_rate_command_takes_the_revised_options(tmp_path, capsys):
    print("checking the rate command with the revised options")
    trace = write_trace(tmp_path / "mixed.trace", mixed())
    assert main(["rate", "--hold", "2", "--prime", "16", "--notice-arrival", "forward", "--settled-count",
                 "--prime-busy", "2", "--rearm", "16", "--stats", "--trace", str(trace)]) == 0
    out = capsys.readouterr().out
    assert "notice at arrival, forward" in out
    assert "longest hold" in out
