# Comparison of mutated and original top
import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
PATCHES = HERE / "patches"
BENCH_TOP = "irc_top_tb"
# runs of designs/irc_top.json
BENCH_RUNS = 12
PICK = "irc_mutant_pick"

# Verilator options of the sign-off bench, with the build's own optimization
VERILATOR_OPTIONS = [
    "--binary", "--timing", "--timescale", "1ns/1ps",
    "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
    "--x-initial", "unique", "--x-assign", "unique",
    "--output-groups", "4", "--output-split-cfuncs", "1000",
    "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=",
]

# both tops start from all-zero registers and SRAMs, so every difference is the mutation's
RUN_OPTIONS = ["+verilator+rand+reset+0"]


class CheckError(Exception):
    pass


def parse_patch(path):
    patch = {"path": path, "edits": []}
    edit = None
    for raw in path.read_text().splitlines():
        if raw.startswith("#") or not raw.strip():
            continue
        key, _, value = raw.partition(" ")
        if key in ("number", "draw", "verdict", "site", "instance"):
            patch[key] = value
        elif key == "edit":
            file_name, _, line = value.rpartition(":")
            edit = {"file": file_name, "line": int(line)}
            patch["edits"].append(edit)
        elif key in ("original", "mutated") and edit is not None:
            edit[key] = value
        else:
            raise CheckError(f"{path.name}: unknown entry '{raw}'")
    for key in ("number", "draw", "verdict", "site", "instance"):
        if key not in patch:
            raise CheckError(f"{path.name}: no '{key}'")
    if not patch["edits"]:
        raise CheckError(f"{path.name}: no edit")
    for edit in patch["edits"]:
        if "original" not in edit or "mutated" not in edit:
            raise CheckError(f"{path.name}: edit of {edit['file']}:{edit['line']} lacks its original or mutated text")
    patch["number"] = int(patch["number"])
    return patch


def load_patches():
    patches = {}
    for path in sorted(PATCHES.glob("*.txt")):
        patch = parse_patch(path)
        if patch["number"] in patches:
            raise CheckError(f"mutant {patch['number']} described twice")
        patches[patch["number"]] = patch
    return patches


def bench_runs():
    design = json.loads((ROOT / "designs/irc_top.json").read_text())
    runs = []
    for plusargs in design["bench"]["plusargs"]:
        words = plusargs.split()
        label = ",".join(word.lstrip("+") for word in words).replace("test=", "")
        runs.append((label, words))
    if len(runs) != BENCH_RUNS:
        raise CheckError(f"designs/irc_top.json lists {len(runs)} bench runs, not {BENCH_RUNS}")
    return design, runs


def module_names(texts):
    names = set()
    for text in texts.values():
        names.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    return names


def rename(text, names, suffix):
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    return pattern.sub(lambda m: m.group(1) + suffix, text)


def flag_name(number):
    return f"mutant_on_{number}"


def apply_patches(texts, patches):
    lines = {name: text.split("\n") for name, text in texts.items()}
    flags = {}
    for patch in patches:
        flag = flag_name(patch["number"])
        for edit in patch["edits"]:
            if edit["file"] not in lines:
                raise CheckError(f"mutant {patch['number']}: {edit['file']} is not a file of the top")
            file_lines = lines[edit["file"]]
            index = edit["line"] - 1
            if index >= len(file_lines):
                raise CheckError(f"mutant {patch['number']}: {edit['file']} has no line {edit['line']}")
            count = file_lines[index].count(edit["original"])
            if count != 1:
                raise CheckError(f"mutant {patch['number']}: '{edit['original']}' is found {count} times "
                                 f"on {edit['file']}:{edit['line']}, not once")
            guarded = f"({flag} ? ({edit['mutated']}) : ({edit['original']}))"
            file_lines[index] = file_lines[index].replace(edit["original"], guarded)
            flags.setdefault(edit["file"], {})[flag] = patch
    # flags follow the port list, so line numbers above hold for every edit
    for file_name, file_flags in flags.items():
        file_lines = lines[file_name]
        start = next((i for i, line in enumerate(file_lines) if re.match(r"\s*module\s", line)), None)
        end = next((i for i in range(start or 0, len(file_lines)) if file_lines[i].strip() == ");"), None)
        if start is None or end is None:
            raise CheckError(f"{file_name}: no port list end to place the mutant flags after")
        added = []
        for flag, patch in file_flags.items():
            added.append(f"  logic {flag};")
            added.append(f"  initial {flag} = {PICK}::on({patch['number']}, $sformatf(\"%m\"), \"{patch['instance']}\");")
        file_lines[end + 1:end + 1] = added
    return {name: "\n".join(file_lines) for name, file_lines in lines.items()}


