#!/usr/bin/env python3
"""Writes the tile testbench scripts (tests/cases/tile_*.hex) from the reference model.

    python3 model/tile_cases.py [--depth N] [--out tests/cases]
"""

import argparse
import collections
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import twite_ref as ref  # noqa: E402

NORTH, SOUTH, EAST, WEST, LOCAL = ref.NORTH, ref.SOUTH, ref.EAST, ref.WEST, ref.LOCAL
ALL_PORTS = (NORTH, SOUTH, EAST, WEST, LOCAL)

OP_FLIT = 0x01
OP_EXPECT = 0x02
OP_PULSE = 0x03
OP_ROUTER = 0x10
OP_GRANT = 0x11
OP_DRAIN = 0x12
OP_PEER = 0x13
OP_RESET = 0x14
OP_THRESHOLD = 0x15
OP_JUNK = 0x16
OP_MEASURE = 0x17
OP_END_PHASE = 0x1F
OP_END = 0xFF

DRAIN_ALWAYS = 0
DRAIN_BLOCKED = 1
DRAIN_HALF = 2
DRAIN_ESCAPE_ONLY = 3
DRAIN_NORMAL_ONLY = 4
DRAIN_QUARTER = 5

ANY_VC = 255
OUT_OF_RANGE = 40

PAYLOAD_MASK = (1 << 40) - 1

# Workload payload: bit 39 clear, so that its complement reads back as the same word, and a source field
# (bits 38:36) past the last input, so that the bench keeps no tag for it
WORKLOAD_WORD = 0x7A_5A5A_5A5A


def bit(port):
    return 1 << port


# Script word, 96 bits: op, port, vc, phase cycle (16 bits), flags, flit or value (48 bits)
def word(op, port=0, vc=0, cycle=0, flags=0, value=0):
    assert 0 <= cycle < 1 << 16
    return (op << 88) | (port << 80) | (vc << 72) | (cycle << 56) | (flags << 48) | (value & ((1 << 48) - 1))


class Script:
    """One bench run: a reference tile plus the words that drive and check the real one."""

    def __init__(self, name, rid, depth, seed=1, bring_up=True):
        self.name = name
        self.rid = rid
        self.depth = depth
        self.rng = random.Random(seed)
        self.tile = ref.Tile(rid, depth)
        self.words = [word(OP_ROUTER, value=rid)]
        self.sequence = collections.Counter()
        self.down = set()
        self.sends = collections.Counter()
        self.bring_up = bring_up

    def emit(self, value):
        # The first phase only brings the links up, with the grants given before anything else
        if self.bring_up and value >> 88 not in (OP_GRANT, OP_ROUTER):
            self.bring_up = False
            self.words.append(word(OP_END_PHASE, value=16))
        self.words.append(value)

    # stimulus

    def spike(self, port, group, vc=0, at=0, kind=ref.KIND_SPIKE, invert=False, exact=False, expect_at=None,
              expect_vc=None, ordered=False):
        """A tagged spike: source port, VC and a sequence number sit in the payload for the order check."""
        number = self.sequence[(port, vc)] & 0xFFFF
        self.sequence[(port, vc)] += 1
        filler = self.rng.getrandbits(19)
        plain = (port << 36) | (vc << 35) | (number << 19) | filler
        payload = plain ^ PAYLOAD_MASK if invert else plain
        return self.flit(port, ref.make_flit(group, kind, payload), vc, at, exact, expect_at, expect_vc, ordered)

    def config(self, port, op, index, data, vc=0, at=0, rid=None, group=None, exact=False):
        rid = self.rid if rid is None else rid
        group = self.rng.randrange(64) if group is None else group
        return self.flit(port, ref.config_flit(rid, op, index, data, group), vc, at, exact)

    def entry(self, port, index, normal, escape=None, nexts=(0, 0, 0, 0), at=0):
        escape = normal if escape is None else escape
        self.config(port, ref.OP_NEXT, index, ref.next_data(*nexts), at=at)
        self.config(port, ref.OP_MASKS, index, ref.mask_data(normal, escape), at=at)

    def flit(self, port, flit, vc=0, at=0, exact=False, expect_at=None, expect_vc=None, ordered=False):
        """Queue a flit and expect what the model delivers; expect_at is one cycle or {port: cycle}.

        Deliveries of ordered flits must leave each output in the order of these calls.
        """
        order_flag = 2 if ordered else 0
        self.emit(word(OP_FLIT, port, vc, at, 1 if exact else 0, flit))
        self.sends[(port, vc)] += 1
        deliveries = [(p, f) for p, f in self.tile.inject(port, flit, vc) if p not in self.down]
        for out_port, out_flit in deliveries:
            when = expect_at.get(out_port) if isinstance(expect_at, dict) else expect_at
            if when is None:
                self.emit(word(OP_EXPECT, out_port, ANY_VC, 0, order_flag, out_flit))
            else:
                out_vc = expect_vc.get(out_port, vc) if isinstance(expect_vc, dict) else expect_vc
                out_vc = vc if out_vc is None else out_vc
                self.emit(word(OP_EXPECT, out_port, out_vc, when, 1 | order_flag, out_flit))
        return deliveries

    # controls

    def pulse(self, port, vc, cycle):
        self.emit(word(OP_PULSE, port, vc, cycle))

    def grant(self, port, normal, escape):
        self.emit(word(OP_GRANT, port, 0, 0, 0, (escape << 8) | normal))

    def drain(self, port, mode, at=0):
        self.emit(word(OP_DRAIN, port, 0, at, 0, mode))

    def peer(self, mask, at=0):
        self.emit(word(OP_PEER, 0, 0, at, 0, mask))
        self.down = {p for p in ALL_PORTS if not (mask >> p) & 1}

    def reset(self, at, length):
        self.emit(word(OP_RESET, 0, 0, at, 0, length))
        self.tile.router.reset()

    def threshold(self, value, at=0):
        self.emit(word(OP_THRESHOLD, 0, 0, at, 0, value))

    def junk(self, flit, at=0):
        self.emit(word(OP_JUNK, 0, 0, at, 0, flit))

    def measure(self, rate=False, latency=False):
        self.emit(word(OP_MEASURE, value=(2 if latency else 0) | (1 if rate else 0)))

    def end_phase(self, lossy=False, chain=False, settle=16):
        self.emit(word(OP_END_PHASE, flags=(1 if lossy else 0) | (2 if chain else 0), value=settle))

    def write(self, directory):
        self.emit(word(OP_END))
        path = os.path.join(directory, "tile_%s.hex" % self.name)
        with open(path, "w") as handle:
            handle.write("// generated by model/tile_cases.py for TABLE_DEPTH %d\n" % self.depth)
            for w in self.words:
                handle.write("%024x\n" % w)
        return path


