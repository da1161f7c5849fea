#!/usr/bin/env python3
"""Check the hand-off views and write their manifest."""

import argparse
import hashlib
import os
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True)
    parser.add_argument("--manifest")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    faults = 0
    for name in args.files:
        path = os.path.join(args.root, name)
        if not os.path.isfile(path):
            print(f"views: missing {name}")
            faults += 1
        elif os.path.getsize(path) == 0:
            print(f"views: empty {name}")
            faults += 1
    if faults:
        print(f"views: {faults} of {len(args.files)} expected files missing or empty in {args.root}")
        return 1
    print(f"views: {len(args.files)} expected files present in {args.root}")
    if not args.manifest:
        return 0

    # Every file of the level folders, the expected ones and any other
    levels = sorted({name.split("/")[0] for name in args.files})
    listed = []
    for level in levels:
        for folder, _, names in os.walk(os.path.join(args.root, level)):
            for name in names:
                listed.append(os.path.relpath(os.path.join(folder, name), args.root))
    lines = []
    total = 0
    for name in sorted(listed):
        path = os.path.join(args.root, name)
        size = os.path.getsize(path)
        total += size
        lines.append(f"{sha256(path)}  {size:>12}  {name}")
    with open(args.manifest + ".new", "w") as handle:
        handle.write("# sha256, size in bytes, file\n")
        handle.write("\n".join(lines) + "\n")
    os.replace(args.manifest + ".new", args.manifest)
    print(f"views: {len(lines)} files, {total} bytes, listed in {args.manifest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
