import random

import pytest

from model import network
from model.network import (
    COMPACTION_BITS, ELEMENTS, FULL_MASK, PAIRS, ROTATION, STAGES, SWITCHES, SettingsGenerator,
    backward, bit_index, compaction_settings, delivery_errors, destinations, forward, popcount,
    switch_setting)


def random_mask(rng):
    style = rng.randrange(6)
    if style == 0:
        return rng.getrandbits(32) & rng.getrandbits(32) & rng.getrandbits(32)
    if style == 1:
        return rng.getrandbits(32) | rng.getrandbits(32)
    if style == 2:
        return rng.choice([0, FULL_MASK, 1, 1 << 31, 0xFFFF, 0xFFFF0000, 0x55555555, 0xAAAAAAAA])
    count = rng.randrange(ELEMENTS + 1)
    return sum(1 << p for p in rng.sample(range(ELEMENTS), count))


def carried_switches(mask, settings):
    """Switches that carry an active element on the forward pass."""
    carried = set()
    data = [p if mask >> p & 1 else None for p in range(ELEMENTS)]
    for stage in range(1, STAGES + 1):
        for switch, (low, high) in enumerate(PAIRS[stage - 1]):
            if data[low] is not None or data[high] is not None:
                carried.add(bit_index(stage, switch))
            if settings >> bit_index(stage, switch) & 1:
                data[low], data[high] = data[high], data[low]
    return carried


# WIRING
def test_switch_wiring_matches_distances():
    for stage in range(1, STAGES + 1):
        seen = set()
        for low, high in PAIRS[stage - 1]:
            assert high - low == network.DISTANCES[stage - 1]
            seen.update((low, high))
        assert seen == set(range(ELEMENTS))


# SETTINGS LOGIC
def test_lower_and_upper_never_disagree():
    # every base residue and count pair that a block can present
    decided = 0
    for stage in range(1, 6):
        half = 1 << (stage - 1)
        for base in range(2 * half):
            for lower in range(half + 1):
                for upper in range(half + 1):
                    for offset in range(half):
                        if switch_setting(stage, offset, base, lower, upper) is not None:
                            decided += 1
    assert decided > 0


def test_disagreement_is_reported():
    # counts above the half size cannot occur and must trip the check
    with pytest.raises(AssertionError):
        switch_setting(2, 0, 0, 3, 3)


def test_compaction_packs_by_rank():
    rng = random.Random(11)
    for _ in range(2000):
        mask = random_mask(rng)
        values, _ = compaction_settings(mask)
        data = forward(list(range(ELEMENTS)), values)
        for source, lane in destinations(mask, 0).items():
            assert data[lane] == source


def test_rotation_alone_rotates():
    for offset in range(ELEMENTS):
        data = forward(list(range(ELEMENTS)), ROTATION[offset])
        for position in range(ELEMENTS):
            assert data[(position + offset) % ELEMENTS] == position


def test_last_stage_follows_offset_bit_zero():
    for offset in range(ELEMENTS):
        stage9 = ROTATION[offset] >> bit_index(9, 0) & 0xFFFF
        assert stage9 == (0xFFFF if offset & 1 else 0)


def test_full_mask_leaves_compaction_straight():
    values, decided = compaction_settings(FULL_MASK)
    assert values == 0
    assert decided == (1 << COMPACTION_BITS) - 1


def test_empty_mask_decides_nothing():
    assert compaction_settings(0) == (0, 0)


# END-TO-END FUNCTION
def test_delivery_and_return_for_random_groups():
    rng = random.Random(5)
    for _ in range(4000):
        mask = random_mask(rng)
        offset = rng.randrange(ELEMENTS)
        generator = SettingsGenerator(previous=rng.getrandbits(COMPACTION_BITS))
        settings = generator.step(mask, offset)
        assert delivery_errors(mask, offset, settings) == []


def test_return_generator_with_its_own_history():
    rng = random.Random(6)
    forward_generator = SettingsGenerator()
    return_generator = SettingsGenerator(previous=rng.getrandbits(COMPACTION_BITS))
    for _ in range(2000):
        mask = random_mask(rng)
        offset = rng.randrange(ELEMENTS)
        data = [rng.getrandbits(64) for _ in range(ELEMENTS)]
        staged = forward(data, forward_generator.step(mask, offset))
        lanes = destinations(mask, offset)
        for source, lane in lanes.items():
            assert staged[lane] == data[source]
        results = [value if p in lanes.values() else rng.getrandbits(64)
                   for p, value in enumerate(staged)]
        returned = backward(results, return_generator.step(mask, offset))
        for source in lanes:
            assert returned[source] == data[source]


def test_wrong_setting_bit_is_caught():
    rng = random.Random(7)
    caught = 0
    for _ in range(40):
        mask = random_mask(rng)
        offset = rng.randrange(ELEMENTS)
        settings = SettingsGenerator().step(mask, offset)
        carried = carried_switches(mask, settings)
        for index in range(STAGES * SWITCHES):
            errors = delivery_errors(mask, offset, settings ^ (1 << index))
            assert bool(errors) == (index in carried)
            caught += bool(errors)
    assert caught > 0


def test_keep_previous_holds_undecided_switches():
    generator = SettingsGenerator()
    first = generator.step(0x0000AAAA, 0) & ((1 << COMPACTION_BITS) - 1)
    second = generator.step(0, 0) & ((1 << COMPACTION_BITS) - 1)
    assert popcount(first) > 0
    assert second == first
