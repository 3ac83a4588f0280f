#!/usr/bin/env python3
"""GMP mapper reference model."""

import argparse
import random
import sys

FRAME_WORDS = 956
ROW_WORDS = 239
PAYLOAD_WORDS = 950
PAYLOAD_BYTES = 15200
CM_HIGH = 941
CM_LOW = 940
FILL_THRESHOLD = 128

# IEEE 802.3 Table 82-2, M0 M1 M2 by PCS lane
MARKERS = [
    (0xC1, 0x68, 0x21), (0x9D, 0x71, 0x8E), (0x59, 0x4B, 0xE8), (0x4D, 0x95, 0x7B),
    (0xF5, 0x07, 0x09), (0xDD, 0x14, 0xC2), (0x9A, 0x4A, 0x26), (0x7B, 0x45, 0x66),
    (0xA0, 0x24, 0x76), (0x68, 0xC9, 0xFB), (0xFD, 0x6C, 0x99), (0xB9, 0x91, 0x55),
    (0x5C, 0xB9, 0xB2), (0x1A, 0xF8, 0xBD), (0x83, 0xC7, 0xCA), (0x35, 0x36, 0xCD),
    (0xC4, 0x31, 0x4C), (0xAD, 0xD6, 0xB7), (0x5F, 0x66, 0x2A), (0xC0, 0xF0, 0xE5),
]

LOCAL_FAULT = 0x0000_0000_0100_004B
MASK_58 = (1 << 58) - 1

# Client side: after a client reset the first block starts with bit 0 of the byte that each stream
# samples at this clk_rx edge, counting the first edge that samples rst_rx_n high as edge 1
FIRST_BLOCK_EDGE = 2
LOCK_HEADERS = 64
MARKER_MISSES = 4
AM_INTERVAL_MINIMUM = 64

# Register map
IDENTIFIER = 0x474D50
REVISION = 0x02
ADDRESS_ID = 0x0000
ADDRESS_CORE_STATUS = 0x0014
ADDRESS_ALIGN_LOSS = 0x0020
COUNTER_MAXIMUM = 0xFFFF


def crc(data, width, poly, bits):
    """Bitwise CRC, zero start, most significant bit first."""
    value = 0
    top = 1 << (width - 1)
    for i in range(bits - 1, -1, -1):
        feedback = bool(value & top) ^ bool((data >> i) & 1)
        value = (value << 1) & ((1 << width) - 1)
        if feedback:
            value ^= poly
    return value


def crc8(data16):
    return crc(data16, 8, 0x0D, 16)


def crc5(data10):
    return crc(data10, 5, 0x03, 10)


# Planted fault of the self-test: invert the pattern in the new value instead of the previous one
PLANT_JC_BASE = False


def jc_cm(previous, next_cm):
    """JC1, JC2, JC3 announcing next_cm after previous. A change of one sends the previous value
    with its I or D bits inverted (ITU-T G.709, Annex D)."""
    value = next_cm & 0x3FFF
    base = next_cm if PLANT_JC_BASE else previous
    increment = decrement = 0
    if next_cm == previous + 1:
        increment = 1
        value = (base & 0x3FFF) ^ 0x2AAA
    elif next_cm == previous - 1:
        decrement = 1
        value = (base & 0x3FFF) ^ 0x1555
    elif next_cm != previous:
        increment = decrement = 1
    word = (value << 2) | (increment << 1) | decrement
    return [word >> 8, word & 0xFF, crc8(word)]


def jc_sum(total):
    """JC4, JC5, JC6 announcing the sum."""
    value = total & 0x3FF
    return [value >> 5, value & 0x1F, crc5(value)]


def decode_cm(previous, jc1, jc2, jc3):
    """Cm announced by JC1 to JC3, or None when the bytes break a rule."""
    word = (jc1 << 8) | jc2
    if crc8(word) != jc3:
        return None
    raw = word >> 2
    increment = (word >> 1) & 1
    decrement = word & 1
    if increment and not decrement:
        value = raw ^ 0x2AAA
        return previous + 1 if value == previous else None
    if decrement and not increment:
        value = raw ^ 0x1555
        return previous - 1 if value == previous else None
    if increment and decrement:
        return raw if raw not in (previous - 1, previous, previous + 1) else None
    return raw if raw == previous else None


