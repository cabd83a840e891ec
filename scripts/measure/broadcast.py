#!/usr/bin/env python3
"""Registers on the angle broadcast from each diagonal tile to the farthest tile of its row and column."""

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
REGISTER_PREFIXES = ("DFF", "SDF", "ASYNC_DFF")
LATCH_PREFIXES = ("DLL", "DHL", "ICG")
SIZE = 4

# Travel along a row or a column: the output that leaves a tile that way, the
# input of the next tile that takes it, and the step in (row, column)
DIRECTIONS = {
    "east": ("arow_e_o", "arow_w_i", (0, 1)),
    "west": ("arow_w_o", "arow_e_i", (0, -1)),
    "south": ("acol_s_o", "acol_n_i", (1, 0)),
    "north": ("acol_n_o", "acol_s_i", (-1, 0)),
}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.cells = []
        self.assigns = []


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    return re.sub(r"//[^\n]*", " ", text)


def parse(path):
    with open(path) as source:
        tokens = TOKEN.findall(strip_comments(source.read()))
    modules = {}
    position = 0
    count = len(tokens)

    def statement_end(at):
        while tokens[at] != ";":
            at += 1
        return at

    while position < count:
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(tokens[position + 1])
        modules[module.name] = module
        position = statement_end(position) + 1
        while tokens[position] != "endmodule":
            word = tokens[position]
            end = statement_end(position)
            body = tokens[position:end]
            if word in ("input", "output", "inout", "wire"):
                names = body[1:]
                low = high = None
                if names and names[0] == "[":
                    high, low = int(names[1]), int(names[3])
                    names = names[5:]
                for name in names:
                    if name == ",":
                        continue
                    name = name.lstrip("\\")
                    if high is not None:
                        module.ranges[name] = (high, low)
                    if word != "wire":
                        module.ports[name] = word
            elif word == "assign":
                equal = body.index("=")
                module.assigns.append((bits(module, body[1:equal]), bits(module, body[equal + 1:])))
            elif word not in ("reg", "supply0", "supply1", "parameter", "localparam"):
                kind = word
                at = 1
                if body[at] == "#":
                    depth = 0
                    at += 1
                    while True:
                        if body[at] == "(":
                            depth += 1
                        elif body[at] == ")":
                            depth -= 1
                            if depth == 0:
                                at += 1
                                break
                        at += 1
                name = body[at].lstrip("\\")
                pins = {}
                at += 2
                while at < len(body) - 1:
                    if body[at] == ".":
                        pin = body[at + 1].lstrip("\\")
                        depth = 0
                        start = at + 3
                        at = start
                        while True:
                            if body[at] == "(":
                                depth += 1
                            elif body[at] == ")":
                                if depth == 0:
                                    break
                                depth -= 1
                            at += 1
                        pins[pin] = body[start:at]
                    at += 1
                module.cells.append((kind, name, pins))
            position = end + 1
        position += 1
    for module in modules.values():
        module.cells = [(kind, name, {pin: bits(module, value) for pin, value in pins.items()})
                        for kind, name, pins in module.cells]
    return modules


def bits(module, expression):
    """Net bits of an expression, most significant first; constants become None."""
    result = []
    at = 0
    tokens = [token for token in expression if token not in ("{", "}")]
    while at < len(tokens):
        token = tokens[at]
        if token == ",":
            at += 1
            continue
        if "'" in token or token.isdigit():
            width = int(token.split("'")[0]) if "'" in token else 1
            result += [None] * width
            at += 1
            continue
        name = token.lstrip("\\")
        if at + 1 < len(tokens) and tokens[at + 1] == "[":
            if tokens[at + 3] == ":":
                high, low = int(tokens[at + 2]), int(tokens[at + 4])
                step = -1 if high >= low else 1
                result += [f"{name}[{index}]" for index in range(high, low + step, step)]
                at += 6
            else:
                result.append(f"{name}[{tokens[at + 2]}]")
                at += 4
            continue
        if name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            result += [f"{name}[{index}]" for index in range(high, low + step, step)]
        else:
            result.append(name)
        at += 1
    return result


def port_bits(module, port):
    if port in module.ranges:
        high, low = module.ranges[port]
        step = -1 if high >= low else 1
        return [f"{port}[{index}]" for index in range(high, low + step, step)]
    return [port]


def is_register(kind):
    return kind.startswith(REGISTER_PREFIXES)


def graph(module, hierarchy):
    """Edges from net to net with the registers they pass (0 or 1); instances of
    modules in hierarchy are left out and returned apart."""
    edges = collections.defaultdict(list)
    blocks = []
    for kind, name, pins in module.cells:
        if kind in hierarchy:
            blocks.append((kind, name, pins))
            continue
        if kind.startswith(LATCH_PREFIXES):
            continue
        weight = 1 if is_register(kind) else 0
        outputs = [net for pin, nets in pins.items() if pin in OUTPUT_PINS for net in nets if net]
        inputs = [net for pin, nets in pins.items() if pin not in OUTPUT_PINS and pin not in ("CLK",) for net in nets if net]
        for source in inputs:
            for target in outputs:
                edges[source].append((target, weight))
    for targets, sources in module.assigns:
        for target, source in zip(targets, sources):
            if source and target:
                edges[source].append((target, 0))
    return edges, blocks


