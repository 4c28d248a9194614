import re

import pytest

from model import virus
from model.__main__ import VECTOR_FILE, VIRUS_FILE, read_virus_file, vector_lines
from model.network import ELEMENTS, popcount
from model.pipeline import CycleModel, Workload


def recorded_figure():
    match = re.search(r"\(([\d.]+) flips per cycle", VIRUS_FILE.read_text())
    assert match, "power-virus file carries no figure"
    return float(match.group(1))


def sequence_figure(opening, masks):
    offset = sum(popcount(mask) for mask in opening) % ELEMENTS
    return 2 * virus.flips_per_group(masks, offset)


# BOUNDS
def test_rotation_pairs_and_simple_bound():
    assert int(virus.rotation_flip_table().max()) == 46
    assert virus.simple_bound() == 126


def test_pair_optimum_matches_simulation():
    for offset in (0, 6, 13):
        flips, masks, start = virus.best_pair("periodic", offsets=[offset])
        assert start == offset
        assert virus.flips_per_group(list(masks), offset) == flips


def test_bound_covers_every_sequence_found():
    bound, _, _ = virus.best_pair("bound")
    pair, _, _ = virus.best_pair("periodic")
    opening, masks = read_virus_file()
    assert pair <= bound < virus.simple_bound()
    assert sequence_figure(opening, masks) / 2 <= bound


# CHOSEN SEQUENCE
def test_virus_file_reaches_its_figure():
    opening, masks = read_virus_file()
    assert sequence_figure(opening, masks) == pytest.approx(recorded_figure())
    broken = [masks[0] ^ 0x3] + masks[1:]
    assert sequence_figure(opening, broken) != pytest.approx(recorded_figure())


def test_virus_runs_one_group_per_cycle():
    opening, masks = read_virus_file()
    result = CycleModel(4, Workload("power_virus", 1, virus_masks=(opening, masks))).run(600, warmup=50)
    assert result["groups_per_cycle"] == 1.0
    assert result["hold_cycles"] == 0
    assert result["switch_flips_per_cycle"] == pytest.approx(recorded_figure(), rel=0.01)


# SETTINGS VECTORS
def mismatches(lines):
    expected = vector_lines()
    return [n for n, (line, want) in enumerate(zip(lines, expected)) if line != want] + \
        ([len(lines)] if len(lines) != len(expected) else [])


def test_settings_vectors_match_model():
    lines = VECTOR_FILE.read_text().splitlines()
    assert mismatches(lines) == []
    broken = list(lines)
    broken[20] = broken[20][:-1] + ("0" if broken[20][-1] != "0" else "1")
    assert mismatches(broken) == [20]
