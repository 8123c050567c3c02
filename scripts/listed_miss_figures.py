#!/usr/bin/env python3
# ============================================================================
# listed_miss_figures.py
# Floors of the listed MERGE misses from drawn seeds
# ============================================================================

import argparse
import math
import concurrent.futures
import pathlib
import re
import statistics
import subprocess
import sys

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# Each run names its bench (tile or merge), its plusargs, the number of
# rate lines that a whole log holds and the family of its tables. The kinds
# and fp32 runs draw the tables of the merge_tables and merge_rate tests at
# the later points of the stream where the sign-off's bench check draws
# them. The merge unit testbench reports each rate miss as an error, and
# without a high error limit Verilator stops at the first one.
TILE = "+timeout_us=500 +period_ns=1.25"
UNIT = "+rate_only +verilator+error+limit+10000"
RUNS = {
    "tables": ("tile", f"+test=merge_tables {TILE}", 96, "tables"),
    "kinds": ("tile", f"+test=kinds +then=merge_tables {TILE}", 96, "tables"),
    "merge_rate": ("tile", f"+test=merge_rate {TILE}", 111, "merge_rate"),
    "fp32": ("tile", f"+test=fp32 +then=merge_rate {TILE}", 111, "merge_rate"),
    "one_way": ("tile", f"+test=one_way {TILE}", 28, "one_way"),
    "stretch_heads": ("tile", f"+test=stretch_heads {TILE}", 12, "stretch_heads"),
    "middle_stretch": ("tile", f"+test=middle_stretch {TILE}", 10, "middle_stretch"),
    "short": ("merge", f"{UNIT} +rate_set=short", 32, "short"),
    "rotating": ("merge", f"{UNIT} +rate_set=review +select=rotating", 5, "rotating"),
    "stretches": ("merge", f"{UNIT} +rate_set=stretches +select=short,", 12, "stretches"),
    "alone": ("merge", f"{UNIT} +rate_set=alone", 97, "alone"),
    "heavy": ("merge", f"{UNIT} +rate_set=heavy", 108, "heavy"),
}

TILE_RATE = re.compile(r"^MERGE_RATE (?P<table>.+?) rate=(?P<rate>\d+\.\d+)(?P<stalled> stalled)?\s*$")
TILE_END = re.compile(r"^(BENCH PASS|BENCH FAIL: \d+ of \d+ (one-way )?MERGE tables)")
MERGE_RATE = re.compile(r"^FIGURE merge_fixed_latency (?P<table>.+?) latency \d+: rate (?P<rate>\d+\.\d+) ")
MERGE_END = re.compile(r"^BENCH (PASS|FAIL)\b")

# Errors that a log may hold besides its rate misses. Any other error, such
# as a lost or misordered element, voids the log's rates.
TILE_ERRORS = re.compile(r"%Error: .*(bench_fail: \d+ of \d+ (one-way )?MERGE tables|Verilog \$stop)")
MERGE_ERRORS = re.compile(r"%Error: .*: rate \d+\.\d+ at a read latency of \d+, below ")

# A run with +select closes with the holder check, which fails because the
# holder tables were left out.
SELECT_ERRORS = re.compile(r"%Error: .*holder cases: case A or slot then park was not reached")

