"""Transmit path, cycle by cycle"""

from collections import defaultdict, deque
from dataclasses import dataclass, field

from .flit import DATA, ENTRIES_PER_CHANNEL, REQUEST

SLICES = 8
CHANNELS = 8
SHARED_ENTRIES = 8
PENDING_CREDITS = 4

# Offsets in cycles, counted between register outputs as the bench samples them.
OFFER_TO_PICK = 1
PICK_TO_WRITE = 6
WRITE_TO_NOTICE = 2
NOTICE_TO_ISSUE = 1
ISSUE_TO_READ = 2
ISSUE_TO_PARTITION = 3
ISSUE_TO_RECEIVE = 11
FAR_OWED = 2
FAR_TO_RETURN = 2
REQUEST_TO_REFUND = 7

CAUSES = ("nothing_queued", "ingress", "far_credit", "write_held", "arbitration")


def chan_class(chan):
    return chan >> 1


def size_of(chan):
    return 3 if chan_class(chan) == DATA else 1


@dataclass
class Design:
    """One transmit path to simulate; the defaults are the design as built."""
    latency: int = 4
    hold_entries: int = 0
    notice_held: bool = True
    equal_delay: int = 0
    whole_data: bool = False
    prime: int = 0
    stage: int = 0
    loop_cut: int = 0
    escape_data_entries: int = 1
    pending_entries: int = PENDING_CREDITS
    held_read: str = ""
    settled_count: bool = False
    prime_busy: int = 0
    rearm: int = 0
    data_rule: str = ""
    pick_seen: int = 0

    def name(self):
        parts = []
        if self.equal_delay:
            parts.append(f"equal {self.equal_delay}")
        if self.whole_data:
            parts.append("whole data")
        if self.hold_entries:
            parts.append(f"hold {self.hold_entries}")
        if not self.notice_held:
            parts.append(f"notice at arrival, {self.held_read or 'no check'}")
        if self.settled_count:
            parts.append("settled count")
        if self.data_rule:
            parts.append(f"{self.data_rule} data rule")
        if self.prime:
            parts.append(f"prime {self.prime}")
        if self.prime_busy:
            parts.append(f"prime busy {self.prime_busy}")
        if self.pick_seen:
            parts.append(f"picks seen after {self.pick_seen}")
        if self.rearm:
            parts.append(f"re-arm {self.rearm}")
        if self.stage:
            parts.append(f"stage {self.stage}")
        if self.loop_cut:
            parts.append(f"loop -{self.loop_cut}")
        if self.pending_entries != PENDING_CREDITS:
            parts.append(f"pending {self.pending_entries}")
        return ", ".join(parts) or "as built"


@dataclass(eq=False)
class Message:
    number: int
    chan: int
    slice: int
    queued: int
    order: int
    flits: int = 1
    orders: list = field(default_factory=list)
    offered: list = field(default_factory=list)
    picked: list = field(default_factory=list)
    written: list = field(default_factory=list)
    eligible: int = None
    granted: int = None

    @property
    def cls(self):
        return chan_class(self.chan)

    @property
    def key(self):
        return (self.slice, self.chan)


@dataclass
class Traffic:
    """Messages as the mesh stop queued them, with the bench's own events for comparison."""
    latency: int
    messages: list
    windows: list
    recorded: dict
    link_up: int = None
    sustained: bool = False
    pauses: list = field(default_factory=list)


