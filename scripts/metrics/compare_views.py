#!/usr/bin/env python3
import argparse
import csv
import re
import sys

CHECK = "views-check"
SIDES = ["flat", "view"]


def finish(passed, figures):
    print(f"CHECK {CHECK} {'PASS' if passed else 'FAIL'} {figures}")
    sys.exit(0 if passed else 1)


def read_slacks(path):
    try:
        with open(path) as stream:
            rows = list(csv.DictReader(stream, delimiter="\t"))
    except OSError as error:
        finish(False, f"missing input {path} ({error.strerror})")
    return {(row["port"], row["check"], row["edge"]): row["slack_ps"] for row in rows}


def main():
    global CHECK
    parser = argparse.ArgumentParser()
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "FLAT", "VIEW"),
                        help="a corner with its tables of port slacks, flat and from the view")
    parser.add_argument("--worst", type=int, default=5, help="arcs listed for each corner")
    parser.add_argument("--name", default=CHECK, help="check name on the verdict line")
    parser.add_argument("--sides", nargs=2, default=SIDES, metavar=("FIRST", "SECOND"),
                        help="names of the two tables in the report")
    parser.add_argument("--groups", action="store_true",
                        help="list the differences over the tolerance by port group and check, and fail only on an arc "
                             "timed on one side")
    arguments = parser.parse_args()
    CHECK = arguments.name
    first_side, second_side = arguments.sides

    failed = False
    figures = []
    for corner, flat_path, view_path in arguments.corner:
        flat = read_slacks(flat_path)
        view = read_slacks(view_path)
        differences = []
        one_sided = []
        for key in sorted(flat.keys() | view.keys()):
            flat_slack, view_slack = flat.get(key, "none"), view.get(key, "none")
            if flat_slack == "none" and view_slack == "none":
                continue
            if flat_slack == "none" or view_slack == "none":
                one_sided.append((key, f"{second_side} only" if flat_slack == "none" else f"{first_side} only"))
                continue
            differences.append((float(view_slack) - float(flat_slack), key, float(flat_slack), float(view_slack)))

        # A positive difference means the view is optimistic: its arc is faster or its constraint looser.
        differences.sort(key=lambda entry: -abs(entry[0]))
        over = [entry for entry in differences if abs(entry[0]) > arguments.tolerance]
        for difference, (port, check, edge), flat_slack, view_slack in differences[:arguments.worst]:
            print(f"views: {corner} {port} {check} {edge}: {first_side} slack {flat_slack:.1f} ps,"
                  f" {second_side} {view_slack:.1f} ps, difference {difference:+.1f} ps")
        for (port, check, edge), where in one_sided[:arguments.worst]:
            print(f"views: {corner} {port} {check} {edge}: timed in the {where}")
        worst = abs(differences[0][0]) if differences else 0.0
        print(f"views: {corner} {len(differences)} port arcs compared, worst {worst:.1f} ps, {len(over)} over"
              f" {arguments.tolerance:g} ps, {len(one_sided)} timed on one side only")

        if arguments.groups:
            groups = {}
            for difference, (port, check, edge), _, _ in over:
                groups.setdefault((re.sub(r"\[\d+\]$", "", port), check), []).append(difference)
            for (group, check), values in sorted(groups.items()):
                print(f"views: {corner} {group} {check}: {len(values)} arcs differ by {min(values):+.1f} to"
                      f" {max(values):+.1f} ps")
        if not differences or one_sided or (over and not arguments.groups):
            failed = True
        figure = f"{corner} {worst:.1f} ps"
        if differences:
            figure += f" at {differences[0][1][0]} {differences[0][1][1]}"
        if over:
            figure += f" ({len(over)} arcs over)"
        if one_sided:
            figure += f" ({len(one_sided)} arcs on one side only)"
        figures.append(figure)

    finish(not failed, f"worst difference {', '.join(figures)} (limit {arguments.tolerance:g} ps)")


if __name__ == "__main__":
    main()
