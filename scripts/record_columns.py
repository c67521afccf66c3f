#!/usr/bin/env python3
import argparse
import csv
import json
import sys

FIGURE_COLUMNS = ["name", "figure", "value"]
COLUMNS = FIGURE_COLUMNS + ["release", "commit"]


def fail(message):
    print(f"record: FAIL {message}")
    sys.exit(1)


def read_rows(path):
    try:
        with open(path, newline="") as stream:
            reader = csv.DictReader(stream)
            rows = list(reader)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    columns = reader.fieldnames or []
    missing = [column for column in FIGURE_COLUMNS if column not in columns]
    if missing:
        fail(f"{path} has no column {' '.join(missing)}")
    return columns, rows


parser = argparse.ArgumentParser(
    description="Give every row of the sign-off record its release and commit, after the sign-off command rewrote it.")
parser.add_argument("before", help="the record as it stood before the run")
parser.add_argument("record", help="the record as the run left it, rewritten in place")
parser.add_argument("--name", required=True, help="the configuration that the run recorded")
parser.add_argument("--report", required=True, help="report.json of the run")
parser.add_argument("--release", required=True)
parser.add_argument("--commit", required=True)
arguments = parser.parse_args()

kept = {(row["name"], row["figure"]): row for row in read_rows(arguments.before)[1]}
try:
    with open(arguments.report) as stream:
        report = json.load(stream)
    measured = set(report["figures"])
except (OSError, ValueError, KeyError, TypeError):
    fail(f"cannot read the figures of {arguments.report}")
if report.get("name") != arguments.name:
    fail(f"{arguments.report} is the report of {report.get('name')}, not of {arguments.name}")

# The sign-off command writes the figure columns alone, so a record that still has a release column was not written
# by the run.
columns, written = read_rows(arguments.record)
if columns != FIGURE_COLUMNS:
    fail(f"{arguments.record} has the columns {' '.join(columns)}, so the run did not record")

# A row that the run measured takes this run's release and commit. Any other row must stand as before, with its
# own release and commit.
rows = []
renewed = 0
for row in written:
    key = (row["name"], row["figure"])
    if row["name"] == arguments.name and row["figure"] in measured:
        release, commit = arguments.release, arguments.commit
        renewed += 1
    else:
        before = kept.get(key)
        if not before or not before.get("release") or not before.get("commit"):
            fail(f"{row['name']} {row['figure']} was not measured by this run and has no release and commit before it")
        if before["value"] != row["value"]:
            fail(f"{row['name']} {row['figure']} changed from {before['value']} to {row['value']} without being measured")
        release, commit = before["release"], before["commit"]
    rows.append([row["name"], row["figure"], row["value"], release, commit])

with open(arguments.record, "w", newline="") as stream:
    writer = csv.writer(stream, lineterminator="\n")
    writer.writerow(COLUMNS)
    writer.writerows(rows)
print(f"record: {renewed} rows of {arguments.name} at release {arguments.release}, commit {arguments.commit}; "
      f"{len(rows) - renewed} rows kept as they were")
