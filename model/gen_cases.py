#!/usr/bin/env python3
# Test case generator
#
# Every file under tests/cases/ is written by this script. Change the script and rerun it
# (python3 model/gen_cases.py) rather than editing a case file.

import argparse
import math
import random
import sys
from dataclasses import replace
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model.frame import (  # noqa: E402
    ERR_ORDER, ERR_OVERFLOW, ERR_RESYNC, ERR_SOF, ERR_TLAST, MAP_DESCRIPTOR, MAP_POSITION,
    MAX_QUERIES, QUERY_DESCRIPTOR, QUERY_POSITION, Beat, Config, Entry, Query, count_inliers, draw,
    encode_descriptor, encode_position, flatten_rotation, limit, output_beats, round_product, run,
    signed)
from model.solver import solve  # noqa: E402
from model.hexfile import write_config, write_input, write_output  # noqa: E402

CASE_DIR = Path(__file__).resolve().parents[1] / "tests" / "cases"
COORDINATE_MIN = -2048
COORDINATE_MAX = 2047


# Geometry

def rotation_matrix(axis, angle):
    norm = math.sqrt(sum(a * a for a in axis))
    x, y, z = (a / norm for a in axis)
    c = math.cos(angle)
    s = math.sin(angle)
    v = 1.0 - c
    return [[c + x * x * v, x * y * v - z * s, x * z * v + y * s],
            [y * x * v + z * s, c + y * y * v, y * z * v - x * s],
            [z * x * v - y * s, z * y * v + x * s, c + z * z * v]]


def transform(rotation, translation, point):
    return [sum(rotation[i][j] * point[j] for j in range(3)) + translation[i] for i in range(3)]


def in_range(point):
    return all(COORDINATE_MIN <= v <= COORDINATE_MAX for v in point)


# Scenes

class Scene:
    """A submap placed by a rigid motion of the query frame, map = R * query + t."""

    def __init__(self, seed, angle=35.0, shift=300.0, spread=900, noise=2):
        self.random = random.Random(seed)
        axis = [self.random.gauss(0.0, 1.0) for _ in range(3)]
        self.rotation = rotation_matrix(axis, math.radians(self.random.uniform(-angle, angle)))
        self.translation = [self.random.uniform(-shift, shift) for _ in range(3)]
        self.spread = spread
        self.noise = noise
        self.entries = []
        self.points = []
        self.query_positions = set()

    def random_point(self, spread):
        return [self.random.randint(-spread, spread) for _ in range(3)]

    def random_descriptor(self):
        return tuple(self.random.randrange(256) for _ in range(32))

    def add_entry(self, point=None, position=None):
        while point is None:
            candidate = self.random_point(self.spread)
            if in_range([round(v) for v in transform(self.rotation, self.translation, candidate)]):
                point = candidate
        if position is None:
            position = [round(v) for v in transform(self.rotation, self.translation, point)]
        position = tuple(max(COORDINATE_MIN, min(COORDINATE_MAX, v)) for v in position)
        self.entries.append(Entry(self.random_descriptor(), position, self.random.randrange(1 << 16)))
        self.points.append(list(point))
        return len(self.entries) - 1

    def add_entries(self, count):
        for _ in range(count):
            self.add_entry()

    def unique_position(self, make):
        while True:
            position = tuple(max(COORDINATE_MIN, min(COORDINATE_MAX, v)) for v in make())
            if position not in self.query_positions:
                self.query_positions.add(position)
                return position

    def copy_descriptor(self, index, amount=6):
        return tuple(max(0, min(255, e + self.random.randint(-amount, amount)))
                     for e in self.entries[index].descriptor)

    def query(self, index, outlier=False):
        """A query that matches entry index, with the entry's point plus noise or, as an outlier, anywhere."""
        if outlier:
            position = self.unique_position(lambda: self.random_point(COORDINATE_MAX))
        else:
            point = self.points[index]
            position = self.unique_position(
                lambda: [v + self.random.randint(-self.noise, self.noise) for v in point])
        return Query(self.copy_descriptor(index), position)

    def ambiguous_query(self):
        """A query halfway between two entries, so best and second are close and it is rejected."""
        first, second = self.random.sample(range(len(self.entries)), 2)
        descriptor = tuple((a + b) // 2 for a, b in
                           zip(self.entries[first].descriptor, self.entries[second].descriptor))
        return Query(descriptor, self.unique_position(lambda: self.random_point(self.spread)))

    def queries(self, picks, outlier_share=0.1):
        return [self.query(index, self.random.random() < outlier_share) for index in picks]


