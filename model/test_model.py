import itertools
import os
import random
import subprocess
import sys

import pytest

import gen_cases
import narew_acl_model as acl
import placement

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.normpath(os.path.join(HERE, "..", "tests", "cases"))
CASE_FILES = (
    "workload_setup.memh",
    "workload_headers.memh",
    "workload_verdicts.memh",
    "workload_counters.memh",
)


def bitwise_crc(value, width, polynomial):
    crc = 0
    for bit in range(width - 1, -1, -1):
        feedback = ((crc >> 7) & 1) ^ ((value >> bit) & 1)
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= polynomial
    return crc


def read_memh(name):
    with open(os.path.join(CASES, name)) as handle:
        lines = handle.read().splitlines()
    assert lines[0].startswith("//") and "model/gen_cases.py" in lines[0]
    return [int(line, 16) for line in lines[1:]]


# CRC
# Check values of "123456789" for catalogued CRC-8s with init 0, no reflection
# and no final XOR: SMBUS, GSM-A, OPENSAFETY and LTE.
CATALOGUE_CHECK = {0x07: 0xF4, 0x1D: 0x37, 0x2F: 0x3E, 0x9B: 0xEA}

KNOWN_CRC = (
    ((1 << 104) - 1, 104, (0x74, 0x68, 0xB6, 0x40)),
    (1, 104, (0x1D, 0x2B, 0x4D, 0x87)),
    (1 << 103, 104, (0xCE, 0xDC, 0x6D, 0xE0)),
    (0x0123456789ABCDEF0123456789, 104, (0xCF, 0x5E, 0x0A, 0x82)),
    ((1 << 92) - 1, 92, (0x04, 0x8A, 0x67, 0x7F)),
    (1 << 91, 92, (0x86, 0x4F, 0x72, 0x03)),
    (0xFEDCBA9876543210FEDCBA9, 92, (0xD1, 0xF8, 0xEE, 0xA7)),
)


def test_bitwise_crc_matches_catalogue():
    message = int.from_bytes(b"123456789", "big")
    for polynomial, check in CATALOGUE_CHECK.items():
        assert bitwise_crc(message, 72, polynomial) == check
    # Way 0 uses the GSM-A polynomial, the only catalogued one of the four.
    assert acl.crc8(message, 72, 0) == CATALOGUE_CHECK[0x1D]


def test_polynomials_not_divisible_by_x_plus_1():
    # An even number of terms would make each address's bit parity equal the
    # parity of the hashed key bits, which ties the ways together.
    for polynomial in acl.POLYNOMIALS:
        assert bin(polynomial | 0x100).count("1") % 2 == 1
    assert len(set(acl.POLYNOMIALS)) == 4


@pytest.mark.parametrize("key, width, expected", KNOWN_CRC)
def test_crc_known_values(key, width, expected):
    for way, polynomial in enumerate(acl.POLYNOMIALS):
        assert bitwise_crc(key, width, polynomial) == expected[way]
        assert acl.crc8(key, width, way) == expected[way]


def test_crc_random_keys():
    rng = random.Random(3)
    for _ in range(300):
        for stage in (acl.STAGE1, acl.STAGE2):
            width = acl.KEY_BITS[stage]
            key = rng.getrandbits(width)
            for way, polynomial in enumerate(acl.POLYNOMIALS):
                assert acl.crc8(key, width, way) == bitwise_crc(key, width, polynomial)


# SEC-DED
def test_secded_layout():
    assert acl.secded_encode(0) == 0
    assert acl.secded_encode(1) == 0xF
    assert acl.secded_encode(1 << 56) == 0x8000000100010117
    assert len(acl.DATA_POSITIONS) == 57
    assert acl.DATA_POSITIONS[0] == 3 and acl.DATA_POSITIONS[-1] == 63


