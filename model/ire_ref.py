#!/usr/bin/env python3
"""Reference model of the interleave-set rebuild and remap engine: way decode, steering and line copy."""

import argparse
import random
import sys

ADDRESS_BITS = 52
LINE_SHIFT = 6
LINE_BYTES = 64
FULL_BYTE_ENABLE = (1 << LINE_BYTES) - 1
WAYS_VALUES = (1, 2, 3, 4, 6, 8, 12, 16)
GRANULARITY_SHIFTS = tuple(range(8, 15))
ROW_LINES = 64
WINDOW_ROWS = 256

IDLE, SWEEP, RUN, DONE = "IDLE", "SWEEP", "RUN", "DONE"
OLD, NEW, HELD = "old", "new", "held"
FREE, READING, FILLED, WRITING = "FREE", "READING", "FILLED", "WRITING"

# Faults that the self-test plants in the model to prove that it can fail
PLANTED_FAULTS = ("group-shift", "residue-carry", "low-bits", "partial-poison", "queue-no-force",
                  "queue-split-pair")

QUEUE_DEPTH = 4
FORCE_AFTER = 2
WEST_ORDER = {"ndr": ("live", "config", "replay"), "drs": ("live", "config")}


# Way decode

def ways_split(ways):
    if ways not in WAYS_VALUES:
        raise ValueError(f"ways {ways} is not supported")
    three = ways % 3 == 0
    power = ways // 3 if three else ways
    return power.bit_length() - 1, three


def mod3_residue_tree(value, width, fault=None):
    # Same shape as the hardware: every two-bit digit is its own residue, since 4 is 1 modulo 3
    residues = []
    for position in range(0, width, 2):
        digit = (value >> position) & 3
        residues.append(0 if digit == 3 else digit)
    while len(residues) > 1:
        paired = []
        for index in range(0, len(residues) - 1, 2):
            total = residues[index] + residues[index + 1]
            if fault == "residue-carry":
                total &= 1 if total == 3 else 3
            paired.append(total - 3 if total >= 3 else total)
        if len(residues) % 2:
            paired.append(residues[-1])
        residues = paired
    return residues[0] if residues else 0


def decode_way(ways, granularity, address, fault=None):
    if granularity not in GRANULARITY_SHIFTS:
        raise ValueError(f"granularity shift {granularity} is not supported")
    k, three = ways_split(ways)
    address &= (1 << ADDRESS_BITS) - 1

    low_shift = granularity + 1 if fault == "low-bits" else granularity
    way_low = (address >> low_shift) & ((1 << k) - 1)
    if not three:
        return way_low

    group_shift = granularity if fault == "group-shift" else granularity + k
    upper = address >> group_shift
    group = mod3_residue_tree(upper, ADDRESS_BITS - group_shift, fault)
    return (group << k) | way_low


def decode_way_by_division(ways, granularity, address):
    # With ways = 3 * 2^k the granule number modulo ways is group * 2^k + way_low, so one remainder does both
    address &= (1 << ADDRESS_BITS) - 1
    return (address >> granularity) % ways


def decode_port(ways, granularity, ports, address, fault=None):
    way = decode_way(ways, granularity, address, fault)
    return (ports >> (4 * way)) & 0xF


# Steering

def window_rows(watermark, window_end_row=None):
    first = watermark >> LINE_SHIFT
    last = first + WINDOW_ROWS if window_end_row is None else window_end_row
    return first, last


def in_window(line, watermark, window_end_row=None):
    first, last = window_rows(watermark, window_end_row)
    return first <= (line >> LINE_SHIFT) < last


def steer(state, line, base, limit, watermark, issue_pointer, done, is_write, full_line,
          window_end_row=None):
    """Return (target, mark_done, take_table_entry) for one live request.

    done is a set (or any container) of lines whose done bit is set. window_end_row lets a caller
    model a far end that lags while a row clear is still queued.
    """
    if state in (IDLE, SWEEP):
        return OLD, False, is_write and state == SWEEP
    if state == DONE:
        return NEW, False, False
    if not base <= line < limit:
        return NEW, False, False

    inside = in_window(line, watermark, window_end_row)
    if line < watermark or (inside and line in done):
        return NEW, False, False
    if is_write and full_line and line > issue_pointer and inside:
        return NEW, True, False
    if line >= issue_pointer:
        return OLD, False, is_write
    return HELD, False, False


class DoneBitmap:
    """Done bits as the two macros hold them, so a line aliases every line 256 rows away."""

    def __init__(self):
        self.rows = [0] * WINDOW_ROWS

    @staticmethod
    def place(line):
        return (line >> LINE_SHIFT) % WINDOW_ROWS, line % ROW_LINES

    def mark(self, line):
        row, bit = self.place(line)
        self.rows[row] |= 1 << bit

    def clear_row(self, row):
        self.rows[row % WINDOW_ROWS] = 0

    def __contains__(self, line):
        row, bit = self.place(line)
        return bool((self.rows[row] >> bit) & 1)


