#!/usr/bin/env python3
"""Refuse committed text that names a folder of the build machine.

Paths in committed files are given relative to the checkout or to build/, so
that a command can be repeated from any checkout.  This check reads every file
that git tracks (or the files given) and fails on each line that names an
absolute cache, scratch or home folder, or the machine's build cache folders
by name.

What it does not match, and why:
  * Tool installations (/opt/..., /usr/...): the constraints source the
    sign-off tool's sdc.tcl from its installation, .ci/run and
    tests/scan_flush take the platform from FLOW_HOME with its installed
    default, and .ci/run falls back to the system's Python.  These name where
    the tools are installed, not outputs of a run, and no run repeats
    differently for them.
  * Binary files (a NUL byte in the file, such as the PNG pictures in runs/):
    they have no text lines.  They are counted in the summary line.
No tracked text file is excluded.

The patterns below are written so that this file does not match them itself.

Exit status: 0 when no line matches, 1 when a line matches or a file cannot be
read (a missing file, git failing, or no file to read at all).
"""

import argparse
import os
import re
import subprocess
import sys

SLASH = "/"
PATTERNS = [
    # Absolute cache, scratch and home folders, not part of a longer path
    # (build/work/x or a URL does not match).
    ("absolute folder", re.compile(
        r"(?<![\w.$~/-])" + SLASH +
        r"(?:var" + SLASH + r"cache|var" + SLASH + r"tmp|tmp|work|home|root|mnt|Users)"
        r"(?![\w.-])")),
    # Home folders written with the shell's shorthand.
    ("home folder", re.compile(r"(?<![\w.$/-])~" + SLASH + r"|\$\{?HOME\b")),
    # The machine's build cache folders, named without their parent.
    ("build cache folder", re.compile(r"\birc-(?:build|rel)\b")),
]


def tracked_files():
    try:
        out = subprocess.run(["git", "ls-files", "-z"], check=True,
                             stdout=subprocess.PIPE).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit("paths-check: cannot list the tracked files: %s" % error)
    return [name for name in out.decode().split("\0") if name]


def check_text(name, text):
    hits = []
    for number, line in enumerate(text.splitlines(), 1):
        for kind, pattern in PATTERNS:
            match = pattern.search(line)
            if match:
                hits.append((name, number, kind, line.strip()))
                break
    return hits


def check(names):
    """Return (hits, errors, binary count) over the files."""
    hits, errors, binary = [], [], 0
    for name in names:
        if os.path.islink(name):
            # A tracked link holds its target as text.
            hits += check_text(name + " (link)", os.readlink(name))
            continue
        try:
            with open(name, "rb") as handle:
                data = handle.read()
        except OSError as error:
            errors.append("%s: cannot read: %s" % (name, error.strerror))
            continue
        if b"\0" in data:
            binary += 1
            continue
        hits += check_text(name, data.decode("utf-8", errors="replace"))
    return hits, errors, binary


def report(names):
    if not names:
        print("paths-check: no file to read")
        return 1
    hits, errors, binary = check(names)
    for name, number, kind, line in hits:
        print("paths-check: %s:%d: %s: %s" % (name, number, kind, line[:200]))
    for error in errors:
        print("paths-check: %s" % error)
    print("paths-check: %d files read (%d binary, not searched), %d lines name a "
          "folder of the build machine, %d files unreadable"
          % (len(names), binary, len(hits), len(errors)))
    if hits or errors:
        print("paths-check: FAIL")
        return 1
    print("paths-check: PASS")
    return 0


def fails(folder):
    """Show the check refusing a scratch file and passing a clean one."""
    os.makedirs(folder, exist_ok=True)
    s = SLASH
    bad = [
        "log in " + s + "var" + s + "cache" + s + "x" + s + "signoff.log",
        "HANDOFF=" + s + "var" + s + "tmp" + s + "h",
        "``" + s + "tmp``",
        "see (" + s + "tmp" + s + "run.log)",
        "cd " + s + "work" + s + "main",
        "in " + s + "home" + s + "user" + s + "b",
        "in " + s + "root" + s + "b",
        "in " + s + "mnt" + s + "b",
        "in " + s + "Users" + s + "b",
        "in ~" + s + "b",
        "in $" + "HOME" + s + "b and $" + "{HOME}",
        "folder irc" + "-build" + s + "x",
        "folder irc" + "-rel" + s + "build",
    ]
    good = [
        "build" + s + "handoff" + s + "f12 and build" + s + "work" + s + "tmp" + s + "x",
        "the clone's build" + s + "signoff" + s + "irc_top" + s + "report.json",
        "source " + s + "opt" + s + "signoff" + s + "sdc.tcl and " + s + "usr" + s + "bin" + s + "python3",
        "https:" + s + s + "example.org" + s + "home" + s + "page, a tmpfile, $REL" + s + "build",
        "irc_top_release, irc-top",
    ]
    bad_name = os.path.join(folder, "bad.txt")
    good_name = os.path.join(folder, "good.txt")
    with open(bad_name, "w") as handle:
        handle.write("\n".join(bad) + "\n")
    with open(good_name, "w") as handle:
        handle.write("\n".join(good) + "\n")
    status = 0
    hits, errors, _ = check([bad_name])
    lines = sorted(number for _, number, _, _ in hits)
    if lines == list(range(1, len(bad) + 1)) and not errors:
        print("paths-check-fails: %s: all %d bad lines refused, as they must be"
              % (bad_name, len(bad)))
    else:
        missed = sorted(set(range(1, len(bad) + 1)) - set(lines))
        print("paths-check-fails: %s: lines not refused: %s" % (bad_name, missed))
        status = 1
    hits, errors, _ = check([good_name])
    if not hits and not errors:
        print("paths-check-fails: %s: all %d relative or tool paths passed"
              % (good_name, len(good)))
    else:
        print("paths-check-fails: %s: lines wrongly refused: %s"
              % (good_name, [number for _, number, _, _ in hits]))
        status = 1
    missing = os.path.join(folder, "missing.txt")
    if os.path.exists(missing):
        os.remove(missing)
    _, errors, _ = check([missing])
    if errors:
        print("paths-check-fails: a missing file is an error, as it must be")
    else:
        print("paths-check-fails: a missing file passed")
        status = 1
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("files", nargs="*",
                        help="files to read (default: every file git tracks)")
    parser.add_argument("--fails", metavar="FOLDER",
                        help="write bad and good scratch files into FOLDER and "
                             "show the check refusing the bad ones")
    args = parser.parse_args()
    if args.fails:
        return fails(args.fails)
    return report(args.files or tracked_files())


if __name__ == "__main__":
    sys.exit(main())
