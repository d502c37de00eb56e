#!/usr/bin/env python3
# ===========================================================================
# framer_vectors.py  Result stream and expected records for the framer
# ===========================================================================
"""Writes the directed result stream of the output framer testbench and the
record words that the framer must produce for it.

The records are built here from the output link format (control word,
payload packed from bit 0 of the first payload word, CRC-16 0x1021 from
0xFFFF) independently of the RTL.
"""

import argparse
import binascii
import os
import random

MARKER = 0xB
TYPE_HEADER, TYPE_TRACK, TYPE_NO_TRACK, TYPE_STATUS = 0, 1, 2, 3


def later(a, b):
    difference = (a - b) & 0xFFFF
    return 1 <= difference <= 0x7FFF


def crc16(words):
    """CRC-16 of 16-bit words, most significant bit first."""
    crc = 0xFFFF
    for word in words:
        for bit in range(15, -1, -1):
            feedback = ((crc >> 15) & 1) ^ ((word >> bit) & 1)
            crc = (crc << 1) & 0xFFFF
            if feedback:
                crc ^= 0x1021
    return crc


def pack(fields, words):
    value = 0
    for position, width, field in fields:
        assert 0 <= field < (1 << width), (position, width, field)
        value |= field << position
    assert value < (1 << (16 * words))
    return [(value >> (16 * i)) & 0xFFFF for i in range(words)]


class Descriptor:
    def __init__(self, event, group, sector, port, bank, first, last, index, count,
                 end_of_event=False, incomplete=0, group_count=0, set_count=0):
        self.event = event & 0xFFFF
        self.group = group
        self.sector = sector
        self.port = port
        self.bank = bank
        self.first = first
        self.last = last
        self.index = index
        self.count = count
        self.end_of_event = end_of_event
        self.incomplete = incomplete
        self.group_count = group_count
        self.set_count = set_count

    def word(self):
        value = self.event | self.group << 16 | self.sector << 24 | self.port << 36
        value |= self.bank << 37 | self.first << 38 | self.last << 39
        value |= self.index << 40 | self.count << 46
        value |= (1 if self.end_of_event else 0) << 53
        value |= self.incomplete << 55 | self.group_count << 56 | self.set_count << 64
        return value


class Result:
    def __init__(self, descriptor, track=0, set_index=0, hits=0, chi2=0, set_count=0,
                 parameters=(0, 0, 0, 0, 0), down=(0, 0)):
        self.descriptor = descriptor
        self.track = track
        self.set_index = set_index
        self.hits = hits
        self.chi2 = chi2
        self.set_count = set_count
        self.parameters = parameters
        self.down = down

    def line(self):
        parameter_bits = 0
        for i, value in enumerate(self.parameters):
            parameter_bits |= (value & 0x3FFFF) << (18 * i)
        value = self.descriptor.word()
        value |= parameter_bits << 72
        value |= self.chi2 << 162 | self.hits << 186 | self.set_count << 206
        value |= self.set_index << 210 | self.track << 213
        value |= self.down[0] << 214 | self.down[1] << 215
        return "%054x" % value