def decode_sum(jc4, jc5, jc6):
    if (jc4 | jc5 | jc6) & 0xE0:
        return None
    value = (jc4 << 5) | jc5
    return value if crc5(value) == jc6 else None


def decide_cm(fill, priming):
    """Cm for the next frame from the store fill, and whether priming goes on."""
    if priming and fill < FILL_THRESHOLD:
        return 0, True
    return (CM_HIGH if fill >= FILL_THRESHOLD else CM_LOW), False


def next_sum(previous, bytes_in, cm_current, cm_next=None):
    """Sum announced at a decision, modulo 1,024; 0 while priming."""
    if cm_current == 0 or cm_next == 0:
        return 0
    return (previous + bytes_in - 16 * cm_current) % 1024


def is_data(j, cm):
    return (j * cm) % PAYLOAD_WORDS < cm


def marker_block(lane, bip):
    m0, m1, m2 = MARKERS[lane]
    payload = bytes([m0, m1, m2, bip, m0 ^ 0xFF, m1 ^ 0xFF, m2 ^ 0xFF, bip ^ 0xFF])
    return (int.from_bytes(payload, "little") << 2) | 0b01


def bip8(block):
    parity = ((block & 1) << 3) | (((block >> 1) & 1) << 4)
    for offset in range(2, 66, 8):
        parity ^= (block >> offset) & 0xFF
    return parity


def scramble(block, state):
    """Scramble block bits 2 to 65; returns the block and the new state."""
    result = block & 3
    for i in range(2, 66):
        out = ((block >> i) & 1) ^ ((state >> 38) & 1) ^ ((state >> 57) & 1)
        state = ((state << 1) | out) & MASK_58
        result |= out << i
    return result, state


def replacement_blocks(count, state=MASK_58):
    """Local fault blocks of the replacement signal from a scrambler state."""
    blocks = []
    for _ in range(count):
        block, state = scramble((LOCAL_FAULT << 2) | 0b01, state)
        blocks.append(block)
    return blocks, state


def pack_blocks(blocks):
    """Cut a 66-bit block stream into 128-bit data words; the remainder stays out."""
    words = []
    bits = 0
    count = 0
    for block in blocks:
        bits |= block << count
        count += 66
        while count >= 128:
            words.append(bits & ((1 << 128) - 1))
            bits >>= 128
            count -= 128
    return words


def build_frame(cm_current, cm_next, total, data_words):
    """956 frame words of one frame; data_words is consumed from its front."""
    jc = jc_cm(cm_current, cm_next) + jc_sum(total)
    payload = bytearray()
    for j in range(1, PAYLOAD_WORDS + 1):
        word = data_words.pop(0) if is_data(j, cm_current) else 0
        payload += word.to_bytes(16, "little")
    frame = []
    offset = 0
    for row in range(4):
        overhead = bytearray(16)
        if row < 3:
            overhead[15] = jc[row]
            overhead[14] = jc[3 + row]
        frame.append(int.from_bytes(overhead, "little"))
        for column in range(1, ROW_WORDS):
            take = 16 if column < ROW_WORDS - 1 else 8
            chunk = payload[offset:offset + take] + bytes(16 - take)
            offset += take
            frame.append(int.from_bytes(chunk, "little"))
    assert offset == PAYLOAD_BYTES and len(frame) == FRAME_WORDS
    return frame


def demap_frame(frame, cm_current):
    """Inverse of build_frame by another route: returns (data words, JC bytes, faults)."""
    faults = []
    jc = [0] * 6
    payload_words = []
    half = None
    for index, word in enumerate(frame):
        row, column = divmod(index, ROW_WORDS)
        if column == 0:
            if row < 3:
                jc[row] = word >> 120
                jc[3 + row] = (word >> 112) & 0xFF
                rest = word & ((1 << 112) - 1)
            else:
                rest = word
            if rest:
                faults.append(f"row {row} overhead bytes not zero")
            continue
        if column == ROW_WORDS - 1:
            if word >> 64:
                faults.append(f"row {row} fixed stuff not zero")
            pieces = [word & ((1 << 64) - 1)]
        else:
            pieces = [word & ((1 << 64) - 1), word >> 64]
        for piece in pieces:
            if half is None:
                half = piece
            else:
                payload_words.append(half | (piece << 64))
                half = None
    if half is not None or len(payload_words) != PAYLOAD_WORDS:
        faults.append("payload area is not 950 words")
    data = []
    for j, word in enumerate(payload_words, start=1):
        if is_data(j, cm_current):
            data.append(word)
        elif word:
            faults.append(f"stuff word {j} not zero")
    return data, jc, faults


