import random

import pytest

from model.network import FULL_MASK
from model.pipeline import CycleModel, Workload


def fixed(masks):
    return Workload("power_virus", 1, virus_masks=([], list(masks)))


def reserved(depth, workload, rotation="round_robin"):
    return CycleModel(depth, workload, slots="acceptance", rotation=rotation)


# CREDIT LOOP
@pytest.mark.parametrize("depth", [2, 4, 6])
def test_dense_groups_reuse_each_credit_every_ten_cycles(depth):
    result = reserved(depth, fixed([FULL_MASK])).run(300, warmup=20)
    assert result["groups_per_cycle"] == pytest.approx(depth / 10)
    assert result["hold_cycles"] == 0


class CreditAudit(CycleModel):
    def step(self):
        super().step()
        for p in range(32):
            flight = sum(1 for group in self.stages[3:8]
                         if group is not None and group.targets >> p & 1)
            assert self.depth - self.credits[p] == self.occupancy[p] + flight


@pytest.mark.parametrize("rotation", ["round_robin", "free_credits"])
def test_credits_count_occupancy_and_writes_in_flight(rotation):
    CreditAudit(4, Workload("stress20", 2), slots="acceptance", rotation=rotation).run(500)


def test_sparse_groups_are_not_slowed():
    model = reserved(4, fixed([0x1, 0x80000000, 0x00010001]))
    assert model.run(300, warmup=20)["groups_per_cycle"] == 1.0
    assert all(group.written == group.accepted + 7 for group in model.accepted[:300])


def test_free_credits_needs_reserved_slots():
    with pytest.raises(ValueError):
        CycleModel(4, fixed([0x1]), rotation="free_credits")


# PINNED FIGURES OF THE THREE ATTEMPTS
@pytest.mark.parametrize("depth, rotation, name, cycles", [
    (4, "round_robin", "mixed", 1057),
    (4, "round_robin", "stress20", 1297),
    (4, "free_credits", "mixed", 1039),
    (4, "free_credits", "stress20", 1289),
    (6, "free_credits", "mixed", 690),
    (6, "free_credits", "stress20", 856),
])
def test_attempt_figures(depth, rotation, name, cycles):
    model = reserved(depth, Workload(name, 1), rotation)
    result = model.run(500)
    assert result["cycles"] == cycles
    assert result["max_forward_cycles"] == 7
    assert result["hold_cycles"] == 0
    assert all(group.written == group.accepted + 7 for group in model.accepted[:700])


def test_free_credits_moves_the_start():
    model = reserved(4, Workload("mixed", 1), "free_credits")
    model.run(500)
    moved = 0
    offset = 0
    for group in model.accepted[:700]:
        moved += group.offset != offset
        offset = (group.offset + group.count) % 32
    assert moved > 0


# CHECKS FAIL ON A BROKEN DESIGN
class ReadyWithoutF1(CycleModel):
    """Ready that forgets the F1 group, whose count is not yet registered."""

    def reserve(self, group):
        f1 = self.stages[1]
        self.stages[1] = None
        try:
            return super().reserve(group)
        finally:
            self.stages[1] = f1


def test_credit_check_catches_ready_without_f1_group():
    with pytest.raises(AssertionError, match="credit out of range"):
        ReadyWithoutF1(4, Workload("mixed", 1), slots="acceptance").run(500)


class CreditsClampedAtZero(CycleModel):
    """Ready that forgets the F1 group and hides the credit underflow it causes."""

    def reserve(self, group):
        charged = self.stages[2].targets if self.stages[2] is not None else 0
        credits = [max(0, self.credits[p] + (self.take_q >> p & 1) - (charged >> p & 1))
                   for p in range(32)]
        return credits, min(credits) >= (group is not None) + 1


def test_grant_check_catches_group_admitted_without_slots():
    with pytest.raises(AssertionError, match="reserved slots missing"):
        CreditsClampedAtZero(4, Workload("stress20", 1), slots="acceptance").run(500)


# SLOTS RESERVED FOR THE OFFERED MASK
def offered(depth, workload, arbitration="round_robin"):
    return CycleModel(depth, workload, slots="offered", arbitration=arbitration)


