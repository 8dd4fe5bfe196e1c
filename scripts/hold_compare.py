#!/usr/bin/env python3
"""Worst hold ends at FF of each mode, from the flow's final stage and from sign-off, side by side."""
import sys
from pathlib import Path

COUNT = 20
AGREE_PS = 2.0
# The flow writes its slack to 0.01 ps and sign-off to 0.001 ps, so a flow end may round up to that much better
ROUNDING_PS = 0.01


def fail(message):
    print(f"hold_compare FAIL: {message}")
    sys.exit(1)


def flow_ends(path):
    if not path.is_file():
        fail(f"cannot read {path}")
    ends = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 3:
            fail(f"{path.name} line {number} is not 'slack endpoint startpoint'")
        try:
            ends[words[1]] = (float(words[0]), words[2])
        except ValueError:
            fail(f"{path.name} line {number} has no slack")
    if not ends:
        fail(f"{path.name} lists no hold end")
    return ends


def signoff_ends(path):
    if not path.is_file():
        fail(f"cannot read {path}")
    ends = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("\t")
        if words[0] != "slack" or words[1] != "min":
            continue
        if len(words) != 7:
            fail(f"{path} line {number} has {len(words)} fields")
        try:
            slack = 1000.0 * float(words[4])
        except ValueError:
            fail(f"{path} line {number} has no slack")
        ends[words[5]] = (min(slack, ends.get(words[5], (slack,))[0]), words[6])
    if not ends:
        fail(f"{path} holds no hold slack")
    return ends


def table(title, first, second, first_name, second_name):
    rows = sorted(first.items(), key=lambda item: item[1][0])[:COUNT]
    lines = [title, f"{first_name:>8} {second_name:>8} {'diff':>6}  endpoint (startpoint)"]
    widest = 0.0
    for end, (slack, start) in rows:
        other = second.get(end)
        if other is None:
            lines.append(f"{slack:8.2f} {'-':>8} {'-':>6}  {end} ({start})  not under 30 ps in the other")
            continue
        diff = other[0] - slack
        widest = max(widest, abs(diff))
        mark = " *" if abs(diff) > AGREE_PS else ""
        lines.append(f"{slack:8.2f} {other[0]:8.2f} {diff:+6.2f}  {end} ({start}){mark}")
    return lines, widest


def optimistic(flow, judged):
    """Ends under 30 ps in both whose flow slack exceeds sign-off's by more than the rounding, largest first."""
    better = [(slack - judged[end][0], end) for end, (slack, _) in flow.items()
              if end in judged and slack - judged[end][0] > ROUNDING_PS]
    return sorted(better, reverse=True)


def main():
    if len(sys.argv) != 3:
        fail("usage: hold_compare.py RESULTS_DIR SIGNOFF_DIR")
    results, signoff = Path(sys.argv[1]), Path(sys.argv[2])
    out = []
    failures = []
    for mode in ("func", "shift"):
        flow = flow_ends(results / f"final_hold_ends_{mode}.txt")
        judged = signoff_ends(signoff / "timing" / mode / "FF" / "sta.tsv")
        lines, flow_widest = table(f"{mode} mode, FF: the flow's worst {COUNT}, ps", flow, judged, "flow", "signoff")
        out += lines + [""]
        lines, signoff_widest = table(f"{mode} mode, FF: sign-off's worst {COUNT}, ps", judged, flow, "signoff", "flow")
        out += lines + [""]
        widest = max(flow_widest, signoff_widest)
        out.append(f"{mode}: widest difference {widest:.2f} ps, {'within' if widest <= AGREE_PS else 'beyond'} {AGREE_PS:.0f} ps"
                   f" (* marks each end beyond it)")
        better = optimistic(flow, judged)
        if better:
            gain, end = better[0]
            out.append(f"{mode}: the flow reads {len(better)} of the ends that both list better than sign-off,"
                       f" by up to {gain:.2f} ps at {end}")
            for gain, end in better[:COUNT]:
                out.append(f"  {gain:+6.2f}  {end}")
            failures.append(mode)
        else:
            out.append(f"{mode}: no end that both list reads better than sign-off, beyond the rounding of {ROUNDING_PS:.2f} ps")
        out.append("")
    print("\n".join(out).rstrip())
    if failures:
        fail(f"the flow reads hold ends better than sign-off in {' and '.join(failures)}")


if __name__ == "__main__":
    main()
