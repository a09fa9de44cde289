#!/usr/bin/env python3
"""List the SRAM views of the hand-off from the sign-off configuration's macros.

Usage: handoff_srams.py CONFIG NETLIST CSV
"""

import csv
import os
import re
import sys
import tomllib

KIT = "$FLOW_HOME"


def kit_path(path):
    # The configuration names kit files from $FLOW_HOME; anything else would
    # not exist at the parent's site.
    if not path.startswith(KIT + "/"):
        sys.exit(f"handoff_srams: {path} is not a kit path under {KIT}")
    real = os.path.join(os.environ["FLOW_HOME"], path[len(KIT) + 1:])
    if not os.path.isfile(real):
        sys.exit(f"handoff_srams: {path} does not exist ({real})")
    return path


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: handoff_srams.py CONFIG NETLIST CSV")
    config_path, netlist_path, output_path = sys.argv[1:]
    if "FLOW_HOME" not in os.environ:
        sys.exit("handoff_srams: FLOW_HOME is not set")

    with open(config_path, "rb") as handle:
        macros = tomllib.load(handle).get("macro", [])
    if not macros:
        sys.exit(f"handoff_srams: {config_path} has no [[macro]] entry")
    with open(netlist_path) as handle:
        netlist = handle.read()

    rows = []
    for macro in macros:
        name = macro["name"]
        libs = macro.get("lib", {})
        if list(libs) != ["typical"]:
            sys.exit(f"handoff_srams: {name} has Liberty views {list(libs)}, expected typical only")
        instances = len(re.findall(rf"^\s*{re.escape(name)}\s", netlist, re.MULTILINE))
        if instances == 0:
            sys.exit(f"handoff_srams: no instance of {name} in {netlist_path}")
        gds = f"{KIT}/platforms/asap7/gds/{name}.gds"
        if os.path.isfile(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/gds", f"{name}.gds")):
            layout = gds
        else:
            layout = "no layout (abstract only)"
        rows.append([name, instances, kit_path(macro["lef"]), kit_path(libs["typical"]), layout])

    with open(output_path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["master", "instances", "lef", "liberty_typical", "gds"])
        writer.writerows(rows)
    total = sum(row[1] for row in rows)
    print(f"handoff_srams: {len(rows)} masters, {total} instances")


if __name__ == "__main__":
    main()
