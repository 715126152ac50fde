import random
import statistics
import sys
from collections import deque, namedtuple

from narew_acl_model import (
    ENTRIES,
    KEY_BITS,
    STAGE1,
    STAGE2,
    WAYS,
    Rule,
    key_mask,
    way_address,
)

# Cuckoo moves allowed for one insertion. Longer chains placed no further
# rule in the fill study, and every move is one more table write.
MAX_MOVES = 12

Placed = namedtuple("Placed", "slots failures first_failure")
MixedRule = namedtuple("MixedRule", "rule group parent", defaults=(None,))


def field(lsb, width):
    return ((1 << width) - 1) << lsb


def prefix(lsb, length):
    return field(lsb + 32 - length, length)


# STAGE-1 KEY FIELDS
SOURCE_IP = field(0, 32)
DEST_IP = field(32, 32)
SOURCE_PORT = field(64, 16)
DEST_PORT = field(80, 16)
PROTOCOL = field(96, 8)

# STAGE-1 PROFILES, HASH MASKS AND GROUP FIELDS
STAGE1_PROFILES = (
    key_mask(STAGE1),
    SOURCE_IP | DEST_IP | DEST_PORT | PROTOCOL,
    prefix(0, 24) | DEST_IP | DEST_PORT | PROTOCOL,
    SOURCE_IP | DEST_IP | PROTOCOL,
    prefix(0, 16) | prefix(32, 24) | PROTOCOL,
    DEST_IP | DEST_PORT | PROTOCOL,
    prefix(32, 24) | DEST_PORT | PROTOCOL,
    prefix(32, 16),
)
STAGE1_HASH_MASKS = (
    prefix(0, 16) | prefix(32, 24) | PROTOCOL,
    prefix(32, 24) | PROTOCOL,
    prefix(32, 24) | PROTOCOL,
    prefix(32, 16),
)
STAGE1_VARIED = (DEST_IP,) * 8
STAGE1_PRIORITY = (60, 50, 40, 40, 30, 20, 20, 10)
STAGE1_WEIGHTS = (24, 16, 12, 16, 14, 8, 6, 4)

# STAGE-2 KEY FIELDS
LABEL = field(80, 12)


def slots(first, last):
    return field(8 * first, 8 * (last - first + 1))


# STAGE-2 PROFILES, HASH MASKS AND GROUP FIELDS
STAGE2_PROFILES = (
    key_mask(STAGE2),
    LABEL | slots(0, 7),
    LABEL | slots(0, 5),
    LABEL | slots(0, 3) | slots(8, 9),
    LABEL | slots(0, 3),
    LABEL | slots(0, 2),
    LABEL | slots(0, 1),
    LABEL | slots(0, 0),
)
STAGE2_HASH_MASKS = (
    LABEL | slots(0, 3),
    LABEL | slots(0, 1),
    LABEL | slots(0, 1),
    LABEL | slots(0, 0),
)
STAGE2_VARIED = (slots(0, 3),) * 8
STAGE2_PRIORITY = (60, 50, 40, 40, 30, 20, 20, 10)
STAGE2_WEIGHTS = (24, 16, 12, 16, 14, 8, 6, 4)

PROFILES = (STAGE1_PROFILES, STAGE2_PROFILES)
HASH_MASKS = (STAGE1_HASH_MASKS, STAGE2_HASH_MASKS)
VARIED = (STAGE1_VARIED, STAGE2_VARIED)
PRIORITY = (STAGE1_PRIORITY, STAGE2_PRIORITY)
WEIGHTS = (STAGE1_WEIGHTS, STAGE2_WEIGHTS)


# CANDIDATE SLOTS
def allowed_ways(profile_mask, hash_masks):
    return [w for w in range(WAYS) if not hash_masks[w] & ~profile_mask]


def candidate_slots(stage, key, profile_mask, hash_masks, shared=False):
    if shared:
        address = way_address(stage, 0, key, hash_masks[0])
        return [w * ENTRIES + address for w in range(WAYS)]
    return [
        w * ENTRIES + way_address(stage, w, key, hash_masks[w])
        for w in allowed_ways(profile_mask, hash_masks)
    ]


# CUCKOO PLACEMENT
def place(stage, rules, profile_masks, hash_masks, shared=False, max_moves=MAX_MOVES):
    """Insert rules in order and return their slots (way, address) or None.

    A rule that finds no free slot within max_moves moves of other rules is left
    out, and the rules already placed stay where they are.
    """
    choices = [
        candidate_slots(stage, r.key, profile_masks[r.profile], hash_masks, shared) for r in rules
    ]
    table = [None] * (WAYS * ENTRIES)
    failures = []
    first_failure = None

    for index in range(len(rules)):
        if _insert(index, choices, table, max_moves):
            continue
        failures.append(index)
        if first_failure is None:
            first_failure = index + 1

    slot_of = [None] * len(rules)
    for slot, occupant in enumerate(table):
        if occupant is not None:
            slot_of[occupant] = divmod(slot, ENTRIES)
    return Placed(slot_of, failures, first_failure)


