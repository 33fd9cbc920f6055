#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# acl_model.py    Reference model of the lookup engine
# ----------------------------------------------------------------------------

import collections

RULES = 2048
FIELDS = 4
LABELS = 256
CODE_ADDRESSES = 512
MAX_STEPS = 2045

FILL = 0
LITERAL = 1
SPARSE = 2
RESERVED = 3

WRITE_DESCRIPTOR = 0
WRITE_CODE = 1
WRITE_ACTION = 2

INGRESS_ENTRIES = 16
STATUS_COUNTERS = 8
COUNTER_MASK = (1 << 32) - 1

KEYS = 0
HITS = 1
MISSES = 2
WRITES = 3
DISPATCH_STALLS = 4
CYCLES = 5
KEY_DROPS = 6

ACTION_MASK = (1 << 39) - 1


# ----------------------------------------------------------------------------
# Code and descriptor words
# ----------------------------------------------------------------------------

def fill_code(first, last):
    return (FILL << 62) | ((last & 63) << 6) | (first & 63)


def literal_code(group, mask):
    return (LITERAL << 62) | ((mask & 0xFFFFFFFF) << 6) | (group & 63)


def sparse_code(indices, count=None):
    # Indices past the count are packed as given and must be ignored.
    if count is None:
        count = len(indices)
    word = (SPARSE << 62) | (count & 7)
    for position, index in enumerate(indices[:4]):
        word |= (index & 0x7FF) << (3 + 11 * position)
    return word


def reserved_code(payload=0):
    return (RESERVED << 62) | (payload & ((1 << 62) - 1))


def descriptor_word(start, count):
    return ((count & 0x3FF) << 9) | (start & 0x1FF)


Code = collections.namedtuple(
    "Code", "kind low high held malformed unordered")


def decode_code(word):
    kind = (word >> 62) & 3

    if kind == FILL:
        first = word & 63
        last = (word >> 6) & 63
        if first > last:
            return Code(kind, 0, 0, 0, True, False)
        low = 32 * first
        high = 32 * last + 31
        held = ((1 << (high - low + 1)) - 1) << low
        return Code(kind, low, high, held, False, False)

    if kind == LITERAL:
        group = word & 63
        mask = (word >> 6) & 0xFFFFFFFF
        if mask == 0:
            return Code(kind, 0, 0, 0, True, False)
        low = 32 * group + lowest_bit(mask)
        high = 32 * group + mask.bit_length() - 1
        return Code(kind, low, high, mask << (32 * group), False, False)

    if kind == SPARSE:
        count = word & 7
        if count == 0 or count > 4:
            return Code(kind, 0, 0, 0, True, False)
        indices = [(word >> (3 + 11 * j)) & 0x7FF for j in range(count)]
        held = 0
        for index in indices:
            held |= 1 << index
        unordered = any(indices[j] >= indices[j + 1] for j in range(count - 1))
        return Code(kind, indices[0], indices[-1], held, False, unordered)

    return Code(kind, 0, 0, 0, True, False)


def lowest_bit(value):
    return (value & -value).bit_length() - 1


def bits_of(value):
    result = []
    while value:
        low = value & -value
        result.append(low.bit_length() - 1)
        value ^= low
    return result


def result_word(hit, rule, action, tag):
    if not hit:
        rule = 0
        action = 0
    return ((action & ACTION_MASK) << 28) | ((rule & 0x7FF) << 17) | (int(hit) << 16) | (tag & 0xFFFF)


def key_word(labels, tag):
    return (labels[0] << 40) | (labels[1] << 32) | (labels[2] << 24) | (labels[3] << 16) | (tag & 0xFFFF)


def key_labels(key):
    return [(key >> (40 - 8 * field)) & 0xFF for field in range(FIELDS)]


# ----------------------------------------------------------------------------
# Encoder
# ----------------------------------------------------------------------------

