#!/usr/bin/env python3
"""Stage input hash."""
import argparse
import hashlib
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="Write the hash of a stage's inputs, touching the file only when the hash changes.")
    parser.add_argument("hash_file")
    parser.add_argument("inputs", nargs="*", help="input files, hashed by content")
    parser.add_argument("--text", action="append", default=[], help="settings that count as input")
    args = parser.parse_args()

    # Hash each input by content and name
    lines = []
    for path in args.inputs:
        if not os.path.isfile(path):
            sys.exit(f"input_hash: missing input {path}")
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        lines.append(f"{digest.hexdigest()}  {path}")
    for text in args.text:
        lines.append(f"{hashlib.sha256(text.encode()).hexdigest()}  setting: {text}")
    content = "\n".join(lines) + "\n"

    # Rewrite only on a change, so make sees a new date only then
    old = None
    if os.path.isfile(args.hash_file):
        with open(args.hash_file) as handle:
            old = handle.read()
    if old == content:
        return
    os.makedirs(os.path.dirname(args.hash_file) or ".", exist_ok=True)
    with open(args.hash_file, "w") as handle:
        handle.write(content)
    print(f"input_hash: {args.hash_file} changed")


if __name__ == "__main__":
    main()
