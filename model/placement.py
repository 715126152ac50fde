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

# STAGE-2 KEY FIELDS
LABEL = field(80, 12)


def slots(first, last):
    return field(8 * first, 8 * (last - first + 1))


# RULE SETS
# A set gives each profile's mask, the field varied within a group, its
# priority and its share of the rules, and each way's hash mask. A way holds
# only the profiles whose mask covers its hash mask. The workload uses the
# four-profile set of the RTL's default, and the fill study keeps the
# eight-profile set that the placement was first sized with.
RuleSet = namedtuple("RuleSet", "profiles hash_masks varied priority weights")

# STAGE-1 SETS
STAGE1_EIGHT = RuleSet(
    profiles=(
        key_mask(STAGE1),
        SOURCE_IP | DEST_IP | DEST_PORT | PROTOCOL,
        prefix(0, 24) | DEST_IP | DEST_PORT | PROTOCOL,
        SOURCE_IP | DEST_IP | PROTOCOL,
        prefix(0, 16) | prefix(32, 24) | PROTOCOL,
        DEST_IP | DEST_PORT | PROTOCOL,
        prefix(32, 24) | DEST_PORT | PROTOCOL,
        prefix(32, 16),
    ),
    hash_masks=(
        prefix(0, 16) | prefix(32, 24) | PROTOCOL,
        prefix(32, 24) | PROTOCOL,
        prefix(32, 24) | PROTOCOL,
        prefix(32, 16),
    ),
    varied=(DEST_IP,) * 8,
    priority=(60, 50, 40, 40, 30, 20, 20, 10),
    weights=(24, 16, 12, 16, 14, 8, 6, 4),
)

# Exact 5-tuples, any source port, a prefix pair, and a destination /16 that
# only way 3 can hold
STAGE1_FOUR = RuleSet(
    profiles=(
        key_mask(STAGE1),
        SOURCE_IP | DEST_IP | DEST_PORT | PROTOCOL,
        prefix(0, 16) | prefix(32, 24) | PROTOCOL,
        prefix(32, 16),
    ),
    hash_masks=STAGE1_EIGHT.hash_masks,
    varied=(DEST_IP,) * 4,
    priority=(60, 40, 40, 10),
    weights=(30, 30, 30, 10),
)

# STAGE-2 SETS
STAGE2_EIGHT = RuleSet(
    profiles=(
        key_mask(STAGE2),
        LABEL | slots(0, 7),
        LABEL | slots(0, 5),
        LABEL | slots(0, 3) | slots(8, 9),
        LABEL | slots(0, 3),
        LABEL | slots(0, 2),
        LABEL | slots(0, 1),
        LABEL | slots(0, 0),
    ),
    hash_masks=(
        LABEL | slots(0, 3),
        LABEL | slots(0, 1),
        LABEL | slots(0, 1),
        LABEL | slots(0, 0),
    ),
    varied=(slots(0, 3),) * 8,
    priority=(60, 50, 40, 40, 30, 20, 20, 10),
    weights=(24, 16, 12, 16, 14, 8, 6, 4),
)

# Exact keys, six selected bytes, four, and one that only way 3 can hold
STAGE2_FOUR = RuleSet(
    profiles=(
        key_mask(STAGE2),
        LABEL | slots(0, 5),
        LABEL | slots(0, 3),
        LABEL | slots(0, 0),
    ),
    hash_masks=STAGE2_EIGHT.hash_masks,
    varied=(slots(0, 3),) * 4,
    priority=(60, 40, 40, 10),
    weights=(30, 30, 30, 10),
)

RULE_SETS = {
    4: (STAGE1_FOUR, STAGE2_FOUR),
    8: (STAGE1_EIGHT, STAGE2_EIGHT),
}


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


# RULE GENERATION
def random_exact_rules(stage, count, rng):
    keys = []
    seen = set()
    while len(keys) < count:
        key = rng.getrandbits(KEY_BITS[stage])
        if key not in seen:
            seen.add(key)
            keys.append(key)
    return [Rule(key, 0, 0, 0) for key in keys]


def mixed_rules(stage, rule_set, count, rng, labels=None, group_sizes=(4, 12), shadow=0.1):
    """Rules in groups that share every field but one, as an ACL is written.

    Each group has one profile and one result. Its members differ in the
    profile's varied field. A shadow group is copied from a member of one of
    the last three groups under another profile, so that the two overlap, and
    half of the shadows keep the priority of their parent.
    """
    profiles = rule_set.profiles
    result_bits = 12 if stage == STAGE1 else 24
    rules = []
    seen = set()
    groups = []
    while len(rules) < count:
        profile = rng.choices(range(len(profiles)), rule_set.weights)[0]
        mask = profiles[profile]
        varied = rule_set.varied[profile] & mask
        base = rng.getrandbits(KEY_BITS[stage]) & mask
        if labels is not None:
            base = (base & ~LABEL) | (rng.choice(labels) << 80)
        priority = rule_set.priority[profile]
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


def mixed_fill(stage, profile_count, seed, max_moves=MAX_MOVES):
    rule_set = RULE_SETS[profile_count][stage]
    rng = random.Random(seed)
    labels = [rng.getrandbits(12) for _ in range(48)] if stage == STAGE2 else None
    rules = [m.rule for m in mixed_rules(stage, rule_set, WAYS * ENTRIES, rng, labels)]
    rng.shuffle(rules)
    placed = place(stage, rules, rule_set.profiles, rule_set.hash_masks, max_moves=max_moves)
    return len(rules) - len(placed.failures), placed


def report(out=sys.stdout, trials=20, shared_trials=1000):
    seed = 1
    rows = []
    for stage in (STAGE1, STAGE2):
        fills, firsts = fill_study(stage, shared_trials, seed, shared=True)
        rows.append((stage + 1, "exact, one shared address", shared_trials, fills, firsts))
        fills, firsts = fill_study(stage, trials, seed)
        rows.append((stage + 1, "exact, own address per way", trials, fills, firsts))
        for profile_count in sorted(RULE_SETS, reverse=True):
            fills = [mixed_fill(stage, profile_count, seed * 1000 + trial)[0] for trial in range(trials)]
            name = "mixed, %d profiles, per-way masks" % profile_count
            rows.append((stage + 1, name, trials, fills, None))

    heading = ("stage", "rules", "trials", "min", "mean", "max", "first failure")
    print("%-5s %-34s %6s %6s %6s %6s %14s" % heading, file=out)
    for stage, name, count, fills, firsts in rows:
        first = "median %g" % statistics.median(firsts) if firsts else "-"
        print(
            "%-5d %-34s %6d %6d %6.1f %6d %14s"
            % (stage, name, count, min(fills), statistics.mean(fills), max(fills), first),
            file=out,
        )
    print("1,024 rules per trial, seeds %d000 upward, at most %d moves per insertion" % (seed, MAX_MOVES), file=out)


if __name__ == "__main__":
    report()
