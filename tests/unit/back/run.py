#!/usr/bin/env python3
# Back-end unit bench runner

import argparse
import os
import random
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
# Build under UNIT_BUILD_DIR when it is set, so that parallel runs stay apart
BUILD = Path(os.environ.get("UNIT_BUILD_DIR", ROOT / "build")) / "back"

RTL = [
    "kr_back.sv",
    "kr_ransac_ctrl.sv",
    "kr_ransac_triplet.sv",
    "kr_sampler.sv",
    "kr_score_lane.sv",
    "kr_best_model.sv",
    "kr_output_formatter.sv",
    "kr_output_skid.sv",
    "kr_clock_gate.sv",
]

TAPS = 0x80200003
IDENTITY = (1024, 0, 0, 0, 1024, 0, 0, 0, 1024)
STANDIN_ROTATIONS = (
    IDENTITY,
    (887, -512, 0, 512, 887, 0, 0, 0, 1024),
    (1024, 0, 0, 0, 0, -1024, 0, 1024, 0),
    (1023, -45, 7, 45, 1022, -60, -5, 61, 1022),
)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def bits(value, lsb, width):
    return (value & ((1 << width) - 1)) << lsb


# Reference computation

def draw(state, count):
    for _ in range(32):
        state = (state >> 1) ^ (TAPS if state & 1 else 0)
    return state, ((state >> 16) * count) >> 16


def rotate(rot, point):
    return [sum((rot[3 * i + j] * point[j] + 512) >> 10 for j in range(3)) for i in range(3)]


def standin_solve(p, q, repeat):
    rot = STANDIN_ROTATIONS[p[0][0] & 3]
    moved = rotate(rot, p[0])
    trans = tuple(signed(q[0][i] - moved[i], 14) for i in range(3))
    return rot, trans, repeat or p[0] == p[1]


def inlier(rot, trans, p, q, threshold):
    total = 0
    for i, value in enumerate(rotate(rot, p)):
        residual = max(-2047, min(2047, value + trans[i] - q[i]))
        total += residual * residual
    return total <= threshold


def expected_frame(frame, solve):
    corr = frame["corr"]
    count = len(corr)
    state = frame["seed"]
    best_count, best_index = 0, 0
    best_rot, best_trans = IDENTITY, (0, 0, 0)
    counts = []
    for h in range(frame["budget"]):
        indices = []
        for _ in range(3):
            state, index = draw(state, count)
            indices.append(index)
        repeat = len(set(indices)) < 3
        if count == 0:
            counts.append(0)
            continue
        p = [corr[i]["p"] for i in indices]
        q = [corr[i]["q"] for i in indices]
        rot, trans, degenerate = solve(p, q, repeat)
        rot = tuple(int(v) for row in rot for v in (row if isinstance(row, (list, tuple)) else [row]))
        trans = tuple(int(v) for v in trans)
        hits = 0
        if not (degenerate or repeat):
            hits = sum(inlier(rot, trans, c["p"], c["q"], frame["threshold"]) for c in corr)
        counts.append(hits)
        if hits > best_count:
            best_count, best_index, best_rot, best_trans = hits, h, rot, trans

    # Pack the result and list beats
    head = 1 << 127
    for k, value in enumerate(best_rot):
        head |= bits(value, 12 * k, 12)
    result = 0
    for i, value in enumerate(best_trans):
        result |= bits(value, 14 * i, 14)
    result |= bits(best_count, 42, 9) | bits(best_index, 51, 8) | bits(count, 59, 9)
    flags = (best_count > 0) | (frame["list"] << 1) | (frame["flags"] << 2)
    result |= bits(flags, 72, 8)
    words = [head, result]
    if frame["list"] and count > 0:
        for b in range(0, count, 2):
            data = 0
            for half, c in enumerate(corr[b:b + 2]):
                entry = (bits(c["query_index"], 0, 8) | bits(c["map_index"], 8, 9)
                         | bits(c["map_id"], 17, 16) | bits(c["distance"], 33, 13) | (1 << 46))
                data |= entry << (64 * half)
            words.append(data)
    beats = [(int(n == len(words) - 1), w) for n, w in enumerate(words)]
    return beats, counts


