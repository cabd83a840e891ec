#!/usr/bin/env python3
"""The ECO copy of the frozen tree: its check and its design descriptions.

check: the copy (build/eco/src) must hold the frozen revision's files under
the copied paths, byte for byte and with their modes, except for exactly
the files that the applied patches name: those changed, added or deleted.
With no patch the copy must be identical.

frozen: the checkout's own files under those paths must equal the frozen
revision, with no untracked file among them, since make builds the frozen
database from them.

design: writes a design description for the ECO's sign-off, a copy of the
frozen tree's designs/NAME.json whose RTL, bench sources and constraints
are those of the patched copy.

Any missing input, a git error, or a patch that cannot be read exits 1.
"""

import argparse
import hashlib
import json
import os
import subprocess
import sys


def fail(message):
    print(f"eco_copy: FAIL: {message}")
    sys.exit(1)


def git(*args):
    try:
        result = subprocess.run(["git", *args], capture_output=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        detail = getattr(error, "stderr", b"") or b""
        fail(f"git {' '.join(args)}: {detail.decode(errors='replace').strip() or error}")
    return result.stdout


def tree_files(rev, paths):
    """{path: (mode, blob id)} of the revision's files under paths."""
    out = git("ls-tree", "-r", "-z", "--full-tree", rev, "--", *paths)
    files = {}
    for entry in out.split(b"\0"):
        if not entry:
            continue
        meta, path = entry.split(b"\t", 1)
        mode, kind, blob = meta.decode().split()
        if kind != "blob":
            fail(f"{path.decode()} in {rev} is a {kind}, which the copy does not hold")
        files[path.decode()] = (mode, blob)
    if not files:
        fail(f"{rev} has no file under {' '.join(paths)}")
    return files


def blob_id(data):
    return hashlib.sha1(b"blob %d\0" % len(data) + data).hexdigest()


def copy_files(root):
    """{path: (mode, blob id)} of every file under root, as git would store it."""
    files = {}
    for folder, dirs, names in os.walk(root):
        dirs.sort()
        for name in dirs + names:
            full = os.path.join(folder, name)
            rel = os.path.relpath(full, root)
            if os.path.islink(full):
                files[rel] = ("120000", blob_id(os.readlink(full).encode()))
                if name in dirs:
                    dirs.remove(name)
            elif name in names:
                with open(full, "rb") as handle:
                    data = handle.read()
                mode = "100755" if os.access(full, os.X_OK) else "100644"
                files[rel] = (mode, blob_id(data))
    return files


def patch_targets(patch):
    """(changed, added, deleted) paths that a -p1 patch names."""
    changed, added, deleted = set(), set(), set()
    try:
        lines = open(patch, encoding="utf-8", errors="replace").read().splitlines()
    except OSError as error:
        fail(f"cannot read {patch}: {error}")
    old = None
    for line in lines:
        if line.startswith("--- "):
            old = line[4:].split("\t")[0].strip()
        elif line.startswith("+++ ") and old is not None:
            new = line[4:].split("\t")[0].strip()

            def strip(name):
                return name if name == "/dev/null" else name.split("/", 1)[1] if "/" in name else ""

            old_path, new_path = strip(old), strip(new)
            if old_path == "" or new_path == "":
                fail(f"{patch}: a file name without a leading folder ({old} / {new}); patches are applied with -p1")
            if old_path == "/dev/null":
                added.add(new_path)
            elif new_path == "/dev/null":
                deleted.add(old_path)
            else:
                if old_path != new_path:
                    fail(f"{patch}: renames {old_path} to {new_path}; write a deletion and an addition")
                changed.add(new_path)
            old = None
    if not (changed or added or deleted):
        fail(f"{patch} names no file (no ---/+++ header)")
    return changed, added, deleted


def check(args):
    if not os.path.isdir(args.copy):
        fail(f"the copy {args.copy} is missing (run make eco-copy)")
    frozen = tree_files(args.rev, args.paths)
    copy = copy_files(args.copy)
    commit = git("rev-parse", "--short", f"{args.rev}^{{commit}}").decode().strip()
    want_changed, want_added, want_deleted = set(), set(), set()
    for patch in args.patches:
        changed, added, deleted = patch_targets(patch)
        # a file a patch adds and a later one changes stays an addition
        want_changed |= changed - want_added
        want_added |= added
        want_deleted |= deleted
        want_added -= deleted
    # diff -N writes a new or deleted file as a change of an empty one
    want_added |= {path for path in want_changed if path not in frozen}
    want_deleted |= {path for path in want_changed if path in frozen and path not in copy}
    want_changed -= want_added | want_deleted
    changed = {path for path in frozen.keys() & copy.keys() if frozen[path] != copy[path]}
    added = copy.keys() - frozen.keys()
    deleted = frozen.keys() - copy.keys()
    status = 0
    for words, have, want in (("changed", changed, want_changed), ("added", added, want_added),
                              ("deleted", deleted, want_deleted)):
        for path in sorted(have - want):
            print(f"eco_copy: {path} is {words} in the copy, but no patch does that")
            status = 1
        for path in sorted(want - have):
            print(f"eco_copy: a patch has {path} {words}, but the copy does not")
            status = 1
    same = len(frozen.keys() & copy.keys()) - len(changed)
    if status:
        print(f"eco_copy: FAIL: {args.copy} is not {commit} with the patches applied")
        return 1
    if not args.patches:
        print(f"eco_copy: PASS: {args.copy} is identical to {commit}: {same} files, none changed, added or deleted")
    else:
        print(f"eco_copy: PASS: {args.copy} is {commit} with {len(args.patches)} patches applied: "
              f"{same} files unchanged, changed {sorted(changed) or 'none'}, "
              f"added {sorted(added) or 'none'}, deleted {sorted(deleted) or 'none'}")
    return 0


def frozen_tree(args):
    """The checkout's files under the copied paths against the frozen revision."""
    tree_files(args.rev, args.paths)
    commit = git("rev-parse", "--short", f"{args.rev}^{{commit}}").decode().strip()
    differ = git("diff", "--name-only", "-z", args.rev, "--", *args.paths).decode().split("\0")
    untracked = git("ls-files", "--others", "--exclude-standard", "-z", "--", *args.paths).decode().split("\0")
    off = sorted({path for path in differ + untracked if path})
    if off:
        print(f"eco_copy: FAIL: the checkout differs from {commit} in {len(off)} files under the copied paths, "
              f"so make would not rebuild the frozen database from it: {' '.join(off[:8])}"
              + (" ..." if len(off) > 8 else ""))
        return 1
    print(f"eco_copy: PASS: the checkout's files under the copied paths equal {commit}")
    return 0


def design(args):
    try:
        with open(args.source) as handle:
            description = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.source}: {error}")
    missing = []

    def moved(path):
        new = os.path.join(args.root, path)
        if not os.path.exists(new):
            missing.append(new)
        return new

    for key in ("files", "inc"):
        description[key] = [moved(path) for path in description.get(key) or []]
    bench = description.get("bench") or {}
    for key in ("files", "inc"):
        if key in bench:
            bench[key] = [moved(path) for path in bench[key] or []]
    flow = description.get("flow") or {}
    if flow.get("sdc"):
        flow["sdc"] = [moved(path) for path in flow["sdc"]]
    if missing:
        fail(f"{args.source} names files that the copy lacks: {' '.join(missing)}")
    if not description.get("files"):
        fail(f"{args.source} lists no RTL")
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as handle:
        json.dump(description, handle, indent=2)
        handle.write("\n")
    print(f"eco_copy: {args.out}: {len(description['files'])} RTL files from {args.root}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    one = sub.add_parser("check", help="compare the copy with the frozen revision and the patches")
    one.add_argument("--rev", required=True, help="frozen revision")
    one.add_argument("--copy", required=True, help="the copy's folder")
    one.add_argument("--paths", nargs="+", required=True, help="copied paths of the tree")
    one.add_argument("--patches", nargs="*", default=[], help="applied patches, in order")
    three = sub.add_parser("frozen", help="compare the checkout's own files with the frozen revision")
    three.add_argument("--rev", required=True, help="frozen revision")
    three.add_argument("--paths", nargs="+", required=True, help="copied paths of the tree")
    two = sub.add_parser("design", help="design description of the patched copy")
    two.add_argument("source", help="the copy's designs/NAME.json")
    two.add_argument("out", help="file to write")
    two.add_argument("--root", required=True, help="the copy's folder, as a path from the project's root")
    args = parser.parse_args()
    if args.command == "check":
        for patch in args.patches:
            if not os.path.isfile(patch):
                fail(f"patch {patch} is missing")
        return check(args)
    if args.command == "frozen":
        return frozen_tree(args)
    return design(args)


if __name__ == "__main__":
    sys.exit(main())
