#!/usr/bin/env python3
# usage: python3 scripts/sram_power.py [INSTANCES_TSV] [--limits LIMITS_TOML]
#   INSTANCES_TSV defaults to the sign-off run's build/signoff/gunsan_ogd/power/instances.tsv

import argparse
import os
import sys
import tomllib

GRID_MASTER = "fakeram7_256x256"
BITMAP_MASTER = "fakeram7_128x64"
GRID_COUNT = 8
BITMAP_COUNT = 4
GRID_TARGET_MW = 6.0
GRID_TOLERANCE = 0.05
BITMAP_FLOOR_MW = 1.5
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def fail(message):
    print(f"sram_power: FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("report", nargs="?", default="build/signoff/gunsan_ogd/power/instances.tsv")
parser.add_argument("--limits", default="signoff/gunsan_ogd.limits.toml")
arguments = parser.parse_args()

if not os.path.isfile(arguments.report):
    fail(f"no sign-off power report at {arguments.report}; the power check has not run")
if not os.path.isfile(arguments.limits):
    fail(f"{arguments.limits} not found")

# power that sign-off adds to each instance of a macro
try:
    with open(arguments.limits, "rb") as handle:
        added_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})
except tomllib.TOMLDecodeError as error:
    fail(f"{arguments.limits} is not readable: {error}")

srams = []
with open(arguments.report) as handle:
    # a copy of the report may open with comment lines that say where it came from
    lines = [line for line in handle.read().splitlines() if not line.startswith("#")]
if not lines or lines[0].split("\t") != COLUMNS:
    fail(f"{arguments.report} does not start with the columns {' '.join(COLUMNS)}")
for number, line in enumerate(lines[1:], 2):
    fields = line.split("\t")
    try:
        if len(fields) != len(COLUMNS):
            raise ValueError(f"{len(fields)} fields")
        total_mw = float(fields[5]) * 1e3
    except ValueError as error:
        fail(f"{arguments.report} line {number} is not understood ({error}): {line[:80]}")
    if fields[1] in (GRID_MASTER, BITMAP_MASTER):
        srams.append((fields[0], fields[1], total_mw, float(added_mw.get(fields[1], 0.0))))

print(f"sram_power: {arguments.report}, added power from {arguments.limits}")
print(f"{'instance':<48} {'liberty_mw':>10} {'added_mw':>9} {'total_mw':>9}  target")
problems = []
for name, master, liberty_mw, extra_mw in sorted(srams):
    total_mw = liberty_mw + extra_mw
    if master == GRID_MASTER:
        target = f"{GRID_TARGET_MW:g} mW +-{GRID_TOLERANCE:.0%}"
        passed = abs(total_mw - GRID_TARGET_MW) <= GRID_TOLERANCE * GRID_TARGET_MW
    else:
        target = f">= {BITMAP_FLOOR_MW:g} mW"
        passed = total_mw >= BITMAP_FLOOR_MW
    print(f"{name:<48} {liberty_mw:>10.3f} {extra_mw:>9.3f} {total_mw:>9.3f}  {target}{'' if passed else '  FAIL'}")
    if not passed:
        problems.append(f"{name} {total_mw:.3f} mW")

grid_found = sum(1 for sram in srams if sram[1] == GRID_MASTER)
bitmap_found = sum(1 for sram in srams if sram[1] == BITMAP_MASTER)
if (grid_found, bitmap_found) != (GRID_COUNT, BITMAP_COUNT):
    fail(f"{grid_found} grid and {bitmap_found} bitmap SRAMs in the report, not {GRID_COUNT} and {BITMAP_COUNT}")
if problems:
    fail(f"SRAM power off target: {', '.join(problems[:4])}")
print(f"sram_power: PASS {GRID_COUNT} grid SRAMs at {GRID_TARGET_MW:g} mW within {GRID_TOLERANCE:.0%}, "
      f"{BITMAP_COUNT} bitmap SRAMs at {BITMAP_FLOOR_MW:g} mW or more")
