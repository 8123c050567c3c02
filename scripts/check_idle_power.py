#!/usr/bin/env python3
# ============================================================================
# check_idle_power.py
# Holds idle standard-cell power to a share of sustained
# ============================================================================

import argparse
import sys

KEYS = ("window_ns", "total_mw", "macro_mw", "cell_mw", "pins", "annotated_pins")


def read_result(path):
    values = {}
    try:
        with open(path) as result:
            for line in result:
                fields = line.split(None, 1)
                if len(fields) == 2:
                    values[fields[0]] = fields[1].strip()
    except OSError as error:
        return None, f"cannot read {path}: {error.strerror}"
    numbers = {}
    for key in KEYS:
        try:
            numbers[key] = float(values[key])
        except (KeyError, ValueError):
            return None, f"{path} has no number for {key}"
    numbers["parasitics"] = values.get("parasitics", "unknown")
    return numbers, None


def main():
    parser = argparse.ArgumentParser(description="Check the idle to sustained power ratio of the standard cells.")
    parser.add_argument("idle", help="power result of the idle activity")
    parser.add_argument("workload", help="power result of the workload activity")
    parser.add_argument("--limit-pct", type=float, required=True, help="largest allowed ratio")
    parser.add_argument("--annotated-pct", type=float, required=True, help="smallest share of pins with activity")
    arguments = parser.parse_args()

    problems = []
    results = {}
    for mode, path in (("idle", arguments.idle), ("workload", arguments.workload)):
        numbers, problem = read_result(path)
        if problem:
            problems.append(problem)
            continue
        results[mode] = numbers

    print(f"{'mode':<10} {'window (ns)':>12} {'total (mW)':>11} {'macros (mW)':>12} "
          f"{'cells (mW)':>11} {'annotated':>10}")
    for mode, numbers in results.items():
        share = 100.0 * numbers["annotated_pins"] / numbers["pins"] if numbers["pins"] > 0 else 0.0
        numbers["annotated_pct"] = share
        print(f"{mode:<10} {numbers['window_ns']:>12.1f} {numbers['total_mw']:>11.3f} "
              f"{numbers['macro_mw']:>12.3f} {numbers['cell_mw']:>11.3f} {share:>9.1f}%")
        if numbers["window_ns"] <= 0:
            problems.append(f"{mode}: the activity window is empty")
        if share < arguments.annotated_pct:
            problems.append(f"{mode}: {share:.1f}% of pins have activity, below {arguments.annotated_pct:g}%")
    if len(results) == 2 and results["idle"]["parasitics"] != results["workload"]["parasitics"]:
        problems.append("the two results use different parasitics")

    if len(results) == 2:
        sustained = results["workload"]["cell_mw"]
        if sustained <= 0:
            problems.append("the workload gives no standard-cell power")
        else:
            ratio = 100.0 * results["idle"]["cell_mw"] / sustained
            print(f"idle standard-cell power is {ratio:.2f}% of sustained, limit {arguments.limit_pct:g}%"
                  f" (parasitics {results['workload']['parasitics']})")
            if ratio > arguments.limit_pct:
                problems.append(f"idle ratio {ratio:.2f}% is above {arguments.limit_pct:g}%")

    for problem in problems:
        print(f"FAIL {problem}")
    print("FAIL" if problems else "PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