class BitmapQueue:
    """Write queue of one bitmap macro, one call per cycle.

    An entry is [row, reads]: reads counts the cycles in which its row was read while it waited.
    """

    def __init__(self, fault=None):
        self.fault = fault
        self.entries = [None] * QUEUE_DEPTH

    def occupancy(self):
        return sum(entry is not None for entry in self.entries)

    def cycle(self, rows, read_row):
        """Events for rows arrive while read_row (or None) is read. Returns (stall, refused rows)."""
        forced = [index for index, entry in enumerate(self.entries)
                  if entry and entry[1] >= FORCE_AFTER and self.fault != "queue-no-force"]
        if forced:
            written = forced[0]
            read_row = None
        else:
            written = next((index for index, entry in enumerate(self.entries)
                            if entry and entry[0] != read_row), None)
        for index, entry in enumerate(self.entries):
            if entry and index != written and entry[0] == read_row:
                entry[1] = min(entry[1] + 1, FORCE_AFTER)

        # events join their row's entry, else take the lowest entry that was free at the start
        held = {index: entry[0] for index, entry in enumerate(self.entries) if entry}
        free = [index for index, entry in enumerate(self.entries) if entry is None]
        refilled = False
        taken = set()
        refused = []
        for row in rows:
            hits = [index for index, held_row in held.items() if held_row == row]
            if hits:
                refilled |= written in hits
                continue
            if row in taken and self.fault != "queue-split-pair":
                continue
            if not free:
                refused.append(row)
                continue
            self.entries[free.pop(0)] = [row, 0]
            taken.add(row)
        if written is not None:
            if refilled:
                self.entries[written][1] = 0
            else:
                self.entries[written] = None
        return bool(forced), refused


def west_grant(channel, last, waiting):
    """Source granted on ha_ndr or ha_drs: the first waiting one after the last grant.

    After a core reset last is "live", so a configuration answer goes ahead of live traffic.
    """
    order = WEST_ORDER[channel]
    start = order.index(last) + 1
    for step in range(len(order)):
        source = order[(start + step) % len(order)]
        if source in waiting:
            return source
    return None


# Line copy

def apply_write(value, poison, byte_enable, data, write_poison):
    """Memory view of one write to a line: bytes under byte_enable change, poison as the target keeps it."""
    merged = bytearray(value)
    for byte in range(LINE_BYTES):
        if (byte_enable >> byte) & 1:
            merged[byte] = data[byte]
    if byte_enable == FULL_BYTE_ENABLE:
        return bytes(merged), write_poison
    return bytes(merged), poison or write_poison


class CopyEntry:
    """One copy-buffer entry as the engine keeps it, from the old read to the completion of the new write."""

    def __init__(self, fault=None):
        self.fault = fault
        self.state = FREE
        self.line = None
        self.data = bytearray(LINE_BYTES)
        self.poison = False
        self.redo = False
        self.held_mask = 0
        self.writes_sent = []

    def issue_read(self, line):
        assert self.state == FREE
        self.state = READING
        self.line = line
        self.data = bytearray(LINE_BYTES)
        self.poison = False
        self.redo = False
        self.held_mask = 0

    def merge(self, byte_enable, data, write_poison):
        assert self.state in (READING, FILLED, WRITING)
        for byte in range(LINE_BYTES):
            if (byte_enable >> byte) & 1:
                self.data[byte] = data[byte]
        if byte_enable == FULL_BYTE_ENABLE:
            self.poison = write_poison
        elif self.fault != "partial-poison":
            self.poison = self.poison or write_poison
        if self.state == READING:
            self.held_mask |= byte_enable
        if self.state == WRITING:
            self.redo = True

    def fill(self, old_data, old_poison):
        assert self.state == READING
        write_mask = FULL_BYTE_ENABLE & ~self.held_mask
        for byte in range(LINE_BYTES):
            if (write_mask >> byte) & 1:
                self.data[byte] = old_data[byte]
        # Old poison counts only where some old byte is written, so a full merge ahead of it wins
        if write_mask:
            self.poison = self.poison or old_poison
        self.state = FILLED

    def issue_write(self):
        assert self.state == FILLED
        self.state = WRITING
        self.redo = False
        self.writes_sent.append((bytes(self.data), self.poison))

    def complete(self, merge_in_flight=False):
        """Completion of the new write. Returns True when the line is done and the entry is free.

        merge_in_flight is a merge to this entry in the E registers in the same cycle, which counts as
        redo because its data missed the write that is completing.
        """
        assert self.state == WRITING
        if self.redo or merge_in_flight:
            self.state = FILLED
            self.redo = False
            return False
        self.state = FREE
        return True