def frame_beats(entries, queries):
    beats = []
    for entry in entries:
        beats.append(Beat(encode_descriptor(entry.descriptor), MAP_DESCRIPTOR))
        beats.append(Beat(encode_position(entry.position, entry.map_id), MAP_POSITION))
    for query in queries:
        beats.append(Beat(encode_descriptor(query.descriptor), QUERY_DESCRIPTOR))
        beats.append(Beat(encode_position(query.position), QUERY_POSITION))
    return mark(beats)


def mark(beats):
    beats = list(beats)
    if beats:
        beats[0] = replace(beats[0], start=True)
        beats[-1] = replace(beats[-1], last=True)
    return beats


def small_scene(seed, entry_count, query_count, outlier_share=0.0):
    scene = Scene(seed)
    scene.add_entries(entry_count)
    picks = scene.random.sample(range(entry_count), query_count)
    return scene, scene.queries(picks, outlier_share)


# Checks

class Problems(list):
    def expect(self, condition, message):
        if not condition:
            self.append(message)


def expect_frames(problems, results, count):
    problems.expect(len(results) == count, f"expected {count} result frames, model gives {len(results)}")
    return len(results) == count


def expect_counts(problems, result, entries=None, queries=None, correspondences=None, hypotheses=None):
    m, q, c, h = result.counts
    for name, expected, actual in (("M", entries, m), ("Q", queries, q), ("C", correspondences, c),
                                   ("H", hypotheses, h)):
        if expected is not None:
            problems.expect(actual == expected, f"{name} is {actual}, expected {expected}")


def expect_errors(problems, result, errors):
    problems.expect(result.frame.errors == errors,
                    f"error flags are {result.frame.errors:#04x}, expected {errors:#04x}")


def expect_model(problems, result, found=True, share=0.0):
    problems.expect(result.model_found == found, f"model found is {result.model_found}, expected {found}")
    if found:
        correspondences = len(result.correspondences)
        problems.expect(result.best_count >= share * correspondences,
                        f"best count {result.best_count} is below {share:.2f} of C = {correspondences}")


def first_seed(candidates, accept):
    """Return the first candidate seed for which accept(seed) holds, so a case keeps its property."""
    for seed in candidates:
        if accept(seed):
            return seed
    return None


# Cases

CASES = {}


def case(function):
    CASES[function.__name__] = function
    return function


def workload_scene():
    scene = Scene(1001, angle=40.0)
    scene.add_entries(128)
    picks = list(range(128)) * 2
    scene.random.shuffle(picks)
    return frame_beats(scene.entries, scene.queries(picks))


@case
def workload(problems):
    config = Config(seed=0x1D2C3B4A, threshold=0x100, budget=128, control=0)
    beats = workload_scene()
    results = run(beats, config)
    if expect_frames(problems, results, 1):
        accepted = len(results[0].correspondences)
        problems.expect(accepted == 256, f"only {accepted} of 256 queries are accepted")
        expect_counts(problems, results[0], 128, 256, 256, 128)
        expect_errors(problems, results[0], 0)
        expect_model(problems, results[0], True, 0.5)
    return config, beats, results


@case
def workload_list(problems):
    config = Config(seed=0x1D2C3B4A, threshold=0x100, budget=128, control=1)
    beats = workload_scene()
    results = run(beats, config)
    if expect_frames(problems, results, 1):
        result = results[0]
        expect_counts(problems, result, 128, 256, 256, 128)
        expect_model(problems, result, True, 0.5)
        positions = [query.position for query in result.frame.queries]
        problems.expect(len(set(positions)) == len(positions), "query positions are not distinct")
    return config, beats, results


