#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ci_steps.py    Runs make targets in parallel groups, then tallies them
# ----------------------------------------------------------------------------
"""Each --group is a list of make targets run one after another; groups run
side by side. A target that fails stops the rest of its group, and those
count as failed too, since they depend on it."""

import argparse
import pathlib
import subprocess
import sys
import threading
import time

LOG_DIR = pathlib.Path("build/ci")


def run_group(targets, results, lock):
    for position, target in enumerate(targets):
        log = LOG_DIR / f"{target}.log"
        start = time.time()
        with open(log, "w") as stream:
            status = subprocess.call(["make", "--no-print-directory", target],
                                     stdout=stream, stderr=subprocess.STDOUT)
        minutes = (time.time() - start) / 60
        with lock:
            results.append((target, status == 0, minutes, log))
            print(f"{'PASS' if status == 0 else 'FAIL'}  {target}  ({minutes:.1f} min, {log})", flush=True)
        if status != 0:
            for skipped in targets[position + 1:]:
                with lock:
                    results.append((skipped, False, 0.0, None))
                    print(f"FAIL  {skipped}  (not run: {target} failed)", flush=True)
            return


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--group", action="append", required=True)
    arguments = parser.parse_args()
    LOG_DIR.mkdir(parents=True, exist_ok=True)

    results = []
    lock = threading.Lock()
    threads = [threading.Thread(target=run_group, args=(group.split(), results, lock))
               for group in arguments.group]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()

    # Failed logs, last lines
    for target, passed, _, log in results:
        if not passed and log is not None:
            print(f"---- {target}: last lines of {log}")
            lines = log.read_text(errors="replace").splitlines()
            print("\n".join(lines[-40:]))

    passed = sum(1 for result in results if result[1])
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
