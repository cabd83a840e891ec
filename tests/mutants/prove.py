# Proofs of local mutants on their enclosing module
import argparse
import json
import os
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import mutants  # noqa: E402

ROOT = mutants.ROOT
FORMAL = mutants.HERE / "formal"
PACKAGE = "rtl/irc_pkg.sv"

# enclosing module of each proof: harness, module sources, the proof's context in words
HARNESSES = {
    "cordic": {
        "top": "prove_cordic",
        "sources": ["rtl/irc_cg.sv", "rtl/irc_cordic.sv"],
        "context": "engine without vectoring (vec and add_i low), dir_o not compared",
    },
    "angle": {
        "top": "prove_angle",
        "sources": ["rtl/irc_angle.sv"],
        "context": "angle unit with start low (diag_en low)",
    },
}

# mutant, harness, expected verdict
# "open" holds proofs that have given no result within the time tried; they do not count as proved
PROOFS = {
    "survivors": [(6, "angle", "proved")],
    "open": [(22, "cordic", "proved"), (26, "cordic", "proved")],
    "fails": [(98, "cordic", "refuted")],
}

ICG_MODEL = FORMAL / "irc_cg.sv"
GATED = "always_ff @(posedge gclk) begin"
ENABLED = "always_ff @(posedge clk) if (gclk) begin"


def mutate(texts, patch):
    out = dict(texts)
    for edit in patch["edits"]:
        if edit["file"] not in out:
            raise mutants.CheckError(f"mutant {patch['number']}: {edit['file']} is not a source of this proof")
        lines = out[edit["file"]].split("\n")
        index = edit["line"] - 1
        if index >= len(lines) or lines[index].count(edit["original"]) != 1:
            raise mutants.CheckError(f"mutant {patch['number']}: '{edit['original']}' is not found once "
                                     f"on {edit['file']}:{edit['line']}")
        lines[index] = lines[index].replace(edit["original"], f"({edit['mutated']})")
        out[edit["file"]] = "\n".join(lines)
    return out


# Gated flops are clocked on clk and enabled by the clock gate's model
def ungate(name, text):
    if name == "rtl/irc_cg.sv":
        return ICG_MODEL.read_text()
    if "gclk" not in text:
        return text
    if re.search(r"\.clk\s*\(\s*gclk\s*\)", text):
        raise mutants.CheckError(f"{name} passes its gated clock to an instance")
    count = text.count(GATED)
    if count == 0 or len(re.findall(r"posedge\s+gclk", text)) != count:
        raise mutants.CheckError(f"{name}: gated flops not in the form '{GATED}'")
    return text.replace(GATED, ENABLED)


# Flops of the mutant and their partners in the original, by the name of the variable each drives
def flop_pairs(module):
    cells = module["cells"]
    pairs = []
    unpaired = []
    for cell_name, cell in cells.items():
        if "u_mutant." not in cell_name or "Q" not in cell["connections"] or "ff" not in cell["type"]:
            continue
        partner = cells.get(cell_name.replace("u_mutant.", "u_original.", 1))
        if partner is None or len(partner["connections"]["Q"]) != len(cell["connections"]["Q"]):
            unpaired.append(cell_name)
            continue
        pairs.extend(zip(cell["connections"]["Q"], partner["connections"]["Q"]))
    flops = sum(1 for cell in cells.values() if "ff" in cell["type"] and "Q" in cell["connections"])
    return pairs, unpaired, flops


# Both copies start from one arbitrary state: in the first cycle the mutant's flops read the
# original's values, since the solver gives every uninitialized flop a free start value
def common_start(design, top):
    module = design["modules"][top]
    first = module["netnames"]["first"]["bits"][0]
    pairs, unpaired, flops = flop_pairs(module)
    if not pairs:
        raise mutants.CheckError("no flop of the mutant has a partner in the original")
    next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))
    for cell in module["cells"].values():
        for bits in cell["connections"].values():
            for bit in bits:
                if isinstance(bit, int):
                    next_bit = max(next_bit, bit + 1)
    replace = {}
    for index, (mutant_bit, original_bit) in enumerate(pairs):
        started = next_bit
        next_bit += 1
        replace[mutant_bit] = started
        module["cells"][f"$common_start${index}"] = {
            "hide_name": 1, "type": "$mux", "parameters": {"WIDTH": "1"}, "attributes": {},
            "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
            "connections": {"A": [mutant_bit], "B": [original_bit], "S": [first], "Y": [started]},
        }
    for name, cell in module["cells"].items():
        if name.startswith("$common_start$"):
            continue
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                continue
            cell["connections"][port] = [replace.get(bit, bit) for bit in bits]
    return len(pairs), unpaired


