#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# acl_workload.py    Sustained workload rule set and key stream
# ----------------------------------------------------------------------------

import random
import statistics
import sys
import types

import acl_model as model

SEED_RULES = 2048
SEED_KEYS = 600
KEYS = 1500
WINDOW_FIRST = 200
WINDOW_LAST = 1200

TCP = 6
UDP = 17
ICMP = 1
OTHER_PROTOCOL = 47

# Label pools, label 0 is every class without rules of its own
SOURCES = list(range(1, 49))
DESTINATIONS = list(range(1, 41))
PORTS = list(range(1, 33))
TCP_PORTS = list(range(1, 33))
UDP_PORTS = list(range(17, 33))
DMZ = DESTINATIONS[-8:]
ADMIN_SOURCES = SOURCES[-4:]
SOURCE_ZONES = [tuple(SOURCES[8 * i:8 * i + 8]) for i in range(6)]
DESTINATION_ZONES = [tuple(DESTINATIONS[8 * i:8 * i + 8]) for i in range(5)]

# Region sizes in groups of 32 rules
TCP_BLOCKS = 34
UDP_BLOCKS = 12
ICMP_BLOCKS = 4

BLOCK_SHAPES = [(4, 8), (4, 8), (8, 4), (8, 4), (8, 4)]
PUBLIC_PORTS = [1, 2, 3, 4]
BLOCK_TCP_PORTS = list(range(5, 15))
BLOCK_UDP_PORTS = list(range(17, 25))
RANGE_SHARE = 0.1
PORT_ZIPF = 1.0

# Key mix
PUBLIC_SHARE = 0.35
SPECIFIC_SHARE = 0.56
BROAD_SHARE = 0.05
BLOCK_ZIPF = 1.6


def zipf_weights(count, exponent):
    return [1.0 / (rank + 1) ** exponent for rank in range(count)]


def split_by_zipf(total, parts, exponent):
    weights = zipf_weights(parts, exponent)
    scale = total / sum(weights)
    counts = [max(1, round(weight * scale)) for weight in weights]
    while sum(counts) > total:
        counts[counts.index(max(counts))] -= 1
    while sum(counts) < total:
        counts[0] += 1
    return counts


def with_ranges(rng, labels, pool):
    # A share of labels widen to a class range of two.
    items = []
    for label in sorted(labels):
        if rng.random() < RANGE_SHARE and label + 1 in pool and label + 1 not in labels:
            items.append((label, label + 1))
        else:
            items.append((label,))
    return items