@case
def half_accept(problems):
    config = Config(seed=0x00C0FFEE, threshold=0x100, budget=64, control=1)
    scene = Scene(1002, angle=25.0)
    scene.add_entries(128)
    queries = []
    for _ in range(256):
        if scene.random.random() < 0.5:
            queries.append(scene.query(scene.random.randrange(128), scene.random.random() < 0.1))
        else:
            queries.append(scene.ambiguous_query())
    beats = frame_beats(scene.entries, queries)
    results = run(beats, config)
    if expect_frames(problems, results, 1):
        result = results[0]
        expect_counts(problems, result, 128, 256, None, 64)
        accepted = len(result.correspondences)
        problems.expect(abs(accepted - 128) <= 24, f"C = {accepted} is not near Q/2")
        expect_model(problems, result, True, 0.5)
    return config, beats, results


def unlimited_residual(rot, trans, p, q):
    return [sum(round_product(rot[3 * i + j] * p[j]) for j in range(3)) + trans[i] - q[i] for i in range(3)]


@case
def residual(problems):
    threshold = 0x1FFFFF
    config = Config(seed=0x5EED0003, threshold=threshold, budget=32, control=1)
    scene = Scene(1003, angle=3.0, shift=20.0, spread=1900)
    scene.add_entries(40)

    # Place outliers in opposite corners, so a residual component reaches about 4095
    corners = [(2047, -2048, 2047), (-2048, 2047, -2048), (2047, 2047, -2048), (-2048, -2048, 2047),
               (2047, 0, 0), (-2048, 0, 0), (0, 2047, 0), (0, -2048, 0)]
    outliers = []
    for corner in corners:
        opposite = tuple(-2048 if v > 0 else (2047 if v < 0 else v) for v in corner)
        outliers.append(scene.add_entry(point=list(corner), position=opposite))
    queries = []
    for index in range(len(scene.entries)):
        if index in outliers:
            scene.query_positions.add(tuple(scene.points[index]))
            queries.append(Query(scene.copy_descriptor(index), tuple(scene.points[index])))
        else:
            queries.append(scene.query(index))
    scene.random.shuffle(queries)
    beats = frame_beats(scene.entries, queries)
    results = run(beats, config)

    if expect_frames(problems, results, 1):
        result = results[0]
        expect_model(problems, result, True, 0.5)
        beyond = 0
        wrapped_flips = 0
        for hypothesis in result.hypotheses:
            if hypothesis.degenerate:
                continue
            for c in result.correspondences:
                raw = unlimited_residual(hypothesis.rot, hypothesis.trans, c.query_position, c.map_position)
                if any(abs(v) > 2047 for v in raw):
                    beyond += 1
                    limited = sum(limit(v) ** 2 for v in raw)
                    wrapped = sum(signed(v, 12) ** 2 for v in raw)
                    if (wrapped <= threshold) != (limited <= threshold):
                        wrapped_flips += 1
        print(f"  {beyond} scored pairs beyond +-2047, {wrapped_flips} decided otherwise by a 12-bit wrap")
        problems.expect(beyond > 0, "no residual component exceeds +-2047")
        problems.expect(wrapped_flips > 0, "no inlier decision depends on the residual limit")
    return config, beats, results


def row_rounded_count(hypothesis, correspondences, threshold):
    count = 0
    for c in correspondences:
        total = 0
        for i in range(3):
            row = round_product(sum(hypothesis.rot[3 * i + j] * c.query_position[j] for j in range(3)))
            total += limit(row + hypothesis.trans[i] - c.map_position[i]) ** 2
        count += total <= threshold
    return count


def half_products(hypothesis, correspondences):
    return sum(1 for c in correspondences for i in range(3) for j in range(3)
               if (hypothesis.rot[3 * i + j] * c.query_position[j]) % 1024 == 512)