# Frame generation

def make_frame(rng, name, budget, count, seed, threshold=100, list_enable=0, backpressure=0,
               extreme=False, flags=None, abort=0, inliers=0.6):
    true_rot = STANDIN_ROTATIONS[1]
    true_trans = (rng.randint(-300, 300), rng.randint(-300, 300), rng.randint(-300, 300))
    corr = []
    for n in range(count):
        p = [rng.randint(-1400, 1400) for _ in range(3)]
        if rng.random() < inliers:
            moved = rotate(true_rot, p)
            q = [max(-2048, min(2047, moved[i] + true_trans[i] + rng.randint(-4, 4))) for i in range(3)]
        else:
            q = [rng.randint(-2048, 2047) for _ in range(3)]
        if extreme and n % 5 == 0:
            p = [rng.choice((2047, -2048)) for _ in range(3)]
            q = [-2048 if v > 0 else 2047 for v in p]
        corr.append({
            "p": tuple(p),
            "q": tuple(q),
            "query_index": rng.randint(0, 255),
            "map_index": rng.randint(0, 511),
            "map_id": rng.randint(0, 65535),
            "distance": rng.randint(0, 8160),
        })
    return {
        "name": name,
        "budget": budget,
        "seed": seed,
        "threshold": threshold,
        "list": list_enable,
        "backpressure": backpressure,
        "flags": rng.randint(0, 31) if flags is None else flags,
        "abort": abort,
        "corr": corr,
    }


def store_word(c):
    low = (bits(c["p"][0], 0, 12) | bits(c["p"][1], 12, 12) | bits(c["p"][2], 24, 12)
           | bits(c["query_index"], 36, 8) | bits(c["distance"], 44, 13))
    high = (bits(c["q"][0], 0, 12) | bits(c["q"][1], 12, 12) | bits(c["q"][2], 24, 12)
            | bits(c["map_id"], 36, 16) | bits(c["map_index"], 52, 9))
    return (high << 64) | low


def write_frames(path, frames, rng):
    lines = []
    for frame in frames:
        count = len(frame["corr"])
        setting = (bits(frame["seed"], 0, 32) | bits(frame["threshold"], 32, 21)
                   | bits(frame["budget"], 53, 9) | bits(frame["list"], 62, 1)
                   | bits(count, 63, 9) | bits(frame["flags"], 72, 5)
                   | bits(frame["backpressure"], 77, 1)
                   | bits(frame["abort"] > 0, 78, 1) | bits(frame["abort"], 79, 16))
        lines.append(f"{setting:032x}")
        for address in range(256):
            if address < count:
                word = store_word(frame["corr"][address])
            else:
                word = rng.getrandbits(128)
            lines.append(f"{word:032x}")
    path.write_text("\n".join(lines) + "\n")


def test_frames(rng, lanes):
    return [
        make_frame(rng, "H5 C250", 5, 250, 0x1234_5678),
        make_frame(rng, "H5 C250 list, back-pressure", 5, 250, 0x0BAD_F00D, list_enable=1, backpressure=1),
        make_frame(rng, "H1 C3 list", 1, 3, 0x0000_0001, list_enable=1),
        make_frame(rng, "H0 C250", 0, 250, 0x0000_0001),
        make_frame(rng, "H5 C0 list", 5, 0, 0x0000_0001, list_enable=1),
        make_frame(rng, "H5 C1 list", 5, 1, 0x7777_0001, list_enable=1),
        make_frame(rng, "H5 C3 list, back-pressure", 5, 3, 0x2222_0003, list_enable=1, backpressure=1),
        make_frame(rng, "H7 C250 limited residuals", 7, 250, 0x3141_5926, threshold=0x1FFFFF, extreme=True),
        make_frame(rng, "H5 C20 zero seed", 5, 20, 0x0000_0000, list_enable=1),
        make_frame(rng, "H40 C256 list", 40, 256, 0x2718_2818, threshold=60, list_enable=1),
        make_frame(rng, "H256 C100", 256, 100, 0x5555_AAAA, threshold=40),
        make_frame(rng, "H11 C255 list odd, back-pressure", 11, 255, 0x0F0F_1234, list_enable=1, backpressure=1),
        make_frame(rng, "H9 C200 reset while scoring", 9, 200, 0x0F0F_1234, abort=600),
        make_frame(rng, "H2 C250 list, reset in the list", 2, 250, 0x0F0F_1234, list_enable=1,
                   backpressure=1, abort=900 if lanes == 1 else 650),
        make_frame(rng, "H6 C250 list after the resets", 6, 250, 0x4242_4242, list_enable=1),
    ]


