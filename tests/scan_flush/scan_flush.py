# Scan chain flush of a final netlist
import argparse
import glob
import gzip
import os
import re
import resource
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.dirname(os.path.abspath(__file__))
LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
LIB_GROUPS = ("AO", "OA", "INVBUF", "SIMPLE", "SEQ")
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
SRAM_MODELS = ["tb/sram/fakeram7_256x32.sv", "tb/sram/fakeram7_64x256.sv"]
TOP_CHAINS = 16


# netlist reading

def plain(name):
    """A net or instance name without the escape of a Verilog identifier."""
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def split_terms(text):
    """Nets of a connection, most significant first; a concatenation gives several."""
    text = text.strip()
    if text.startswith("{"):
        return [plain(part) for part in text[1:-1].split(",")]
    return [plain(text)]


INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)\s*(?:,|$)", re.S)


class Module:
    """Instances and ports of one module of a structural netlist."""

    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.assigns = {}

    def statements(self, body):
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            yield statement + ";"


def read_netlist(path):
    """Modules of a netlist written by write_verilog: ports, instances and assigns."""
    with open(path) as f:
        text = f.read()
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
        module = Module(plain(match.group(1)))
        for statement in module.statements(match.group(3)):
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "inout"):
                declared = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*);", statement, re.S)
                for name in declared.group(5).split(","):
                    width = 1
                    if declared.group(2):
                        width = abs(int(declared.group(3)) - int(declared.group(4))) + 1
                    module.ports[plain(name)] = (declared.group(1), width)
            elif words[0] in ("wire", "supply0", "supply1"):
                continue
            elif words[0] == "assign":
                left, right = statement[len("assign"):].rstrip(";").split("=", 1)
                module.assigns[plain(left)] = plain(right)
            else:
                found = INSTANCE.match(statement)
                if not found:
                    continue
                pins = {}
                for pin in PIN.finditer(found.group(3)):
                    pins[pin.group(1)] = split_terms(pin.group(2))
                module.instances[plain(found.group(2))] = (found.group(1), pins)
        modules[module.name] = module
    return modules, text


# cell models

def cell_flavours(paths):
    flavours = set()
    for path in paths:
        with open(path) as f:
            flavours.update(re.findall(r"_ASAP7_75t_(SL|L|R)\b", f.read()))
    return sorted(flavours)


def liberty_files(flavour):
    files = []
    for group in LIB_GROUPS:
        found = sorted(glob.glob(os.path.join(LIB_DIR, f"asap7sc7p5t_{group}_{FLAVOURS[flavour]}_TT_nldm_*")))
        if not found:
            sys.exit(f"scan_flush: no {group} Liberty for {FLAVOURS[flavour]} in {LIB_DIR}")
        files.append(found[-1])
    return files


def write_cell_models(folder, flavours):
    """Cells from Liberty through Yosys, and the clock gates that Yosys leaves out."""
    models = os.path.join(folder, "cells_" + "_".join(flavours) + ".v")
    if os.path.exists(models):
        return models
    plain_libs = []
    gates = []
    for flavour in flavours:
        for path in liberty_files(flavour):
            target = os.path.join(folder, os.path.basename(path).replace(".gz", ""))
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as src, open(target, "w") as dst:
                content = src.read()
                dst.write(content)
            plain_libs.append(target)
            for cell in re.split(r"\n\s*cell\s*\(", content)[1:]:
                if re.search(r"clock_gating_integrated_cell\s*:\s*latch_posedge", cell.split("pin", 1)[0]):
                    gates.append(cell.split(")", 1)[0].strip())
    script = " ".join(f"read_liberty -ignore_miss_func {lib};" for lib in plain_libs)
    subprocess.run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {models}.raw"], check=True,
                   stdout=open(os.path.join(folder, "yosys.log"), "w"), stderr=subprocess.STDOUT)
    # latch_posedge clock gates: the enable passes while CLK is low; SE opens the gate
    with open(models + ".raw") as f:
        text = f.read()
    for gate in sorted(set(gates)):
        text += (f"module {gate}(output wire GCLK, input wire CLK, input wire ENA, input wire SE);\n"
                 "  reg enabled;\n"
                 "  always @* if (!CLK) enabled = ENA | SE;\n"
                 "  assign GCLK = CLK & enabled;\n"
                 "endmodule\n")
    with open(models, "w") as f:
        f.write(text)
    for lib in plain_libs:
        os.remove(lib)
    os.remove(models + ".raw")
    return models