# ----------------------------------------------------------------------------
# Listed kinds
# ----------------------------------------------------------------------------
# Kind, family of runs and the pattern of the table names, with the latency
# as group lat
KINDS = [
    ("Tile, runs of 1, packed", "tables", r"short runs lat=(?P<lat>\d+) length=1 layout=packed"),
    ("Tile, runs of 1, own beats", "tables", r"short runs lat=(?P<lat>\d+) length=1 layout=beats"),
    ("Tile, runs of 2, packed", "tables", r"short runs lat=(?P<lat>\d+) length=2 layout=packed"),
    ("Tile, runs of 2, own beats", "tables", r"short runs lat=(?P<lat>\d+) length=2 layout=beats"),
    ("Tile, run of 24 rotating", "tables", r"rotating lat=(?P<lat>\d+) length=24"),
    ("Tile, heavy runs of 24", "tables", r"heavy run lat=(?P<lat>\d+) heavy=way\d+ reader=\w length=24"),
    ("Tile, heavy runs of 28", "tables", r"heavy run lat=(?P<lat>\d+) heavy=way\d+ reader=\w length=28"),
    ("Tile, heavy runs of 32", "tables", r"heavy run lat=(?P<lat>\d+) heavy=way\d+ reader=\w length=32"),
    ("Tile, heavy runs of 33", "tables", r"heavy run lat=(?P<lat>\d+) heavy=way\d+ reader=\w length=33"),
    ("Tile, heavy runs of 36", "tables", r"heavy run lat=(?P<lat>\d+) heavy=way\d+ reader=\w length=36"),
    ("Tile, heavy runs of 39", "tables", r"heavy run lat=(?P<lat>\d+) heavy=way\d+ reader=\w length=39"),
    ("Tile, 64 empty in the middle", "tables", r"long empty lat=(?P<lat>\d+) groups=64 at=middle"),
    ("Tile, 100 empty in the middle", "tables", r"long empty lat=(?P<lat>\d+) groups=100 at=middle"),
    ("Tile, heavy 24 on way 6, light 1", "merge_rate",
     r"heavy way lat=(?P<lat>\d+) heavy=way6 reader=B length=24 light=1"),
    ("Tile, one way, runs of 12", "one_way", r"one way lat=(?P<lat>\d+) way=\d+ reader=\w length=12"),
    ("Tile, one way, runs of 24", "one_way", r"one way lat=(?P<lat>\d+) way=\d+ reader=\w length=24"),
    ("Tile, one way, runs of 40", "one_way", r"one way lat=(?P<lat>\d+) way=\d+ reader=\w length=40"),
    ("Tile, one way, runs of 150", "one_way", r"one way lat=(?P<lat>\d+) way=\d+ reader=\w length=150"),
    ("Tile, 100 empty in the middle, runs overlapping in part", "middle_stretch",
     r"middle stretch lat=(?P<lat>\d+) empty=100 table=\d+"),
    ("Tile, 64 empty behind 1 short", "stretch_heads", r"stretch lat=(?P<lat>\d+) head=1 empty=64"),
    ("Tile, 64 empty behind 2 short", "stretch_heads", r"stretch lat=(?P<lat>\d+) head=2 empty=64"),
    ("Tile, 100 empty behind 1 short", "stretch_heads", r"stretch lat=(?P<lat>\d+) head=1 empty=100"),
    ("Tile, 100 empty behind 2 short", "stretch_heads", r"stretch lat=(?P<lat>\d+) head=2 empty=100"),
    ("Unit, runs of 1, packed", "short", r"short 1 packed at (?P<lat>\d+)"),
    ("Unit, runs of 1, own beats", "short", r"short 1 own beats at (?P<lat>\d+)"),
    ("Unit, runs of 2, packed", "short", r"short 2 packed at (?P<lat>\d+)"),
    ("Unit, runs of 2, own beats", "short", r"short 2 own beats at (?P<lat>\d+)"),
    ("Unit, run of 24 rotating", "rotating", r"rotating run of 24 at (?P<lat>\d+)"),
    ("Unit, 64 empty behind 1 short", "stretches", r"head 1 short, empty 64 at (?P<lat>\d+)"),
    ("Unit, 64 empty behind 2 short", "stretches", r"head 2 short, empty 64 at (?P<lat>\d+)"),
    ("Unit, 100 empty behind 1 short", "stretches", r"head 1 short, empty 100 at (?P<lat>\d+)"),
    ("Unit, 100 empty behind 2 short", "stretches", r"head 2 short, empty 100 at (?P<lat>\d+)"),
    ("Unit, alone, runs of 12", "alone", r"alone 12 way \d+ at (?P<lat>\d+)"),
    ("Unit, alone, runs of 24, reader B", "alone", r"alone 24 way (?:6|9|11) at (?P<lat>\d+)"),
    ("Unit, heavy 24 on way 6, light 1", "alone", r"alone skew 24 way 6 at (?P<lat>\d+)"),
    ("Unit, heavy runs of 24", "heavy", r"heavy 24 way \d+ at (?P<lat>\d+)"),
    ("Unit, heavy runs of 28", "heavy", r"heavy 28 way \d+ at (?P<lat>\d+)"),
    ("Unit, heavy runs of 32", "heavy", r"heavy 32 way \d+ at (?P<lat>\d+)"),
    ("Unit, heavy runs of 33", "heavy", r"heavy 33 way \d+ at (?P<lat>\d+)"),
    ("Unit, heavy runs of 36", "heavy", r"heavy 36 way \d+ at (?P<lat>\d+)"),
    ("Unit, heavy runs of 39", "heavy", r"heavy 39 way \d+ at (?P<lat>\d+)"),
]