# Self-test

def random_address(generator):
    choice = generator.randrange(4)
    if choice == 0:
        return generator.getrandbits(ADDRESS_BITS)
    if choice == 1:
        return (1 << ADDRESS_BITS) - 1 - generator.getrandbits(generator.randrange(1, 20))
    if choice == 2:
        return generator.getrandbits(generator.randrange(8, 24))
    return (1 << 51) | generator.getrandbits(generator.randrange(8, 51))


def check_decode(fault, generator, report):
    failures = 0
    for ways in WAYS_VALUES:
        for granularity in GRANULARITY_SHIFTS:
            k, _ = ways_split(ways)
            addresses = [0, (1 << ADDRESS_BITS) - 1]
            for multiple in (1, 2, 3, 4, ways, 2 * ways, 3 << k):
                addresses += [(multiple << granularity) - 1, multiple << granularity]
            addresses += [random_address(generator) for _ in range(400)]
            for address in addresses:
                expected = decode_way_by_division(ways, granularity, address)
                got = decode_way(ways, granularity, address, fault)
                if got != expected:
                    failures += 1
                    if failures <= 5:
                        report(f"decode ways {ways} g {granularity} addr {address:013x}: "
                               f"way {got}, division gives {expected}")
    return failures


def check_residue(fault, generator, report):
    failures = 0
    for width in (2, 3, 17, 38, 44):
        for _ in range(300):
            value = generator.getrandbits(width)
            if mod3_residue_tree(value, width, fault) != value % 3:
                failures += 1
                if failures <= 3:
                    report(f"residue of {value:x} over {width} bits is not {value % 3}")
    return failures


def random_write(generator):
    data = bytes(generator.getrandbits(8) for _ in range(LINE_BYTES))
    kind = generator.randrange(4)
    if kind == 0:
        byte_enable = FULL_BYTE_ENABLE
    elif kind == 1:
        byte_enable = 0xFF << (8 * generator.randrange(8))
    else:
        byte_enable = generator.getrandbits(LINE_BYTES) or 1
    return byte_enable, data, generator.random() < 0.3


def check_copy(fault, generator, report):
    """Random merges against one copy, compared with the writes applied in order to the old line."""
    failures = 0
    for trial in range(3000):
        old_data = bytes(generator.getrandbits(8) for _ in range(LINE_BYTES))
        old_poison = generator.random() < 0.3
        expected = (old_data, old_poison)
        entry = CopyEntry(fault)
        entry.issue_read(0)

        pending = [random_write(generator) for _ in range(generator.randrange(4))]
        cut = sorted(generator.randrange(len(pending) + 1) for _ in range(2))
        early, middle, late = pending[:cut[0]], pending[cut[0]:cut[1]], pending[cut[1]:]

        for write in early:
            entry.merge(*write)
            expected = apply_write(*expected, *write)
        entry.fill(old_data, old_poison)
        for write in middle:
            entry.merge(*write)
            expected = apply_write(*expected, *write)
        entry.issue_write()
        for write in late:
            entry.merge(*write)
            expected = apply_write(*expected, *write)
        while not entry.complete():
            entry.issue_write()

        if entry.writes_sent[-1] != expected:
            failures += 1
            if failures <= 3:
                report(f"copy trial {trial}: last write sent differs from the writes applied in order "
                       f"(poison {entry.writes_sent[-1][1]} against {expected[1]})")
    return failures


def check_steering(report):
    """Hand-worked cases for rules 1 to 4 and the window."""
    base, limit = 0x1000, 0x1000 + 70000
    watermark, issue_pointer = 0x1010, 0x1040
    done = DoneBitmap()
    for line in (0x1005, 0x1012, 0x1044):
        done.mark(line)
    window_end = ((watermark >> LINE_SHIFT) + WINDOW_ROWS) * ROW_LINES
    cases = [
        ((IDLE, 0x1020, True, True), (OLD, False, False)),
        ((SWEEP, 0x1020, True, False), (OLD, False, True)),
        ((DONE, 0x1020, False, False), (NEW, False, False)),
        ((RUN, 0x0FFF, False, False), (NEW, False, False)),
        ((RUN, 0x100F, False, False), (NEW, False, False)),
        ((RUN, 0x1011, False, False), (HELD, False, False)),
        ((RUN, 0x1012, False, False), (NEW, False, False)),
        ((RUN, 0x1012, True, False), (NEW, False, False)),
        ((RUN, 0x103F, True, True), (HELD, False, False)),
        ((RUN, 0x1040, True, True), (OLD, False, True)),
        ((RUN, 0x1041, True, True), (NEW, True, False)),
        ((RUN, 0x1041, True, False), (OLD, False, True)),
        ((RUN, 0x1044, False, False), (NEW, False, False)),
        ((RUN, window_end - 1, True, True), (NEW, True, False)),
        ((RUN, window_end, True, True), (OLD, False, True)),
        ((RUN, 0x1005 + WINDOW_ROWS * ROW_LINES, False, False), (OLD, False, False)),
        ((RUN, 0x1012 + WINDOW_ROWS * ROW_LINES, True, True), (OLD, False, True)),
    ]
    failures = 0
    for (state, line, is_write, full_line), expected in cases:
        got = steer(state, line, base, limit, watermark, issue_pointer, done, is_write, full_line)
        if got != expected:
            failures += 1
            report(f"steer {state} line {line:x} write {is_write} full {full_line}: {got}, expected {expected}")
    return failures