def output_pins(models, netlists):
    """Output pins of every cell and macro."""
    outputs = {}
    for path in [models] + netlists:
        with open(path) as f:
            text = f.read()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
            names = set(re.findall(r"\boutput\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", match.group(2) + ";" + match.group(3)))
            outputs[match.group(1)] = names
    return outputs


# chain tracing

class Chain:
    def __init__(self):
        self.flops = []
        self.inverters = 0
        self.latches = 0
        self.tiles = []
        self.length = 0
        self.polarity = 0
        self.broken = ""


def drivers_of(module, outputs):
    drivers = {}
    for inst, (cell, pins) in module.instances.items():
        for pin, nets in pins.items():
            if pin in outputs.get(cell, ()):
                for net in nets:
                    drivers[net] = (inst, cell, pin)
    return drivers


def trace(module, drivers, out_net, in_net, tile_chain=None):
    """Walk from a scan output back to its scan input through flops, buffers, inverters, latches and tiles."""
    chain = Chain()
    net = out_net
    seen = set()
    while net != in_net:
        if net in seen:
            chain.broken = f"loop at net {net}"
            break
        seen.add(net)
        if net in module.assigns:
            net = module.assigns[net]
            continue
        if net not in drivers:
            chain.broken = f"net {net} has no driver"
            break
        inst, cell, pin = drivers[net]
        pins = module.instances[inst][1]
        if cell.startswith("SDF") and pin == "QN":
            chain.flops.append(inst)
            chain.length += 1
            chain.polarity ^= 1
            net = pins["SI"][0]
        elif re.match(r"(BUF|HB)", cell) and pin == "Y":
            net = pins["A"][0]
        elif cell.startswith(("INV", "CKINV")) and pin == "Y":
            # repair uses the clock inverters (CKINVDC*) on long links too
            chain.inverters += 1
            chain.polarity ^= 1
            net = pins["A"][0]
        elif cell.startswith("DLL") and pin == "Q":
            chain.latches += 1
            net = pins["D"][0]
        elif cell == "irc_tile" and pin == "scan_out" and tile_chain is not None:
            chain.tiles.append(inst)
            chain.length += tile_chain.length
            chain.polarity ^= tile_chain.polarity
            net = pins["scan_in"][0]
        else:
            chain.broken = f"net {net} comes from {cell} {inst} pin {pin}, not a scan path"
            break
    chain.flops.reverse()
    chain.tiles.reverse()
    return chain


def scan_flops(module):
    return {inst for inst, (cell, _) in module.instances.items() if cell.startswith("SDF")}


# fault for the demonstration