@case
def rounding(problems):
    # Rotate by 45 degrees about z, where R(0,0) = 724, and put x and y on 128 + 256k, where
    # 724 * p lands on exactly .5. Offsetting the map point by (1, 1, 0) on two thirds of the entries
    # makes them inliers only when each product is rounded on its own.
    scene = Scene(1004)
    grid = [128 + 256 * k for k in range(-6, 6)]
    rot = (724, -724, 0, 724, 724, 0, 0, 0, 1024)
    used = set()
    while len(scene.entries) < 48:
        point = (scene.random.choice(grid), scene.random.choice(grid), scene.random.randint(-1500, 1500))
        if point[:2] in used:
            continue
        used.add(point[:2])
        exact = [(sum(rot[3 * i + j] * point[j] for j in range(3)) + 512) >> 10 for i in range(3)]
        offset = 1 if len(scene.entries) % 3 else 0
        position = (exact[0] + offset, exact[1] + offset, exact[2])
        if in_range(position):
            scene.add_entry(point=list(point), position=position)
    queries = []
    for index in range(len(scene.entries)):
        scene.query_positions.add(tuple(scene.points[index]))
        queries.append(Query(scene.copy_descriptor(index), tuple(scene.points[index])))
    beats = frame_beats(scene.entries, queries)

    # Choose the lowest threshold at which the winner holds half of C and the two rounding rules
    # give it different counts
    chosen = None
    for threshold in range(0, 9):
        config = Config(seed=0x0000ACE1, threshold=threshold, budget=32, control=1)
        results = run(beats, config)
        if len(results) != 1 or 2 * results[0].best_count < len(results[0].correspondences):
            continue
        result = results[0]
        winner = result.hypotheses[result.best_index]
        other = row_rounded_count(winner, result.correspondences, threshold)
        if other != result.best_count and half_products(winner, result.correspondences) > 0:
            chosen = (config, results, other)
            break
    problems.expect(chosen is not None, "no threshold in 0..8 separates per-product from row-sum rounding")
    if chosen is None:
        return config, beats, results
    config, results, other = chosen
    winner = results[0].hypotheses[results[0].best_index]
    print(f"  threshold {config.threshold}, winner count {results[0].best_count} by products, "
          f"{other} by row sums, {half_products(winner, results[0].correspondences)} products on .5")
    return config, beats, results


@case
def one_entry(problems):
    config = Config(seed=0x00000011, threshold=0x100, budget=8, control=1)
    scene = Scene(1005)
    scene.add_entries(1)
    entry = scene.entries[0]
    scene.entries[0] = replace(entry, descriptor=tuple([0] * 32))
    queries = [Query(tuple([255] * 32), scene.unique_position(lambda: scene.random_point(900))),
               Query(tuple([250] * 32), scene.unique_position(lambda: scene.random_point(900)))]
    beats = frame_beats(scene.entries, queries)
    results = run(beats, config)
    if expect_frames(problems, results, 1):
        result = results[0]
        expect_counts(problems, result, 1, 2, 2, 8)
        for match in result.matches:
            problems.expect(match.second is None and match.accepted and match.best >= 6553,
                            f"match {match} is not a distant accepted single entry")
        expect_model(problems, result, False)
    return config, beats, results


@case
def zero_seed(problems):
    config = Config(seed=0, threshold=0x100, budget=16, control=1)
    scene, queries = small_scene(1006, 16, 8)
    beats = frame_beats(scene.entries, queries)
    results = run(beats, config)
    if expect_frames(problems, results, 1):
        expect_counts(problems, results[0], 16, 8, 8, 16)
        expect_model(problems, results[0], False)
        problems.expect(all(h.indices == (0, 0, 0) for h in results[0].hypotheses), "indices not all zero")
    return config, beats, results


@case
def budget_zero(problems):
    config = Config(seed=0x00000123, threshold=0x100, budget=0, control=1)
    scene, queries = small_scene(1007, 16, 8)
    beats = frame_beats(scene.entries, queries)
    results = run(beats, config)
    if expect_frames(problems, results, 1):
        expect_counts(problems, results[0], 16, 8, 8, 0)
        expect_model(problems, results[0], False)
    return config, beats, results


@case
def map_empty(problems):
    config = Config(seed=0x00000456, threshold=0x100, budget=8, control=1)
    scene, queries = small_scene(1008, 4, 4)
    beats = frame_beats([], queries)
    results = run(beats, config)
    if expect_frames(problems, results, 1):
        expect_counts(problems, results[0], 0, 4, 0, 8)
        expect_model(problems, results[0], False)
    return config, beats, results


