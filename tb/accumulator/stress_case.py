#!/usr/bin/env python3
# ============================================================================
# stress_case.py  Accumulator stress vectors with the model as reference
# ============================================================================
"""stress_case.py OUTDIR STYLE SEED [SLOTS]

Writes seed_blocks.rows, fit_slots.rows and registers.txt in the format of
the model's vector cases. Expected fit slots come from the model's
extraction. STYLE is one of:

  step_cap   flat row steps and repeated candidates, so every seed is cut
             at 32 steps, half of them just before a cell with a new set
  registers  random signed scales and steps and a random ANGLE_SHIFT, with
             candidates aimed at the accumulator window
  bin_gaps   four angles, each voted once on every layer, in an order where
             a cell is voted again 1, 2 or 3 candidates after its last vote
             in every row, so a vote lost to the bank read is a lost layer
"""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

from trackmodel import fixed, records  # noqa: E402

LIMIT = (1 << 17) - 1


def clamp(value):
    return max(-LIMIT - 1, min(LIMIT, value))


def coordinate_for(angle, scale):
    # Coordinate whose scaled value lands near the wanted angle
    return clamp((angle << 16) // scale) if scale else 0


def step_cap_seed(rng, registers):
    # Either counts 3, 2, 1, 1 in one column, or counts 2, 1, 1, 1 in column
    # 8 (exactly 32 steps) and one candidate a layer in column 9, whose new
    # set would be the 33rd step.
    inner = [rng.randrange(-20000, 20000) for _ in range(8)]
    reference = (inner[6] * registers.inv_r_ref) >> 16
    width = 1 << registers.angle_shift
    candidates = []
    if rng.randrange(2):
        counts = [3, 2, 1, 1]
        rng.shuffle(counts)
        groups = [(reference + width // 2, counts)]
    else:
        counts = [2, 1, 1, 1]
        rng.shuffle(counts)
        groups = [(reference + width // 2, counts), (reference + width + width // 2, [1, 1, 1, 1])]
    for angle, counts in groups:
        for layer in range(4):
            coordinate = coordinate_for(angle, registers.inv_r[layer])
            candidates += [(coordinate, layer)] * counts[layer]
    rng.shuffle(candidates)
    return inner, candidates


# Candidate orders over angles A to D (layers follow in the order of first
# use). Each order has every gap of 1, 2 and 3 between votes into one angle.
GAP_ORDERS = ("AABABCABCDCDBDCD", "ABACABCADBCDBDDC", "AAABCBDBCCDADBCD")


def bin_gaps_seed(rng, registers):
    inner = [rng.randrange(-20000, 20000) for _ in range(8)]
    reference = (inner[6] * registers.inv_r_ref) >> 16
    width = 1 << registers.angle_shift
    labels = rng.sample("ABCD", 4)
    angles = {label: reference + (2 * rank - 3) * 2 * width + width // 2
              for rank, label in enumerate(labels)}
    layers = {label: rng.sample(range(4), 4) for label in labels}
    candidates = []
    for label in rng.choice(GAP_ORDERS):
        layer = layers[label].pop()
        candidates.append((coordinate_for(angles[label], registers.inv_r[layer]), layer))
    return inner, candidates


def window_seed(rng, registers):
    inner = [rng.randrange(-20000, 20000) for _ in range(8)]
    reference = (inner[6] * registers.inv_r_ref) >> 16
    count = rng.choice([16, 16, 16, 12, 7, 1, 0])
    spread = 1 << (registers.angle_shift + rng.choice([1, 3, 6]))
    candidates = []
    for _ in range(count):
        layer = rng.randrange(4)
        angle = reference + rng.randrange(-spread, spread)
        candidates.append((coordinate_for(angle, registers.inv_r[layer]), layer))
    return inner, candidates


def random_registers(rng):
    shift = rng.randrange(16)

    def sign():
        return rng.choice((-1, 1))

    return fixed.Registers(
        inv_r_ref=sign() * rng.randrange(1 << 14, 1 << 17),
        inv_r=tuple(sign() * rng.randrange(1 << 15, 1 << 17) for _ in range(4)),
        step=tuple(sign() * rng.randrange(0, max(2, min(LIMIT, 1 << max(0, shift - 2))))
                   for _ in range(4)),
        angle_shift=shift,
        min_layers_three=rng.randrange(2))


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    outdir, style, seed = sys.argv[1], sys.argv[2], int(sys.argv[3])
    slots = int(sys.argv[4]) if len(sys.argv) == 5 else 200
    rng = random.Random(seed)
    if style == "step_cap":
        registers = fixed.Registers(step=(30, 30, 30, 30), min_layers_three=0)
        make_seed = step_cap_seed
    elif style == "bin_gaps":
        registers = fixed.Registers(step=(30, 30, 30, 30), min_layers_three=1)
        make_seed = bin_gaps_seed
    elif style == "registers":
        registers = random_registers(rng)
        make_seed = window_seed
    else:
        sys.exit("stress_case: unknown style %s" % style)

    blocks, fits, steps = [], [], []
    for index in range(slots):
        descriptor = records.Descriptor(event=index & 0xFFFF, group=rng.randrange(256),
                                        sector=rng.randrange(4096), port=rng.randrange(2),
                                        seed_index=rng.randrange(64), seed_count=rng.randrange(1, 65))
        if style != "step_cap" and rng.random() < 0.08:
            descriptor.kind = 1
            descriptor.group_count = rng.randrange(256)
            rows = records.seed_block(None, descriptor)
            blocks += rows
            fits += [0] * 9 + [rows[7]]
            continue
        inner, candidates = make_seed(rng, registers)
        seed_data = records.SeedData(inner, [c for c, _ in candidates], [t for _, t in candidates])
        result = fixed.extract(inner, seed_data.coords, seed_data.tags, seed_data.valid, registers)
        steps.append(result.steps)
        rows = records.seed_block(seed_data, descriptor)
        blocks += rows
        fits += records.fit_slot(rows, result.sets)

    os.makedirs(outdir, exist_ok=True)
    header = "# generated by: tb/accumulator/stress_case.py %s\n" % " ".join(sys.argv[1:])
    with open(os.path.join(outdir, "seed_blocks.rows"), "w") as handle:
        handle.write(header + "".join("%018x\n" % row for row in blocks))
    with open(os.path.join(outdir, "fit_slots.rows"), "w") as handle:
        handle.write(header + "".join("%018x\n" % row for row in fits))
    with open(os.path.join(outdir, "registers.txt"), "w") as handle:
        handle.write(header + "".join("%-16s %#x\n" % (name, value & 0xFFFFFFFF)
                                      for name, value in registers.as_dict().items()))
    print("stress_case: %s, %d slots, %d seeds at 32 steps" % (outdir, slots, steps.count(32)))


if __name__ == "__main__":
    main()
