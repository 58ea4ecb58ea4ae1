"""Reference model of the delta-encode engine, bit-exact on the instruction stream."""

import sys

BLOCK = 4096
WINDOW = 16
LAST_PROBE = BLOCK - WINDOW
BUCKETS = 128
WAYS = 4
ADD_BYTES = 12
ADD_TRIGGER = 28
BACK_MAX = 16

NOP = 0
ADD = 1
COPY = 2
RUN = 3
END = 4

SELF = 0
HERE = 1
NEAR0 = 2
SAME0 = 6

EXPANSION = (
    0x428A2F98, 0x71374491, 0xB5C0FBCF, 0xE9B5DBA5,
    0x3956C25B, 0x59F111F1, 0x923F82A4, 0xAB1C5ED5,
)

MASK32 = 0xFFFFFFFF


def rotl(value, amount):
    amount %= 32
    return ((value << amount) | (value >> (32 - amount))) & MASK32


def expand(byte):
    result = 0
    for bit in range(8):
        if (byte >> bit) & 1:
            result ^= EXPANSION[bit]
    return result


def fingerprint(window):
    result = 0
    for index, byte in enumerate(window):
        result ^= rotl(expand(byte), WINDOW - 1 - index)
    return result


def roll(value, byte_out, byte_in):
    return rotl(value, 1) ^ rotl(expand(byte_out), WINDOW) ^ expand(byte_in)


def bucket_of(value):
    return value & 0x7F


def tag_of(value):
    return (value >> 7) & 0xFF


def word(opcode, tag, length, mode=0, payload=0):
    return (opcode << 125) | (tag << 117) | (length << 104) | (mode << 96) | payload


def fields(value):
    return {
        "opcode": (value >> 125) & 0x7,
        "tag": (value >> 117) & 0xFF,
        "length": (value >> 104) & 0x1FFF,
        "reserved": (value >> 99) & 0x1F,
        "mode": (value >> 96) & 0x7,
        "payload": value & ((1 << 96) - 1),
    }


