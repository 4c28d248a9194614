import collections
import dataclasses
import random

from .network import (
    ELEMENTS, FULL_MASK, SettingsGenerator, backward, destinations, forward, popcount,
    positions, target_set)

LANES = 16
FORWARD_STAGES = 8
WORD = (1 << 64) - 1


@dataclasses.dataclass
class Group:
    index: int
    port: int
    mask: int
    tag: int
    data: list
    count: int = 0
    offset: int = 0
    targets: int = 0
    settings: int = 0
    accepted: int = -1
    written: int = -1
    returned: int = -1
    operands_left: int = 0
    due: int = -1
    first_taken: int = -1
    lanes: dict = None
    sources: dict = None


def lane_result(value, position):
    return (value ^ 0x5A5A5A5A5A5A5A5A) + position & WORD


# WORKLOADS
class Workload:
    """Group contents, lane stalls and result delays of one bench run."""

    def __init__(self, name, seed, virus_masks=None):
        self.name = name
        self.group_random = random.Random(seed * 3 + 0)
        self.lane_random = random.Random(seed * 3 + 1)
        self.delay_random = random.Random(seed * 3 + 2)
        self.dense_left = 0
        self.drawn = 0
        self.virus_masks = virus_masks
        if name == "mixed":
            self.stall_start, self.stall_end = 1 / 18, 1 / 2
        elif name == "stress20":
            self.stall_start, self.stall_end = 1 / 8, 1 / 2
        elif name == "power_virus":
            self.stall_start, self.stall_end = 0.0, 1.0
        else:
            raise ValueError(f"unknown workload {name}")
        self.stalled = [False] * LANES

    def next_mask(self):
        rng = self.group_random
        if self.name == "power_virus":
            opening, cycle = self.virus_masks
            if self.drawn < len(opening):
                return opening[self.drawn]
            return cycle[(self.drawn - len(opening)) % len(cycle)]

        # 20% of groups in dense runs of eight: a run starts at 1 draw in 33
        if self.name == "stress20":
            if self.dense_left == 0 and rng.random() < 1 / 33:
                self.dense_left = 8
            if self.dense_left:
                self.dense_left -= 1
                return FULL_MASK
        count = rng.randrange(ELEMENTS + 1)
        return sum(1 << p for p in rng.sample(range(ELEMENTS), count))

    def next_group(self, index, port):
        mask = self.next_mask()
        self.drawn += 1
        data = [self.group_random.getrandbits(64) for _ in range(ELEMENTS)]
        return Group(index=index, port=port, mask=mask, tag=0, data=data)

    def lane_takes(self):
        """Take vector for this cycle, then the stall chain steps."""
        takes = 0
        for lane in range(LANES):
            if not self.stalled[lane]:
                takes |= 3 << (2 * lane)
            if self.stalled[lane]:
                self.stalled[lane] = self.lane_random.random() >= self.stall_end
            else:
                self.stalled[lane] = self.lane_random.random() < self.stall_start
        return takes

    def result_delay(self):
        if self.name == "power_virus":
            return 2
        return self.delay_random.randint(2, 10)