def break_netlist(text, chain, kind, path):
    """A copy with one scan connection broken in the middle of the chain."""
    target = chain.flops[len(chain.flops) // 2]
    name = re.escape(target) if re.match(r"^[A-Za-z_][\w$]*$", target) else re.escape("\\" + target) + r"\s"
    found = re.search(r"\s" + name + r"\s*\((.*?)\)\s*;", text, re.S)
    body = found.group(1)
    if kind == "se":
        new_body = re.sub(r"\.SE\(\s*[^)]*\)", ".SE(1'b0)", body)
        what = f"SE of {target} tied low"
    else:
        d_net = re.search(r"\.D\(\s*([^)]*?)\s*\)", body).group(1)
        new_body = re.sub(r"\.SI\(\s*[^)]*\)", lambda _: f".SI({d_net} )", body)
        what = f"SI of {target} moved to its D net"
    start, end = found.span(1)
    with open(path, "w") as f:
        f.write(text[:start] + new_body + text[end:])
    return what


def write_tile_model(path, tile, chain):
    """The tile as a pass-through of its measured chain: a shift register of its length and polarity."""
    lines = ["// irc_tile as its scan chain alone", "module irc_tile (" + ", ".join(tile.ports) + ");"]
    for name, (direction, width) in tile.ports.items():
        lines.append(f"  {direction} {'' if width == 1 else f'[{width - 1}:0] '}{name};")
    lines.append(f"  reg [{chain.length - 1}:0] chain;")
    lines.append("  always @(posedge clk) if (scan_en) chain <= {chain[" + str(chain.length - 2) + ":0], scan_in};")
    lines.append(f"  assign scan_out = chain[{chain.length - 1}] ^ 1'b{chain.polarity};")
    for name, (direction, width) in tile.ports.items():
        if direction == "output" and name != "scan_out":
            lines.append(f"  assign {name} = '0;")
    lines.append("endmodule")
    with open(path, "w") as f:
        f.write("\n".join(lines) + "\n")


# simulation

def simulate(folder, bench_top, files, max_length, threads):
    obj = os.path.join(folder, "obj")
    shutil.rmtree(obj, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-Wno-PINMISSING", "-Wno-COMBDLY",
               "--top-module", bench_top, "--Mdir", obj, "-o", "bench", "-j", str(threads),
               "--output-split", "20000", "-O1", "-CFLAGS", "-O1"] + files
    start = time.time()
    with open(os.path.join(folder, "build.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            sys.exit(f"scan_flush: Verilator build failed, see {folder}/build.log")
    built = time.time()
    with open(os.path.join(folder, "run.log"), "w") as log:
        run = subprocess.run([os.path.join(obj, "bench"), f"+max_length={max_length}"],
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        log.write(run.stdout)
    done = time.time()
    results = {}
    cycles = 0
    for line in run.stdout.splitlines():
        found = re.match(r"CHAIN (\d+) length (-?\d+) polarity (\d) mismatches (\d+)", line)
        if found:
            results[int(found.group(1))] = tuple(int(v) for v in found.groups()[1:])
        found = re.match(r"SHIFT CYCLES (\d+)", line)
        if found:
            cycles = int(found.group(1))
    peak = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024
    print(f"scan_flush: build {built - start:.0f} s, {cycles} shift cycles in {done - built:.1f} s, "
          f"peak memory {peak:.0f} MB")
    return results


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a final netlist.")
    parser.add_argument("netlist", help="the level's final netlist (Verilog)")
    parser.add_argument("--level", choices=("tile", "top"), required=True)
    parser.add_argument("--tile-netlist", help="the tile's final netlist, for the top")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "scan_flush"))
    parser.add_argument("--break", dest="fault", choices=("se", "si"),
                        help="flush a copy with one scan connection broken, which must fail")
    parser.add_argument("-j", "--threads", type=int, default=4)
    args = parser.parse_args()

    folder = os.path.join(args.out, args.level + ("_break_" + args.fault if args.fault else ""))
    os.makedirs(folder, exist_ok=True)
    netlists = [args.netlist]
    if args.level == "top":
        if not args.tile_netlist:
            sys.exit("scan_flush: the top needs --tile-netlist")
        netlists = [args.tile_netlist, args.netlist]
    models = write_cell_models(args.out, cell_flavours(netlists))
    outputs = output_pins(models, netlists)

    tile_modules, tile_text = read_netlist(netlists[0])
    tile = tile_modules["irc_tile"]
    tile_chain = trace(tile, drivers_of(tile, outputs), "scan_out", "scan_in")
    failures = []
    if args.level == "tile":
        module, text, chains = tile, tile_text, {0: tile_chain}
        owned = scan_flops(tile)
    else:
        top_modules, text = read_netlist(args.netlist)
        module = top_modules["irc_top"]
        drivers = drivers_of(module, outputs)
        chains = {k: trace(module, drivers, f"scan_out[{k}]", f"scan_in[{k}]", tile_chain)
                  for k in range(TOP_CHAINS)}
        owned = scan_flops(module)
        if tile_chain.broken or tile_chain.length != len(scan_flops(tile)):
            failures.append(f"the tile chain holds {tile_chain.length} of {len(scan_flops(tile))} flops "
                            f"{tile_chain.broken}")
    on_chains = [flop for chain in chains.values() for flop in chain.flops]
    if len(on_chains) != len(set(on_chains)) or set(on_chains) != owned:
        failures.append(f"{len(set(on_chains))} of {len(owned)} scan flops of {module.name} lie on the chains, "
                        f"{len(on_chains) - len(set(on_chains))} twice")
    if args.level == "top":
        tiles_used = [tile_name for chain in chains.values() for tile_name in chain.tiles]
        if sorted(tiles_used) != sorted(f"u_tile_r{k // 4}c{k % 4}" for k in range(TOP_CHAINS)):
            failures.append(f"the chains pass the tiles {', '.join(tiles_used)}")
        for k, chain in chains.items():
            if chain.tiles != [f"u_tile_r{k // 4}c{k % 4}"]:
                failures.append(f"chain {k} passes {chain.tiles}, not tile {k}")

    simulated = netlists
    if args.fault:
        broken = os.path.join(folder, os.path.basename(args.netlist).replace(".v", "_broken.v"))
        what = break_netlist(text, chains[0], args.fault, broken)
        print(f"scan_flush: fault on request: {what}, in {broken}")
        simulated = netlists[:-1] + [broken]
        if args.fault == "si":
            modules, _ = read_netlist(broken)
            module = modules[module.name]
            drivers = drivers_of(module, outputs)
            if args.level == "tile":
                chains = {0: trace(module, drivers, "scan_out", "scan_in")}
            else:
                chains = {k: trace(module, drivers, f"scan_out[{k}]", f"scan_in[{k}]", tile_chain)
                          for k in range(TOP_CHAINS)}

    # a broken chain has no traced length: the flops of both levels bound it
    # Verilator had not built the top with 16 tile netlists after 35 minutes and 8.8 GB, so the
    # top runs with each tile as a pass-through of the chain that the tile's own flush checks
    if args.level == "top":
        tile_model = os.path.join(folder, "irc_tile_chain.v")
        write_tile_model(tile_model, tile, tile_chain)
        simulated = [tile_model] + simulated[1:]
    max_length = max(chain.length for chain in chains.values()) + 1
    if any(chain.broken for chain in chains.values()):
        max_length = len(owned) + (tile_chain.length if args.level == "top" else 0) + 1
    files = [models] + simulated
    if args.level == "top":
        files += [os.path.join(ROOT, path) for path in SRAM_MODELS]
    files += [os.path.join(HERE, "scan_flush_check.sv"), os.path.join(HERE, f"scan_flush_{args.level}_tb.sv")]
    results = simulate(folder, f"scan_flush_{args.level}_tb", files, max_length, args.threads)

    for k, chain in sorted(chains.items()):
        measured = results.get(k, (-1, 0, -1))
        parts = f"{len(chain.flops)} flops"
        if args.level == "top":
            parts = (f"{len(chain.flops)} top flops, {chain.latches} lockup latch, "
                     f"{', '.join(chain.tiles) or 'no tile'} of {tile_chain.length}")
        faults = []
        if chain.broken:
            faults.append(chain.broken)
        if measured[0] != chain.length:
            faults.append(f"shifted length {measured[0]}")
        if measured[1] != chain.polarity:
            faults.append(f"shifted polarity {measured[1]}")
        if measured[2] != 0:
            faults.append(f"{measured[2]} bits differ from the prediction")
        verdict = "PASS" if not faults else "FAIL " + "; ".join(faults)
        print(f"chain {k:2d}: length {chain.length} ({parts}), {'inverting' if chain.polarity else 'non-inverting'} "
              f"({chain.inverters} inverters), {verdict}")
        if faults:
            failures.append(f"chain {k}")
    for failure in failures:
        print(f"scan_flush: FAIL {failure}")
    print(f"scan_flush: {args.level} {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
