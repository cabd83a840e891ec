#!/usr/bin/env python3
"""Power of the power runs' windows by unit of the design hierarchy.

The layout netlists keep the names of the registers and clock gates (the RTL
path with dots), not those of the logic cells and buffers.  A named cell
belongs to the unit its name gives; every other cell is shared equally among
the units of the named cells its outputs reach through unnamed cells, or,
where they reach none (ports, tile pins), of the named cells that drive it.
Clock cells (buffers and inverters on the way to a clock pin) are counted
apart from the logic of their unit.  The tile's units are summed over the 16
tiles.

For every window the script writes a table by unit; then, for the quarter
run, each unit's power in the rest of a quarter period (after its block's
output) against the idle run, and over the whole quarter period against one
full-load period spread over the quarter period with the idle power in the
remaining cycles.  From the windows' SAIF files it gives the share of
cycles in which each clock gate's output toggles.  Exit 1 when an input is
missing or a report line cannot be read.
"""

import argparse
import collections
import os
import re
import sys

SRAM = "SRAM macros (estimate)"
OUTPUT_PINS = {"Y", "QN", "Q", "SN", "CON", "GCLK", "H", "L", "rd_out"}
CLOCK_PINS = {"CLK", "clk"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|fakeram7_|irc_tile)")
BUFFER = re.compile(r"^(BUF|INV|HB\dx|CKINV|CKBUF)")
INSTANCE = re.compile(r"^ (\w+) (\\\S+|[A-Za-z_][\w$\[\]]*)\s+\((.*?)\);", re.DOTALL | re.MULTILINE)
PIN = re.compile(r"\.(\w+)\((\{.*?\}|[^()]*)\)", re.DOTALL)
WINDOW = re.compile(r"^window (\S+) role (\S+) start_cycle (\d+) end_cycle (\d+) cycles (\d+) ")


class InputError(Exception):
    pass


def parse_netlist(path, top_module):
    with open(path) as source:
        text = source.read()
    start = re.search(r"^module " + re.escape(top_module) + r"\b", text, re.MULTILINE)
    if not start:
        raise InputError(f"{path}: no module {top_module}")
    body = text[start.start():text.index("endmodule", start.start())]
    cells = {}
    for found in INSTANCE.finditer(body):
        kind, name, pins = found.group(1), found.group(2).lstrip("\\").strip(), found.group(3)
        connections = {}
        for pin in PIN.finditer(pins):
            value = pin.group(2).strip()
            nets = [net.strip() for net in value[1:-1].split(",")] if value.startswith("{") else [value]
            connections[pin.group(1)] = [net.lstrip("\\").strip() for net in nets if net and not net.startswith("1'")]
        cells[name] = (kind, connections)
    if not cells:
        raise InputError(f"{path}: no cells in {top_module}")
    return cells


def base(name):
    """A register's name without its bit index and the synthesis suffix."""
    name = name.split("$")[0]
    return re.sub(r"\[\d+\]", "", name)


def tile_unit(name):
    parts = name.split(".")
    if parts[0].startswith("g_row") and len(parts) >= 4 and parts[2] == "u_bp":
        return "tile bp." + base(parts[3])
    return "tile " + base(parts[0])


def top_unit(name):
    parts = name.split(".")
    if len(parts) >= 2 and parts[0] == "u_back":
        return "top u_back." + base(parts[1])
    if len(parts) >= 2:
        return "top " + base(parts[0])
    if name.startswith("scan_lockup"):
        return "top scan lockup latches"
    if name.startswith("tie_"):
        return "top tie cells"
    return "top registers " + base(name)


