#!/usr/bin/env python3
"""Cut a make signoff or make release log down to its verdicts, one check a line."""
import re
import sys

KEEP = re.compile(r"^(PASS|FAIL|N/A|ERROR|OPEN)\s+\S|^figures: |^SIGNOFF |^=== \S+: (passed|FAILED)|^\d+ passed, \d+ failed|^failed checks:")
START = re.compile(r"^=== make (signoff|release)-(\S+)$")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: signoff_excerpt.py LOG")
    kept = 0
    with open(sys.argv[1], errors="replace") as log:
        for line in log:
            line = line.rstrip("\n")
            start = START.match(line)
            if start:
                print(f"== {start.group(2)}")
            elif KEEP.search(line):
                check = re.match(r"(PASS|FAIL|N/A|ERROR|OPEN)\s+(\S+)", line)
                print(f"{check.group(1):<6}{check.group(2)}" if check else re.sub(r" in \d+ s$", "", line))
                kept += 1
    if kept == 0:
        sys.exit("no verdict line in the log")


if __name__ == "__main__":
    main()
