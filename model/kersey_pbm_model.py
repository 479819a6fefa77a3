import json
import sys
from collections import deque
from dataclasses import dataclass, field

CELLS_PER_BLOCK = 4
BEATS_PER_BLOCK = 8
COUNTER_NAMES = (
    "cells_in",
    "cells_out",
    "cells_dropped",
    "protocol_errors",
    "requests_refused",
    "miss_slots",
    "blocks_written",
    "blocks_read",
)
COUNTER_MAX = 0xFFFFFFFF
SATURATING_COUNTERS = ("protocol_errors", "requests_refused")

# Cycle 0 is the first cycle after the pointer rewrite and starts a slot.
# The stage delays are those of the replenishment model: pick to
# dram_rd_req_valid, and return beat 0 to its head bank write.
REQUEST_DELAY = 2
FILL_DELAY = 2
PICK_SLOTS = 4


class ModelError(Exception):
    pass


def check(condition, message):
    if not condition:
        raise ModelError(message)


@dataclass
class Config:
    num_queues: int = 64
    region_size: int = 1 << 18
    read_latency: int = 20
    enabled: tuple = ()
    tail_slots: int = 256
    head_slots: int = 256

    @property
    def window(self):
        return 3 * self.num_queues + 1


@dataclass
class Result:
    accepted: list = field(default_factory=list)
    dropped: list = field(default_factory=list)
    credits: list = field(default_factory=list)
    refused: list = field(default_factory=list)
    egress: list = field(default_factory=list)
    picks: list = field(default_factory=list)
    counters: dict = field(default_factory=lambda: {name: 0 for name in COUNTER_NAMES})


