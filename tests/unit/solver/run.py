#!/usr/bin/env python3
"""Solver unit test runner."""

import argparse
import math
import os
import random
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, ROOT)

from model.solver import solve  # noqa: E402

BUILD = os.path.join(ROOT, "build", "solver")
SOURCES = [
    "rtl/kr_clock_gate.sv",
    "rtl/kr_solver_adder.sv",
    "rtl/kr_solver_element.sv",
    "rtl/kr_solver_partial.sv",
    "rtl/kr_solver_multiplier.sv",
    "rtl/kr_solver_sequencer.sv",
    "rtl/kr_solver_slice.sv",
    "rtl/kr_solver.sv",
    "tests/unit/models/ICGx1_ASAP7_75t_L.sv",
    "tests/unit/solver/kr_solver_tb.sv",
]


def clamp12(value):
    return max(-2048, min(2047, value))


def rotation_about(axis, angle):
    length = math.sqrt(sum(a * a for a in axis))
    x, y, z = (a / length for a in axis)
    c = math.cos(angle)
    s = math.sin(angle)
    t = 1 - c
    return [
        [t * x * x + c, t * x * y - s * z, t * x * z + s * y],
        [t * x * y + s * z, t * y * y + c, t * y * z - s * x],
        [t * x * z - s * y, t * y * z + s * x, t * z * z + c],
    ]


def random_axis(rng):
    return [rng.gauss(0, 1) for _ in range(3)]


def transform(points, rot, trans, rng=None, noise=0.0):
    result = []
    for point in points:
        mapped = []
        for i in range(3):
            value = sum(rot[i][j] * point[j] for j in range(3)) + trans[i]
            if rng is not None and noise:
                value += rng.uniform(-noise, noise)
            mapped.append(clamp12(int(math.floor(value + 0.5))))
        result.append(tuple(mapped))
    return result


def random_points(rng, spread):
    # Clamp to the signed 12-bit range, so that a spread of 2048 cannot wrap
    return [tuple(clamp12(rng.randint(-spread, spread)) for _ in range(3)) for _ in range(3)]


