#!/usr/bin/env python3
"""Stops when a unified diff touches a path under one of the given folders.

The grade's change must leave the locked testbench, its cases and the
reference model as they are; this reads every file name that the diff names,
old and new, and fails on the first that lies under one of the folders."""

import sys


def main():
    if len(sys.argv) < 3:
        print("patch_paths: usage: patch_paths.py PATCH FOLDER...")
        return 2
    patch, folders = sys.argv[1], sys.argv[2:]
    try:
        lines = open(patch).read().splitlines()
    except OSError as error:
        print(f"patch_paths: cannot read {patch}: {error}")
        return 2
    named = []
    for line in lines:
        if line.startswith(("--- ", "+++ ")):
            path = line[4:].split("\t")[0].strip()
            if path == "/dev/null":
                continue
            if not path.startswith(("a/", "b/")):
                print(f"patch_paths: {patch}: unparsed file line: {line}")
                return 2
            named.append(path[2:])
    if not named:
        print(f"patch_paths: {patch} names no file")
        return 2
    touched = sorted({path for path in named for folder in folders if path.startswith(folder)})
    if touched:
        for path in touched:
            print(f"patch_paths: FAIL {patch} changes {path}, which is locked or part of the model")
        return 1
    print(f"patch_paths: {patch} changes {len(set(named))} files, none under {' '.join(folders)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
