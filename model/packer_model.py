#!/usr/bin/env python3
"""Packer reference model"""

import argparse
import random
import sys
from collections import deque

LINES = 256
BANKS = 8
LANES = 4
HALVES = 16
SKID_ENTRIES = 2
CREDIT_ROUND_TRIP = 6


class TraceError(Exception):
    pass


class FlitModel:
    """Expected flits from opens, elements and timeouts in handshake order."""

    def __init__(self):
        self.open_pointer = 0
        self.head = 0
        self.open_count = 0
        self.entries = {}
        self.flits = []
        self.counters = dict(elements=0, ingress_drops=0, open_drops=0,
                             bank_drops=0, timeouts=0, flits=0)

    # Open in slot order
    def open(self, line, mask):
        if line != self.open_pointer or self.open_count == LINES:
            self.counters["open_drops"] += 1
            return
        self.entries[line] = dict(expected=mask, written=0, data=[0] * HALVES)
        self.open_pointer = (self.open_pointer + 1) % LINES
        self.open_count += 1

    def open_not_chosen(self, line):
        return (line - self.head) % LINES < self.open_count and line in self.entries

    # Extract and check one element
    def element(self, tag, sector):
        line = (tag >> 8) & 0xFF
        size8 = (tag >> 7) & 1
        source = (tag >> 4) & 0x7
        half = tag & 0xF
        if size8 and (source & 1 or half & 1):
            self.counters["ingress_drops"] += 1
            return
        if not self.open_not_chosen(line):
            self.counters["ingress_drops"] += 1
            return
        self.counters["elements"] += 1

        # Write in the bank
        if size8:
            mask = 0b11 << half
            value = (sector >> (32 * source)) & (2**64 - 1)
            values = {half: value & 0xFFFFFFFF, half + 1: value >> 32}
        else:
            mask = 1 << half
            values = {half: (sector >> (32 * source)) & 0xFFFFFFFF}
        entry = self.entries[line]
        if mask & ~entry["expected"] or mask & entry["written"]:
            self.counters["bank_drops"] += 1
            return
        entry["written"] |= mask
        for position, value in values.items():
            entry["data"][position] = value

    # Release done head lines in order
    def release(self, timeout=False):
        while self.open_count:
            entry = self.entries[self.head]
            done = entry["expected"] & ~entry["written"] == 0
            if not done and not timeout:
                return
            if not done:
                self.counters["timeouts"] += 1
            data = 0
            for position in range(HALVES):
                if entry["written"] >> position & 1:
                    data |= entry["data"][position] << (32 * position)
            self.flits.append((self.head, data, not done))
            self.counters["flits"] += 1
            del self.entries[self.head]
            self.head = (self.head + 1) % LINES
            self.open_count -= 1
            timeout = False


def parse_number(text):
    return int(text, 0)


def read_trace(lines):
    """Parse 'CYCLE open LINE MASK', 'CYCLE element TAG SECTOR', 'CYCLE timeout'."""
    events = []
    for number, text in enumerate(lines, 1):
        text = text.split("#", 1)[0].strip()
        if not text:
            continue
        fields = text.split()
        try:
            cycle = int(fields[0])
            kind = fields[1]
            if kind == "open" and len(fields) == 4:
                arguments = (parse_number(fields[2]), parse_number(fields[3]))
            elif kind == "element" and len(fields) == 4:
                arguments = (parse_number(fields[2]), parse_number(fields[3]))
            elif kind == "timeout" and len(fields) == 2:
                arguments = ()
            else:
                raise ValueError(kind)
        except (ValueError, IndexError):
            raise TraceError(f"line {number}: cannot parse '{text}'")
        if events and cycle < events[-1][0]:
            raise TraceError(f"line {number}: cycle {cycle} goes backwards")
        events.append((cycle, kind, arguments))
    return events


def expected_flits(events):
    """Return the flits (line, data, timed out) and the counters of a trace."""
    model = FlitModel()
    order = {"open": 0, "element": 1, "timeout": 2}
    cycles = sorted({event[0] for event in events})
    for cycle in cycles:
        # Take opens before elements, so an element may share its open's cycle
        for _, kind, arguments in sorted((e for e in events if e[0] == cycle),
                                         key=lambda e: order[e[1]]):
            if kind == "open":
                model.open(*arguments)
            elif kind == "element":
                model.element(*arguments)
            else:
                model.release(timeout=True)
        model.release()
    return model.flits, model.counters