def distinct_ids(rng, count, limit):
    ids = list(range(1, limit))
    rng.shuffle(ids)
    return ids[:count]


# Runs

def case_latency(depth):
    s = Script("latency", 0b10110, depth, seed=11)
    groups = [3, 9, 6, 12, 5]
    for out_port, group in enumerate(groups):
        s.entry(LOCAL, group, bit(out_port), nexts=(0x21 + out_port, 0x0A + out_port, 0x35 - out_port, 0x1C + out_port))
    s.end_phase()

    s.measure(latency=True)
    t = 10
    for in_port in ALL_PORTS:
        for out_port in ALL_PORTS:
            for vc in (0, 1):
                s.spike(in_port, groups[out_port], vc, at=t, exact=True, expect_at=t + 2)
                s.pulse(in_port, vc, t + 2)
                t += 3
    s.end_phase()

    # Round robin at each output over requesters 2 x input + VC. The last grant above at every output came
    # from local VC 1 (requester 9), so each pointer starts at 0 and then moves past each winner. The last
    # pair tells a round robin from a fixed priority: local wins over north once the pointer has passed 6.
    for out_port in (LOCAL, NORTH, SOUTH, EAST, WEST):
        target = groups[out_port]
        for port in ALL_PORTS:
            s.spike(port, target, at=10, exact=True,
                    expect_at=12 + {NORTH: 0, SOUTH: 2, EAST: 3, WEST: 5, LOCAL: 6}[port])
        s.spike(NORTH, target, vc=1, at=11, exact=True, expect_at=13)
        s.spike(EAST, target, vc=1, at=11, exact=True, expect_at=16)
        s.spike(WEST, target, at=30, exact=True, expect_at=33)
        s.spike(SOUTH, target, at=30, exact=True, expect_at=32)
        s.spike(NORTH, target, at=40, exact=True, expect_at=43)
        s.spike(LOCAL, target, at=40, exact=True, expect_at=42)
        s.end_phase()
    return s


def case_table(depth):
    s = Script("table", 0b11010, depth, seed=18)
    rng = s.rng

    # every entry written, next IDs first, then read from every input on both VCs; the second round
    # writes in the opposite order, so an entry that also takes another index's write is caught either way
    for order in (list(range(depth)), list(reversed(range(depth)))):
        for index in order:
            s.entry(LOCAL, index, rng.randrange(1, 32), rng.randrange(1, 32), nexts=[rng.randrange(64) for _ in range(4)])
        s.end_phase()
        t = 0
        for index in list(range(depth)) + [depth, 63]:
            for vc in (0, 1):
                s.spike(rng.choice(ALL_PORTS), index, vc, at=t)
                t += 1
        s.end_phase()

    # writes to one index leave every other entry alone: masks, next IDs, no-ops and threshold writes
    s.config(LOCAL, ref.OP_THRESHOLD, 0, 255)
    s.threshold(255, at=20)
    s.end_phase()
    for index in rng.sample(range(depth), 8):
        op = rng.choice((ref.OP_MASKS, ref.OP_NEXT, ref.OP_NONE, ref.OP_THRESHOLD))
        if op == ref.OP_MASKS:
            data = ref.mask_data(rng.randrange(1, 32), rng.randrange(1, 32)) | (rng.getrandbits(14) << 10)
        elif op == ref.OP_THRESHOLD:
            data = 255
        else:
            data = rng.getrandbits(24)
        s.config(LOCAL, op, index, data)
        s.end_phase()
        t = 0
        for group in range(depth):
            s.spike(rng.choice(ALL_PORTS), group, rng.randrange(2), at=t)
            t += 1
        s.end_phase()
    return s


