#!/usr/bin/env python3
import argparse
import os
import sys
from collections import defaultdict

# channels and opcodes
D2H, H2D, M2S, S2M = 0, 1, 2, 3
RD_SHARED, RD_OWN, CLEAN_EVICT, DIRTY_EVICT = 1, 2, 3, 4
RSP_I_HIT_I, RSP_I_HIT_SE, RSP_S_HIT_SE, RSP_I_FWD_M = 8, 9, 10, 11
SNP_INV, SNP_DATA, GO_S, GO_E, GO_I = 1, 2, 8, 9, 10
MEM_RD_S, MEM_RD_A, MEM_WR, MEM_INV = 1, 2, 3, 4
CMP, MEM_DATA = 1, 2

# A device may write its E copy without telling the host, so the directory
# keeps one exclusive state for a clean or a modified copy and never holds M.
DEV_I, DEV_S, DEV_E = 0, 1, 2
HOST_I, HOST_S, HOST_A, HOST_S_OR_A = 0, 1, 2, 3

ILLEGAL, STALE, LOST, POOL = 0, 1, 2, 3

HOST, DEVICE = 0, 1
LOG_RECORDS = 256
PEER_OPEN_LIMIT = 48
BANK_QUEUE_DEPTH = 6
BANK_QUEUE_PORTS = 3

REG_RX_FLITS = 0x044
REG_DIR_UPDATES = 0x048
REG_VIOL = (0x04C, 0x050, 0x054, 0x058)
REG_LOG_DROPS = 0x05C
REG_BANK_HOLDS = 0x064
REG_LOG_COUNT = 0x068

# case file rows, 160 bits each, kind in bits 159:152
ROW_CONFIG, ROW_REF, ROW_FLIT, ROW_SLOT, ROW_RECORD, ROW_COUNT, ROW_END = 1, 2, 3, 4, 5, 6, 15


class CaseError(Exception):
    pass


def signature(data):
    return ((data >> 32) ^ data) & 0xFFFFFFFF


def data_with_signature(sig, salt):
    upper = (0x5EED0000 + salt * 0x9E3779B1) & 0xFFFFFFFF
    return (upper << 32) | (upper ^ sig)


def line_of(bank, row, high=0):
    return (high << 11) | (row << 4) | bank


def verdict_word(cls, chan, op, tag, line):
    return (1 << 31) | (cls << 29) | (chan << 27) | (op << 22) | ((tag & 0xFF) << 14) | (line & 0x3FFF)


class Ref:
    """An open engine request that the testbench binds at run time."""

    def __init__(self, index, bank, parity, chan, ops):
        self.index = index
        self.bank = bank
        self.parity = parity
        self.chan = chan
        self.ops = frozenset(ops)


class Msg:
    def __init__(self, chan, op, tag=0, line=0, data=0, tag_ref=None, line_ref=None):
        self.chan = chan
        self.op = op
        self.tag = tag
        self.line = line
        self.data = data
        self.tag_ref = tag_ref
        self.line_ref = line_ref

    def slot(self):
        line = 0 if self.line_ref is not None else self.line
        tag = 0 if self.tag_ref is not None else self.tag
        return ((1 << 127) | (self.chan << 125) | (self.op << 120) | (tag << 112)
                | (line << 96) | (self.data & ((1 << 64) - 1)))


class Entry:
    def __init__(self):
        self.dev = DEV_I
        self.host = HOST_I
        self.sig = 0


class Verdict:
    """One checked message: its class (None when legal) and where it was checked."""

    def __init__(self, cls, chan, op, tag, line, bank):
        self.cls = cls
        self.chan = chan
        self.op = op
        self.tag = tag          # int, or ('ref', k)
        self.line = line        # int, ('ref', k), or None when the line is not known
        self.bank = bank        # None when the bank is not known
        self.cycle = None


