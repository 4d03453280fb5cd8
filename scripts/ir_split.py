#!/usr/bin/env python3
# ============================================================================
# ir_split.py  Static drop of both levels against the 3% budget
# ============================================================================

import argparse
import json
import sys

# The drops of the two levels add, so the 3% of the specification is shared
# out as in the plan: 2.25% at the top and 0.75% in each partition.
BUDGET_PCT = 3.0
SHARES_PCT = {"msc_top": 2.25, "msc_port": 0.75}


def read_drop(path, level):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise ValueError(f"{level}: cannot read {path} ({error})")
    figures = report.get("figures") or {}
    if "ir_drop_pct" not in figures:
        raise ValueError(f"{level}: {path} has no ir_drop_pct figure (verdict {report.get('verdict')})")
    return report, float(figures["ir_drop_pct"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--partition", required=True, help="report.json of the partition's sign-off run")
    parser.add_argument("--case", help="a file from tests/cases/ that spoils the reports")
    options = parser.parse_args()

    drops = {}
    reports = {}
    failures = 0
    for level, path in (("msc_top", options.top), ("msc_port", options.partition)):
        try:
            reports[level], drops[level] = read_drop(path, level)
        except ValueError as error:
            print(f"CHECK FAIL: {error}")
            failures += 1
    if options.case and not failures:
        spoil = {}
        with open(options.case) as handle:
            exec(compile(handle.read(), options.case, "exec"), spoil)
        drops = spoil["spoil"](drops)
    if failures:
        print("IR SPLIT FAIL: no figure")
        sys.exit(1)

    for level, share in SHARES_PCT.items():
        verdict = "PASS" if drops[level] <= share else "FAIL"
        failures += verdict == "FAIL"
        print(f"target ir drop {level:9s} {drops[level]:.3f}% (run {reports[level].get('name')}, "
              f"{reports[level].get('verdict')})  limit {share:.2f}%  {verdict}")
    total = drops["msc_top"] + drops["msc_port"]
    verdict = "PASS" if total <= BUDGET_PCT else "FAIL"
    failures += verdict == "FAIL"
    print(f"target ir drop summed    {total:.3f}%  limit {BUDGET_PCT:.2f}%  {verdict}")
    print(f"IR SPLIT {'PASS' if not failures else 'FAIL'}: top and partition")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