@pytest.mark.parametrize("depth", [2, 4, 6])
def test_offered_dense_groups_reuse_each_credit_every_nine_cycles(depth):
    model = offered(depth, fixed([FULL_MASK]))
    result = model.run(300, warmup=20)
    assert result["groups_per_cycle"] == pytest.approx(depth / 9)
    accepted = [group.accepted for group in model.accepted[20:300]]
    assert all(later - earlier == 9 for earlier, later in zip(accepted, accepted[depth:]))


class OfferedCreditAudit(CycleModel):
    def step(self):
        super().step()
        for p in range(32):
            flight = sum(1 for group in self.stages[1:8]
                         if group is not None and group.targets >> p & 1)
            occupancy = self.written[p] - self.taken[p]
            assert self.depth - self.credits[p] == occupancy + flight


@pytest.mark.parametrize("name", ["mixed", "stress20"])
def test_offered_credits_count_occupancy_and_writes_in_flight(name):
    OfferedCreditAudit(4, Workload(name, 2), slots="offered").run(500)


@pytest.mark.parametrize("depth, name", [
    (4, "mixed"), (4, "stress20"), (6, "mixed"), (6, "stress20")])
def test_offered_groups_written_seven_cycles_after_acceptance(depth, name):
    model = offered(depth, Workload(name, 1))
    result = model.run(500)
    assert result["max_forward_cycles"] == 7
    assert result["hold_cycles"] == 0
    assert all(group.written == group.accepted + 7 for group in model.accepted[:700])


@pytest.mark.parametrize("depth, name, cycles", [
    (4, "mixed", 796),
    (4, "stress20", 1060),
    (6, "mixed", 589),
    (6, "stress20", 761),
])
def test_offered_figures(depth, name, cycles):
    assert offered(depth, Workload(name, 1)).run(500)["cycles"] == cycles


class Withdrawing(CycleModel):
    """Register file that drops an offer in one cycle of five and offers a new group later."""

    def __init__(self, *args, **kwargs):
        super().__init__(*args, **kwargs)
        self.withdraw_random = random.Random(5)
        self.withdrawn = 0

    def offer(self, port):
        if self.withdraw_random.random() < 0.2:
            self.withdrawn += self.pending[port] is not None
            self.pending[port] = None
            return False
        return super().offer(port)


class WithdrawingAudit(Withdrawing, OfferedCreditAudit):
    pass


def test_withdrawn_offer_gives_its_credits_back():
    model = WithdrawingAudit(4, Workload("stress20", 3), slots="offered")
    result = model.run(500)
    assert model.withdrawn > 100
    assert result["hold_cycles"] == 0
    assert all(group.written == group.accepted + 7 for group in model.accepted[:700])


def test_port_that_transfers_waits_a_cycle():
    model = offered(4, fixed([0x1]), arbitration="port0")
    assert model.run(100, warmup=0)["groups_per_cycle"] == 1.0
    ports = [group.port for group in model.accepted[:100]]
    assert all(ports[n] != ports[n + 1] for n in range(99))


class PortZeroOnly(CycleModel):
    def offer(self, port):
        return port == 0 and super().offer(port)


def test_one_port_alone_gets_every_other_cycle():
    model = PortZeroOnly(4, fixed([0x1]), slots="offered")
    assert model.run(100, warmup=0)["groups_per_cycle"] == 0.5


def test_offered_needs_known_rotation():
    with pytest.raises(ValueError):
        CycleModel(4, fixed([0x1]), slots="offered", rotation="free_credits")


# CHECKS FAIL ON A BROKEN OFFERED RULE
class OfferedCreditOneTooMany(CycleModel):
    """Credit count that starts one entry above the bank depth."""

    def decide_offered(self, group, transfers, allowed):
        self.depth += 1
        try:
            return super().decide_offered(group, transfers, allowed)
        finally:
            self.depth -= 1


def test_grant_check_catches_offered_credit_one_too_many():
    model = OfferedCreditOneTooMany(4, Workload("stress20", 1), slots="offered")
    model.credits = [5] * 32
    with pytest.raises(AssertionError, match="reserved slots missing|overrun"):
        model.run(500)