def encode_bitmap(bitmap):
    """Fewest codes for one bitmap, by dynamic programming over its set bits.

    Whole groups of ones become fills. Among encodings with the fewest codes,
    the one that keeps dense groups out of sparse codes and puts isolated bits
    into sparse codes is chosen. A bit is isolated when its group holds at
    most three bits, or when it is the last bit of its group and lies at least
    three above the bit before it. The second rule splits a group between a
    literal and a following sparse code.
    """
    bits = bits_of(bitmap)
    count = len(bits)
    if count == 0:
        return []

    group_positions = collections.defaultdict(list)
    for position, bit in enumerate(bits):
        group_positions[bit >> 5].append(position)
    full = {group for group, positions in group_positions.items() if len(positions) == 32}

    isolated = [False] * count
    for group, positions in group_positions.items():
        if len(positions) <= 3:
            for position in positions:
                isolated[position] = True
        elif bits[positions[-1]] - bits[positions[-2]] >= 3:
            isolated[positions[-1]] = True

    infinite = (1 << 30, 0, 0)
    best = [infinite] * (count + 1)
    choice = [None] * (count + 1)
    best[count] = (0, 0, 0)

    for position in range(count - 1, -1, -1):
        bit = bits[position]
        group = bit >> 5
        candidates = []

        if group in full:
            if bit & 31:
                continue
            last = group
            while last + 1 in full:
                last += 1
            following = position + 32 * (last - group + 1)
            candidates.append(((1, 0, 0), following, ("fill", group, last)))
        else:
            group_end = group_positions[group][-1] + 1
            ends = [group_end]
            if isolated[group_end - 1] and group_end - 1 > position:
                ends.append(group_end - 1)
            for end in ends:
                lone = sum(isolated[position:end])
                candidates.append(((1, 0, lone), end, ("literal", position, end)))
            for size in range(4, 0, -1):
                end = position + size
                if end > count:
                    continue
                if any((bits[p] >> 5) in full for p in range(position, end)):
                    continue
                dense = sum(1 for p in range(position, end) if not isolated[p])
                candidates.append(((1, dense, 0), end, ("sparse", position, end)))

        for cost, following, step in candidates:
            rest = best[following]
            if rest[0] >= infinite[0]:
                continue
            total = (cost[0] + rest[0], cost[1] + rest[1], cost[2] + rest[2])
            if total < best[position]:
                best[position] = total
                choice[position] = (following, step)

    codes = []
    position = 0
    while position < count:
        following, step = choice[position]
        if step[0] == "fill":
            codes.append(fill_code(step[1], step[2]))
        elif step[0] == "literal":
            group = bits[step[1]] >> 5
            mask = 0
            for p in range(step[1], step[2]):
                mask |= 1 << (bits[p] & 31)
            codes.append(literal_code(group, mask))
        else:
            codes.append(sparse_code([bits[p] for p in range(step[1], step[2])]))
        position = following

    check_encoding(codes, bitmap)
    return codes


def check_encoding(codes, bitmap):
    decoded = 0
    previous_high = -1
    for word in codes:
        code = decode_code(word)
        assert not code.malformed and not code.unordered, hex(word)
        assert code.low > previous_high, "codes out of order"
        previous_high = code.high
        decoded |= code.held
    assert decoded == bitmap, "encoding does not reproduce the bitmap"


def codes_ascending(words):
    previous_high = -1
    for word in words:
        code = decode_code(word)
        if code.malformed:
            return True
        if code.unordered or code.low <= previous_high:
            return False
        previous_high = code.high
    return True


# ----------------------------------------------------------------------------
# Rule sets
# ----------------------------------------------------------------------------

Rule = collections.namedtuple("Rule", "index fields action")


def field_bitmaps(rules):
    """Per field, the 256 label bitmaps. A rule field of None is a wildcard."""
    bitmaps = [[0] * LABELS for _ in range(FIELDS)]
    everyone = [0] * FIELDS
    for rule in rules:
        for field, labels in enumerate(rule.fields):
            if labels is None:
                everyone[field] |= 1 << rule.index
            else:
                for label in labels:
                    bitmaps[field][label] |= 1 << rule.index
    for field in range(FIELDS):
        for label in range(LABELS):
            bitmaps[field][label] |= everyone[field]
    return bitmaps


# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

class UnwrittenRead(Exception):
    pass


