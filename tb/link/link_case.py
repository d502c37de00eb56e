#!/usr/bin/env python3
# ============================================================================
# link_case.py  Directed input-link records and expected seed blocks
# ============================================================================
"""Record stream of one input port and the seed blocks the receiver must
deliver for it, after its resume rules for CRC, sequence and frame errors."""

import argparse
import os
import random


def crc32_words(words):
    crc = 0xFFFFFFFF
    for word in words:
        for bit in range(31, -1, -1):
            feedback = ((crc >> 31) ^ (word >> bit)) & 1
            crc = ((crc << 1) & 0xFFFFFFFF) ^ (0x04C11DB7 if feedback else 0)
    return crc


def later(a, b):
    difference = (a - b) & 0xFFFF
    return 1 <= difference <= 0x7FFF


def seed_payload(rng, candidates):
    inner = [rng.getrandbits(18) for _ in range(8)]
    hits = [(rng.getrandbits(18), rng.getrandbits(2)) for _ in range(candidates)]
    stream = 0
    for j, value in enumerate(inner):
        stream |= value << (18 * j)
    stream |= candidates << 144
    for i, (coordinate, tag) in enumerate(hits):
        stream |= (coordinate | (tag << 18)) << (149 + 20 * i)
    length = (149 + 20 * candidates + 31) // 32
    words = [(stream >> (32 * k)) & 0xFFFFFFFF for k in range(length)]
    return words, inner, hits