@case
def no_queries(problems):
    config = Config(seed=0x00000789, threshold=0x100, budget=8, control=1)
    scene, _ = small_scene(1009, 16, 0)
    beats = frame_beats(scene.entries, [])
    results = run(beats, config)
    if expect_frames(problems, results, 1):
        expect_counts(problems, results[0], 16, 0, 0, 8)
        expect_model(problems, results[0], False)
    return config, beats, results


@case
def odd_q(problems):
    config = Config(seed=0x13579BDF, threshold=0x100, budget=16, control=1)
    scene, queries = small_scene(1010, 20, 7)
    beats = frame_beats(scene.entries, queries)
    results = run(beats, config)
    if expect_frames(problems, results, 1):
        expect_counts(problems, results[0], 20, 7, 7, 16)
        expect_model(problems, results[0], True, 0.5)
    return config, beats, results


@case
def c_small(problems):
    scene = Scene(1011)
    scene.add_entries(8)
    frames = []
    for accepted in range(4):
        queries = [scene.query(index) for index in range(accepted)] + [scene.ambiguous_query()]
        frames.append(frame_beats(scene.entries, queries))
    beats = [beat for frame in frames for beat in frame]

    # Pick a seed with which the three-correspondence frame finds a model
    def finds_model(seed):
        results = run(frames[3], Config(seed=seed, threshold=0x100, budget=8, control=1))
        return results[0].model_found

    seed = first_seed(range(1, 65), finds_model)
    problems.expect(seed is not None, "no seed in 1..64 gives a model with C = 3")
    config = Config(seed=seed or 1, threshold=0x100, budget=8, control=1)
    results = run(beats, config)
    if expect_frames(problems, results, 4):
        for accepted, result in enumerate(results):
            expect_counts(problems, result, 8, accepted + 1, accepted, 8)
        problems.expect(not any(r.model_found for r in results[:3]), "a model was found with C < 3")
    return config, beats, results


@case
def h_one(problems):
    scene, queries = small_scene(1012, 16, 12)
    beats = frame_beats(scene.entries, queries)

    # Pick a seed whose single hypothesis finds a model
    def finds_model(seed):
        return run(beats, Config(seed=seed, threshold=0x100, budget=1, control=1))[0].model_found

    seed = first_seed(range(0x100, 0x140), finds_model)
    problems.expect(seed is not None, "no seed gives a model with H = 1")
    config = Config(seed=seed or 0x100, threshold=0x100, budget=1, control=1)
    results = run(beats, config)
    if expect_frames(problems, results, 1):
        expect_counts(problems, results[0], 16, 12, 12, 1)
        expect_model(problems, results[0], True, 0.5)
    return config, beats, results


@case
def h_max(problems):
    config = Config(seed=0x2468ACE0, threshold=0x100, budget=300, control=0)
    scene, queries = small_scene(1013, 64, 48, 0.15)
    beats = frame_beats(scene.entries, queries)
    results = run(beats, config)
    if expect_frames(problems, results, 1):
        expect_counts(problems, results[0], 64, 48, 48, 256)
        expect_model(problems, results[0], True, 0.5)
    return config, beats, results


@case
def late_winner(problems):
    scene, queries = small_scene(1041, 40, 32, 0.6)
    beats = frame_beats(scene.entries, queries)

    # Pick a seed whose winning hypothesis has a high index, bits 3 and 7 set
    def late(seed):
        result = run(beats, Config(seed=seed, threshold=0x40, budget=256, control=0))[0]
        return result.model_found and result.best_index >= 128 and result.best_index & 8

    seed = first_seed(range(0x5000, 0x5040), late)
    problems.expect(seed is not None, "no seed gives a late winning hypothesis")
    config = Config(seed=seed or 0x5000, threshold=0x40, budget=256, control=0)
    results = run(beats, config)
    if expect_frames(problems, results, 1):
        expect_counts(problems, results[0], 40, 32, 32, 256)
        expect_model(problems, results[0], True, 0.2)
    return config, beats, results


