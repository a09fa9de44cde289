#!/usr/bin/env python3
"""Hold the placed design and the flow's settings to the floorplan and scan targets."""
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

DIE_UM = (0.0, 0.0, 285.66, 191.16)  # fixed at RTL freeze
KEEPOUT_UM = 45.0
ASPECT = 1.5
UTILIZATION = (0.44, 0.56)          # 48% at synthesis, scan and taps on top
LEGAL_ORIENTS = {"R0", "MX", "MY", "R180"}
MACRO_COUNTS = {"fakeregfile_128x64": 8, "fakeram_256x64": 12, "fakeram7_64x256": 2}
SIGNAL_LAYERS = {f"M{i}" for i in range(1, 8)}
FIRST_STAGES = ("sync_stage1", "rst_stage1_n")
TOLERANCE = 0.01


def overlap(a, b):
    return a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE


def covers(outer, inner):
    return (outer[0] <= inner[0] + TOLERANCE and outer[1] <= inner[1] + TOLERANCE
            and outer[2] >= inner[2] - TOLERANCE and outer[3] >= inner[3] - TOLERANCE)


def read_facts(path):
    facts = {"macro": [], "placement_blockage": [], "obstruction": [], "row": [], "pin": [], "supply": []}
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        key, rest = words[0], words[1:]
        if key in ("die", "core"):
            facts[key] = [float(v) for v in rest]
        elif key in ("cell_area", "macro_area"):
            facts[key] = float(rest[0])
        elif key in ("unplaced", "unpowered_pins"):
            facts[key] = int(rest[0])
        elif key == "macro":
            facts[key].append((rest[0], rest[1], rest[2], rest[3], [float(v) for v in rest[4:8]]))
        elif key == "placement_blockage":
            facts[key].append((rest[0], [float(v) for v in rest[1:5]]))
        elif key == "obstruction":
            facts[key].append((rest[0], [float(v) for v in rest[1:5]]))
        elif key == "row":
            facts[key].append([float(v) for v in rest[0:4]])
        elif key == "pin":
            facts[key].append((rest[0], rest[1], [float(v) for v in rest[2:6]]))
        elif key == "supply":
            facts[key].append((rest[0], set(rest[1:])))
        else:
            raise SystemExit(f"check_floorplan: unknown line in {path}: {line}")
    for key in ("die", "core", "cell_area", "macro_area", "unplaced", "unpowered_pins"):
        if key not in facts:
            raise SystemExit(f"check_floorplan: {path} has no {key}")
    return facts


def read_chains(path):
    chains = []
    for line in path.read_text().splitlines():
        match = re.match(r"chain (\d+) clock (\S+) length (\d+)$", line)
        if match:
            chains.append({"index": int(match[1]), "clock": match[2], "length": int(match[3]), "flops": []})
        elif line.startswith("  ") and chains:
            chains[-1]["flops"].append(line.strip())
        elif line.strip():
            raise SystemExit(f"check_floorplan: unknown line in {path}: {line}")
    return chains


def pin_side(box, die):
    x0, y0, x1, y1 = box
    if y0 <= die[1] + TOLERANCE:
        return "south"
    if y1 >= die[3] - TOLERANCE:
        return "north"
    if x0 <= die[0] + TOLERANCE:
        return "west"
    if x1 >= die[2] - TOLERANCE:
        return "east"
    return "inside"


def expected_side(name, die):
    width = die[2] - die[0]
    middle = die[0] + width / 2
    if name.startswith("axi_"):
        return "south", None
    if name.startswith(("db_", "trap_")):
        return "west", None
    if name.startswith("cmd_"):
        return "east", None
    if name.startswith("rr_") or name == "rst_ring_n":
        return "north", (die[0], middle)
    if name in ("core_clk", "rst_core_n"):
        return "north", (middle - 0.1 * width, middle + 0.1 * width)
    if name.startswith("scan_"):
        return "north", (middle, die[2] - KEEPOUT_UM)
    return None, None


def settings(path):
    values = {}
    for line in path.read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)$", line)
        if match:
            values[match[1]] = match[2].strip()
    return values


