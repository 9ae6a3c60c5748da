#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_budget.py  Static drop of both levels against the block limit
# ----------------------------------------------------------------------------
import json
import sys

LIMIT_PCT = 3.0
LOAD_SCALE = 1.25
DEFAULTS = {
    "mcr_slice": "build/signoff/mcr_slice/report.json",
    "mcr_top": "build/signoff/mcr_top/report.json",
}


def result(item, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {item:<14} {detail}")
    return passed


def read_drop(level, path):
    """The level's ir_drop_pct from a sign-off report, or an error text."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return None, f"cannot read {path}: {error}"
    # A level's report, or that of a configuration of the same level, such as
    # a functional ECO's (mcr_top-idcode)
    name = str(report.get("name"))
    if name != level and not name.startswith(level + "-"):
        return None, f"{path} is the report of {report.get('name')!r}, not of {level}"
    figure = report.get("figures", {}).get("ir_drop_pct")
    if figure is None:
        figure = report.get("checks", {}).get("ir", {}).get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)):
        status = report.get("checks", {}).get("ir", {}).get("status", "not run")
        return None, f"no figure ir_drop_pct in {path} (ir check {status}, verdict {report.get('verdict')})"
    return float(figure), f"{figure:.3f}% from {path}"


def main(arguments):
    paths = dict(DEFAULTS)
    if arguments:
        if len(arguments) != 2:
            print("usage: ir_budget.py [SLICE_REPORT TOP_REPORT]")
            return 2
        paths = dict(zip(DEFAULTS, arguments))

    drops = {}
    passed = True
    for level, path in paths.items():
        drop, text = read_drop(level, path)
        passed &= result(f"ir/{level}", drop is not None, text)
        if drop is not None:
            drops[level] = drop

    # The drops of the two levels add. Each level's share (0.6% and 1.8%)
    # is that level's own sign-off limit, so only their sum is held here.
    if len(drops) == 2:
        total = LOAD_SCALE * sum(drops.values())
        passed &= result("ir/block", total <= LIMIT_PCT,
                         f"({drops['mcr_slice']:.3f} + {drops['mcr_top']:.3f}) x {LOAD_SCALE} = "
                         f"{total:.3f}% at 1.25 times full load, limit {LIMIT_PCT}%")
    else:
        passed &= result("ir/block", False, "needs the figures of both levels")

    print(f"ir budget: {'all passed' if passed else 'failed'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