def case_workload(depth):
    s = Script("workload", 0b01011, depth, seed=12)
    first = [1, 2, 4, 8, 5]
    second = [14, 13, 11, 7, 10]
    for out_port in ALL_PORTS:
        s.entry(LOCAL, first[out_port], bit(out_port), nexts=(0x2A, 0x2A, 0x2A, 0x2A))
        s.entry(LOCAL, second[out_port], bit(out_port), nexts=(0x15, 0x15, 0x15, 0x15))
    s.end_phase()

    # Every input sends in every cycle, and the five inputs aim at five different outputs that rotate from
    # cycle to cycle. Type, payload and the four low group ID bits are inverted from one flit to the next.
    # All inputs send the same payload in a cycle, because with rotating targets that is the only way for
    # every output to see each payload bit change as well.
    s.measure(rate=True)
    for t in range(1600):
        odd = t % 2 == 1
        payload = WORKLOAD_WORD ^ PAYLOAD_MASK if odd else WORKLOAD_WORD
        kind = 3 if odd else ref.KIND_SPIKE
        for in_port in ALL_PORTS:
            target = (in_port + t) % 5
            group = second[target] if odd else first[target]
            s.flit(in_port, ref.make_flit(group, kind, payload), at=t + 4, exact=True, expect_at=t + 6)
    s.end_phase()
    return s


def case_multicast(depth):
    s = Script("multicast", 0b00111, depth, seed=13)
    s.grant(EAST, 2, 1)
    s.grant(WEST, 3, 2)
    s.grant(SOUTH, 1, 1)
    rng = s.rng

    groups = {}
    groups["all"] = 1
    groups["east"] = 2
    groups["split"] = 3
    groups["local"] = 4
    groups["down"] = 5
    groups["south"] = 6
    groups["pair"] = 7
    s.entry(LOCAL, 1, 0b11111, nexts=(0x31, 0x32, 0x33, 0x34))
    s.entry(LOCAL, 2, bit(EAST), nexts=(0, 0, 0x22, 0))
    s.entry(LOCAL, 3, bit(EAST) | bit(LOCAL) | bit(WEST), bit(LOCAL), nexts=(0, 0, 0x0E, 0x0F))
    s.entry(LOCAL, 4, bit(LOCAL))
    s.entry(LOCAL, 5, bit(SOUTH) | bit(WEST) | bit(LOCAL), nexts=(0, 0x25, 0, 0x26))
    s.entry(LOCAL, 6, bit(SOUTH), nexts=(0, 0x3F, 0, 0))
    s.entry(LOCAL, 7, bit(SOUTH) | bit(WEST), nexts=(0, 0x11, 0, 0x12))
    s.entry(LOCAL, 15, bit(WEST), nexts=(0, 0, 0, 0x17))
    random_groups = list(range(8, 15))
    for group in random_groups:
        mask = rng.randrange(1, 32)
        s.entry(LOCAL, group, mask, rng.randrange(1, 32), nexts=[rng.randrange(64) for _ in range(4)])
    s.config(LOCAL, ref.OP_THRESHOLD, 0, 255)
    s.threshold(255, at=60)
    s.end_phase()

    # random multicast traffic from every input
    for port in (NORTH, EAST, WEST):
        s.drain(port, DRAIN_HALF)
    t = 0
    for _ in range(300):
        port = rng.choice(ALL_PORTS)
        vc = 1 if rng.random() < 0.25 else 0
        s.spike(port, rng.choice([1, 3, 5, 7] + random_groups), vc, at=t)
        t += rng.choice((0, 0, 1, 2))
    for port in (NORTH, EAST, WEST):
        s.drain(port, DRAIN_ALWAYS, at=t + 40)
    s.end_phase()

    # A blocked branch holds neither the other branches nor the escape VC of the same input
    s.drain(EAST, DRAIN_BLOCKED)
    s.spike(SOUTH, 2, at=5, exact=True, expect_at=7)
    s.spike(SOUTH, 2, at=6, exact=True, expect_at=8)
    s.spike(NORTH, 3, at=20, exact=True, expect_at={LOCAL: 22, WEST: 22})
    s.spike(NORTH, 4, at=21)
    s.spike(NORTH, 3, vc=1, at=22, exact=True, expect_at=24)
    s.drain(EAST, DRAIN_ALWAYS, at=70)
    s.end_phase()

    # Replicas toward ports that are down are discarded at once
    s.peer(0b11111 & ~bit(SOUTH) & ~bit(WEST), at=0)
    s.spike(NORTH, 5, at=30, exact=True, expect_at=32)
    s.pulse(NORTH, 0, 32)
    s.spike(NORTH, 6, at=40, exact=True)
    s.pulse(NORTH, 0, 42)
    s.spike(NORTH, 7, at=50, exact=True)
    s.pulse(NORTH, 0, 52)
    s.spike(NORTH, 1, at=60, exact=True, expect_at=62)
    s.pulse(NORTH, 0, 62)
    s.grant(WEST, 3, 1)
    s.peer(0b11111, at=80)
    s.end_phase()

    # The west output counts only the credits of the new grant
    s.drain(WEST, DRAIN_BLOCKED)
    for i in range(6):
        s.spike(LOCAL, 15, at=10 + i, expect_at=12 + i if i < 3 else None)
    s.drain(WEST, DRAIN_ALWAYS, at=80)
    s.end_phase()
    return s