class Checker:
    """Directory, transaction table and transition rules of the engine's receive path."""

    def __init__(self, role, refs, num_banks=8):
        self.role = role
        self.num_banks = num_banks
        self.dir = {}
        self.refs = {r.index: r for r in refs}
        self.open = {r.index: r for r in refs}
        self.updates = 0

    def entry(self, key):
        if key not in self.dir:
            self.dir[key] = Entry()
        return self.dir[key]

    def bank_of(self, key):
        if isinstance(key, tuple):
            return self.refs[key[1]].bank
        return key & 15

    def memory_line(self, key):
        # row bit 0 set: device-attached memory, CXL.mem only
        if isinstance(key, tuple):
            return self.refs[key[1]].chan == M2S
        return bool(key & 0x10)

    def in_pool(self, line):
        bank = line & 15
        if 6 <= bank <= 8:
            raise CaseError("bank %d depends on NUM_BANKS" % bank)
        return (line >> 11) == 0 and bank < self.num_banks

    def line_key(self, msg):
        if msg.line_ref is not None:
            return ('ref', msg.line_ref)
        return msg.line

    def check(self, msg, cycle):
        if self.role == HOST:
            return self.check_host(msg)
        return self.check_device(msg)

    def unknown(self, msg):
        # a channel that the role does not receive has no credit, so it never reaches a check
        if self.role == HOST and msg.chan in (H2D, M2S) or self.role == DEVICE and msg.chan in (D2H, S2M):
            raise CaseError("message on a channel without credit")
        return Verdict(ILLEGAL, msg.chan, msg.op, msg.tag, None, None)

    def request(self, msg, memory):
        """Common part of a peer request: pool, and the line's kind of memory."""
        if msg.line_ref is None and not self.in_pool(msg.line):
            return None, Verdict(POOL, msg.chan, msg.op, msg.tag, msg.line, None)
        key = self.line_key(msg)
        if self.memory_line(key) != memory:
            return None, Verdict(ILLEGAL, msg.chan, msg.op, msg.tag, key, self.bank_of(key))
        self.updates += 1
        return key, None

    def completion(self, msg):
        if msg.tag_ref is None:
            raise CaseError("a completion must name a bound engine request")
        ref = self.refs[msg.tag_ref]
        key = ('ref', ref.index)
        return ref, key, ref.index in self.open

    def verdict(self, cls, msg, key):
        tag = ('ref', msg.tag_ref) if msg.tag_ref is not None else msg.tag
        return Verdict(cls, msg.chan, msg.op, tag, key, self.bank_of(key))

    def check_host(self, msg):
        if msg.chan == D2H and msg.op in (RD_SHARED, RD_OWN, CLEAN_EVICT, DIRTY_EVICT):
            key, v = self.request(msg, memory=False)
            if v:
                return v
            e = self.entry(key)
            legal = {RD_SHARED: e.dev == DEV_I,
                     RD_OWN: e.dev in (DEV_I, DEV_S),
                     CLEAN_EVICT: e.dev in (DEV_S, DEV_E),
                     DIRTY_EVICT: e.dev == DEV_E}[msg.op]
            e.dev = {RD_SHARED: DEV_S, RD_OWN: DEV_E}.get(msg.op, DEV_I)
            if msg.op == DIRTY_EVICT:
                e.sig = signature(msg.data)
            return self.verdict(None if legal else ILLEGAL, msg, key)
        if msg.chan == D2H and msg.op in (RSP_I_HIT_I, RSP_I_HIT_SE, RSP_S_HIT_SE, RSP_I_FWD_M):
            ref, key, is_open = self.completion(msg)
            if is_open:
                raise CaseError("snoop responses to open requests need a snoop")
            return self.verdict(LOST, msg, key)
        if msg.chan == S2M and msg.op in (CMP, MEM_DATA):
            ref, key, is_open = self.completion(msg)
            if not is_open:
                return self.verdict(ILLEGAL, msg, key)
            del self.open[ref.index]
            e = self.entry(key)
            kinds = {MEM_WR, MEM_INV} if msg.op == CMP else {MEM_RD_S, MEM_RD_A}
            if not ref.ops <= kinds:
                if ref.ops & kinds:
                    raise CaseError("ambiguous request kind")
                # wrong kind: the tag closes and nothing else changes
                return self.verdict(ILLEGAL, msg, key)
            self.updates += 1
            if msg.op == CMP:
                legal = e.host in (HOST_S, HOST_A, HOST_S_OR_A)
                e.host = HOST_I
                return self.verdict(None if legal else ILLEGAL, msg, key)
            e.host = {frozenset([MEM_RD_S]): HOST_S, frozenset([MEM_RD_A]): HOST_A}.get(ref.ops, HOST_S_OR_A)
            return self.verdict(None if signature(msg.data) == e.sig else STALE, msg, key)
        return self.unknown(msg)

    def check_device(self, msg):
        if msg.chan == H2D and msg.op in (SNP_INV, SNP_DATA):
            key, v = self.request(msg, memory=False)
            if v:
                return v
            e = self.entry(key)
            if msg.op == SNP_INV or e.dev == DEV_I:
                e.dev = DEV_I
            else:
                e.dev = DEV_S
            return self.verdict(None, msg, key)
        if msg.chan == M2S and msg.op in (MEM_RD_S, MEM_RD_A, MEM_WR, MEM_INV):
            key, v = self.request(msg, memory=True)
            if v:
                return v
            e = self.entry(key)
            if msg.op in (MEM_RD_S, MEM_RD_A):
                legal = e.host in (HOST_I, HOST_S)
                e.host = HOST_S if msg.op == MEM_RD_S else HOST_A
            else:
                legal = e.host in (HOST_S, HOST_A)
                e.host = HOST_I
                if msg.op == MEM_WR:
                    e.sig = signature(msg.data)
            return self.verdict(None if legal else ILLEGAL, msg, key)
        if msg.chan == H2D and msg.op in (GO_S, GO_E, GO_I):
            ref, key, is_open = self.completion(msg)
            if not is_open:
                return self.verdict(ILLEGAL, msg, key)
            del self.open[ref.index]
            e = self.entry(key)
            kinds = {GO_S: {RD_SHARED}, GO_E: {RD_SHARED, RD_OWN}, GO_I: {CLEAN_EVICT, DIRTY_EVICT}}[msg.op]
            if not ref.ops <= kinds:
                if ref.ops & kinds:
                    raise CaseError("ambiguous request kind")
                return self.verdict(ILLEGAL, msg, key)
            self.updates += 1
            e.dev = {GO_S: DEV_S, GO_E: DEV_E, GO_I: DEV_I}[msg.op]
            if msg.op == GO_I:
                return self.verdict(None, msg, key)
            return self.verdict(None if signature(msg.data) == e.sig else STALE, msg, key)
        return self.unknown(msg)

    def needs_lookup(self, msg):
        if self.role == HOST:
            return (msg.chan == D2H and msg.op >= RSP_I_HIT_I) or msg.chan == S2M
        return msg.chan == H2D and msg.op >= GO_S


