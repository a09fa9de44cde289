#!/usr/bin/env python3
"""Cells touched by the ECO rounds, against the specification's share of the base's cells."""
import argparse
import json
import math
import sys
import tempfile
from pathlib import Path

from check_cells import PHYSICAL, SRAM_MASTERS, read_facts

BUDGET_PERCENT = 5.0             # the specification's share of the base's instances
FIGURES = ("cells_added", "cells_removed", "cells_resized", "cells_moved")


def fail(message):
    raise SystemExit(f"check_eco_budget: FAIL {message}")


def read_touched(path):
    if not path.is_file():
        fail(f"no sign-off report at {path}")
    try:
        report = json.loads(path.read_text())
    except (UnicodeDecodeError, ValueError) as error:
        fail(f"{path} is not JSON: {error}")
    checks = report.get("checks") if isinstance(report, dict) else None
    frozen = checks.get("frozen") if isinstance(checks, dict) else None
    if not isinstance(frozen, dict) or not isinstance(frozen.get("figures"), dict):
        fail(f"{path} has no figures of the frozen check")
    touched = {}
    for name in FIGURES:
        figure = frozen["figures"].get(name)
        if not isinstance(figure, dict) or "value" not in figure:
            fail(f"{path} gives no {name}")
        value = figure["value"]
        try:
            if isinstance(value, bool):
                raise ValueError
            count = float(value)
        except (TypeError, ValueError):
            fail(f"{name} is {value!r}, not a number")
        if not math.isfinite(count) or count < 0 or count != int(count):
            fail(f"{name} is {value!r}, not a count of cells")
        touched[name] = int(count)
    return touched


# Counted as check_cells counts them: fill, decap, taps and SRAM macros
# are left out.
def read_base_cells(path):
    if not path.is_file():
        fail(f"no cell facts of the base at {path}")
    facts = read_facts(path)
    cells = sum(count for name, count, _, _ in facts["master"]
                if not name.startswith(PHYSICAL) and not name.startswith(SRAM_MASTERS))
    if cells == 0:
        fail(f"{path} lists no logic cells")
    return cells


def check(report, base_facts):
    touched = read_touched(report)
    base = read_base_cells(base_facts)
    total = sum(touched.values())
    budget = math.floor(base * BUDGET_PERCENT / 100.0)
    parts = ", ".join(f"{touched[name]} {name[len('cells_'):]}" for name in FIGURES)
    print(f"check_eco_budget: {parts}: {total} touched of {base} base cells "
          f"({100.0 * total / base:.3f}%, budget {budget} at {BUDGET_PERCENT:.0f}%)")
    if total > budget:
        fail(f"{total} cells touched, over the budget of {budget}")
    print("check_eco_budget: PASS")


# SELF-TEST
# Synthetic inputs: a base of 1,000 logic cells beside fill, taps and a
# macro, so the budget is 50.
def self_test():
    facts = ("die 0 0 100 100\ncore 1 1 99 99\n"
             "master INVx1_ASAP7_75t_L 600 0.162 0.27\n"
             "master SDFHx1_ASAP7_75t_SL 400 1.0 0.27\n"
             "master FILLER_ASAP7_75t_L 5000 0.054 0.27\n"
             "master DECAPx10_ASAP7_75t_L 3000 0.540 0.27\n"
             "master TAPCELL_ASAP7_75t_L 700 0.108 0.27\n"
             "master fakeram_256x64 2 30.0 40.0\n")

    def report(counts):
        figures = {name: {"value": value, "recorded": False, "scale": None} for name, value in counts.items()}
        return json.dumps({"verdict": "PARTIAL", "figures": dict(counts),
                           "checks": {"frozen": {"status": "pass", "items": [], "figures": figures}}})

    good = {"cells_added": 20, "cells_removed": 0, "cells_resized": 25.0, "cells_moved": 5}
    cases = [
        ("at the budget", report(good), facts, True),
        ("one cell over", report(dict(good, cells_moved=6)), facts, False),
        ("missing report", None, facts, False),
        ("not JSON", "{\"checks\": ", facts, False),
        ("no frozen check", json.dumps({"checks": {"timing": {"figures": {}}}}), facts, False),
        ("missing figure", report({k: v for k, v in good.items() if k != "cells_moved"}), facts, False),
        ("unparsable figure", report(dict(good, cells_resized="many")), facts, False),
        ("fractional figure", report(dict(good, cells_added=2.5)), facts, False),
        ("negative figure", report(dict(good, cells_removed=-1)), facts, False),
        ("missing base facts", report(good), None, False),
        ("base without logic cells", report(good), "die 0 0 1 1\ncore 0 0 1 1\nmaster FILLER_ASAP7_75t_L 9 0.054 0.27\n", False),
    ]
    wrong = []
    with tempfile.TemporaryDirectory() as folder:
        for number, (name, report_text, facts_text, passes) in enumerate(cases):
            report_path = Path(folder) / f"report_{number}.json"
            facts_path = Path(folder) / f"cells_{number}.txt"
            if report_text is not None:
                report_path.write_text(report_text)
            if facts_text is not None:
                facts_path.write_text(facts_text)
            try:
                check(report_path, facts_path)
                passed = True
            except SystemExit as error:
                print(error)
                passed = False
            verdict = "ok" if passed == passes else "WRONG"
            print(f"self-test: {name}: {'passes' if passed else 'fails'}, {verdict}")
            if passed != passes:
                wrong.append(name)
    if wrong:
        print(f"check_eco_budget: self-test FAIL: {', '.join(wrong)}")
        sys.exit(1)
    print(f"check_eco_budget: self-test PASS ({len(cases)} cases)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", nargs="?", help="report.json of a sign-off run that includes the frozen check")
    parser.add_argument("base_facts", nargs="?", help="the base's final_cells.txt")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        self_test()
        return
    if args.report is None or args.base_facts is None:
        parser.error("give a report and the base's cell facts")
    check(Path(args.report), Path(args.base_facts))


if __name__ == "__main__":
    main()
