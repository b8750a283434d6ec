#!/usr/bin/env python3
"""Reference model of Tamarack-SAC as seen at its ports.

The model follows the interface specification: it turns the lookups of each SA, in
the order the block accepted them, into the contexts the block must send.  Timing,
the order between SAs and the cache organisation are left out, since the
specification leaves them free; a refetch returns the number that the write-back
stored, so an SA's numbers run on whether or not its line was evicted.

Run as a script it writes the random case of the testbench into tests/cases/.
"""

import argparse
import random
import sys

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
GOLDEN = 0x9E3779B97F4A7C15

STATUS_OK = 0
STATUS_CORRECTED = 1
STATUS_UNCORRECTABLE = 2
STATUS_FILL_ERROR = 3
STATUS_MALFORMED = 4

SETS = 128

# ID and ERR_INJECT
ID_BASE = 0x5AC0_0000
INJECT_SINGLE = 1 << 16
INJECT_DOUBLE = 1 << 17
INJECT_FIELDS = 0x0003_7F7F

# tags of the SA pool that the bench draws from; sa_index = tag << 7 | set
POOL_TAGS = [
    0x00000, 0x00001, 0x1FFFF, 0x0AAAA, 0x15555, 0x00006, 0x10000, 0x0F0F0,
    0x12345, 0x1E1E1, 0x00100, 0x08000, 0x13579, 0x02468, 0x1FFFE, 0x0C3C3,
]


def finalize64(value):
    """splitmix64 finalizer, the same function as the bench's."""
    z = value & MASK64
    z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
    return z ^ (z >> 31)


def base_record(seed, sa_index):
    """The 256-bit SA record that the bench's memory holds at start, record byte k in bits 8k+7:8k."""
    record = 0
    for word in range(4):
        record |= finalize64(seed + GOLDEN * (4 * sa_index + word + 1)) << (64 * word)
    return record


def pool_sa(tag_index, set_index):
    return (POOL_TAGS[tag_index] << 7) | set_index


class Record:
    """Fields of a 32-byte SA record."""

    def __init__(self, value):
        self.key = value & ((1 << 128) - 1)
        self.sequence = (value >> 128) & MASK64
        self.salt = (value >> 192) & MASK32
        self.policy = (value >> 224) & 0xF
        self.direction = (value >> 232) & 1

    @classmethod
    def build(cls, key, sequence, salt, policy, direction):
        value = key | (sequence << 128) | (salt << 192) | (policy << 224) | (direction << 232)
        return cls(value)


def lookup_word(sa_index, tag, outbound, reserved=0):
    return (sa_index & 0xFFFFFF) | ((tag & MASK32) << 24) | ((outbound & 1) << 56) | ((reserved & 0x7F) << 57)


def split_lookup(word):
    return word & 0xFFFFFF, (word >> 24) & MASK32, (word >> 56) & 1, (word >> 57) & 0x7F


def context_word(key, sequence, salt, direction, policy, status, sa_index, tag):
    return (key | (sequence << 128) | (salt << 192) | (direction << 224) | (policy << 225) | (status << 229)
            | (sa_index << 232) | (tag << 256))


def split_context(word):
    return {
        "key": word & ((1 << 128) - 1),
        "sequence": (word >> 128) & MASK64,
        "salt": (word >> 192) & MASK32,
        "direction": (word >> 224) & 1,
        "policy": (word >> 225) & 0xF,
        "status": (word >> 229) & 7,
        "sa_index": (word >> 232) & 0xFFFFFF,
        "packet_tag": (word >> 256) & MASK32,
    }


def initial_counter_block(salt, sequence, direction):
    """T1: salt, sequence number and direction bit from the top, zero below."""
    return (salt << 96) | (sequence << 32) | (direction << 31)


def extend_inbound(stored, received):
    """Returns (context number, new stored number) for an inbound packet's low word."""
    distance = (received - stored) & MASK32
    if distance & (1 << 31):
        distance -= 1 << 32
    extended = (stored + distance) & MASK64
    return extended, extended if distance > 0 else stored


class SaState:
    def __init__(self, record):
        self.record = Record(record)
        self.stored = self.record.sequence
        self.key_error = None