def case_escape(depth):
    s = Script("escape", 0b11001, depth, seed=14)
    s.grant(EAST, 1, 2)
    s.grant(WEST, 4, 1)
    blocked, escape_only, pair = 2, 3, 4
    s.entry(LOCAL, blocked, bit(EAST), nexts=(0, 0, 0x15, 0))
    s.entry(LOCAL, escape_only, bit(LOCAL), bit(WEST), nexts=(0, 0, 0, 0x2A))
    s.entry(LOCAL, pair, bit(EAST) | bit(LOCAL), nexts=(0, 0, 0x39, 0))
    s.end_phase()

    def blocked_pair(threshold, start):
        # the first flit takes the only normal credit; the second escapes after the threshold
        s.drain(EAST, DRAIN_ESCAPE_ONLY)
        s.spike(NORTH, blocked, at=start, exact=True, expect_at=start + 2, expect_vc=0)
        s.spike(NORTH, blocked, at=start + 1, exact=True, expect_at=start + 1 + threshold + 2, expect_vc=1)
        return start + 1 + threshold + 1

    # reset value of the threshold
    granted = blocked_pair(32, 10)
    s.spike(NORTH, blocked, at=12, exact=True, expect_at=granted + 1 + 32 + 1, expect_vc=1)
    s.drain(EAST, DRAIN_ALWAYS, at=120)
    s.end_phase()

    # threshold 6, with a multicast head whose blocked replica escapes after its local one left
    s.config(LOCAL, ref.OP_THRESHOLD, 17, 6, at=5)
    s.threshold(6, at=30)
    granted = blocked_pair(6, 40)
    third = granted + 1 + 6
    s.spike(NORTH, blocked, at=42, exact=True, expect_at=third + 1, expect_vc=1)
    s.spike(NORTH, pair, at=43, exact=True, expect_at={LOCAL: third + 2, EAST: third + 1 + 6 + 1},
            expect_vc={LOCAL: 0, EAST: 1})
    s.drain(EAST, DRAIN_ALWAYS, at=120)
    s.end_phase()

    # threshold 0: a blocked head may take the escape VC at once
    s.config(LOCAL, ref.OP_THRESHOLD, 0, 0, at=5)
    s.threshold(0, at=30)
    blocked_pair(0, 40)
    s.drain(EAST, DRAIN_ALWAYS, at=80)
    s.end_phase()

    # An escape flit follows the escape mask and never takes a normal credit
    s.drain(WEST, DRAIN_NORMAL_ONLY)
    s.spike(NORTH, escape_only, vc=1, at=10, exact=True, expect_at=12)
    s.spike(NORTH, escape_only, vc=0, at=11, exact=True, expect_at=13)
    s.spike(EAST, escape_only, vc=1, at=20, exact=True)
    s.spike(EAST, escape_only, vc=1, at=21)
    s.spike(SOUTH, escape_only, vc=1, at=22)
    s.drain(WEST, DRAIN_ALWAYS, at=70)
    s.end_phase()

    # threshold 255 with the blocked counter at its top
    s.config(LOCAL, ref.OP_THRESHOLD, 0, 255, at=5)
    s.threshold(255, at=30)
    blocked_pair(255, 40)
    s.drain(EAST, DRAIN_ALWAYS, at=320)
    s.end_phase()
    return s