def edge_cases(rng):
    identity = rotation_about((0, 0, 1), 0.0)
    full = [2047, -2048]
    cases = []

    # Full-scale corners
    for _ in range(12):
        p = [tuple(rng.choice(full) for _ in range(3)) for _ in range(3)]
        q = [tuple(rng.choice(full) for _ in range(3)) for _ in range(3)]
        cases.append((p, q, False))
    p = [(2047, 2047, 2047), (-2048, -2048, 2047), (-2048, 2047, -2048)]
    cases.append((p, p, False))
    cases.append((p, [tuple(-c - 1 for c in point) for point in p], False))

    # Identical points, with and without the repeat flag
    for _ in range(4):
        point = tuple(rng.randint(-2048, 2047) for _ in range(3))
        cases.append(([point] * 3, [point] * 3, True))
        cases.append(([point] * 3, random_points(rng, 2000), False))
    p = random_points(rng, 1500)
    cases.append(([p[0], p[0], p[1]], [p[0], p[0], p[1]], False))

    # Collinear triplets
    for _ in range(10):
        base = [rng.randint(-600, 600) for _ in range(3)]
        step = [rng.randint(-400, 400) for _ in range(3)]
        p = [tuple(base[c] + k * step[c] for c in range(3)) for k in (0, 1, 3)]
        q = transform(p, rotation_about(random_axis(rng), rng.uniform(0, math.pi)), [0, 0, 0])
        cases.append((p, q, False))
        cases.append((random_points(rng, 1000), q, False))

    # Reflections
    for _ in range(10):
        p = random_points(rng, 900)
        q = [(-x, y, z) for x, y, z in p]
        cases.append((p, q, False))

    # Rotations near 90 and 180 degrees
    for angle in (math.pi / 2, math.pi):
        for _ in range(10):
            p = random_points(rng, 800)
            rot = rotation_about(random_axis(rng), angle + rng.uniform(-0.01, 0.01))
            cases.append((p, transform(p, rot, [rng.randint(-300, 300) for _ in range(3)]), False))
    for axis in ((1, 0, 0), (0, 1, 0), (0, 0, 1)):
        for angle in (math.pi / 2, math.pi, -math.pi / 2):
            p = random_points(rng, 800)
            cases.append((p, transform(p, rotation_about(axis, angle), [0, 0, 0]), False))

    # Pure translations
    for _ in range(10):
        p = random_points(rng, 1000)
        cases.append((p, transform(p, identity, [rng.randint(-900, 900) for _ in range(3)]), False))

    # Small and thin triangles
    for spread in (1, 2, 5, 20):
        for _ in range(3):
            p = random_points(rng, spread)
            cases.append((p, transform(p, rotation_about(random_axis(rng), rng.uniform(0, 3)), [5, -7, 9]), False))
    for _ in range(6):
        a = [rng.randint(-900, 900) for _ in range(3)]
        b = [rng.randint(-900, 900) for _ in range(3)]
        p = [tuple(a), tuple(b), tuple((a[c] + b[c]) // 2 + rng.randint(-3, 3) for c in range(3))]
        cases.append((p, transform(p, rotation_about(random_axis(rng), 1.0), [0, 0, 0]), False))
    return cases


def random_cases(rng, count):
    cases = []
    for n in range(count):
        kind = n % 4
        if kind == 3:
            cases.append((random_points(rng, 2048), random_points(rng, 2048), rng.random() < 0.1))
            continue
        spread = rng.choice((50, 200, 700, 1000))
        p = random_points(rng, spread)
        rot = rotation_about(random_axis(rng), rng.uniform(-math.pi, math.pi))
        trans = [rng.randint(-800, 800) for _ in range(3)]
        noise = 0.0 if kind == 0 else 2.0
        cases.append((p, transform(p, rot, trans, rng, noise), rng.random() < 0.05))
    return cases


def pack_points(points):
    value = 0
    for k, point in enumerate(points):
        for c, coordinate in enumerate(point):
            value |= (coordinate & 0xFFF) << (36 * k + 12 * c)
    return value


def pack_result(rot, trans, degenerate):
    value = 0
    for index, entry in enumerate(rot):
        value |= (entry & 0xFFF) << (12 * index)
    for index, entry in enumerate(trans):
        value |= (entry & 0x3FFF) << (108 + 14 * index)
    value |= int(degenerate) << 150
    return value


def write_vectors(cases, lanes, tag):
    # Pad the last group by repeating the first case
    padded = list(cases)
    while len(padded) % lanes:
        padded.append(cases[0])
    input_path = os.path.join(BUILD, f"{tag}.in.hex")
    expected_path = os.path.join(BUILD, f"{tag}.expected.hex")
    with open(input_path, "w") as inputs, open(expected_path, "w") as expected:
        for p, q, repeat in padded:
            word = pack_points(p) | (pack_points(q) << 108) | (int(repeat) << 216)
            inputs.write(f"{word:055x}\n")
            rot, trans, degenerate = solve(p, q, repeat)
            expected.write(f"{pack_result(rot, trans, degenerate):038x}\n")
    return input_path, expected_path, len(padded) // lanes


def build(lanes, threads):
    directory = os.path.join(BUILD, f"obj_lanes{lanes}")
    command = [
        "verilator", "--binary", "--timing", "-Wno-fatal", "-O2",
        "--top-module", "kr_solver_tb", f"-GLANES={lanes}",
        "--Mdir", directory, "-o", "kr_solver_tb",
        f"--build-jobs", str(threads),
    ] + [os.path.join(ROOT, source) for source in SOURCES]
    print(f"build: lanes {lanes}", flush=True)
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return os.path.join(directory, "kr_solver_tb")


def main():
    global BUILD
    parser = argparse.ArgumentParser()
    parser.add_argument("--random", type=int, default=600)
    parser.add_argument("--seed", type=int, default=2024)
    parser.add_argument("--lanes", type=int, nargs="*", default=[1, 2, 3])
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--output", default=BUILD)
    args = parser.parse_args()

    BUILD = os.path.abspath(args.output)
    os.makedirs(BUILD, exist_ok=True)
    rng = random.Random(args.seed)
    cases = edge_cases(rng) + random_cases(rng, args.random)
    print(f"vectors: {len(cases)} triplets", flush=True)

    failures = 0
    latencies = {}
    for lanes in args.lanes:
        input_path, expected_path, groups = write_vectors(cases, lanes, f"lanes{lanes}")
        binary = build(lanes, args.threads)
        print(f"run: lanes {lanes}, {groups} groups", flush=True)
        result = subprocess.run(
            [binary, f"+inputs={input_path}", f"+expected={expected_path}", f"+groups={groups}"],
            capture_output=True, text=True)
        output = result.stdout + result.stderr
        for line in output.splitlines():
            if line.startswith(("progress", "MISMATCH", "ERROR", "PASS", "FAIL", "FIGURE")):
                print(f"  {line}", flush=True)
        passed = result.returncode == 0 and re.search(r"^PASS ", output, re.MULTILINE)
        match = re.search(r"FIGURE solver_latency (\d+)", output)
        if match:
            latencies[lanes] = int(match.group(1))
        if not passed or not match:
            failures += 1
            print(f"lanes {lanes}: FAIL", flush=True)
        else:
            print(f"lanes {lanes}: pass, latency {latencies[lanes]} cycles", flush=True)

    for lanes, latency in latencies.items():
        if latency > 240:
            failures += 1
            print(f"lanes {lanes}: latency {latency} exceeds 240 cycles", flush=True)
    print("solver unit test: " + ("PASS" if failures == 0 else f"FAIL ({failures})"), flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