class Tables:
    """Memory contents as written over the ring, with the write log."""

    def __init__(self):
        self.descriptors = {}
        self.codes = {}
        self.actions = {}
        self.writes = []

    def write_descriptor(self, field, label, word):
        self.descriptors[(field, label)] = word
        self.writes.append((WRITE_DESCRIPTOR, (field << 8) | label, word))

    def write_code(self, field, address, word):
        self.codes[(field, address)] = word
        self.writes.append((WRITE_CODE, (field << 9) | address, word))

    def write_action(self, rule, action):
        self.actions[rule] = action & ACTION_MASK
        self.writes.append((WRITE_ACTION, rule, action & ACTION_MASK))

    def descriptor(self, field, label):
        try:
            return self.descriptors[(field, label)]
        except KeyError:
            raise UnwrittenRead("descriptor %d/%d" % (field, label)) from None

    def code(self, field, address):
        try:
            return self.codes[(field, address)]
        except KeyError:
            raise UnwrittenRead("code %d/%d" % (field, address)) from None

    def action(self, rule):
        try:
            return self.actions[rule]
        except KeyError:
            raise UnwrittenRead("action %d" % rule) from None

    def code_list(self, field, label):
        word = self.descriptor(field, label)
        start = word & 0x1FF
        count = min((word >> 9) & 0x3FF, CODE_ADDRESSES)
        return [(start + offset) % CODE_ADDRESSES for offset in range(count)]


def place_codes(tables, field, code_lists, first_address=0):
    """Write each list's codes once and return (start, count) per list.

    Identical lists share one copy, and a list found as a run inside codes
    already placed points into them. Addresses wrap modulo 512.
    """
    placed = []
    where = {}
    order = sorted(range(len(code_lists)), key=lambda i: (-len(code_lists[i]), i))
    for i in order:
        words = tuple(code_lists[i])
        if not words:
            where[i] = (0, 0)
            continue
        found = None
        for offset in range(len(placed) - len(words) + 1):
            if tuple(placed[offset:offset + len(words)]) == words:
                found = offset
                break
        if found is None:
            found = len(placed)
            placed.extend(words)
        where[i] = ((first_address + found) % CODE_ADDRESSES, len(words))
    if len(placed) > CODE_ADDRESSES:
        raise ValueError("field %d needs %d code addresses, above %d"
                         % (field, len(placed), CODE_ADDRESSES))
    for offset, word in enumerate(placed):
        tables.write_code(field, (first_address + offset) % CODE_ADDRESSES, word)
    return [where[i] for i in range(len(code_lists))], len(placed)


def load_rule_set(tables, rules, used_labels, winnable=None, first_address=0):
    """Encode a rule set and write what the given labels need.

    used_labels holds, per field, the labels whose descriptors are written.
    Actions are written for the rules in winnable, or for every rule.
    Returns the number of codes placed per field.
    """
    bitmaps = field_bitmaps(rules)
    placed = []
    for field in range(FIELDS):
        labels = sorted(used_labels[field])
        encoded = {}
        lists = []
        for label in labels:
            bitmap = bitmaps[field][label]
            if bitmap not in encoded:
                encoded[bitmap] = encode_bitmap(bitmap)
            lists.append(encoded[bitmap])
        spans, size = place_codes(tables, field, lists, first_address)
        placed.append(size)
        for label, (start, count) in zip(labels, spans):
            tables.write_descriptor(field, label, descriptor_word(start, count))
    actions = {rule.index: rule.action for rule in rules}
    for rule in sorted(actions if winnable is None else winnable):
        tables.write_action(rule, actions[rule])
    return placed


# ----------------------------------------------------------------------------
# Lookup
# ----------------------------------------------------------------------------

Result = collections.namedtuple(
    "Result", "hit rule action steps unspecified touched")