class Framer:
    """Record rules of the output framer."""

    FILL_LIMIT = 256

    def __init__(self):
        self.sequence = 0
        self.records = []
        self.origin = None
        self.closed = [None, None]
        self.open = [False, False]
        self.group = [None, None]
        self.next_seed = [0, 0]
        self.event = [None, None]
        self.groups = [0, 0]
        self.intact = [False, False]
        self.retired_seeds = [0, 0]
        self.retired_groups = [0, 0]

    def record(self, kind, payload):
        control = MARKER << 12 | kind << 10 | len(payload) << 6 | self.sequence
        self.sequence = (self.sequence + 1) & 0x3F
        words = [control] + payload
        self.records.append(words + [crc16(words)])

    def status(self, port, event, incomplete, received, count):
        self.record(TYPE_STATUS, pack([(0, 16, event), (16, 1, port), (17, 1, incomplete),
                                       (18, 8, received), (26, 8, count)], 3))

    def received(self, port, event):
        return self.groups[port] if self.event[port] == event else 0

    def close_open(self, port):
        if self.open[port]:
            self.retired_groups[port] += 1
            self.open[port] = False

    def fill(self, port, target):
        """Incomplete status records up to the target, or a jump past a
        gap wider than the fill limit."""
        while later(target, self.closed[port]):
            span = (target - self.closed[port]) & 0xFFFF
            active = self.event[port]
            if span > self.FILL_LIMIT:
                if (active is not None and later(active, self.closed[port])
                        and not later(active, target)):
                    step = active
                else:
                    self.closed[port] = target
                    continue
            else:
                step = (self.closed[port] + 1) & 0xFFFF
            self.status(port, step, 1, self.received(port, step), 0)
            self.closed[port] = step
            if active == step:
                self.close_open(port)
                self.event[port] = None

    def take(self, result):
        d = result.descriptor
        port = d.port
        other = 1 - port
        if self.origin is None:
            self.origin = (d.event - 1) & 0xFFFF
            self.closed = [self.origin, self.origin]
        if later(d.event, (self.closed[port] + 1) & 0xFFFF):
            self.fill(port, (d.event - 1) & 0xFFFF)

        if d.end_of_event:
            if self.event[port] == d.event:
                complete = (self.intact[port] and not self.open[port]
                            and self.groups[port] == d.group_count)
            else:
                complete = d.group_count == 0
            received = self.received(port, d.event)
            self.close_open(port)
            if later(d.event, self.closed[port]):
                self.status(port, d.event, int(d.incomplete or not complete), received,
                            d.group_count)
                self.closed[port] = d.event
            if self.event[port] == d.event:
                self.event[port] = None
            if result.down[other] and later(d.event, self.closed[other]):
                self.fill(other, d.event)
            return

        new_group = (d.first or not self.open[port]
                     or self.group[port] != (d.event, d.group))
        new_event = self.event[port] != d.event
        if new_event:
            intact = d.group == 0 and d.index == 0
        elif new_group:
            last_group = self.group[port][1] if self.group[port] else 0
            intact = (self.intact[port] and not self.open[port]
                      and d.group == (last_group + 1) & 0xFF and d.index == 0)
        else:
            intact = self.intact[port] and d.index == self.next_seed[port]
        if new_group:
            self.close_open(port)
        if new_event:
            self.event[port] = d.event
            self.groups[port] = 1 if new_group else 0
        elif new_group:
            self.groups[port] = min(self.groups[port] + 1, 255)
        if new_group:
            self.record(TYPE_HEADER, pack([(0, 1, port), (1, 8, d.group), (9, 7, d.count),
                                           (16, 16, d.event), (32, 12, d.sector),
                                           (44, 1, d.bank)], 3))
        if result.track:
            fields = [(0, 1, port), (1, 8, d.group), (9, 7, d.index),
                      (16, 3, result.set_index), (19, 20, result.hits), (39, 24, result.chi2)]
            for i, value in enumerate(result.parameters):
                fields.append((63 + 18 * i, 18, value & 0x3FFFF))
            self.record(TYPE_TRACK, pack(fields, 10))
        else:
            self.record(TYPE_NO_TRACK, pack([(0, 1, port), (1, 8, d.group), (9, 7, d.index),
                                              (16, 4, result.set_count)], 2))
        self.retired_seeds[port] += 1
        self.intact[port] = intact
        self.group[port] = (d.event, d.group)
        self.next_seed[port] = (d.index + 1) & 0x3F
        if d.last:
            self.retired_groups[port] += 1
            self.open[port] = False
        else:
            self.open[port] = True


# ---------------------------------------------------------------------------
# Scenario
# ---------------------------------------------------------------------------

def seeds(generator, port, event, group, sector, count, bank=0, down=(0, 0), stop=None):
    """Results of one group, cut after `stop` seeds when given."""
    results = []
    for index in range(count if stop is None else stop):
        descriptor = Descriptor(event, group, sector, port, bank, int(index == 0),
                                int(index == count - 1), index, count)
        track = generator.random() < 0.7
        results.append(Result(
            descriptor,
            track=int(track),
            set_index=generator.randrange(8),
            hits=generator.getrandbits(20),
            chi2=generator.getrandbits(24),
            set_count=generator.randrange(9),
            parameters=tuple(generator.getrandbits(18) for _ in range(5)),
            down=down))
    return results


def end_of_event(port, event, group_count, incomplete=0, down=(0, 0)):
    return Result(Descriptor(event, 0, 0, port, 0, 0, 0, 0, 0, True, incomplete, group_count),
                  down=down)


def interleave(generator, a, b):
    merged = []
    while a or b:
        source = a if (a and (not b or generator.random() < 0.5)) else b
        merged.append(source.pop(0))
    return merged


