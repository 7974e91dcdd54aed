"""Transaction-level reference model of the thistle-dir interface."""

import argparse
import random
import sys
from dataclasses import dataclass, field

# opcodes
RDS, RDO, UPG, WBE, EVC, NCR, WRI = range(7)
OPCODE_NAMES = ["RDS", "RDO", "UPG", "WBE", "EVC", "NCR", "WRI"]

# results
DATA_SHARED, DATA_EXCL, DATA_MOD, DATA_OWNER, DATA_AFTER = 0, 1, 2, 3, 4
UPGRADE, WB_OK, EVICT_OK, NC_DATA, WRITE_OK = 5, 6, 7, 8, 9
RETRY, ERROR = 14, 15
RESULT_NAMES = {
    0: "DATA_SHARED", 1: "DATA_EXCL", 2: "DATA_MOD", 3: "DATA_OWNER",
    4: "DATA_AFTER", 5: "UPGRADE", 6: "WB_OK", 7: "EVICT_OK", 8: "NC_DATA",
    9: "WRITE_OK", 14: "RETRY", 15: "ERROR",
}

# entry states and formats
ST_I, ST_EC, ST_SC, ST_EM, ST_SM = range(5)
FMT_POINTERS, FMT_SPILLED, FMT_COARSE = range(3)

# multicast kinds
INVALIDATE, INVALIDATE_WB, FORWARD_SHARED, FORWARD_WB = range(4)
ACK_KINDS_ALLOWED = {INVALIDATE: {0}, INVALIDATE_WB: {0, 1},
                     FORWARD_SHARED: {2}, FORWARD_WB: {3}}

# register addresses
REG_CONTROL, REG_STATUS, REG_POOL = 0x000, 0x004, 0x008
REG_PARITY_ERRORS, REG_PARITY_WHERE, REG_DROPPED_ACKS = 0x00C, 0x010, 0x014
REG_PRESENT0 = 0x020

NODES = 256
WAYS = 4
BANKS = 4
SETS = 256
POOL_VECTORS = 256
ALL_NODES = (1 << NODES) - 1


def popcount(value):
    return bin(value).count("1")


def bit(node):
    return 1 << node


def nodes_of(mask):
    return [n for n in range(NODES) if mask >> n & 1]


def groups_of(mask):
    groups = 0
    for g in range(32):
        if mask >> (8 * g) & 0xFF:
            groups |= 1 << g
    return groups


def expand_groups(groups):
    mask = 0
    for g in range(32):
        if groups >> g & 1:
            mask |= 0xFF << (8 * g)
    return mask


def request_parity(low68):
    parity = 0
    for i in range(12):
        p = 0
        for j in range(i, 68, 12):
            p ^= low68 >> j & 1
        parity |= p << i
    return parity


def make_line(tag, set_index, bank, slice_id=0):
    return (tag << 14) | (set_index << 6) | (bank << 4) | slice_id


def pack_request(op, node, tag, line, corrupt_parity=0):
    low = (op & 0xF) | (node & 0xFF) << 4 | (tag & 0xFFFF) << 12 | (line & (2**40 - 1)) << 28
    return low | (request_parity(low) ^ corrupt_parity) << 68


@dataclass
class Entry:
    state: int = ST_I
    tag: int = 0
    line: int = 0
    fmt: int = FMT_POINTERS
    owner: int = 0
    sharers: int = 0
    groups: int = 0
    pool_index: int = 0
    slot_a: int = None
    slot_b: int = None
    parity_bad: bool = False


@dataclass
class Multicast:
    mask: int
    line: int
    pending: int
    kind: int
    requester: int

    @property
    def count(self):
        return popcount(self.mask)


@dataclass
class Completion:
    pending: int
    kind: int
    count: int


@dataclass
class PendingEntry:
    line: int
    bank: int
    set_index: int
    way: int
    kind: int
    requester: int
    mask: int
    outstanding: int = 0
    sent: bool = False
    offered: bool = False


@dataclass
class Response:
    tag: int
    result: int
    node: int
    acks: int = 0
    pending: int = 0
    victim: bool = False
    victim_pending: int = 0
    multicast: Multicast = None
    flagged: bool = False

    def pack(self):
        return (self.tag | self.result << 16 | self.node << 20 | self.acks << 28
                | self.pending << 37 | int(self.victim) << 42 | self.victim_pending << 43)


