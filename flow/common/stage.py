#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stage.py    Run a flow stage when its inputs' content changes
# ----------------------------------------------------------------------------
"""Usage: stage.py STAMP --inputs FILE... [--outputs FILE...] [--log FILE] -- COMMAND...

The stamp holds a digest of the inputs' content and the command line. An
upstream stage's stamp among the inputs chains the stages. With STAGE_DRY=1
in the environment, a stage only says whether it would run (a stage below
one that would run may then be reported up to date wrongly).
"""

import argparse
import os
import hashlib
import subprocess
import sys
import time
from pathlib import Path


def digest(inputs, command):
    total = hashlib.sha256()
    for name in sorted(set(inputs)):
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stage: input {name} is missing")
        total.update(name.encode() + b"\0")
        total.update(hashlib.sha256(path.read_bytes()).digest())
    total.update("\0".join(command).encode())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--log")
    if "--" not in sys.argv:
        sys.exit("stage: no command after --")
    split = sys.argv.index("--")
    options = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]
    if not command:
        sys.exit("stage: no command")

    stamp = Path(options.stamp)
    wanted = digest(options.inputs, command)
    missing = [name for name in options.outputs if not Path(name).exists()]
    if stamp.is_file() and stamp.read_text().strip() == wanted and not missing:
        print(f"stage: {stamp.stem} is up to date")
        return 0

    if os.environ.get("STAGE_DRY") == "1":
        print(f"stage: {stamp.stem} would run")
        return 0
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.unlink(missing_ok=True)
    start = time.monotonic()
    if options.log:
        Path(options.log).parent.mkdir(parents=True, exist_ok=True)
        with open(options.log, "w") as log:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            for line in process.stdout:
                log.write(line)
                sys.stdout.write(line)
            result = process.wait()
    else:
        result = subprocess.call(command)
    minutes = (time.monotonic() - start) / 60
    if result != 0:
        print(f"stage: {stamp.stem} failed after {minutes:.1f} min (exit {result})")
        return result
    missing = [name for name in options.outputs if not Path(name).exists()]
    if missing:
        print(f"stage: {stamp.stem} left no {missing[0]}")
        return 1
    stamp.write_text(wanted + "\n")
    print(f"stage: {stamp.stem} done in {minutes:.1f} min")
    return 0


if __name__ == "__main__":
    sys.exit(main())