def scenario(generator):
    stream = []

    # two ports with overlapping groups, event 10
    a = seeds(generator, 0, 10, 0, 5, 3) + seeds(generator, 0, 10, 1, 9, 1)
    b = seeds(generator, 1, 10, 0, 5, 2) + seeds(generator, 1, 10, 1, 77, 4)
    stream += interleave(generator, a, b)
    stream += [end_of_event(0, 10, 2), end_of_event(1, 10, 2)]

    # truncated group on port A, closed by the next group and by the end of event
    a = seeds(generator, 0, 11, 0, 300, 3, bank=1, stop=1) + seeds(generator, 0, 11, 1, 301, 2, bank=1)
    a += seeds(generator, 0, 11, 2, 302, 4, bank=1, stop=2)
    b = seeds(generator, 1, 11, 0, 300, 1, bank=1)
    stream += interleave(generator, a, b)
    stream += [end_of_event(1, 11, 1), end_of_event(0, 11, 3, incomplete=1)]

    # port B goes down inside event 12, then its own late end of event
    stream += seeds(generator, 1, 12, 0, 12, 2)
    stream += seeds(generator, 0, 12, 0, 4095, 2)
    stream += [end_of_event(0, 12, 1, down=(0, 1)), end_of_event(1, 12, 1, 1, down=(0, 1))]

    # events 13 and 14 with port B down
    for event in (13, 14):
        stream += seeds(generator, 0, event, 0, 40 + event, 1, down=(0, 1))
        stream += seeds(generator, 0, event, 1, 41 + event, 1, down=(0, 1))
        stream += [end_of_event(0, event, 2, down=(0, 1))]

    # skipped events of port B reported after relock, already closed
    stream += [end_of_event(1, 13, 0, 1), end_of_event(1, 14, 0, 1)]

    # port A down while port B closes event 15
    stream += seeds(generator, 1, 15, 0, 15, 3, down=(1, 0))
    stream += [end_of_event(1, 15, 1, down=(1, 0))]
    stream += [end_of_event(0, 15, 0, 1)]

    # groups of one seed
    a = []
    b = []
    for group in range(6):
        a += seeds(generator, 0, 16, group, 100 + group, 1)
        b += seeds(generator, 1, 16, group, 200 + group, 1)
    stream += interleave(generator, a, b)
    stream += [end_of_event(0, 16, 6), end_of_event(1, 16, 6)]

    # event numbers across the wrap, in steps of less than half the range
    # and wider than the fill limit, so that no status is filled in
    for event in (0x4000, 0x8000, 0xC000, 0xFFFE, 0xFFFF, 0x0000, 0x0001):
        a = seeds(generator, 0, event, 0, 7, 2)
        b = seeds(generator, 1, event, 0, 8, 2)
        stream += interleave(generator, a, b)
        stream += [end_of_event(1, event, 1), end_of_event(0, event, 1)]

    # port B down across the wrap, then a stale end of event
    for event in (0x0002, 0x0003):
        stream += seeds(generator, 0, event, 0, 9, 1, down=(0, 1))
        stream += [end_of_event(0, event, 1, down=(0, 1))]
    stream += [end_of_event(1, 0xFFFF, 0, 1)]

    # a long mixed tail that wraps the sequence number several times, after
    # a jump of the numbering wider than the fill limit. Events 0x208 to
    # 0x20a are skipped on both ports, 0x20f on port B, the end of event of
    # 0x205 is lost on port B, and a seed in mid-group is lost on port A in
    # 0x203.
    for event in list(range(0x200, 0x208)) + list(range(0x20B, 0x218)):
        a = []
        b = []
        if event == 0x203:
            a = seeds(generator, 0, event, 0, 17, 3)
            del a[1]
        for group in range(generator.randrange(1, 4)):
            a += seeds(generator, 0, event, group + (event == 0x203), generator.randrange(4096),
                       generator.randrange(1, 7), bank=event & 1)
        if event != 0x20F:
            for group in range(generator.randrange(1, 4)):
                b += seeds(generator, 1, event, group, generator.randrange(4096),
                           generator.randrange(1, 7), bank=event & 1)
        count_a = len({r.descriptor.group for r in a})
        count_b = len({r.descriptor.group for r in b})
        stream += interleave(generator, a, b)
        stream += [end_of_event(0, event, count_a)]
        if event not in (0x205, 0x20F):
            stream += [end_of_event(1, event, count_b)]
    return stream


def never_locked(generator):
    """Port B is down from power-up, so its status follows port A's from
    the first event, until it locks and joins at group 0 of event 15."""
    stream = []
    for event in range(10, 15):
        stream += seeds(generator, 0, event, 0, 20 + event, 2, down=(0, 1))
        stream += seeds(generator, 0, event, 1, 40 + event, 1, down=(0, 1))
        stream += [end_of_event(0, event, 2, down=(0, 1))]
    for event in (15, 16):
        a = seeds(generator, 0, event, 0, 60 + event, 2)
        b = seeds(generator, 1, event, 0, 80 + event, 3)
        stream += interleave(generator, a, b)
        stream += [end_of_event(0, event, 1), end_of_event(1, event, 1)]
    return stream