def test_secded_every_single_error_corrected():
    rng = random.Random(4)
    values = [0, (1 << 57) - 1] + [rng.getrandbits(57) for _ in range(20)]
    for data in values:
        word = acl.secded_encode(data)
        assert bin(word).count("1") % 2 == 0
        assert acl.secded_decode(word) == (data, "clean", None)
        for position in range(64):
            assert acl.secded_decode(word ^ (1 << position)) == (data, "single", position)


def test_secded_every_double_error_detected():
    rng = random.Random(5)
    for data in (0, (1 << 57) - 1, rng.getrandbits(57)):
        word = acl.secded_encode(data)
        for first, second in itertools.combinations(range(64), 2):
            decoded = acl.secded_decode(word ^ (1 << first) ^ (1 << second))
            assert decoded[1] == "double"


# RULE WORD
def test_rule_word_fields():
    rule = acl.Rule(key=(1 << 104) - 1, profile=0xA, priority=0x2B, result=0x9C3)
    word = acl.pack_rule(acl.STAGE1, rule)
    assert (word >> 104) & 0xF == 0xA
    assert (word >> 108) & 0x3F == 0x2B
    assert (word >> 114) & 0xFFF == 0x9C3
    assert (word >> 126) & 1 == 1
    assert bin(word).count("1") % 2 == 0
    assert acl.unpack_rule(acl.STAGE1, word) == rule

    rule = acl.Rule(key=(1 << 92) - 1, profile=3, priority=63, result=0xABCDEF)
    word = acl.pack_rule(acl.STAGE2, rule)
    assert (word >> 92) & 0xF == 3
    assert (word >> 96) & 0x3F == 63
    assert (word >> 102) & 0xFFFFFF == 0xABCDEF
    assert bin(word).count("1") % 2 == 0
    assert acl.unpack_rule(acl.STAGE2, word) == rule


# LOOKUP
def write_rule(model, stage, way, address, word, op=acl.OP_RULE_RAW):
    for i in range(4):
        model.reg_write(acl.DATA + 4 * i, (word >> (32 * i)) & 0xFFFFFFFF)
    model.reg_write(acl.CMD, (op << 12) | (stage << 10) | (way << 8) | address)


def test_priority_ties_and_errors():
    model = acl.NarewAcl(8)
    meta = random.Random(6).getrandbits(256)
    key = meta & ((1 << 104) - 1)
    addresses = [acl.way_address(acl.STAGE1, w, key, (1 << 104) - 1) for w in range(4)]

    write_rule(model, 0, 3, addresses[3], acl.pack_rule(0, acl.Rule(key, 0, 20, 0x333)))
    write_rule(model, 0, 1, addresses[1], acl.pack_rule(0, acl.Rule(key, 0, 20, 0x111)))
    assert model.lookup(meta, 64, 1).verdict.label == 0x111

    write_rule(model, 0, 2, addresses[2], acl.pack_rule(0, acl.Rule(key, 0, 21, 0x222)))
    assert model.lookup(meta, 64, 2).verdict.label == 0x222

    # bad parity and an out-of-range profile never hit
    write_rule(model, 0, 2, addresses[2], acl.pack_rule(0, acl.Rule(key, 0, 63, 0x222)) ^ (1 << 127))
    write_rule(model, 0, 0, addresses[0], acl.pack_rule(0, acl.Rule(key, 9, 63, 0x444)))
    assert model.lookup(meta, 64, 3).verdict.label == 0x111
    assert model.reg_read(acl.IRQ_STAT) == 1
    assert model.reg_read(acl.S1_LOG) == addresses[2] | (2 << 8)

    # default label of the egress port on a miss
    model.reg_write(acl.DEFLABEL + 4 * 5, 0x5AB)
    other = (meta ^ 1) & ~(0xF << 128) | (5 << 128)
    assert model.lookup(other, 64, 4).verdict.label == 0x5AB

    # W1C
    model.reg_write(acl.IRQ_STAT, 1)
    assert model.reg_read(acl.IRQ_STAT) == 0