def index_step(state, count, margin=512):
    """Return 1 or -1 when (s >> 16) * C lies within margin below or above an index step, else 0."""
    product = (state >> 16) * count
    low = product % 65536
    if low >= 65536 - margin and (product >> 16) + 1 < count:
        return 1
    if low < margin and product >= 65536:
        return -1
    return 0


def single_result(correspondences, indices, threshold):
    """The model found by one hypothesis on the given indices, or None."""
    p = [correspondences[i].query_position for i in indices]
    q = [correspondences[i].map_position for i in indices]
    rot, trans, degenerate = solve(p, q, len(set(indices)) < 3)
    if degenerate:
        return None
    rot = flatten_rotation(rot)
    trans = tuple(int(v) for v in trans)
    count = count_inliers(rot, trans, correspondences, threshold)
    return (rot, trans, count) if count > 0 else None


def step_frames(config, beat_limit):
    """Frames of eight entries and C queries, one for each C at which a step matters."""
    states = []
    state = config.seed
    for _ in range(3):
        state, _ = draw(state, 1)
        states.append(state)
    frames = []
    total = 0
    for count in range(3, MAX_QUERIES + 1):
        steps = [index_step(state, count) for state in states]
        if not any(steps):
            continue
        if total + 2 * (8 + count) > beat_limit:
            break

        # Keep the frame when moving an index across its step changes the result
        scene = Scene(2000 + count)
        scene.add_entries(8)
        beats = frame_beats(scene.entries, [scene.query(k % 8) for k in range(count)])
        result = run(beats, config)[0]
        if len(result.correspondences) != count:
            continue
        indices = list(result.hypotheses[0].indices)
        reference = single_result(result.correspondences, indices, config.threshold_field)
        for k, step in enumerate(steps):
            moved = list(indices)
            moved[k] += step
            if step and single_result(result.correspondences, moved, config.threshold_field) != reference:
                frames.append(beats)
                total += len(beats)
                break
    return frames


@case
def index_steps(problems):
    # Score one hypothesis a frame, so that each result depends on all three draws. The frames take
    # the values of C at which a draw's product lies within 512 of an index step and moving the index
    # across that step changes the result. A carry error in the low product bits shows only there.
    def enough(seed):
        config = Config(seed=seed, threshold=0x100, budget=1, control=0)
        return len(step_frames(config, 1590)) >= 8

    seed = first_seed(range(0x1000, 0x1040), enough)
    problems.expect(seed is not None, "no seed gives eight frames with a draw next to an index step")
    config = Config(seed=seed or 0x1000, threshold=0x100, budget=1, control=0)
    frames = step_frames(config, 1590)
    beats = [beat for frame in frames for beat in frame]
    results = run(beats, config)
    if expect_frames(problems, results, len(frames)):
        for result in results:
            expect_counts(problems, result, 8, None, None, 1)
        print(f"  seed {config.seed:#010x}, C = {' '.join(str(len(r.correspondences)) for r in results)}")
    return config, beats, results


@case
def far_descriptors(problems):
    scene = Scene(1043)
    scene.add_entries(2)

    # Set two entries to the ends of the byte range, so accepted distances reach the top bits
    for index, value in ((0, 0), (1, 255)):
        entry = scene.entries[index]
        scene.entries[index] = replace(entry, descriptor=(value,) * 32)
    queries = []
    for _ in range(32):
        low = scene.random.randint(0, 70)
        descriptor = tuple(scene.random.randint(low, low + 110) for _ in range(32))
        if scene.random.random() < 0.5:
            descriptor = tuple(255 - value for value in descriptor)
        queries.append(Query(descriptor, scene.unique_position(lambda: scene.random_point(scene.spread))))
    beats = frame_beats(scene.entries, queries)
    config = Config(seed=0x13579BDF, threshold=0x100, budget=8, control=1)
    results = run(beats, config)
    if expect_frames(problems, results, 1):
        expect_counts(problems, results[0], 2, 32, None, 8)
        distances = [c.distance for c in results[0].correspondences]
        problems.expect(len(distances) >= 16, f"only {len(distances)} queries accepted")
        problems.expect(distances and max(distances) >= 3072, "no accepted distance reaches 3072")
    return config, beats, results


