# Generated case files against the model

from pathlib import Path

import pytest

from model.frame import run
from model.hexfile import read_config, read_input, read_output

CASE_DIR = Path(__file__).resolve().parents[2] / "tests" / "cases"
CASE_NAMES = [
    "workload", "workload_list", "half_accept", "residual", "rounding", "one_entry", "zero_seed",
    "budget_zero", "map_empty", "no_queries", "odd_q", "c_small", "h_one", "h_max", "late_winner",
    "index_steps", "far_descriptors", "max_map",
    "overflow", "err_order", "err_tlast", "err_sof", "resync", "after_reset", "small_a", "small_b"]


def test_generator_covers_every_case():
    from model.gen_cases import CASES
    assert sorted(CASES) == sorted(CASE_NAMES)


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_matches_model(name):
    beats = read_input(CASE_DIR / f"{name}.in.hex")
    expected = read_output(CASE_DIR / f"{name}.out.hex")
    config, counts = read_config(CASE_DIR / f"{name}.cfg.hex")
    print(f"{name}: {len(beats)} input beats, {len(expected)} output beats")

    results = run(beats, config)
    assert results, f"{name} gives no result frame"
    assert [beat for result in results for beat in result.beats] == expected
    assert results[0].counts == counts


def test_workload_cases_share_one_frame():
    assert read_input(CASE_DIR / "workload.in.hex") == read_input(CASE_DIR / "workload_list.in.hex")