class Pipeline:
    """Verdict cycle of each message. At E2 the slots of a flit leave in order,
    in groups with at most one table lookup in each half: a group ends ahead of
    a second lookup in one half, and each group leaves a cycle after the one
    before. Each bank queue takes three slots a cycle in slot order, and a
    k-th slot only while the entries that it holds after the one that it reads
    that cycle, plus k, are BANK_QUEUE_DEPTH or fewer. Each bank checks one
    message a cycle.

    A hold cycle is one in which a slot waits at E2, its own flit's or one
    behind it, or in which a slot finds that its bank queue has already taken
    three slots or has no room; a flit that only waits behind such a slot adds
    none. The crossbar lets a later slot for another bank go past a waiting
    one, which this model does not follow, so a case must not put one there."""

    def __init__(self):
        self.e2_free = 0
        self.xbar_free = 0
        self.bank_next = defaultdict(int)
        self.queued = defaultdict(list)
        self.hold_cycles = set()

    def flit(self, t, items):
        # items: (bank or None, table half or None) in slot order; a flit that
        # waits behind another's hold also waits for the table
        e2 = max(t + 2, self.e2_free)
        for c in range(t + 2, e2):
            self.hold_cycles.add(c)
        # slots leave E2 in order, and a group ends ahead of the second lookup
        # in one half, so a later lookup in the other half can be held too
        leave = []
        group = 0
        used = set()
        for bank, half in items:
            if half is not None:
                if half in used:
                    group += 1
                    used = set()
                used.add(half)
            leave.append(group)
        last = leave[-1] if leave else 0
        for i in range(last):
            self.hold_cycles.add(e2 + i)
        self.e2_free = e2 + last + 1

        cycles = []
        current = self.xbar_free
        taken = defaultdict(int)
        waited = False
        for (bank, half), wait in zip(items, leave):
            key = bank if bank is not None else 'unknown'
            arrival = e2 + wait + 2
            if arrival > current:
                current = arrival
                taken = defaultdict(int)
            elif waited and taken[key] == 0:
                raise CaseError("a slot for another bank behind a waiting one")
            while taken[key] >= BANK_QUEUE_PORTS or not self.room(key, current, taken[key] + 1):
                self.hold_cycles.add(current)
                current += 1
                taken = defaultdict(int)
                waited = True
            taken[key] += 1
            e5 = max(current + 1, self.bank_next[key])
            self.bank_next[key] = e5 + 1
            self.queued[key].append((current, e5))
            cycles.append(e5 + 2)
        self.xbar_free = current + 1
        return cycles

    def room(self, key, edge, k):
        # a message written at this edge was taken in the cycle before it, when
        # the queue held those written earlier and not yet read
        held = sum(1 for push, e5 in self.queued[key] if push < edge <= e5)
        leaving = 1 if held else 0
        return held - leaving + k <= BANK_QUEUE_DEPTH


