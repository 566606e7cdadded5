#!/usr/bin/env python3
# =============================================================================
# gen_vectors.py: Sugarbird-AXE replay vectors from the reference model
# =============================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import axe_model as m  # noqa: E402

# -----------------------------------------------------------------------------
# Record layouts shared with the testbench
# -----------------------------------------------------------------------------

# Register operations, {op, addr, data, mask}
OP_END = 0
OP_WRITE = 1
OP_READ = 2
OP_TRAFFIC = 3
OP_SLOTS = 4
OP_LINES = 5

# Stimulus line flags
STIM_VALID = 1
STIM_TAKE = 2
STIM_FREE = 4

# Expected outcome of the hit on a line
KIND_CODE = {None: 0, "nxt": 1, "dp": 2, "goto": 3, "dup": 4, "free": 5}

FREE_HANDLE = 0xFF


def reg_record(op, addr=0, data=0, mask=m.MASK32):
    return (op << 80) | ((addr & 0xFFFF) << 64) | ((data & m.MASK32) << 32) | (mask & m.MASK32)


def stim_record(flags, taken, table, index, handle, hdr):
    word = (flags << 544) | (taken << 536) | (table << 528) | (index << 520) | (handle << 512)
    return word | m.hdr_to_int(hdr)


def expect_record(result):
    if result is None:
        return 0
    flags = int(result.drop)
    flags |= int(result.port is not None) << 1
    flags |= int(result.group is not None) << 2
    flags |= int(result.queue is not None) << 3
    word = KIND_CODE[result.kind] << 656
    word |= (result.table & 0xFF) << 648
    word |= (result.meta & m.MASK32) << 616
    word |= flags << 608
    word |= ((result.port or 0) & m.MASK32) << 576
    word |= ((result.group or 0) & m.MASK32) << 544
    word |= ((result.queue or 0) & m.MASK32) << 512
    word |= m.hdr_to_int(result.hdr)
    return word


# -----------------------------------------------------------------------------
# Random table image
# -----------------------------------------------------------------------------