# A kind's floor lies six standard deviations of its draws below their
# mean, and at least three below the lowest draw, rounded down to 0.01.
# The draws of the held-out seeds, which set no floor, are then counted
# against it.
FLOOR_MEANS  = 6.0
FLOOR_LOWEST = 3.0


def kind_floor(rates):
    mean = statistics.fmean(rates)
    spread = statistics.pstdev(rates)
    figure = min(mean - FLOOR_MEANS * spread, min(rates) - FLOOR_LOWEST * spread)
    return math.floor(100.0 * figure + 1e-9) / 100.0


LATENCIES = (10, 20, 30, 37)


class LogError(Exception):
    pass


def bar(kind, latency):
    if "runs of 1, own beats" in kind:
        return 0.792
    return 0.99 if latency <= 30 else 0.98


def seed_list(text):
    first, _, last = text.partition("-")
    return list(range(int(first), int(last or first) + 1))


def log_path(folder, run, seed):
    return pathlib.Path(folder) / f"{run}_seed{seed}.log"


# ----------------------------------------------------------------------------
# Log parsing
# ----------------------------------------------------------------------------
def read_log(path, run):
    """Rates of one whole log, by table name"""
    bench, _, expected, _ = RUNS[run]
    if bench == "tile":
        rate_line, end_line, allowed = TILE_RATE, TILE_END, [TILE_ERRORS]
    else:
        rate_line, end_line, allowed = MERGE_RATE, MERGE_END, [MERGE_ERRORS]
    if "+select=" in RUNS[run][1]:
        allowed.append(SELECT_ERRORS)
    rates = {}
    ended = False
    for line in pathlib.Path(path).read_text(errors="replace").splitlines():
        if "%Error" in line and not any(error.search(line) for error in allowed):
            raise LogError(f"{path}: error other than a rate miss: {line.strip()[:160]}")
        found = rate_line.match(line)
        if found:
            if ended:
                raise LogError(f"{path}: rate line after the closing line")
            table = found.group("table")
            if table in rates:
                raise LogError(f"{path}: table '{table}' listed twice")
            stalled = found.groupdict().get("stalled")
            rates[table] = 0.0 if stalled else float(found.group("rate"))
        elif end_line.match(line):
            ended = True
    if not ended:
        raise LogError(f"{path}: no closing BENCH line, the log is cut short")
    if len(rates) != expected:
        raise LogError(f"{path}: {len(rates)} rate lines, {expected} expected")
    return rates


# ----------------------------------------------------------------------------
# Seed runs
# ----------------------------------------------------------------------------
def run_seed(binary, run, seed, folder):
    path = log_path(folder, run, seed)
    command = [binary] + RUNS[run][1].split() + [f"+seed={seed}"]
    with open(path, "w") as log:
        subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, check=False)
    return path


def run_seeds(arguments):
    binary = arguments.tile if RUNS[arguments.run][0] == "tile" else arguments.merge
    if not binary:
        sys.exit(f"listed_miss_figures: no {RUNS[arguments.run][0]} bench given for run {arguments.run}")
    pathlib.Path(arguments.logs).mkdir(parents=True, exist_ok=True)
    seeds = seed_list(arguments.seeds)
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        paths = list(pool.map(lambda seed: run_seed(binary, arguments.run, seed, arguments.logs), seeds))
    for path in paths:
        read_log(path, arguments.run)
    print(f"{arguments.run}: {len(paths)} logs in {arguments.logs}")


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def draw_logs(arguments, sets):
    """Rates of every log named, by family and draw (run and seed)"""
    families = {}
    for run, seeds_text in sets:
        for seed in seed_list(seeds_text):
            rates = read_log(log_path(arguments.logs, run, seed), run)
            families.setdefault(RUNS[run][3], {})[(run, seed)] = rates
    return families


def draw_name(draw, family):
    run, seed = draw
    return str(seed) if run == family else f"{run} {seed}"


def seed_ranges(draws, family):
    runs = {}
    for run, seed in draws:
        runs.setdefault(run, []).append(seed)
    return ", ".join(f"{'' if run == family else run + ' '}{min(seeds)} to {max(seeds)}"
                     for run, seeds in sorted(runs.items(), key=lambda item: item[0] != family))


def kind_rates(families, family, pattern):
    """Rates of one kind by latency, each with its draw"""
    by_latency = {}
    for draw, rates in families.get(family, {}).items():
        for table, rate in rates.items():
            found = re.fullmatch(pattern, table)
            if found and int(found.group("lat")) in LATENCIES:
                by_latency.setdefault(int(found.group("lat")), []).append((rate, draw))
    return by_latency