def case_config(depth):
    rid = 0b01101
    s = Script("config", rid, depth, seed=15)
    s.grant(EAST, 1, 2)
    g1, g2, g3, g4, g5, g6, g0 = 1, 2, 3, 4, 15, 6, 0
    gb, gw, gx = 7, 8, 9

    # an index past the table that drops its upper bits would land on these entries
    wrap = 1
    while wrap < depth:
        wrap <<= 1
    alias_high = 63 & (wrap - 1)
    alias_depth = depth & (wrap - 1)
    s.config(LOCAL, ref.OP_THRESHOLD, 0, 255, at=2)
    s.threshold(255, at=20)
    s.entry(LOCAL, g5, bit(LOCAL), at=4)
    s.entry(LOCAL, g0, bit(LOCAL), at=4)
    for alias in sorted({alias_high, alias_depth} - {g0, g5}):
        if alias < depth:
            s.entry(LOCAL, alias, bit(LOCAL), at=6)

    # a spike right behind the write that creates its route
    s.config(LOCAL, ref.OP_NEXT, g1, ref.next_data(0x11, 0x12, 0x13, 0x14), at=10)
    s.config(LOCAL, ref.OP_MASKS, g1, ref.mask_data(bit(EAST), bit(EAST)), at=20, exact=True)
    s.spike(LOCAL, g1, at=21, exact=True)

    # a configuration packet for the next router right behind the write of its group
    s.config(LOCAL, ref.OP_NEXT, g2, ref.next_data(0, 0, 0x23, 0x24), at=25)
    s.config(LOCAL, ref.OP_MASKS, g2, ref.mask_data(bit(EAST) | bit(WEST), 0), at=30, exact=True)
    s.config(LOCAL, ref.OP_MASKS, 5, 0x3FF, rid=rid ^ 0b01000, group=g2, at=31, exact=True)

    # a write that empties the route drops the marked flit behind it
    s.config(LOCAL, ref.OP_MASKS, g1, 0, at=40, exact=True)
    s.spike(LOCAL, g1, at=41, exact=True)

    # two writes ahead of a spike: masks, then next IDs
    s.config(LOCAL, ref.OP_MASKS, g3, ref.mask_data(bit(NORTH) | bit(WEST), 0), at=50, exact=True)
    s.config(LOCAL, ref.OP_NEXT, g3, ref.next_data(0x31, 0, 0, 0x34), at=51, exact=True)
    s.spike(LOCAL, g3, at=52, exact=True)

    # an escape flit behind a mask write follows the new escape mask
    s.config(LOCAL, ref.OP_NEXT, g4, ref.next_data(0, 0x2F, 0, 0), at=55)
    s.config(LOCAL, ref.OP_MASKS, g4, ref.mask_data(bit(LOCAL), bit(SOUTH)), at=60, exact=True)
    s.spike(LOCAL, g4, vc=1, at=61, exact=True)

    # operations 3 and 2 on the same index leave the entry alone
    s.config(LOCAL, ref.OP_NONE, g3, 0xFFFFFF, at=70, exact=True)
    s.spike(LOCAL, g3, at=71, exact=True)
    s.config(LOCAL, ref.OP_THRESHOLD, g3, 0xFFFFFF, at=72, exact=True)
    s.spike(LOCAL, g3, at=73, exact=True)

    # indices past the table write nothing, groups past it are dropped
    s.config(LOCAL, ref.OP_MASKS, 63, 0x3FF, at=80)
    s.config(LOCAL, ref.OP_NEXT, 63, 0xFFFFFF, at=81)
    s.spike(LOCAL, 63, at=82)
    s.spike(NORTH, alias_high, at=100)
    s.config(LOCAL, ref.OP_MASKS, depth, 0x3FF, at=104)
    s.spike(LOCAL, depth, at=106)
    s.spike(NORTH, alias_depth, at=120)
    s.spike(NORTH, depth - 1, at=122)

    # router IDs one bit away are routed as spikes and write nothing
    for b in range(5):
        s.config(LOCAL, ref.OP_MASKS, g6, 0x3FF, rid=rid ^ (1 << b), group=g5, at=130 + 2 * b)
    s.spike(LOCAL, g6, at=150)
    s.config(WEST, ref.OP_MASKS, g6, 0x3FF, rid=rid ^ 0b10000, group=63, at=152)

    # routes for the next phases
    s.entry(LOCAL, gb, bit(EAST), nexts=(0, 0, 0x3B, 0), at=160)
    s.entry(LOCAL, gw, bit(NORTH), nexts=(0x01, 0, 0, 0x3C), at=160)
    s.entry(LOCAL, gx, bit(NORTH), nexts=(0x02, 0, 0, 0), at=160)
    s.end_phase()

    # configuration packet behind three blocked flits, escape spike right behind it
    s.drain(EAST, DRAIN_BLOCKED)
    s.spike(NORTH, gb, at=10, exact=True, expect_at=12)
    for i in range(3):
        s.spike(NORTH, gb, at=11 + i, exact=True)
    s.config(NORTH, ref.OP_MASKS, gw, ref.mask_data(bit(LOCAL), bit(WEST)), at=14, exact=True)
    s.spike(NORTH, gw, vc=1, at=15, exact=True)
    s.drain(EAST, DRAIN_ALWAYS, at=60)
    s.end_phase()

    # configuration packet on the escape VC, normal spike right behind it and behind three blocked flits
    s.drain(EAST, DRAIN_BLOCKED)
    s.spike(SOUTH, gb, at=10, exact=True, expect_at=12)
    for i in range(3):
        s.spike(SOUTH, gb, at=11 + i, exact=True)
    s.config(SOUTH, ref.OP_MASKS, gx, ref.mask_data(bit(LOCAL), bit(LOCAL)), vc=1, at=14, exact=True)
    s.spike(SOUTH, gx, at=15, exact=True)
    s.drain(EAST, DRAIN_ALWAYS, at=60)
    s.end_phase()

    # several configuration packets in one cycle on different inputs
    ga, gc, gd, ge, gf = 10, 11, 12, 13, 14
    s.config(NORTH, ref.OP_MASKS, ga, ref.mask_data(bit(LOCAL), 0), at=10, exact=True)
    s.config(EAST, ref.OP_MASKS, gc, ref.mask_data(bit(LOCAL), 0), at=10, exact=True)
    s.config(SOUTH, ref.OP_NEXT, ga, ref.next_data(0x0A, 0x0B, 0x0C, 0x0D), at=10, exact=True)
    s.config(WEST, ref.OP_NEXT, gc, ref.next_data(0x1A, 0x1B, 0x1C, 0x1D), at=10, exact=True)
    s.config(LOCAL, ref.OP_MASKS, gf, ref.mask_data(bit(NORTH), 0), at=10, exact=True)
    s.config(NORTH, ref.OP_MASKS, gd, ref.mask_data(bit(EAST), 0), at=20, exact=True)
    s.config(SOUTH, ref.OP_NEXT, gd, ref.next_data(0, 0, 0x1D, 0), at=20, exact=True)

    # writes of one input in arrival order, each spike behind its write
    s.config(WEST, ref.OP_MASKS, ge, ref.mask_data(bit(NORTH), 0), at=30, exact=True)
    s.spike(WEST, ge, at=31, exact=True)
    s.config(WEST, ref.OP_MASKS, ge, ref.mask_data(bit(SOUTH), 0), at=32, exact=True)
    s.spike(WEST, ge, at=33, exact=True)
    s.config(WEST, ref.OP_MASKS, ge, ref.mask_data(bit(WEST), 0), at=34, exact=True)
    s.config(EAST, ref.OP_MASKS, gf, ref.mask_data(bit(SOUTH), 0), at=35, exact=True)
    s.config(EAST, ref.OP_MASKS, gf, ref.mask_data(bit(EAST), 0), at=36, exact=True)

    for port in (LOCAL, NORTH):
        for group in (ga, gc, gd, ge, gf):
            s.spike(port, group, at=80 + 2 * group)
    s.end_phase()

    # six configuration packets back to back on every input, alternating VCs, written in arrival order
    for port in ALL_PORTS:
        first, second = 2 * port, 2 * port + 1
        sequence = [(0, ref.OP_MASKS, first, ref.mask_data(bit(NORTH), bit(NORTH))),
                    (1, ref.OP_MASKS, first, ref.mask_data(bit((port + 1) % 5), bit(LOCAL))),
                    (0, ref.OP_NEXT, first, ref.next_data(0x30 + port, 0x28 + port, 0x20 + port, 0x18 + port)),
                    (0, ref.OP_MASKS, second, ref.mask_data(bit(SOUTH), 0)),
                    (1, ref.OP_MASKS, second, ref.mask_data(bit(port) | bit(LOCAL), 0)),
                    (0, ref.OP_NEXT, second, ref.next_data(0x08 + port, 0x10 + port, 0x04 + port, 0x02 + port))]
        for i, (vc, op, index, data) in enumerate(sequence):
            s.config(port, op, index, data, vc=vc, at=10 + i, exact=True)
    for port in ALL_PORTS:
        for index in range(10):
            s.spike(port, index, at=60 + 2 * index)
    s.end_phase()

    # A write of another input reaches a flit only when it was granted before the flit's arrival cycle.
    # North writes entry 1 and south entry 0 while a group 0 spike follows north's packet. A lone write
    # that empties entry 0 first moves the write port pointer past its input, so that the other input
    # wins when both request.
    both = ref.mask_data(bit(EAST) | bit(LOCAL), bit(EAST) | bit(LOCAL))
    sequences = (
        (NORTH, 10, 11),  # south granted in the spike's arrival cycle: dropped
        (SOUTH, 10, 11),  # north granted first, south one cycle after the arrival: dropped
        (NORTH, 9, 11),   # south granted the cycle before the arrival: delivered
        (NORTH, 10, 12),  # the same with the spike one cycle later: delivered
    )
    for last_writer, south_at, spike_at in sequences:
        s.config(last_writer, ref.OP_MASKS, 0, 0, at=5)
        s.end_phase()

        south_first = last_writer == NORTH
        south_granted = south_at + 1 if south_first else south_at + 2
        north_granted = 11 if south_at < 10 or not south_first else 12
        s.config(NORTH, ref.OP_MASKS, 1, both, at=10, exact=True)
        if south_granted < spike_at:
            s.config(SOUTH, ref.OP_MASKS, 0, both, at=south_at, exact=True)
        head_leaves = max(north_granted + 1, spike_at) + 1
        s.spike(NORTH, 0, at=spike_at, exact=True, expect_at=head_leaves + 1)
        if south_granted >= spike_at:
            s.config(SOUTH, ref.OP_MASKS, 0, both, at=south_at, exact=True)
        s.pulse(SOUTH, 0, south_granted + 1)
        s.pulse(NORTH, 0, north_granted + 1)
        s.pulse(NORTH, 0, head_leaves + 1)

        # the entry holds the new masks afterwards
        s.spike(LOCAL, 0, at=30, exact=True, expect_at=32)
        s.end_phase()
    return s


