#!/usr/bin/env python3
import argparse
import collections
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# Tap, filler and decap cells hold no logic and are left out of the count.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_masters(def_path):
    masters = []
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                fields = line.split()
                if len(fields) >= 3 and fields[0] == "-":
                    masters.append(fields[2])
    if not inside:
        raise ValueError(f"{def_path} has no COMPONENTS section")
    return masters


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells in a DEF")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--limit", type=float, default=28.0, help="highest SLVT share in percent")
    args = parser.parse_args()

    try:
        masters = read_masters(args.def_path)
    except (OSError, ValueError) as error:
        print(f"check_vt_share: FAIL, cannot read the layout: {error}")
        return 1

    counts = collections.Counter()
    others = collections.Counter()
    for master in masters:
        if PHYSICAL.match(master):
            continue
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        if match:
            counts[FLAVOURS[match.group(1)]] += 1
        else:
            others[master.split("_")[0]] += 1

    total = sum(counts.values())
    if total == 0:
        print(f"check_vt_share: FAIL, no standard cells found in {args.def_path}")
        return 1

    print(f"check_vt_share: {args.def_path}")
    print(f"{'flavour':8} {'cells':>8} {'share':>7}")
    for flavour in ("LVT", "RVT", "SLVT"):
        print(f"{flavour:8} {counts[flavour]:8d} {100.0 * counts[flavour] / total:6.2f}%")
    print(f"{'total':8} {total:8d}")
    if others:
        print("not counted: " + ", ".join(f"{name} {count}" for name, count in sorted(others.items())))

    share = 100.0 * counts["SLVT"] / total
    if share > args.limit:
        print(f"check_vt_share: FAIL, SLVT is {share:.2f}% of cells, above the limit of {args.limit:g}%")
        return 1
    print(f"check_vt_share: PASS, SLVT is {share:.2f}% of cells (limit {args.limit:g}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