class Image:
    def __init__(self, rng, entries=24, words=24):
        self.rng = rng
        self.tag_offset = rng.choice([12, 12, 16])
        self.ttl_offset = self.tag_offset + rng.choice([10, 10, 14])
        self.fields = [(0, 0)] + [self.random_field() for _ in range(63)]
        self.slot_fields = rng.sample(range(1, 64), 16)
        self.ab0 = {addr: self.apply_list() for addr in rng.sample(range(256), words)}
        self.ab1 = {addr: self.write_list() for addr in rng.sample(range(256), words)}
        self.ib = [{} for _ in range(m.TABLES)]
        for table in range(m.TABLES):
            for entry in rng.sample(range(256), entries):
                self.ib[table][entry] = self.instruction(table)

    def random_field(self):
        rng = self.rng
        if rng.random() < 0.1:
            return (rng.randrange(58, 64), rng.randrange(4))
        return (rng.randrange(0, 56), rng.randrange(4))

    def flags(self):
        return self.rng.randrange(1 << 16) if self.rng.random() < 0.2 else 0

    def any_action(self):
        rng = self.rng
        opcode = rng.choice([m.OP_NOP, m.OP_OUTPUT, m.OP_GROUP, m.OP_SET_QUEUE,
                             m.OP_COPY_TTL_OUT, m.OP_COPY_TTL_IN, m.OP_DEC_TTL,
                             rng.randrange(0x0A, 0x100)])
        return (opcode << 56) | (self.flags() << 32) | rng.randrange(1 << 32)

    def apply_list(self):
        """At most one push and one pop, so the net shift stays within a tag per list."""
        rng = self.rng
        actions = []
        pushed = popped = False
        for _ in range(rng.randrange(1, 5)):
            pick = rng.random()
            if pick < 0.55:
                field = 0 if rng.random() < 0.1 else rng.randrange(1, 64)
                item = m.action(m.OP_SET_FIELD, field, rng.randrange(1 << 32))
            elif pick < 0.7 and not pushed:
                item = m.action(m.OP_PUSH_TAG, 0, rng.randrange(1 << 32))
                pushed = True
            elif pick < 0.85 and not popped:
                item = m.action(m.OP_POP_TAG)
                popped = True
            else:
                item = self.any_action()
            actions.append(item | (self.flags() << 32))
        return m.action_list(actions)

    def write_list(self):
        rng = self.rng
        actions = []
        for _ in range(rng.randrange(2, 5)):
            pick = rng.random()
            if pick < 0.6:
                field = 0 if rng.random() < 0.05 else rng.choice(self.slot_fields)
                actions.append(m.action(m.OP_SET_FIELD, field, rng.randrange(1 << 32)))
            elif pick < 0.9:
                opcode = rng.choice([m.OP_OUTPUT, m.OP_GROUP, m.OP_SET_QUEUE, m.OP_PUSH_TAG,
                                     m.OP_POP_TAG, m.OP_COPY_TTL_OUT, m.OP_COPY_TTL_IN,
                                     m.OP_DEC_TTL])
                actions.append(m.action(opcode, 0, rng.randrange(1 << 32)))
            else:
                actions.append(self.any_action())
        return m.action_list(actions)

    def instruction(self, table):
        rng = self.rng
        goto_en = rng.random() < (0.85 if table < 3 else 0.1)
        if table < 3 and rng.random() < 0.9:
            goto_table = rng.randrange(table + 1, 4)
        else:
            goto_table = rng.randrange(0, table + 1)
        apply_en = rng.random() < 0.75
        write_en = rng.random() < 0.8
        return m.instruction(
            apply_addr=rng.choice(list(self.ab0)) if apply_en else rng.randrange(256),
            write_addr=rng.choice(list(self.ab1)) if write_en else rng.randrange(256),
            apply_en=apply_en, write_en=write_en,
            clear=rng.random() < 0.1, meta_en=rng.random() < 0.6,
            goto_en=goto_en, goto_table=goto_table,
            meta_value=rng.randrange(1 << 32), meta_mask=rng.randrange(1 << 32))

    def register_writes(self):
        writes = [(m.ADDR_CONFIG, self.tag_offset | (self.ttl_offset << 8))]
        writes += [(m.ADDR_FIELD + 4 * k, offset | (code << 8))
                   for k, (offset, code) in enumerate(self.fields)]
        for table in range(m.TABLES):
            for entry, word in sorted(self.ib[table].items()):
                writes += m.bank_lanes("ib", table, entry, word)
        for entry, word in sorted(self.ab0.items()):
            writes += m.bank_lanes("ab0", 0, entry, word)
        for entry, word in sorted(self.ab1.items()):
            writes += m.bank_lanes("ab1", 0, entry, word)
        return writes


# -----------------------------------------------------------------------------
# Cycle schedule with logical handles
# -----------------------------------------------------------------------------

def random_header(rng):
    hdr = bytearray(rng.randrange(256) for _ in range(m.HDR_BYTES))
    if rng.random() < 0.15:
        for k in range(rng.randrange(16, 40), m.HDR_BYTES):
            hdr[k] = rng.choice([0, 1])
    return hdr


