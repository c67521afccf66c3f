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


def group_rows(corner, differences, tolerance):
    """A row for the corner and one for each port group and check, with the count over the tolerance and the
    largest move, largest groups first."""
    groups = {}
    for entry in differences:
        _, (port, check, _), _, _ = entry
        groups.setdefault((re.sub(r"\[\d+\]$", "", port), check), []).append(entry)
    rows = []
    for (group, check), entries in [(("all", "all"), differences)] + sorted(groups.items()):
        values = [difference for difference, _, _, _ in entries]
        largest = max(entries, key=lambda entry: abs(entry[0]))
        difference, (port, _, edge), first_slack, second_slack = largest
        rows.append([corner, group, check, len(entries), sum(abs(value) > tolerance for value in values),
                     f"{min(values):+.1f}", f"{max(values):+.1f}", f"{difference:+.1f}", port, edge,
                     f"{first_slack:.1f}", f"{second_slack:.1f}"])
    return rows[:1] + sorted(rows[1:], key=lambda row: -abs(float(row[7])))


def write_table(path, rows, sides, tolerance):
    header = ["corner", "port_group", "check", "arcs", f"over_{tolerance:g}_ps", "least_ps", "most_ps",
              "largest_move_ps", "largest_port", "largest_edge", f"slack_{sides[0]}_ps", f"slack_{sides[1]}_ps"]
    try:
        with open(path, "w", newline="") as stream:
            writer = csv.writer(stream, delimiter="\t", lineterminator="\n")
            writer.writerow(header)
            writer.writerows(rows)
    except OSError as error:
        finish(False, f"cannot write the table {path} ({error.strerror})")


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
    parser.add_argument("--table", metavar="FILE",
                        help="write the differences by port group and check to FILE as a report, and fail only on an "
                             "arc timed on one side")
    arguments = parser.parse_args()
    CHECK = arguments.name
    first_side, second_side = arguments.sides

    failed = False
    figures = []
    table = []
    moves = []
    timed = []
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

        # As a report, the moves go to the table and the verdict holds only that both sides time the same arcs.
        if arguments.table:
            for (port, check, edge), where in one_sided[:arguments.worst]:
                print(f"views: {corner} {port} {check} {edge}: timed in the {where}")
            if differences:
                table += group_rows(corner, differences, arguments.tolerance)
                difference, (port, check, _), _, _ = differences[0]
                moves.append(f"{corner} {len(over)} of {len(differences)} (most {difference:+.1f} ps at {port} "
                             f"{check})")
            if not differences or one_sided:
                failed = True
                figures.append(f"{corner} {len(one_sided)} arcs timed on one side only" if one_sided
                               else f"{corner} no port arc timed")
            else:
                timed.append(f"{len(differences)} at {corner}")
            continue

        for difference, (port, check, edge), flat_slack, view_slack in differences[:arguments.worst]:
            print(f"views: {corner} {port} {check} {edge}: {first_side} slack {flat_slack:.1f} ps,"
                  f" {second_side} {view_slack:.1f} ps, difference {difference:+.1f} ps")
        for (port, check, edge), where in one_sided[:arguments.worst]:
            print(f"views: {corner} {port} {check} {edge}: timed in the {where}")
        worst = abs(differences[0][0]) if differences else 0.0
        print(f"views: {corner} {len(differences)} port arcs compared, worst {worst:.1f} ps, {len(over)} over"
              f" {arguments.tolerance:g} ps, {len(one_sided)} timed on one side only")
        if not differences or one_sided or over:
            failed = True
        figure = f"{corner} {worst:.1f} ps"
        if differences:
            figure += f" at {differences[0][1][0]} {differences[0][1][1]}"
        if over:
            figure += f" ({len(over)} arcs over)"
        if one_sided:
            figure += f" ({len(one_sided)} arcs on one side only)"
        figures.append(figure)

    if arguments.table:
        write_table(arguments.table, table, arguments.sides, arguments.tolerance)
        print(f"views: report, arcs that move by more than {arguments.tolerance:g} ps from {first_side} to "
              f"{second_side}: {', '.join(moves) if moves else 'none compared'}; table {arguments.table}")
        finish(not failed, ", ".join(figures) if failed else
               f"every port arc timed in both {first_side} and {second_side} ({', '.join(timed)})")
    finish(not failed, f"worst difference {', '.join(figures)} (limit {arguments.tolerance:g} ps)")


if __name__ == "__main__":
    main()