def _insert(index, choices, table, max_moves):
    for slot in choices[index]:
        if table[slot] is None:
            table[slot] = index
            return True

    # Search breadth first for the shortest chain of moves. The chain is then
    # written from its free end, so every rule stays in the table throughout.
    parent = {slot: None for slot in choices[index]}
    queue = deque((slot, 1) for slot in choices[index])
    while queue:
        slot, moves = queue.popleft()
        if moves > max_moves:
            continue
        for target in choices[table[slot]]:
            if target in parent:
                continue
            parent[target] = slot
            if table[target] is None:
                while parent[target] is not None:
                    source = parent[target]
                    table[target] = table[source]
                    target = source
                table[target] = index
                return True
            queue.append((target, moves + 1))
    return False


# RULE SETS
def random_exact_rules(stage, count, rng):
    keys = []
    seen = set()
    while len(keys) < count:
        key = rng.getrandbits(KEY_BITS[stage])
        if key not in seen:
            seen.add(key)
            keys.append(key)
    return [Rule(key, 0, 0, 0) for key in keys]


def mixed_rules(stage, count, rng, labels=None, group_sizes=(4, 12), shadow=0.1):
    """Rules in groups that share every field but one, as an ACL is written.

    Each group has one profile and one result. Its members differ in the
    profile's varied field. A shadow group is copied from a member of one of
    the last three groups under another profile, so that the two overlap, and
    half of the shadows keep the priority of their parent.
    """
    profiles = PROFILES[stage]
    result_bits = 12 if stage == STAGE1 else 24
    rules = []
    seen = set()
    groups = []
    while len(rules) < count:
        profile = rng.choices(range(len(profiles)), WEIGHTS[stage])[0]
        mask = profiles[profile]
        varied = VARIED[stage][profile] & mask
        base = rng.getrandbits(KEY_BITS[stage]) & mask
        if labels is not None:
            base = (base & ~LABEL) | (rng.choice(labels) << 80)
        priority = PRIORITY[stage][profile]
        if rng.random() < 0.15:
            priority = rng.choice((0, 63, rng.randrange(64)))
        parent_index = None
        if groups and rng.random() < shadow:
            parent_index = rng.choice(rng.choice(groups[-3:]))
            parent = rules[parent_index].rule
            base = (parent.key & mask) | (base & ~profiles[parent.profile])
            varied &= ~profiles[parent.profile]
            if rng.random() < 0.5:
                priority = parent.priority
        result = rng.getrandbits(result_bits)

        size = rng.randint(*group_sizes)
        group = []
        for _ in range(min(size, count - len(rules))):
            key = (base & ~varied) | (rng.getrandbits(KEY_BITS[stage]) & varied)
            if (key, profile) in seen:
                continue
            seen.add((key, profile))
            group.append(len(rules))
            rules.append(MixedRule(Rule(key, profile, priority, result), len(groups), parent_index))
        if group:
            groups.append(group)
    return rules


# REPORT
def fill_study(stage, trials, seed, shared=False, max_moves=MAX_MOVES):
    full = (key_mask(stage),)
    fills = []
    first_failures = []
    for trial in range(trials):
        rng = random.Random(seed * 1000 + trial)
        rules = random_exact_rules(stage, WAYS * ENTRIES, rng)
        placed = place(stage, rules, full, (key_mask(stage),) * WAYS, shared, max_moves)
        fills.append(len(rules) - len(placed.failures))
        first_failures.append(placed.first_failure or len(rules) + 1)
    return fills, first_failures


def mixed_fill(stage, seed, max_moves=MAX_MOVES):
    rng = random.Random(seed)
    labels = [rng.getrandbits(12) for _ in range(48)] if stage == STAGE2 else None
    rules = [m.rule for m in mixed_rules(stage, WAYS * ENTRIES, rng, labels)]
    rng.shuffle(rules)
    placed = place(stage, rules, PROFILES[stage], HASH_MASKS[stage], max_moves=max_moves)
    return len(rules) - len(placed.failures), placed


def report(out=sys.stdout, trials=20, shared_trials=1000):
    seed = 1
    rows = []
    for stage in (STAGE1, STAGE2):
        fills, firsts = fill_study(stage, shared_trials, seed, shared=True)
        rows.append((stage + 1, "exact, one shared address", shared_trials, fills, firsts))
        fills, firsts = fill_study(stage, trials, seed)
        rows.append((stage + 1, "exact, own address per way", trials, fills, firsts))
        fills = [mixed_fill(stage, seed * 1000 + trial)[0] for trial in range(trials)]
        rows.append((stage + 1, "mixed profiles, per-way masks", trials, fills, None))

    print("%-5s %-30s %6s %6s %6s %6s %14s" % ("stage", "rules", "trials", "min", "mean", "max", "first failure"), file=out)
    for stage, name, count, fills, firsts in rows:
        first = "median %g" % statistics.median(firsts) if firsts else "-"
        print(
            "%-5d %-30s %6d %6d %6.1f %6d %14s"
            % (stage, name, count, min(fills), statistics.mean(fills), max(fills), first),
            file=out,
        )
    print("1,024 rules per trial, seeds %d000 upward, at most %d moves per insertion" % (seed, MAX_MOVES), file=out)


if __name__ == "__main__":
    report()
