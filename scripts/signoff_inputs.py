#!/usr/bin/env python3
"""Check that a sign-off run read the given files as they are now."""

import argparse
import hashlib
import json
import os
import sys


class Failure(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off folder holding report.json")
    parser.add_argument("files", nargs="+", help="files the run must have read, as named in its report")
    args = parser.parse_args()

    # Read the inputs that the run recorded
    report = os.path.join(args.run, "report.json")
    if not os.path.isfile(report):
        raise Failure("no report %s" % report)
    with open(report) as file:
        data = json.load(file)
    inputs = data.get("inputs")
    if not isinstance(inputs, dict) or not inputs:
        raise Failure("%s lists no inputs" % report)
    print("signoff_inputs: %s, %s run of %s, verdict %s, %d inputs"
          % (args.run, data.get("name"), data.get("top"), data.get("verdict"), len(inputs)), flush=True)

    # Hold each file to the checksum the run took
    failed = 0
    for path in args.files:
        if path not in inputs:
            problem = "not read by the run"
        elif not os.path.isfile(path):
            problem = "missing"
        elif sha256(path) != inputs[path]:
            problem = "changed since the run read it"
        else:
            print("signoff_inputs: ok   %s" % path, flush=True)
            continue
        failed += 1
        print("signoff_inputs: FAIL %s %s" % (path, problem), flush=True)
    if failed:
        raise Failure("%s: %d of %d files not read as they are now" % (args.run, failed, len(args.files)))
    print("signoff_inputs PASS: %s, %d of %d named files read as they are now" % (args.run, len(args.files), len(args.files)), flush=True)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, ValueError) as failure:
        print("signoff_inputs FAIL: %s" % failure, flush=True)
        sys.exit(1)
