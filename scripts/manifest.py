#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, text=True, check=True).stdout.strip()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--entry", nargs=2, action="append", metavar=("FILE", "COMMAND"), required=True)
    args = parser.parse_args()

    # Built files carry the commit of the checkout that gathered them; a
    # committed file carries the last commit that changed it. The records in
    # runs/ are written by the same make run before the manifest, so they are
    # outputs and do not count as local changes.
    head = git("rev-parse", "--short", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no", "--", ".", ":(exclude)runs")
    dirty = changed != ""
    if dirty:
        print("manifest: local changes in the inputs, built files are marked +changes:", file=sys.stderr)
        print(changed, file=sys.stderr)
    rows = []
    missing = []
    for name, command in args.entry:
        path = os.path.join(args.folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            missing.append(name)
            continue
        source = command if os.path.isfile(command) else None
        if source:
            commit = git("log", "-1", "--format=%h", "--", source)
            if not commit:
                commit = "uncommitted"
            elif git("status", "--porcelain", "--", source):
                commit += "+changes"
            command = f"copy of {source}"
        else:
            commit = head + ("+changes" if dirty else "")
        rows.append((name, os.path.getsize(path), sha256(path), commit, command))
    if missing:
        print("manifest: missing or empty: " + " ".join(missing), file=sys.stderr)
        return 1

    width = max(len(row[0]) for row in rows)
    with open(args.out, "w") as handle:
        handle.write(f"{'file':<{width}}  {'bytes':>12}  {'sha256':<64}  {'commit':<16}  command\n")
        for name, size, digest, commit, command in rows:
            handle.write(f"{name:<{width}}  {size:>12}  {digest}  {commit:<16}  {command}\n")
    print(f"manifest: {len(rows)} files in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
