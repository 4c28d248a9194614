import math
import random

import numpy as np

from .network import (
    COMPACTION_BITS, ELEMENTS, ROTATION, SETTING_BITS, SWITCHES,
    SettingsGenerator, popcount, switch_setting)

POPCOUNT16 = np.array([popcount(value) for value in range(1 << 16)], dtype=np.int64)
STAGE5_SHIFT = 4 * SWITCHES
LATE_STAGES_SHIFT = COMPACTION_BITS


# MEASURED FLIPS
def flips_per_group(masks, offset=0):
    """Mean flips per group of one network for a repeating mask sequence.

    The sequence is run once to settle keep-previous, then measured over enough
    periods for the offset to come back to its start.
    """
    advance = sum(popcount(mask) for mask in masks)
    periods = ELEMENTS // math.gcd(advance % ELEMENTS or ELEMENTS, ELEMENTS)
    generator = SettingsGenerator()
    previous = None
    total = 0
    for period in range(periods + 1):
        for mask in masks:
            settings = generator.step(mask, offset)
            if period > 0:
                total += popcount(settings ^ previous)
            previous = settings
            offset = (offset + popcount(mask)) % ELEMENTS
    return total / (periods * len(masks))


# BOUNDS BY ARGUMENT
def rotation_flip_table():
    """Flips in stages 6 to 9 between offsets r and r + k, as [r][k]."""
    table = np.zeros((ELEMENTS, ELEMENTS), dtype=np.int64)
    for offset in range(ELEMENTS):
        for advance in range(ELEMENTS):
            changed = ROTATION[offset] ^ ROTATION[(offset + advance) % ELEMENTS]
            table[offset, advance] = popcount(changed >> LATE_STAGES_SHIFT)
    return table


def simple_bound():
    """Compaction and stage 5 all flipping plus the best rotation pair."""
    return 5 * SWITCHES + int(rotation_flip_table().max())


# BOUND AND PERIOD-2 OPTIMUM BY DYNAMIC PROGRAMMING
def block_settings(stage):
    """Decided and value vectors of one block's switches, as [base][lower][upper]."""
    half = 1 << (stage - 1)
    decided = np.zeros((2 * half, half + 1, half + 1), dtype=np.int64)
    values = np.zeros_like(decided)
    for base in range(2 * half):
        for lower in range(half + 1):
            for upper in range(half + 1):
                for offset in range(half):
                    setting = switch_setting(stage, offset, base, lower, upper)
                    if setting is not None:
                        decided[base, lower, upper] |= 1 << offset
                        values[base, lower, upper] |= setting << offset
    return decided, values


def switch_score(mode, decided_a, values_a, decided_b, values_b):
    """Flip count of a group of switches when group B follows group A.

    Scores are doubled to stay integer. In "periodic" mode A and B alternate,
    so a switch flips only when both groups decide it and disagree. In "bound"
    mode a switch that B decides and A does not may flip as well. Over any long
    sequence a switch becomes decided as often as it stops being decided, so
    that case is charged half a flip on each of the two transitions, which
    bounds the mean of every sequence.
    """
    both = decided_a & decided_b
    score = 2 * POPCOUNT16[both & (values_a ^ values_b)]
    if mode == "bound":
        score = score + POPCOUNT16[(decided_a ^ decided_b) & 0xFFFF]
    return score


def compaction_tables(mode):
    """Best flips in stages 1 to 4 of a 16-position half, as [bA][bB][nA][nB].

    Also returns, per level, the best split used to rebuild the masks.
    """
    best = np.zeros((1, 1, 2, 2), dtype=np.int64)
    splits = []
    for stage in range(1, 5):
        half = 1 << (stage - 1)
        size = 2 * half
        decided, values = block_settings(stage)
        bases = np.arange(size)
        result = np.full((size, size, size + 1, size + 1), -1, dtype=np.int64)
        choice = np.zeros((size, size, size + 1, size + 1, 2), dtype=np.int64)
        for lower_a in range(half + 1):
            for lower_b in range(half + 1):
                left = best[bases % half][:, bases % half, lower_a, lower_b]
                for upper_a in range(half + 1):
                    right_base_a = (bases + lower_a) % half
                    for upper_b in range(half + 1):
                        right_base_b = (bases + lower_b) % half
                        right = best[right_base_a][:, right_base_b, upper_a, upper_b]
                        score = switch_score(
                            mode,
                            decided[bases, lower_a, upper_a][:, None],
                            values[bases, lower_a, upper_a][:, None],
                            decided[bases, lower_b, upper_b][None, :],
                            values[bases, lower_b, upper_b][None, :])
                        total = left + right + score
                        count_a = lower_a + upper_a
                        count_b = lower_b + upper_b
                        current = result[:, :, count_a, count_b]
                        better = total > current
                        current[better] = total[better]
                        choice[:, :, count_a, count_b, 0][better] = lower_a
                        choice[:, :, count_a, count_b, 1][better] = lower_b
        best = result
        splits.append(choice)
    return best, splits


def rebuild(splits, level, base_a, base_b, count_a, count_b):
    """Masks of one block of 2**level positions that reach the tabled score."""
    if level == 0:
        return int(count_a), int(count_b)
    half = 1 << (level - 1)
    lower_a, lower_b = (int(value) for value in splits[level - 1][base_a, base_b, count_a, count_b])
    left = rebuild(splits, level - 1, base_a % half, base_b % half, lower_a, lower_b)
    right = rebuild(splits, level - 1, (base_a + lower_a) % half, (base_b + lower_b) % half,
                    count_a - lower_a, count_b - lower_b)
    return left[0] | right[0] << half, left[1] | right[1] << half