def case_credits(depth):
    s = Script("credits", 0b00010, depth, seed=16, bring_up=False)
    s.grant(LOCAL, 2, 2)
    s.grant(EAST, 3, 1)
    gl, gx, gm = 3, 4, 5
    empty = 6

    # only north is up, so the other inputs meet their initial grant in the next phase
    s.peer(bit(NORTH), at=0)
    s.entry(NORTH, gl, bit(LOCAL), nexts=(0, 0, 0, 0), at=20)
    s.entry(NORTH, gx, bit(EAST), nexts=(0, 0, 0x2E, 0), at=20)
    s.entry(NORTH, gm, bit(EAST) | bit(LOCAL), nexts=(0, 0, 0x2D, 0), at=20)
    s.end_phase()

    # drop and dequeue in one cycle during the initial grant, then four back-to-back flits
    s.peer(0b11111, at=0)
    for port in (LOCAL, EAST):
        s.spike(port, gl, at=0)
        s.spike(port, OUT_OF_RANGE, at=0)
        s.spike(port, gl, vc=1, at=0)
        s.spike(port, empty, vc=1, at=0)
    for i in range(4):
        s.spike(LOCAL, gl, at=60 + i, exact=True)
        s.spike(EAST, gx, at=60 + i, exact=True)
    for i in range(2):
        s.spike(LOCAL, gl, vc=1, at=70 + i, exact=True, expect_at=72 + i)
    s.end_phase()

    # exact pulse cycles: a dequeue and a drop in one cycle give two pulses in a row
    s.spike(LOCAL, gl, at=10, exact=True, expect_at=12)
    s.spike(LOCAL, OUT_OF_RANGE + 7, at=11, exact=True)
    s.pulse(LOCAL, 0, 12)
    s.pulse(LOCAL, 0, 13)
    s.spike(LOCAL, empty, at=20, exact=True)
    s.pulse(LOCAL, 0, 21)
    s.spike(LOCAL, gl, at=30, exact=True, expect_at=32)
    s.pulse(LOCAL, 0, 32)
    s.spike(LOCAL, gl, at=40, exact=True, expect_at=42)
    s.spike(LOCAL, gl, at=41, exact=True)
    s.spike(LOCAL, empty, at=42, exact=True)
    s.pulse(LOCAL, 0, 42)
    s.pulse(LOCAL, 0, 43)
    s.pulse(LOCAL, 0, 44)
    s.spike(LOCAL, gl, vc=1, at=50, exact=True, expect_at=52)
    s.spike(LOCAL, 63, vc=1, at=51, exact=True)
    s.pulse(LOCAL, 1, 52)
    s.pulse(LOCAL, 1, 53)
    s.spike(EAST, gx, at=60, exact=True, expect_at=62)
    s.spike(EAST, empty, at=61, exact=True)
    s.pulse(EAST, 0, 62)
    s.pulse(EAST, 0, 63)
    s.spike(EAST, gm, at=70, exact=True, expect_at=72)
    s.pulse(EAST, 0, 72)
    s.end_phase()

    # outputs with one to three credits pace a stream of twenty flits
    for i in range(20):
        s.spike(NORTH, gm, at=5 + i)
        s.spike(WEST, gl, vc=i % 2, at=5 + i)
    s.end_phase()
    return s


