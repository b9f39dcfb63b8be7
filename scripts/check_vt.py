#!/usr/bin/env python3
import re
import sys

LIMIT_PCT = 35.0


def main(path):
    text = open(path).read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        print(f"check_vt: {path} has no COMPONENTS section")
        return 1
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", text[start:end], re.M)
    cells = [master for master in masters
             if "_ASAP7_75t_" in master and not master.startswith(("TAPCELL", "FILLER", "DECAP"))]
    slvt = [master for master in cells if master.endswith("_ASAP7_75t_SL")]
    if not cells:
        print(f"check_vt: {path} has no standard cells")
        return 1
    share = 100.0 * len(slvt) / len(cells)
    verdict = "pass" if share <= LIMIT_PCT else "FAIL"
    print(f"check_vt: {len(slvt)} of {len(cells)} standard cells are SLVT, {share:.1f}% "
          f"against {LIMIT_PCT:.0f}%: {verdict}")
    return 0 if share <= LIMIT_PCT else 1


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: check_vt.py PLACED.def")
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