class Case:
    def __init__(self, name, role, timeout_tick=0, gated=False):
        self.name = name
        self.role = role
        self.timeout_tick = timeout_tick
        self.gated = gated
        self.refs = []
        self.flits = []

    def ref(self, bank, parity, chan, ops):
        r = Ref(len(self.refs), bank, parity, chan, ops)
        self.refs.append(r)
        return r.index

    def flit(self, gap, *msgs):
        if gap < 1 or len(msgs) > 4:
            raise CaseError("bad flit")
        slots = list(msgs) + [None] * (4 - len(msgs))
        self.flits.append((gap, slots))


def run_case(case, num_banks=8):
    # The testbench binds a case's engine requests with the timeout stopped,
    # and each bound request opens once and closes at most once, so no
    # lost-request verdict, timeout offer or reopened tag can arise here.
    if case.timeout_tick:
        raise CaseError("the model has no request timeout")
    checker = Checker(case.role, case.refs, num_banks)
    pipe = Pipeline()
    verdicts = []
    t = 0
    for gap, slots in case.flits:
        t += gap
        checked = []
        items = []
        for msg in slots:
            if msg is None:
                continue
            v = checker.check(msg, t + 7)
            half = None
            if checker.needs_lookup(msg) and msg.tag_ref is not None:
                half = case.refs[msg.tag_ref].parity
            items.append((v.bank, half))
            checked.append(v)
        for v, cycle in zip(checked, pipe.flit(t, items)):
            v.cycle = cycle
            verdicts.append(v)

    violations = [v for v in verdicts if v.cls is not None]
    for v in violations:
        if v.bank is None:
            near = [w for w in violations if w is not v and abs(w.cycle - v.cycle) <= 8]
            if near:
                raise CaseError("a violation with no known bank must stand alone")

    by_cycle = defaultdict(list)
    for v in violations:
        by_cycle[v.cycle].append(v)
    records = []
    for cycle in sorted(by_cycle):
        group = sorted(by_cycle[cycle], key=lambda v: -1 if v.bank is None else v.bank)
        banks = [v.bank for v in group]
        if len(set(banks)) != len(banks):
            raise CaseError("two verdicts of one bank in one cycle")
        for i in range(0, len(group), 4):
            records.append(group[i:i + 4])

    counts = {REG_RX_FLITS: len(case.flits),
              REG_DIR_UPDATES: checker.updates,
              REG_BANK_HOLDS: len(pipe.hold_cycles),
              REG_LOG_COUNT: min(len(records), LOG_RECORDS),
              REG_LOG_DROPS: sum(len(r) for r in records[LOG_RECORDS:])}
    for cls in range(4):
        counts[REG_VIOL[cls]] = sum(1 for v in violations if v.cls == cls)
    return records[:LOG_RECORDS], counts


def row(kind, value):
    return '%040x' % ((kind << 152) | value)


