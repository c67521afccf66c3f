#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import subprocess
import sys

MANIFEST = "MANIFEST"
HEADER = ["level", "release", "commit", "tracked changes"]
HEADER_LINE = re.compile(r"^(level|release|commit|tracked changes): (\S+)$")
SUM_LINE = re.compile(r"^([0-9a-f]{64})  (\S(?:.*\S)?)$")
COMMIT = re.compile(r"^[0-9a-f]{7,40}$")


def refuse(message):
    print(f"handoff-manifest: {message}")
    sys.exit(1)


def fail(folder, message):
    print(f"CHECK handoff-manifest FAIL {folder}: {message}")
    sys.exit(1)


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def folder_files(folder):
    names = []
    for root, directories, files in os.walk(folder):
        directories.sort()
        for name in files:
            path = os.path.relpath(os.path.join(root, name), folder).replace(os.sep, "/")
            if path != MANIFEST:
                names.append(path)
    return sorted(names)


def tracked_changes():
    try:
        status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                text=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        refuse(f"cannot read the checkout's status: {error}")
    return "yes" if status.strip() else "no"


# WRITE
def write(arguments):
    folder = arguments.folder
    if not os.path.isdir(folder):
        refuse(f"{folder} is not a folder")
    for name, value in (("level", arguments.level), ("release", arguments.release)):
        if not re.fullmatch(r"\S+", value):
            refuse(f"the {name} '{value}' is empty or holds a space")
    if not COMMIT.match(arguments.commit):
        refuse(f"'{arguments.commit}' is not a commit")
    changes = arguments.changes or tracked_changes()

    # An old manifest is removed first, so a folder that fails here is left without one.
    manifest = os.path.join(folder, MANIFEST)
    if os.path.lexists(manifest):
        os.remove(manifest)
    names = folder_files(folder)
    if not names:
        refuse(f"{folder} holds no views, so no manifest is written")

    lines = [f"level: {arguments.level}", f"release: {arguments.release}", f"commit: {arguments.commit}",
             f"tracked changes: {changes}"]
    for name in names:
        line = f"{checksum(os.path.join(folder, name))}  {name}"
        if not SUM_LINE.match(line):
            refuse(f"the file name '{name}' cannot be listed")
        lines.append(line)
    with open(manifest, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"handoff-manifest: {manifest} lists {len(names)} files of {arguments.level}, release {arguments.release}, "
          f"commit {arguments.commit}, tracked changes {changes}")


# CHECK
def read_manifest(folder):
    path = os.path.join(folder, MANIFEST)
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        fail(folder, f"cannot read {MANIFEST}: {error.strerror}")
    if not text:
        fail(folder, f"{MANIFEST} is empty")
    if not text.endswith("\n"):
        fail(folder, f"{MANIFEST} does not end with a complete line")

    header = {}
    sums = {}
    for number, line in enumerate(text[:-1].split("\n"), 1):
        if number <= len(HEADER):
            match = HEADER_LINE.match(line)
            if not match or match.group(1) != HEADER[number - 1]:
                fail(folder, f"{MANIFEST} line {number} is not the '{HEADER[number - 1]}' line: {line[:80]}")
            header[match.group(1)] = match.group(2)
            continue
        match = SUM_LINE.match(line)
        if not match:
            fail(folder, f"{MANIFEST} line {number} is not understood: {line[:80]}")
        if match.group(2) in sums:
            fail(folder, f"{MANIFEST} lists {match.group(2)} twice")
        sums[match.group(2)] = match.group(1)
    if len(header) < len(HEADER):
        fail(folder, f"{MANIFEST} ends before its '{HEADER[len(header)]}' line")
    if not sums:
        fail(folder, f"{MANIFEST} lists no files")
    if not COMMIT.match(header["commit"]) or header["tracked changes"] not in ("yes", "no"):
        fail(folder, f"{MANIFEST} has commit '{header['commit']}' and tracked changes '{header['tracked changes']}'")
    return header, sums


def check(arguments):
    folder = arguments.folder
    if not os.path.isdir(folder):
        fail(folder, "no such folder")
    header, sums = read_manifest(folder)

    problems = []
    for name, given in (("level", arguments.level), ("release", arguments.release)):
        if given is not None and header[name] != given:
            problems.append(f"{name} {header[name]} where {given} was given")
    present = folder_files(folder)
    missing = sorted(set(sums) - set(present))
    added = sorted(set(present) - set(sums))
    try:
        changed = [name for name in sorted(set(sums) & set(present))
                   if checksum(os.path.join(folder, name)) != sums[name]]
    except OSError as error:
        fail(folder, f"cannot read {error.filename}: {error.strerror}")
    for kind, names in (("missing", missing), ("added", added), ("changed", changed)):
        if names:
            problems.append(f"{kind} {' '.join(names)}")

    if problems:
        fail(folder, ", ".join(problems))
    print(f"CHECK handoff-manifest PASS {folder}: {len(sums)} files as listed, level {header['level']}, release "
          f"{header['release']}, commit {header['commit']}, tracked changes {header['tracked changes']}")


parser = argparse.ArgumentParser(description="Write or check the MANIFEST of a hand-off folder.")
commands = parser.add_subparsers(dest="command", required=True)

write_parser = commands.add_parser("write", help="list the level, release, commit and the SHA-256 of every file")
write_parser.add_argument("folder")
write_parser.add_argument("--level", required=True)
write_parser.add_argument("--release", required=True)
write_parser.add_argument("--commit", required=True)
write_parser.add_argument("--changes", choices=["yes", "no"],
                          help="whether the checkout had tracked changes; read from git when not given")
write_parser.set_defaults(run=write)

check_parser = commands.add_parser("check", help="compare the folder with its MANIFEST")
check_parser.add_argument("folder")
check_parser.add_argument("--level")
check_parser.add_argument("--release")
check_parser.set_defaults(run=check)

arguments = parser.parse_args()
arguments.run(arguments)
