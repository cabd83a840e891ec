#!/usr/bin/env python3
"""Content stamp of a build step's inputs."""

import argparse
import glob
import hashlib
import json
import os
import sys


def design_sources(design):
    """Sources of a design description, and the files that count beside them."""
    with open(design) as handle:
        description = json.load(handle)
    files = [path for path in description.get("files") or [] if not path.startswith("tb/")]
    includes = []
    for folder in description.get("inc") or []:
        includes += sorted(glob.glob(os.path.join(folder, "*.sv*")))
    return files, [design] + includes


def write_if_changed(path, text):
    if os.path.exists(path):
        with open(path) as handle:
            if handle.read() == text:
                return False
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--design", help="design description whose sources count too")
    parser.add_argument("--list", help="file list of the sources, one a line")
    parser.add_argument("--replace", action="append", default=[], help="OLD=NEW, a source taken from elsewhere")
    parser.add_argument("--value", action="append", default=[], help="NAME=VALUE, a setting that counts beside the files")
    args = parser.parse_intermixed_args()

    sources, extra = [], []
    if args.design:
        try:
            sources, extra = design_sources(args.design)
        except (OSError, ValueError) as error:
            print(f"stamp: {error}", file=sys.stderr)
            return 1
        for rule in args.replace:
            old, new = rule.split("=", 1)
            sources = [new if path == old else path for path in sources]
        if not sources:
            print(f"stamp: no sources for {args.design}", file=sys.stderr)
            return 1

    lines = []
    for path in sources + extra + args.inputs:
        if not os.path.isfile(path):
            print(f"stamp: missing input {path}", file=sys.stderr)
            return 1
        with open(path, "rb") as handle:
            lines.append(f"{hashlib.sha256(handle.read()).hexdigest()}  {path}\n")
    lines += [f"{value}\n" for value in args.value]
    write_if_changed(args.stamp, "".join(lines))
    if args.list:
        write_if_changed(args.list, "".join(path + "\n" for path in sources))
    return 0


if __name__ == "__main__":
    sys.exit(main())
