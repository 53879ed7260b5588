#!/usr/bin/env python3
"""Front end unit test"""

import os
import random
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
# Build under UNIT_BUILD_DIR when it is set, so that parallel runs stay apart
OUT = os.path.join(os.environ.get("UNIT_BUILD_DIR", os.path.join(ROOT, "build")), "front")

MAP_DESC, MAP_POS, QUERY_DESC, QUERY_POS = 0, 1, 2, 3
ERR_ORDER, ERR_OVERFLOW, ERR_TLAST, ERR_SOF, ERR_RESYNC = 1, 2, 4, 8, 16
PIPELINE_LATENCY = 24


class Beat:
    def __init__(self, data, kind, mark=False, last=False, gap=0):
        self.data = data
        self.kind = kind
        self.mark = mark
        self.last = last
        self.gap = gap


# Build beats

def descriptor_word(elements):
    word = 0
    for k, value in enumerate(elements):
        word |= (value & 0xFF) << (8 * k)
    return word


def position_word(rng, position, map_id=0):
    x, y, z = position
    word = (x & 0xFFF) | (y & 0xFFF) << 12 | (z & 0xFFF) << 24 | (map_id & 0xFFFF) << 36
    # Fill the unused bits to show that they are ignored
    return word | rng.getrandbits(204) << 52


def random_position(rng):
    return tuple(rng.randint(-2048, 2047) for _ in range(3))


def near(rng, elements, spread):
    return [min(255, max(0, value + rng.randint(-spread, spread))) for value in elements]


def entry_beats(rng, elements, position, map_id):
    return [Beat(descriptor_word(elements), MAP_DESC), Beat(position_word(rng, position, map_id), MAP_POS)]


def query_beats(rng, elements, position):
    return [Beat(descriptor_word(elements), QUERY_DESC), Beat(position_word(rng, position), QUERY_POS)]


def plain_frame(rng, entries, queries, near_fraction=0.7, gaps=0):
    table = [[rng.randint(0, 255) for _ in range(32)] for _ in range(entries)]
    beats = []
    for elements in table:
        beats += entry_beats(rng, elements, random_position(rng), rng.getrandbits(16))
    for _ in range(queries):
        if table and rng.random() < near_fraction:
            elements = near(rng, rng.choice(table), 3)
        else:
            elements = [rng.randint(0, 255) for _ in range(32)]
        beats += query_beats(rng, elements, random_position(rng))
    return finish(rng, beats, gaps)


def finish(rng, beats, gaps):
    beats[0].mark = True
    beats[-1].last = True
    for beat in beats:
        beat.gap = rng.randint(0, gaps) if gaps else 0
    return beats


def tie_frame(rng):
    base = [rng.randint(40, 200) for _ in range(32)]
    table = [[rng.randint(0, 255) for _ in range(32)] for _ in range(8)]
    queries = []

    # Exact tie for the best, never accepted
    table[2] = list(base)
    table[4] = list(base)
    queries.append(list(base))

    # Best 4 against second 5 sits on the boundary and is rejected
    other = [rng.randint(40, 200) for _ in range(32)]
    table[5] = [v + (1 if k < 4 else 0) for k, v in enumerate(other)]
    table[6] = [v + (1 if k < 5 else 0) for k, v in enumerate(other)]
    queries.append(list(other))

    # Best 4 against second 6 is accepted
    third = [rng.randint(40, 200) for _ in range(32)]
    table[1] = [v + (1 if k < 4 else 0) for k, v in enumerate(third)]
    table[7] = [v + (1 if k < 6 else 0) for k, v in enumerate(third)]
    queries.append(list(third))

    beats = []
    for elements in table:
        beats += entry_beats(rng, elements, random_position(rng), rng.getrandbits(16))
    for elements in queries:
        beats += query_beats(rng, elements, random_position(rng))
    return finish(rng, beats, 1)


