# =============================================================================
# axe_model.py: Sugarbird-AXE reference model at hit level
# =============================================================================

import os
import re

# -----------------------------------------------------------------------------
# Sizes and opcodes
# -----------------------------------------------------------------------------

HDR_BYTES = 64
HANDLES = 128
TABLES = 4
ENTRIES = 256

OP_NOP = 0x00
OP_OUTPUT = 0x01
OP_GROUP = 0x02
OP_SET_QUEUE = 0x03
OP_SET_FIELD = 0x04
OP_PUSH_TAG = 0x05
OP_POP_TAG = 0x06
OP_COPY_TTL_OUT = 0x07
OP_COPY_TTL_IN = 0x08
OP_DEC_TTL = 0x09

ADDR_ID = 0x0000
ADDR_CONFIG = 0x0004
ADDR_STATUS = 0x0008
ADDR_ERR_DUP = 0x0010
ADDR_ERR_FREE = 0x0014
ADDR_ERR_GOTO = 0x0018
ADDR_SLOT_DROP = 0x001C
ADDR_FIELD = 0x0100
ADDR_IB = 0x4000
ADDR_AB0 = 0x8000
ADDR_AB1 = 0xA000

NXT_LATENCY = 6
DP_LATENCY = 8
IN_PIPELINE = 7

MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1
COUNTER_MAX = 0xFFFF


SLOTS_DEFINE = "AXE_SET_FIELD_SLOTS"
SLOTS_RANGE = range(4, 9)


def package_slots(override=None, path=None):
    """SET_FIELD_SLOTS: the override if one is given, else the package's default for the define."""
    if override is not None:
        slots = int(override)
    else:
        if path is None:
            root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
            path = os.path.join(root, "rtl", "axe_pkg.sv")
        with open(path) as handle:
            text = handle.read()
        found = re.search(rf"`define\s+{SLOTS_DEFINE}\s+(\d+)", text)
        if not found:
            raise ValueError(f"no default for {SLOTS_DEFINE} in {path}")
        slots = int(found.group(1))
    if slots not in SLOTS_RANGE:
        raise ValueError(f"{slots} set-field slots, the package takes 4 to 8")
    return slots


# -----------------------------------------------------------------------------
# Word formats
# -----------------------------------------------------------------------------

def action(opcode, field=0, value=0):
    return ((opcode & 0xFF) << 56) | ((field & 0xFF) << 48) | (value & MASK32)


def action_list(actions):
    """Action-list word, action 0 in the low 64 bits, padded with NOP."""
    if len(actions) > 4:
        raise ValueError("at most four actions per list")
    word = 0
    for k, item in enumerate(actions):
        word |= (item & MASK64) << (64 * k)
    return word


def split_actions(word):
    return [(word >> (64 * k)) & MASK64 for k in range(4)]


def decode_action(item):
    return (item >> 56) & 0xFF, (item >> 48) & 0xFF, item & MASK32


def instruction(apply_addr=0, write_addr=0, apply_en=False, write_en=False,
                clear=False, meta_en=False, goto_en=False, goto_table=0,
                meta_value=0, meta_mask=0):
    word = (apply_addr & 0xFF) | ((write_addr & 0xFF) << 8)
    word |= int(bool(apply_en)) << 16
    word |= int(bool(write_en)) << 17
    word |= int(bool(clear)) << 18
    word |= int(bool(meta_en)) << 19
    word |= int(bool(goto_en)) << 20
    word |= (goto_table & 3) << 21
    word |= (meta_value & MASK32) << 32
    word |= (meta_mask & MASK32) << 64
    return word


class Instruction:
    def __init__(self, word):
        self.apply_addr = word & 0xFF
        self.write_addr = (word >> 8) & 0xFF
        self.apply_en = bool((word >> 16) & 1)
        self.write_en = bool((word >> 17) & 1)
        self.clear = bool((word >> 18) & 1)
        self.meta_en = bool((word >> 19) & 1)
        self.goto_en = bool((word >> 20) & 1)
        self.goto_table = (word >> 21) & 3
        self.meta_value = (word >> 32) & MASK32
        self.meta_mask = (word >> 64) & MASK32


def hdr_to_int(hdr):
    """Byte 0 of the header stands in the most significant bits."""
    return int.from_bytes(bytes(hdr), "big")


def int_to_hdr(value):
    return bytearray(value.to_bytes(HDR_BYTES, "big"))