def best_pair(mode, counts=None, offsets=range(ELEMENTS)):
    """Best flips per group of one network over pairs of groups.

    In "bound" mode the result bounds every mask sequence. In "periodic" mode it
    is the best alternation of two masks whose counts add to 32, with the masks.
    """
    halves, splits = compaction_tables(mode)
    decided5, values5 = block_settings(5)
    rotation = rotation_flip_table()
    quarter = SWITCHES

    # every split of both groups across the two halves
    grid = np.stack(np.meshgrid(*[np.arange(quarter + 1)] * 4, indexing="ij"), -1).reshape(-1, 4)
    lower_a, upper_a, lower_b, upper_b = grid.T
    count_a = lower_a + upper_a
    count_b = lower_b + upper_b
    keep = np.ones(len(grid), dtype=bool)
    if mode == "periodic":
        keep &= (count_a + count_b) % ELEMENTS == 0
    if counts is not None:
        keep &= np.isin(count_a, counts) & np.isin(count_b, counts)
    lower_a, upper_a, lower_b, upper_b = (column[keep] for column in (lower_a, upper_a, lower_b, upper_b))
    count_a = lower_a + upper_a
    count_b = lower_b + upper_b

    halves_score = (halves[0, 0, lower_a, lower_b]
                    + halves[lower_a % quarter, lower_b % quarter, upper_a, upper_b])
    dec_a = decided5[0, lower_a, upper_a]
    val_a = values5[0, lower_a, upper_a]
    dec_b = decided5[0, lower_b, upper_b]
    val_b = values5[0, lower_b, upper_b]

    best_total = -1
    best_case = None
    for offset_a in offsets:
        offset_b = (offset_a + count_a) % ELEMENTS
        rotation_a = ROTATION[offset_a] >> STAGE5_SHIFT & 0xFFFF
        rotation_b = np.array([ROTATION[r] >> STAGE5_SHIFT & 0xFFFF for r in range(ELEMENTS)])[offset_b]
        both = dec_a & dec_b
        rotation_change = rotation_a ^ rotation_b
        stage5 = 2 * POPCOUNT16[both & (val_a ^ rotation_a ^ val_b ^ rotation_b)]
        if mode == "bound":
            # a switch B decides and A does not is charged as in switch_score
            stage5 = stage5 + 2 * POPCOUNT16[~dec_b & 0xFFFF & rotation_change]
            stage5 = stage5 + POPCOUNT16[(dec_a ^ dec_b) & 0xFFFF]
        else:
            stage5 = stage5 + 2 * POPCOUNT16[~both & 0xFFFF & rotation_change]
        total = halves_score + stage5 + 2 * rotation[offset_a, count_a % ELEMENTS]
        index = int(np.argmax(total))
        if total[index] > best_total:
            best_total = int(total[index])
            best_case = (offset_a, int(lower_a[index]), int(upper_a[index]),
                         int(lower_b[index]), int(upper_b[index]))

    offset_a, low_a, up_a, low_b, up_b = best_case
    left = rebuild(splits, 4, 0, 0, low_a, low_b)
    right = rebuild(splits, 4, low_a % quarter, low_b % quarter, up_a, up_b)
    masks = (left[0] | right[0] << quarter, left[1] | right[1] << quarter)
    return best_total / 2, masks, offset_a


# LOCAL SEARCH OVER LONGER PERIODS
def climb(masks, offset):
    """Steepest ascent over single swaps within one group and over the start offset."""
    score = flips_per_group(masks, offset)
    while True:
        best = (score, masks, offset)
        for start in range(ELEMENTS):
            trial_score = flips_per_group(masks, start)
            if trial_score > best[0]:
                best = (trial_score, masks, start)
        for group in range(len(masks)):
            ones = [p for p in range(ELEMENTS) if masks[group] >> p & 1]
            zeros = [p for p in range(ELEMENTS) if not masks[group] >> p & 1]
            for one in ones:
                for zero in zeros:
                    trial = list(masks)
                    trial[group] ^= 1 << one | 1 << zero
                    trial_score = flips_per_group(trial, offset)
                    if trial_score > best[0]:
                        best = (trial_score, trial, offset)
        if best[0] <= score:
            return score, masks, offset
        score, masks, offset = best


def search(masks, offset, seed, kicks=100):
    """Iterated local search: climb, kick a few swaps from the best, climb again.

    Swaps keep every group's count, so the count total and the offset period
    stay as in the start sequence.
    """
    rng = random.Random(seed)
    best = climb(list(masks), offset)
    for _ in range(kicks):
        trial = list(best[1])
        for _ in range(rng.randint(2, 4)):
            group = rng.randrange(len(trial))
            ones = [p for p in range(ELEMENTS) if trial[group] >> p & 1]
            zeros = [p for p in range(ELEMENTS) if not trial[group] >> p & 1]
            trial[group] ^= 1 << rng.choice(ones) | 1 << rng.choice(zeros)
        result = climb(trial, best[2])
        if result[0] >= best[0]:
            best = result
    return best


def flip_breakdown(masks, offset=0):
    """Mean flips per group of one network, by stage."""
    advance = sum(popcount(mask) for mask in masks)
    periods = ELEMENTS // math.gcd(advance % ELEMENTS or ELEMENTS, ELEMENTS)
    generator = SettingsGenerator()
    previous = None
    by_stage = [0] * (SETTING_BITS // SWITCHES)
    for period in range(periods + 1):
        for mask in masks:
            settings = generator.step(mask, offset)
            if period > 0:
                changed = settings ^ previous
                for stage in range(len(by_stage)):
                    by_stage[stage] += popcount(changed >> (stage * SWITCHES) & 0xFFFF)
            previous = settings
            offset = (offset + popcount(mask)) % ELEMENTS
    return [count / (periods * len(masks)) for count in by_stage]