def read_trace(path):
    events = defaultdict(list)
    latency = None
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if not fields:
                continue
            values = [int(text) for text in fields[1:]]
            if fields[0] == "W":
                latency = values[2]
            events[fields[0]].append(tuple(values))

    # messages of each channel in queue order
    queued = defaultdict(deque)
    for at, chan in events["Q"]:
        queued[chan].append(at)
    messages = []
    open_message = {}
    for order, (at, chan, target, kind) in enumerate(events["O"]):
        if kind == 1:
            message = Message(len(messages), chan, target, queued[chan].popleft() if queued[chan] else at,
                              order, size_of(chan))
            messages.append(message)
            open_message[chan] = message
        message = open_message[chan]
        message.offered.append(at)
        message.orders.append(order)

    # spans of the bench's IDLE lines, else the measuring flag
    windows = [(first, last + 1) for first, last in events["S"]]
    edges = events["W"]
    if not windows:
        for index in range(0, len(edges) - 1, 2):
            windows.append((edges[index][0], edges[index + 1][0]))

    traffic = Traffic(latency, messages, windows, dict(events))
    traffic.pauses = [tuple(values) for values in events["M"]]
    traffic.sustained = bool(events["S"]) and bool(events["W"]) and events["W"][0][0] == windows[0][0]
    if events["F"]:
        traffic.link_up = events["F"][0][0] - latency - 2
    return traffic


