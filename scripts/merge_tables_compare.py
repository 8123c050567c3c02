#!/usr/bin/env python3
# ============================================================================
# merge_tables_compare.py
# Rates of the known-limit MERGE tables of two tile testbench logs
# ============================================================================
#
# Reads the MERGE_RATE lines and the closing BENCH FAIL line of two logs of
# the tile testbench's kinds run with its known-limit tables, and writes a
# reStructuredText table with each table's rate in both, each held to the
# bar of its latency (specification, section 13). A log with another set of
# tables, a table that it lists twice, or a miss count that differs from
# its own BENCH FAIL line stops the script with exit 1.

import argparse
import re
import sys

RATE = re.compile(r"MERGE_RATE (?P<table>.+?) rate=(?P<rate>\d+(?:\.\d+)?)\s*$")
FAILED = re.compile(r"BENCH FAIL: (\d+) of (\d+) MERGE tables of the known limits")
TABLES = 96


def bar(table):
    """The bar of a table at its latency"""
    latency = int(re.search(r"\blat=(\d+)\b", table).group(1))
    if re.search(r"\blength=1\b", table) and "layout=beats" in table:
        return 0.792
    return 0.98 if latency > 30 else 0.99


def load(path):
    """Rates of a log, in the order of the run, and its reported miss count"""
    rates = {}
    reported = None
    with open(path) as channel:
        for line in channel:
            found = FAILED.search(line)
            if found:
                reported = (int(found.group(1)), int(found.group(2)))
            if "MERGE_RATE" not in line:
                continue
            match = RATE.search(line)
            if not match:
                sys.exit(f"merge_tables_compare: {path}: unparsed line: {line.rstrip()}")
            table = match.group("table").strip()
            if table in rates:
                sys.exit(f"merge_tables_compare: {path}: table listed twice: {table}")
            rates[table] = float(match.group("rate"))
    if len(rates) != TABLES:
        sys.exit(f"merge_tables_compare: {path}: {len(rates)} tables, {TABLES} wanted")
    misses = sum(1 for table, rate in rates.items() if rate < bar(table))
    if misses and reported != (misses, TABLES):
        sys.exit(f"merge_tables_compare: {path}: {misses} misses against the bars, "
                 f"the log reports {reported}")
    if not misses and reported is not None:
        sys.exit(f"merge_tables_compare: {path}: no miss against the bars, the log reports {reported}")
    return rates, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="log of the earlier RTL")
    parser.add_argument("after", help="log of the later RTL")
    parser.add_argument("--names", nargs=2, default=["Before", "After"], help="column titles")
    args = parser.parse_args()

    before, before_misses = load(args.before)
    after, after_misses = load(args.after)
    if list(before) != list(after):
        sys.exit("merge_tables_compare: the two logs list other tables or another order")

    width = max(len(table) for table in before)
    columns = [width, 6, 14, 14, 7]
    rule = "  ".join("=" * size for size in columns)
    print(rule)
    titles = ["Table", "Bar", args.names[0], args.names[1], "Change"]
    print("  ".join(title.ljust(size) for title, size in zip(titles, columns)).rstrip())
    print(rule)
    for table in before:
        limit = bar(table)
        cells = []
        for rate in (before[table], after[table]):
            cells.append(f"{rate:.4f}" + (" miss" if rate < limit else ""))
        change = after[table] - before[table]
        row = [table, f"{limit:.3f}", cells[0], cells[1], f"{change:+.4f}" if change else "0"]
        print("  ".join(cell.ljust(size) for cell, size in zip(row, columns)).rstrip())
    print(rule)
    print()
    print(f"Misses: {before_misses} of {TABLES} ({args.names[0]}), {after_misses} of {TABLES} ({args.names[1]}).")


if __name__ == "__main__":
    main()
