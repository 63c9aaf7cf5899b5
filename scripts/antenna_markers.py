#!/usr/bin/env python3
import argparse
import collections
import sys
import xml.etree.ElementTree as ElementTree


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("report")
    args = parser.parse_args()

    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"antenna_strict {args.level}: ERROR, {error}")
        return 2
    if root.tag != "report-database" or root.find("categories") is None:
        print(f"antenna_strict {args.level}: ERROR, {args.report} is not a marker database")
        return 2
    rules = [category.findtext("name") for category in root.iter("category")]
    if not any(rule.startswith("Ant.") for rule in rules):
        print(f"antenna_strict {args.level}: ERROR, no antenna rule ran")
        return 2

    markers = collections.Counter(item.findtext("category").strip("'") for item in root.iter("item"))
    if markers:
        listed = ", ".join(f"{rule} {count}" for rule, count in sorted(markers.items()))
        print(f"antenna_strict {args.level}: FAIL, {sum(markers.values())} markers ({listed})")
        return 1
    print(f"antenna_strict {args.level}: PASS, {len(rules)} rules, no marker")
    return 0


if __name__ == "__main__":
    sys.exit(main())