def order_frame(rng):
    e = [[rng.randint(0, 255) for _ in range(32)] for _ in range(4)]
    beats = []
    beats += entry_beats(rng, e[0], random_position(rng), 1)
    beats += [Beat(descriptor_word(e[1]), MAP_DESC)]
    beats += entry_beats(rng, e[2], random_position(rng), 3)
    beats += [Beat(position_word(rng, random_position(rng), 9), MAP_POS)]
    beats += query_beats(rng, near(rng, e[2], 2), random_position(rng))
    beats += entry_beats(rng, e[3], random_position(rng), 4)
    beats += query_beats(rng, near(rng, e[0], 2), random_position(rng))
    beats += [Beat(descriptor_word(e[1]), QUERY_DESC), Beat(descriptor_word(e[0]), QUERY_DESC)]
    beats += [Beat(position_word(rng, random_position(rng)), QUERY_POS)]
    return finish(rng, beats, 1)


def late_map_frame(rng):
    table = [[rng.randint(0, 255) for _ in range(32)] for _ in range(4)]
    late = [rng.randint(0, 255) for _ in range(32)]
    beats = []
    for elements in table:
        beats += entry_beats(rng, elements, random_position(rng), rng.getrandbits(16))
    beats += query_beats(rng, near(rng, table[1], 2), random_position(rng))

    # A late entry must not be stored, or the last query would match it
    beats += entry_beats(rng, late, random_position(rng), 7)
    beats += query_beats(rng, late, random_position(rng))
    return finish(rng, beats, 0)


def stray_position_frame(rng):
    beats = plain_frame(rng, 5, 4)
    beats.insert(6, Beat(position_word(rng, random_position(rng), 5), MAP_POS))
    return beats


def tlast_frame(rng):
    beats = plain_frame(rng, 6, 3)
    beats[-1].last = False
    beats.append(Beat(descriptor_word([7] * 32), QUERY_DESC, last=True))
    return beats


# Reference computation

def signed12(value):
    value &= 0xFFF
    return value - 4096 if value & 0x800 else value


def load(beats):
    """Apply the loader rules and note the beat that ends each frame at the port."""
    frames = []
    frame = None
    resync = False
    index = 0
    while index < len(beats):
        beat = beats[index]
        if frame is None:
            index += 1
            if not beat.mark:
                resync = True
                continue
            frame = {"entries": [], "queries": [], "flags": ERR_RESYNC if resync else 0,
                     "pending": None, "seen": False}
            resync = False
            describe(frame, beat)
        elif beat.mark:
            frame["flags"] |= ERR_SOF | (ERR_ORDER if frame["pending"] else 0)
            frame["end"] = index
            frames.append(frame)
            frame = None
            continue
        else:
            index += 1
            pending = frame["pending"]
            if pending and beat.kind == pending[0] + 1:
                frame["pending"] = None
                if pending[1] is not None:
                    word = beat.data
                    position = (signed12(word), signed12(word >> 12), signed12(word >> 24))
                    if pending[0] == MAP_DESC:
                        frame["entries"].append((pending[1], position, (word >> 36) & 0xFFFF))
                    else:
                        frame["queries"].append((pending[1], position))
            else:
                if pending:
                    frame["flags"] |= ERR_ORDER
                    frame["pending"] = None
                describe(frame, beat)
        if beat.last:
            frame["end"] = index - 1
            frames.append(frame)
            frame = None
    return frames


def describe(frame, beat):
    if beat.kind in (MAP_POS, QUERY_POS) or (beat.kind == MAP_DESC and frame["seen"]):
        frame["flags"] |= ERR_ORDER
        frame["flags"] |= ERR_TLAST if beat.last and beat.kind == MAP_DESC else 0
        return
    if beat.kind == QUERY_DESC:
        frame["seen"] = True
        full = len(frame["queries"]) >= 256
    else:
        full = len(frame["entries"]) >= 512
    if full:
        frame["flags"] |= ERR_OVERFLOW
    if beat.last:
        frame["flags"] |= ERR_TLAST
        return
    elements = [(beat.data >> (8 * k)) & 0xFF for k in range(32)]
    frame["pending"] = (beat.kind, None if full else elements)