def case_reset(depth):
    rid = 0b10011
    s = Script("reset", rid, depth, seed=17)
    s.grant(EAST, 1, 2)
    s.grant(WEST, 3, 1)
    rng = s.rng
    ga, gb, gj, gx, ge = 1, 2, 3, 4, 5

    def setup():
        s.entry(LOCAL, ga, bit(NORTH) | bit(EAST) | bit(LOCAL), nexts=(0x0A, 0, 0x0B, 0))
        s.entry(LOCAL, gb, bit(SOUTH) | bit(WEST), nexts=(0, 0x1A, 0, 0x1B))

    setup()
    s.config(LOCAL, ref.OP_THRESHOLD, 0, 4)
    s.threshold(4, at=40)
    s.end_phase()

    # reset in mid-traffic, with blocked outputs, full buffers and a configuration packet queued behind
    # them on north, and with transfers offered on every input until ready rises again
    for port in ALL_PORTS:
        s.drain(port, DRAIN_HALF)
    s.drain(EAST, DRAIN_BLOCKED, at=15)
    s.drain(SOUTH, DRAIN_BLOCKED, at=15)
    s.config(SOUTH, ref.OP_NONE, 0, 0, at=2)
    t = 0
    for _ in range(60):
        s.spike(rng.choice((SOUTH, EAST, WEST, LOCAL)), rng.choice((ga, gb)), vc=rng.randrange(2), at=t)
        t += rng.choice((0, 1))
    s.spike(NORTH, ga, at=30)
    s.config(NORTH, ref.OP_MASKS, gj, 0x3FF, at=31)
    s.config(NORTH, ref.OP_MASKS, gj, 0x3FF, vc=1, at=32)
    s.spike(NORTH, gj, at=33)
    s.reset(at=45, length=3)
    s.junk(ref.config_flit(rid, ref.OP_MASKS, gj, 0x3FF, gj), at=45)
    for port in ALL_PORTS:
        s.drain(port, DRAIN_ALWAYS, at=46)
    s.end_phase(lossy=True, chain=True)

    # First transfers the credits allow after reset: two writes in one cycle, which the write port takes
    # in input order from a pointer back at 0, each with an escape spike right behind it. The table is
    # empty and the junk wrote nothing. The first normal head on north escapes only after 32 cycles.
    gn, gs = 6, 7
    s.config(NORTH, ref.OP_MASKS, gn, ref.mask_data(bit(WEST), bit(LOCAL)), vc=1)
    s.spike(NORTH, gn, vc=1, ordered=True)
    s.config(EAST, ref.OP_MASKS, gs, ref.mask_data(bit(WEST), bit(LOCAL)), vc=1)
    s.spike(EAST, gs, vc=1, ordered=True)
    s.spike(NORTH, gj, vc=1)
    s.spike(EAST, gb)
    s.spike(LOCAL, ga)
    s.spike(LOCAL, gj)
    s.entry(LOCAL, ge, bit(EAST), nexts=(0, 0, 0x15, 0), at=30)
    s.drain(EAST, DRAIN_ESCAPE_ONLY)
    s.spike(LOCAL, ge, at=50)
    s.spike(NORTH, ge, at=60)
    s.drain(EAST, DRAIN_ALWAYS, at=150)
    s.end_phase()

    # a second write and its spikes on north, whose write order queue is empty after reset
    s.config(NORTH, ref.OP_MASKS, gj + 4, ref.mask_data(bit(WEST), bit(WEST)), at=5)
    s.config(NORTH, ref.OP_NEXT, gj + 4, ref.next_data(0, 0, 0, 0x21), at=5)
    s.spike(NORTH, gj + 4, at=5)
    s.spike(NORTH, gj + 4, vc=1, at=5)
    s.spike(NORTH, gj, at=5)
    s.end_phase()

    # the threshold is back at 32
    s.drain(EAST, DRAIN_ESCAPE_ONLY, at=0)
    s.spike(NORTH, ge, at=30, exact=True, expect_at=32, expect_vc=0)
    s.spike(NORTH, ge, at=31, exact=True, expect_at=31 + 32 + 2, expect_vc=1)
    s.drain(EAST, DRAIN_ALWAYS, at=90)
    s.end_phase()

    # the west neighbour resets in mid-traffic and grants three credits when it is back
    setup()
    s.end_phase()
    for port in (NORTH, SOUTH, EAST, LOCAL):
        s.drain(port, DRAIN_HALF)
    t = 0
    for _ in range(100):
        s.spike(rng.choice((NORTH, SOUTH, EAST, LOCAL)), rng.choice((ga, gb)), at=t)
        t += rng.choice((0, 1, 1))
    s.emit(word(OP_PEER, 0, 0, 30, 0, 0b10111))
    s.emit(word(OP_PEER, 0, 0, 52, 0, 0b11111))
    for port in (NORTH, SOUTH, EAST, LOCAL):
        s.drain(port, DRAIN_ALWAYS, at=120)
    s.end_phase(lossy=True)

    s.drain(WEST, DRAIN_BLOCKED)
    for i in range(6):
        s.spike(LOCAL, gb, at=10 + i, expect_at={WEST: 12 + i} if i < 3 else None)
    s.drain(WEST, DRAIN_ALWAYS, at=60)
    s.end_phase()

    # a second reset with every link down on the bench side as well
    s.peer(0, at=5)
    s.reset(at=10, length=6)
    s.junk(ref.config_flit(rid, ref.OP_MASKS, gj, 0x3FF, gj), at=10)
    s.peer(0b11111, at=60)
    s.end_phase(lossy=True, chain=True)
    s.spike(WEST, ga, at=0)
    s.spike(SOUTH, gj, at=0)
    s.config(SOUTH, ref.OP_MASKS, gj, ref.mask_data(bit(SOUTH), 0), at=0)
    s.spike(SOUTH, gj, at=0)
    s.config(SOUTH, ref.OP_MASKS, ge, ref.mask_data(bit(LOCAL), bit(LOCAL)), at=0)
    s.end_phase()

    # the round-robin pointer of the local output is back at 0
    for port in ALL_PORTS:
        s.spike(port, ge, at=10, exact=True, expect_at=12 + {NORTH: 0, SOUTH: 2, EAST: 3, WEST: 5, LOCAL: 6}[port])
    s.spike(NORTH, ge, vc=1, at=11, exact=True, expect_at=13)
    s.spike(EAST, ge, vc=1, at=11, exact=True, expect_at=16)
    s.end_phase()
    return s