def encode_word(v):
    # a bound tag or line is sent as its reference index, which the testbench replaces
    tag_ref = 0
    line_ref = 0
    mask_line = 0
    tag = v.tag
    line = v.line
    if isinstance(tag, tuple):
        tag_ref = 1
        tag = tag[1]
    if isinstance(line, tuple):
        line_ref = 1
        line = line[1]
    if line is None:
        mask_line = 1
        line = 0
    return verdict_word(v.cls, v.chan, v.op, tag, line), tag_ref, line_ref, mask_line


def write_case(case, directory):
    records, counts = run_case(case)
    out = ["// generated by model/cce_ref.py (case %s); do not edit" % case.name]
    out.append(row(ROW_CONFIG, case.role | (int(case.gated) << 1) | (case.timeout_tick << 32)))
    for r in case.refs:
        mask = 0
        for op in r.ops:
            mask |= 1 << op
        out.append(row(ROW_REF, r.index | (r.parity << 8) | (r.bank << 12) | (r.chan << 16) | (mask << 24)))
    for gap, slots in case.flits:
        out.append(row(ROW_FLIT, gap))
        for msg in slots:
            if msg is None:
                out.append(row(ROW_SLOT, 0))
                continue
            ref = msg.tag_ref if msg.tag_ref is not None else msg.line_ref
            if msg.tag_ref is not None and msg.line_ref is not None and msg.tag_ref != msg.line_ref:
                raise CaseError("one reference per slot")
            flags = (1 if msg.tag_ref is not None else 0) | (2 if msg.line_ref is not None else 0)
            out.append(row(ROW_SLOT, msg.slot() | ((ref or 0) << 128) | (flags << 136)))
    for index, record in enumerate(records):
        value = 0
        flags = 0
        for w, v in enumerate(record):
            word, tag_ref, line_ref, mask_line = encode_word(v)
            value |= word << (32 * w)
            flags |= (tag_ref << w) | (line_ref << (w + 4)) | (mask_line << (w + 8))
        out.append(row(ROW_RECORD, value | (index << 128) | (flags << 136)))
    for address in sorted(counts):
        out.append(row(ROW_COUNT, address | (counts[address] << 32)))
    out.append(row(ROW_END, 0))
    path = os.path.join(directory, case.name + '.hex')
    text = '\n'.join(out) + '\n'
    return path, text


# case library; even rows are cache lines, odd rows memory lines

def stale(salt):
    return data_with_signature(0x1000 + salt, salt)


def cache(bank, k):
    return line_of(bank, 2 * k)


def memory(bank, k):
    return line_of(bank, 2 * k + 1)


class Tags:
    def __init__(self, first):
        self.next = first

    def __call__(self):
        self.next += 1
        return self.next - 1


def read_data(c, ref, good):
    return Msg(S2M, MEM_DATA, tag_ref=ref, data=data_with_signature(0, ref) if good else stale(ref))


def case_r1_table_conflict():
    c = Case('r1_table_conflict', HOST)
    mem = (MEM_RD_S, MEM_RD_A)
    even = [c.ref(b, 0, M2S, mem) for b in (0, 1, 2, 3, 0, 1, 2, 3, 0, 1, 2, 1)]
    odd = [c.ref(b, 1, M2S, mem) for b in (4, 5, 0, 3, 4, 5)]

    def md(r, good=False):
        return read_data(c, r, good)

    # four, then two and two, lookups in one half
    c.flit(40, md(even[0]), md(even[1]), md(even[2]), md(even[3]))
    c.flit(30, md(even[4]), md(odd[0]), md(even[5]), md(odd[1]))
    c.flit(30, md(even[6], good=True), md(odd[2]), md(even[7]), Msg(D2H, RD_SHARED, tag=0x11, line=cache(3, 1)))
    # three in one half, then a flit that meets that hold
    c.flit(30, md(even[8]), md(even[9]), md(even[10]), md(odd[3]))
    c.flit(1, md(odd[4]), md(odd[5]), Msg(D2H, CLEAN_EVICT, tag=0x12, line=cache(0, 1)))
    c.flit(30, md(even[11]))
    return c