def store_words(frame):
    words = []
    for query_index, (query, query_position) in enumerate(frame["queries"]):
        best = second = best_index = None
        for map_index, (elements, _, _) in enumerate(frame["entries"]):
            d = sum(abs(a - b) for a, b in zip(query, elements))
            if best is None or d < best:
                second, best, best_index = best, d, map_index
            elif second is None or d < second:
                second = d
        if best is None or (second is not None and not 5 * best < 4 * second):
            continue
        _, map_position, map_id = frame["entries"][best_index]
        low = pack(query_position) | query_index << 36 | best << 44
        high = pack(map_position) | map_id << 36 | best_index << 52
        words.append(high << 64 | low)
    return words


def pack(position):
    x, y, z = position
    return (x & 0xFFF) | (y & 0xFFF) << 12 | (z & 0xFFF) << 24


def cross_check(beats, frames):
    """Compare with the project's reference model where it can be imported."""
    sys.path.insert(0, ROOT)
    try:
        from model import frame as reference
    except ImportError:
        print("reference model not importable, cross-check skipped")
        return 0
    model_beats = [reference.Beat(b.data, b.kind, b.mark, b.last) for b in beats]
    loaded, _ = reference.load_frames(model_beats)
    mismatches = 0
    if len(loaded) != len(frames):
        print(f"MISMATCH reference model gives {len(loaded)} frames, this script {len(frames)}")
        return 1
    for number, (theirs, ours) in enumerate(zip(loaded, frames)):
        _, correspondences = reference.build_correspondences(theirs)
        if theirs.errors != ours["flags"] or len(correspondences) != len(ours["words"]):
            print(f"MISMATCH frame {number}: reference flags {theirs.errors:#x} C {len(correspondences)}, "
                  f"script flags {ours['flags']:#x} C {len(ours['words'])}")
            mismatches += 1
    print(f"cross-check against the reference model: {len(loaded)} frames, {mismatches} mismatches")
    return mismatches


# Run

def generate(seed):
    rng = random.Random(seed)
    plan = []
    idle = [Beat(rng.getrandbits(256), rng.randint(0, 3), gap=1) for _ in range(3)]
    idle[1].last = True
    plan.append(("resync then M=8 Q=6", idle + plain_frame(rng, 8, 6, gaps=2), False))
    plan.append(("M=0 Q=4", plain_frame(rng, 0, 4, gaps=1), False))
    plan.append(("M=1 Q=2", plain_frame(rng, 1, 2, near_fraction=0.0), False))
    plan.append(("M=20 Q=7", plain_frame(rng, 20, 7, gaps=1), False))
    plan.append(("ties and ratio boundary", tie_frame(rng), False))
    plan.append(("ERR_ORDER cases", order_frame(rng), False))
    plan.append(("late map entry", late_map_frame(rng), False))
    plan.append(("stray position", stray_position_frame(rng), False))
    plan.append(("ERR_TLAST", tlast_frame(rng), False))
    cut = plain_frame(rng, 10, 5, gaps=1)
    plan.append(("ERR_SOF cut", cut[:-5], False))
    plan.append(("frame after the cut", plain_frame(rng, 12, 6), False))
    cut = plain_frame(rng, 5, 2)
    plan.append(("ERR_SOF cut by a one-beat frame", cut[:-1], False))
    plan.append(("one-beat frame", [Beat(descriptor_word([1] * 32), MAP_DESC, mark=True, last=True)], False))
    plan.append(("M=300 Q=16, timed", plain_frame(rng, 300, 16, near_fraction=0.9), True))
    plan.append(("M=4 Q=32, timed", plain_frame(rng, 4, 32), True))
    plan.append(("M=2 Q=31, timed", plain_frame(rng, 2, 31), True))
    plan.append(("M=40 Q=20, timed", plain_frame(rng, 40, 20), True))
    plan.append(("M=513 Q=3", plain_frame(rng, 513, 3), False))
    plan.append(("M=16 Q=0", plain_frame(rng, 16, 0, gaps=1), False))
    plan.append(("one-beat frame from idle", [Beat(position_word(rng, (1, 2, 3)), QUERY_POS, mark=True, last=True)],
                 False))
    plan.append(("M=3 Q=257, every query accepted", plain_frame(rng, 3, 257, near_fraction=1.0), False))

    beats = [beat for _, frame_beats, _ in plan for beat in frame_beats]
    frames = load(beats)
    for frame in frames:
        frame["words"] = store_words(frame)
    return plan, beats, frames