def run_queue(queue, reads, marks, copy_rows):
    """Drive one macro's queue with D's reads, marks from D's writes and a copy mark row per cycle.

    reads is D's row per request, marks the requests that are rule-2 writes. A write's mark reaches
    the queue two cycles after D, and D holds its request through a stall cycle.
    Returns (stall cycles, refused events, largest occupancy).
    """
    pending = {}
    position = 0
    stalls = 0
    refused = 0
    largest = 0
    cycle = 0
    while position < len(reads) or pending:
        rows = [copy_rows[cycle]] if cycle < len(copy_rows) and copy_rows[cycle] is not None else []
        rows += pending.pop(cycle, [])
        read_row = reads[position] if position < len(reads) else None
        stall, lost = queue.cycle(rows, read_row)
        for row in lost:
            pending.setdefault(cycle + 1, []).append(row)
        refused += len(lost)
        largest = max(largest, queue.occupancy())
        if stall or lost:
            stalls += 1
        elif position < len(reads):
            if position in marks:
                pending.setdefault(cycle + 2, []).append(reads[position])
            position += 1
        cycle += 1
    return stalls, refused, largest


def check_bitmap_queue(fault, report):
    """The two stall bounds of the interface, on one macro whose rows are even numbers."""
    failures = 0

    # Copy marks on row 0 all along. Rows 2 to 10 each get a write, then reads in every other cycle
    # that alternate with row 12, so each row costs one forced write and never fills the queue.
    reads = []
    marks = set()
    for row in range(2, 12, 2):
        marks.add(len(reads))
        reads.append(row)
        for _ in range(4):
            reads += [12, row]
    stalls, refused, largest = run_queue(BitmapQueue(fault), reads, marks, [0] * 200)
    if stalls != 5 or refused or largest > 3:
        failures += 1
        report(f"queue behind copy marks: {stalls} stall cycles for 5 rows, {refused} refused, "
               f"{largest} entries at most")

    # Copy marks and writes both mark row 4 while D alternates it with row 6: the marks of one cycle
    # share one entry, which is written whenever row 4 is not read, so nothing stalls.
    reads = [4, 6] * 30
    marks = set(range(0, 60, 2))
    for lead in range(4):
        stalls, refused, largest = run_queue(BitmapQueue(fault), reads, marks, [None] * lead + [4] * 60)
        if stalls or refused:
            failures += 1
            report(f"marks shared in one row, lead {lead}: {stalls} stall cycles, {refused} refused")

    # round robin on the west response channels
    cases = [(("drs", "live", {"live", "config"}), "config"),
             (("drs", "config", {"live", "config"}), "live"),
             (("ndr", "live", {"live", "config", "replay"}), "config"),
             (("ndr", "config", {"live", "replay"}), "replay"),
             (("ndr", "replay", {"config", "replay"}), "config")]
    for arguments, expected in cases:
        if west_grant(*arguments) != expected:
            failures += 1
            report(f"west grant {arguments}: {west_grant(*arguments)}, expected {expected}")
    return failures


def self_test(fault=None, seed=1):
    generator = random.Random(seed)
    messages = []
    report = messages.append
    failures = check_residue(fault, generator, report)
    failures += check_decode(fault, generator, report)
    failures += check_copy(fault, generator, report)
    failures += check_steering(report)
    failures += check_bitmap_queue(fault, report)
    for message in messages:
        print(f"FAIL {message}")
    print(f"self-test {'FAILED' if failures else 'passed'}: {failures} mismatches"
          + (f" with planted fault {fault}" if fault else ""))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true", help="check the model against independent forms")
    parser.add_argument("--plant", choices=PLANTED_FAULTS, help="run the self-test with this fault in the model")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--decode", nargs=4, metavar=("WAYS", "G", "PORTS", "ADDR"),
                        help="print the port of one address (PORTS and ADDR in hex)")
    arguments = parser.parse_args()

    if arguments.decode:
        ways, granularity, ports, address = arguments.decode
        print(f"{decode_port(int(ways), int(granularity), int(ports, 16), int(address, 16)):x}")
        return 0
    if arguments.self_test or arguments.plant:
        return self_test(arguments.plant, arguments.seed)
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