class SacModel:
    """Per-SA behaviour of the cache.

    error_sas: SAs whose record reads are answered with SLVERR or DECERR.
    version: the block version in ID, 1 for releases 1.0 to 1.4 and 2 for release 1.5.
    """

    def __init__(self, seed, error_sas=(), version=1):
        self.seed = seed
        self.error_sas = set(error_sas)
        self.version = version
        self.states = {}
        self.err_inject = 0

    def id_value(self):
        return ID_BASE | self.version

    def inject_refused(self, value):
        """From version 2 a DOUBLE write with bit A equal to bit B is answered ERROR and ignored."""
        return self.version >= 2 and bool(value & INJECT_DOUBLE) and (value & 0x7F) == ((value >> 8) & 0x7F)

    def write_err_inject(self, value):
        """The AHB response to a write of ERR_INJECT, "OKAY" or "ERROR"."""
        if self.inject_refused(value):
            return "ERROR"
        self.err_inject = value & INJECT_FIELDS
        return "OKAY"

    def read_err_inject(self):
        return self.err_inject

    def fill(self, sa_index):
        """A read of the SA's record is answered and its key installed with the armed error, if any.

        A read answered with an error installs nothing, so the arm bits wait for the next install.
        """
        if sa_index in self.error_sas:
            return
        value = self.err_inject
        bit_a, bit_b = value & 0x7F, (value >> 8) & 0x7F
        if value & (INJECT_SINGLE | INJECT_DOUBLE):
            self.inject_key_error(sa_index, bit_a, bit_b if value & INJECT_DOUBLE else None)
        else:
            self.state(sa_index).key_error = None
        self.err_inject &= ~(INJECT_SINGLE | INJECT_DOUBLE)

    def state(self, sa_index):
        if sa_index not in self.states:
            self.states[sa_index] = SaState(base_record(self.seed, sa_index))
        return self.states[sa_index]

    def set_record(self, sa_index, record):
        self.states[sa_index] = SaState(record.key | (record.sequence << 128) | (record.salt << 192)
                                        | (record.policy << 224) | (record.direction << 232))

    def inject_key_error(self, sa_index, bit_a, bit_b=None):
        """A fill of the SA installed its key with bit A (and B) inverted.

        With B equal to A only bit A is inverted, which is a single-bit error.
        """
        self.state(sa_index).key_error = (bit_a, None if bit_b == bit_a else bit_b)

    def lookup(self, word):
        sa_index, tag, outbound, reserved = split_lookup(word)
        if reserved:
            return context_word(0, 0, 0, 0, 0, STATUS_MALFORMED, sa_index, tag)
        if sa_index in self.error_sas:
            return context_word(0, 0, 0, 0, 0, STATUS_FILL_ERROR, sa_index, tag)
        state = self.state(sa_index)
        if outbound:
            sequence = (state.stored + 1) & MASK64
            state.stored = sequence
        else:
            sequence, state.stored = extend_inbound(state.stored, tag)
        key = state.record.key
        status = STATUS_OK
        if state.key_error is not None:
            bit_a, bit_b = state.key_error
            if bit_b is None:
                status = STATUS_CORRECTED
            else:
                status = STATUS_UNCORRECTABLE
                key ^= (1 << bit_a) | (1 << bit_b)
        record = state.record
        return context_word(key, sequence, record.salt, record.direction, record.policy, status, sa_index, tag)


# random case for the bench

def inbound_tag(rng, stored):
    low = stored & MASK32
    pick = rng.randrange(100)
    if pick < 45:
        return (low + 1) & MASK32
    if pick < 70:
        return (low + rng.randint(2, 40)) & MASK32
    if pick < 78:
        return low
    if pick < 90:
        return (low - rng.randint(1, 40)) & MASK32
    if pick < 93:
        return (low + 0x7FFFFFFF) & MASK32
    if pick < 96:
        return (low + 0x80000000) & MASK32
    if pick < 98:
        return (low + 0x80000001) & MASK32
    return rng.getrandbits(32)


def generate(seed, count):
    """Random lookups over hot SAs and crowded sets, with their expected contexts."""
    rng = random.Random(seed)
    table_seed = rng.getrandbits(64)
    hot = [pool_sa(tag, set_index) for tag in range(2) for set_index in range(24)]
    cold = [pool_sa(tag, set_index) for tag in range(2, 9) for set_index in range(24, 40)]
    errors = rng.sample(cold, 4) + rng.sample(hot, 2)
    model = SacModel(table_seed, errors)
    lookups = []
    serial = 0
    for _ in range(count):
        sa_index = rng.choice(cold) if rng.randrange(100) < 30 else rng.choice(hot)
        if sa_index not in model.error_sas and rng.randrange(100) < 3:
            word = lookup_word(sa_index, rng.getrandbits(32), rng.getrandbits(1), rng.randint(1, 127))
        elif rng.randrange(100) < 60:
            serial += 1
            word = lookup_word(sa_index, serial, 1)
        else:
            word = lookup_word(sa_index, inbound_tag(rng, model.state(sa_index).stored), 0)
        lookups.append((word, model.lookup(word)))
    return table_seed, errors, lookups


def write_case(prefix, seed, count, command):
    table_seed, errors, lookups = generate(seed, count)
    header = "// Generated by model/sac_model.py ({}). Do not edit.\n".format(command)
    with open(prefix + "_params.hex", "w") as params:
        params.write(header)
        params.write("// record seed, lookups, error SAs, then the error SAs\n")
        params.write("{:016x}\n{:016x}\n{:016x}\n".format(table_seed, len(lookups), len(errors)))
        for sa_index in errors:
            params.write("{:016x}\n".format(sa_index))
    with open(prefix + "_lookups.hex", "w") as table:
        table.write(header)
        table.write("// expected context (288 bits), then the lookup word (64 bits)\n")
        for word, context in lookups:
            table.write("{:072x}{:016x}\n".format(context, word))


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=3000)
    parser.add_argument("--prefix", default="tests/cases/random")
    args = parser.parse_args(argv)
    command = "python3 model/sac_model.py --seed {} --count {} --prefix {}".format(args.seed, args.count, args.prefix)
    write_case(args.prefix, args.seed, args.count, command)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