def test_counters_saturate_correct_and_restart():
    model = acl.NarewAcl(8)

    def raw(bank, address, word):
        model.reg_write(acl.DATA, word & 0xFFFFFFFF)
        model.reg_write(acl.DATA + 4, word >> 32)
        model.reg_write(acl.CMD, (acl.OP_COUNTER_RAW << 12) | (bank << 8) | address)

    def read(bank, address, op=acl.OP_COUNTER_READ):
        model.reg_write(acl.CMD, (op << 12) | (bank << 8) | address)
        return model.reg_read(acl.CNT_PKT), model.reg_read(acl.CNT_BYTE)

    raw(1, 7, acl.counter_word(acl.PACKET_MAX - 1, acl.BYTE_MAX - 10))
    model.count_hit(1, 7, 6)
    model.count_hit(1, 7, 6)
    assert read(1, 7) == (acl.PACKET_MAX, acl.BYTE_MAX)

    raw(2, 9, acl.counter_word(40, 400) ^ (1 << 17))
    assert model.counters[2][9] == acl.counter_word(40, 400) ^ (1 << 17)
    assert model.reg_read(acl.CNT_LOG) == 9 | (2 << 8)
    model.count_hit(2, 9, 100)
    assert read(2, 9, acl.OP_COUNTER_CLEAR) == (41, 500)
    assert read(2, 9) == (0, 0)

    raw(3, 200, acl.counter_word(40, 400) ^ 0b11 << 20)
    model.count_hit(3, 200, 64)
    assert read(3, 200) == (1, 64)
    assert model.reg_read(acl.IRQ_STAT) == 0b1100
    assert model.reg_read(acl.CNT_LOG) == 9 | (2 << 8)


# REGISTER MAP
@pytest.mark.parametrize("profiles", (4, 8))
def test_register_reset_values_and_masks(profiles):
    model = acl.NarewAcl(profiles)
    last = profiles - 1
    assert model.reg_read(acl.ID) == 0x41430100 | profiles
    assert model.reg_read(acl.STATUS) == 1
    assert model.reg_read(acl.HMASK1 + 12) == 0xFF
    assert model.reg_read(acl.HMASK2 + 8) == 0x0FFFFFFF
    assert model.reg_read(acl.HMASK2 + 12) == 0
    assert model.reg_read(acl.PMASK1 + 16 * last + 12) == 0xFF
    assert model.reg_read(acl.PMASK1 + 16 * profiles) == 0
    assert model.reg_read(acl.PMASK2 + 16 * last + 8) == 0x0FFFFFFF
    assert model.reg_read(acl.PMASK2 + 16 * profiles + 8) == 0

    unmapped = (0x001C, 0x0034, 0x005C, 0x0180, 0x0480, 0x0580, 0x0600, 0xFFFC)
    for address in unmapped + (acl.PMASK1 + 16 * profiles, acl.PMASK2 + 16 * profiles + 4):
        model.reg_write(address, 0xFFFFFFFF)
        assert model.reg_read(address) == 0

    expected = {
        acl.IRQ_EN: 0xF,
        acl.DATA + 12: 0xFFFFFFFF,
        acl.HMASK1 + 12: 0xFF,
        acl.HMASK2 + 8: 0x0FFFFFFF,
        acl.DEFLABEL + 60: 0xFFF,
        acl.DEFACTION + 60: 0xFFFFFF,
        acl.SEL + 120: 0x3FFFFFFF,
        acl.SEL + 124: 0xFFFFF,
        acl.CMD: 0,
        acl.ID: 0x41430100 | profiles,
    }
    for address, value in expected.items():
        model.reg_write(address | 3, 0xFFFFFFFF)
        assert model.reg_read(address) == value

    model.reg_write(acl.SEL + 8 * 3, (31 << 25) | 17)
    model.reg_write(acl.SEL + 8 * 3 + 4, 5 << 15)
    assert model.selects[3] == [17, 0, 0, 0, 0, 31, 0, 0, 0, 5]


