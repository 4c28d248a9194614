import pytest

from model.network import FULL_MASK, SettingsGenerator
from model.pipeline import CycleModel, Workload


def fixed(masks):
    return Workload("power_virus", 1, virus_masks=([], list(masks)))


# TIMING WITHOUT CONFLICTS
def test_group_written_seven_cycles_after_acceptance():
    model = CycleModel(4, fixed([0x1, 0x80000000, 0x00010001]))
    result = model.run(300, warmup=20)
    assert result["hold_cycles"] == 0
    assert result["max_forward_cycles"] == 7
    assert result["groups_per_cycle"] == 1.0
    for group in model.accepted[:300]:
        assert group.written == group.accepted + 7
        assert group.first_taken == group.accepted + 8


def test_three_entries_sustain_dense_groups():
    assert CycleModel(3, fixed([FULL_MASK])).run(300, warmup=20)["groups_per_cycle"] == 1.0


def test_two_entries_reuse_every_third_cycle():
    result = CycleModel(2, fixed([FULL_MASK])).run(300, warmup=20)
    assert result["groups_per_cycle"] == pytest.approx(2 / 3, abs=0.01)


def test_empty_groups_never_hold():
    model = CycleModel(2, fixed([0, FULL_MASK, 0, 0]))
    model.run(300, warmup=20)
    assert all(group.returned > group.written for group in model.accepted[:300])


# ARBITRATION AND ROTATION POLICY
def test_round_robin_alternates_ports():
    model = CycleModel(4, fixed([0x3]))
    model.run(100, warmup=0)
    ports = [group.port for group in model.accepted[:100]]
    assert all(ports[n] != ports[n + 1] for n in range(99))


def test_port_zero_first_starves_port_one():
    model = CycleModel(4, fixed([0x3]), arbitration="port0")
    model.run(100, warmup=0)
    assert {group.port for group in model.accepted[:100]} == {0}


def test_packed_only_keeps_offset_zero():
    model = CycleModel(4, fixed([0x7]), rotation="packed")
    model.run(100, warmup=0)
    assert {group.offset for group in model.accepted[:100]} == {0}


# TAG FIFO
def test_full_tag_fifo_holds_acceptance():
    model = CycleModel(4, fixed([0x1]), return_latency=40)
    result = model.run(300, warmup=50)
    assert result["max_fifo"] == 32
    assert result["fifo_full_cycles"] > 0
    assert result["groups_per_cycle"] < 1.0


# MIXED-SPARSITY RUN, SHORT
def test_mixed_run_short():
    figures = {depth: CycleModel(depth, Workload("mixed", 1)).run(1500)["groups_per_cycle"]
               for depth in (3, 4, 6)}
    assert 0.78 < figures[3] < figures[4] < figures[6] <= 1.0
    assert 0.9 < figures[4] < 0.97


def test_stress_run_short():
    result = CycleModel(4, Workload("stress20", 1)).run(1000)
    assert 0.7 < result["groups_per_cycle"] < 0.85
    assert result["max_forward_cycles"] > 9


def test_same_seed_same_figures():
    first = CycleModel(4, Workload("mixed", 3)).run(500)
    second = CycleModel(4, Workload("mixed", 3)).run(500)
    assert first == second


# CHECKS FAIL ON A BROKEN DESIGN
class PointersWithoutLag(CycleModel):
    def advance_pointers(self):
        self.spine_pointer = list(self.taken)
        self.tile_pointer = self.spine_pointer


class GrantOneEntryTooMany(CycleModel):
    def grant(self):
        self.depth += 1
        try:
            return super().grant()
        finally:
            self.depth -= 1


class WrongReturnOffset:
    def __init__(self):
        self.generator = SettingsGenerator()

    def step(self, mask, offset):
        return self.generator.step(mask, (offset + 1) % 32)


def test_operand_check_catches_pointer_without_lag():
    with pytest.raises(AssertionError, match="operand"):
        PointersWithoutLag(4, Workload("mixed", 1)).run(500)


def test_bank_check_catches_overbooked_grant():
    with pytest.raises(AssertionError, match="overrun|occupancy"):
        GrantOneEntryTooMany(3, Workload("mixed", 1)).run(500)


def test_return_check_catches_wrong_settings():
    model = CycleModel(4, Workload("mixed", 1))
    model.return_generator = WrongReturnOffset()
    with pytest.raises(AssertionError, match="return data"):
        model.run(200)
