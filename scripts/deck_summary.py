#!/usr/bin/env python3
# ==========================================================================
# deck_summary.py -- marker counts of a KLayout report database
# ==========================================================================

import argparse
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="lyrdb file")
    parser.add_argument("--name", required=True, help="deck name for the summary lines")
    args = parser.parse_args()

    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"DECK FAIL {args.name}: cannot read {args.report}: {error}")
        return 1
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        print(f"DECK FAIL {args.name}: {args.report} has no categories or items section")
        return 1

    descriptions = {}
    for category in categories.iter("category"):
        name = category.findtext("name")
        descriptions[name] = (category.findtext("description") or "").strip()
    counts = Counter()
    for item in items.iter("item"):
        name = (item.findtext("category") or "").strip("'")
        counts[name] += 1

    print(f"{args.name}: {sum(counts.values())} markers in {len(counts)} of {len(descriptions)} rules")
    for name, count in sorted(counts.items()):
        print(f"  {name:<24} {count:>6}  {descriptions.get(name, '')[:90]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
