#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Hold files to the hashes that a sign-off run recorded of its inputs.")
    parser.add_argument("report", help="report.json of the sign-off run")
    parser.add_argument("files", nargs="+", help="files as the sign-off configuration names them")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            recorded = json.load(handle)["inputs"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL signoff_inputs: {args.report}: {error}")
        return 1
    failed = 0
    for path in args.files:
        name = os.path.relpath(path)
        if name not in recorded:
            print(f"FAIL signoff_inputs: {args.report} records no {name}")
            failed += 1
            continue
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        if digest.hexdigest() != recorded[name]:
            print(f"FAIL signoff_inputs: {name} is not the file that {args.report} judged")
            failed += 1
    if not failed:
        print(f"pass signoff_inputs: {', '.join(os.path.relpath(path) for path in args.files)} "
              f"as judged in {args.report}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
