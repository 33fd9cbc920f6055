#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# acl_throughput.py    Cycle-level throughput estimate of the block
# ----------------------------------------------------------------------------

import collections
import sys

PARTITIONS = 4
QUEUE_DEPTH = 4
REORDER_SLOTS = 64
INGRESS_CREDITS = 16
STEP_CYCLES = 4

# Edges after the key is sampled, from the latency table
DISPATCH_EDGE = 3
RETIRE_TO_RESULT = 2


def simulate(step_counts, contexts, window=(200, 1200)):
    """Result edges of a key stream offered at one key per cycle.

    Edges count core clock cycles. A key sent at edge t is dispatched at
    t + 3 at the earliest. The request reaches the partition one edge after
    dispatch and may issue in the cycle that starts there. A context issues
    every four cycles, one context per partition per cycle, the oldest ready
    one first. The last step ends four edges after it issues, the response is
    registered at the top two edges later and returns the credit, and the
    entry retires one edge after that, in order, one per cycle.
    """
    count = len(step_counts)
    credits = [contexts + QUEUE_DEPTH] * PARTITIONS
    credit_returns = collections.defaultdict(list)
    ingress_credits = INGRESS_CREDITS
    ingress_returns = collections.defaultdict(int)

    ingress = collections.deque()
    arrivals = [collections.deque() for _ in range(PARTITIONS)]
    queues = [collections.deque() for _ in range(PARTITIONS)]
    active = [[] for _ in range(PARTITIONS)]
    finished = {}
    reorder_used = 0
    reorder_frees = collections.defaultdict(int)
    head = 0
    retired = [None] * count
    sent_edges = [None] * count
    sent = 0
    edge = 0

    while head < count:
        edge += 1
        assert edge < 100 * count + 10000, "no progress"

        # Returns that take effect at this edge
        for partition in credit_returns.pop(edge, []):
            credits[partition] += 1
        ingress_credits += ingress_returns.pop(edge, 0)
        reorder_used -= reorder_frees.pop(edge, 0)

        # Sender: one key a cycle while it holds a credit
        if sent < count and ingress_credits > 0:
            ingress_credits -= 1
            ingress.append((sent, edge))
            sent_edges[sent] = edge
            sent += 1

        # Dispatch: oldest waiting key to the least-loaded partition
        if ingress and ingress[0][1] + DISPATCH_EDGE <= edge and reorder_used < REORDER_SLOTS:
            best = max(range(PARTITIONS), key=lambda p: (credits[p], -p))
            if credits[best] > 0:
                key, _ = ingress.popleft()
                credits[best] -= 1
                reorder_used += 1
                arrivals[best].append((key, edge + 1))
                ingress_returns[edge + 2] += 1

        # Partitions: one issue per cycle
        for partition in range(PARTITIONS):
            while arrivals[partition] and arrivals[partition][0][1] <= edge:
                queues[partition].append(arrivals[partition].popleft()[0])
            assert len(queues[partition]) <= QUEUE_DEPTH, "request queue overflows"
            busy = active[partition]
            busy[:] = [entry for entry in busy if entry["key"] is not None or entry["ready"] > edge]

            ready = [entry for entry in busy if entry["key"] is not None and entry["ready"] <= edge]
            if ready:
                entry = min(ready, key=lambda item: item["key"])
            elif queues[partition] and len(busy) < contexts:
                entry = {"key": queues[partition].popleft(), "ready": edge, "steps": 0}
                busy.append(entry)
            else:
                continue
            entry["steps"] += 1
            entry["ready"] = edge + STEP_CYCLES
            if entry["steps"] == step_counts[entry["key"]]:
                # The context stays taken until its last step has merged
                done = edge + STEP_CYCLES
                finished[entry["key"]] = done + 2
                credit_returns[done + 3].append(partition)
                entry["key"] = None

        # In-order retire, one entry a cycle
        if head < count and head in finished and finished[head] + 1 <= edge:
            retired[head] = edge
            reorder_frees[edge + 1] += 1
            head += 1

    results = [edge_of_retire + RETIRE_TO_RESULT for edge_of_retire in retired]
    latencies = [result - start for result, start in zip(results, sent_edges)]
    first, last = window
    rate = (last - first) / (results[last] - results[first])
    return rate, latencies


def main():
    import acl_model as model
    import acl_workload

    workload = acl_workload.build()
    tables = model.Tables()
    acl_workload.load(workload, tables)
    steps = [model.lookup(tables, key).steps for key in workload.keys]
    window = (acl_workload.WINDOW_FIRST, acl_workload.WINDOW_LAST)

    global REORDER_SLOTS
    slots = REORDER_SLOTS
    print("CONTEXTS  keys per cycle  unbounded reorder buffer")
    for contexts in range(2, 7):
        rate, _ = simulate(steps, contexts, window)
        REORDER_SLOTS = 1 << 20
        unbounded, _ = simulate(steps, contexts, window)
        REORDER_SLOTS = slots
        print("%-8d  %-14.3f  %.3f" % (contexts, rate, unbounded))

    rate, latencies = simulate([1] * 1500, 4, window)
    print("one-step keys        %.3f keys per cycle, latency %d cycles" % (rate, latencies[0]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