class TransmitPath:
    """Mesh stop replay, ingress steering, TX buffers, VN arbiter and the far die's credit returns."""

    def __init__(self, traffic, design):
        self.design = design
        self.latency = design.latency
        self.messages = [Message(m.number, m.chan, m.slice, m.queued, m.order, m.flits) for m in traffic.messages]
        self.record = list(traffic.messages)

        # mesh stop
        self.waiting = defaultdict(deque)
        for message in self.messages:
            self.waiting[message.chan].append(message)
        self.progress = defaultdict(int)
        self.shared_credits = SHARED_ENTRIES
        self.escape_credits = {cls: self.escape_depth(cls) for cls in range(4)}
        self.credit_out = {}

        # ingress steering
        self.shared = []
        self.escape = defaultdict(list)
        self.arrivals = defaultdict(list)
        self.pointer = 0
        self.packet_open = {}
        self.whole_left = {}
        self.partition = defaultdict(lambda: ENTRIES_PER_CHANNEL)
        self.partition_back = defaultdict(lambda: defaultdict(int))
        self.owed_escape = defaultdict(int)
        self.owed_shared = 0
        self.picks = {}

        # TX buffers and notices
        self.writes = defaultdict(lambda: defaultdict(list))
        self.reads = defaultdict(set)
        self.read_flits = defaultdict(dict)
        self.held = defaultdict(deque)
        self.stored = set()
        self.holds = []
        self.eligible_at = defaultdict(list)
        self.reserved_at = defaultdict(int)
        self.queues = defaultdict(deque)

        # VN arbiter
        self.ready = defaultdict(deque)
        self.returns = defaultdict(dict)
        self.far_credit = defaultdict(int)

        # far die
        self.link_up = traffic.link_up
        self.owed = defaultdict(int)
        self.owed_pointer = 0
        self.coming = defaultdict(list)
        self.pending = defaultdict(lambda: design.pending_entries)
        self.refunds = defaultdict(lambda: defaultdict(int))
        self.arbiter_pointer = 0
        self.last_vc = defaultdict(int)
        self.hold_until = -1
        self.primed = design.prime == 0
        self.first_ready = None
        self.last_pick = None
        self.quiet = 0
        self.holdbacks = []
        self.backlog = {}
        self.pauses = traffic.pauses

        # link
        self.stage = deque()
        self.stage_started = design.stage == 0
        self.received = {}
        self.issues = {}
        self.causes = {}
        self.overflows = 0
        self.unsafe = []
        self.first_head = {}
        self.way_free = {}
        self.far_hold = set()

    def escape_depth(self, cls):
        return self.design.escape_data_entries if cls == DATA else 1

    # mesh stop

    def _mesh_stop(self, t):
        for shared, chan in self.credit_out.pop(t, []):
            if shared:
                self.shared_credits += 1
            else:
                self.escape_credits[chan_class(chan)] += 1

        # Skip the offer in a pause, or in all but every Nth cycle of a slow stretch.
        for first, last, every in self.pauses:
            if first <= t + 1 < last and (every == 0 or (t + 1 - first) % every):
                return

        # offer for the next cycle, in the bench's order among the channels that can send
        best = None
        for chan, queue in self.waiting.items():
            if not queue or queue[0].queued > t + 1:
                continue
            if chan % 2 == 0 and self.shared_credits == 0:
                continue
            if chan % 2 == 1 and self.escape_credits[chan_class(chan)] == 0:
                continue
            message = queue[0]
            order = self.record[message.number].orders[self.progress[chan]]
            if best is None or order < best[0]:
                best = (order, chan)
        if best is None:
            return
        chan = best[1]
        message = self.waiting[chan][0]
        index = self.progress[chan]
        if chan % 2 == 0:
            self.shared_credits -= 1
        else:
            self.escape_credits[chan_class(chan)] -= 1
        message.offered.append(t + 1)
        self.arrivals[t + 1 + OFFER_TO_PICK].append((message, index))
        self.progress[chan] += 1
        if self.progress[chan] == message.flits:
            self.waiting[chan].popleft()
            self.progress[chan] = 0

    # ingress steering

    def _room(self, message, index):
        count = self.partition[message.key]
        if message.cls == DATA and index == 0:
            return count >= 3
        return count > 0

    def _whole(self, message, entries):
        """A data head goes only with its body and tail in the buffer, when the design asks for it."""
        if not self.design.whole_data or message.cls != DATA:
            return True
        return sum(1 for entry in entries if entry[0] is message) == 3

    def _channel_head(self, chan, t):
        cls = chan_class(chan)
        left = self.whole_left.get(chan)
        if chan % 2 == 1:
            entries = self.escape[cls]
            if not entries:
                return None
            message, index = entries[0]
            if index == 0 and not self._whole(message, entries):
                return None
            return entries[0] if self._room(message, index) else None
        for position, (message, index) in enumerate(self.shared):
            if message.cls != cls:
                continue
            older = self.shared[:position]
            if any(other.cls == cls and other.slice == message.slice for other, _ in older):
                continue
            if chan in self.packet_open and message.slice != self.packet_open[chan]:
                continue
            if left is not None and message is not left:
                continue
            if index == 0 and not self._whole(message, self.shared):
                continue
            if self._room(message, index):
                return (message, index)
        return None

    def _steer(self, t):
        for message, index in self.arrivals.pop(t, []):
            if message.chan % 2 == 1:
                self.escape[message.cls].append((message, index))
            else:
                self.shared.append((message, index))

        # credit output for the next cycle from what is owed before this pick
        owed = [cls for cls, count in self.owed_escape.items() if count]
        if owed:
            cls = min(owed)
            self.owed_escape[cls] -= 1
            self.credit_out.setdefault(t + 1, []).append((False, 2 * cls + 1))
        elif self.owed_shared:
            self.owed_shared -= 1
            self.credit_out.setdefault(t + 1, []).append((True, 0))

        for key, count in self.partition_back.pop(t, {}).items():
            self.partition[key] += count

        # round robin over channels
        pick = None
        for step in range(CHANNELS):
            chan = (self.pointer + step) % CHANNELS
            if self.design.whole_data and self.whole_left and chan not in self.whole_left:
                continue
            head = self._channel_head(chan, t)
            if head is not None:
                pick = (chan, head)
                break
        if pick is None:
            return
        chan, (message, index) = pick
        self.last_pick = t
        self.pointer = (chan + 1) % CHANNELS
        self.partition[message.key] -= 1
        message.picked.append(t)
        self.picks[t] = message.slice
        if chan % 2 == 1:
            self.escape[message.cls].remove((message, index))
            self.owed_escape[message.cls] += 1
        else:
            self.shared.remove((message, index))
            self.owed_shared += 1
            if message.flits > 1:
                if index < message.flits - 1:
                    self.packet_open[chan] = message.slice
                else:
                    self.packet_open.pop(chan, None)
        if self.design.whole_data and message.flits > 1:
            if index < message.flits - 1:
                self.whole_left[chan] = message
            else:
                self.whole_left.pop(chan, None)
        if index == 0:
            self.queues[message.key].append(message)
        self._write(message, index, t)

    # TX buffer

    def _write(self, message, index, t):
        write = t + PICK_TO_WRITE + message.slice
        message.written.append(write)
        self.writes[message.slice][write].append((message, index))
        if index == message.flits - 1 and not (self.design.hold_entries and self.design.notice_held):
            self._notice(message, write)

    def _notice(self, message, write):
        """Time from which the arbiter counts the message."""
        design = self.design
        notice = write + WRITE_TO_NOTICE
        if message.cls == REQUEST:
            walk = (message.slice, message.chan)
            reserve = max(write + 1, self.reserved_at[walk] + 1, self.way_free.get(message.number, 0))
            self.reserved_at[walk] = reserve
            notice = reserve + WRITE_TO_NOTICE
        eligible = notice + NOTICE_TO_ISSUE
        if design.equal_delay:
            reference = message.picked[0]
            eligible = max(eligible, reference + design.equal_delay)
        message.eligible = eligible
        self.eligible_at[eligible].append(message)

    def _port(self, target, t):
        """Resolve this cycle's TX-buffer accesses of one slice, with held writes when the design has them."""
        writes = self.writes[target].pop(t, [])
        held = self.held[target]
        read = t in self.reads[target]
        self.reads[target].discard(t)
        flit = self.read_flits[target].pop(t, None)
        if not self.design.hold_entries:
            self.stored.update((message.number, index) for message, index in writes)
            if flit is not None and (flit[0].number, flit[1]) not in self.stored:
                self.unsafe.append((t, flit[0].number, flit[1]))
            return
        held.extend((message, index, t) for message, index in writes)

        # A read of a held entry is served from its register when the design forwards, else it is unsafe.
        free = not read
        if flit is not None:
            position = next((n for n, entry in enumerate(held) if entry[:2] == flit), None)
            if position is not None and self.design.held_read == "forward":
                self.holds.append((target, held[position][2], t))
                del held[position]
                self.stored.add((flit[0].number, flit[1]))
                free = True
            elif (flit[0].number, flit[1]) not in self.stored:
                self.unsafe.append((t, flit[0].number, flit[1]))

        if free and held:
            message, index, arrived = held.popleft()
            self.stored.add((message.number, index))
            self.holds.append((target, arrived, t))
            if index == message.flits - 1 and self.design.notice_held:
                self._notice(message, t)
        if len(held) > self.design.hold_entries:
            self.overflows += 1

    def _overflow(self, target, t, size):
        """Whether a grant's reads would leave more held writes than the holding entries."""
        if self.design.data_rule == "strict":
            return self._strict_overflow(target, t, size)
        own = {t + ISSUE_TO_READ + target + index for index in range(size)}
        return self._held_peak(target, t, own) > max(self.design.hold_entries,
                                                      self._held_peak(target, t, set()))

    def _strict_overflow(self, target, t, size):
        """The RTL arbiter's rule: no read into full holding entries, and none that leaves them full before a write."""
        own = [t + ISSUE_TO_READ + target + index for index in range(size)]
        held = len(self.held[target])
        for cycle in range(t + 1, own[-1] + 1):
            held += len(self.writes[target].get(cycle, []))
            if cycle in own:
                if held > self.design.hold_entries:
                    return True
            elif cycle not in self.reads[target] and held:
                held -= 1
        if held < self.design.hold_entries:
            return False

        # The write after a data grant's last read is announced too late for the arbiter, so it counts as certain.
        return size > 1 or bool(self.writes[target].get(own[-1] + 1))

    def _held_at_read(self, target, t, message):
        """Whether a grant now would read one of the message's flits while it is still held."""
        own = {t + ISSUE_TO_READ + target + index: index for index in range(message.flits)}
        reads = set(self.reads[target]) | set(own)
        held = [entry[:2] for entry in self.held[target]]
        for cycle in range(t + 1, max(own) + 1):
            held += self.writes[target].get(cycle, [])
            if cycle in own and (message, own[cycle]) in held:
                return True
            if cycle not in reads and held:
                held.pop(0)
        return False

    def _held_peak(self, target, t, own):
        held = len(self.held[target])
        peak = held
        reads = set(self.reads[target]) | own
        latest = max(reads) if reads else t
        latest = max([latest] + list(self.writes[target].keys()))
        for cycle in range(t + 1, latest + 1):
            held += len(self.writes[target].get(cycle, []))
            if not self.design.settled_count:
                peak = max(peak, held)
            if cycle not in reads and held:
                held -= 1
            peak = max(peak, held)
        return peak

    # VN arbiter

    def _blocked(self, target, t, size):
        if self.design.hold_entries:
            return self._overflow(target, t, size)
        if self.picks.get(t - 4) == target:
            return True
        return size > 1 and (self.picks.get(t - 3) == target or self.picks.get(t - 2) == target)

    def _pick_lull(self, t):
        """Whether ingress steering has picked nothing in the last cycles that end a hold-back."""
        if not self.design.prime_busy:
            return False

        # Judge the picks as the arbiter sees them late, from a flag registered in the cycle before.
        if self.design.pick_seen:
            seen = t - 1 - self.design.pick_seen
            return all(seen - step not in self.picks for step in range(self.design.prime_busy))
        if self.last_pick is None:
            return True
        return t - 1 - self.last_pick >= self.design.prime_busy

    def _credit(self, key, t):
        return self.far_credit[key] + self.returns[t].get(key, 0)

    def _arbitrate(self, t):
        for message in self.eligible_at.pop(t, []):
            self.ready[message.key].append(message)
        for target, count in self.refunds.pop(t, {}).items():
            self.pending[target] += count

        waiting = sum(len(queue) for queue in self.ready.values())
        self.backlog[t] = waiting

        # The first grant after link up waits this long, so that the arbiter keeps a backlog.
        if not self.primed:
            if self.first_ready is None and waiting:
                self.first_ready = t
            if self.first_ready is not None and self._pick_lull(t):
                self.primed = True
            elif self.first_ready is None or t < self.first_ready + self.design.prime:
                return False
            self.primed = True
            if self.first_ready is not None:
                self.holdbacks.append((self.first_ready, t))

        # Arm the hold-back again once nothing has been ready for a while.
        if self.design.rearm:
            self.quiet = 0 if waiting else self.quiet + 1
            if self.quiet >= self.design.rearm:
                self.primed = False
                self.first_ready = None
                self.quiet = 0
        if t <= self.hold_until:
            return True

        pairs = [(s, k) for s in range(SLICES) for k in range(4)]
        for step in range(len(pairs)):
            target, cls = pairs[(self.arbiter_pointer + step) % len(pairs)]
            size = 3 if cls == DATA else 1
            has = []
            for vc in (0, 1):
                key = (target, 2 * cls + vc)
                if self.ready[key] and self._credit(key, t) >= size:
                    if self.design.held_read == "refuse" and self._held_at_read(target, t, self.ready[key][0]):
                        continue
                    has.append(vc)
            if not has:
                continue
            if cls == REQUEST and self.pending[target] == 0:
                continue
            if self._blocked(target, t, size):
                continue
            vc = (self.last_vc[(target, cls)] ^ 1) if len(has) == 2 else has[0]
            self._grant(target, cls, vc, t)
            self.arbiter_pointer = (target * 4 + cls + 1) % len(pairs)
            return True
        return False

    def _grant(self, target, cls, vc, t):
        key = (target, 2 * cls + vc)
        message = self.ready[key].popleft()
        queue = self.queues[key]
        assert queue[0] is message
        queue.popleft()
        message.granted = t
        size = message.flits
        self.last_vc[(target, cls)] = vc
        self.hold_until = t + size - 1
        self.far_credit[key] = self._credit(key, t) - size
        self.returns[t][key] = 0
        self.issues[t] = message
        if cls == REQUEST:
            self.pending[target] -= 1
            self.refunds[t + REQUEST_TO_REFUND + target][target] += 1
        for index in range(size):
            read = t + ISSUE_TO_READ + target + index
            if index >= len(message.written) or read <= message.written[index]:
                self.unsafe.append((t, message.number, index))
            self.reads[target].add(read)
            self.read_flits[target][read] = (message, index)
            self.partition_back[t + ISSUE_TO_PARTITION + index][key] += 1
            self.stage.append((t + ISSUE_TO_RECEIVE - 1 + index, key, index))

    # link and far die

    def _transmit(self, t):
        """Send one word: the stage's oldest flit once it may go."""
        if not self.stage_started:
            if sum(1 for due, _, _ in self.stage if due <= t) < self.design.stage:
                return
            self.stage_started = True
        if not self.stage or self.stage[0][0] > t:
            return
        _, key, index = self.stage.popleft()
        receive = t + 1 + self.latency
        self.received[receive] = key
        if index == 0:
            self.first_head.setdefault(key[0], receive)
        self.coming[receive + FAR_OWED].append(key)

    def _far_die(self, t):
        """Credits owed to this die, two per far word, in the bench's round-robin order."""
        if t == self.link_up:
            for key in ((s, c) for s in range(SLICES) for c in range(CHANNELS)):
                self.owed[key] += ENTRIES_PER_CHANNEL
        for key in self.coming.pop(t, []):
            self.owed[key] += 1

        # The bench's pointer moves past each pair it takes and the loop steps on as well, so it skips a pair.
        found = 0
        for step in range(SLICES * CHANNELS):
            if found == 2:
                break
            pair = (self.owed_pointer + step) % (SLICES * CHANNELS)
            key = (pair // CHANNELS, pair % CHANNELS)
            if self.owed[key] == 0 or key[1] in self.far_hold:
                continue
            self.owed[key] -= 1
            found += 1
            self.owed_pointer = (pair + 1) % (SLICES * CHANNELS)
            back = t + FAR_TO_RETURN + self.latency - self.design.loop_cut
            self.returns[back][key] = self.returns[back].get(key, 0) + 1

    def _settle_credits(self, t):
        for key, count in self.returns.pop(t, {}).items():
            self.far_credit[key] += count

    # idle-word causes

    def _cause(self, t):
        """Why the arbiter issued nothing in cycle t, from the head of each slice and channel."""
        reached = 0
        for key, queue in self.queues.items():
            if not queue:
                continue
            message = queue[0]
            if len(message.offered) < message.flits:
                continue
            if message.offered[-1] + OFFER_TO_PICK + self.nominal(message) > t:
                continue
            reached = max(reached, 1)
            if message.eligible is None or message.eligible > t:
                continue
            reached = max(reached, 2)
            if self._credit(key, t) < message.flits:
                continue
            reached = max(reached, 3)
            if self._blocked(message.slice, t, message.flits):
                continue
            if self.design.held_read == "refuse" and self._held_at_read(message.slice, t, message):
                continue
            reached = 4
        return CAUSES[reached]

    def nominal(self, message):
        """Fewest cycles from the pick of a message's last flit to its first possible grant."""
        delay = PICK_TO_WRITE + message.slice + WRITE_TO_NOTICE + NOTICE_TO_ISSUE
        if message.cls == REQUEST:
            delay += 1
        if self.design.equal_delay:
            delay = max(delay, self.design.equal_delay - (message.flits - 1 if self.design.whole_data else 0))
        return delay

    # run

    def run(self, end):
        start = min(message.queued for message in self.messages) - 1
        if self.link_up is not None:
            start = min(start, self.link_up)
        for t in range(start, end):
            for target in range(SLICES):
                self._port(target, t)
            busy = self._arbitrate(t)
            if not busy and t not in self.issues:
                self.causes[t] = self._cause(t)
            self._settle_credits(t)
            self._steer(t)
            self._mesh_stop(t)
            self._transmit(t)
            self._far_die(t)
        return self

    def idle_words(self, first, last):
        """Idle words at the far die's receive pins in [first, last), by cause of the grant cycle."""
        counts = dict.fromkeys(CAUSES, 0)
        counts["stage"] = 0
        offset = ISSUE_TO_RECEIVE + self.latency
        for word in range(first, last):
            if word in self.received:
                continue
            grant = word - offset
            cause = self.causes.get(grant)
            if cause is None or self.design.stage:
                counts["stage" if self.design.stage else "arbitration"] += 1
            else:
                counts[cause] += 1
        return counts

    def figures(self, first, last):
        """Latency, hold and backlog of the grants whose words fall in [first, last)."""
        offset = ISSUE_TO_RECEIVE + self.latency
        start, end = first - offset, last - offset
        granted = [message for message in self.messages
                   if message.granted is not None and start <= message.granted < end]
        latency = sorted(message.granted - message.picked[-1] for message in granted)
        wait = sorted(message.granted - message.eligible for message in granted)
        holds = [leave - arrive for target, arrive, leave in self.holds if start <= arrive < end]
        backlog = [self.backlog.get(t, 0) for t in range(start, end)]

        def spread(values):
            if not values:
                return (0.0, 0, 0)
            return (sum(values) / len(values), values[min(len(values) - 1, int(0.99 * len(values)))], values[-1])

        return {"latency": spread(latency), "wait": spread(wait),
                "held": sum(1 for hold in holds if hold), "longest_hold": max(holds, default=0),
                "backlog": (sum(backlog) / max(1, len(backlog)), max(backlog, default=0))}

    def restart(self, first, last, span=50):
        """Idle words before the first pause, up to the restart's earliest word, in its first span words and after."""
        offset = ISSUE_TO_RECEIVE + self.latency
        nominal = OFFER_TO_PICK + PICK_TO_WRITE + WRITE_TO_NOTICE + NOTICE_TO_ISSUE + offset
        pause, resume, _ = self.pauses[0]
        resumed = min(message.offered[0] for message in self.messages
                      if message.offered and message.offered[0] >= resume)
        paused = pause + nominal
        restarted = resumed + nominal

        def idle(low, high):
            return sum(1 for word in range(max(low, first), min(high, last)) if word not in self.received)

        return {"before": idle(first, paused), "paused": idle(paused, restarted),
                "start_up": idle(restarted, restarted + span), "after": idle(restarted + span, last),
                "restart": restarted}

    def grant_gaps(self, first, last):
        """Arbiter cycles without a grant whose words would fall in [first, last), by cause."""
        counts = dict.fromkeys(CAUSES, 0)
        offset = ISSUE_TO_RECEIVE + self.latency
        for grant, cause in self.causes.items():
            if first <= grant + offset < last:
                counts[cause] += 1
        return counts


def simulate(traffic, design, window=0):
    """Run one design over a trace and count the idle words of its measured window."""
    first, last = traffic.windows[window]
    path = TransmitPath(traffic, design)
    path.run(last + 256)

    # The workload's window opens only once every slice has carried a head, which a later first grant moves.
    if traffic.sustained:
        slices = {message.slice for message in traffic.messages}
        seen = max(path.first_head.get(target, last) for target in slices) + 1
        if seen > first:
            last += seen - first
            first = seen
    path.window = (first, last)
    return path, path.idle_words(first, last)