# -----------------------------------------------------------------------------
# Configuration state
# -----------------------------------------------------------------------------

class Config:
    def __init__(self):
        self.tag_offset = 12
        self.ttl_offset = 22
        self.fields = [(0, 0)] * 64  # (byte offset, length minus one)
        self.ib = [[0] * ENTRIES for _ in range(TABLES)]
        self.ab0 = [0] * ENTRIES
        self.ab1 = [0] * ENTRIES

    def reset_core(self):
        self.tag_offset = 12
        self.ttl_offset = 22

    def corrected(self, offset, shift):
        """Place of a table-0 offset after the net shift so far."""
        return offset + shift if offset >= self.tag_offset else offset


# -----------------------------------------------------------------------------
# Packet context: metadata, net shift and action set
# -----------------------------------------------------------------------------

class Context:
    def __init__(self, slots):
        self.slots = slots
        self.meta = 0
        self.shift = 0
        self.clear_set()

    def clear_set(self):
        self.output = None
        self.group = None
        self.queue = None
        self.push = None
        self.pop = False
        self.ttl_out = False
        self.ttl_in = False
        self.dec_ttl = False
        self.slot = [(0, 0)] * self.slots

    def copy(self):
        other = Context(self.slots)
        other.__dict__.update(self.__dict__)
        other.slot = list(self.slot)
        return other


# -----------------------------------------------------------------------------
# Header operations
# -----------------------------------------------------------------------------

def write_field(cfg, hdr, field, value, shift):
    """SET_FIELD at the corrected place, bytes outside the vector skipped."""
    if field == 0:
        return
    offset, code = cfg.fields[field & 63]
    length = code + 1
    place = cfg.corrected(offset, shift)
    for j in range(length):
        where = place + j
        if 0 <= where < HDR_BYTES:
            hdr[where] = (value >> (8 * (length - 1 - j))) & 0xFF


def push_tag(cfg, hdr, tag):
    at = cfg.tag_offset
    body = list(hdr)
    inserted = [(tag >> 24) & 0xFF, (tag >> 16) & 0xFF, (tag >> 8) & 0xFF, tag & 0xFF]
    body = body[:at] + inserted + body[at:]
    hdr[:] = bytearray(body[:HDR_BYTES])


def pop_tag(cfg, hdr):
    at = cfg.tag_offset
    body = list(hdr[:at]) + list(hdr[at + 4:])
    body += [0] * (HDR_BYTES - len(body))
    hdr[:] = bytearray(body[:HDR_BYTES])


class UndefinedByte(Exception):
    """A TTL read outside the header vector, which the specification leaves open."""


def inner_ttl_place(cfg, shift):
    place = cfg.corrected(cfg.ttl_offset, shift)
    if not 0 <= place < HDR_BYTES:
        raise UndefinedByte(f"inner TTL at byte {place}")
    return place


def outer_ttl_place(cfg):
    place = cfg.tag_offset + 3
    if place >= HDR_BYTES:
        raise UndefinedByte(f"outer TTL at byte {place}")
    return place


# -----------------------------------------------------------------------------
# Instruction steps
# -----------------------------------------------------------------------------

def run_apply(cfg, hdr, ctx, word):
    """Apply-Actions in list order, SET_FIELD corrected by the shift so far."""
    for item in split_actions(word):
        opcode, field, value = decode_action(item)
        if opcode == OP_SET_FIELD:
            write_field(cfg, hdr, field, value, ctx.shift)
        elif opcode == OP_PUSH_TAG:
            push_tag(cfg, hdr, value)
            ctx.shift += 4
        elif opcode == OP_POP_TAG:
            pop_tag(cfg, hdr)
            ctx.shift -= 4


def merge_write(ctx, word):
    """Write-Actions merged by type; returns the set-field drops."""
    drops = 0
    for item in split_actions(word):
        opcode, field, value = decode_action(item)
        if opcode == OP_OUTPUT:
            ctx.output = value
        elif opcode == OP_GROUP:
            ctx.group = value
        elif opcode == OP_SET_QUEUE:
            ctx.queue = value
        elif opcode == OP_PUSH_TAG:
            ctx.push = value
        elif opcode == OP_POP_TAG:
            ctx.pop = True
        elif opcode == OP_COPY_TTL_OUT:
            ctx.ttl_out = True
        elif opcode == OP_COPY_TTL_IN:
            ctx.ttl_in = True
        elif opcode == OP_DEC_TTL:
            ctx.dec_ttl = True
        elif opcode == OP_SET_FIELD and field != 0:
            held = [k for k, (fid, _) in enumerate(ctx.slot) if fid == field]
            empty = [k for k, (fid, _) in enumerate(ctx.slot) if fid == 0]
            if held:
                ctx.slot[held[0]] = (field, value)
            elif empty:
                ctx.slot[empty[0]] = (field, value)
            else:
                drops += 1
    return drops