def both_ports(generator, event, longest, end_b=True):
    """One or two groups of up to `longest` seeds on each port, then the
    end of event of each port."""
    a = []
    b = []
    for group in range(generator.randrange(1, 3)):
        a += seeds(generator, 0, event, group, generator.randrange(4096), generator.randrange(1, longest + 1))
    for group in range(generator.randrange(1, 3)):
        b += seeds(generator, 1, event, group, generator.randrange(4096), generator.randrange(1, longest + 1))
    count_a = len({r.descriptor.group for r in a})
    count_b = len({r.descriptor.group for r in b})
    stream = interleave(generator, a, b) + [end_of_event(0, event, count_a)]
    if end_b:
        stream += [end_of_event(1, event, count_b)]
    return stream


def long_run(generator):
    """Events 1000 to 1299 on both ports, so that a flush late in the run
    comes more than 256 events after the first."""
    stream = []
    for event in range(1000, 1300):
        stream += both_ports(generator, event, 2)
    return stream


def numbering_jumps(generator):
    """Events 100 to 111, 700 to 711 and 1500 to 1511 on both ports, so the
    upstream numbering jumps twice by more than the fill limit. Port B loses
    its end of event of 111, so the first jump closes that event."""
    stream = []
    for event in list(range(100, 112)) + list(range(700, 712)) + list(range(1500, 1512)):
        stream += both_ports(generator, event, 3, end_b=event != 111)
    return stream


def gap_without_seeds(generator):
    """Port A leaves out events 105 to 112, which port B carries, and sends
    113 as its end of event alone, so that slot closes 105 to 112 on port A.
    Both ports then jump from 116 to 23970, and port A again sends its end
    of event alone, with no status filled in."""
    stream = []
    for event in range(100, 105):
        stream += both_ports(generator, event, 3)
    for event in range(105, 113):
        stream += seeds(generator, 1, event, 0, generator.randrange(4096), 2)
        stream += [end_of_event(1, event, 1)]

    stream += [end_of_event(0, 113, 0)]
    stream += seeds(generator, 1, 113, 0, 113, 3) + [end_of_event(1, 113, 1)]
    for event in range(114, 117):
        stream += both_ports(generator, event, 3)

    stream += [end_of_event(0, 23970, 0)]
    stream += seeds(generator, 1, 23970, 0, 970, 2) + [end_of_event(1, 23970, 1)]
    for event in range(23971, 23974):
        stream += both_ports(generator, event, 3)
    return stream


SCENARIOS = {"directed": scenario, "never_locked": never_locked, "long": long_run,
             "jumps": numbering_jumps, "gap_without_seeds": gap_without_seeds}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--scenario", choices=sorted(SCENARIOS), default="directed")
    arguments = parser.parse_args()

    # the word CRC must agree with the byte-wise CRC of the same bits
    check = [0x3132, 0x3334, 0x3536, 0x3738, 0xB1C0]
    assert crc16(check) == binascii.crc_hqx(bytes.fromhex("3132333435363738b1c0"), 0xFFFF)

    generator = random.Random(arguments.seed)
    stream = SCENARIOS[arguments.scenario](generator)
    framer = Framer()
    for result in stream:
        framer.take(result)

    # every event that appears has one status record per port
    events = {}
    for record in framer.records:
        kind = (record[0] >> 10) & 3
        if kind == TYPE_HEADER:
            events.setdefault(record[2], [0, 0])
        elif kind == TYPE_STATUS:
            events.setdefault(record[1], [0, 0])[record[2] & 1] += 1
    for event, counts in events.items():
        assert counts == [1, 1], "event %04x has status records %s" % (event, counts)

    os.makedirs(arguments.directory, exist_ok=True)
    with open(os.path.join(arguments.directory, "results.hex"), "w") as handle:
        for result in stream:
            handle.write(result.line() + "\n")
    with open(os.path.join(arguments.directory, "records.hex"), "w") as handle:
        for record in framer.records:
            handle.write(" ".join("%04x" % word for word in record) + "\n")
    with open(os.path.join(arguments.directory, "words.hex"), "w") as handle:
        for record in framer.records:
            for word in record:
                handle.write("%04x\n" % word)
    with open(os.path.join(arguments.directory, "counts.txt"), "w") as handle:
        handle.write("%d %d %d\n" % (len(stream), sum(len(r) for r in framer.records),
                                     len(framer.records)))
        handle.write("%d %d %d %d\n" % (framer.retired_seeds[0], framer.retired_seeds[1],
                                        framer.retired_groups[0], framer.retired_groups[1]))

if __name__ == "__main__":
    main()
