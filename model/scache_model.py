#!/usr/bin/env python3
"""Reference model of the Matapedia-SDC scalar data cache, as seen at its ports.

The cache is modelled as a flat byte memory in front of L2. Requests are applied in
acceptance order, which the ordering rules make equal to the order of performance for
any one byte. The model also writes the request streams in tests/cases/, each with the
returns it expects, for the testbench to replay.
"""

import argparse
import pathlib
import random

# opcodes
LOAD4, LOAD8, LOAD16, LOAD32 = 0x00, 0x01, 0x02, 0x03
STORE = 0x04
SWAP32, SWAP64, CAS32 = 0x05, 0x06, 0x07
ALU_NAMES = ["add", "and", "or", "xor", "smin", "smax", "umin", "umax"]
ATOMIC32_BASE, ATOMIC64_BASE = 0x10, 0x18

LOAD_SIZES = {LOAD4: 4, LOAD8: 8, LOAD16: 16, LOAD32: 32}

HALF_BYTES = 32

# register map
REG_CTRL = 0x000
REG_STATUS = 0x004
REG_ERROR_ADDR_LO = 0x008
REG_ERROR_ADDR_HI = 0x00C
REG_SWEEP_LINES = 0x010
REG_ID = 0x0FC
REG_WAVE_PENDING = 0x100
REG_BANK_COUNTS = 0x200
ID_VALUE = 0x53444301
RESP_OKAY = 0
RESP_SLVERR = 2

CTRL_WRITEBACK = 1
CTRL_INVALIDATE = 2
CTRL_CLEAR_COUNTS = 4
STATUS_ERROR = 0x100


def initial_word(word_address):
    """Content of L2 before any write: a hash of the 32-bit word address."""
    low = word_address & 0xFFFFFFFF
    return ((low * 0x9E3779B1) ^ (word_address >> 7)) & 0xFFFFFFFF


def initial_byte(address):
    return (initial_word(address >> 2) >> (8 * (address & 3))) & 0xFF


def bank_of(address):
    return (address >> 6) & 7


def set_of(address):
    return (address >> 9) & 15


def tag_of(address):
    return address >> 13


def line_address(tag, set_index, bank):
    return (tag << 13) | (set_index << 9) | (bank << 6)


def access_size(op):
    """Bytes touched by a load or atomic, or None for a store or an unknown opcode."""
    if op in LOAD_SIZES:
        return LOAD_SIZES[op]
    if op in (SWAP32, CAS32) or ATOMIC32_BASE <= op < ATOMIC64_BASE:
        return 4
    if op == SWAP64 or ATOMIC64_BASE <= op < ATOMIC64_BASE + 8:
        return 8
    return None


def is_atomic(op):
    return op in (SWAP32, SWAP64, CAS32) or op >= ATOMIC32_BASE


def is_bad(op, address):
    """Unknown opcode or misaligned load or atomic: accepted, then dropped."""
    if op == STORE:
        return False
    size = access_size(op)
    return size is None or address % size != 0


def touched_bytes(op, address, be=0xFF):
    """Bytes a request reads or writes, and whether it writes them."""
    if op == STORE:
        base = address & ~7
        return {base + i for i in range(8) if (be >> i) & 1}, True
    size = access_size(op) or 0
    return set(range(address, address + size)), is_atomic(op)


def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


def atomic_result(op, old, operand):
    """New memory value of an atomic, given the old value and the request data."""
    if op == SWAP32:
        return operand & 0xFFFFFFFF
    if op == SWAP64:
        return operand
    if op == CAS32:
        return (operand >> 32) if old == (operand & 0xFFFFFFFF) else old
    bits = 32 if op < ATOMIC64_BASE else 64
    mask = (1 << bits) - 1
    a, b = old & mask, operand & mask
    name = ALU_NAMES[op & 7]
    if name == "add":
        return (a + b) & mask
    if name == "and":
        return a & b
    if name == "or":
        return a | b
    if name == "xor":
        return a ^ b
    if name == "smin":
        return a if signed(a, bits) <= signed(b, bits) else b
    if name == "smax":
        return a if signed(a, bits) >= signed(b, bits) else b
    if name == "umin":
        return min(a, b)
    return max(a, b)