def lookup(tables, key):
    """One lookup by the merge steps, with the words that it reads."""
    labels = key_labels(key)
    touched = set()
    starts = []
    counts = []
    for field in range(FIELDS):
        word = tables.descriptor(field, labels[field])
        touched.add(("descriptor", field, labels[field]))
        starts.append(word & 0x1FF)
        counts.append(min((word >> 9) & 0x3FF, CODE_ADDRESSES))

    if 0 in counts:
        return Result(False, 0, 0, 1, False, touched)

    positions = [0] * FIELDS
    unspecified = False
    steps = 0
    while True:
        steps += 1
        assert steps <= MAX_STEPS
        codes = []
        for field in range(FIELDS):
            address = (starts[field] + positions[field]) % CODE_ADDRESSES
            touched.add(("code", field, address))
            codes.append(decode_code(tables.code(field, address)))

        if any(code.malformed for code in codes):
            return Result(False, 0, 0, steps, unspecified, touched)
        if any(code.unordered for code in codes):
            unspecified = True

        low = max(code.low for code in codes)
        high = min(code.high for code in codes)
        if low <= high:
            common = ((1 << (high - low + 1)) - 1) << low
            for code in codes:
                common &= code.held
            if common:
                rule = lowest_bit(common)
                touched.add(("action", rule))
                action = tables.action(rule)
                return Result(True, rule, action, steps, unspecified, touched)

        advancing = [field for field in range(FIELDS) if codes[field].high == high]
        if any(positions[field] + 1 >= counts[field] for field in advancing):
            return Result(False, 0, 0, steps, unspecified, touched)
        for field in advancing:
            positions[field] += 1


def brute_force(tables, key):
    """(hit, rule) from the AND of the decoded bitmaps, or None when the
    datasheet leaves the result unspecified or the codes are out of order.

    Each field's list stops at its first malformed code, which no lookup
    passes.
    """
    labels = key_labels(key)
    common = (1 << RULES) - 1
    for field in range(FIELDS):
        addresses = tables.code_list(field, labels[field])
        if not addresses:
            return (False, 0)
        words = []
        for address in addresses:
            word = tables.code(field, address)
            if decode_code(word).malformed:
                break
            words.append(word)
        if not codes_ascending(words):
            return None
        bitmap = 0
        for word in words:
            bitmap |= decode_code(word).held
        common &= bitmap
    if common == 0:
        return (False, 0)
    return (True, lowest_bit(common))


def checked_lookup(tables, key, merge=lookup):
    """Lookup, cross-checked against the brute-force AND."""
    result = merge(tables, key)
    assert not result.unspecified, "lookup result is unspecified for key %012x" % key
    expected = brute_force(tables, key)
    assert expected is not None, "codes out of order for key %012x" % key
    assert (result.hit, result.rule) == expected, \
        "key %012x: merge gives %s, AND gives %s" % (key, (result.hit, result.rule), expected)
    return result


# ----------------------------------------------------------------------------
# Key port and status counters
# ----------------------------------------------------------------------------

ACCEPTED = "accepted"
DROPPED = "dropped"
IGNORED = "ignored"


class KeyPort:
    """Ingress FIFO admission, with status counters 0 (keys) and 6 (key_drops).

    A key sampled at edge n finds room when fewer than 16 keys wait at edge n,
    or when one of them leaves at edge n + 1 and the new key takes its place.
    """

    def __init__(self):
        self.waiting = 0
        self.counters = [0] * STATUS_COUNTERS

    def core_reset(self):
        self.waiting = 0
        self.counters = [0] * STATUS_COUNTERS

    def count(self, counter):
        self.counters[counter] = (self.counters[counter] + 1) & COUNTER_MASK

    def edge(self, offered, leaving, in_reset=False):
        """One edge: a key offered or not, and whether a key leaves at the next.

        A key that leaves with none waiting is a caller's error. Returns the
        offered key's outcome, or None.
        """
        if in_reset:
            self.waiting = 0
            return IGNORED if offered else None
        if leaving and self.waiting == 0:
            raise ValueError("a key leaves an empty ingress FIFO")
        outcome = None
        if offered:
            if self.waiting < INGRESS_ENTRIES or leaving:
                outcome = ACCEPTED
                self.count(KEYS)
                self.waiting += 1
            else:
                outcome = DROPPED
                self.count(KEY_DROPS)
        if leaving:
            self.waiting -= 1
        return outcome

    def read_status(self, counter):
        """A status read; counter 7 is reserved and reads 0."""
        if counter == KEY_DROPS + 1:
            return 0
        return self.counters[counter]