# CYCLE MODEL
class CycleModel:
    """Forward pipeline, write grant, staging banks, lanes, tag FIFO and return path."""

    def __init__(self, depth, workload, return_latency=4, fifo_entries=32,
                 rotation="round_robin", arbitration="round_robin", slots="grant"):
        if slots not in ("grant", "acceptance", "offered"):
            raise ValueError(f"unknown slot rule {slots}")
        if rotation == "free_credits" and slots != "acceptance":
            raise ValueError("rotation free_credits needs slots reserved at acceptance")
        if slots == "offered" and rotation not in ("round_robin", "packed"):
            raise ValueError("slots offered needs rotation round_robin or packed")
        self.depth = depth
        self.workload = workload
        self.return_latency = return_latency
        self.fifo_entries = fifo_entries
        self.rotation = rotation
        self.arbitration = arbitration
        self.slots = slots

        self.cycle = 0
        self.stages = [None] * FORWARD_STAGES
        self.hold = False
        self.write_q = 0
        self.take_q = 0
        self.occupancy = [0] * ELEMENTS
        self.written = [0] * ELEMENTS
        self.taken = [0] * ELEMENTS
        self.spine_pointer = [0] * ELEMENTS
        self.tile_pointer = [0] * ELEMENTS
        self.banks = [[None] * depth for _ in range(ELEMENTS)]
        self.op_valid = 0
        self.credits = [depth] * ELEMENTS
        self.run_length = [ELEMENTS] * ELEMENTS
        self.issue_offset = 0
        self.decided = None
        self.valid = [False, False]

        self.ready = [False, False]
        self.priority = 0
        self.pending = [None, None]
        self.accepted = []
        self.fifo_count = 0
        self.offset = 0
        self.forward_generator = SettingsGenerator()
        self.return_generator = SettingsGenerator()
        self.forward_settings = 0
        self.return_settings = 0

        self.descriptors = collections.deque()
        self.expected = [collections.deque() for _ in range(ELEMENTS)]
        self.results = {}
        self.res_ready = False
        self.waiting_return = collections.deque()
        self.return_pipe = collections.deque()

        self.hold_cycles = 0
        self.slot_wait_cycles = 0
        self.fifo_full_cycles = 0
        self.max_fifo = 0
        self.forward_flips = 0
        self.return_flips = 0
        self.returned_count = 0
        self.marks = {}

    # ISSUE
    def port_valid(self, port):
        if self.pending[port] is None:
            self.pending[port] = self.workload.next_group(None, port)
        return True

    def offer(self, port):
        """Valid of one port in this cycle. Both ports offer all the time in every run."""
        return self.port_valid(port)

    def issue(self):
        for port in (0, 1):
            if self.ready[port] and self.valid[port]:
                group = self.pending[port]
                self.pending[port] = None
                if self.slots == "offered" and group is not self.decided:
                    raise AssertionError(f"cycle {self.cycle}: transfer of a group not decided")
                group.index = len(self.accepted)
                group.tag = group.index & 0xFF
                group.accepted = self.cycle
                group.count = popcount(group.mask)
                self.accepted.append(group)
                self.marks[group.index] = (
                    self.forward_flips + self.return_flips, self.hold_cycles,
                    self.fifo_full_cycles, self.slot_wait_cycles)
                self.waiting_return.append(group)
                return group
        return None

    def arbitrate(self, transferred, allowed):
        if transferred is not None and self.arbitration == "round_robin":
            self.priority = 1 - transferred.port
        valid = [self.port_valid(0), self.port_valid(1)]
        order = [self.priority, 1 - self.priority] if self.arbitration == "round_robin" else [0, 1]
        chosen = next((port for port in order if valid[port]), None)
        self.ready = [allowed and chosen == 0, allowed and chosen == 1]

    # LANES
    def lane_transfers(self, takes):
        transfers = takes & self.op_valid
        p = 0
        vector = transfers
        while vector:
            if vector & 1:
                pointer = self.tile_pointer[p]
                if self.take_q >> p & 1:
                    entry = self.banks[p][(pointer + 1) % self.depth]
                else:
                    entry = self.banks[p][pointer % self.depth]
                group = self.expected[p].popleft()
                if entry is None or entry[0] is not group:
                    raise AssertionError(
                        f"cycle {self.cycle} position {p}: operand of the wrong group")
                if entry[1] != group.data[group.sources[p]]:
                    raise AssertionError(f"cycle {self.cycle} position {p}: wrong operand")
                self.results.setdefault(group.index, {})[p] = lane_result(entry[1], p)
                self.taken[p] += 1
                if group.first_taken < 0:
                    group.first_taken = self.cycle
                group.operands_left -= 1
                if group.operands_left == 0:
                    group.due = self.cycle + self.workload.result_delay()
            vector >>= 1
            p += 1
        return transfers

    # RETURN PATH
    def return_step(self):
        head = self.waiting_return[0] if self.waiting_return else None
        if head is not None:
            lane_valid = bool(self.descriptors) and 0 <= self.descriptors[0].due <= self.cycle
            enter = False
            if head.count == 0:
                enter = 0 <= head.written < self.cycle
            elif lane_valid and self.res_ready:
                if self.descriptors[0] is not head:
                    raise AssertionError(f"cycle {self.cycle}: lane beat out of order")
                self.descriptors.popleft()
                enter = True
            if enter:
                self.waiting_return.popleft()
                settings = self.return_generator.step(head.mask, head.offset)
                self.return_flips += popcount(settings ^ self.return_settings)
                self.return_settings = settings
                self.return_pipe.append((self.cycle + self.return_latency, head, settings))

        # lane_res_ready is registered, so it is set here for the group at the head next cycle
        next_head = self.waiting_return[0] if self.waiting_return else None
        self.res_ready = next_head is None or next_head.count > 0

        # ret_ready is high in every modelled run, so a presented beat is taken at once
        popped = 0
        if self.return_pipe and self.return_pipe[0][0] <= self.cycle:
            _, group, settings = self.return_pipe.popleft()
            if group.index != self.returned_count:
                raise AssertionError(f"cycle {self.cycle}: return out of order")
            self.check_return(group, settings)
            group.returned = self.cycle
            self.returned_count += 1
            popped = 1
        return popped

    def check_return(self, group, settings):
        # positions outside the set carry a marker, so a leak into an active element shows
        results = self.results.pop(group.index, {})
        lane_data = [results.get(p, 0xDEAD0000 + p) for p in range(ELEMENTS)]
        through = backward(lane_data, settings)
        for e in range(ELEMENTS):
            value = through[e] if group.mask >> e & 1 else 0
            expected = lane_result(group.data[e], group.lanes[e]) if group.mask >> e & 1 else 0
            if value != expected:
                raise AssertionError(f"group {group.index} element {e}: wrong return data")

    # FORWARD PATH
    def leave_f1(self, group):
        # The run lengths are a cycle old, as in a start chosen in F2 from registers, which
        # keeps the F1 popcount off the offset path.
        if self.rotation == "free_credits":
            group.offset = self.free_start(group.count)
            self.offset = (group.offset + group.count) % ELEMENTS
        elif self.slots == "offered":
            if group.offset != (self.offset if self.rotation == "round_robin" else 0):
                raise AssertionError(f"cycle {self.cycle}: issue offset differs from F1 offset")
        else:
            group.offset = self.offset
        if self.rotation == "round_robin":
            self.offset = (self.offset + group.count) % ELEMENTS
        group.targets = target_set(group.count, group.offset)
        group.settings = self.forward_generator.step(group.mask, group.offset)
        self.forward_flips += popcount(group.settings ^ self.forward_settings)
        self.forward_settings = group.settings
        lanes = destinations(group.mask, group.offset)
        group.lanes = lanes
        group.sources = {lane: source for source, lane in lanes.items()}

    def free_start(self, count):
        """First start from the running offset with count positions of free credits ahead."""
        for step in range(ELEMENTS):
            start = (self.offset + step) % ELEMENTS
            if self.run_length[start] >= count:
                return start
        return self.offset

    # SLOTS RESERVED AT ACCEPTANCE
    def reserve(self, group):
        """Credit update and the slot part of the issue ready, from this cycle's registers.

        The groups at F0 and F1 have no registered position set yet, so each is counted
        at the worst case of one entry at every position.
        """
        charged = self.stages[2].targets if self.stages[2] is not None else 0
        unknown = (self.stages[1] is not None) + (group is not None)
        credits = [
            self.credits[p] + (self.take_q >> p & 1) - (charged >> p & 1)
            for p in range(ELEMENTS)]
        for p in range(ELEMENTS):
            if credits[p] < 0 or credits[p] > self.depth:
                raise AssertionError(f"cycle {self.cycle} position {p}: credit out of range")
        return credits, min(credits) >= unknown + 1

    def free_runs(self, credits):
        """Run of positions with two or more free credits from each start."""
        low = [credits[p] <= 1 for p in range(ELEMENTS)]
        runs = [0] * ELEMENTS
        if not any(low):
            return [ELEMENTS] * ELEMENTS
        for _ in range(2):
            for p in range(ELEMENTS - 1, -1, -1):
                runs[p] = 0 if low[p] else runs[(p + 1) % ELEMENTS] + 1
        return runs

    # SLOTS RESERVED FOR THE OFFERED MASK
    def decide_offered(self, group, transfers, allowed):
        """Credits and the issue ready for the next cycle, from the offers of this cycle.

        The credit register lags a decision by one cycle. The decided group's set is charged
        in the next cycle if it transfers, and it is already kept out of that cycle's
        decision, so a withdrawn offer gives its credits back one cycle late.
        """
        decided = self.decided
        self.decided = None
        charged = decided.targets if decided is not None and decided is group else 0
        withdrawn = decided.targets if decided is not None and decided is not group else 0
        if withdrawn and self.rotation == "round_robin":
            self.issue_offset = decided.offset
        credits = [
            self.credits[p] + (transfers >> p & 1) - (charged >> p & 1)
            for p in range(ELEMENTS)]
        for p in range(ELEMENTS):
            if credits[p] < 0 or credits[p] > self.depth:
                raise AssertionError(f"cycle {self.cycle} position {p}: credit out of range")
        free = [credits[p] - (withdrawn >> p & 1) for p in range(ELEMENTS)]

        # The port that transfers now offers its next group only in the next cycle, so its
        # mask is not known here and it gets no ready.
        if group is not None and self.arbitration == "round_robin":
            self.priority = 1 - group.port
        order = [self.priority, 1 - self.priority] if self.arbitration == "round_robin" else [0, 1]
        known = [self.valid[port] and (group is None or group.port != port) for port in (0, 1)]
        chosen = next((port for port in order if known[port]), None)
        self.ready = [False, False]
        self.credits = credits
        if chosen is None or not allowed:
            return True

        offered = self.pending[chosen]
        count = popcount(offered.mask)
        offset = self.issue_offset if self.rotation == "round_robin" else 0
        targets = target_set(count, offset)
        if any(free[p] < 1 for p in positions(targets)):
            return False
        offered.count, offered.offset, offered.targets = count, offset, targets
        if self.rotation == "round_robin":
            self.issue_offset = (offset + count) % ELEMENTS
        self.decided = offered
        self.ready[chosen] = True
        return True

    def staging_write(self, group):
        if self.write_q != group.targets:
            raise AssertionError(f"cycle {self.cycle}: write vector does not match group")
        staged = forward(group.data, group.settings)
        vector = group.targets
        p = 0
        while vector:
            if vector & 1:
                if self.written[p] - self.tile_pointer[p] >= self.depth:
                    raise AssertionError(f"cycle {self.cycle} position {p}: bank overrun")
                self.banks[p][self.written[p] % self.depth] = (group, staged[p])
                self.written[p] += 1
                self.expected[p].append(group)
            vector >>= 1
            p += 1
        group.operands_left = group.count
        self.descriptors.append(group)

    def grant(self):
        candidate = self.stages[7] if self.hold else self.stages[6]
        next_occupancy = [
            self.occupancy[p] + (self.write_q >> p & 1) - (self.take_q >> p & 1)
            for p in range(ELEMENTS)]
        full = 0
        for p in range(ELEMENTS):
            if next_occupancy[p] >= self.depth:
                full |= 1 << p
        if candidate is None:
            return next_occupancy, 0, False
        if candidate.targets & full:
            return next_occupancy, 0, candidate.count > 0
        return next_occupancy, candidate.targets, False

    def advance_pointers(self):
        self.tile_pointer = self.spine_pointer
        self.spine_pointer = list(self.taken)

    # ONE CYCLE
    def step(self):
        self.valid = [self.offer(0), self.offer(1)]
        takes = self.workload.lane_takes()
        transfers = self.lane_transfers(takes)
        group = self.issue()
        popped = self.return_step()

        # staging write or pass at F7
        leaving = self.stages[7]
        if leaving is not None and not self.hold:
            if leaving.count:
                self.staging_write(leaving)
            elif self.write_q:
                raise AssertionError(f"cycle {self.cycle}: write without a group")
            leaving.written = self.cycle
        elif self.write_q:
            raise AssertionError(f"cycle {self.cycle}: write while held")

        # grant for the group standing at F7 next cycle
        next_occupancy, next_write, next_hold = self.grant()
        for p in range(ELEMENTS):
            if next_occupancy[p] < 0 or next_occupancy[p] > self.depth:
                raise AssertionError(f"cycle {self.cycle} position {p}: occupancy out of range")

        # credits and slot ready, before the stages move
        slots_free = True
        if self.slots != "grant" and next_hold:
            raise AssertionError(f"cycle {self.cycle}: reserved slots missing at F7")
        if self.slots == "acceptance":
            next_credits, slots_free = self.reserve(group)

        # forward stages move together
        if self.hold:
            if group is not None:
                raise AssertionError(f"cycle {self.cycle}: transfer while held")
            self.hold_cycles += 1
        else:
            if self.stages[1] is not None:
                self.leave_f1(self.stages[1])
            self.stages = [None, group] + self.stages[1:7]

        # bank pointers and lane view
        self.advance_pointers()
        valid = 0
        for p in range(ELEMENTS):
            if self.written[p] > self.taken[p]:
                valid |= 1 << p
        self.op_valid = valid

        # registers
        if self.slots == "acceptance":
            self.credits = next_credits
            if self.rotation == "free_credits":
                self.run_length = self.free_runs(next_credits)
        self.occupancy = next_occupancy
        self.write_q = next_write
        self.hold = next_hold
        self.take_q = transfers
        self.fifo_count += (group is not None) - popped
        if self.fifo_count > self.fifo_entries:
            raise AssertionError(f"cycle {self.cycle}: tag FIFO overflow")
        self.max_fifo = max(self.max_fifo, self.fifo_count)
        fifo_room = self.fifo_count < self.fifo_entries
        if not fifo_room and not next_hold:
            self.fifo_full_cycles += 1
        if self.slots == "offered":
            slots_free = self.decide_offered(group, transfers, fifo_room and not next_hold)
        else:
            self.arbitrate(group, fifo_room and not next_hold and slots_free)
        if fifo_room and not next_hold and not slots_free:
            self.slot_wait_cycles += 1
        self.cycle += 1

    def run(self, groups, warmup=200):
        """Run until warmup + groups are accepted and every one of them has returned."""
        last = warmup + groups
        while len(self.accepted) <= last:
            self.step()
        while self.returned_count < last:
            self.step()
            if self.cycle > self.accepted[last].accepted + 2000:
                raise AssertionError("groups did not return")
        span = self.accepted[last].accepted - self.accepted[warmup].accepted
        measured = self.accepted[warmup:last]
        flips, holds, fifo_full, slot_waits = (
            end - start for start, end in zip(self.marks[warmup], self.marks[last]))
        forward_times = [g.written - g.accepted for g in self.accepted[:last]]
        return {
            "depth": self.depth,
            "groups": groups,
            "cycles": span,
            "groups_per_cycle": groups / span,
            "max_forward_cycles": max(forward_times),
            "hold_cycles": holds,
            "slot_wait_cycles": slot_waits,
            "fifo_full_cycles": fifo_full,
            "max_fifo": self.max_fifo,
            "mean_count": sum(g.count for g in measured) / groups,
            "switch_flips_per_cycle": flips / span,
        }