class Cache:
    """The flat memory seen through the cache, with L2 behind it."""

    def __init__(self):
        self.l2 = {}
        self.memory = {}
        self.dirty = set()
        # counts that depend on timing are set by the caller: wave -> count, offset -> count
        self.wave_pending = {}
        self.bank_counts = {}
        self.error = False
        self.error_address = None
        self.error_wave = 0
        self.error_op = 0
        self.last_sweep_lines = 0

    def l2_byte(self, address):
        return self.l2.get(address, initial_byte(address))

    def read(self, address, size):
        value = 0
        for i in range(size):
            value |= self.memory.get(address + i, self.l2_byte(address + i)) << (8 * i)
        return value

    def write(self, address, size, value, enables=None):
        for i in range(size):
            if enables is None or (enables >> i) & 1:
                self.memory[address + i] = (value >> (8 * i)) & 0xFF
                self.dirty.add(address + i)

    def request(self, op, address, data=0, be=0, wave=0):
        """Apply one accepted request. Returns the 256-bit return data, or None."""
        if is_bad(op, address):
            if not self.error:
                self.error_address, self.error_wave, self.error_op = address, wave, op
            self.error = True
            return None
        if op == STORE:
            self.write(address & ~7, 8, data, be)
            return None
        size = access_size(op)
        old = self.read(address, size)
        if is_atomic(op):
            # a failing CAS32 rewrites its old value, so its bytes turn dirty too
            self.write(address, size, atomic_result(op, old, data))
        return old

    def accept(self, requests):
        """Apply the requests accepted at one edge, as (port, op, address, data, be, wave).

        Two requests of one edge that touch the same bytes, one of them writing, may be
        performed in either order, so the model makes no prediction for them.
        """
        for i, first in enumerate(requests):
            for second in requests[i + 1:]:
                bytes_a, writes_a = touched_bytes(first[1], first[2], first[4])
                bytes_b, writes_b = touched_bytes(second[1], second[2], second[4])
                if (writes_a or writes_b) and bytes_a & bytes_b:
                    raise ValueError("overlapping requests at one edge have no defined order")
        return [self.request(op, address, data, be, wave) for _, op, address, data, be, wave in requests]

    def sweep(self, invalidate):
        """Write every dirty half-line to L2 with its byte mask. Returns the beats."""
        halves = {}
        for address in self.dirty:
            base = address & ~(HALF_BYTES - 1)
            halves.setdefault(base, 0)
            halves[base] |= 1 << (address - base)
        beats = []
        for base in sorted(halves):
            mask = halves[base]
            data = self.read(base, HALF_BYTES)
            for i in range(HALF_BYTES):
                if (mask >> i) & 1:
                    self.l2[base + i] = (data >> (8 * i)) & 0xFF
            beats.append((base >> 5, data, mask))
        self.last_sweep_lines = len({base >> 6 for base in halves})
        self.dirty.clear()
        if invalidate:
            self.memory = dict(self.l2)
        return beats

    def core_reset(self):
        """rst_n alone: every line invalid, so unswept stores are lost, and registers reset."""
        self.memory = dict(self.l2)
        self.dirty.clear()
        self.error = False
        self.error_address, self.error_wave, self.error_op = None, 0, 0
        self.last_sweep_lines = 0
        self.wave_pending.clear()
        self.bank_counts.clear()

    def register_read(self, offset):
        """AXI read of a register, chosen by offset[11:2]. Returns (data, resp)."""
        offset &= ~3
        if offset == REG_CTRL:
            return 0, RESP_OKAY
        if offset == REG_STATUS:
            return (STATUS_ERROR if self.error else 0), RESP_OKAY
        if offset == REG_ERROR_ADDR_LO:
            return (self.error_address or 0) & 0xFFFFFFFF, RESP_OKAY
        if offset == REG_ERROR_ADDR_HI:
            high = ((self.error_address or 0) >> 32) & 0xFF
            return high | (self.error_wave << 8) | (self.error_op << 16), RESP_OKAY
        if offset == REG_SWEEP_LINES:
            return self.last_sweep_lines, RESP_OKAY
        if offset == REG_ID:
            return ID_VALUE, RESP_OKAY
        if REG_WAVE_PENDING <= offset < REG_WAVE_PENDING + 128:
            return self.wave_pending.get((offset - REG_WAVE_PENDING) // 4, 0), RESP_OKAY
        if REG_BANK_COUNTS <= offset < REG_BANK_COUNTS + 64:
            return self.bank_counts.get(offset - REG_BANK_COUNTS, 0), RESP_OKAY
        return 0, RESP_SLVERR

    def register_write(self, offset, data):
        """AXI write of a register, whole whatever the strobes. Returns resp."""
        offset &= ~3
        if offset == REG_CTRL:
            if data & CTRL_INVALIDATE:
                self.sweep(invalidate=True)
            elif data & CTRL_WRITEBACK:
                self.sweep(invalidate=False)
            if data & CTRL_CLEAR_COUNTS:
                self.bank_counts.clear()
            return RESP_OKAY
        if offset == REG_STATUS:
            if data & STATUS_ERROR:
                self.error = False
            return RESP_OKAY
        if self.register_read(offset)[1] == RESP_OKAY:
            return RESP_OKAY
        return RESP_SLVERR


# stream files

KIND_NONE, KIND_RETURN, KIND_DROPPED = 0, 1, 2


def stream_line(port, op, wave, dest, be, address, data, kind, expect):
    return (f"{port:x} {op:02x} {wave:02x} {dest:02x} {be:02x} {address:010x} "
            f"{data:016x} {kind:x} {expect:016x}")


class Stream:
    """A request stream with the returns the model expects, in acceptance order."""

    def __init__(self, cache):
        self.cache = cache
        self.lines = []
        self.next_tag = 0

    def add(self, port, op, address, data=0, be=0, wave=None):
        tag = self.next_tag
        self.next_tag += 1
        if wave is None:
            wave = (tag >> 7) & 31
        dest = tag & 127
        result = self.cache.request(op, address, data, be, wave)
        if is_bad(op, address):
            kind = KIND_DROPPED
        elif result is None:
            kind = KIND_NONE
        else:
            kind = KIND_RETURN
        self.lines.append(stream_line(port, op, wave, dest, be, address, data, kind, result or 0))

    def write(self, path, title):
        header = [f"// generated by model/scache_model.py: {title}",
                  "// port op wave dest be addr data kind(0 none, 1 return, 2 dropped) expected"]
        path.write_text("\n".join(header + self.lines) + "\n")


def random_operand(rng, bits):
    """Operands that reach the signed and unsigned edges often."""
    choice = rng.getrandbits(3)
    top = 1 << (bits - 1)
    if choice == 0:
        return top
    if choice == 1:
        return top - 1
    if choice == 2:
        return (1 << bits) - 1
    if choice == 3:
        return rng.getrandbits(4)
    return rng.getrandbits(bits)


def atomics_stream(seed=1, count=600):
    """Mixed atomics, stores and loads on a few shared rows, from both ports."""
    rng = random.Random(seed)
    cache = Cache()
    stream = Stream(cache)

    # both halves of one line and half 0 of another line of the same set in bank 2, and one row in bank 5
    rows = [line_address(0x1A0, 3, 2), line_address(0x1A0, 3, 2) + 32,
            line_address(0x2B1, 3, 2), line_address(0x077, 9, 5) + 32]
    atomic_ops = [SWAP32, SWAP64, CAS32] + list(range(ATOMIC32_BASE, ATOMIC64_BASE + 8))
    for _ in range(count):
        port = rng.getrandbits(1)
        row = rows[rng.getrandbits(2)]
        pick = rng.getrandbits(4)
        if pick < 10:
            op = atomic_ops[rng.getrandbits(5) % len(atomic_ops)]
            size = access_size(op)
            address = row + size * (rng.getrandbits(5) % (HALF_BYTES // size))
            if op == CAS32:
                # half of the compares are made to succeed
                old = cache.read(address, 4)
                compare = old if rng.getrandbits(1) else random_operand(rng, 32)
                data = (random_operand(rng, 32) << 32) | compare
            else:
                data = random_operand(rng, 64) if size == 8 else random_operand(rng, 32)
            stream.add(port, op, address, data)
        elif pick < 13:
            address = row + 8 * rng.getrandbits(2)
            stream.add(port, STORE, address, rng.getrandbits(64), rng.getrandbits(8))
        else:
            op = [LOAD4, LOAD8, LOAD16, LOAD32][rng.getrandbits(2)]
            size = LOAD_SIZES[op]
            address = row + size * (rng.getrandbits(5) % (HALF_BYTES // size))
            stream.add(port, op, address)
    return stream


def opcodes_stream():
    """Every opcode at every alignment of its size, good and bad, on two banks."""
    cache = Cache()
    stream = Stream(cache)
    port = 0
    for op in range(32):
        base = line_address(0x0C3, 6, 1 if op < ATOMIC32_BASE else 4)
        size = access_size(op) or 8
        for offset in sorted({0, 1, 3, size // 2, size - 1, HALF_BYTES + size}):
            address = base + offset
            if op == STORE:
                stream.add(port, op, address, 0x0123456789ABCDEF ^ offset, 0xA5 >> (offset & 3))
            else:
                stream.add(port, op, address, 0x8000000180000001 + offset)
            port ^= 1
    return stream


def check_examples():
    """The worked examples of the Interface document, replayed on the model."""
    assert (bank_of(0x2AC8), set_of(0x2AC8), tag_of(0x2AC8)) == (3, 5, 1)

    cache = Cache()
    cache.request(STORE, 0x2AC8, 0x1122334455667788, 0xFF)
    cache.request(STORE, 0x4000, 0x0123456789ABCDEF, 0x0F)
    cache.request(STORE, 0x4038, 0x0123456789ABCDEF, 0xF0)
    beats = [(half, mask) for half, _, mask in cache.sweep(invalidate=False)]
    assert beats == [(0x156, 0x0000FF00), (0x200, 0x0000000F), (0x201, 0xF0000000)], beats
    assert cache.register_read(REG_SWEEP_LINES) == (2, RESP_OKAY)
    assert cache.read(0x2AC8, 8) == 0x1122334455667788

    # a failing CAS32 leaves the word alone but marks it dirty
    cache.request(CAS32, 0x4010, 0x5555555500000000 | (cache.read(0x4010, 4) ^ 1))
    assert cache.sweep(invalidate=True)[0][2] == 0x000F0000
    assert cache.register_read(0x014) == (0, RESP_SLVERR)
    try:
        cache.accept([(0, STORE, 0x4000, 1, 0x01, 0), (1, LOAD4, 0x4000, 0, 0, 1)])
        raise AssertionError("overlapping requests at one edge were given an order")
    except ValueError:
        pass
    print("model: examples of the Interface document hold")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default="tests/cases", help="folder for the stream files")
    parser.add_argument("--check", action="store_true", help="replay the documented examples and stop")
    arguments = parser.parse_args()
    if arguments.check:
        check_examples()
        return
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    atomics_stream().write(out / "atomics.hex", "mixed atomics on shared rows, seed 1")
    opcodes_stream().write(out / "opcodes.hex", "every opcode at every alignment")


if __name__ == "__main__":
    main()