def case_r2_wake():
    c = Case('r2_wake', HOST, gated=True)
    mem = (MEM_RD_S, MEM_RD_A)
    first = [c.ref(b, 0, M2S, mem) for b in (0, 1, 2, 3)]
    second = [c.ref(b, 0, M2S, mem) for b in (4, 5, 0, 1)]
    mixed = [c.ref(2, 0, M2S, mem), c.ref(4, 0, M2S, mem), c.ref(3, 1, M2S, mem), c.ref(5, 1, M2S, mem)]

    def md(r, good=False):
        return read_data(c, r, good)

    # isolated flits of completions after the regions have gone to sleep;
    # the first holds nothing
    alone = c.ref(1, 1, M2S, mem)
    c.flit(60, md(alone))
    c.flit(60, md(first[0]), md(first[1], good=True), md(first[2]), md(first[3]))
    c.flit(60, md(second[0]), md(second[1]), md(second[2], good=True), md(second[3]))
    c.flit(60, *[md(r) for r in mixed])

    # flit pairs 1, 2 and 3 cycles apart after idle, CleanEvict of invalid lines
    tag = Tags(0x20)
    k = 1
    for gap in (1, 2, 3):
        for delay in (60, gap):
            c.flit(delay, *[Msg(D2H, CLEAN_EVICT, tag=tag(), line=cache(bank, k)) for bank in range(4)])
            k += 1
    return c


def case_r6_bank_conflict():
    c = Case('r6_bank_conflict', HOST)
    mem = (MEM_RD_S, MEM_RD_A)
    same_bank = [c.ref(2, 0, M2S, mem) for _ in range(3)]
    tag = Tags(0x30)

    def ce(bank, k):
        return Msg(D2H, CLEAN_EVICT, tag=tag(), line=cache(bank, k))

    def on(line, op, data=0):
        return Msg(D2H, op, tag=tag(), line=line, data=data)

    # three slots on one bank, different lines
    c.flit(40, ce(0, 1), ce(0, 2), ce(1, 1), ce(0, 3))
    # four slots on one bank, different lines
    c.flit(30, ce(1, 2), ce(1, 3), ce(1, 4), ce(1, 5))
    # four slots on one line, every other one illegal for the state the one before left
    line = cache(2, 1)
    c.flit(30, on(line, RD_SHARED), on(line, RD_SHARED), on(line, CLEAN_EVICT), on(line, CLEAN_EVICT))
    # three slots on one line, all legal only in order; the read is granted the written data
    line = cache(3, 1)
    c.flit(30, on(line, RD_OWN), on(line, DIRTY_EVICT, data_with_signature(0xABCD0003, 3)), on(line, RD_SHARED))
    c.flit(60, on(line, RD_SHARED))
    # three read completions on one bank and one table half
    c.flit(60, *[read_data(c, r, False) for r in same_bank])
    # four on one bank with a same-line pair, then a flit right behind the hold
    line = cache(4, 3)
    c.flit(60, ce(4, 1), ce(4, 2), on(line, RD_SHARED), on(line, RD_SHARED))
    c.flit(1, ce(5, 1), ce(0, 4))
    return c


def case_r10_forward():
    c = Case('r10_forward', HOST)
    tag = Tags(0x50)
    # same-line requests 1 to 4 cycles apart, each legal only after the one before;
    # the last one is illegal for the state that the chain leaves
    for gap in (1, 2, 3, 4):
        line = cache(5, gap)
        written = data_with_signature(0xF0000000 + gap, gap)
        c.flit(60, Msg(D2H, RD_OWN, tag=tag(), line=line))
        c.flit(gap, Msg(D2H, DIRTY_EVICT, tag=tag(), line=line, data=written))
        c.flit(gap, Msg(D2H, RD_SHARED, tag=tag(), line=line))
        c.flit(gap, Msg(D2H, RD_SHARED, tag=tag(), line=line))
    # two of one row in one flit
    line = cache(5, 6)
    c.flit(60, Msg(D2H, RD_OWN, tag=tag(), line=line), Msg(D2H, CLEAN_EVICT, tag=tag(), line=line),
           Msg(D2H, CLEAN_EVICT, tag=tag(), line=line))
    return c