# PLACEMENT
@pytest.mark.parametrize("profiles", sorted(placement.RULE_SETS))
@pytest.mark.parametrize("stage", (acl.STAGE1, acl.STAGE2))
def test_mixed_placement_fill(stage, profiles):
    rule_set = placement.RULE_SETS[profiles][stage]
    assert len(rule_set.profiles) == profiles
    assert any(mask == acl.key_mask(stage) for mask in rule_set.profiles)
    assert any(mask != acl.key_mask(stage) for mask in rule_set.profiles)
    for mask in rule_set.profiles:
        assert placement.allowed_ways(mask, rule_set.hash_masks)

    fill, placed = placement.mixed_fill(stage, profiles, 1000)
    assert fill >= 973

    rng = random.Random(1000)
    labels = [rng.getrandbits(12) for _ in range(48)] if stage == acl.STAGE2 else None
    rules = [m.rule for m in placement.mixed_rules(stage, rule_set, 1024, rng, labels)]
    rng.shuffle(rules)
    slots = set()
    for rule, slot in zip(rules, placed.slots):
        if slot is None:
            continue
        way, address = slot
        hash_mask = rule_set.hash_masks[way]
        assert not hash_mask & ~rule_set.profiles[rule.profile]
        assert address == acl.way_address(stage, way, rule.key, hash_mask)
        slots.add(slot)
    assert len(slots) == fill


# GENERATED CASE
def replay_setup():
    model = acl.NarewAcl(gen_cases.PROFILE_COUNT)
    lines = read_memh("workload_setup.memh")
    assert lines[-1] >> 32 == 0xFFFF
    assert len(lines) <= gen_cases.WRITE_LIMIT + 1
    presets = set()
    for line in lines[:-1]:
        address, value = line >> 32, line & 0xFFFFFFFF
        model.reg_write(address, value)
        if address == acl.CMD and (value >> 12) & 7 == acl.OP_COUNTER_RAW:
            presets.add(((value >> 8) & 3, value & 0xFF))
    return model, presets


def brute_force(model, stage, key):
    best = None
    for way in range(acl.WAYS):
        for address, word in enumerate(model.tables[stage][way]):
            if not word or acl.word_parity(word):
                continue
            rule = acl.unpack_rule(stage, word)
            mask = model.profile_mask[stage][rule.profile] if rule.profile < model.profiles else None
            if rule.valid and mask is not None and not (key ^ rule.key) & mask:
                if best is None or rule.priority > best[2].priority:
                    best = (way, address, rule)
    return best


