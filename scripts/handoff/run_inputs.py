#!/usr/bin/env python3
"""A sign-off run must have read each given file as it is now: its report's input digest against the file's."""
import argparse
import hashlib
import json
import os
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(epilog="Exit status: 0 when every file matches, 1 when one differs, 2 when a file or report cannot be read.")
    parser.add_argument("run", help="folder of a sign-off run, with its report.json")
    parser.add_argument("files", nargs="+", help="files as the run's report names them")
    args = parser.parse_args()

    report = os.path.join(args.run, "report.json")
    try:
        with open(report) as data:
            inputs = json.load(data)["inputs"]
    except (OSError, ValueError, KeyError) as error:
        print(f"Run inputs: FAIL, cannot read the inputs of {report}: {error}")
        return 2

    status = 0
    for path in args.files:
        if path not in inputs:
            print(f"Run inputs: FAIL, {report} does not list {path}")
            status = max(status, 2)
            continue
        try:
            now = sha256(path)
        except OSError as error:
            print(f"Run inputs: FAIL, cannot read {path}: {error.strerror}")
            status = max(status, 2)
            continue
        if now != inputs[path]:
            print(f"Run inputs: FAIL, {args.run} read another {path} (sha256 {inputs[path][:16]}, now {now[:16]})")
            status = max(status, 1)
    if status == 0:
        print(f"Run inputs: {args.run} read {len(args.files)} files as they are now ({' '.join(args.files)}), PASS")
    return status


if __name__ == "__main__":
    sys.exit(main())
