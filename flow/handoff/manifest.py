#!/usr/bin/env python3
# ============================================================================
# manifest.py  List of hand-off files with their sources and commit
# ============================================================================

import argparse
import datetime
import hashlib
import os
import subprocess
import sys


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"manifest: git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            sha.update(block)
    return sha.hexdigest()


def modified(path):
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return stamp.strftime("%Y-%m-%d %H:%M:%S UTC")


def main():
    parser = argparse.ArgumentParser(description="Write the manifest of the hand-off views.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--root", required=True, help="folder that the listed files are given relative to")
    parser.add_argument("--entry", nargs=3, action="append", required=True,
                        metavar=("FILE", "SOURCE", "STAGE"),
                        help="hand-off file, the files it came from (comma-separated) and the stage or script that made it")
    arguments = parser.parse_args()

    commit = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()]
    tree = "clean" if not changed else f"dirty, {len(changed)} tracked files changed: {', '.join(changed)}"

    rows = []
    for name, source, stage in arguments.entry:
        path = os.path.join(arguments.root, name)
        sources = source.split(",")
        for item in [path] + sources:
            if not os.path.isfile(item):
                raise SystemExit(f"manifest: no file {item}")
        rows.append([name, str(os.path.getsize(path)), digest(path), ", ".join(sources),
                     ", ".join(modified(item) for item in sources), stage])

    with open(arguments.out, "w") as manifest:
        manifest.write("# Hand-off views, listed by flow/handoff/manifest.py\n")
        manifest.write(f"# commit      {commit}\n")
        manifest.write(f"# work tree   {tree}\n")
        manifest.write(f"# written     {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M:%S UTC}\n")
        manifest.write("file\tbytes\tsha256\tsource\tsource modified\tsource stage\n")
        for row in rows:
            manifest.write("\t".join(row) + "\n")
    print(f"manifest: {len(rows)} files at commit {commit[:12]}, work tree {'clean' if not changed else 'dirty'}")


if __name__ == "__main__":
    sys.exit(main())