def run_exit(cfg, hdr, ctx):
    """Action set in the OpenFlow order; returns port, group, queue, drop."""
    shift = ctx.shift

    # TTL in, pop, push
    if ctx.ttl_in:
        hdr[inner_ttl_place(cfg, shift)] = hdr[outer_ttl_place(cfg)]
    if ctx.pop:
        pop_tag(cfg, hdr)
        shift -= 4
    if ctx.push is not None:
        push_tag(cfg, hdr, ctx.push)
        shift += 4

    # TTL out, decrement
    if ctx.ttl_out:
        hdr[outer_ttl_place(cfg)] = hdr[inner_ttl_place(cfg, shift)]
    if ctx.dec_ttl:
        place = inner_ttl_place(cfg, shift)
        hdr[place] = max(0, hdr[place] - 1)

    # Set-field slots
    for field, value in ctx.slot:
        write_field(cfg, hdr, field, value, shift)

    port = None if ctx.group is not None else ctx.output
    drop = ctx.output is None and ctx.group is None
    return port, ctx.group, ctx.queue, drop


# -----------------------------------------------------------------------------
# Outcome of one accepted hit
# -----------------------------------------------------------------------------

class Result:
    """kind is 'nxt', 'dp', 'goto' (dp with an illegal goto), 'dup' or 'free'."""

    def __init__(self, kind, handle, cycle):
        self.kind = kind
        self.handle = handle
        self.cycle = cycle
        self.table = 0
        self.meta = 0
        self.hdr = bytearray(HDR_BYTES)
        self.drop = False
        self.port = None
        self.group = None
        self.queue = None

    @property
    def due(self):
        if self.kind == "nxt":
            return self.cycle + NXT_LATENCY
        if self.kind in ("dp", "goto"):
            return self.cycle + DP_LATENCY
        return None


class AmbiguousHit(Exception):
    """A hit whose outcome the specification does not settle."""


# -----------------------------------------------------------------------------
# Executor: tables, handle map, contexts and counters
# -----------------------------------------------------------------------------