def build_rules(seed=SEED_RULES):
    """The 2,048 rules as field tuples (None is a wildcard) and the regions."""
    rng = random.Random(seed)
    rules = []
    regions = []

    def region(name):
        regions.append((name, len(rules)))

    # Public services: the outside class to the DMZ on four port classes
    region("public")
    for port in PUBLIC_PORTS:
        for destination in DMZ:
            rules.append(((0,), (destination,), (port,), (TCP,)))

    # Specific blocks. Within one round of blocks no source and no
    # destination repeats, so that a label appears about once per round.
    pools = {"sources": [], "destinations": []}

    def take(name, count):
        if len(pools[name]) < count:
            return None
        chosen = pools[name][:count]
        del pools[name][:count]
        return chosen

    def new_round():
        pools["sources"] = [label for label in SOURCES if label not in ADMIN_SOURCES]
        pools["destinations"] = list(DESTINATIONS)
        rng.shuffle(pools["sources"])
        rng.shuffle(pools["destinations"])

    def block(port, protocol):
        source_count, destination_count = rng.choice(BLOCK_SHAPES)
        sources = take("sources", source_count)
        destinations = take("destinations", destination_count)
        if sources is None or destinations is None:
            new_round()
            sources = take("sources", source_count)
            destinations = take("destinations", destination_count)
        source_items = with_ranges(rng, sources, SOURCES)
        destination_items = with_ranges(rng, destinations, DESTINATIONS)
        result = [(s, d, port, (protocol,)) for s in source_items for d in destination_items]
        assert len(result) == 32
        return result

    new_round()
    region("tcp")
    for port, count in zip(BLOCK_TCP_PORTS, split_by_zipf(TCP_BLOCKS, len(BLOCK_TCP_PORTS), PORT_ZIPF)):
        for _ in range(count):
            rules += block((port,), TCP)

    region("udp")
    for port, count in zip(BLOCK_UDP_PORTS, split_by_zipf(UDP_BLOCKS, len(BLOCK_UDP_PORTS), PORT_ZIPF)):
        for _ in range(count):
            rules += block((port,), UDP)

    region("icmp")
    for _ in range(ICMP_BLOCKS):
        rules += block(None, ICMP)

    # Administration: any port and any protocol to destination ranges
    region("admin")
    for source in ADMIN_SOURCES:
        for first in range(0, len(DESTINATIONS), 5):
            rules.append(((source,), tuple(DESTINATIONS[first:first + 5]), None, None))

    # Broad rules: each source zone to any destination, one rule per TCP
    # port class
    region("zones")
    for zone in SOURCE_ZONES:
        rules += [(zone, None, (port,), (TCP,)) for port in TCP_PORTS]

    # Any source to each destination zone, one rule per TCP port class
    region("services")
    for zone in DESTINATION_ZONES:
        rules += [(None, zone, (port,), (TCP,)) for port in TCP_PORTS]

    # General rules, then the defaults
    region("defaults")
    rules += [(None, None, (port,), (UDP,)) for port in UDP_PORTS]
    rules += [(None, (destination,), None, (ICMP,)) for destination in DESTINATIONS[-13:]]
    internal = SOURCE_ZONES[0] + SOURCE_ZONES[1] + SOURCE_ZONES[2]
    rules.append((None, None, None, (ICMP,)))
    rules.append((internal, None, (0,), (UDP,)))
    rules.append((internal, None, None, (TCP,)))

    assert len(rules) == model.RULES, len(rules)
    actions = [rng.getrandbits(39) for _ in rules]
    return [model.Rule(index, fields, action)
            for index, (fields, action) in enumerate(zip(rules, actions))], regions


def used_labels():
    return [set([0] + SOURCES), set([0] + DESTINATIONS), set([0] + PORTS),
            {TCP, UDP, ICMP, OTHER_PROTOCOL}]