def attribute(cells, unit_of):
    """Units of every cell, with the share of each, and whether it is a clock cell."""
    def named(name, kind):
        return bool(SEQUENTIAL.match(kind)) or "$" in name or "." in name or name.startswith(("scan_lockup", "tie_"))

    drivers = {}
    loads = collections.defaultdict(list)
    for name, (kind, pins) in cells.items():
        for pin, nets in pins.items():
            output = pin in OUTPUT_PINS or (kind == "irc_tile" and pin.endswith(("_o", "scan_out")))
            for net in nets:
                if output:
                    drivers[net] = name
                else:
                    loads[net].append((name, pin))
    # clock cells: buffers and inverters whose outputs reach clock pins
    clock_cells = set()
    frontier = [net for name, (kind, pins) in cells.items() for pin, nets in pins.items() if pin in CLOCK_PINS
                for net in nets]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            continue
        kind, pins = cells[driver]
        if BUFFER.match(kind) and not named(driver, kind):
            clock_cells.add(driver)
            frontier += pins.get("A", [])

    forward = {}

    def reach(name):
        """Units of the named cells that the outputs of name reach."""
        if name in forward:
            return forward[name]
        stack = [(name, False)]
        while stack:
            current, expanded = stack.pop()
            if current in forward and not expanded:
                continue
            kind, pins = cells[current]
            outs = [net for pin, nets in pins.items() if pin in OUTPUT_PINS for net in nets]
            targets = [load for net in outs for load, _ in loads.get(net, [])]
            if not expanded:
                stack.append((current, True))
                forward[current] = frozenset()  # guards against loops
                for target in targets:
                    tkind = cells[target][0]
                    if not named(target, tkind) and target not in forward:
                        stack.append((target, False))
                continue
            units = set()
            for target in targets:
                tkind = cells[target][0]
                if named(target, tkind):
                    units.add(unit_of(target, tkind))
                else:
                    units |= forward.get(target, frozenset())
            forward[current] = frozenset(units)
        return forward[name]

    def backward(name, depth=0):
        kind, pins = cells[name]
        units = set()
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                continue
            for net in nets:
                driver = drivers.get(net)
                if driver is None:
                    continue
                dkind = cells[driver][0]
                if named(driver, dkind):
                    units.add(unit_of(driver, dkind))
                elif depth < 20:
                    units |= backward(driver, depth + 1)
        return units

    shares = {}
    for name, (kind, _) in cells.items():
        if named(name, kind):
            units = {unit_of(name, kind)}
        else:
            units = set(reach(name))
            units.discard(None)
            if not units:
                units = backward(name) or {"unattributed"}
        if kind.startswith("fakeram7_"):
            # the macros' own power, from their typical-only model, is kept
            # apart from the standard cells of their unit
            units = {SRAM}
        shares[name] = (sorted(units), name in clock_cells)
    return shares


def read_instances(path):
    power = {}
    with open(path) as source:
        for line in source:
            fields = line.split()
            if len(fields) == 5 and re.fullmatch(r"[-+.\deE]+", fields[3]):
                # the report escapes the brackets of a name
                power[fields[4].replace("\\", "")] = float(fields[3])
    if not power:
        raise InputError(f"{path}: no cells")
    return power


def by_tile(power):
    tiles = collections.defaultdict(float)
    for name, watts in power.items():
        if name.startswith("u_tile_r") and "/" in name:
            tiles[name.split("/", 1)[0]] += watts * 1e3
    return tiles


def by_unit(power, tile_shares, top_shares):
    table = collections.defaultdict(lambda: [0.0, 0.0])  # logic and registers, clock cells
    missing = 0
    for name, watts in power.items():
        if name.startswith("u_tile_r") and "/" in name:
            shares = tile_shares.get(name.split("/", 1)[1])
        else:
            shares = top_shares.get(name)
        if shares is None:
            missing += 1
            continue
        units, clock = shares
        for unit in units:
            table[unit][1 if clock else 0] += watts * 1e3 / len(units)
    return table, missing