@dataclass
class Outcome:
    result: int
    node: int
    kind: int = None
    destinations: int = 0
    new_state: int = None
    new_owner: int = 0
    new_sharers: int = 0
    coarse: bool = False


class ThistleModel:
    """The slice as the interface specification defines it, one request at a time."""

    def __init__(self, pend_depth=16):
        self.pend_depth = pend_depth
        self.directory = [[[Entry() for _ in range(WAYS)] for _ in range(SETS)] for _ in range(BANKS)]
        self.pool = [0] * POOL_VECTORS
        self.registers_reset()
        self.reset()

    # resets
    def registers_reset(self):
        self.hash = 0
        self.slice = 0
        self.inject = 0
        self.present = ALL_NODES
        self.entry_parity_errors = 0
        self.request_parity_errors = 0
        self.parity_where = 0
        self.dropped_acks = 0

    def reset(self):
        for bank in self.directory:
            for ways in bank:
                for w in range(WAYS):
                    ways[w] = Entry()
        self.pool_free = [True] * POOL_VECTORS
        self.pool_peak = 0
        self.pool_writes = 0
        self.pending = [None] * self.pend_depth
        self.send_order = []
        self.completion_order = []
        self.victim_pointer = [0] * BANKS
        self.live = False
        self.registers_reset()

    # addressing
    def index_of(self, line):
        tag = line >> 14
        bank = line >> 4 & 3
        set_index = line >> 6 & 0xFF
        if self.hash:
            bank ^= tag & 3
            set_index ^= tag >> 2 & 0xFF
        return bank, set_index

    def lookup(self, line):
        bank, set_index = self.index_of(line)
        ways = self.directory[bank][set_index]
        for w, entry in enumerate(ways):
            if entry.state != ST_I and entry.tag == line >> 14:
                return bank, set_index, w, entry
        return bank, set_index, None, None

    # sharer sets
    def holders(self, entry):
        if entry.state == ST_I:
            return 0
        if entry.fmt == FMT_COARSE:
            return expand_groups(entry.groups) & self.present
        return entry.sharers

    @property
    def pool_in_use(self):
        return self.pool_free.count(False)

    def pool_alloc(self):
        index = self.pool_free.index(True)
        self.pool_free[index] = False
        self.pool_peak = max(self.pool_peak, self.pool_in_use)
        return index

    def pool_release(self, index):
        self.pool_free[index] = True

    # pending table
    def pending_on_line(self, line):
        for index, entry in enumerate(self.pending):
            if entry is not None and entry.line >> 4 == line >> 4:
                return index, entry
        return None, None

    def busy_ways(self, bank, set_index):
        busy = set()
        for entry in self.pending:
            if entry is not None and entry.bank == bank and entry.set_index == set_index:
                busy.add(entry.way)
        return busy

    def allocate_pending(self, kind, mask, line, bank, set_index, way, requester):
        index = self.pending.index(None)
        self.pending[index] = PendingEntry(line, bank, set_index, way, kind, requester, mask, mask)
        self.send_order.append(index)
        return index, Multicast(mask, line, index, kind, requester)

    def flagged(self, op, node, entry):
        if op not in (RDS, EVC, WBE) or entry is None:
            return False
        if entry.fmt == FMT_SPILLED:
            return True
        return (op == RDS and entry.fmt == FMT_POINTERS and entry.state in (ST_SC, ST_SM)
                and popcount(entry.sharers) == 4 and not entry.sharers >> node & 1)

    # protocol table
    def protocol(self, op, r, entry, flagged):
        state = entry.state if entry is not None else ST_I
        h = entry.owner if entry is not None else 0
        held = self.holders(entry) if entry is not None else 0
        rb = bit(r)

        def needs_coarse(new_set):
            return (popcount(new_set) > 4 and entry.fmt != FMT_SPILLED
                    and not (flagged and True in self.pool_free))

        if op == RDS:
            if state == ST_I:
                return Outcome(DATA_EXCL, r, new_state=ST_EC, new_owner=r, new_sharers=rb)
            if state in (ST_EC, ST_EM) and h == r or state == ST_SM and h == r:
                return Outcome(ERROR, r)
            if state == ST_EC:
                return Outcome(DATA_OWNER, h, FORWARD_WB, bit(h), ST_SC, 0, bit(h) | rb)
            if state == ST_EM:
                return Outcome(DATA_OWNER, h, FORWARD_SHARED, bit(h), ST_SM, h, bit(h) | rb)
            if state == ST_SC:
                return Outcome(DATA_SHARED, r, new_state=ST_SC, new_sharers=held | rb)
            if needs_coarse(held | rb):
                return Outcome(DATA_OWNER, h, FORWARD_WB, bit(h), ST_SC, 0, held | rb, coarse=True)
            return Outcome(DATA_OWNER, h, FORWARD_SHARED, bit(h), ST_SM, h, held | rb)

        if op == UPG and state in (ST_EC, ST_EM) and h == r:
            return Outcome(UPGRADE, r, new_state=ST_EM, new_owner=r, new_sharers=rb)

        if op in (RDO, UPG):
            if state == ST_I:
                return Outcome(DATA_MOD, r, new_state=ST_EM, new_owner=r, new_sharers=rb)
            if state in (ST_EC, ST_EM):
                if h == r:
                    return Outcome(ERROR, r)
                return Outcome(DATA_AFTER, h, INVALIDATE_WB, bit(h), ST_EM, r, rb)
            if state == ST_SC:
                return Outcome(DATA_MOD, r, INVALIDATE, held & ~rb, ST_EM, r, rb)
            if h == r:
                return Outcome(UPGRADE, r, INVALIDATE, held & ~rb, ST_EM, r, rb)
            return Outcome(DATA_AFTER, h, INVALIDATE_WB, held & ~rb, ST_EM, r, rb)

        if op == WBE:
            if state in (ST_EC, ST_EM) and h == r:
                return Outcome(WB_OK, r, new_state=ST_I)
            if state == ST_SM and h == r:
                rest = held & ~rb
                return Outcome(WB_OK, r, new_state=ST_SC if rest else ST_I, new_sharers=rest)
            if state == ST_SC and entry.fmt != FMT_COARSE and held & rb:
                rest = held & ~rb
                return Outcome(WB_OK, r, new_state=ST_SC if rest else ST_I, new_sharers=rest)
            if state == ST_SC and entry.fmt == FMT_COARSE and entry.groups >> (r // 8) & 1:
                return Outcome(WB_OK, r)
            return Outcome(ERROR, r)

        if op == EVC:
            if state == ST_EC and h == r:
                return Outcome(EVICT_OK, r, new_state=ST_I)
            if state in (ST_EM, ST_SM) and h == r:
                return Outcome(ERROR, r)
            if state in (ST_SC, ST_SM) and entry.fmt != FMT_COARSE and held & rb:
                rest = held & ~rb
                new_state = state if rest else ST_I
                return Outcome(EVICT_OK, r, new_state=new_state, new_owner=h, new_sharers=rest)
            return Outcome(EVICT_OK, r)

        if op == NCR:
            if state in (ST_EC, ST_EM, ST_SM):
                if h == r:
                    return Outcome(ERROR, r)
                return Outcome(DATA_OWNER, h, FORWARD_SHARED, bit(h))
            return Outcome(NC_DATA, r)

        if op == WRI:
            if state == ST_I:
                return Outcome(WRITE_OK, r)
            mask = held & ~rb if entry.fmt == FMT_COARSE else held
            return Outcome(WRITE_OK, r, INVALIDATE if mask else None, mask, ST_I)

        return Outcome(ERROR, r)

    # encoding
    def encode(self, entry, new_state, owner, new_set, flagged, removes, slot_node):
        entry.state = new_state
        entry.owner = owner
        if new_state == ST_I:
            if entry.fmt == FMT_SPILLED:
                self.pool_release(entry.pool_index)
            entry.fmt = FMT_POINTERS
            entry.sharers = 0
            return
        if popcount(new_set) <= 4:
            if entry.fmt == FMT_SPILLED:
                self.pool_release(entry.pool_index)
            entry.fmt = FMT_POINTERS
            entry.sharers = new_set
            return
        if entry.fmt == FMT_SPILLED:
            self.spilled_update(entry, new_set, removes, slot_node)
            return
        if entry.fmt != FMT_COARSE and flagged and True in self.pool_free:
            entry.fmt = FMT_SPILLED
            entry.pool_index = self.pool_alloc()
            entry.sharers = new_set
            entry.slot_a = entry.slot_b = None
            self.pool[entry.pool_index] = new_set
            self.pool_writes += 1
            return
        entry.fmt = FMT_COARSE
        entry.groups = groups_of(new_set)
        entry.sharers = 0

    def spilled_update(self, entry, new_set, removes, slot_node):
        entry.sharers = new_set
        if not removes and slot_node is not None and entry.slot_a is None:
            entry.slot_a = slot_node
            return
        if not removes and slot_node is not None and entry.slot_b is None:
            entry.slot_b = slot_node
            return
        if removes or slot_node is not None:
            self.pool[entry.pool_index] = new_set
            entry.slot_a = entry.slot_b = None
            self.pool_writes += 1

    # requests
    def request_raw(self, data, flagged=None):
        low = data & (2**68 - 1)
        op = data & 0xF
        node = data >> 4 & 0xFF
        tag = data >> 12 & 0xFFFF
        line = data >> 28 & (2**40 - 1)
        if request_parity(low) != data >> 68:
            self.request_parity_errors = min(self.request_parity_errors + 1, 0xFFFF)
            return Response(tag, ERROR, node)
        return self.request(op, node, line, tag, flagged)

    def request(self, op, node, line, tag=0, flagged=None):
        self.live = True
        if line & 0xF != self.slice or op > WRI:
            return Response(tag, ERROR, node)
        bank, set_index, way, entry = self.lookup(line)
        ways = self.directory[bank][set_index]
        for w, candidate in enumerate(ways):
            if candidate.parity_bad:
                self.entry_parity_errors = min(self.entry_parity_errors + 1, 0xFFFF)
                self.parity_where = 1 << 12 | bank << 10 | set_index << 2 | w
                return Response(tag, ERROR, node)
        if flagged is None:
            flagged = self.flagged(op, node, entry)
        response = Response(tag, RETRY, node, flagged=flagged)

        # busy line
        pending_index, pending = self.pending_on_line(line)
        if pending is not None:
            invalidating = pending.kind in (INVALIDATE, INVALIDATE_WB)
            if op == WBE and invalidating and pending.outstanding >> node & 1:
                response.result = WB_OK
            return response

        outcome = self.protocol(op, node, entry, flagged)
        response.result = outcome.result
        response.node = outcome.node
        if outcome.result == ERROR:
            return response

        # miss allocation
        victim = None
        if entry is None and outcome.new_state not in (None, ST_I):
            invalid = [w for w in range(WAYS) if ways[w].state == ST_I]
            if invalid:
                way = invalid[0]
            else:
                busy = self.busy_ways(bank, set_index)
                if len(busy) == WAYS:
                    response.result = RETRY
                    response.node = node
                    return response
                way = self.victim_pointer[bank]
                while way in busy:
                    way = (way + 1) % WAYS
                self.victim_pointer[bank] = (self.victim_pointer[bank] + 1) % WAYS
                victim = ways[way]
            needs_pending = victim is not None and self.holders(victim) != 0
            if victim is not None and not needs_pending:
                self.encode(victim, ST_I, 0, 0, False, True, None)
                victim = None
        else:
            needs_pending = outcome.kind is not None and outcome.destinations != 0
        if needs_pending and None not in self.pending:
            response.result = RETRY
            response.node = node
            return response

        # victim invalidation
        if victim is not None:
            destinations = self.holders(victim)
            kind = INVALIDATE if victim.state == ST_SC else INVALIDATE_WB
            index, multicast = self.allocate_pending(kind, destinations, victim.line, bank, set_index, way, node)
            response.victim = True
            response.victim_pending = index
            response.acks = popcount(destinations)
            response.multicast = multicast
            self.encode(victim, ST_I, 0, 0, False, True, None)
            entry = None
        if entry is None and outcome.new_state not in (None, ST_I):
            entry = ways[way]
            entry.tag = line >> 14
            entry.line = line
            entry.fmt = FMT_POINTERS

        # own invalidation or forward
        if outcome.kind is not None and outcome.destinations:
            index, multicast = self.allocate_pending(outcome.kind, outcome.destinations, line, bank, set_index, way, node)
            response.acks = popcount(outcome.destinations)
            response.pending = index
            response.multicast = multicast

        # new entry
        if outcome.new_state is not None and entry is not None:
            old_set = self.holders(entry) if entry.state != ST_I else 0
            removes = bool(old_set & ~outcome.new_sharers)
            slot_node = None
            if op == RDS and entry.state in (ST_SC, ST_SM) and not old_set >> node & 1:
                slot_node = node
            self.encode(entry, outcome.new_state, outcome.new_owner, outcome.new_sharers,
                        flagged, removes, slot_node)
        if self.inject and entry is not None:
            entry.parity_bad = True
            self.inject = 0
        return response

    # fabric side
    def next_multicast(self):
        while self.send_order:
            index = self.send_order.pop(0)
            entry = self.pending[index]
            if entry is not None and not entry.sent:
                entry.sent = True
                return Multicast(entry.mask, entry.line, index, entry.kind, entry.requester)
        return None

    def ack(self, pending, node, kind):
        entry = self.pending[pending] if pending < self.pend_depth else None
        counted = (entry is not None and entry.sent and entry.outstanding >> node & 1
                   and kind in ACK_KINDS_ALLOWED[entry.kind])
        if not counted:
            self.dropped_acks = min(self.dropped_acks + 1, 0xFFFF)
            return False
        entry.outstanding &= ~bit(node)
        if entry.outstanding == 0:
            self.completion_order.append(pending)
        return True

    def take_completion(self):
        if not self.completion_order:
            return None
        index = self.completion_order.pop(0)
        entry = self.pending[index]
        self.pending[index] = None
        return Completion(index, entry.kind, popcount(entry.mask))

    # registers
    def read_register(self, address):
        if address == REG_CONTROL:
            return self.hash | self.slice << 4 | self.inject << 8
        if address == REG_STATUS:
            full = None not in self.pending
            return int(self.live) | int(full) << 1
        if address == REG_POOL:
            return self.pool_in_use | self.pool_peak << 16
        if address == REG_PARITY_ERRORS:
            return self.entry_parity_errors | self.request_parity_errors << 16
        if address == REG_PARITY_WHERE:
            return self.parity_where
        if address == REG_DROPPED_ACKS:
            return self.dropped_acks
        if REG_PRESENT0 <= address <= REG_PRESENT0 + 28 and address % 4 == 0:
            return self.present >> (8 * (address - REG_PRESENT0)) & 0xFFFFFFFF
        return None

    def write_register(self, address, value):
        """Returns True for OKAY and False for ERROR."""
        if address == REG_CONTROL:
            new_hash = value & 1
            new_slice = value >> 4 & 0xF
            if self.live and (new_hash != self.hash or new_slice != self.slice):
                return False
            self.hash, self.slice, self.inject = new_hash, new_slice, value >> 8 & 1
            return True
        if address == REG_PARITY_ERRORS:
            self.entry_parity_errors = self.request_parity_errors = 0
            return True
        if address == REG_DROPPED_ACKS:
            self.dropped_acks = 0
            return True
        if REG_PRESENT0 <= address <= REG_PRESENT0 + 28 and address % 4 == 0:
            shift = 8 * (address - REG_PRESENT0)
            self.present = self.present & ~(0xFFFFFFFF << shift) | (value & 0xFFFFFFFF) << shift
            return True
        return False


# self test
class Fabric:
    """Takes every multicast and answers it at once, with the allowed ack kind."""

    def __init__(self, model):
        self.model = model
        self.completions = []

    def settle(self):
        while True:
            multicast = self.model.next_multicast()
            if multicast is None:
                break
            kind = {INVALIDATE: 0, INVALIDATE_WB: 1, FORWARD_SHARED: 2, FORWARD_WB: 3}[multicast.kind]
            for n in nodes_of(multicast.mask):
                assert self.model.ack(multicast.pending, n, kind)
        while True:
            completion = self.model.take_completion()
            if completion is None:
                break
            self.completions.append(completion)


def expect(condition, text):
    if not condition:
        raise AssertionError(text)


def check_formats(model, fabric):
    line = make_line(0x123, 7, 1)
    response = model.request(RDS, 10, line)
    expect(response.result == DATA_EXCL and response.acks == 0, "first read shared")
    response = model.request(RDS, 11, line)
    expect(response.result == DATA_OWNER and response.node == 10, "forward to the holder")
    expect(response.multicast.kind == FORWARD_WB and response.multicast.mask == bit(10), "forward mask")
    retry = model.request(RDS, 12, line)
    expect(retry.result == RETRY, "busy line retried")
    fabric.settle()
    for n in (12, 13):
        expect(model.request(RDS, n, line).result == DATA_SHARED, "shared read")
    fifth = model.request(RDS, 14, line)
    expect(fifth.flagged and model.pool_in_use == 1, "fifth sharer spills")
    writes = model.pool_writes
    model.request(RDS, 15, line)
    model.request(RDS, 16, line)
    expect(model.pool_writes == writes, "added-sharer slots take two sharers")
    model.request(RDS, 17, line)
    expect(model.pool_writes == writes + 1, "full slots merge")
    for n in (17, 16, 15, 14):
        expect(model.request(EVC, n, line).result == EVICT_OK, "eviction")
    expect(model.pool_in_use == 0, "back to pointers frees the vector")
    response = model.request(RDO, 20, line)
    expect(response.result == DATA_MOD and response.acks == 4, "read own invalidates four")
    expect(response.multicast.mask == bit(10) | bit(11) | bit(12) | bit(13), "invalidation mask")
    fabric.settle()


def check_coarse(model, fabric):
    model.pool_free = [False] * POOL_VECTORS
    line = make_line(0x55, 3, 2)
    model.request(RDS, 1, line)
    model.request(RDS, 2, line)
    fabric.settle()
    for n in (3, 4, 40):
        model.request(RDS, n, line)
    _, _, _, entry = model.lookup(line)
    expect(entry.fmt == FMT_COARSE and entry.groups == 0b100001, "coarse with the pool full")
    model.present &= ~(0xFF << 40) | bit(40)
    response = model.request(RDO, 9, line)
    expect(response.multicast.mask == (0xFF | bit(40)) and response.acks == 9, "coarse expansion")
    fabric.settle()
    model.present = ALL_NODES
    model.pool_free = [True] * POOL_VECTORS


def check_owner_made_clean(model, fabric):
    model.pool_free = [False] * POOL_VECTORS
    line = make_line(0x77, 9, 0)
    model.request(RDO, 5, line)
    for n in (6, 7, 8):
        model.request(RDS, n, line)
        fabric.settle()
    response = model.request(RDS, 9, line)
    expect(response.result == DATA_OWNER and response.multicast.kind == FORWARD_WB, "owner made clean")
    _, _, _, entry = model.lookup(line)
    expect(entry.state == ST_SC and entry.fmt == FMT_COARSE, "coarse shared clean")
    fabric.settle()
    response = model.request(UPG, 6, line)
    expect(response.result == DATA_MOD and response.acks == 15, "upgrade on a coarse entry gets data")
    fabric.settle()
    model.pool_free = [True] * POOL_VECTORS


def check_victims(model, fabric):
    lines = [make_line(0x200 + k, 20, 3) for k in range(5)]
    for k in range(4):
        model.request(RDS, 30 + k, lines[k])
    pending = [model.request(RDO, 40 + k, lines[k]) for k in range(3)]
    expect(all(p.result == DATA_AFTER for p in pending), "owners invalidated")
    response = model.request(RDS, 50, lines[4])
    expect(response.victim and response.multicast.line == lines[3], "victim beside busy ways")
    blocked = model.request(RDS, 51, make_line(0x300, 20, 3))
    expect(blocked.result == RETRY, "all ways busy")
    fabric.settle()


def check_acks(model, fabric):
    line = make_line(0x400, 30, 0)
    model.request(RDS, 1, line)
    response = model.request(RDO, 2, line)
    index = response.pending
    before = model.dropped_acks
    expect(not model.ack(index, 1, 1), "early ack dropped")
    multicast = model.next_multicast()
    expect(not model.ack(index, 3, 1), "ack from a node outside the mask")
    expect(not model.ack(index, 1, 2), "wrong kind")
    expect(model.ack(index, 1, 1), "counted ack")
    expect(not model.ack(index, 1, 1), "duplicate")
    expect(not model.ack(multicast.pending ^ 1, 1, 0), "ack to an idle entry")
    expect(model.dropped_acks == before + 5, "dropped acks counted")
    completion = model.take_completion()
    expect(completion.pending == index and completion.count == 1, "completion")


def check_crossing_writeback(model, fabric):
    line = make_line(0x500, 40, 1)
    model.request(RDO, 7, line)
    response = model.request(RDO, 8, line)
    expect(response.result == DATA_AFTER, "owner invalidated with write-back")
    expect(model.request(WBE, 7, line).result == WB_OK, "crossing write-back")
    expect(model.request(WBE, 9, line).result == RETRY, "other write-back retried")
    fabric.settle()


def check_writeback_after_forward(model, fabric):
    line = make_line(0x600, 41, 2)
    model.request(RDS, 1, line)
    response = model.request(RDS, 2, line)
    expect(response.multicast.kind == FORWARD_WB, "exclusive clean holder forwarded with write-back")
    expect(model.request(WBE, 1, line).result == RETRY, "write-back from the forward's destination retried")
    fabric.settle()
    expect(model.request(WBE, 1, line).result == WB_OK, "write-back from a shared clean sharer")
    response = model.request(RDO, 3, line)
    expect(response.multicast.mask == bit(2), "the written-back node left out")
    fabric.settle()

    line = make_line(0x601, 41, 3)
    model.request(RDO, 2, line)
    model.request(RDS, 1, line)
    expect(model.request(WBE, 2, line).result == RETRY, "owner's write-back behind its forward retried")
    fabric.settle()
    expect(model.request(WBE, 2, line).result == WB_OK, "owner's write-back after the completion")
    response = model.request(RDO, 3, line)
    expect(response.result == DATA_MOD and response.multicast.mask == bit(1), "shared clean without the owner")
    fabric.settle()


def check_quiet_victim(model, fabric):
    model.pool_free = [False] * POOL_VECTORS
    lines = [make_line(0x700 + k, 42, 0) for k in range(5)]
    for n in range(104, 109):
        model.request(RDS, n, lines[0])
        fabric.settle()
    _, _, _, entry = model.lookup(lines[0])
    expect(entry.fmt == FMT_COARSE, "coarse with the pool full")
    expect(model.request(WBE, 105, lines[0]).result == WB_OK, "write-back on a coarse line")
    for k in range(1, 4):
        model.request(RDS, 1, lines[k])
        model.request(RDO, 2, lines[k])
    model.present &= ~(0xFF << 104)
    response = model.request(RDS, 3, lines[4])
    expect(response.result == DATA_EXCL and not response.victim and response.multicast is None,
           "victim without present holders needs no entry")
    fabric.settle()
    model.present = ALL_NODES
    model.pool_free = [True] * POOL_VECTORS


def check_random(model, fabric, seed, count):
    generator = random.Random(seed)
    lines = [make_line(generator.randrange(1 << 26), generator.randrange(SETS), generator.randrange(BANKS))
             for _ in range(64)]
    served = 0
    for _ in range(count):
        response = model.request(generator.randrange(7), generator.randrange(24), generator.choice(lines))
        served += response.result not in (RETRY, ERROR)
        if generator.random() < 0.3:
            fabric.settle()
        for bank in model.directory:
            for ways in bank:
                for entry in ways:
                    if entry.state in (ST_EC, ST_EM):
                        expect(entry.sharers == bit(entry.owner), "single holder")
                    if entry.fmt == FMT_COARSE:
                        expect(entry.state == ST_SC, "coarse only in shared clean")
    in_use = sum(1 for b in model.directory for s in b for e in s if e.state != ST_I and e.fmt == FMT_SPILLED)
    expect(in_use == model.pool_in_use, "pool occupancy equals spilled entries")
    return served


def self_test(seed):
    model = ThistleModel()
    fabric = Fabric(model)
    checks = [check_formats, check_coarse, check_owner_made_clean, check_victims,
              check_acks, check_crossing_writeback, check_writeback_after_forward, check_quiet_victim]
    for check in checks:
        check(model, fabric)
        print(f"pass {check.__name__}")
    served = check_random(model, fabric, seed, 4000)
    print(f"pass check_random ({served} of 4000 served)")
    flagged = pack_request(RDS, 1, 0, make_line(1, 2, 3), corrupt_parity=1)
    expect(model.request_raw(flagged).result == ERROR, "request parity")
    expect(model.read_register(REG_PARITY_ERRORS) >> 16 == 1, "request parity counted")
    print("pass registers")


def main():
    parser = argparse.ArgumentParser(description="thistle-dir reference model")
    parser.add_argument("--self-test", action="store_true", help="run the built-in checks")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    if arguments.self_test:
        self_test(arguments.seed)
        print("model self test passed")
        return 0
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
