#!/usr/bin/env python3
"""Count the markers of a KLayout report database by rule, and fail on any marker or on a report it can't read."""
import argparse
import collections
import sys
import xml.etree.ElementTree as ElementTree


def markers(path):
    """Markers by rule name; raise ValueError on a report without its categories or items."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise ValueError(f"can't read {path}: {error}") from error
    if root.tag != "report-database":
        raise ValueError(f"{path} is not a report database")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        raise ValueError(f"{path} has no categories or no items section")
    rules = [category.findtext("name") for category in categories.findall("category")]
    if not rules:
        raise ValueError(f"{path} names no rule, so the deck ran none")
    counts = collections.Counter()
    for item in items.findall("item"):
        counts[(item.findtext("category") or "").strip("'")] += 1
    return rules, counts


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="report databases (.lyrdb)")
    args = parser.parse_args(argv)
    failed = False
    for path in args.reports:
        try:
            rules, counts = markers(path)
        except ValueError as error:
            print(f"MISS {error}")
            failed = True
            continue
        total = sum(counts.values())
        print(f"{path}: {len(rules)} rules, {total} markers")
        for rule, count in sorted(counts.items()):
            print(f"  {rule}: {count}")
        failed = failed or total > 0
    print("MARKER CHECK FAILED" if failed else "MARKER CHECK PASSED")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
