#!/usr/bin/env python3
"""Rewrite a stage's stamp only when the content of its inputs changes.

Make compares dates; a stage depends on its stamp, and the stamp's date moves
only when the hash of the listed files and settings differs from the last run.
"""
import hashlib
import os
import sys


def main():
    if len(sys.argv) < 2 or "--" not in sys.argv:
        sys.exit("usage: flow_stamp.py STAMP FILE... -- SETTING...")
    stamp = sys.argv[1]
    split = sys.argv.index("--")
    files = sys.argv[2:split]
    settings = sys.argv[split + 1:]

    # Paths are kept relative to the checkout, so that a build folder
    # carried to a checkout at another path keeps its stages.
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    digest = hashlib.sha256()
    lines = []
    for path in files:
        if not os.path.isfile(path):
            sys.exit(f"flow_stamp.py: missing input {path}")
        with open(path, "rb") as handle:
            file_hash = hashlib.sha256(handle.read()).hexdigest()
        lines.append(f"{file_hash}  {os.path.relpath(os.path.abspath(path), root)}")
    for setting in settings:
        lines.append(f"setting  {setting}")
    text = "\n".join(lines) + "\n"
    digest.update(text.encode())

    old = ""
    if os.path.exists(stamp):
        with open(stamp) as handle:
            old = handle.read()
    if old != text:
        os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
        with open(stamp, "w") as handle:
            handle.write(text)
        print(f"flow_stamp.py: {os.path.basename(stamp)} changed")


if __name__ == "__main__":
    main()
