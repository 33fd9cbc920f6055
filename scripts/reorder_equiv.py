#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reorder_equiv.py    Sequential equivalence proof of the reorder buffer
# ----------------------------------------------------------------------------
"""Usage: reorder_equiv.py GOLD GATE WORK [--jobs N] [--timeout SECONDS]
                         [--expect-fail PARTITION...]

Proves with eqy that the reorder buffer of GATE gives the outputs of the one
in GOLD in every cycle. Both are read with rtl/acl_pkg.sv and the clock gate
model tests/formal/acl_clock_gate_enable.sv. Each entry is proved as one
partition (entry_N), and the response registers are copied into every
partition that reads them, so that a write select registered from the
partition pins can be compared with one decoded from the registered slot.
Those copies start unknown in GOLD, and eqy compares no value that depends
on an unknown, so the first cycle after power-up is left out.

Without --expect-fail, every partition must be proved. With it, exactly the
named partitions must be found not equivalent and every other one proved. A
partition left unknown or timed out, an eqy error and a time-out of the
whole run all fail. Closes with 'N passed, N failed'.
"""

import argparse
import os
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

SLOTS = 64
PACKAGES = "rtl/acl_pkg.sv tests/formal/acl_clock_gate_enable.sv"


def fail(reason):
    print(f"FAIL  {reason}")
    print("0 passed, 1 failed")
    sys.exit(1)


def config(gold, gate, partition_timeout):
    lines = []
    for side, source in (("gold", gold), ("gate", gate)):
        lines += [f"[{side}]",
                  f"read_slang --top acl_reorder -j 1 --ignore-assertions {PACKAGES} {source}",
                  "prep -flatten -top acl_reorder",
                  ""]

    # Aliases of the entries' own nets, which would join every entry into
    # one partition
    lines += ["[match *]",
              "gold-nomatch written",
              "gold-nomatch stored_result",
              "gold-nomatch stored_tag",
              ""]

    # The registered slot's decode is proved against the registered select
    # only with the registers' own inputs in the partition
    lines += ["[partition *]",
              "amend response_valid",
              "amend response_slot"]
    lines += [f"name entry_{entry} /g_entry\\[{entry}\\]\\..*/" for entry in range(SLOTS)]
    lines += [""]

    # Gated registers are clocked in every step of the proof, so each
    # entry's clock-gate enable is a match point of its own and compared
    lines += ["[strategy sby]",
              "use sby",
              "depth 3",
              "engine smtbmc yices",
              f"timeout {partition_timeout}",
              ""]
    return "\n".join(lines)


def partition_results(work):
    """Status of each partition from the strategy's status file"""
    listing = work / "partition.list"
    if not listing.is_file():
        fail(f"{listing}: no partition list")
    results = {}
    for text in listing.read_text().splitlines():
        fields = text.split()
        if len(fields) < 2:
            fail(f"unparsed partition line: {text}")
        name = fields[1].removeprefix("acl_reorder.")
        status = work / "strategies" / fields[1] / "sby" / "status"
        results[name] = status.read_text().split()[0] if status.is_file() else "MISSING"
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gold")
    parser.add_argument("gate")
    parser.add_argument("work")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--expect-fail", nargs="+", default=[])
    args = parser.parse_args()

    for source in (args.gold, args.gate):
        if not Path(source).is_file():
            fail(f"{source}: no such file")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    setup = work / "reorder.eqy"
    setup.write_text(config(args.gold, args.gate, args.timeout))

    # Proof
    started = time.monotonic()
    log = work / "eqy.log"
    command = ["eqy", "-f", "-j", str(args.jobs), "-d", str(work / "eqy"), str(setup)]
    with log.open("w") as handle:
        try:
            process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
        except FileNotFoundError:
            fail("no eqy on the path")
        try:
            status = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            # eqy's make, sby and solver processes go with it
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            fail(f"eqy did not finish within {args.timeout} s")
    seconds = time.monotonic() - started

    done = re.findall(r"DONE \((\w+), rc=(\d+)\)", log.read_text())
    if not done:
        fail(f"eqy ended without a result, exit {status} (see {log})")
    verdict = done[-1][0]
    results = partition_results(work / "eqy")
    counts = {}
    for result in results.values():
        counts[result] = counts.get(result, 0) + 1
    summary = ", ".join(f"{count} {result}" for result, count in sorted(counts.items()))
    print(f"eqy {verdict} in {seconds:.0f} s on {args.jobs} jobs, {len(results)} partitions: {summary}")

    # Judgement
    failures = []
    expected = set(args.expect_fail)
    for name in sorted(expected - set(results)):
        failures.append(f"{name}: no such partition")
    for name, result in sorted(results.items()):
        wanted = "FAIL" if name in expected else "PASS"
        if result != wanted:
            failures.append(f"{name}: {result}, expected {wanted}")
        elif name in expected:
            print(f"PASS  {name} not equivalent, as expected")
    wanted_verdict = "FAIL" if expected else "PASS"
    if verdict != wanted_verdict:
        failures.append(f"eqy ended {verdict}, expected {wanted_verdict}")
    if not expected and status != 0:
        failures.append(f"eqy exit {status}")

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"0 passed, 1 failed (see {log})")
        sys.exit(1)
    what = "the named partitions differ" if expected else "equivalent"
    print(f"PASS  {args.gate} against {args.gold}: {what}")
    print("1 passed, 0 failed")


if __name__ == "__main__":
    main()
