#!/usr/bin/env python3
import re
import sys
from pathlib import Path

build = Path(sys.argv[1] if len(sys.argv) > 1 else "build/salatiga_rse")
pending_file = Path("signoff/pending")

# Rows of the pending list that name a figure of the flow itself
listed = set()
if pending_file.exists():
    for line in pending_file.read_text().splitlines():
        words = line.split()
        if words and not line.startswith("#"):
            listed.add(words[0])

failures = []

# Router markers
drc = build / "eco_drc.rpt"
if not drc.exists():
    sys.exit(f"check_route: {drc} is missing")
markers = len(re.findall(r"^violation type:", drc.read_text(), re.M))
print(f"router markers: {markers}")
if markers and "flow_route_drc" not in listed:
    failures.append(f"{markers} router DRC markers")

# Slack of both modes
for name in ("final_slack.txt", "final_shift_slack.txt"):
    path = build / name
    if not path.exists():
        sys.exit(f"check_route: {path} is missing")
    rows = path.read_text().splitlines()
    if not rows or rows[0].split()[:3] != ["clock", "check", "wns_ps"]:
        sys.exit(f"check_route: {path} has no slack table")
    for row in rows[1:]:
        words = row.split()
        if len(words) != 5:
            sys.exit(f"check_route: unreadable line in {path}: {row!r}")
        clock, check, wns = words[0], words[1], float(words[2])
        print(f"{clock} {check} {wns:+.1f} ps")
        key = f"flow_slack_{clock}_{check}"
        if wns < 0 and key not in listed:
            failures.append(f"{clock} {check} slack {wns:+.1f} ps")

# Slew, capacitance and fanout limits in both modes, and with scan_en and test_mode free
for name in ("final_limits.txt", "final_shift_limits.txt", "final_open_limits.txt"):
    path = build / name
    if not path.exists():
        sys.exit(f"check_route: {path} is missing")
    over = []
    for row in path.read_text().splitlines():
        line = row.strip()
        if not line or re.fullmatch(r"max (slew|capacitance|fanout)", line) or line.startswith("Pin ") \
                or re.fullmatch(r"-+", line):
            continue
        if re.fullmatch(r"\S+\s+-?[\d.]+\s+-?[\d.]+\s+-?[\d.]+ \(VIOLATED\)", line):
            over.append(line.split()[0])
            continue
        sys.exit(f"check_route: unreadable line in {path}: {row!r}")
    print(f"{name}: {len(over)} pins over their limits")
    if over and "flow_limits" not in listed:
        failures.append(f"{len(over)} pins over their limits in {name}, first {over[0]}")

# Clock-pin slew at TT
path = build / "final_clock_pin_slew.txt"
if not path.exists():
    sys.exit(f"check_route: {path} is missing")
rows = path.read_text().splitlines()
summary = re.fullmatch(r"clock_pin_slew corner TT limit_ps ([\d.]+) pins (\d+) worst_ps ([\d.]+) over (\d+)",
                       rows[0] if rows else "")
if not summary:
    sys.exit(f"check_route: {path} has no summary line")
limit, pins, worst, over = float(summary[1]), int(summary[2]), float(summary[3]), int(summary[4])
if pins == 0:
    sys.exit(f"check_route: {path} counts no clock pins")
print(f"clock-pin slew at TT: worst {worst:.1f} ps over {pins} pins, {over} over {limit:.1f} ps")
if over and "flow_clock_pin_slew" not in listed:
    failures.append(f"{over} clock pins over {limit:.1f} ps at TT, worst {worst:.1f} ps")

for failure in failures:
    print(f"check_route FAIL: {failure}")
if failures:
    sys.exit(1)
print("check_route PASS")
