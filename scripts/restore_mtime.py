#!/usr/bin/env python3
"""Give each tracked file the date of the last commit that changed it.

make and the flow's own Makefile decide what to rebuild by dates. In a fresh
clone every file carries the time of the checkout, so a build folder made from
the same sources looks out of date and would be rebuilt. With each file dated
by its last change in the history, a stage is redone only when one of its
inputs changed after the build was made. A file with uncommitted changes keeps
its own date. Run it from the repository's top; it fails when git fails or
when a tracked file is left without a date.
"""
import os
import subprocess
import sys


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"restore_mtime: git {' '.join(args)} failed: {result.stderr.strip()}")
    return result.stdout


def main():
    tracked = set(git("ls-files", "-z").split("\0")) - {""}
    changed = set(git("diff", "--name-only", "-z", "HEAD").split("\0")) - {""}
    dates = {}
    stamp = None
    # Newest commit first, so the first date seen for a file is that of its last change
    for line in git("log", "--format=@%ct", "--name-only", "--no-renames", "HEAD").splitlines():
        if line.startswith("@"):
            stamp = int(line[1:])
        elif line and line not in dates:
            dates[line] = stamp
    missing = sorted(path for path in tracked if path not in dates)
    if missing:
        sys.exit(f"restore_mtime: FAIL, no commit date for {len(missing)} tracked files, the first {missing[0]}")
    count = 0
    for path in sorted(tracked - changed):
        if os.path.islink(path) or not os.path.exists(path):
            continue
        os.utime(path, (dates[path], dates[path]))
        count += 1
    print(f"restore_mtime: {count} files dated by their last commit, {len(changed & tracked)} with changes left alone")


if __name__ == "__main__":
    main()
