"""Stimulus and expected memories for the bank smoke bench, from the reference model."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
import rcb_model as model  # noqa: E402

TAPS = (40, 20, -10)
LEAK = 6
VREF = 256
DET_FLOOR = 16
COV_INIT = (2048, 2048, 0)

# Jobs in order: (kind, segment, beats, abort delay, noise).
# kind 0 sends the beats and drops the segment if they are fewer than 128; kind 1 aborts the bank
# the given number of cycles after the segment's first beat.
NORMAL = (12.0, 18.0, 0.3)
QUIET = (0.6, 0.6, 0.0)
JOBS = [
    (0, 0, 128, 0, NORMAL),       # first segment of the sector: history erased
    (0, 5, 40, 0, NORMAL),        # dropped, and the next segment follows at once
    (0, 13, 1, 0, NORMAL),
    (0, 17, 3, 0, NORMAL),
    (0, 9, 128, 0, NORMAL),       # shares its first sum word with segment 5's place
    (0, 71, 128, 0, NORMAL),      # last segment, combined before: adds and saturates
    (0, 38, 128, 0, QUIET),       # determinant floor
    (0, 0, 128, 0, NORMAL),       # second read of each
    (0, 9, 128, 0, NORMAL),
    (0, 71, 128, 0, NORMAL),
    (0, 38, 128, 0, QUIET),
    (1, 13, 128, 60, NORMAL),     # aborted during its fill, while its seed is read
    (1, 17, 128, 200, NORMAL),    # aborted during its estimate pass
    (1, 21, 128, None, NORMAL),   # aborted during its combine pass, after some sum writes
    (0, 21, 128, 0, NORMAL),      # W is still zero, so this pass overwrites them
    (0, 4, 128, 0, NORMAL),       # on a neighbour of an aborted place
]


def correlated_noise(rng, sigma1, sigma2, rho):
    first = rng.gauss(0.0, 1.0)
    second = rho * first + (1.0 - rho * rho) ** 0.5 * rng.gauss(0.0, 1.0)
    return round(sigma1 * first), round(sigma2 * second)


def clip8(value):
    return max(-128, min(127, value))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    args.out.mkdir(parents=True, exist_ok=True)

    registers = dict(model.CONFIG_RESET)
    registers[model.TARGET] = (TAPS[0] & 0xFF) | (TAPS[1] & 0xFF) << 8 | (TAPS[2] & 0xFF) << 16
    registers[model.LEAK] = LEAK
    registers[model.VREF] = VREF
    registers[model.DET_FLOOR] = DET_FLOOR
    registers[model.COV_INIT11] = COV_INIT[0]
    registers[model.COV_INIT22] = COV_INIT[1]
    registers[model.COV_INIT12] = COV_INIT[2] & 0x3FFFFF
    config = model.Config(registers)

    # DECISIONS
    decisions = [rng.choice((-1, 1)) for _ in range(model.DEC_WORDS * model.DEC_POSITIONS)]
    erasures = [rng.random() < 0.04 for _ in range(model.DEC_WORDS * model.DEC_POSITIONS)]
    dec_words = []
    for word in range(model.DEC_WORDS):
        span = slice(word * model.DEC_POSITIONS, (word + 1) * model.DEC_POSITIONS)
        dec_words.append(model.decision_word(decisions[span], erasures[span]))

    def decision_at(position):
        return decisions[position], erasures[position]

    # RECORDS AND SUMS BEFORE THE RUN
    # Garbage everywhere except W; segment 71 has been combined before with sums near the limits.
    records = [rng.getrandbits(64) for _ in range(model.REC_WORDS)]
    for segment in range(model.MAX_SEGMENTS):
        records[2 * segment + 1] &= ~(0xFFFF << 26)
    records[2 * 71] = model.pack_cov(1200, 1500, 300)
    records[2 * 71 + 1] = model.pack_weights(500, 524, 1024)
    sums = [[[rng.randrange(-2048, 2048) for _ in range(10)] for _ in range(256)] for _ in range(4)]
    for position in range(model.SEGMENT_POSITIONS):
        _, memory, index = model.sum_place(71, position)
        sums[memory][index // 10][index % 10] = rng.choice((-2040, 2040))

    with open(args.out / "records_init.hex", "w") as file:
        file.writelines(f"{word:016x}\n" for word in records)
    with open(args.out / "sums_init.hex", "w") as file:
        for memory in range(4):
            for word in range(256):
                value = sum((field & 0xFFF) << 12 * index for index, field in enumerate(sums[memory][word]))
                file.write(f"{value:032x}\n")
    with open(args.out / "decisions.hex", "w") as file:
        file.writelines(f"{word:09x}\n" for word in dec_words)
    with open(args.out / "config.hex", "w") as file:
        for value in (TAPS[0] & 0xFF, TAPS[1] & 0xFF, TAPS[2] & 0xFF, LEAK, VREF, DET_FLOOR,
                      COV_INIT[0], COV_INIT[1], COV_INIT[2] & 0x3FFFFF):
            file.write(f"{value:08x}\n")

    # JOBS
    floors = 0
    saturated = 0
    heads = []
    beats = []
    for kind, segment, count, delay, (sigma1, sigma2, rho) in JOBS:
        if delay is None:
            delay = 128 + model.SEGMENT_POSITIONS // args.lanes + 80
        heads.append(kind << 48 | segment << 32 | count << 16 | delay)
        samples = []
        for position in range(model.SEGMENT_POSITIONS):
            sector_position = model.SEGMENT_POSITIONS * segment + position
            ideal = 0
            for back, tap in enumerate(TAPS):
                if sector_position - back >= 0:
                    ideal += tap * decisions[sector_position - back]
            noise1, noise2 = correlated_noise(rng, sigma1, sigma2, rho)
            samples.append((clip8(ideal + noise1), clip8(ideal + noise2)))
        for beat in range(model.SEGMENT_BEATS):
            beats.append(model.beat_word(samples[4 * beat:4 * beat + 4]))
        if kind != 0 or count != model.SEGMENT_BEATS:
            continue

        weight_old = model.unpack_weights(records[2 * segment + 1])[2]
        first = weight_old == 0
        seed_record = config.cov_init if first else model.unpack_cov(records[2 * segment])
        record, w1, w2, floored, values = model.segment_pass(
            segment, samples, decision_at, seed_record, config, args.lanes)
        floors += floored
        clipped_any = False
        for position, value in enumerate(values):
            _, memory, index = model.sum_place(segment, position)
            total, clipped = model.accumulate(sums[memory][index // 10][index % 10], value, first)
            sums[memory][index // 10][index % 10] = total
            clipped_any |= clipped
        saturated += clipped_any
        records[2 * segment] = model.pack_cov(*record)
        records[2 * segment + 1] = model.pack_weights(w1, w2, weight_old + w1 + w2)
        print(f"segment {segment:2d}: record {record}, weights {w1} {w2}, W {weight_old + w1 + w2}"
              f"{', floor' if floored else ''}{', saturated' if clipped_any else ''}")

    with open(args.out / "jobs.hex", "w") as file:
        file.writelines(f"{head:016x}\n" for head in heads)
    with open(args.out / "beats.hex", "w") as file:
        file.writelines(f"{word:016x}\n" for word in beats)
    with open(args.out / "expect.hex", "w") as file:
        file.write(f"{len(JOBS):08x}\n{floors:08x}\n{saturated:08x}\n")
    with open(args.out / "records_expected.hex", "w") as file:
        file.writelines(f"{word:016x}\n" for word in records)
    with open(args.out / "sums_expected.hex", "w") as file:
        for memory in range(4):
            for word in range(256):
                value = sum((field & 0xFFF) << 12 * index for index, field in enumerate(sums[memory][word]))
                file.write(f"{value:032x}\n")


if __name__ == "__main__":
    main()
