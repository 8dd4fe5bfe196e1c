#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# The bench sums its failures by kind: the first 64 characters of the text, digits as '#'
RESIDENCY_KIND = re.compile(r"^residency: write to sc# rank # bank #+ row #x")
KIND = re.compile(r"^failures: (\d+) x (.*)$")
VERDICT = re.compile(r"^BENCH (PASS|FAIL \((\d+) failures?\))$")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: bench_judge.py LOG EXIT_CODE KEY")
    log, code, key = Path(sys.argv[1]), int(sys.argv[2]), sys.argv[3]
    if not log.exists():
        sys.exit(f"bench_judge FAIL: {log} is missing")
    lines = log.read_text(errors="replace").splitlines()
    verdicts = [VERDICT.match(line) for line in lines if line.startswith("BENCH ")]
    if not verdicts or verdicts[-1] is None:
        sys.exit(f"bench_judge FAIL: {log} has no verdict line")
    verdict = verdicts[-1]
    if verdict.group(1) == "PASS":
        if code != 0:
            sys.exit(f"bench_judge FAIL: {log} says BENCH PASS but the run exited with {code}")
        return

    counted = int(verdict.group(2))
    kinds = [KIND.match(line) for line in lines if line.startswith("failures: ")]
    if None in kinds:
        sys.exit(f"bench_judge FAIL: {log} has an unreadable failure summary")
    residency = sum(int(kind.group(1)) for kind in kinds if RESIDENCY_KIND.match(kind.group(2)))
    others = [kind.group(2) for kind in kinds if not RESIDENCY_KIND.match(kind.group(2))]
    if others or residency != counted:
        for kind in others[:5]:
            print(f"failure kind: {kind}")
        sys.exit(f"bench_judge FAIL: {log}: {counted} failures, {residency} of them residency")

    listed = set()
    pending = Path("signoff/pending")
    if pending.exists():
        listed = {line.split()[0] for line in pending.read_text().splitlines() if line.split() and not line.startswith("#")}
    if key not in listed:
        sys.exit(f"bench_judge FAIL: {log}: {counted} residency failures, and signoff/pending does not list {key}")
    print(f"LISTED {log.name}: {counted} residency failures, every other check passed (open item {key})")


if __name__ == "__main__":
    main()
