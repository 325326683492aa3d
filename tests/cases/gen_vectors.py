#!/usr/bin/env python3

import argparse
import math
import random
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1] / "model"))

from chp_model import ChpModel, Config, pack_beat  # noqa: E402

COMMAND = "python3 tests/cases/gen_vectors.py"

FLAG_CORE_RESET = 1 << 0
FLAG_RESTART = 1 << 1
FLAG_KEPT = 1 << 2
FLAG_FRESH = 1 << 3


@dataclass
class Step:
    beats: list
    users: int
    forget: int = 0xF2DD
    regularize: int = 0x000100
    restart: bool = False
    core_reset: bool = False


# channels

def beats_of(samples):
    return [pack_beat(samples[4 * b:4 * b + 4]) for b in range(len(samples) // 4)]


def quantize(values):
    parts = np.clip(np.round(np.stack([values.real, values.imag], axis=-1)), -32768, 32767).astype(int)
    return [tuple(pair) for pair in parts.tolist()]


def constant_channel(seed, users, amplitude):
    generator = random.Random(seed)
    return beats_of([(generator.randint(-amplitude, amplitude), generator.randint(-amplitude, amplitude))
                     for _ in range(256 * users)])


def fading_channel(seed, snapshots, users, doppler, rms, paths=16):
    generator = np.random.default_rng(seed)
    coefficients = 256 * users
    arrival = generator.uniform(0, 2 * np.pi, (coefficients, paths, 1))
    phase = generator.uniform(0, 2 * np.pi, (coefficients, paths, 1))
    time = np.arange(snapshots)[None, None, :]
    channel = np.exp(1j * (2 * np.pi * doppler * np.cos(arrival) * time + phase)).sum(axis=1) * rms / math.sqrt(paths)
    return [beats_of(quantize(channel[:, n])) for n in range(snapshots)]


def rotating_channel(seed, snapshots, users, step, amplitude):
    generator = np.random.default_rng(seed)
    start = amplitude * np.exp(1j * generator.uniform(0, 2 * np.pi, 256 * users))
    return [beats_of(quantize(start * np.exp(1j * step * n))) for n in range(snapshots)]


def full_scale_channel(generator, users):
    return beats_of([(generator.choice((-32768, 32767)), generator.choice((-32768, 32767)))
                     for _ in range(256 * users)])


# cases

def case_constant():
    beats = constant_channel(1, 1, 20000)
    return [Step(beats, 1) for _ in range(12)]


def case_fading():
    return [Step(beats, 2) for beats in fading_channel(2, 12, 2, 0.05, 6000)]


def case_drops():
    # an alternating channel shows a stale history after a drop as a sign error
    channel = rotating_channel(3, 12, 1, math.pi + 0.1, 15000)
    steps = [Step(beats, 1) for beats in channel]
    steps[3].beats = channel[3][:40]
    steps[6].beats = channel[6] + channel[7][:2]
    steps[8].beats = channel[8][:1]
    steps[8].restart = True
    steps[11].restart = True
    return steps


def case_users():
    channel = fading_channel(4, 12, 2, 0.05, 6000)
    users = [2, 2, 2, 0, 1, 1, 1, 2, 2, 2, 1, 1]
    steps = []
    for beats, count in zip(channel, users):
        steps.append(Step(beats[:64 * max(count, 1)], count))
    for step in steps[5:]:
        step.forget = 0x8000
    for step in steps[6:]:
        step.regularize = 0x002000
    steps[8].core_reset = True
    # two users' beats while one is active, so tlast comes late
    steps[10].beats = channel[10]
    return steps


def case_full_scale():
    generator = random.Random(5)
    static = full_scale_channel(generator, 1)
    steps = [Step([0] * 64, 1, 0xFFFF, 0) for _ in range(2)]
    for n in range(38):
        beats = static if n % 2 else full_scale_channel(generator, 1)
        steps.append(Step(beats, 1, 0xFFFF, 0))
    return steps


CASES = [
    ("constant", "one user, a constant channel", case_constant),
    ("fading", "two users, Rayleigh fading at a Doppler frequency of 0.05 times the sounding rate", case_fading),
    ("drops", "one user, an alternating channel, tlast early, late and on the first beat, restarts", case_drops),
    ("users", "user count changes, register clamps, a core reset and a late tlast", case_users),
    ("full_scale", "zero history and zero regularization, then full-scale samples until an entry saturates",
     case_full_scale),
]


# replay through the model

def play(steps):
    model = ChpModel()
    records = []
    inputs = []
    outputs = []
    for number, step in enumerate(steps):
        if step.core_reset:
            model.core_reset()
        config = Config.written(step.users, step.forget, step.regularize, step.restart)
        snapshot = model.ingest(config, step.beats)
        flags = (FLAG_CORE_RESET if step.core_reset else 0) | (FLAG_RESTART if step.restart else 0)
        inputs.append((number, step.beats))
        if snapshot is not None:
            flags |= FLAG_KEPT | (FLAG_FRESH if snapshot.fresh else 0)
            model.absorb(snapshot)
            model.solve(snapshot)
            outputs.append((number, model.predict(snapshot)))
        records.append([len(step.beats), flags, step.users, step.forget, step.regularize,
                        model.status_snapshots(), model.errors_register(), model.saturation_register()])
    return records, inputs, outputs


def hex_file(path, title, groups, digits):
    lines = [f"// generated by {COMMAND}", f"// {title}"]
    for label, words in groups:
        lines.append(f"// {label}")
        lines += [f"{word:0{digits}x}" for word in words]
    path.write_text("\n".join(lines) + "\n")


def write_case(directory, index, name, title, steps):
    records, inputs, outputs = play(steps)
    heading = f"case {index}, {name}: {title}"
    hex_file(directory / f"case{index}_snap.hex", heading,
             [(f"snapshot {n}", record) for n, record in enumerate(records)], 8)
    hex_file(directory / f"case{index}_in.hex", heading,
             [(f"snapshot {n}", beats) for n, beats in inputs], 32)
    hex_file(directory / f"case{index}_out.hex", heading,
             [(f"prediction after snapshot {n}", beats) for n, beats in outputs], 32)
    return len(records), sum(len(beats) for _, beats in inputs), sum(len(beats) for _, beats in outputs)


def main():
    parser = argparse.ArgumentParser(description="Writes the vector files of the testbench from the reference model.")
    parser.add_argument("--output", type=Path, default=HERE, help="directory for the hex files")
    arguments = parser.parse_args()
    arguments.output.mkdir(parents=True, exist_ok=True)

    index = [("cases", [len(CASES)])]
    for number, (name, title, build) in enumerate(CASES):
        counts = write_case(arguments.output, number, name, title, build())
        index.append((f"case {number}, {name}: snapshots, input beats, output beats", counts))
        print(f"case{number} {name}: {counts[0]} snapshots, {counts[1]} beats in, {counts[2]} beats out")
    hex_file(arguments.output / "index.hex", "case count, then three words a case", index, 8)


if __name__ == "__main__":
    main()