def seed_rows(inner, hits, descriptor):
    rows = [0] * 8
    for j in range(8):
        rows[j // 4] |= inner[j] << (18 * (j % 4))
    tags = 0
    mask = 0
    for i, (coordinate, tag) in enumerate(hits):
        rows[2 + i // 4] |= coordinate << (18 * (i % 4))
        tags |= tag << (2 * i)
        mask |= 1 << i
    rows[6] = tags | (mask << 32)
    rows[7] = descriptor
    return rows


def seed_descriptor(port, event, group, sector, index, count):
    return (event | (group << 16) | (sector << 24) | (port << 36)
            | ((index == 0) << 38) | ((index == count - 1) << 39)
            | (index << 40) | (count << 46))


def end_rows(port, event, incomplete, group_count):
    descriptor = (event | (port << 36) | (1 << 53) | (incomplete << 55)
                  | (group_count << 56))
    return [0] * 7 + [descriptor]


def build_records(rng, numbers, one_seed_groups=False):
    """Records of each event as (kind, fields, payload words)."""
    event_records = []
    for event in numbers:
        records = []
        groups = 2 if one_seed_groups else rng.randint(1, 3)
        for g in range(groups):
            count = 1 if one_seed_groups else rng.choice([1, 2, 5, rng.randint(1, 12)])
            sector = rng.getrandbits(12)
            records.append(("header", dict(event=event, group=g, count=count, sector=sector),
                            [(event << 16) | (g << 8) | count, sector]))
            for s in range(count):
                candidates = 16 if one_seed_groups else rng.choice([0, 16, rng.randint(0, 16)])
                words, inner, hits = seed_payload(rng, candidates)
                records.append(("seed", dict(inner=inner, hits=hits), words))
        records.append(("end", dict(event=event, groups=groups), [(event << 16) | (groups << 8)]))
        event_records.append(records)
    return event_records


# ----------------------------------------------------------------------------
# Frame errors in the control word
# ----------------------------------------------------------------------------
TYPE_CODES = {"header": 0, "seed": 1, "end": 2}

# A payload length that no record of the type may have
WRONG_LENGTH = {"header": 3, "seed": 16, "end": 2}


def control_word(kind, length, sequence, error=None):
    type_code = 3 if error == "type" else TYPE_CODES[kind]
    control = 0xD5000000 | (type_code << 22) | (length << 16) | sequence
    if error == "marker":
        control ^= 0x80000000
    return control


def spoiled_payload(kind, payload, error):
    if error != "length":
        return payload
    length = WRONG_LENGTH[kind]
    return (payload + [0] * length)[:length]


def event_and_count(text):
    event, _, count = text.partition(":")
    return int(event), int(count or 0)


def event_and_error(text):
    event, _, error = text.partition(":")
    if error not in ("marker", "length", "type"):
        raise argparse.ArgumentTypeError("%s: the error is marker, length or type" % text)
    return int(event), error


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--events", type=int, default=6)
    parser.add_argument("--port", type=int, default=0)
    parser.add_argument("--crc-error", type=int, action="append", default=[],
                        help="index of a record whose CRC word is corrupted")
    parser.add_argument("--sequence-error", type=int, action="append", default=[],
                        help="index of a record with a wrong sequence number")
    parser.add_argument("--error-after-end", type=event_and_error, action="append", default=[],
                        metavar="EVENT:ERROR",
                        help="the record after the end of event EVENT (counted from 0) has a "
                             "control word with a wrong marker, length or type")
    parser.add_argument("--error-after-seed", type=event_and_error, action="append", default=[],
                        metavar="EVENT:ERROR",
                        help="the record after the first seed of event EVENT has such a "
                             "control word")
    parser.add_argument("--no-end", type=int, action="append", default=[], metavar="EVENT",
                        help="event EVENT is sent without its end-of-event record")
    parser.add_argument("--no-seeds", type=event_and_count, action="append", default=[],
                        metavar="EVENT[:GROUPS]",
                        help="event EVENT is sent as its end-of-event record alone, with group "
                             "count GROUPS (0 unless given)")
    parser.add_argument("--first-event", type=int, metavar="NUMBER",
                        help="number of event 0, random unless given")
    parser.add_argument("--gap", type=event_and_count, action="append", default=[],
                        metavar="EVENT:SKIPPED",
                        help="SKIPPED event numbers are left out before event EVENT")
    parser.add_argument("--repeat", type=int, action="append", default=[], metavar="EVENT",
                        help="event EVENT has the number of the event before it")
    parser.add_argument("--one-seed-groups", action="store_true",
                        help="two groups an event, each one seed of 16 candidates")
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    number = rng.getrandbits(16)
    if arguments.first_event is not None:
        number = arguments.first_event

    # Event numbers with gaps and repeats
    gaps = dict(arguments.gap)
    numbers = []
    for e in range(arguments.events):
        number += gaps.get(e, 0) - (e in arguments.repeat)
        numbers.append(number & 0xFFFF)
        number += 1

    event_records = build_records(rng, numbers, arguments.one_seed_groups)
    port = arguments.port

    # Events without seeds or without an end, then control word errors
    for e, groups in arguments.no_seeds:
        event = event_records[e][-1][1]["event"]
        event_records[e] = [("end", dict(event=event, groups=groups),
                             [(event << 16) | (groups << 8)])]
    for e in arguments.no_end:
        event_records[e] = event_records[e][:-1]

    after_seed = dict(arguments.error_after_seed)
    after_end = dict(arguments.error_after_end)
    records = []
    control_errors = {}
    for e, event_list in enumerate(event_records):
        if e in after_seed:
            if len(event_list) < 3 or event_list[1][0] != "seed":
                parser.error("event %d has no seed" % e)
            control_errors[len(records) + 2] = after_seed[e]
        records += event_list
        if e in after_end:
            control_errors[len(records)] = after_end[e]
    if any(number >= len(records) for number in control_errors):
        parser.error("a control word error after the last record")

    lines = []
    rows = []
    sequence = rng.getrandbits(12)
    crc_errors = 0
    sequence_errors = 0
    framing_errors = 0
    seeds = 0

    accepting = False
    event_open = False
    last_closed = None
    event = group = count = sector = index = groups_received = 0

    # An event closed by an error has no group count
    def stop():
        nonlocal accepting, event_open, last_closed
        if accepting and event_open:
            rows.extend(end_rows(port, event, 1, 0))
            last_closed = event
            event_open = False
        accepting = False
        lines.append("# relock")

    for number, (kind, fields, payload) in enumerate(records):
        error = control_errors.get(number)
        payload = spoiled_payload(kind, payload, error)
        sent_sequence = sequence
        if number in arguments.sequence_error:
            sent_sequence = (sequence + 5) & 0xFFF
        control = control_word(kind, len(payload), sent_sequence, error)
        crc = crc32_words([control] + payload)
        if number in arguments.crc_error:
            crc ^= 0x00010000
        lines += ["%08x" % w for w in [control] + payload + [crc]]
        sequence = (sequence + 1) & 0xFFF

        if error is not None or number in arguments.crc_error or number in arguments.sequence_error:
            if error is not None:
                framing_errors += 1
            elif number in arguments.crc_error:
                crc_errors += 1
            else:
                sequence_errors += 1
            stop()
            continue

        # Record order in an accepted event
        if accepting:
            if event_open and index < count:
                in_order = kind == "seed"
            elif event_open:
                in_order = (kind == "header" and fields["event"] == event
                            and fields["group"] == group + 1) \
                    or (kind == "end" and fields["event"] == event)
            else:
                in_order = later(fields["event"], last_closed) \
                    and ((kind == "header" and fields["group"] == 0)
                         or (kind == "end" and fields["groups"] == 0))
            if not in_order:
                framing_errors += 1
                stop()
                continue

        if kind == "header":
            if not event_open and fields["group"] == 0 and (last_closed is None or later(fields["event"], last_closed)):
                accepting = True
                event_open = True
                event = fields["event"]
                groups_received = 1
            elif accepting and event_open:
                groups_received += 1
            else:
                continue
            group, count, sector, index = fields["group"], fields["count"], fields["sector"], 0
        elif kind == "seed":
            if accepting:
                descriptor = seed_descriptor(port, event, group, sector, index, count)
                rows += seed_rows(fields["inner"], fields["hits"], descriptor)
                index += 1
                seeds += 1
        else:
            # An event without seeds closes outside an open event
            if accepting and not event_open:
                groups_received = 0
            if accepting:
                rows += end_rows(port, fields["event"], int(fields["groups"] != groups_received),
                                 fields["groups"])
                event_open = False
                last_closed = fields["event"]
            elif last_closed is None or later(fields["event"], last_closed):
                rows += end_rows(port, fields["event"], int(fields["groups"] != 0),
                                 fields["groups"])
                last_closed = fields["event"]

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "port.words32"), "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(os.path.join(arguments.out, "expected.rows"), "w") as out:
        out.write("\n".join("%018x" % r for r in rows) + "\n")
    with open(os.path.join(arguments.out, "expected.counts"), "w") as out:
        out.write("%d %d %d %d\n" % (crc_errors, sequence_errors, seeds, framing_errors))
    print("link_case: %d records, %d rows, %d seeds, %d CRC, %d sequence and %d frame errors"
          % (len(records), len(rows), seeds, crc_errors, sequence_errors, framing_errors))


if __name__ == "__main__":
    main()
