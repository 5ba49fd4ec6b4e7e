#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# run_stage.py  Run a flow stage when its inputs change
# ---------------------------------------------------------------------------
import argparse
import hashlib
import os
import subprocess
import sys
import time


# File contents, never dates, so that a touched but unchanged file keeps the
# stage; paths count from the checkout, so that a moved checkout keeps it too
def digest(inputs, variables, command):
    root = os.getcwd()
    sha = hashlib.sha256()
    for path in inputs:
        sha.update(os.path.relpath(path).encode() + b"\0")
        if not os.path.isfile(path):
            sys.exit(f"run_stage: input {path} is missing")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                sha.update(block)
    for name in variables:
        value = os.environ.get(name, "").replace(root, ".")
        sha.update(f"{name}={value}\0".encode())
    sha.update("\0".join(command).replace(root, ".").encode())
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--vars", nargs="*", default=[])
    parser.add_argument("--fail-on", nargs="*", default=[],
                        help="log text that fails the stage")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("run_stage: no command")

    inputs = sorted(set(args.inputs))
    key = digest(inputs, args.vars, command)
    outputs_present = all(os.path.exists(path) for path in args.outputs)
    if outputs_present and os.path.isfile(args.stamp):
        with open(args.stamp) as handle:
            if handle.read().strip() == key:
                print(f"{args.name}: inputs unchanged, kept")
                return 0

    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    os.makedirs(os.path.dirname(args.log) or ".", exist_ok=True)
    print(f"{args.name}: running, log {args.log}", flush=True)
    start = time.time()
    with open(args.log, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True,
                                   errors="replace")
        for line in process.stdout:
            log.write(line)
            if os.environ.get("VERBOSE"):
                sys.stdout.write(line)
        status = process.wait()
    elapsed = time.time() - start

    with open(args.log, errors="replace") as log:
        text = log.read()
    if status != 0:
        tail = "\n".join(text.splitlines()[-25:])
        print(f"{tail}\n{args.name}: FAILED (exit {status}) after {elapsed:.0f} s")
        return 1
    for pattern in args.fail_on:
        hits = [line for line in text.splitlines() if pattern in line]
        if hits:
            print("\n".join(hits[:20]))
            print(f"{args.name}: FAILED, the log has '{pattern}'")
            return 1
    missing = [path for path in args.outputs if not os.path.exists(path)]
    if missing:
        print(f"{args.name}: FAILED, no {' '.join(missing)}")
        return 1

    with open(args.stamp, "w") as handle:
        handle.write(key + "\n")
    print(f"{args.name}: done in {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