def write_if_changed(path, text):
    path.parent.mkdir(parents=True, exist_ok=True)
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def prepare(out, patches, design):
    files = [f for f in design["files"] if not f.endswith("_pkg.sv")]
    package = [f for f in design["files"] if f.endswith("_pkg.sv")]
    texts = {f: (ROOT / f).read_text() for f in files}
    names = module_names(texts)
    if "irc_top" not in names:
        raise CheckError("no module irc_top among the design files")
    mutated = apply_patches(texts, patches)
    listed = [str(ROOT / f) for f in package]
    listed.append(str(HERE / f"{PICK}.sv"))
    for suffix, sources in (("_original", texts), ("_mutant", mutated)):
        for name, text in sources.items():
            path = out / "rtl" / suffix.lstrip("_") / Path(name).name
            write_if_changed(path, rename(text, names, suffix))
            listed.append(str(path))
    cells = [str(ROOT / f) for f in design["bench"]["files"] if "sram" in f]
    cells.append(str(ROOT / "tests/xprop/icg_cells.sv"))
    benches = [str(ROOT / f) for f in design["bench"]["files"] if "sram" not in f]
    return cells + listed + [str(HERE / "irc_top.sv")] + benches


def build(out, sources, jobs):
    obj = out / "obj"
    command = ["verilator"] + VERILATOR_OPTIONS + ["-j", str(jobs), "--Mdir", str(obj),
                                                   "--top-module", BENCH_TOP, "-o", "bench"] + sources
    digest = hashlib.sha256(" ".join(command).encode())
    for source in sources:
        digest.update(Path(source).read_bytes())
    stamp = obj / "inputs.sha256"
    binary = obj / "bench"
    if binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        print("mutants: bench is up to date")
        return binary
    obj.mkdir(parents=True, exist_ok=True)
    if stamp.exists():
        stamp.unlink()
    log = out / "build.log"
    print(f"mutants: building the bench with both tops ({log})", flush=True)
    with open(log, "w") as handle:
        handle.write(" ".join(shlex.quote(word) for word in command) + "\n")
        handle.flush()
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not binary.exists():
        raise CheckError(f"bench build failed (exit {result.returncode}), see {log}")
    stamp.write_text(digest.hexdigest())
    return binary


def run_one(binary, out, number, label, words, timeout):
    log = out / "runs" / f"{number:02d}_{label.replace(',', '_').replace('=', '')}.log"
    log.parent.mkdir(parents=True, exist_ok=True)
    command = [str(binary)] + words + [f"+mutant={number}"] + RUN_OPTIONS
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                timeout=timeout, text=True)
        text = result.stdout
        code = result.returncode
    except subprocess.TimeoutExpired as error:
        text = error.stdout.decode() if isinstance(error.stdout, bytes) else (error.stdout or "")
        code = None
    log.write_text(" ".join(command) + "\n" + text)
    compare = re.search(r"^MUTANT COMPARE cycles (\d+) differ (\d+) first (-?\d+)", text, re.M)
    active = re.findall(r"^MUTANT ACTIVE (\d+) (\S+)", text, re.M)
    differ_line = re.search(r"^MUTANT DIFFER (.*)$", text, re.M)
    problems = []
    if code is None:
        problems.append(f"no end within {timeout} s")
    elif code != 0:
        problems.append(f"exit {code}")
    if "BENCH PASS" not in text:
        problems.append("the bench did not reach its end with a pass")
    if len(active) != 1 or int(active[0][0]) != number:
        problems.append(f"{len(active)} mutated instances active, not 1")
    cycles = differ = 0
    if not compare:
        problems.append("no comparison result")
    else:
        cycles, differ = int(compare.group(1)), int(compare.group(2))
        if cycles == 0:
            problems.append("no cycle compared")
        if differ:
            problems.append(f"outputs differ in {differ} cycles, first {differ_line.group(1) if differ_line else ''}")
    return {"number": number, "run": label, "cycles": cycles, "differ": differ, "problems": problems, "log": log}