def case_r10_forward_device():
    c = Case('r10_forward_device', DEVICE)
    tag = Tags(0x60)
    # memory lines: read for ownership, write, read, then an invalidate of an invalid copy
    for gap in (1, 2, 3, 4):
        line = memory(4, gap)
        written = data_with_signature(0xE0000000 + gap, gap)
        c.flit(60, Msg(M2S, MEM_RD_A, tag=tag(), line=line))
        c.flit(gap, Msg(M2S, MEM_WR, tag=tag(), line=line, data=written))
        c.flit(gap, Msg(M2S, MEM_RD_S, tag=tag(), line=line))
        c.flit(gap, Msg(M2S, MEM_INV, tag=tag(), line=line))
        c.flit(gap, Msg(M2S, MEM_INV, tag=tag(), line=line))
    # cache lines: snoops of one row 1 to 4 cycles apart
    for gap in (1, 2, 3, 4):
        line = cache(3, gap)
        c.flit(60, Msg(H2D, SNP_DATA, tag=tag(), line=line))
        c.flit(gap, Msg(H2D, SNP_INV, tag=tag(), line=line))
    return c


def case_six_violations():
    c = Case('six_violations', HOST)
    tag = Tags(0x70)
    msgs = [Msg(D2H, CLEAN_EVICT, tag=tag(), line=cache(bank, k))
            for bank, k in ((0, 1), (0, 2), (1, 1), (1, 2), (2, 1), (3, 1), (4, 1), (5, 1))]
    c.flit(40, *msgs[:4])
    c.flit(1, *msgs[4:])
    return c


def case_violations_host():
    c = Case('violations_host', HOST)
    mem = (MEM_RD_S, MEM_RD_A)
    r_stale = c.ref(0, 0, M2S, mem)
    r_twice = c.ref(1, 1, M2S, mem)
    r_snoop = c.ref(2, 0, M2S, mem)
    r_same = c.ref(3, 1, M2S, mem)
    r_cmp = c.ref(4, 0, M2S, (MEM_RD_S,))
    r_good = c.ref(5, 1, M2S, (MEM_RD_A,))
    # illegal transitions of the device copy
    c.flit(40, Msg(D2H, RD_SHARED, tag=1, line=cache(0, 3)))
    c.flit(60, Msg(D2H, RD_SHARED, tag=2, line=cache(0, 3)))
    c.flit(60, Msg(D2H, DIRTY_EVICT, tag=3, line=cache(1, 3), data=data_with_signature(0x77, 1)))
    c.flit(60, Msg(D2H, CLEAN_EVICT, tag=4, line=cache(2, 3)))
    # a cache request on a memory line
    c.flit(60, Msg(D2H, RD_OWN, tag=5, line=memory(3, 3)))
    # unknown opcodes
    c.flit(60, Msg(D2H, 0x05, tag=7))
    c.flit(60, Msg(D2H, 0x1F, tag=8, line=cache(4, 3)))
    c.flit(60, Msg(S2M, 0x07, tag=10))
    # outside the pool
    c.flit(60, Msg(D2H, RD_SHARED, tag=11, line=line_of(12, 6)))
    c.flit(60, Msg(D2H, RD_OWN, tag=12, line=line_of(1, 6, high=1)))
    # stale read data, a legal read
    c.flit(60, read_data(c, r_stale, False), read_data(c, r_good, True))
    # a completion answered twice, later and in one flit
    c.flit(60, read_data(c, r_twice, True))
    c.flit(60, read_data(c, r_twice, True))
    c.flit(60, read_data(c, r_same, True), read_data(c, r_same, True))
    # a snoop response whose tag is not open
    c.flit(60, read_data(c, r_snoop, True))
    c.flit(60, Msg(D2H, RSP_I_HIT_I, tag_ref=r_snoop))
    # Cmp for a read: the wrong kind of completion
    c.flit(60, Msg(S2M, CMP, tag_ref=r_cmp))
    return c