def generate_reset(seed):
    rng = random.Random(seed + 1000)
    before = plain_frame(rng, 8, 4, gaps=1)
    cut = plain_frame(rng, 10, 6)
    after = plain_frame(rng, 6, 4, gaps=1)
    reset_beat = len(before) + 9

    # Expect the cut frame to vanish and its tail to be discarded before the next mark
    frames = load(before)
    tail = load(cut[9:] + after)
    for frame in tail:
        frame["end"] += reset_beat
    frames += tail
    for frame in frames:
        frame["words"] = store_words(frame)
    plan = [("frame before the reset", before, False), ("frame after the reset", cut + after, False)]
    return plan, before + cut + after, frames, reset_beat


def write_stimulus(path, beats):
    with open(path, "w") as handle:
        handle.write(f"{len(beats):067x}\n")
        for beat in beats:
            word = beat.gap << 260 | int(beat.last) << 259 | int(beat.mark) << 258 | beat.kind << 256 | beat.data
            handle.write(f"{word:067x}\n")


def main():
    seed = int(sys.argv[1]) if len(sys.argv) > 1 else 1
    os.makedirs(OUT, exist_ok=True)
    print("generating frames")
    plan, beats, frames = generate(seed)
    print(f"{len(beats)} beats, {len(frames)} frames")
    failures = cross_check(beats, frames)

    stim = os.path.join(OUT, "stim.hex")
    write_stimulus(stim, beats)
    logs = {"verilator": run_verilator(stim, len(frames), seed), "icarus": run_icarus(stim, len(frames), seed)}
    for simulator, log in logs.items():
        print(f"checking the {simulator} run")
        if log is None:
            failures += 1
            continue
        failures += check(log, beats, frames, plan)

    # Reset in mid-frame
    print("generating the mid-frame reset run")
    frame_total = len(frames)
    plan, beats, frames, reset_beat = generate_reset(seed)
    stim = os.path.join(OUT, "reset.hex")
    write_stimulus(stim, beats)
    log = run_verilator(stim, len(frames), seed, f"+reset_beat={reset_beat}", rebuild=False)
    print("checking the reset run")
    if log is None or "RESET" not in log:
        print("FAIL the reset run did not reset")
        failures += 1
    else:
        failures += check(log, beats, frames, plan)

    if failures:
        print(f"FRONT FAIL {failures} failures")
        return 1
    print(f"FRONT PASS {frame_total} frames in both simulators, {len(frames)} around a reset")
    return 0


FRONT_MODULES = ["kr_front", "kr_input_skid", "kr_loader", "kr_match_ctrl", "kr_match_lane", "kr_match_sum16",
                 "kr_top_two", "kr_corr_builder", "kr_sram_256x128", "kr_sram_256x64", "kr_clock_gate"]
MODELS = ["ICGx1_ASAP7_75t_L", "fakeram_256x128", "fakeram_256x64"]


def sources():
    files = [os.path.join(ROOT, "rtl", f"{name}.sv") for name in FRONT_MODULES]
    files += [os.path.join(ROOT, "tests", "unit", "models", f"{name}.sv") for name in MODELS]
    return files + [os.path.join(ROOT, "tests", "unit", "front", "kr_front_tb.sv")]


def simulate(build, run, name):
    if build:
        print(f"building the {name} bench")
        result = subprocess.run(build, capture_output=True, text=True)
        if result.returncode != 0:
            print(result.stdout[-3000:] + result.stderr[-3000:])
            print(f"FAIL {name} build")
            return None
    print(f"running the {name} bench")
    try:
        result = subprocess.run(run, capture_output=True, text=True, timeout=900)
    except subprocess.TimeoutExpired:
        print(f"FAIL {name} run timed out")
        return None
    log = result.stdout + result.stderr
    with open(os.path.join(OUT, f"{name.replace(' ', '_')}.log"), "w") as handle:
        handle.write(log)
    return log