def main():
    flow_dir = Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT / "build" / "flow"
    facts = read_facts(flow_dir / "reports" / "6_place_floorplan.tcl.txt")
    chains = read_chains(flow_dir / "reports" / "scan_chains.txt")
    errors = []
    die, core = facts["die"], facts["core"]

    # OUTLINE AND UTILIZATION
    if any(abs(actual - fixed) > TOLERANCE for actual, fixed in zip(die, DIE_UM)) or len(die) != 4:
        errors.append(f"die {' '.join(f'{v:.3f}' for v in die)}, not {' '.join(f'{v:.3f}' for v in DIE_UM)}")
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    aspect = core_width / core_height
    if abs(aspect - ASPECT) > 0.02:
        errors.append(f"core aspect {aspect:.3f}, not {ASPECT}")
    keepout = [die[2] - KEEPOUT_UM, die[3] - KEEPOUT_UM, die[2], die[3]]
    keepout_in_core = max(0.0, core[2] - keepout[0]) * max(0.0, core[3] - keepout[1])
    utilization = (facts["cell_area"] + facts["macro_area"]) / (core_width * core_height - keepout_in_core)
    if not UTILIZATION[0] <= utilization <= UTILIZATION[1]:
        errors.append(f"utilization {utilization:.1%} outside {UTILIZATION[0]:.0%} to {UTILIZATION[1]:.0%}")
    if facts["unplaced"]:
        errors.append(f"{facts['unplaced']} instances unplaced")
    if facts["unpowered_pins"]:
        errors.append(f"{facts['unpowered_pins']} supply pins on no net")

    # KEEP-OUT
    if not any(kind == "hard" and covers(box, keepout) for kind, box in facts["placement_blockage"]):
        errors.append("no hard placement blockage covers the keep-out")
    blocked = {layer for layer, box in facts["obstruction"] if covers(box, keepout)}
    missing = {f"M{i}" for i in range(1, 10)} - blocked
    if missing:
        errors.append(f"keep-out not obstructed on {', '.join(sorted(missing))}")
    rows_inside = sum(1 for row in facts["row"] if overlap(row, keepout))
    if rows_inside:
        errors.append(f"{rows_inside} rows reach into the keep-out")

    # MACROS
    counts = {}
    for name, master, orient, status, box in facts["macro"]:
        counts[master] = counts.get(master, 0) + 1
        if orient not in LEGAL_ORIENTS:
            errors.append(f"macro {name} has orientation {orient}")
        if not covers(core, box):
            errors.append(f"macro {name} lies outside the core")
        if overlap(box, keepout):
            errors.append(f"macro {name} enters the keep-out")
        if status not in ("FIRM", "LOCKED", "COVER"):
            errors.append(f"macro {name} is {status}, not fixed")
    if counts != MACRO_COUNTS:
        errors.append(f"macro masters {counts}, expected {MACRO_COUNTS}")
    for i, first in enumerate(facts["macro"]):
        for second in facts["macro"][i + 1:]:
            if overlap(first[4], second[4]):
                errors.append(f"macros {first[0]} and {second[0]} overlap")

    # PINS
    for name, layer, box in facts["pin"]:
        if name in ("VDD", "VSS"):
            continue
        if layer not in SIGNAL_LAYERS:
            errors.append(f"pin {name} on {layer}")
        side, span = expected_side(name, die)
        if side is None:
            errors.append(f"pin {name} belongs to no edge group")
            continue
        actual = pin_side(box, die)
        if actual != side:
            errors.append(f"pin {name} on the {actual} edge, not {side}")
        elif span is not None and not span[0] <= (box[0] + box[2]) / 2 <= span[1]:
            errors.append(f"pin {name} at x {box[0]:.1f} outside {span[0]:.1f} to {span[1]:.1f}")
        if overlap(box, keepout):
            errors.append(f"pin {name} inside the keep-out")

    # ROUTING LAYERS
    config = settings(ROOT / "flow" / "config.mk")
    if config.get("MAX_ROUTING_LAYER") != "M7":
        errors.append(f"MAX_ROUTING_LAYER is {config.get('MAX_ROUTING_LAYER')}, not M7")
    supplies = dict(facts["supply"])
    for net in ("VDD", "VSS"):
        layers = supplies.get(net)
        if layers is None:
            errors.append(f"no supply net {net}")
        elif not {"M8", "M9"} <= layers:
            errors.append(f"{net} has no top straps on M8 and M9: {sorted(layers)}")

    # SCAN CHAINS
    if len(chains) != 16 or [c["index"] for c in chains] != list(range(16)):
        errors.append(f"{len(chains)} scan chains, expected 0 to 15")
    else:
        core_lengths = [c["length"] for c in chains[:15]]
        if any(c["clock"] != "core_clk" for c in chains[:15]) or chains[15]["clock"] != "rr_clk":
            errors.append("chains 0 to 14 must be core_clk and chain 15 rr_clk")
        if min(core_lengths) <= 0 or (max(core_lengths) - min(core_lengths)) > 0.10 * max(core_lengths):
            errors.append(f"core chains not balanced within 10%: {min(core_lengths)} to {max(core_lengths)}")
        for chain in chains:
            if len(chain["flops"]) != chain["length"]:
                errors.append(f"chain {chain['index']} lists {len(chain['flops'])} of {chain['length']} flops")
            elif chain["flops"] and any(stage in chain["flops"][-1] for stage in FIRST_STAGES):
                errors.append(f"chain {chain['index']} ends on a synchroniser's first stage {chain['flops'][-1]}")

    print(f"check_floorplan: core {core_width:.1f} x {core_height:.1f} um, utilization {utilization:.1%}, "
          f"{len(facts['macro'])} macros, {sum(c['length'] for c in chains)} scan flops")
    for error in errors:
        print(f"check_floorplan: FAIL {error}")
    if errors:
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
