#!/usr/bin/env python3
"""Write the release record's table from make release's log and reports."""
import json
import re
import sys

names = [("btb", "a0", "A0"), ("btb_eco1", "eco1", "ECO 1"), ("btb_b0", "b0", "B0"), ("btb_c0", "c0", "C0"),
         ("btb_d0", "d0", "D0"), ("btb_d1", "d1", "D1"), ("btb_e0", "e0", "E0"), ("btb_f0", "f0", "F0"), ("btb_f1", "f1", "F1")]
if len(sys.argv) != 3:
    sys.exit("usage: release_table.py SIGNOFF_OUT RELEASE_LOG")
log = open(sys.argv[2]).read()
times = dict(re.findall(r"=== release-(\S+): passed in (\d+) s", log))
rows = [".. list-table::\n   :header-rows: 1\n\n   * - Configuration\n     - Release verdict\n     - Setup, SS (ps)\n     - Hold, FF (ps)\n     - Time"]
for config, rev, label in names:
    runs = log.split(f"=== make release-{rev}\n")
    verdict = re.search(r"SIGNOFF (\w+) \S+: (\d+) passed", runs[1]) if len(runs) == 2 else None
    if verdict is None or rev not in times:
        sys.exit(f"no finished release run of {label} in the log")
    verdict = verdict.groups()
    figures = json.load(open(f"{sys.argv[1]}/release-{rev}/report.json"))["figures"]
    rows.append(f"   * - ``{config}`` ({label})\n     - SIGNOFF {verdict[0]}, {verdict[1]} passed\n"
          f"     - {figures['setup_slack_ns'] * 1000:+.1f}\n     - {figures['hold_slack_ns'] * 1000:+.1f}\n"
          f"     - {round(int(times[rev]) / 60)} min")
print("\n".join(rows))