def schedule(rng, image, model, cycles, tail=24):
    stim = []
    expect = []
    bound = set()
    spare = []
    waiting = {}
    recent = {}
    last_take = -100
    no_take_until = 0

    for cycle in range(cycles):
        model.retire(cycle)
        bound &= model.allocated
        spare = [h for h in spare if h in bound]
        open_for_hits = cycle < cycles - tail

        # Misses turn a waiting packet's handle into a spare one
        for handle, (ready, table, hdr) in list(waiting.items()):
            if ready <= cycle and rng.random() < 0.03:
                del waiting[handle]
                spare.append(handle)

        hit = None
        ready = sorted((r, h) for h, (r, _, _) in waiting.items() if r <= cycle)
        pick = rng.random()
        dup_targets = [h for h, a in recent.items() if 1 <= cycle - a <= 6]

        if not open_for_hits:
            pass
        elif pick < 0.03 and dup_targets:
            handle = rng.choice(dup_targets)
            table = rng.randrange(m.TABLES)
            hit = (0, table, rng.choice(list(image.ib[table])), handle, random_header(rng))
        elif pick < 0.05 and last_take < cycle - 2:
            table = rng.randrange(m.TABLES)
            hit = (STIM_FREE, table, rng.choice(list(image.ib[table])), FREE_HANDLE,
                   random_header(rng))
            no_take_until = cycle + 3
        elif ready:
            handle = ready[0][1]
            _, table, hdr = waiting.pop(handle)
            hit = (0, table, rng.choice(list(image.ib[table])), handle, hdr)
        elif spare and pick < 0.9:
            handle = spare.pop(rng.randrange(len(spare)))
            hit = (0, 0, rng.choice(list(image.ib[0])), handle, random_header(rng))

        # Handle supply
        take = None
        if open_for_hits and cycle >= no_take_until and len(spare) < 6 and rng.random() < 0.7:
            free_ids = [h for h in range(m.HANDLES) if h not in model.allocated
                        and h not in model.free_at]
            take = min(free_ids)

        flags = 0
        result = None
        table = index = handle = 0
        hdr = bytearray(m.HDR_BYTES)
        if hit is not None:
            extra, table, index, handle, hdr = hit
            flags |= STIM_VALID | extra
            if handle == FREE_HANDLE:
                model.count("ERR_FREE")
                result = m.Result("free", handle, cycle)
            else:
                result = model.hit(cycle, table, index, handle, hdr)
            if result.kind in ("nxt", "dp", "goto"):
                recent[handle] = cycle
            if result.kind == "nxt":
                delay = 7 if rng.random() < 0.8 else rng.randrange(8, 12)
                waiting[handle] = (cycle + delay, result.table, bytearray(result.hdr))
        if take is not None:
            flags |= STIM_TAKE
            model.take(cycle, take)
            bound.add(take)
            spare.append(take)
            last_take = cycle

        stim.append(stim_record(flags, take or 0, table, index, handle, hdr))
        expect.append(expect_record(result))

    model.retire(cycles + m.DP_LATENCY)
    return stim, expect


# -----------------------------------------------------------------------------
# Files
# -----------------------------------------------------------------------------

def write_hex(path, title, records, digits):
    with open(path, "w") as out:
        out.write(f"// {title}\n")
        for word in records:
            out.write(f"{word:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slots", type=int, default=m.package_slots())
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=1200)
    parser.add_argument("--out", help="path and name stem (default tests/cases/vectors_sSLOTS)")
    args = parser.parse_args()
    out = args.out or f"tests/cases/vectors_s{args.slots}"

    rng = random.Random(args.seed)
    model = m.Executor(args.slots)
    image = Image(rng)

    ops = [reg_record(OP_SLOTS, data=model.slots)]
    for addr, data in image.register_writes():
        model.ahb_write(addr, data)
        ops.append(reg_record(OP_WRITE, addr, data))

    # Read back a sample of what was written
    for addr, _ in rng.sample(image.register_writes(), 24):
        ops.append(reg_record(OP_READ, addr, model.ahb_read(addr),
                              0x3F3F if addr == m.ADDR_CONFIG else
                              0x33F if m.ADDR_FIELD <= addr < m.ADDR_IB else m.MASK32))

    stim, expect = schedule(rng, image, model, args.cycles)
    ops.append(reg_record(OP_LINES, data=len(stim)))
    ops.append(reg_record(OP_TRAFFIC))
    for addr in (m.ADDR_ERR_DUP, m.ADDR_ERR_FREE, m.ADDR_ERR_GOTO, m.ADDR_SLOT_DROP):
        ops.append(reg_record(OP_READ, addr, model.ahb_read(addr), 0xFFFF))
    ops.append(reg_record(OP_READ, m.ADDR_STATUS, model.ahb_read(m.ADDR_STATUS), 0xFF))
    ops.append(reg_record(OP_END))

    title = (f"Generated by model/gen_vectors.py --slots {model.slots} --seed {args.seed} "
             f"--cycles {args.cycles}")
    os.makedirs(os.path.dirname(out) or ".", exist_ok=True)
    write_hex(out + "_regs.hex", title + ", register operations", ops, 22)
    write_hex(out + "_stim.hex", title + ", one hit line per cycle", stim, 138)
    write_hex(out + "_expect.hex", title + ", outcome per hit line", expect, 166)

    kinds = {}
    for word in expect:
        kinds[word >> 656] = kinds.get(word >> 656, 0) + 1
    names = {v: k for k, v in KIND_CODE.items()}
    summary = ", ".join(f"{names[k] or 'idle'} {n}" for k, n in sorted(kinds.items()))
    print(f"{len(stim)} lines: {summary}; counters {model.counters}")


if __name__ == "__main__":
    main()