def case_violations_device():
    c = Case('violations_device', DEVICE)
    r_gos_own = c.ref(0, 0, D2H, (RD_OWN,))
    r_goe_stale = c.ref(1, 1, D2H, (RD_SHARED, RD_OWN))
    r_goi = c.ref(2, 0, D2H, (RD_SHARED,))
    r_gos = c.ref(3, 1, D2H, (RD_SHARED,))
    r_twice = c.ref(4, 0, D2H, (RD_SHARED, RD_OWN))
    # illegal requests for the host copy
    c.flit(40, Msg(M2S, MEM_WR, tag=1, line=memory(0, 3), data=data_with_signature(0x99, 1)))
    c.flit(60, Msg(M2S, MEM_RD_A, tag=2, line=memory(1, 3)))
    c.flit(60, Msg(M2S, MEM_RD_S, tag=3, line=memory(1, 3)))
    c.flit(60, Msg(M2S, MEM_INV, tag=4, line=memory(2, 3)))
    # legal snoops
    c.flit(60, Msg(H2D, SNP_DATA, tag=5, line=cache(3, 3)), Msg(H2D, SNP_INV, tag=6, line=cache(4, 3)))
    # requests on a line of the other kind
    c.flit(60, Msg(H2D, SNP_INV, tag=7, line=memory(5, 3)))
    c.flit(60, Msg(M2S, MEM_RD_S, tag=8, line=cache(5, 4)))
    # outside the pool
    c.flit(60, Msg(H2D, SNP_INV, tag=9, line=line_of(10, 6)))
    c.flit(60, Msg(M2S, MEM_RD_S, tag=10, line=line_of(2, 7, high=3)))
    # unknown opcodes
    c.flit(60, Msg(H2D, 0x03, tag=12, line=cache(0, 7)))
    c.flit(60, Msg(M2S, 0x10, tag=13))
    # grants
    c.flit(60, Msg(H2D, GO_S, tag_ref=r_gos_own, data=data_with_signature(0, 1)))
    c.flit(60, Msg(H2D, GO_E, tag_ref=r_goe_stale, data=stale(2)),
           Msg(H2D, GO_S, tag_ref=r_gos, data=data_with_signature(0, 2)))
    c.flit(60, Msg(H2D, GO_I, tag_ref=r_goi))
    c.flit(60, Msg(H2D, GO_E, tag_ref=r_twice, data=data_with_signature(0, 3)),
           Msg(H2D, GO_E, tag_ref=r_twice, data=data_with_signature(0, 4)))
    return c


def case_log_buffer():
    c = Case('log_buffer', HOST)
    tag = Tags(0x40)

    def ce(bank, k):
        return Msg(D2H, CLEAN_EVICT, tag=tag(), line=cache(bank, k))

    # six violations in one cycle, then one in each of the next two
    c.flit(40, ce(0, 1), ce(0, 2), ce(1, 1), ce(1, 2))
    c.flit(1, ce(2, 1), ce(3, 1), ce(4, 1), ce(5, 1))
    c.flit(1, ce(2, 2))
    c.flit(1, ce(3, 2))
    # records in two consecutive cycles, five cycles apart, to meet AHB log reads
    for i in range(60):
        k = 3 + i
        c.flit(4 if i else 30, ce(i % 3, k))
        c.flit(1, ce(3 + i % 3, k))
    return c


def case_r7_log():
    c = Case('r7_log', HOST)
    lines = 16
    banks = 4
    tag = 0
    # every line owned first, then a RdOwn of an owned line on four banks every flit
    for i in range(lines + 300):
        k = i % lines
        msgs = []
        for bank in range(banks):
            msgs.append(Msg(D2H, RD_OWN, tag=tag, line=cache(bank, k)))
            tag = (tag + 1) & 0xFF
        c.flit(40 if i == 0 else (60 if i == lines else 2), *msgs)
    return c


CASES = [case_r1_table_conflict, case_r2_wake, case_r6_bank_conflict, case_r10_forward, case_r10_forward_device,
         case_six_violations, case_violations_host, case_violations_device, case_r7_log, case_log_buffer]


def main():
    parser = argparse.ArgumentParser(description="Write the directed cases and their expected results.")
    parser.add_argument('--out', default=os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tests', 'cases'))
    parser.add_argument('--check', action='store_true', help="fail when a committed case differs")
    args = parser.parse_args()
    stale_files = []
    for make in CASES:
        case = make()
        path, text = write_case(case, args.out)
        if args.check:
            try:
                with open(path) as f:
                    same = f.read() == text
            except OSError:
                same = False
            if not same:
                stale_files.append(path)
        else:
            with open(path, 'w') as f:
                f.write(text)
    if stale_files:
        for path in stale_files:
            print("out of date: %s" % os.path.relpath(path))
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