# The solver runs in its own process group, so a time limit ends every process of the proof
def run(command, log, cwd, timeout=None):
    with open(log, "w") as handle:
        process = subprocess.Popen(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            raise


def prove(number, harness_name, out, timeout):
    harness = HARNESSES[harness_name]
    patches = mutants.load_patches()
    if number not in patches:
        raise mutants.CheckError(f"mutant {number} has no description")
    work = out / f"{number:02d}_{harness_name}"
    work.mkdir(parents=True, exist_ok=True)
    texts = {name: (ROOT / name).read_text() for name in harness["sources"]}
    names = mutants.module_names(texts)
    files = [str(ROOT / PACKAGE)]
    for suffix, sources in (("_original", texts), ("_mutant", mutate(texts, patches[number]))):
        for name, text in sources.items():
            path = work / suffix.lstrip("_") / Path(name).name
            mutants.write_if_changed(path, mutants.rename(ungate(name, text), names, suffix))
            files.append(str(path))
    files.append(str(FORMAL / f"{harness['top']}.sv"))
    top = harness["top"]
    script = (f"read_slang --top {top} {' '.join(files)}; prep -top {top}; flatten; memory_map; "
              f"opt_clean; write_json {work}/miter.json")
    if run(["yosys", "-q", "-l", str(work / "read.log"), "-p", script], work / "read.out", work) != 0:
        raise mutants.CheckError(f"mutant {number}: the proof design did not elaborate, see {work}/read.log")
    design = json.loads((work / "miter.json").read_text())
    count, unpaired = common_start(design, top)
    if unpaired:
        raise mutants.CheckError(f"mutant {number}: flops without a partner in the original: {unpaired[:5]}")
    (work / "miter_start.json").write_text(json.dumps(design))
    script = f"read_json {work}/miter_start.json; write_rtlil {work}/miter.il"
    if run(["yosys", "-q", "-p", script], work / "convert.out", work) != 0:
        raise mutants.CheckError(f"mutant {number}: the start-state design could not be written")
    (work / "proof.sby").write_text(
        "[options]\nmode prove\ndepth 2\n\n[engines]\nsmtbmc yices\n\n[script]\n"
        f"read_rtlil miter.il\nprep -top {top}\n\n[files]\n{work}/miter.il\n")
    started = time.time()
    try:
        code = run(["sby", "-f", "proof.sby"], work / "sby.log", work, timeout)
    except subprocess.TimeoutExpired:
        return "not proved", f"no result within {timeout} s", count
    seconds = time.time() - started
    text = (work / "sby.log").read_text()
    status = re.search(r"DONE \((\w+), rc=(\d+)\)", text)
    if code == 0 and status and status.group(1) == "PASS":
        return "proved", f"{seconds:.0f} s, {count} flop bits started from one state", count
    if status and status.group(1) == "FAIL":
        return "refuted", f"counterexample after {seconds:.0f} s, see {work}/proof", count
    return "not proved", f"solver ended with {status.group(1) if status else 'no result'}", count


def main():
    parser = argparse.ArgumentParser(description="Prove local mutants equal to the original module")
    parser.add_argument("--set", choices=sorted(PROOFS), default="survivors")
    parser.add_argument("--mutants", default="", help="comma-separated numbers of the set (all by default)")
    parser.add_argument("--out", default=str(ROOT / "build/mutants/proofs"))
    parser.add_argument("--timeout", type=int, default=600, help="seconds per proof")
    args = parser.parse_args()
    out = Path(args.out).absolute()
    cases = PROOFS[args.set]
    if args.mutants:
        wanted = {int(n) for n in args.mutants.split(",")}
        cases = [case for case in cases if case[0] in wanted]
    if not cases:
        print(f"prove: FAIL: no proof of set {args.set} chosen")
        return 1
    status = 0
    matched = 0
    for number, harness_name, expected in cases:
        try:
            verdict, detail, _ = prove(number, harness_name, out, args.timeout)
        except mutants.CheckError as error:
            verdict, detail = "not run", str(error)
        ok = verdict == expected
        status |= 0 if ok else 1
        matched += 1 if ok else 0
        print(f"prove: {number:2d} {harness_name:6s} {verdict.upper()} ({detail}); {HARNESSES[harness_name]['context']}"
              f"{'' if ok else f'; expected {expected}'}", flush=True)
    print(f"prove: {'PASS' if status == 0 else 'FAIL'}: set {args.set}, {matched} of {len(cases)} verdicts as expected")
    return status


if __name__ == "__main__":
    sys.exit(main())
