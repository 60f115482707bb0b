#!/usr/bin/env python3
"""Patched copy of the design and testbench for an ECO, with its design description."""

import argparse
import filecmp
import json
import os
import shutil
import subprocess
import sys


def sync(source, target):
    """Make target hold exactly the files of source, rewriting only those that differ."""
    changed = []
    wanted = set()
    for root, _dirs, files in os.walk(source):
        for name in files:
            path = os.path.join(root, name)
            relative = os.path.relpath(path, source)
            wanted.add(relative)
            destination = os.path.join(target, relative)
            if os.path.exists(destination) and filecmp.cmp(path, destination, shallow=False):
                continue
            os.makedirs(os.path.dirname(destination), exist_ok=True)
            shutil.copyfile(path, destination)
            changed.append(relative)
    for root, _dirs, files in os.walk(target):
        for name in files:
            relative = os.path.relpath(os.path.join(root, name), target)
            if relative not in wanted:
                os.remove(os.path.join(target, relative))
                changed.append(relative + " (removed)")
    return changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--patch", action="append", required=True)
    parser.add_argument("--folders", nargs="+", default=["rtl", "tb"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for patch in args.patch:
        if not os.path.isfile(patch):
            sys.exit(f"patched_copy: no patch {patch}")

    # patch in a scratch copy, so that a patch that fails leaves the last good copy in place
    scratch = args.out.rstrip("/") + ".patching"
    shutil.rmtree(scratch, ignore_errors=True)
    os.makedirs(scratch)
    for folder in args.folders:
        shutil.copytree(folder, os.path.join(scratch, folder))
    for patch in args.patch:
        with open(patch) as stream:
            result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", scratch],
                                    stdin=stream, capture_output=True, text=True)
        if result.returncode != 0:
            shutil.rmtree(scratch)
            sys.exit(f"patched_copy: {patch} does not apply:\n{result.stdout}{result.stderr}")
        print(f"patched_copy: {patch} applied")

    leftovers = [name for name in os.listdir(scratch) if name not in args.folders]
    if leftovers:
        shutil.rmtree(scratch)
        sys.exit(f"patched_copy: a patch wrote outside {args.folders}: {leftovers}")

    changed = sync(scratch, args.out)
    shutil.rmtree(scratch)
    print(f"patched_copy: {len(changed)} files changed in {args.out}")

    # design description, with every path of the copied folders taken from the copy
    with open(args.design) as stream:
        design = json.load(stream)
    prefixes = tuple(folder + "/" for folder in args.folders)

    def moved(paths):
        return [os.path.join(args.out, path) if path.startswith(prefixes) else path for path in paths]

    for section in (design, design["bench"]):
        for key in ("files", "inc", "data"):
            if key in section:
                section[key] = moved(section[key])
    text = json.dumps(design, indent=2) + "\n"
    target = os.path.join(os.path.dirname(args.out.rstrip("/")), "design.json")
    if not os.path.exists(target) or open(target).read() != text:
        with open(target, "w") as stream:
            stream.write(text)
        print(f"patched_copy: {target} written")


if __name__ == "__main__":
    main()
