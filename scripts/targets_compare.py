#!/usr/bin/env python3
"""Targets of two releases side by side, from the README's targets table at two commits.

The table is the one that scripts/targets_table.py writes into the README
(title "Sign-off run ..."). Rows are matched on the target's name; a target
that one release lacks reads "not a target". The result is printed as a
reStructuredText list-table.
"""

import argparse
import subprocess
import sys


class Failure(Exception):
    pass


def readme_at(commit):
    """The README as of a commit, or as in the working tree for "work"."""
    if commit == "work":
        with open("README.rst") as handle:
            return handle.read()
    try:
        return subprocess.run(["git", "show", "%s:README.rst" % commit], check=True, capture_output=True,
                              text=True).stdout
    except subprocess.CalledProcessError as error:
        raise Failure("git show %s:README.rst failed: %s" % (commit, error.stderr.strip()))


def targets(text, commit):
    """Title and rows {target: [limit, tile, top]} of the targets table."""
    lines = text.split("\n")
    starts = [number for number, line in enumerate(lines) if line.startswith(".. list-table:: Sign-off run")]
    if len(starts) != 1:
        raise Failure("%s: %d targets tables in README.rst, expected 1" % (commit, len(starts)))
    title = lines[starts[0]][len(".. list-table:: "):]
    rows, row = [], None
    for line in lines[starts[0] + 1:]:
        if line.startswith("   * - "):
            row = [line[7:]]
            rows.append(row)
        elif line.startswith("     - ") and row is not None:
            row.append(line[7:])
        elif line.startswith("       ") and row is not None:
            row[-1] += " " + line.strip()
        elif line.strip() in ("", ":header-rows: 1"):
            continue
        else:
            break
    if not rows or rows[0] != ["Target", "Limit", "Tile", "Top", "Source"]:
        raise Failure("%s: the targets table has no header Target, Limit, Tile, Top, Source" % commit)
    table = {}
    for row in rows[1:]:
        if len(row) != 5:
            raise Failure("%s: row %r has %d cells, expected 5" % (commit, row[0], len(row)))
        if row[0] in table:
            raise Failure("%s: target %r stands twice" % (commit, row[0]))
        table[row[0]] = row[1:4]
    return title, [row[0] for row in rows[1:]], table


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--before", required=True, help="commit of the release before")
    parser.add_argument("--after", default="work", help="commit of the release after, or work for the working tree")
    args = parser.parse_args()
    try:
        before_title, before_order, before = targets(readme_at(args.before), args.before)
        after_title, after_order, after = targets(readme_at(args.after), args.after)
    except Failure as error:
        print("targets_compare FAIL: %s" % error, file=sys.stderr)
        return 1
    order = after_order + [name for name in before_order if name not in after]
    absent = ["not a target"] * 3
    print(".. list-table:: Targets before (%s) and after (%s)" % (before_title, after_title))
    print("   :header-rows: 1")
    print()
    header = ["Target", "Limit", "Tile before", "Tile after", "Top before", "Top after"]
    print("   * - " + header[0])
    for cell in header[1:]:
        print("     - " + cell)
    for name in order:
        old, new = before.get(name, absent), after.get(name, absent)
        limit = new[0] if new[0] == old[0] or name not in before else "%s (before: %s)" % (new[0], old[0])
        if name not in after:
            limit = old[0]
        print("   * - " + name)
        for cell in (limit, old[1], new[1], old[2], new[2]):
            print("     - " + cell)
    print("targets_compare: %d targets, %d only after, %d only before" % (
        len(order), len([n for n in after if n not in before]), len([n for n in before if n not in after])),
        file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
