#!/usr/bin/env python3
# =============================================================================
# mbist_signature.py: expected March C- BIST cycle count and MISR signature
# =============================================================================
"""Reference model of the memory BIST run, written from the specification.

Every macro runs March C- over addresses 0 to 255 (the context banks over 0
to 127 only). Each read word is folded to 32 bits by XOR of its lanes, the
folds of one cycle are XORed together with the read address in the low
bits and enter the MISR, which shifts toward
bit 31 and feeds bit 31 back into the taps of x^32 + x^22 + x^2 + x + 1.

A stuck cell can be given as MACRO:ADDRESS:BIT:VALUE to get the signature
that the engine must report with that fault. MACRO is ib0 to ib3, ab0, ab1 or
ctx0 and up (one per context bank), or a group name (ib, ab, ctx) for the same cell in every macro
of the group.
"""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))

from axe_model import package_slots  # noqa: E402

DRAIN_CYCLES = 10
WAIT_CYCLES = 4
# The read data leaves the macro after the issuing edge, the wrapper
# registers the compare one edge later, and DONE rises one edge after the
# last MISR step.
TAIL_CYCLES = 3

MISR_TAPS = (1 << 22) | (1 << 2) | (1 << 1) | 1
MASK32 = 0xFFFF_FFFF


def context_banks(slots):
    """176 fixed bits and 40 per set-field slot, in 64-bit banks."""
    return (176 + 40 * slots + 63) // 64


def macro_groups(slots):
    """(group, count, depth, width) of every macro group."""
    return [("ib", 4, 256, 128), ("ab", 2, 256, 256), ("ctx", context_banks(slots), 128, 64)]


# March C- as (descending, operations), each operation (write, bit)
MARCH_C_MINUS = [
    (False, [(True, 0)]),
    (False, [(False, 0), (True, 1)]),
    (False, [(False, 1), (True, 0)]),
    (True, [(False, 0), (True, 1)]),
    (True, [(False, 1), (True, 0)]),
    (False, [(False, 0)]),
]


class Macro:
    def __init__(self, group, index, depth, width, faults):
        self.depth = depth
        self.width = width
        self.words = [0] * depth
        names = (group, f"{group}{index}")
        self.faults = [(a, b, v) for m, a, b, v in faults if m in names]

    def access(self, address, write, bit):
        if address >= self.depth:
            return None
        if write:
            self.words[address] = (1 << self.width) - 1 if bit else 0
            return None
        word = self.words[address]
        for fault_address, fault_bit, value in self.faults:
            if fault_address == address:
                word = word | (1 << fault_bit) if value else word & ~(1 << fault_bit)
        return word

    def fold(self, word):
        result = 0
        for lane in range(self.width // 32):
            result ^= (word >> (32 * lane)) & MASK32
        return result


def misr_step(state, data):
    feedback = MISR_TAPS if state >> 31 else 0
    return (((state << 1) & MASK32) ^ feedback ^ data) & MASK32


def run(faults, slots):
    macros = [Macro(g, i, d, w, faults) for g, n, d, w in macro_groups(slots) for i in range(n)]
    misr = 0
    fail = False
    operations = 0
    for descending, element in MARCH_C_MINUS:
        addresses = range(255, -1, -1) if descending else range(256)
        for address in addresses:
            for write, bit in element:
                operations += 1
                folds = 0
                read = False
                for macro in macros:
                    word = macro.access(address, write, bit)
                    if word is None:
                        continue
                    read = True
                    expected = (1 << macro.width) - 1 if bit else 0
                    fail |= word != expected
                    folds ^= macro.fold(word)
                if read:
                    misr = misr_step(misr, folds ^ address)
    return operations, misr, fail


def parse_fault(text):
    macro, address, bit, value = text.split(":")
    return macro, int(address, 0), int(bit, 0), int(value, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slots", type=int, default=None,
                        help="SET_FIELD_SLOTS (default: the package's default)")
    parser.add_argument("--stuck", action="append", default=[], type=parse_fault,
                        metavar="MACRO:ADDRESS:BIT:VALUE")
    args = parser.parse_args()

    slots = package_slots(args.slots)
    operations, signature, fail = run(args.stuck, slots)
    cycles = DRAIN_CYCLES + WAIT_CYCLES + operations + TAIL_CYCLES
    print(f"set-field slots   {slots}")
    print(f"macros            {sum(count for _, count, _, _ in macro_groups(slots))}")
    print(f"march operations  {operations}")
    print(f"run cycles        {cycles}")
    print(f"fail              {int(fail)}")
    print(f"signature         0x{signature:08X}")


if __name__ == "__main__":
    main()