def format_flits(flits):
    return [f"flit {line} {data:0128x}" + (" timeout" if timed_out else "")
            for line, data, timed_out in flits]


class Port:
    def __init__(self):
        self.ready = True
        self.pin = None
        self.skid = deque()
        self.credits = [0] * BANKS


def throughput(queue_depth, traffic, cycles=20000, warmup=2000, seed=1):
    """Elements per kcycle written by the banks for one traffic pattern."""
    generator = random.Random(seed)
    ports = [Port() for _ in range(LANES)]
    for port in ports:
        port.credits = [queue_depth] * BANKS

    # Delay a load by two stages to the queue, and a pop by three to the counter
    to_queue = deque([[None] * LANES for _ in range(2)])
    to_counter = deque([[[] for _ in range(LANES)] for _ in range(3)])
    queues = [[deque() for _ in range(LANES)] for _ in range(BANKS)]
    last_winner = [LANES - 1] * BANKS
    written = 0

    for cycle in range(cycles):
        # Return credits popped two cycles ago
        for lane, banks in enumerate(to_counter.popleft()):
            for bank in banks:
                ports[lane].credits[bank] += 1
                assert ports[lane].credits[bank] <= queue_depth

        # Arbitrate each bank's queue heads
        popped = [[] for _ in range(LANES)]
        for bank in range(BANKS):
            for step in range(1, LANES + 1):
                lane = (last_winner[bank] + step) % LANES
                if queues[bank][lane]:
                    queues[bank][lane].popleft()
                    popped[lane].append(bank)
                    last_winner[bank] = lane
                    if cycle >= warmup:
                        written += 1
                    break
        to_counter.append(popped)

        # Enter the queues from the bank lane pin registers
        for lane, bank in enumerate(to_queue.popleft()):
            if bank is not None:
                queues[bank][lane].append(bank)
                assert len(queues[bank][lane]) <= queue_depth

        # Load the lane registers from the skid head or the pin register
        loads = [None] * LANES
        for lane, port in enumerate(ports):
            if port.skid and port.credits[port.skid[0]] > 0:
                loads[lane] = port.skid.popleft()
            if port.pin is not None:
                if loads[lane] is None and not port.skid and port.credits[port.pin] > 0:
                    loads[lane] = port.pin
                else:
                    port.skid.append(port.pin)
                assert len(port.skid) <= SKID_ENTRIES
            if loads[lane] is not None:
                port.credits[loads[lane]] -= 1
        to_queue.append(loads)

        # Handshake and register ready
        for lane, port in enumerate(ports):
            port.pin = None
            if port.ready:
                if traffic == "spread":
                    port.pin = (2 * lane + 1) % BANKS
                else:
                    port.pin = generator.randrange(BANKS)
            port.ready = len(port.skid) + (port.pin is not None) <= 1

    return 1000.0 * written / (cycles - warmup)


def throughput_table(depths=range(6, 13)):
    rows = []
    for depth in depths:
        rows.append((depth, throughput(depth, "spread"), throughput(depth, "random")))
    return rows


def main(argv=None):
    parser = argparse.ArgumentParser(description="Packer reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    flits = commands.add_parser("flits", help="print the expected flits of a trace")
    flits.add_argument("trace")
    flits.add_argument("--counters", action="store_true")
    commands.add_parser("throughput", help="print elements per kcycle against queue depth")
    arguments = parser.parse_args(argv)

    if arguments.command == "flits":
        with open(arguments.trace) as handle:
            try:
                events = read_trace(handle)
            except TraceError as error:
                print(f"{arguments.trace}: {error}", file=sys.stderr)
                return 1
        result, counters = expected_flits(events)
        for text in format_flits(result):
            print(text)
        if arguments.counters:
            for name, value in counters.items():
                print(f"counter {name} {value}")
        return 0

    print("queue_depth spread_elements_per_kcycle random_elements_per_kcycle")
    for depth, spread, uniform in throughput_table():
        print(f"{depth:11d} {spread:26.1f} {uniform:26.1f}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