# A caught mutant must show a difference, and nothing else may go wrong in its runs
def expect_differ(chosen, results):
    status = 0
    for number in chosen:
        own = [r for r in results if r["number"] == number]
        differing = [r for r in own if r["differ"]]
        broken = [r for r in own if any(not p.startswith("outputs differ") for p in r["problems"])]
        if broken:
            print(f"mutants: FAIL: mutant {number} has {len(broken)} runs that did not complete a comparison")
            status = 1
        elif not differing:
            print(f"mutants: FAIL: mutant {number} changes no output in any run")
            status = 1
        else:
            print(f"mutants: mutant {number} differs in {len(differing)} of {len(own)} runs, as expected")
    return status


def main():
    parser = argparse.ArgumentParser(description="Compare mutated and original top at every output")
    parser.add_argument("--mutants", default="survived",
                        help="comma-separated numbers, or 'survived' for every survivor described")
    parser.add_argument("--runs", default="", help=f"comma-separated run labels (all {BENCH_RUNS} by default)")
    parser.add_argument("--out", default=str(ROOT / "build/mutants/compare"))
    parser.add_argument("-j", "--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="seconds per run")
    parser.add_argument("--expect-differ", action="store_true",
                        help="pass only if every chosen mutant differs in some run and every run reaches its end")
    args = parser.parse_args()
    out = Path(args.out).absolute()
    try:
        patches = load_patches()
        design, runs = bench_runs()
        if args.mutants == "survived":
            chosen = [n for n, p in sorted(patches.items()) if p["verdict"] == "survived"]
        else:
            chosen = [int(n) for n in args.mutants.split(",")]
        for number in chosen:
            if number not in patches:
                raise CheckError(f"mutant {number} has no description in {PATCHES}")
        if not chosen:
            raise CheckError("no mutant to compare")
        if args.runs:
            wanted = args.runs.split(",")
            runs = [run for run in runs if run[0].split(",")[0] in wanted]
            if len(runs) != len(wanted):
                raise CheckError(f"unknown run among {args.runs}")
        sources = prepare(out, list(patches.values()), design)
        binary = build(out, sources, args.jobs)
    except CheckError as error:
        print(f"mutants: FAIL: {error}")
        return 1
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_one, binary, out, number, label, words, args.timeout)
                   for number in chosen for label, words in runs]
        for future in futures:
            result = future.result()
            results.append(result)
            verdict = "FAIL" if result["problems"] else "PASS"
            detail = "; ".join(result["problems"])
            print(f"mutants: {result['number']:2d} {result['run']:14s} {verdict} {result['cycles']} cycles compared, "
                  f"{result['differ']} differ{': ' + detail if detail else ''}", flush=True)
    if args.expect_differ:
        return expect_differ(chosen, results)
    failed = [r for r in results if r["problems"]]
    failed_mutants = sorted({r["number"] for r in failed})
    if failed:
        print(f"mutants: FAIL: {len(failed)} of {len(results)} runs, mutants {', '.join(map(str, failed_mutants))}")
        return 1
    print(f"mutants: PASS: {len(chosen)} mutants, {len(results)} runs, no output differs in any cycle")
    return 0


if __name__ == "__main__":
    sys.exit(main())
