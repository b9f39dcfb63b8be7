"""Sign-off figures of two runs side by side, as an RST table."""
import argparse
import json
import sys

SKIP = ("clock_arrival_", "wire_length_", "wire_capacitance_")


def figures(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"{path}: {error}")
    if "figures" not in report or not report["figures"]:
        sys.exit(f"{path} has no figures")
    return report["figures"]


def shown(value):
    if isinstance(value, float):
        return f"{value:.6g}"
    return str(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--names", nargs=2, default=["first", "second"])
    args = parser.parse_args()
    first = figures(args.first)
    second = figures(args.second)
    names = sorted(name for name in set(first) | set(second) if not name.startswith(SKIP))
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Figure")
    print(f"     - {args.names[0]}")
    print(f"     - {args.names[1]}")
    for name in names:
        print(f"   * - ``{name}``")
        print(f"     - {shown(first.get(name, 'not measured'))}")
        print(f"     - {shown(second.get(name, 'not measured'))}")


if __name__ == "__main__":
    main()