class Executor:
    def __init__(self, slots=None):
        self.slots = package_slots(slots)
        self.cfg = Config()
        self.staging = [0] * 8
        self.reset_core()

    def reset_core(self):
        self.cfg.reset_core()
        self.allocated = set()
        self.last_accept = {}
        self.free_at = {}
        self.contexts = {}
        self.counters = {"ERR_DUP": 0, "ERR_FREE": 0, "ERR_GOTO": 0, "SLOT_DROP": 0}

    def count(self, name, amount=1):
        self.counters[name] = min(COUNTER_MAX, self.counters[name] + amount)

    # Handle map
    def retire(self, cycle):
        for handle, edge in list(self.free_at.items()):
            if edge <= cycle:
                self.allocated.discard(handle)
                del self.free_at[handle]

    def take(self, cycle, handle):
        self.retire(cycle)
        if handle in self.allocated:
            raise AmbiguousHit(f"handle {handle} taken while allocated")
        self.allocated.add(handle)

    def in_pipeline(self, handle, cycle):
        accepted = self.last_accept.get(handle)
        return accepted is not None and cycle - accepted < IN_PIPELINE

    # Hits
    def hit(self, cycle, table, index, handle, hdr):
        """One accepted hit at a core_clk edge; returns its Result."""
        self.retire(cycle)
        if self.in_pipeline(handle, cycle):
            self.count("ERR_DUP")
            return Result("dup", handle, cycle)
        if handle in self.free_at:
            raise AmbiguousHit(f"hit on handle {handle} while it leaves on dp")
        if handle not in self.allocated:
            self.count("ERR_FREE")
            return Result("free", handle, cycle)

        cfg = self.cfg
        self.last_accept[handle] = cycle
        inst = Instruction(cfg.ib[table][index])
        apply_word = cfg.ab0[inst.apply_addr] if inst.apply_en else 0
        write_word = cfg.ab1[inst.write_addr] if inst.write_en else 0

        if table == 0:
            ctx = Context(self.slots)
        else:
            if handle not in self.contexts:
                raise AmbiguousHit(f"table-{table} hit on handle {handle} with no context")
            ctx = self.contexts[handle].copy()

        work = bytearray(hdr)
        run_apply(cfg, work, ctx, apply_word)
        if inst.clear:
            ctx.clear_set()
        self.count("SLOT_DROP", merge_write(ctx, write_word))
        if inst.meta_en:
            ctx.meta = (ctx.meta & ~inst.meta_mask & MASK32) | (inst.meta_value & inst.meta_mask)

        if inst.goto_en and inst.goto_table > table:
            result = Result("nxt", handle, cycle)
            result.table = inst.goto_table
            result.meta = ctx.meta
            result.hdr = work
            self.contexts[handle] = ctx
            return result

        if inst.goto_en:
            result = Result("goto", handle, cycle)
            result.drop = True
            result.hdr = work
            self.count("ERR_GOTO")
        else:
            result = Result("dp", handle, cycle)
            result.port, result.group, result.queue, result.drop = run_exit(cfg, work, ctx)
            result.hdr = work
        self.free_at[handle] = cycle + DP_LATENCY
        self.contexts.pop(handle, None)
        return result

    # Register map
    def ahb_write(self, addr, data):
        cfg = self.cfg
        data &= MASK32
        if addr == ADDR_CONFIG:
            cfg.tag_offset = data & 0x3F
            cfg.ttl_offset = (data >> 8) & 0x3F
        elif ADDR_FIELD <= addr < ADDR_FIELD + 0x100:
            cfg.fields[(addr - ADDR_FIELD) >> 2] = (data & 0x3F, (data >> 8) & 3)
        elif ADDR_IB <= addr < ADDR_AB0:
            table, entry, lane = (addr >> 12) & 3, (addr >> 4) & 0xFF, (addr >> 2) & 3
            self.staging[lane] = data
            if lane == 3:
                cfg.ib[table][entry] = sum(self.staging[k] << (32 * k) for k in range(4))
        elif ADDR_AB0 <= addr < 0xC000:
            bank = cfg.ab0 if addr < ADDR_AB1 else cfg.ab1
            entry, lane = (addr >> 5) & 0xFF, (addr >> 2) & 7
            self.staging[lane] = data
            if lane == 7:
                bank[entry] = sum(self.staging[k] << (32 * k) for k in range(8))
        else:
            raise ValueError(f"model takes no write at 0x{addr:04x}")

    def ahb_read(self, addr):
        cfg = self.cfg
        if addr == ADDR_CONFIG:
            return cfg.tag_offset | (cfg.ttl_offset << 8)
        if addr == ADDR_STATUS:
            return len(self.allocated)
        names = {ADDR_ERR_DUP: "ERR_DUP", ADDR_ERR_FREE: "ERR_FREE",
                 ADDR_ERR_GOTO: "ERR_GOTO", ADDR_SLOT_DROP: "SLOT_DROP"}
        if addr in names:
            return self.counters[names[addr]]
        if ADDR_FIELD <= addr < ADDR_FIELD + 0x100:
            offset, code = cfg.fields[(addr - ADDR_FIELD) >> 2]
            return offset | (code << 8)
        if ADDR_IB <= addr < ADDR_AB0:
            table, entry, lane = (addr >> 12) & 3, (addr >> 4) & 0xFF, (addr >> 2) & 3
            return (cfg.ib[table][entry] >> (32 * lane)) & MASK32
        if ADDR_AB0 <= addr < 0xC000:
            bank = cfg.ab0 if addr < ADDR_AB1 else cfg.ab1
            entry, lane = (addr >> 5) & 0xFF, (addr >> 2) & 7
            return (bank[entry] >> (32 * lane)) & MASK32
        raise ValueError(f"model takes no read at 0x{addr:04x}")


def bank_lanes(kind, table, entry, word):
    """AHB writes that load one bank word, last lane last."""
    if kind == "ib":
        base, lanes = ADDR_IB + 0x1000 * table + 0x10 * entry, 4
    else:
        base, lanes = (ADDR_AB0 if kind == "ab0" else ADDR_AB1) + 0x20 * entry, 8
    return [(base + 4 * lane, (word >> (32 * lane)) & MASK32) for lane in range(lanes)]