def case_random(depth, seed):
    rid = 0b00100 + seed
    s = Script("random_%d" % seed, rid, depth, seed=100 + seed)
    rng = s.rng
    for port in ALL_PORTS:
        s.grant(port, rng.randrange(1, 16), rng.randrange(1, 16))
    shared = list(range(10))
    private = {port: 10 + port for port in ALL_PORTS}
    for group in shared:
        normal = 0 if group == 9 else rng.randrange(1, 32)
        s.entry(LOCAL, group, normal, rng.randrange(0, 32), nexts=[rng.randrange(64) for _ in range(4)])
    for port in ALL_PORTS:
        s.entry(port, private[port], rng.randrange(1, 32), rng.randrange(1, 32),
                nexts=[rng.randrange(64) for _ in range(4)], at=30)
    level = rng.randrange(2, 12)
    s.config(LOCAL, ref.OP_THRESHOLD, 0, level, at=40)
    s.threshold(level, at=80)
    s.end_phase()

    for run in range(2):
        modes = (DRAIN_ALWAYS, DRAIN_HALF, DRAIN_QUARTER, DRAIN_BLOCKED, DRAIN_ESCAPE_ONLY, DRAIN_NORMAL_ONLY)
        length = 1100
        for port in ALL_PORTS:
            for at in range(0, length, 90):
                s.drain(port, rng.choice(modes), at=at + rng.randrange(40))
            s.drain(port, DRAIN_ALWAYS, at=length + 50)
        for port in ALL_PORTS:
            t = 0
            while t < length:
                vc = 1 if rng.random() < 0.25 else 0
                roll = rng.random()
                if roll < 0.70:
                    s.spike(port, rng.choice(shared), vc, at=t, kind=rng.choice((0, 2, 3)), invert=rng.random() < 0.5)
                elif roll < 0.82:
                    s.spike(port, private[port], vc, at=t)
                elif roll < 0.87:
                    s.spike(port, rng.randrange(OUT_OF_RANGE, 64), vc, at=t)
                elif roll < 0.93:
                    s.config(port, rng.choice((ref.OP_MASKS, ref.OP_NEXT)), private[port], rng.getrandbits(24),
                             vc=vc, at=t)
                elif roll < 0.96:
                    s.config(port, ref.OP_NONE, rng.randrange(64), rng.getrandbits(24), vc=vc, at=t)
                else:
                    other = rid ^ (1 << rng.randrange(5))
                    s.config(port, rng.randrange(4), rng.randrange(64), rng.getrandbits(24), vc=vc, at=t,
                             rid=other, group=rng.choice(shared))
                t += rng.choice((0, 0, 1, 1, 2, 3, 6))
        s.end_phase()
    return s


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--depth", type=int, default=None, help="TABLE_DEPTH (default: rtl/twite_tile.sv)")
    parser.add_argument("--out", default=os.path.join(root, "tests", "cases"))
    args = parser.parse_args()
    depth = args.depth if args.depth is not None else ref.TABLE_DEPTH
    os.makedirs(args.out, exist_ok=True)
    scripts = [case_workload(depth), case_latency(depth), case_multicast(depth), case_escape(depth),
               case_config(depth), case_credits(depth), case_reset(depth), case_random(depth, 1),
               case_random(depth, 2), case_table(depth)]
    for script in scripts:
        path = script.write(args.out)
        print("%s: %d words" % (os.path.relpath(path, root), len(script.words)))


if __name__ == "__main__":
    main()
