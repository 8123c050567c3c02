# ============================================================================
# same_logs.py
# Compares a bench's logs from two simulators
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser(
    description="Compare two cleaned logs of one bench run line by line. Exit 0 when they "
                "agree, 1 when they differ, 2 when a log cannot be judged.")
parser.add_argument("first", help="cleaned log of the first simulator")
parser.add_argument("second", help="cleaned log of the second simulator")
parser.add_argument("--name", default="", help="run name for the report")
parser.add_argument("--shown", type=int, default=5, help="differing lines to print")
args = parser.parse_args()

name = args.name or args.first

# A run must end on its bench's verdict, or it stopped early
VERDICT = re.compile(r"^(BENCH|RESET|SCAN) (PASS|FAIL)")


def read(path):
    try:
        with open(path) as log:
            lines = [line.rstrip("\n") for line in log]
    except OSError as error:
        print(f"same-logs: {name}: cannot read {path}: {error.strerror}")
        sys.exit(2)
    lines = [line for line in lines if line.strip()]
    if not lines:
        print(f"same-logs: {name}: {path} is empty")
        sys.exit(2)
    return lines


first = read(args.first)
second = read(args.second)

# Line pairs that differ
differing = [(number, one, other)
             for number, (one, other) in enumerate(zip(first, second), 1) if one != other]
extra = abs(len(first) - len(second))

verdicts = [next((line for line in reversed(lines) if VERDICT.match(line)), None)
            for lines in (first, second)]

if differing or extra:
    print(f"same-logs: {name}: DIFFER in {len(differing)} of {min(len(first), len(second))} lines, "
          f"{len(first)} and {len(second)} lines in all")
    for number, one, other in differing[:args.shown]:
        print(f"  line {number}")
        print(f"    < {one}")
        print(f"    > {other}")
    if extra:
        longer, rest = (args.first, first) if len(first) > len(second) else (args.second, second)
        print(f"  {longer} goes on with: {rest[min(len(first), len(second))]}")
    sys.exit(1)

if verdicts[0] is None:
    print(f"same-logs: {name}: both logs agree but hold no verdict line ({len(first)} lines)")
    sys.exit(2)

print(f"same-logs: {name}: same {len(first)} lines, {verdicts[0]}")