def least_registers(edges, starts, limit):
    """Fewest registers from any start net to each net, up to limit."""
    best = {start: 0 for start in starts}
    queue = collections.deque(starts)
    while queue:
        net = queue.popleft()
        depth = best[net]
        for target, weight in edges.get(net, ()):
            reached = depth + weight
            if reached > limit or best.get(target, limit + 1) <= reached:
                continue
            best[target] = reached
            if weight:
                queue.append(target)
            else:
                queue.appendleft(target)
    return best


def tile_structure(tile):
    """Registers from each angle input to the opposite output, and from any input
    to each angle output (the output register)."""
    edges, _ = graph(tile, set())
    forward = {}
    for direction, (output, entry, _) in DIRECTIONS.items():
        best = least_registers(edges, port_bits(tile, entry), 3)
        depths = [best.get(bit) for bit in port_bits(tile, output)]
        forward[direction] = max(3 if depth is None else depth for depth in depths)
    inputs = [bit for port, kind in tile.ports.items() if kind == "input" and port != "clk" for bit in port_bits(tile, port)]
    best = least_registers(edges, inputs, 1)
    outputs = {}
    for output, _, _ in DIRECTIONS.values():
        depths = [best.get(bit, 1) for bit in port_bits(tile, output)]
        outputs[output] = min(depths)
    return forward, outputs


def hop_registers(top, tiles):
    """Registers in the top between each tile's angle output and the next tile's input."""
    edges, blocks = graph(top, {"irc_tile"})
    pins = {name: connections for kind, name, connections in blocks}
    hops = {}
    for (row, column), name in tiles.items():
        for direction, (output, entry, (step_row, step_column)) in DIRECTIONS.items():
            neighbour = tiles.get((row + step_row, column + step_column))
            if neighbour is None:
                continue
            sources = [net for net in pins[name].get(output, []) if net]
            targets = [net for net in pins[neighbour].get(entry, []) if net]
            if not sources or not targets:
                hops[(row, column, direction)] = None
                continue
            best = least_registers(edges, sources, 3)
            depths = [best.get(net) for net in targets]
            hops[(row, column, direction)] = None if None in depths else max(depths)
    return hops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="netlist of irc_top with the tiles as instances")
    parser.add_argument("--tile", required=True, help="netlist of irc_tile")
    parser.add_argument("--limit", type=int, default=4)
    args = parser.parse_args()

    source = f"top {args.top}, tile {args.tile}"
    try:
        tile = parse(args.tile)["irc_tile"]
        top = parse(args.top)["irc_top"]
    except (OSError, KeyError, IndexError, ValueError) as error:
        print(f"broadcast: cannot read the netlists ({error!r}); FAIL ({source})")
        return 1

    forward, outputs = tile_structure(tile)
    for direction, depth in forward.items():
        output, entry, _ = DIRECTIONS[direction]
        print(f"broadcast: tile {entry} to {output}: {depth} register(s)")
    for output, depth in outputs.items():
        print(f"broadcast: tile {output}: {'register' if depth >= 1 else 'reached from an input without a register'}")

    tiles = {}
    for kind, name, _ in top.cells:
        match = re.fullmatch(r"u_tile_r(\d)c(\d)", name)
        if kind == "irc_tile" and match:
            tiles[(int(match.group(1)), int(match.group(2)))] = name
    if len(tiles) != SIZE * SIZE:
        print(f"broadcast: {len(tiles)} tile instances in the top, expected {SIZE * SIZE}; FAIL ({source})")
        return 1
    hops = hop_registers(top, tiles)
    broken = [key for key, depth in hops.items() if depth is None]
    if broken:
        print(f"broadcast: {len(broken)} tile-to-tile angle connections not found, first {broken[0]}; FAIL ({source})")
        return 1

    worst = 0
    worst_text = ""
    for diagonal in range(SIZE):
        for direction, (output, _, (step_row, step_column)) in DIRECTIONS.items():
            row, column = diagonal, diagonal
            cycles = 1 if outputs[output] >= 1 else 0
            hops_taken = 0
            while (row + step_row, column + step_column) in tiles:
                cycles += hops[(row, column, direction)] + forward[direction]
                row += step_row
                column += step_column
                hops_taken += 1
            if hops_taken == 0:
                continue
            print(f"broadcast: tile ({diagonal},{diagonal}) {direction} to ({row},{column}): {hops_taken} hops, {cycles} registers")
            if cycles > worst:
                worst = cycles
                worst_text = f"({diagonal},{diagonal}) {direction} to ({row},{column})"
    verdict = "PASS" if worst <= args.limit else "FAIL"
    print(f"FIGURE broadcast_registers {worst} cycles limit <= {args.limit} {verdict} ({worst_text}; {source})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