class KerseyPbmModel:
    def __init__(self, config):
        self.config = config
        queues = range(64)
        self.enabled = {q: q in config.enabled for q in queues}
        self.result = Result()
        self.cycle = 0

        # ingress
        self.beats = deque()
        self.position = 0
        self.pending = None
        self.frame_position = {q: 0 for q in queues}
        self.frame_accept = {q: False for q in queues}
        self.open_blocks = {q: [] for q in queues}
        self.tail_used = 0
        self.full_blocks = deque()

        # regions, block write and memory
        self.blocks = {q: 0 for q in queues}
        self.tail_pointer = {q: 0 for q in queues}
        self.head_pointer = {q: 0 for q in queues}
        self.write = None
        self.memory = {}

        # scheduler
        self.requests = deque()
        self.requestable = {q: 0 for q in queues}
        self.request_counter = {q: 0 for q in queues}
        self.incoming = None
        self.fifo = deque([None] * config.window)
        self.demands = deque()
        self.signed_count = {q: 0 for q in queues}
        self.leave = None
        self.pick_valid = False
        self.last_pick = -2 * PICK_SLOTS

        # reads, returns and head cache
        self.reads = deque()
        self.returning = None
        self.fills = []
        self.free_count = config.head_slots
        self.head_used = 0
        self.head_lists = {q: deque() for q in queues}
        self.claimed = {q: 0 for q in queues}
        self.cell_ready = {q: False for q in queues}
        self.head_room = True
        self.readout = deque([None, None])

    # stimulus

    def add_beat(self, at, queue, last, data):
        self.beats.append((at, queue, last, data))

    def add_request(self, at, queue):
        self.requests.append((at, queue))

    # the error counters saturate, the others wrap modulo 2^32
    def count(self, name, events=1):
        total = self.result.counters[name] + events
        if name in SATURATING_COUNTERS:
            self.result.counters[name] = min(total, COUNTER_MAX)
        else:
            self.result.counters[name] = total % (COUNTER_MAX + 1)

    # ingress and tail cache

    def ingress(self):
        in_ready = self.config.tail_slots - self.tail_used >= 2
        if not self.beats or self.beats[0][0] > self.cycle or not in_ready:
            return
        _, queue, last, data = self.beats.popleft()

        if last and self.position == 0:
            self.count("protocol_errors")
            return
        if not last:
            # a held beat 0 was abandoned and is lost with no other trace
            if self.position == 1:
                self.count("protocol_errors")
            self.pending = (queue, data)
            self.position = 1
            return
        queue, first_data = self.pending
        self.pending = None
        self.position = 0
        cell = (queue, (first_data, data))

        if queue >= self.config.num_queues:
            self.result.dropped.append(cell)
            self.count("cells_dropped")
            return
        if self.frame_position[queue] == 0:
            room = self.blocks[queue] < self.config.region_size
            self.frame_accept[queue] = self.enabled[queue] and room
            if self.frame_accept[queue]:
                self.blocks[queue] += 1
        self.frame_position[queue] = (self.frame_position[queue] + 1) % CELLS_PER_BLOCK

        if not self.frame_accept[queue]:
            self.result.dropped.append(cell)
            self.count("cells_dropped")
            return
        self.result.accepted.append(cell)
        self.count("cells_in")
        self.tail_used += 1
        self.open_blocks[queue].append(cell[1])
        if len(self.open_blocks[queue]) == CELLS_PER_BLOCK:
            self.full_blocks.append((queue, self.open_blocks[queue]))
            self.open_blocks[queue] = []

    # block write, one beat per cycle, committed on the last beat

    def block_write(self):
        if self.write is None:
            if not self.full_blocks:
                return
            queue, cells = self.full_blocks.popleft()
            address = (queue, self.tail_pointer[queue])
            self.tail_pointer[queue] = (self.tail_pointer[queue] + 1) % self.config.region_size
            self.write = [address, cells, 0]
        self.write[2] += 1
        if self.write[2] < BEATS_PER_BLOCK:
            return

        address, cells, _ = self.write
        self.write = None
        check(address not in self.memory, f"block write over unread block {address}")
        self.memory[address] = cells
        self.tail_used -= CELLS_PER_BLOCK
        self.requestable[address[0]] += CELLS_PER_BLOCK
        self.result.credits.append((self.cycle + 1, address[0]))
        self.count("blocks_written")

    # requests, in the first cycle of a slot while dq_ready is high

    def request_port(self):
        if self.cycle % 2 or self.incoming is not None:
            return
        if not self.requests or self.requests[0][0] > self.cycle:
            return
        _, queue = self.requests.popleft()
        if queue >= self.config.num_queues or self.requestable[queue] == 0:
            self.result.refused.append((self.cycle, queue))
            self.count("requests_refused")
            return
        self.requestable[queue] -= 1
        self.incoming = (queue, self.request_counter[queue], self.cycle)
        self.request_counter[queue] = (self.request_counter[queue] + 1) % CELLS_PER_BLOCK

    # the signed-count rule, kept beside the demand FIFO to check it

    def oldest_uncovered(self):
        younger = {}
        uncovered = None
        for entry in reversed(self.fifo):
            if entry is None:
                continue
            queue = entry[0]
            younger[queue] = younger.get(queue, 0) + 1
            if younger[queue] <= -self.signed_count[queue]:
                uncovered = queue
        return uncovered

    def pick(self):
        self.pick_valid = False
        # a pick may follow the previous one in any slot four slots later
        if self.cycle % 2 or self.cycle - self.last_pick < 2 * PICK_SLOTS:
            return
        if not self.demands or not self.head_room:
            return
        self.last_pick = self.cycle
        queue = self.demands.popleft()
        self.result.picks.append((self.cycle, queue, self.oldest_uncovered()))
        self.signed_count[queue] += CELLS_PER_BLOCK
        address = (queue, self.head_pointer[queue])
        self.head_pointer[queue] = (self.head_pointer[queue] + 1) % self.config.region_size
        first_beat = self.cycle + REQUEST_DELAY + self.config.read_latency
        self.reads.append((first_beat, address))
        self.pick_valid = True

    def shift(self):
        next_leave = None
        if self.cycle % 2 == 1:
            head = self.fifo[0]
            if head is not None and not self.cell_ready[head[0]]:
                self.count("miss_slots")
            else:
                next_leave = self.fifo.popleft()
                self.fifo.append(self.incoming)
                if self.incoming is not None:
                    queue, position, _ = self.incoming
                    self.signed_count[queue] -= 1
                    if position == 0:
                        self.demands.append(queue)
                self.incoming = None
        return next_leave

    # read returns, in request order, fill the head cache

    def read_return(self):
        for fill in self.fills:
            fill[0] -= 1
        if self.returning is None and self.reads and self.reads[0][0] <= self.cycle:
            self.returning = [self.reads.popleft()[1], 0]
        if self.returning is None:
            return

        address, beat = self.returning
        check(address in self.memory, f"read of block {address}, which holds no data")
        if beat % 2 == 0:
            cell = self.memory[address][beat // 2]
            # beat 0 waits a cycle to land in an even cycle
            self.fills.append([FILL_DELAY - 1 + self.cycle % 2, address[0], cell])
        self.returning[1] += 1
        if self.returning[1] == BEATS_PER_BLOCK:
            self.returning = None
            del self.memory[address]
            self.blocks[address[0]] -= 1
            self.count("blocks_read")

    def head(self):
        for fill in [f for f in self.fills if f[0] == 0]:
            self.fills.remove(fill)
            check(self.head_used < self.config.head_slots, "head cache overfilled")
            self.head_used += 1
            self.head_lists[fill[1]].append(fill[2])

        second = self.readout.popleft()
        if second is not None:
            queue = second[0]
            cell = self.head_lists[queue].popleft()
            self.claimed[queue] -= 1
            self.head_used -= 1
            self.free_count += 1
            self.result.egress.append((self.cycle, queue, cell, self.cycle - second[2]))
            self.count("cells_out")

        if self.leave is not None:
            queue = self.leave[0]
            check(len(self.head_lists[queue]) > self.claimed[queue], "leave finds no cell")
            self.claimed[queue] += 1
        self.readout.append(self.leave)

        if self.pick_valid:
            self.free_count -= CELLS_PER_BLOCK

    def step(self):
        self.head()
        self.pick()
        next_leave = self.shift()
        self.request_port()
        self.ingress()
        self.block_write()
        self.read_return()

        self.leave = next_leave
        for queue, cells in self.head_lists.items():
            self.cell_ready[queue] = len(cells) > self.claimed[queue]
        self.head_room = self.free_count >= CELLS_PER_BLOCK
        self.cycle += 1

    def busy(self):
        return bool(
            self.beats or self.requests or self.incoming or self.full_blocks or self.write
            or self.reads or self.returning or self.fills or self.leave
            or any(self.fifo) or any(self.readout)
        )

    def run(self, enable_changes=(), max_cycles=100000):
        changes = sorted(enable_changes)
        while self.busy() or changes and changes[0][0] >= self.cycle:
            while changes and changes[0][0] == self.cycle:
                _, queue, value = changes.pop(0)
                self.enabled[queue] = bool(value)
            self.step()
            if self.cycle > max_cycles:
                raise ModelError("the model did not drain")
        return self.result


def run_case(case):
    config = Config(**case.get("config", {}))
    config.enabled = tuple(config.enabled)
    model = KerseyPbmModel(config)

    cycle = 0
    for item in case.get("cells", []):
        queue, data = item[0], item[1]
        at = item[2] if len(item) > 2 else cycle
        model.add_beat(at, queue, 0, data)
        model.add_beat(at + 1, queue, 1, data)
        cycle = at + 2
    for at, queue, last, data in case.get("beats", []):
        model.add_beat(at, queue, last, data)
    for at, queue in case.get("requests", []):
        model.add_request(at, queue)
    return model.run(case.get("enable_changes", ()))


if __name__ == "__main__":
    with open(sys.argv[1]) as handle:
        outcome = run_case(json.load(handle))
    for cycle, queue, cell, latency in outcome.egress:
        print(f"{cycle:6d}  queue {queue:2d}  cell {cell}  latency {latency}")
    print(outcome.counters)
