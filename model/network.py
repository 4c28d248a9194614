import functools

ELEMENTS = 32
SWITCHES = 16
STAGES = 9
DISTANCES = (1, 2, 4, 8, 16, 8, 4, 2, 1)
SETTING_BITS = STAGES * SWITCHES
COMPACTION_STAGES = 5
COMPACTION_BITS = COMPACTION_STAGES * SWITCHES
FULL_MASK = (1 << ELEMENTS) - 1


def bit_index(stage, switch):
    return (stage - 1) * SWITCHES + switch


def switch_positions(stage, switch):
    distance = DISTANCES[stage - 1]
    low = (switch // distance) * 2 * distance + switch % distance
    return low, low + distance


# SWITCH WIRING
PAIRS = tuple(
    tuple(switch_positions(stage, switch) for switch in range(SWITCHES))
    for stage in range(1, STAGES + 1)
)


def popcount(value):
    return bin(value).count("1")


def positions(vector):
    return [p for p in range(ELEMENTS) if vector >> p & 1]


def target_set(count, offset):
    vector = 0
    for rank in range(count):
        vector |= 1 << ((offset + rank) % ELEMENTS)
    return vector


# COMPACTION SETTINGS
def switch_setting(stage, offset, base_lower, count_lower, count_upper):
    """Setting of one compaction switch, or None when it carries no active element."""
    half = 1 << (stage - 1)
    base_upper = base_lower + count_lower
    slot_lower = (offset - base_lower) % half
    slot_upper = (offset - base_upper) % half
    active_lower = slot_lower < count_lower
    active_upper = slot_upper < count_upper
    bit_lower = (base_lower + slot_lower) >> (stage - 1) & 1
    bit_upper = 1 - ((base_upper + slot_upper) >> (stage - 1) & 1)
    if active_lower and active_upper and bit_lower != bit_upper:
        raise AssertionError(
            f"stage {stage} offset {offset} base {base_lower} counts {count_lower} {count_upper}: "
            "lower and upper disagree")
    if active_lower:
        return bit_lower
    if active_upper:
        return bit_upper
    return None


def compaction_settings(mask):
    """Return (values, decided) for stages 1 to 5 as 80-bit vectors.

    Bits not decided by this mask are 0 in values and keep the previous group's setting.
    """
    prefix = [0] * (ELEMENTS + 1)
    for p in range(ELEMENTS):
        prefix[p + 1] = prefix[p] + (mask >> p & 1)

    values = 0
    decided = 0
    for stage in range(1, COMPACTION_STAGES + 1):
        half = 1 << (stage - 1)
        for switch in range(SWITCHES):
            block, offset = divmod(switch, half)
            start = 2 * half * block
            setting = switch_setting(
                stage, offset, prefix[start],
                prefix[start + half] - prefix[start],
                prefix[start + 2 * half] - prefix[start + half])
            if setting is not None:
                index = bit_index(stage, switch)
                values |= setting << index
                decided |= 1 << index
    return values, decided


# ROTATION SETTINGS
def rotation_settings(offset):
    """Return the rotation bits of stages 5 to 9 as a 144-bit vector."""
    settings = 0
    for stage in range(5, STAGES + 1):
        weight = 9 - stage
        low_mask = (1 << weight) - 1
        for switch in range(SWITCHES):
            low, _ = PAIRS[stage - 1][switch]
            carry = (low & low_mask) + (offset & low_mask) >= (1 << weight)
            settings |= ((offset >> weight & 1) ^ carry) << bit_index(stage, switch)
    return settings


ROTATION = tuple(rotation_settings(offset) for offset in range(ELEMENTS))


@functools.lru_cache(maxsize=1 << 16)
def cached_compaction_settings(mask):
    return compaction_settings(mask)


class SettingsGenerator:
    """One settings generator with its own keep-previous state."""

    def __init__(self, previous=0):
        self.previous = previous

    def step(self, mask, offset):
        values, decided = cached_compaction_settings(mask)
        self.previous = (self.previous & ~decided) | values
        return self.previous ^ ROTATION[offset]


# NETWORK
def forward(elements, settings):
    data = list(elements)
    for stage in range(1, STAGES + 1):
        row = PAIRS[stage - 1]
        bits = settings >> bit_index(stage, 0)
        for switch in range(SWITCHES):
            if bits >> switch & 1:
                low, high = row[switch]
                data[low], data[high] = data[high], data[low]
    return data


def backward(elements, settings):
    data = list(elements)
    for stage in range(STAGES, 0, -1):
        row = PAIRS[stage - 1]
        bits = settings >> bit_index(stage, 0)
        for switch in range(SWITCHES):
            if bits >> switch & 1:
                low, high = row[switch]
                data[low], data[high] = data[high], data[low]
    return data


# END-TO-END FUNCTION
def destinations(mask, offset):
    """Map each active source position to its lane position."""
    result = {}
    rank = 0
    for p in range(ELEMENTS):
        if mask >> p & 1:
            result[p] = (rank + offset) % ELEMENTS
            rank += 1
    return result


def delivery_errors(mask, offset, settings):
    """List the active elements that the forward or return pass misplaces."""
    errors = []
    sources = list(range(ELEMENTS))
    delivered = forward(sources, settings)
    for source, lane in destinations(mask, offset).items():
        if delivered[lane] != source:
            errors.append(("forward", source, lane, delivered[lane]))
    returned = backward(delivered, settings)
    for source in positions(mask):
        if returned[source] != source:
            errors.append(("return", source, returned[source]))
    return errors


def returned_data(mask, offset, results):
    """Return data for one group from the per-position lane results."""
    data = [0] * ELEMENTS
    for source, lane in destinations(mask, offset).items():
        data[source] = results[lane]
    return data
