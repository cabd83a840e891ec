#!/usr/bin/env python3
"""An ECO sign-off configuration against the level's base configuration.

The ECO's configuration (signoff/LEVEL_eco.toml) must judge the ECO layout
by the same bars as the release: the same included limits files, and every
table equal to the base configuration's (signoff/LEVEL.toml) once the
paths are mapped: a path into the patched copy (the src variable) stands for
the same path of the tree, and an ECO folder variable (synth, layout, tile)
for the base's folder of that name.  Beyond that:

- design, files and every macro view lie under build/eco/;
- [frozen] keeps base_layers, pins and outline, each a kind that the tool
  defines ('signoff help logic', section frozen), and holds no layers or
  except entry, which would let a changed mask or cell pass;
- frozen.start is a .def or .odb and is the base configuration's own
  layout (its files.def or files.odb), the frozen release layout.

'signoff validate' reads keys and types only: it accepts a keep entry that
the tool does not define, and a start on the ECO layout itself.  Any file
that cannot be read, or an unresolved variable, fails.
"""

import argparse
import re
import sys
import tomllib

# The kinds that [frozen] keep takes, from 'signoff help logic'
FROZEN_KINDS = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
REQUIRED_KEEP = ["base_layers", "pins", "outline"]
ECO_ROOT = "build/eco/"
# keys that follow the ECO's files, compared on their own below
OWN_KEYS = {"design", "vars", "files", "frozen", "name"}


def load(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"eco_config_check: FAIL: cannot read {path}: {error}")
        sys.exit(1)


def resolve(value, variables, where, problems):
    """value with every $name of variables put in; a name that is not there is a problem."""
    if isinstance(value, str):
        def put(match):
            name = match.group(1)
            if name in variables:
                return variables[name]
            if name in ("PDK_ROOT", "FLOW_HOME"):
                return match.group(0)
            problems.append(f"{where}: ${name} is not in [vars]")
            return match.group(0)
        return re.sub(r"\$([A-Za-z_][A-Za-z0-9_]*)", put, value)
    if isinstance(value, list):
        return [resolve(item, variables, where, problems) for item in value]
    if isinstance(value, dict):
        return {key: resolve(item, variables, f"{where}.{key}", problems) for key, item in value.items()}
    return value


def paths(value):
    """Every string in a value."""
    if isinstance(value, str):
        yield value
    elif isinstance(value, list):
        for item in value:
            yield from paths(item)
    elif isinstance(value, dict):
        for item in value.values():
            yield from paths(item)


def includes(config):
    found = config.get("include", [])
    return [found] if isinstance(found, str) else list(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--base", required=True, help="the level's configuration, signoff/LEVEL.toml")
    parser.add_argument("--eco", required=True, help="the ECO configuration, signoff/LEVEL_eco.toml")
    args = parser.parse_args()
    base, eco = load(args.base), load(args.eco)
    problems = []

    if includes(eco) != includes(base):
        problems.append(f"include differs: {includes(eco)} against {includes(base)}")

    base_vars = base.get("vars", {})
    eco_vars = eco.get("vars", {})
    source = eco_vars.get("src")
    if not source or not source.startswith(ECO_ROOT):
        problems.append(f"[vars] src must name the patched copy under {ECO_ROOT}, not {source!r}")
    for name, value in eco_vars.items():
        if name in base_vars and not value.startswith(ECO_ROOT):
            problems.append(f"[vars] {name} = {value!r} is not an ECO folder (under {ECO_ROOT})")

    # every table but the ECO's own keys, with the paths mapped back to the base's
    mapped_vars = dict(eco_vars) | {name: base_vars[name] for name in eco_vars if name in base_vars}
    eco_rest = resolve({key: value for key, value in eco.items() if key not in OWN_KEYS}, mapped_vars, "eco", problems)
    base_rest = resolve({key: value for key, value in base.items() if key not in OWN_KEYS}, base_vars, "base", problems)
    if source:
        prefix = source.rstrip("/") + "/"

        def unmapped(value):
            if isinstance(value, str):
                return value[len(prefix):] if value.startswith(prefix) else value
            if isinstance(value, list):
                return [unmapped(item) for item in value]
            if isinstance(value, dict):
                return {key: unmapped(item) for key, item in value.items()}
            return value

        eco_rest = unmapped(eco_rest)
    for key in sorted(eco_rest.keys() | base_rest.keys()):
        if key == "include":
            continue
        if eco_rest.get(key) != base_rest.get(key):
            problems.append(f"{key} differs from {args.base}: {eco_rest.get(key)!r} against {base_rest.get(key)!r}")

    # the ECO's own inputs lie under build/eco
    own = resolve({"design": eco.get("design", ""), "files": eco.get("files", {}),
                   "macro": [{key: value for key, value in macro.items() if key not in ("name", "model")}
                             for macro in eco.get("macro", []) if "lef" in macro or "gds" in macro]},
                  eco_vars, "eco", problems)
    if not own["files"]:
        problems.append("[files] is empty")
    for path in paths(own):
        if not path.startswith(ECO_ROOT):
            problems.append(f"{path} is not an ECO file (under {ECO_ROOT})")

    # [frozen]
    frozen = eco.get("frozen")
    if not isinstance(frozen, dict):
        problems.append("there is no [frozen] table")
        frozen = {}
    keep = frozen.get("keep", [])
    for kind in keep:
        if kind not in FROZEN_KINDS:
            problems.append(f"frozen.keep: {kind!r} is not a kind of the tool ({', '.join(FROZEN_KINDS)})")
    for kind in REQUIRED_KEEP:
        if kind not in keep:
            problems.append(f"frozen.keep lacks {kind}")
    for key in ("layers", "except"):
        if frozen.get(key):
            problems.append(f"frozen.{key} is set ({frozen[key]}); a metal-only ECO holds every cell and lets every layer change")
    start = resolve(frozen.get("start", ""), eco_vars, "frozen.start", problems)
    base_files = resolve(base.get("files", {}), base_vars, "base.files", problems)
    eco_files = own["files"]
    frozen_layouts = [base_files.get(key) for key in ("def", "odb") if base_files.get(key)]
    if not start.endswith((".def", ".odb")):
        problems.append(f"frozen.start {start!r} is not a .def or .odb, so base_layers, pins and outline cannot be compared")
    if start not in frozen_layouts:
        problems.append(f"frozen.start {start!r} is not the frozen release layout of {args.base} ({' or '.join(frozen_layouts)})")
    if start in eco_files.values():
        problems.append(f"frozen.start {start!r} is the ECO layout itself")

    for problem in problems:
        print(f"eco_config_check: {args.eco}: {problem}")
    if problems:
        print(f"eco_config_check: FAIL: {args.eco}: {len(problems)} problems")
        return 1
    print(f"eco_config_check: PASS: {args.eco}: includes {', '.join(includes(eco))} as {args.base} does, "
          f"every other table equal to it, inputs under {ECO_ROOT}, frozen.start {start}, keep {', '.join(keep)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
