#!/usr/bin/env python3
import sys
from pathlib import Path


def fail(message):
    print(f"layout_summary FAIL: {message}")
    sys.exit(1)


def lines_of(path):
    path = Path(path)
    if not path.is_file():
        fail(f"no report {path}")
    return path.read_text().splitlines()


def area_section(path):
    lines = lines_of(path)
    if not any(line.startswith("area_report PASS") for line in lines):
        fail(f"{path} has no area figures")
    start = next(i for i, line in enumerate(lines) if line.startswith("area_report:"))
    end = next(i for i, line in enumerate(lines) if line.startswith("area_report PASS"))
    return lines[start:end]


# The domain table runs from its header to the first blank line. A miss of a limit still gives the
# table, so only a report without it fails here.
def clock_section(path):
    lines = lines_of(path)
    header = [i for i, line in enumerate(lines) if line.split()[:3] == ["clock", "sinks", "count"]]
    if not header:
        fail(f"{path} has no insertion and skew table")
    start = header[0]
    end = next((i for i in range(start, len(lines)) if not lines[i].strip()), len(lines))
    table = lines[start:end]
    if not any(len(line.split()) > 1 and line.split()[1] == "domain" for line in table):
        fail(f"{path} gives no domain skew")
    title = next((line for line in lines if line.startswith("clock_report:")), "")
    return [title] + table


def crossing_section(path):
    lines = lines_of(path)
    rows = [line for line in lines if line.split()[:1] in (["SS"], ["FF"]) and len(line.split()) >= 5]
    pairs = {tuple(line.split()[1:3]) for line in rows if line.split()[3] == "all"}
    if len(pairs) != 6:
        fail(f"{path} gives {len(pairs)} ordered crossing pairs over all paths, not 6")
    header = next(line for line in lines if line.split()[:3] == ["corner", "from", "to"])
    return [header] + rows


def main():
    if len(sys.argv) != 8:
        fail("usage: layout_summary.py OUT AREA_PLACE AREA_FINAL CLOCK_SS CLOCK_FF CROSSING_SS CROSSING_FF")
    out, area_place, area_final, clock_ss, clock_ff, crossing_ss, crossing_ff = sys.argv[1:]
    text = ["UTILIZATION AT PLACEMENT"] + area_section(area_place)
    text += ["", "UTILIZATION AFTER ROUTING"] + area_section(area_final)
    text += ["", "CLOCK TREES, FUNCTIONAL MODE, SS"] + clock_section(clock_ss)
    text += ["", "CLOCK TREES, FUNCTIONAL MODE, FF"] + clock_section(clock_ff)
    text += ["", "CROSSINGS"] + crossing_section(crossing_ss) + crossing_section(crossing_ff)[1:]
    Path(out).write_text("\n".join(text) + "\n")
    print("\n".join(text))


if __name__ == "__main__":
    main()