def run_verilator(stim, frames, seed, extra="", rebuild=True):
    build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--timescale", "1ns/1ps", "-j", "2", "--top-module", "kr_front_tb",
             "-Mdir", os.path.join(OUT, "obj"), "-o", "kr_front_tb"] + sources()
    run = [os.path.join(OUT, "obj", "kr_front_tb"), f"+stim={stim}", f"+frames={frames}", f"+seed={seed}"]
    if extra:
        run.append(extra)
    return simulate(build if rebuild else None, run, "verilator" if rebuild else "verilator reset")


def run_icarus(stim, frames, seed):
    binary = os.path.join(OUT, "kr_front_tb.vvp")
    build = ["iverilog", "-g2012", "-o", binary, "-s", "kr_front_tb"] + sources()
    run = ["vvp", "-n", binary, f"+stim={stim}", f"+frames={frames}", f"+seed={seed}"]
    return simulate(build, run, "icarus")


def check(log, beats, frames, plan):
    failures = 0

    # Parse the log
    accepts = {}
    dones, releases, words = [], [], []
    finished = False
    for line in log.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "ACCEPT":
            accepts[int(fields[1])] = int(fields[2])
        elif fields[0] == "DONE":
            dones.append((int(fields[1]), int(fields[2]), int(fields[3])))
            words.append({})
        elif fields[0] == "WORD":
            words[-1][int(fields[1])] = int(fields[2], 16) if re.fullmatch(r"[0-9a-fA-F]+", fields[2]) else None
        elif fields[0] == "RELEASE":
            releases.append(int(fields[1]))
        elif fields[0] == "ERROR":
            print(line)
            failures += 1
        elif line.startswith("BENCH END"):
            finished = True
    if not finished:
        print("FAIL the bench did not finish")
        print(log[-2000:])
        return 1

    # Reject unknown store data from the four-state run
    for frame_words in words:
        for address, word in frame_words.items():
            if word is None:
                print(f"FAIL unknown store word at address {address}")
                failures += 1

    # Compare each frame
    if len(dones) != len(frames):
        print(f"FAIL {len(dones)} frames finished, {len(frames)} expected")
        failures += 1
    names = [name for name, _, _ in plan]
    timed = [flag for _, _, flag in plan]
    for number, frame in enumerate(frames[:len(dones)]):
        cycle, count, flags = dones[number]
        expected = frame["words"]
        got = [words[number].get(address) for address in range(count)]
        status = "ok"
        if count != len(expected) or flags != frame["flags"] or got != expected:
            status = "FAIL"
            failures += 1
        label = names[number] if len(names) == len(frames) else f"frame {number}"
        print(f"{status:4} frame {number:2} {label:34} M={len(frame['entries']):3} Q={len(frame['queries']):3} "
              f"C={count:3} (expected {len(expected):3}) flags={flags:#04x} (expected {frame['flags']:#04x})")
        if status == "FAIL":
            for address in range(max(count, len(expected))):
                want = expected[address] if address < len(expected) else None
                have = got[address] if address < len(got) else None
                if want != have:
                    print(f"     word {address}: got {have and f'{have:032x}'} expected {want and f'{want:032x}'}")
                    break

        # Hold the input until the frame is released
        end = frame["end"]
        if end + 1 < len(beats) and number < len(releases) and accepts.get(end + 1, 0) <= releases[number]:
            print(f"FAIL frame {number}: beat {end + 1} was taken at cycle {accepts.get(end + 1)}, "
                  f"before the release at cycle {releases[number]}")
            failures += 1

        # Measure the load and matching time
        if len(names) == len(frames) and timed[number]:
            start_beat = sum(len(b) for _, b, _ in plan[:number])
            entries = len(frame["entries"])
            passes = -(-len(frame["queries"]) // 2)
            terms = 2 * entries + passes * max(entries, 4)
            taken = cycle - accepts[start_beat]
            excess = taken - terms
            verdict = "ok" if 0 <= excess <= PIPELINE_LATENCY else "FAIL"
            if verdict == "FAIL":
                failures += 1
            print(f"{verdict:4}   load and match {taken} cycles against 2M + ceil(Q/2)*max(M,4) = {terms}, "
                  f"excess {excess} (limit {PIPELINE_LATENCY})")

    return failures


if __name__ == "__main__":
    sys.exit(main())