# Simulation

def build(lanes, solver_files, tag):
    obj = BUILD / f"obj_{tag}"
    obj.mkdir(parents=True, exist_ok=True)
    sources = [str(ROOT / "rtl" / name) for name in RTL] + solver_files + [
        str(ROOT / "tests" / "unit" / "models" / "ICGx1_ASAP7_75t_L.sv"),
        str(HERE / "kr_back_tb.sv"),
    ]
    command = ["verilator", "--binary", "--timing", "-Wall", "-Wno-fatal", "-Wno-DECLFILENAME",
               "-Wno-UNUSEDSIGNAL", "--timescale", "1ns/1ps", "--top-module", "kr_back_tb", f"-GLANES={lanes}",
               "--Mdir", str(obj), "-o", "sim", "--build-jobs", "2", "-CFLAGS", "-O1"] + sources
    print(f"[{tag}] building with Verilator", flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    warnings = [line for line in result.stderr.splitlines() if line.startswith("%Warning")]
    for line in warnings:
        print(f"[{tag}]   {line}")
    if result.returncode != 0:
        print(result.stderr[-4000:])
        raise SystemExit(f"[{tag}] build failed")
    return obj / "sim"


def run_sim(binary, frames, rng, tag):
    work = BUILD / f"run_{tag}"
    work.mkdir(parents=True, exist_ok=True)
    write_frames(work / "frames.hex", frames, rng)
    print(f"[{tag}] simulating {len(frames)} frames", flush=True)
    result = subprocess.run([str(binary), f"+frames={len(frames)}"], cwd=work,
                            capture_output=True, text=True, timeout=1800)
    log = work / "kr_back_tb.log"
    if result.returncode != 0 or not log.exists():
        print(result.stdout[-2000:], result.stderr[-2000:])
        raise SystemExit(f"[{tag}] simulation failed")
    return log.read_text().splitlines()


def check(lines, frames, lanes, solve, tag):
    failures = 0
    beats = {n: [] for n in range(len(frames))}
    starts = {n: [] for n in range(len(frames))}
    match, release, flags = {}, {}, {}
    ended = False
    for line in lines:
        fields = line.split()
        if fields[0] == "BEAT":
            beats[int(fields[1])].append((int(fields[2]), int(fields[3]), int(fields[4], 16)))
        elif fields[0] == "START":
            starts[int(fields[1])].append(int(fields[2]))
        elif fields[0] == "MATCH":
            match[int(fields[1])] = int(fields[2])
        elif fields[0] == "RELEASE":
            release[int(fields[1])] = int(fields[2])
            flags[int(fields[1])] = int(fields[3], 16)
        elif fields[0] == "ABORT":
            pass
        elif fields[0] == "ERROR":
            print(f"[{tag}] FAIL {line}")
            failures += 1
        elif fields[0] == "END":
            ended = True
        else:
            print(f"[{tag}] FAIL unparsed log line: {line}")
            failures += 1
    if not ended:
        print(f"[{tag}] FAIL the log has no END line")
        failures += 1

    for n, frame in enumerate(frames):
        count = len(frame["corr"])
        expected, counts = expected_frame(frame, solve)
        got = beats[n]
        problems = []

        # An aborted frame may only have sent a prefix of its beats, and is never released
        if frame["abort"]:
            sent = [(last, data) for _, last, data in got]
            if sent != expected[:len(sent)]:
                problems.append("beats before the reset differ from the expected prefix")
            if n in release:
                problems.append("an aborted frame was released")
            if problems:
                failures += 1
                print(f"[{tag}] FAIL frame {n} ({frame['name']}): " + "; ".join(problems))
            else:
                print(f"[{tag}] pass frame {n} ({frame['name']}): {len(sent)} beats before the reset")
            continue
        if [(last, data) for _, last, data in got] != expected:
            problems.append(f"beats differ ({len(got)} received, {len(expected)} expected)")
            for k, (want, have) in enumerate(zip(expected, [(l, d) for _, l, d in got])):
                if want != have:
                    problems.append(f"  beat {k}: expected {want[0]} {want[1]:032x}, got {have[0]} {have[1]:032x}")
                    break
        if flags.get(n) != frame["flags"]:
            problems.append(f"release flags {flags.get(n)} against {frame['flags']}")

        # Hold the passes and the frame to the formula
        groups = -(-frame["budget"] // lanes)
        period = 3 * lanes + max(count, 242)
        spacing = [b - a for a, b in zip(starts[n][1:], starts[n][2:])]
        if len(starts[n]) != max(groups, 0):
            problems.append(f"{len(starts[n])} solver starts for {groups} groups")
        if any(s != period for s in spacing):
            problems.append(f"pass spacing {sorted(set(spacing))} against {period}")
        listed = frame["list"] and count > 0
        limit = (3 * lanes + 240) + groups * (3 * lanes + max(count, 242)) + 40 + (count if listed else 0)
        cycles = got[-1][0] - match[n] if got and n in match else None
        timing = ""
        if cycles is None:
            problems.append("no frame time")
        else:
            timing = f"{cycles} cycles, formula {limit}"
            if not frame["backpressure"] and cycles > limit:
                problems.append(f"frame took {cycles} cycles against the formula's {limit}")
        best = expected[1][1]
        summary = f"best count {(best >> 42) & 0x1FF} index {(best >> 51) & 0xFF}, {timing}"
        if problems:
            failures += 1
            print(f"[{tag}] FAIL frame {n} ({frame['name']}): {summary}")
            for problem in problems:
                print(f"[{tag}]      {problem}")
        else:
            print(f"[{tag}] pass frame {n} ({frame['name']}): {summary}, counts {counts[:8]}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, nargs="*", default=[1, 2, 3])
    parser.add_argument("--real-solver", action="store_true",
                        help="also run frames with rtl/kr_solver.sv against model/solver.py")
    args = parser.parse_args()

    failures = 0
    for lanes in args.lanes:
        rng = random.Random(1000 + lanes)
        frames = test_frames(rng, lanes)
        tag = f"L{lanes}"
        binary = build(lanes, [str(HERE / "solver_standin.sv")], tag)
        failures += check(run_sim(binary, frames, rng, tag), frames, lanes, standin_solve, tag)

    if args.real_solver:
        sys.path.insert(0, str(ROOT))
        from model.solver import solve
        solver_files = sorted(str(path) for path in (ROOT / "rtl").glob("kr_solver*.sv"))
        if not solver_files:
            print("[real] FAIL rtl/kr_solver.sv is missing")
            failures += 1
        else:
            for lanes in args.lanes:
                rng = random.Random(2000 + lanes)
                frames = [
                    make_frame(rng, "real solver H12 C250 list", 12, 250, 0x1357_9BDF, threshold=80,
                               list_enable=1, inliers=0.9),
                    make_frame(rng, "real solver H4 C3", 4, 3, 0x0000_0001),
                ]
                tag = f"real L{lanes}"
                binary = build(lanes, solver_files, f"real_L{lanes}")
                failures += check(run_sim(binary, frames, rng, f"real_L{lanes}"), frames, lanes, solve, tag)

    print(f"back-end bench: {failures} failure(s)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