def gate_activity(saif, scope):
    """Toggles of each clock gate's output in a window's SAIF file, with the duration."""
    toggles = {}
    stack = []
    duration = None
    with open(saif) as source:
        for line in source:
            stripped = line.strip()
            if stripped.startswith("(DURATION"):
                duration = int(stripped.split()[1].rstrip(")"))
            elif stripped.startswith("(INSTANCE "):
                depth = len(line) - len(line.lstrip(" "))
                del stack[depth:]
                stack.append(stripped[10:].replace("\\", ""))
            elif stripped.startswith("(GCLK "):
                found = re.search(r"\(TC (\d+)\)", stripped)
                if found and stack[:len(scope)] == scope:
                    toggles["/".join(stack[len(scope):])] = int(found.group(1))
    return toggles, duration


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--top", required=True, help="top netlist as exported")
    parser.add_argument("--tile", required=True, help="tile netlist as exported")
    parser.add_argument("--idle", required=True)
    parser.add_argument("--quarter", required=True)
    parser.add_argument("--full", required=True)
    parser.add_argument("--scope", default="measure_power_tb/bench/dut")
    parser.add_argument("--rows", type=int, default=25, help="units listed in each table")
    args = parser.parse_args()

    try:
        tile_cells = parse_netlist(args.tile, "irc_tile")
        top_cells = parse_netlist(args.top, "irc_top")
        tile_shares = attribute(tile_cells, lambda name, kind: tile_unit(name))
        top_shares = attribute(top_cells, lambda name, kind: "tiles" if kind == "irc_tile" else top_unit(name))
        windows = {}
        for run in ("idle", "quarter", "full"):
            folder = getattr(args, run)
            with open(os.path.join(folder, "windows.txt")) as source:
                for line in source:
                    found = WINDOW.match(line)
                    if found:
                        name, role, start, end, cycles = found.groups()
                        power = read_instances(os.path.join(folder, name, "instances.txt"))
                        table, missing = by_unit(power, tile_shares, top_shares)
                        if missing:
                            raise InputError(f"{folder}/{name}: {missing} cells of the report not in the netlists")
                        windows[name] = {"role": role, "cycles": int(cycles), "table": table,
                                         "tiles": by_tile(power), "saif": os.path.join(folder, f"{name}.saif")}
    except (OSError, InputError, ValueError) as error:
        print(f"power_units: {error}; FAIL")
        return 1

    unattributed = sum(1 for shares in list(tile_shares.values()) + list(top_shares.values()) if shares[0] == ["unattributed"])
    print(f"power_units: {len(tile_cells)} tile cells and {len(top_cells)} top cells; {unattributed} reach and come "
          f"from no named cell")

    def total(table, unit):
        return sum(table.get(unit, (0.0, 0.0)))

    for name, window in windows.items():
        table = window["table"]
        rows = sorted(table, key=lambda unit: -total(table, unit))
        cells = sum(total(table, unit) for unit in table if unit != SRAM)
        print(f"== {name} ({window['role']}, {window['cycles']} cycles): standard cells {cells:.3f} mW in "
              f"{len(table)} units; {SRAM} {total(table, SRAM):.3f} mW")
        tiles = window["tiles"]
        if tiles:
            low = min(tiles, key=tiles.get)
            high = max(tiles, key=tiles.get)
            print(f"   tiles: {len(tiles)}, from {tiles[low]:.3f} mW ({low}) to {tiles[high]:.3f} mW ({high})")
        print(f"   {'unit':44} {'mW':>9} {'clock mW':>9}")
        for unit in rows[:args.rows]:
            print(f"   {unit:44} {total(table, unit):9.3f} {table[unit][1]:9.3f}")

    def mean(chosen):
        """Mean power and mean energy (power times cycles) by unit, and the mean cycles, of some windows."""
        units = set().union(*(w["table"] for w in chosen)) if chosen else set()
        cycles = sum(w["cycles"] for w in chosen) / len(chosen) if chosen else 0
        power = {unit: sum(total(w["table"], unit) for w in chosen) / len(chosen) for unit in units}
        energy = {unit: sum(total(w["table"], unit) * w["cycles"] for w in chosen) / len(chosen) for unit in units}
        return power, energy, cycles

    full, full_energy, full_cycles = mean([w for w in windows.values() if w["role"] == "full"])
    quarter, _, quarter_cycles = mean([w for w in windows.values() if w["role"] == "quarter"])
    idle, _, _ = mean([w for w in windows.values() if w["role"] == "idle"])
    rest, _, _ = mean([w for n, w in windows.items() if n.endswith("_rest")])
    if full and quarter and idle:
        units = set(full) | set(quarter) | set(idle) | set(rest)
        rows = []
        for unit in units:
            # one full-load period's energy, and idle power in the quarter period's other cycles
            expected = (full_energy.get(unit, 0.0) + idle.get(unit, 0.0) * (quarter_cycles - full_cycles)) / quarter_cycles
            rows.append((quarter.get(unit, 0.0) - expected, unit, expected))
        rows.sort(reverse=True)
        print(f"== quarter period ({quarter_cycles:.0f} cycles) against the energy of one full-load period (mean "
              f"{full_cycles:.0f} cycles) and idle power in the other cycles, mean of the windows (mW)")
        print(f"   {'unit':44} {'full':>8} {'idle':>7} {'quarter':>8} {'expected':>8} {'excess':>8} "
              f"{'rest':>7} {'rest-idle':>9}")
        for excess, unit, expected in rows[:args.rows]:
            print(f"   {unit:44} {full.get(unit, 0.0):8.3f} {idle.get(unit, 0.0):7.3f} {quarter.get(unit, 0.0):8.3f} "
                  f"{expected:8.3f} {excess:8.3f} {rest.get(unit, 0.0):7.3f} {rest.get(unit, 0.0) - idle.get(unit, 0.0):9.3f}")
        def cells(values):
            return sum(value for unit, value in values.items() if unit != SRAM)

        print(f"power_units: standard cells, quarter excess over one full-load period and idle: "
              f"{sum(row[0] for row in rows if row[1] != SRAM):.3f} mW of {cells(quarter):.3f} mW; rest of the "
              f"period {cells(rest):.3f} mW against idle {cells(idle):.3f} mW")

    # Clock gates: share of cycles with a pulse at the gate's output
    scope = args.scope.split("/")
    gated = {}
    for name, window in windows.items():
        if window["role"] in ("full", "quarter", "idle") or name.endswith("_rest"):
            if not os.path.exists(window["saif"]):
                print(f"power_units: {window['saif']} is gone; clock gates of {name} not counted")
                continue
            toggles, _ = gate_activity(window["saif"], scope)
            gated[name] = (toggles, window["cycles"])
    if gated:
        groups = collections.defaultdict(dict)
        for name, (toggles, cycles) in gated.items():
            sums = collections.defaultdict(lambda: [0, 0])
            for path, count in toggles.items():
                parts = path.split("/")
                cell = parts[-1]
                if parts[0].startswith("u_tile_r") and len(parts) >= 2:
                    key = "tile " + re.sub(r"\[\d+\]", "[]", cell.rsplit(".u_cg", 1)[0])
                    key = key.replace("g_row[].g_col[].", "")
                else:
                    key = "top " + cell.rsplit(".u_cg", 1)[0]
                sums[key][0] += count
                sums[key][1] += 1
            for key, (count, number) in sums.items():
                groups[key][name] = 100.0 * count / 2 / number / cycles
        names = sorted(gated)
        print("== clock gates: share of the window's cycles with a clock pulse at the gate's output (%, mean over "
              "the gates of a kind)")
        print("   " + f"{'gate':44} " + " ".join(f"{name[:12]:>12}" for name in names))
        for key in sorted(groups):
            print("   " + f"{key:44} " + " ".join(f"{groups[key].get(name, 0.0):12.2f}" for name in names))
    return 0


if __name__ == "__main__":
    sys.exit(main())