@case
def max_map(problems):
    config = Config(seed=0x600DF00D, threshold=0x100, budget=64, control=0)
    scene = Scene(1014, angle=50.0)
    scene.add_entries(512)
    picks = scene.random.sample(range(512), 256)
    beats = frame_beats(scene.entries, scene.queries(picks))
    results = run(beats, config)
    if expect_frames(problems, results, 1):
        result = results[0]
        expect_counts(problems, result, 512, 256, 256, 64)
        expect_model(problems, result, True, 0.5)
        high = sum(1 for c in result.correspondences if c.map_index >= 256)
        problems.expect(0 < high < 256, f"{high} correspondences use entries 256..511")
    return config, beats, results


@case
def overflow(problems):
    config = Config(seed=0x0BADCAFE, threshold=0x100, budget=8, control=0)
    scene = Scene(1015)
    scene.add_entries(513)
    first = frame_beats(scene.entries, scene.queries([0, 100, 300, 511]))
    small = Scene(1016)
    small.add_entries(8)
    second = frame_beats(small.entries, small.queries([k % 8 for k in range(257)]))
    beats = first + second
    results = run(beats, config)
    if expect_frames(problems, results, 2):
        expect_counts(problems, results[0], 512, 4)
        expect_errors(problems, results[0], ERR_OVERFLOW)
        expect_counts(problems, results[1], 8, 256)
        expect_errors(problems, results[1], ERR_OVERFLOW)
    return config, beats, results


@case
def err_order(problems):
    config = Config(seed=0x00000D0D, threshold=0x100, budget=8, control=1)
    frames = []

    # Send a map pair after the first query pair
    scene, queries = small_scene(1017, 8, 4)
    beats = frame_beats(scene.entries, queries)
    frames.append(beats[:18] + [replace(beats[0], start=False), beats[1]] + beats[18:])

    # Send a map position with no descriptor
    scene, queries = small_scene(1018, 8, 4)
    beats = frame_beats(scene.entries, queries)
    frames.append(beats[:6] + [replace(beats[3], start=False)] + beats[6:])

    # Send a map descriptor whose position is missing
    scene, queries = small_scene(1019, 8, 4)
    beats = frame_beats(scene.entries, queries)
    frames.append(beats[:5] + beats[6:])

    beats = [beat for frame in frames for beat in frame]
    results = run(beats, config)
    if expect_frames(problems, results, 3):
        expect_counts(problems, results[0], 8, 4)
        expect_counts(problems, results[1], 8, 4)
        expect_counts(problems, results[2], 7, 4)
        for result in results:
            expect_errors(problems, result, ERR_ORDER)
    return config, beats, results


@case
def err_tlast(problems):
    config = Config(seed=0x00007A57, threshold=0x100, budget=8, control=1)
    scene, queries = small_scene(1020, 8, 4)
    cut = frame_beats(scene.entries, queries)[:-1]
    cut[-1] = replace(cut[-1], last=True)
    scene, queries = small_scene(1021, 8, 4)
    beats = cut + frame_beats(scene.entries, queries)
    results = run(beats, config)
    if expect_frames(problems, results, 2):
        expect_counts(problems, results[0], 8, 3)
        expect_errors(problems, results[0], ERR_TLAST)
        expect_errors(problems, results[1], 0)
    return config, beats, results


@case
def err_sof(problems):
    config = Config(seed=0x00005050, threshold=0x100, budget=8, control=1)

    # Cut the first frame between pairs and the second inside a query pair
    scene, queries = small_scene(1022, 8, 4)
    first = frame_beats(scene.entries, queries)[:20]
    scene, queries = small_scene(1023, 8, 4)
    second = frame_beats(scene.entries, queries)[:19]
    scene, queries = small_scene(1024, 8, 4)
    third = frame_beats(scene.entries, queries)
    beats = first + second + third
    results = run(beats, config)
    if expect_frames(problems, results, 3):
        expect_counts(problems, results[0], 8, 2)
        expect_errors(problems, results[0], ERR_SOF)
        expect_counts(problems, results[1], 8, 1)
        expect_errors(problems, results[1], ERR_SOF | ERR_ORDER)
        expect_counts(problems, results[2], 8, 4)
        expect_errors(problems, results[2], 0)
    return config, beats, results