def build_index(ref):
    buckets = [[] for _ in range(BUCKETS)]
    for block in range(BLOCK // WINDOW):
        value = fingerprint(ref[WINDOW * block:WINDOW * block + WINDOW])
        entries = buckets[bucket_of(value)]
        if len(entries) < WAYS:
            entries.append((tag_of(value), block))
    return buckets


class AddressCache:
    def __init__(self):
        self.near = [0] * 4
        self.next_slot = 0
        self.same = [0] * 256

    def encode(self, addr, here):
        best_value = addr
        best_mode = SELF
        if here - addr < best_value:
            best_value = here - addr
            best_mode = HERE
        for slot in range(4):
            distance = addr - self.near[slot]
            if 0 <= distance < best_value:
                best_value = distance
                best_mode = NEAR0 + slot
        if self.same[addr % 256] == addr and addr % 256 < best_value:
            best_value = addr % 256
            best_mode = SAME0
        self.near[self.next_slot] = addr
        self.next_slot = (self.next_slot + 1) % 4
        self.same[addr % 256] = addr
        return best_mode, best_value

    def decode(self, mode, value, here):
        if mode == SELF:
            addr = value
        elif mode == HERE:
            addr = here - value
        elif NEAR0 <= mode < SAME0:
            addr = self.near[mode - NEAR0] + value
        elif mode == SAME0:
            addr = self.same[value]
        else:
            raise ValueError(f"bad address mode {mode}")
        self.near[self.next_slot] = addr
        self.next_slot = (self.next_slot + 1) % 4
        self.same[addr % 256] = addr
        return addr


def encode(ref, tgt, tag, run_en=True, cache_en=True):
    ref = bytes(ref)
    tgt = bytes(tgt)
    if len(ref) != BLOCK or len(tgt) != BLOCK:
        raise ValueError("blocks are 4096 bytes")
    buckets = build_index(ref)
    cache = AddressCache()
    words = []

    def flush(start, stop):
        while start < stop:
            count = min(ADD_BYTES, stop - start)
            payload = int.from_bytes(tgt[start:start + count], "little")
            words.append(word(ADD, tag, count, payload=payload))
            start += count

    position = 0
    literal = 0
    while position <= LAST_PROBE:
        window = tgt[position:position + WINDOW]
        value = fingerprint(window)
        hit = None
        for entry_tag, block in buckets[bucket_of(value)]:
            if entry_tag == tag_of(value):
                if ref[WINDOW * block:WINDOW * block + WINDOW] == window:
                    hit = WINDOW * block
                break

        if hit is not None:
            back = 0
            while (back < BACK_MAX and position - back - 1 >= literal and hit - back - 1 >= 0
                   and tgt[position - back - 1] == ref[hit - back - 1]):
                back += 1
            room = min(BLOCK - position, BLOCK - hit)
            forward = WINDOW
            while forward < room and tgt[position + forward] == ref[hit + forward]:
                forward += 1
            flush(literal, position - back)
            addr = hit - back
            here = BLOCK + position - back
            if cache_en:
                mode, encoded = cache.encode(addr, here)
            else:
                mode, encoded = SELF, addr
            words.append(word(COPY, tag, back + forward, mode, encoded))
            position += forward
            literal = position
            continue

        if run_en and window == bytes([window[0]]) * WINDOW:
            length = WINDOW
            while position + length < BLOCK and tgt[position + length] == window[0]:
                length += 1
            flush(literal, position)
            words.append(word(RUN, tag, length, payload=window[0]))
            position += length
            literal = position
            continue

        position += 1
        if position - literal >= ADD_TRIGGER:
            flush(literal, literal + ADD_BYTES)
            literal += ADD_BYTES

    flush(literal, BLOCK)
    words.append(word(END, tag, 0, payload=len(words)))
    return words


def decode(ref, words):
    cache = AddressCache()
    out = bytearray()
    count = 0
    for index, value in enumerate(words):
        item = fields(value)
        if item["opcode"] == ADD:
            out += item["payload"].to_bytes(12, "little")[:item["length"]]
        elif item["opcode"] == COPY:
            addr = cache.decode(item["mode"], item["payload"], BLOCK + len(out))
            out += bytes(ref[addr:addr + item["length"]])
        elif item["opcode"] == RUN:
            out += bytes([item["payload"] & 0xFF]) * item["length"]
        elif item["opcode"] == END:
            if index != len(words) - 1 or item["payload"] != count:
                raise ValueError("END word out of place or with a wrong count")
            return bytes(out)
        else:
            raise ValueError(f"unexpected opcode {item['opcode']}")
        count += 1
    raise ValueError("no END word")


def self_test():
    import random
    generator = random.Random(1)
    cases = []
    ref = bytes(generator.randrange(256) for _ in range(BLOCK))
    cases.append((ref, bytes(generator.randrange(256) for _ in range(BLOCK))))
    cases.append((ref, ref))
    cases.append((ref, ref[16:] + ref[:16]))
    cases.append((ref, bytes(20) + ref[20:]))
    record = bytes(range(1, 9)) * (BLOCK // 8)
    changed = bytearray(record)
    changed[4087] ^= 0xFF
    cases.append((record, bytes(changed)))
    cases.append((ref, bytes(100) + ref[100:3000] + bytes([7]) * 1096))
    for ref_block, tgt_block in cases:
        for run_en in (True, False):
            for cache_en in (True, False):
                words = encode(ref_block, tgt_block, 5, run_en, cache_en)
                if decode(ref_block, words) != tgt_block:
                    raise AssertionError("decode differs from the target")
    words = encode(record, bytes(changed), 0)
    tail = [fields(value) for value in words[-3:]]
    if tail[0]["opcode"] != COPY or tail[0]["length"] != 4087 or tail[1]["opcode"] != ADD:
        raise AssertionError("positions past 4080 started a COPY")
    print("model self-test passed")


if __name__ == "__main__":
    self_test()
    sys.exit(0)
