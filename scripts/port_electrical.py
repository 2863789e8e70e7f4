#!/usr/bin/env python3
"""Port slew and capacitance of one level, with the driver and load of its sign-off configuration.

Usage: python3 scripts/port_electrical.py tile build/signoff/tile
       python3 scripts/port_electrical.py cluster build/signoff/cluster build/signoff/tile
"""
import os
import subprocess
import sys
import tomllib


def fail(message):
    print(f"port_electrical: FAIL, {message}")
    sys.exit(1)


def read_config(path, seen=()):
    if path in seen:
        fail(f"{path} includes itself")
    if not os.path.exists(path):
        fail(f"{path} does not exist")
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    tables = [config]
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        tables += read_config(name, seen + (path,))
    return tables


def main():
    if len(sys.argv) not in (3, 4) or sys.argv[1] not in ("tile", "cluster"):
        fail("usage: port_electrical.py tile|cluster RUN_DIR [TILE_DIR]")
    level, run_dir = sys.argv[1:3]
    if (level == "cluster") != (len(sys.argv) == 4):
        fail("the cluster needs the tile's run folder, the tile none")

    # Driver and load of every port entry
    tables = read_config(f"signoff/{level}.toml")
    drivers, loads, slews = set(), set(), set()
    for table in tables:
        timing = table.get("timing", {})
        for entry in timing.get("port", []):
            if "driver" in entry:
                drivers.add(entry["driver"])
            if "load_ff" in entry:
                loads.add(float(entry["load_ff"]))
        if "max_slew_ns" in timing:
            slews.add(float(timing["max_slew_ns"]) * 1000)
    if len(drivers) != 1 or len(loads) != 1:
        fail(f"expected one driver and one load in signoff/{level}.toml, found {sorted(drivers)} and {sorted(loads)}")

    env = dict(os.environ, LEVEL=level, RUN_DIR=run_dir, SDC=f"constraints/{level}_func.sdc",
               DRIVER=drivers.pop(), LOAD_FF=f"{loads.pop():g}")
    if slews:
        env["MAX_SLEW_PS"] = f"{min(slews):g}"
    if level == "cluster":
        env["TILE_DIR"] = sys.argv[3]
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "port_electrical.tcl")
    try:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script], env=env)
    except OSError as error:
        fail(f"sta: {error}")
    sys.exit(1 if result.returncode else 0)


if __name__ == "__main__":
    main()