@case
def resync(problems):
    config = Config(seed=0x0000E5E5, threshold=0x100, budget=8, control=1)
    scene, queries = small_scene(1025, 8, 4)
    stray = [replace(beat, start=False) for beat in frame_beats(scene.entries, queries)[4:9]]
    stray[2] = replace(stray[2], last=True)
    scene, queries = small_scene(1026, 8, 4)
    beats = stray + frame_beats(scene.entries, queries)
    results = run(beats, config)
    if expect_frames(problems, results, 1):
        expect_counts(problems, results[0], 8, 4)
        expect_errors(problems, results[0], ERR_RESYNC)
        expect_model(problems, results[0], True, 0.5)
    return config, beats, results


@case
def after_reset(problems):
    config = Config(seed=0x0000AF7E, threshold=0x100, budget=8, control=1)
    scene, queries = small_scene(1027, 8, 4)
    tail = [replace(beat, start=False) for beat in frame_beats(scene.entries, queries)[-7:]]
    scene, queries = small_scene(1028, 12, 6)
    beats = tail + frame_beats(scene.entries, queries)
    results = run(beats, config)
    if expect_frames(problems, results, 1):
        expect_counts(problems, results[0], 12, 6)
        expect_errors(problems, results[0], ERR_RESYNC)
    return config, beats, results


SMALL_A = Config(seed=0x0A0A0A0A, threshold=0x100, budget=8, control=1)
SMALL_B = Config(seed=0x5B5B5B5B, threshold=0x040, budget=8, control=0)


def small_frame(name):
    if name == "small_a":
        scene, queries = small_scene(1029, 12, 6)
    else:
        scene, queries = small_scene(1031, 16, 8, 0.1)
    return frame_beats(scene.entries, queries)


def small_case(problems, name, config, other):
    beats = small_frame(name)
    results = run(beats, config)
    if expect_frames(problems, results, 1):
        m, q, _, h = results[0].counts
        problems.expect(8 <= m <= 16 and 4 <= q <= 8 and h == 8, f"counts {results[0].counts} out of range")
        expect_model(problems, results[0], True, 0.5)
        problems.expect(output_beats(run(beats, other)) != output_beats(results),
                        "the other small configuration gives the same result")
    return config, beats, results


@case
def small_a(problems):
    return small_case(problems, "small_a", SMALL_A, SMALL_B)


@case
def small_b(problems):
    return small_case(problems, "small_b", SMALL_B, SMALL_A)


# Driver

def describe(result):
    m, q, c, h = result.counts
    return (f"M={m} Q={q} C={c} H={h} inliers={result.best_count} "
            f"model={'yes' if result.model_found else 'no'} errors={result.frame.errors:#04x}")


def main():
    parser = argparse.ArgumentParser(description="Write the test cases under tests/cases/.")
    parser.add_argument("--out", type=Path, default=CASE_DIR, help="output folder")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    arguments = parser.parse_args()

    names = arguments.names or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}")
    arguments.out.mkdir(parents=True, exist_ok=True)

    failed = []
    for name in names:
        print(f"{name}")
        problems = Problems()
        config, beats, results = CASES[name](problems)
        outputs = output_beats(results)
        counts = results[0].counts if results else (0, 0, 0, 0)

        # Write the three files of the case
        try:
            write_input(arguments.out / f"{name}.in.hex", beats)
            write_output(arguments.out / f"{name}.out.hex", outputs)
            write_config(arguments.out / f"{name}.cfg.hex", config, counts)
            print(f"  wrote {name}.in.hex ({len(beats)} beats), {name}.out.hex ({len(outputs)} beats), "
                  f"{name}.cfg.hex")
        except ValueError as error:
            problems.append(str(error))

        for index, result in enumerate(results):
            print(f"  frame {index}: {describe(result)}")
        for problem in problems:
            print(f"  FAIL {problem}")
        if problems:
            failed.append(name)

    if failed:
        print(f"{len(failed)} of {len(names)} cases lack their property: {' '.join(failed)}")
        return 1
    print(f"{len(names)} cases written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