def test_generated_case_cross_check():
    model, presets = replay_setup()
    headers = read_memh("workload_headers.memh")
    verdicts = read_memh("workload_verdicts.memh")
    assert headers[-1] == (1 << 280) - 1
    headers = headers[:-1]
    assert len(headers) == len(verdicts) == gen_cases.HEADERS

    live = [
        [(w, a, acl.unpack_rule(s, word)) for w in range(4) for a, word in enumerate(model.tables[s][w])
         if word and not acl.word_parity(word)]
        for s in (acl.STAGE1, acl.STAGE2)
    ]
    expected_counts = {}
    for line, verdict in zip(headers, verdicts):
        tag, length, meta = line >> 272, (line >> 256) & 0x3FFF, line & ((1 << 256) - 1)
        assert (line >> 270) & 3 == 0
        result = model.lookup(meta, length, tag)
        assert (result.verdict.action << 20) | (result.verdict.label << 8) | result.verdict.tag == verdict

        # every rule that hits lies where the hash of the header points
        key1 = meta & ((1 << 104) - 1)
        hits1 = [h for h in live[0] if h[2].valid and h[2].profile < model.profiles
                 and not (key1 ^ h[2].key) & model.profile_mask[0][h[2].profile]]
        assert sorted(hits1) == sorted(model.hits(acl.STAGE1, key1))
        hits2 = [h for h in live[1] if h[2].valid and h[2].profile < model.profiles
                 and not (result.key2 ^ h[2].key) & model.profile_mask[1][h[2].profile]]
        assert sorted(hits2) == sorted(model.hits(acl.STAGE2, result.key2))

        # highest priority, then lowest way
        if hits1:
            assert result.verdict.label == min(hits1, key=lambda h: (-h[2].priority, h[0]))[2].result
        else:
            assert result.verdict.label == model.default_label[(meta >> 128) & 0xF]
        if hits2:
            assert result.verdict.action == min(hits2, key=lambda h: (-h[2].priority, h[0]))[2].result
        else:
            assert result.verdict.action == model.default_action[result.verdict.label >> 8]
        if result.s2_way is not None:
            slot = (result.s2_way, result.s2_address)
            packets, octets = expected_counts.get(slot, (0, 0))
            expected_counts[slot] = (packets + 1, octets + length)

    counters = read_memh("workload_counters.memh")
    assert counters[-1] == (1 << 72) - 1
    listed = {}
    for line in counters[:-1]:
        listed[(line >> 68, (line >> 60) & 0xFF)] = ((line >> 32) & 0xFFFFFFF, line & 0xFFFFFFFF)
    assert list(listed) == sorted(listed)

    for bank in range(acl.WAYS):
        for address in range(acl.ENTRIES):
            model.reg_write(acl.CMD, (acl.OP_COUNTER_READ << 12) | (bank << 8) | address)
            counts = (model.reg_read(acl.CNT_PKT), model.reg_read(acl.CNT_BYTE))
            assert counts == listed.get((bank, address), (0, 0))
            if (bank, address) not in presets:
                assert counts == expected_counts.get((bank, address), (0, 0))

    # the workload is meant to reach these paths
    assert len(presets) >= 4
    assert len(expected_counts) > 100
    stage1_hits = sum(1 for line in headers if model.match(acl.STAGE1, line & ((1 << 104) - 1), False))
    assert 0.6 < stage1_hits / len(headers) < 0.8
    for stage in (acl.STAGE1, acl.STAGE2):
        assert out_of_range_reads(model, stage, headers) > 0


def out_of_range_reads(model, stage, headers):
    """Headers that read a rule whose index is at or above PROFILES and whose key
    matches under the profile of the index's low bits."""
    count = 0
    for line in headers:
        meta = line & ((1 << 256) - 1)
        key = meta & ((1 << 104) - 1) if stage == acl.STAGE1 else model.resolve(meta)[4]
        for _, _, word in model.read_ways(stage, key):
            rule = acl.unpack_rule(stage, word)
            if not rule.valid or rule.profile < model.profiles:
                continue
            if not (key ^ rule.key) & model.profile_mask[stage][rule.profile % model.profiles]:
                count += 1
                break
    return count


def test_generated_case_placement():
    model, _ = replay_setup()
    profiles = {0: 0, 1: 0}
    for stage in (acl.STAGE1, acl.STAGE2):
        for way in range(acl.WAYS):
            hash_mask = model.hash_mask[stage][way]
            for address, word in enumerate(model.tables[stage][way]):
                rule = acl.unpack_rule(stage, word)
                if not rule.valid or rule.profile >= model.profiles:
                    continue
                profile_mask = model.profile_mask[stage][rule.profile]
                assert not hash_mask & ~profile_mask
                assert address == acl.way_address(stage, way, rule.key, hash_mask)
                profiles[stage] |= 1 << rule.profile
        # every profile is in use, and exact and wildcard profiles are mixed
        assert profiles[stage] == (1 << model.profiles) - 1
        masks = model.profile_mask[stage]
        assert acl.key_mask(stage) in masks and any(mask != acl.key_mask(stage) for mask in masks)


def test_gen_cases_reproduces_committed_files(tmp_path):
    subprocess.run(
        [sys.executable, os.path.join(HERE, "gen_cases.py"), "--out", str(tmp_path)],
        check=True,
        capture_output=True,
    )
    for name in CASE_FILES:
        with open(os.path.join(CASES, name), "rb") as committed, open(tmp_path / name, "rb") as fresh:
            assert committed.read() == fresh.read(), name