def build_frames(blocks, cm_sequence, sums):
    """Frames for a block stream; cm_sequence[i] is Cm of frame i, sums[i] the sum sent in it."""
    words = pack_blocks(blocks)
    needed = sum(cm_sequence[:-1])
    if len(words) < needed:
        raise ValueError(f"stream gives {len(words)} data words, the frames need {needed}")
    frames = []
    for i in range(len(cm_sequence) - 1):
        frames.append(build_frame(cm_sequence[i], cm_sequence[i + 1], sums[i], words))
    return frames


def client_stream(rng, rounds, interval):
    """Mapped client blocks in round order, starting with a marker group."""
    parity = [0] * 20
    blocks = []
    for r in range(rounds):
        for lane in range(20):
            if r % interval == 0:
                block = marker_block(lane, parity[lane])
                parity[lane] = bip8(block)
            else:
                block = (rng.getrandbits(64) << 2) | rng.choice((0b01, 0b10))
                parity[lane] ^= bip8(block)
            blocks.append(block)
    return blocks


def stream_bit(stream, i):
    """rx_data bit that carries bit i of a receive stream's byte."""
    return 40 * (stream // 5) + stream % 5 + 5 * i


def block_lock(bits):
    """Block lock search over a stream's bits from the first block after a client reset.

    Returns (index of the bit that completes the block on which lock is gained, slips), or
    (None, slips) when the bits run out first.
    """
    start = 0
    count = 0
    slips = 0
    while start + 66 <= len(bits):
        valid = bits[start] != bits[start + 1]
        if not valid:
            count = 0
            slips += 1
            start += 67
            continue
        count += 1
        if count == LOCK_HEADERS:
            return start + 65, slips
        start += 66
    return None, slips


def lock_edge(bits):
    """clk_rx edge that samples the last bit of the block on which a stream gains block lock."""
    end, _ = block_lock(bits)
    return None if end is None else FIRST_BLOCK_EDGE + end // 8


def blocks_to_bits(blocks):
    return [(block >> i) & 1 for block in blocks for i in range(66)]


def marker_lane(block):
    """Lane whose marker a block matches, else None; a marker-shaped block of no lane is None."""
    if block & 3 != 0b01:
        return None
    payload = block >> 2
    values = tuple((payload >> (8 * k)) & 0xFF for k in range(8))
    if any(values[4 + k] != values[k] ^ 0xFF for k in range(3)):
        return None
    for lane, marker in enumerate(MARKERS):
        if values[:3] == marker:
            return lane
    return None


def marker_shaped(block):
    """Marker form alone: sync header 10 and M4 to M6 the complements of M0 to M2."""
    payload = block >> 2
    return block & 3 == 0b01 and all(((payload >> (8 * (4 + k))) & 0xFF) == ((payload >> (8 * k)) & 0xFF) ^ 0xFF
                                     for k in range(3))


def marker_search(blocks, interval, match=marker_lane):
    """Marker lock of one stream in block lock, block by block from its first block.

    Returns a list of (block index, event, lane) with events 'candidate', 'lock' and 'loss'.
    """
    events = []
    lane = None
    candidate = False
    locked = False
    misses = 0
    position = 0
    for index, block in enumerate(blocks):
        found = match(block)
        if not locked and not candidate:
            if found is not None:
                lane = found
                candidate = True
                position = 1
                events.append((index, "candidate", lane))
            continue
        if position < interval:
            position += 1
            continue
        position = 1
        if found == lane:
            misses = 0
            if candidate:
                candidate = False
                locked = True
                events.append((index, "lock", lane))
        elif candidate:
            candidate = False
        else:
            misses += 1
            if misses == MARKER_MISSES:
                locked = False
                misses = 0
                events.append((index, "loss", lane))
    return events


def configuration_sequence(writes):
    """Values that the using domains take, in order, from the writes the register port accepts.

    writes holds (address, data) in the order accepted. Each write to CONTROL or AM_INTERVAL
    reaches its domain once and in order, however close the writes come, so the result lists
    every one of them.
    """
    sequence = []
    for address, data in writes:
        if address == 0x0004:
            sequence.append(("CONTROL", data & 1))
        elif address == 0x0008:
            sequence.append(("AM_INTERVAL", max(data & 0xFFFF, AM_INTERVAL_MINIMUM)))
    return sequence


def accepted_edges(requests):
    """Edges at which the register port accepts, from reg_req sampled at each edge out of reset."""
    edges = []
    for edge, request in enumerate(requests):
        if request and not (edges and edges[-1] == edge - 1):
            edges.append(edge)
    return edges


def id_value(revision=REVISION):
    return (IDENTIFIER << 8) | revision


class StatusRegisters:
    """CORE_STATUS and ALIGN_LOSS, one rising edge of clk_reg at a time.

    A loss is taken at the edge where it arrives in the management domain. A read returns the value
    before its edge and clears ALIGN_LOST or the counter there, and a loss on the same edge sets them
    again. Revision 0x01 has no ALIGN_LOST, so bit 2 reads 0.
    """

    def __init__(self, revision=REVISION, plant=None):
        self.revision = revision
        self.plant = plant
        self.align_lost = 0
        self.align_loss = 0

    def edge(self, loss=False, read=None, reset=False, aligned=1, csf=0):
        """Read data of a read accepted at this edge, else None."""
        if reset:
            self.align_lost = 0
            self.align_loss = 0
            return None
        data = None
        if read == ADDRESS_ID:
            data = id_value(self.revision)
        elif read == ADDRESS_CORE_STATUS:
            lost = self.align_lost if self.revision >= 0x02 else 0
            data = (lost << 2) | (csf << 1) | aligned
        elif read == ADDRESS_ALIGN_LOSS:
            data = self.align_loss
        if read == ADDRESS_CORE_STATUS:
            self.align_lost = 0
        if read == ADDRESS_ALIGN_LOSS:
            self.align_loss = 0
        if loss:
            if not (self.plant == "align-lost" and read == ADDRESS_CORE_STATUS):
                self.align_lost = 1
            self.align_loss = min(self.align_loss + 1, COUNTER_MAXIMUM)
        return data


def register_trace(registers, edges, losses=(), reads=None, resets=(), aligned=1, csf=0):
    """Read data by edge over a number of edges; reads maps an edge to an address."""
    reads = reads or {}
    results = {}
    for edge in range(edges):
        data = registers.edge(edge in losses, reads.get(edge), edge in resets, aligned, csf)
        if data is not None:
            results[edge] = data
    return results


class Fault(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise Fault(message)


def self_test(plant):
    rng = random.Random(941)
    checks = 0

    # CRC known answers and a zero remainder over the checked word
    expect(crc8(0x0001) == 0x0D, "CRC-8 of 0001")
    expect(crc5(0x001) == 0x03, "CRC-5 of 001")
    for value in range(1 << 16):
        expect(crc(((value << 8) | crc8(value)), 8, 0x0D, 24) == 0, f"CRC-8 remainder of {value:04x}")
    for value in range(1 << 10):
        expect(crc(((value << 5) | crc5(value)), 5, 0x03, 15) == 0, f"CRC-5 remainder of {value:03x}")
    checks += 2 + (1 << 16) + (1 << 10)

    # JC rules both ways
    global PLANT_JC_BASE
    PLANT_JC_BASE = plant == "jc-base"
    for previous in (0, 939, 940, 941, 942, 5000):
        for next_cm in (0, 939, 940, 941, 942, 16383):
            jc = jc_cm(previous, next_cm)
            if plant == "crc8":
                jc[2] ^= 0x01
            expect(decode_cm(previous, *jc) == next_cm, f"Cm {next_cm} after {previous} does not decode")
            checks += 1
    expect(jc_cm(940, 941)[1] & 0x03 == 0x02, "increment flags")
    expect(jc_cm(941, 940)[1] & 0x03 == 0x01, "decrement flags")
    expect(jc_cm(0, 941)[1] & 0x03 == 0x03, "jump flags")
    expect(jc_cm(941, 941)[1] & 0x03 == 0x00, "no change flags")
    # 941 to 940: 941 with C2, C4, ..., C14 inverted and DI; 940 to 941: 940 with C1, C3, ..., C13 inverted and II
    expect(jc_cm(941, 940)[:2] == [0x5B, 0xE1], "JC1 and JC2 of 941 to 940")
    expect(jc_cm(940, 941)[:2] == [0xA4, 0x1A], "JC1 and JC2 of 940 to 941")
    for total in range(1024):
        jc = jc_sum(total)
        if plant == "crc5":
            jc[2] ^= 0x01
        expect(decode_sum(*jc) == total, f"sum {total} does not decode")
    checks += 4 + 1024

    # Cm decision and sum rules
    expect(decide_cm(127, True) == (0, True), "priming below the threshold")
    expect(decide_cm(128, True) == (941, False), "priming ends at the threshold")
    expect(decide_cm(127, False) == (940, False), "low fill")
    expect(decide_cm(200, False) == (941, False), "high fill")
    expect(next_sum(0, 15049, 941) == (15049 - 15056) % 1024, "sum rule")
    expect(next_sum(0, 15049, 0, 941) == 0, "sum while the frame carries Cm 0")
    expect(next_sum(300, 15049, 941, 0) == 0, "sum when priming starts again")
    checks += 5

    # Replacement signal starts from the all-ones scrambler state
    blocks, _ = replacement_blocks(3)
    state = MASK_58
    for block in blocks:
        expect(block & 3 == 0b01, "replacement sync header")
        plain = block & 3
        for i in range(2, 66):
            bit = (block >> i) & 1
            plain |= (bit ^ ((state >> 38) & 1) ^ ((state >> 57) & 1)) << i
            state = ((state << 1) | bit) & MASK_58
        expect(plain >> 2 == LOCAL_FAULT, "replacement descrambles to local fault")
    checks += 3

    # Whole frames at Cm 940 and 941
    sequence = [941, 940, 941, 941, 940]
    blocks = client_stream(rng, 400, 16)
    words = pack_blocks(blocks)
    sums = [rng.randrange(1024) for _ in sequence]
    frames = build_frames(blocks, sequence, sums)
    if plant == "frame":
        frames[1][300] ^= 1 << 77
    if plant == "stuff":
        frames[0][238] |= 1 << 100
    position = 0
    for i, frame in enumerate(frames):
        data, jc, faults = demap_frame(frame, sequence[i])
        expect(not faults, f"frame {i}: {faults}")
        expect(len(data) == sequence[i], f"frame {i}: {len(data)} data words at Cm {sequence[i]}")
        expect(data == words[position:position + len(data)], f"frame {i}: data words differ from the stream")
        position += len(data)
        expect(decode_cm(sequence[i], *jc[:3]) == sequence[i + 1], f"frame {i}: Cm announcement")
        expect(decode_sum(*jc[3:]) == sums[i], f"frame {i}: sum announcement")
        stuff = [j for j in range(1, PAYLOAD_WORDS + 1) if not is_data(j, sequence[i])]
        expect(len(stuff) == PAYLOAD_WORDS - sequence[i], f"frame {i}: stuff count")
        checks += 6
    # Payload word 238 straddles rows 0 and 1 by direct placement
    index = sum(is_data(j, 941) for j in range(1, 239)) - 1
    expect(is_data(238, 941), "payload word 238 carries data at Cm 941")
    low = (1 << 64) - 1
    expect(frames[0][238] & low == words[index] & low, "payload word 238 low half at the end of row 0")
    expect(frames[0][240] & low == words[index] >> 64, "payload word 238 high half at the start of row 1")
    checks += 3

    # Client stream starts with a marker group of the lanes in order
    for lane in range(20):
        expect(blocks[lane] == marker_block(lane, 0), f"marker of lane {lane}")
    checks += 20

    # The first block after a client reset starts at edge 2, so valid headers lock on the 64th block
    lane_blocks = blocks[3::20][:80]
    bits = blocks_to_bits(lane_blocks)
    if plant == "first-block":
        bits = [0] * 16 + bits
    expect(lock_edge(bits) == FIRST_BLOCK_EDGE + 64 * 66 // 8 - 1, f"block lock at edge {lock_edge(bits)}")
    expect(block_lock(bits)[1] == 0, "slips from the first block")
    early = [rng.getrandbits(1) for _ in range(16)] + bits
    expect(lock_edge(early) is None or lock_edge(early) >= FIRST_BLOCK_EDGE + 80 * 66 // 8,
           "a stream taken 16 bits early locks within 80 blocks")
    expect(stream_bit(0, 0) == 0 and stream_bit(7, 3) == 57 and stream_bit(19, 7) == 159, "stream bits of rx_data")
    checks += 4

    # Marker search: marker-shaped blocks of no lane start and confirm nothing
    interval = 16
    stream = client_stream(rng, 6 * interval, interval)[5::20]
    decoy = marker_block(5, 0) ^ (1 << 6) ^ (1 << 38)
    expect(marker_shaped(decoy) and marker_lane(decoy) is None, "decoy form")
    with_decoys = list(stream)
    for index in range(4, len(with_decoys), 8):
        with_decoys[index] = decoy
    with_decoys[interval] = decoy
    match = marker_lane
    if plant == "decoy":
        match = lambda block: 0 if marker_shaped(block) and marker_lane(block) is None else marker_lane(block)
    events = marker_search(with_decoys, interval, match)
    expect(events[:3] == [(0, "candidate", 5), (2 * interval, "candidate", 5), (3 * interval, "lock", 5)],
           f"decoys while searching: {events[:3]}")
    in_lock = list(stream)
    for k in range(2, 6):
        in_lock[k * interval] = decoy
    events = marker_search(in_lock, interval, match)
    expect((5 * interval, "loss", 5) in events, f"four decoys at the marker positions: {events}")
    checks += 3

    # Every write to CONTROL reaches the core in order, back to back after a quiet spell too
    requests = [0] * 20 + [1, 1, 0, 1, 1, 0]
    edges = accepted_edges(requests)
    expect(edges == [20, 23], f"accepted edges {edges}")
    writes = [(0x0004, 1), (0x0004, 0), (0x0008, 3), (0x0008, 0x12345)]
    if plant == "writes":
        writes = writes[1:]
    sequence = configuration_sequence(writes)
    expect(sequence == [("CONTROL", 1), ("CONTROL", 0), ("AM_INTERVAL", 64), ("AM_INTERVAL", 0x2345)],
           f"configuration sequence {sequence}")
    checks += 2

    # Revision 0x02 in ID, and 0x01 before it
    expect(id_value() == 0x474D5002, f"ID {id_value():08x}")
    expect(id_value(0x01) == 0x474D5001, f"ID of revision 0x01 {id_value(0x01):08x}")
    checks += 2

    # ALIGN_LOST stays clear over a quiet spell, with or without alignment
    status = ADDRESS_CORE_STATUS
    quiet = register_trace(StatusRegisters(plant=plant), 400, reads={edge: status for edge in range(2, 400, 2)})
    expect(set(quiet.values()) == {0x1}, f"quiet reads {sorted(set(quiet.values()))}")
    quiet = register_trace(StatusRegisters(plant=plant), 40, reads={edge: status for edge in range(2, 40, 2)},
                           aligned=0, csf=1)
    expect(set(quiet.values()) == {0x2}, f"quiet reads out of alignment {sorted(set(quiet.values()))}")
    checks += 2

    # Set by a loss, cleared by the read that shows it, and kept while no read comes
    reads = register_trace(StatusRegisters(plant=plant), 40, losses={10}, reads={20: status, 22: status, 30: status})
    expect(reads == {20: 0x5, 22: 0x1, 30: 0x1}, f"set and cleared: {reads}")
    reads = register_trace(StatusRegisters(plant=plant), 40, losses={10, 12, 14}, reads={20: status, 22: status})
    expect(reads == {20: 0x5, 22: 0x1}, f"three losses before a read: {reads}")
    reads = register_trace(StatusRegisters(plant=plant), 40, losses={10}, reads={20: status, 22: status},
                           aligned=0, csf=1)
    expect(reads == {20: 0x6, 22: 0x2}, f"read while out of alignment: {reads}")
    checks += 3

    # Loss on the edge of a read, and on the edge before one
    reads = register_trace(StatusRegisters(plant=plant), 40, losses={20},
                           reads={18: status, 20: status, 22: status, 24: status})
    expect(reads == {18: 0x1, 20: 0x1, 22: 0x5, 24: 0x1}, f"loss on the edge of a read: {reads}")
    reads = register_trace(StatusRegisters(plant=plant), 40, losses={20}, reads={19: status, 21: status, 23: status})
    expect(reads == {19: 0x1, 21: 0x5, 23: 0x1}, f"loss on the edge before a read: {reads}")
    reads = register_trace(StatusRegisters(plant=plant), 40, losses={20},
                           reads={18: ADDRESS_ALIGN_LOSS, 20: ADDRESS_ALIGN_LOSS, 22: ADDRESS_ALIGN_LOSS})
    expect(reads == {18: 0, 20: 0, 22: 1}, f"loss on the edge of an ALIGN_LOSS read: {reads}")
    checks += 3

    # The management reset clears both, and revision 0x01 reads no bit 2
    reads = register_trace(StatusRegisters(plant=plant), 40, losses={10}, resets={15, 16},
                           reads={20: status, 22: ADDRESS_ALIGN_LOSS})
    expect(reads == {20: 0x1, 22: 0}, f"management reset: {reads}")
    reads = register_trace(StatusRegisters(0x01, plant=plant), 40, losses={10, 20},
                           reads={14: status, 20: status, 22: status, 24: ADDRESS_ID})
    expect(reads == {14: 0x1, 20: 0x1, 22: 0x1, 24: 0x474D5001}, f"revision 0x01: {reads}")
    checks += 2
    print(f"self-test: {checks} checks passed")


def write_cases(path):
    """Frames 0 to 3 after a core reset, for the testbench."""
    rng = random.Random(2026)
    sequence = [0, 0, 941, 940, 941]
    sums = [0, 0, 17, 1000, 3]
    blocks, _ = replacement_blocks(2 * 941 * 128 // 66 + 4)
    frames = build_frames(blocks, sequence, sums)
    with open(path, "w") as out:
        out.write("// Generated by model/gmp_model.py --write-cases; frames 0 to 3 after a core reset\n")
        for frame in frames:
            for word in frame:
                out.write(f"{word:032x}\n")
    print(f"wrote {len(frames)} frames carrying {sum(sequence[:-1])} data words to {path}")


def main():
    parser = argparse.ArgumentParser(description="GMP mapper reference model")
    parser.add_argument("--self-test", action="store_true", help="check the model and exit non-zero on a fault")
    parser.add_argument("--plant",
                        choices=["crc8", "crc5", "jc-base", "frame", "stuff", "first-block", "decoy", "writes", "align-lost"],
                        help="plant a bad input in the self-test")
    parser.add_argument("--write-cases", metavar="FILE", help="write frames for the testbench")
    parser.add_argument("--frames", nargs="+", type=int, metavar="CM",
                        help="print the frames of a random client stream for a Cm sequence")
    args = parser.parse_args()
    if args.self_test:
        try:
            self_test(args.plant)
        except Fault as fault:
            print(f"self-test FAILED: {fault}")
            return 1
        return 0
    if args.write_cases:
        write_cases(args.write_cases)
        return 0
    if args.frames:
        rng = random.Random(1)
        sequence = args.frames
        blocks = client_stream(rng, sum(sequence) * 128 // 66 // 20 + 21, 16384)
        frames = build_frames(blocks, sequence + [sequence[-1]], [0] * (len(sequence) + 1))
        for frame in frames:
            for word in frame:
                print(f"{word:032x}")
        return 0
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