def build_keys(rules, regions, seed=SEED_KEYS, count=KEYS):
    """The key stream: public, specific, broad and unmatched keys."""
    rng = random.Random(seed)
    starts = dict(regions)
    specific_groups = list(range(starts["tcp"] // 32, starts["zones"] // 32))
    group_weights = zipf_weights(len(specific_groups), BLOCK_ZIPF)
    public = rules[starts["public"]:starts["tcp"]]
    broad = rules[starts["zones"]:]
    pools = [[0] + SOURCES, [0] + DESTINATIONS, [0] + PORTS,
             [TCP] * 6 + [UDP] * 3 + [ICMP, OTHER_PROTOCOL]]

    keys = []
    for tag in range(count):
        draw = rng.random()
        if draw < PUBLIC_SHARE:
            rule = rng.choice(public)
            outside = 1.0
        elif draw < PUBLIC_SHARE + SPECIFIC_SHARE:
            group = rng.choices(specific_groups, group_weights)[0]
            rule = rules[32 * group + rng.randrange(32)]
            outside = 0.0
        elif draw < PUBLIC_SHARE + SPECIFIC_SHARE + BROAD_SHARE:
            rule = rng.choice(broad)
            outside = 0.7
        else:
            rule = None
            outside = 0.0
        if rule is None:
            # Unmatched traffic: another protocol, or UDP to an unlisted port
            source = 0 if rng.random() < 0.7 else rng.choice(SOURCES)
            labels = [source, rng.choice(pools[1]), 0, rng.choice([OTHER_PROTOCOL, UDP])]
            keys.append(model.key_word(labels, tag))
            continue

        labels = []
        for field in range(model.FIELDS):
            if rule.fields[field] is None:
                if field < 3 and rng.random() < outside:
                    labels.append(0)
                else:
                    labels.append(rng.choice(pools[field]))
            else:
                labels.append(rng.choice(rule.fields[field]))
        keys.append(model.key_word(labels, tag))
    return keys


def build():
    workload = types.SimpleNamespace()
    workload.rules, workload.regions = build_rules()
    workload.labels = used_labels()
    workload.bitmaps = model.field_bitmaps(workload.rules)
    workload.keys = build_keys(workload.rules, workload.regions)
    return workload


def winnable_rules(bitmaps, labels):
    """Rules that are the lowest common rule for some combination of the
    written labels, so that only their actions need writing."""
    distinct = []
    for field in range(model.FIELDS):
        distinct.append(sorted({bitmaps[field][label] for label in labels[field]}))
    winners = set()
    for first in distinct[0]:
        for second in distinct[1]:
            pair = first & second
            if not pair:
                continue
            for third in distinct[2]:
                triple = pair & third
                if not triple:
                    continue
                for fourth in distinct[3]:
                    common = triple & fourth
                    if common:
                        winners.add(model.lowest_bit(common))
    return winners


def load(workload, tables):
    winners = winnable_rules(workload.bitmaps, workload.labels)
    return model.load_rule_set(tables, workload.rules, workload.labels, winners), winners


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def field_statistics(rules, first_broad):
    """Per field and region: wildcard share and the sizes of label sets."""
    lines = []
    for field, name in enumerate(("source", "destination", "port", "protocol")):
        for region, selected in (("specific", [r for r in rules if r.index < first_broad]),
                                 ("broad", [r for r in rules if r.index >= first_broad])):
            sizes = {}
            for rule in selected:
                size = 0 if rule.fields[field] is None else len(rule.fields[field])
                sizes[size] = sizes.get(size, 0) + 1
            shares = ", ".join("%s %.1f%%" % ("wildcard" if size == 0 else "set of %d" % size,
                                               100.0 * count / len(selected))
                               for size, count in sorted(sizes.items()))
            lines.append("%-12s %-9s %s" % (name, region, shares))
        wildcards = sum(1 for rule in rules if rule.fields[field] is None)
        lines.append("%-12s %-9s wildcard %.1f%%" % (name, "all", 100.0 * wildcards / len(rules)))
    return lines


def main():
    workload = build()
    tables = model.Tables()
    placed, winners = load(workload, tables)
    starts = dict(workload.regions)

    # Rule set
    print("regions              %s" % ", ".join("%s %d" % region for region in workload.regions))
    for line in field_statistics(workload.rules, starts["zones"]):
        print("fields               " + line)
    print("codes per field      %s" % placed)
    kinds = [sum(1 for command, _, _ in tables.writes if command == kind) for kind in range(3)]
    print("ring writes          %d (descriptors %d, codes %d, actions %d)" % (len(tables.writes), *kinds))

    # Key stream, every lookup cross-checked
    results = [model.checked_lookup(tables, key) for key in workload.keys]
    steps = [result.steps for result in results]
    count = len(results)
    misses = sum(1 for result in results if not result.hit)
    public = sum(1 for result in results if result.hit and result.rule < starts["tcp"])
    specific = sum(1 for result in results if result.hit and starts["tcp"] <= result.rule < starts["zones"])
    print("keys                 %d" % count)
    print("public hits          %.1f%%" % (100.0 * public / count))
    print("specific hits        %.1f%%" % (100.0 * specific / count))
    print("broad hits           %.1f%%" % (100.0 * (count - misses - public - specific) / count))
    print("misses               %.1f%%" % (100.0 * misses / count))
    print("steps mean           %.2f (%.2f over keys %d to %d)"
          % (statistics.mean(steps), statistics.mean(steps[WINDOW_FIRST:WINDOW_LAST]),
             WINDOW_FIRST, WINDOW_LAST - 1))
    for name, share in (("median", 0.5), ("p90", 0.9), ("p99", 0.99)):
        print("steps %-14s %d" % (name, percentile(steps, share)))
    print("steps max            %d" % max(steps))
    for low, high in ((1, 1), (2, 2), (3, 5), (6, 10), (11, 15), (16, 20), (21, 23), (24, max(steps))):
        share = sum(1 for value in steps if low <= value <= high) / count
        print("steps %-14s %.1f%%" % ("%d-%d" % (low, high), 100.0 * share))

    # Reorder buffer at 0.6 keys per cycle
    limit = max(length for length in range(1, 100) if 2.4 * length + 8 <= 64)
    longer = sum(1 for value in steps if value > limit)
    print("reorder check        lookups up to %d steps fit 64 slots, %d of %d are longer"
          % (limit, longer, count))
    return 0


if __name__ == "__main__":
    sys.exit(main())