def figures(families, held_out):
    """Lowest, mean, spread and floor of each kind and latency, and the held-out draws below the floor"""
    rows = []
    for kind, family, pattern in KINDS:
        if family not in families:
            continue
        by_latency = kind_rates(families, family, pattern)
        if not by_latency:
            raise LogError(f"no table of kind '{kind}' in the logs of family {family}")
        held = kind_rates(held_out, family, pattern) if held_out else {}
        for latency in sorted(by_latency):
            draws = by_latency[latency]
            rates = [rate for rate, _ in draws]
            lowest, draw = min(draws)
            floor = kind_floor(rates)
            below = sum(rate < bar(kind, latency) for rate in rates)
            if held_out:
                if latency not in held:
                    raise LogError(f"no held-out table of kind '{kind}' at {latency} cycles")
                held_rates = [rate for rate, _ in held[latency]]
                held_text = f"{sum(rate < floor for rate in held_rates)} of {len(held_rates)}, {min(held_rates):.4f}"
            else:
                held_text = "-"
            rows.append((kind, latency, f"{lowest:.4f}", f"{statistics.fmean(rates):.4f}",
                         f"{statistics.pstdev(rates):.4f}", f"{floor:.2f}", draw_name(draw, family),
                         f"{below} of {len(rates)}", seed_ranges(families[family], family), held_text))
    return rows


def table_bar(table):
    """The bar of a table of any kind, from its name"""
    found = re.search(r"\blat=(\d+)\b|\bat (\d+)$", table)
    if not found:
        raise LogError(f"no latency in table name '{table}'")
    latency = int(found.group(1) or found.group(2))
    if re.search(r"length=1 layout=beats|^short 1 own beats", table):
        return latency, 0.792
    return latency, 0.99 if latency <= 30 else 0.98


def other_misses(families):
    """Tables outside the listed kinds that fell below their bar in a draw"""
    rows = []
    for family, logs in families.items():
        by_table = {}
        for draw, rates in logs.items():
            for table, rate in rates.items():
                by_table.setdefault(table, []).append((rate, draw))
        patterns = [pattern for _, kind_family, pattern in KINDS if kind_family == family]
        for table, draws in sorted(by_table.items()):
            latency, table_floor = table_bar(table)
            if latency not in LATENCIES or any(re.fullmatch(pattern, table) for pattern in patterns):
                continue
            below = [rate for rate, _ in draws if rate < table_floor]
            if below:
                lowest, draw = min(draws)
                rows.append((table, f"{table_floor:.3f}", f"{lowest:.4f}", draw_name(draw, family),
                             f"{len(below)} of {len(draws)}"))
    return rows


def rst_table(rows, header=("Kind", "Latency", "Lowest", "Mean", "Spread", "Floor", "Seed", "Below bar", "Seeds",
                            "Held out below floor, lowest")):
    if not rows:
        return "(none)"
    widths = [max(len(str(row[n])) for row in rows + [header]) for n in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Floors of the listed MERGE misses from drawn seeds")
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("run", help="run one bench over a range of seeds")
    run.add_argument("run", choices=sorted(RUNS))
    run.add_argument("--seeds", required=True, help="FIRST-LAST")
    run.add_argument("--logs", required=True)
    run.add_argument("--tile", help="tile testbench binary")
    run.add_argument("--merge", help="merge unit testbench binary")
    run.add_argument("--jobs", type=int, default=4)

    table = commands.add_parser("table", help="write the table of the logs")
    table.add_argument("--logs", required=True)
    table.add_argument("--set", nargs=2, action="append", required=True, metavar=("RUN", "SEEDS"))
    table.add_argument("--held-out", nargs=2, action="append", default=[], metavar=("RUN", "SEEDS"),
                       help="draws counted against the floors, which they do not set")

    arguments = parser.parse_args()
    try:
        if arguments.command == "run":
            run_seeds(arguments)
        else:
            families = draw_logs(arguments, arguments.set)
            held_out = draw_logs(arguments, arguments.held_out)
            print(rst_table(figures(families, held_out)))
            print()
            print(rst_table(other_misses(families), ("Other table", "Bar", "Lowest", "Seed", "Below bar")))
    except (LogError, OSError) as error:
        sys.exit(f"listed_miss_figures: {error}")


if __name__ == "__main__":
    main()
