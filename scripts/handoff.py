#!/usr/bin/env python3
# Fill one hand-off folder and write its manifest

import argparse
import csv
import hashlib
import json
import os
import shutil
import sys

MANIFEST = "manifest.csv"
REPORT = "report.json"
SUMMARY = "signoff_summary.txt"


def fail(text):
    print(f"handoff: {text}", file=sys.stderr)
    sys.exit(1)


def sha256(path):
    with open(path, "rb") as source:
        return hashlib.file_digest(source, "sha256").hexdigest()


def same_path(first, second):
    return os.path.realpath(first) == os.path.realpath(second)


def copy(source, target):
    # A copy that matches its source in size and time is kept
    if os.path.exists(target):
        if same_path(source, target):
            return
        old = os.stat(target)
        new = os.stat(source)
        if old.st_size == new.st_size and int(old.st_mtime) == int(new.st_mtime):
            return
        os.remove(target)
    shutil.copy2(source, target)


def read_report(path, name):
    try:
        with open(path) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        fail(f"cannot read the sign-off report {path}: {error}")
    for key in ("name", "verdict", "not_run", "inputs"):
        if key not in report:
            fail(f"{path} has no {key}")
    if name and report["name"] != name:
        fail(f"{path} is the report of {report['name']}, not of {name}")
    if report["verdict"] in ("PARTIAL", "ERROR") or report["not_run"]:
        fail(f"{path} is not a whole run: verdict {report['verdict']}, not run: {', '.join(report['not_run']) or 'none'}")
    return report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--summary")
    parser.add_argument("--judged", action="append", default=[])
    parser.add_argument("--read-by", action="append", default=[])
    parser.add_argument("--note", action="append", default=[])
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()
    folder = arguments.folder

    os.makedirs(folder, exist_ok=True)
    manifest = os.path.join(folder, MANIFEST)
    if os.path.exists(manifest):
        os.remove(manifest)

    notes = {}
    for note in arguments.note:
        file, _, text = note.partition("=")
        notes.setdefault(file, []).append(text)

    # Files, each from the first of its sources that exists
    rows = []
    for entry in arguments.files:
        file, _, sources = entry.partition("=")
        if not file or not sources or "/" in file:
            fail(f"cannot read the entry {entry}: FILE=SOURCE[,SOURCE...] was expected")
        candidates = sources.split(",")
        found = [source for source in candidates if os.path.isfile(source)]
        if not found:
            fail(f"{file}: no such file: {', '.join(candidates)}")
        source = found[0]
        if source != candidates[0]:
            notes.setdefault(file, []).insert(0, f"taken from {source} because {candidates[0]} does not exist")
        target = os.path.join(folder, file)
        copy(source, target)
        rows.append([file, source])

    # Sign-off report of the level's whole run
    report = read_report(arguments.report, arguments.name)
    copy(arguments.report, os.path.join(folder, REPORT))
    rows.append([REPORT, arguments.report])
    notes.setdefault(REPORT, []).append(f"whole sign-off run of {report['name']} with verdict {report['verdict']}")
    if arguments.summary:
        if os.path.isfile(arguments.summary):
            verdict = f"SIGNOFF {report['verdict']} {report['name']}"
            with open(arguments.summary, errors="replace") as source:
                if not any(line.startswith(verdict) for line in source):
                    fail(f"{arguments.summary} has no line '{verdict}', so it is not the summary of {arguments.report}")
            copy(arguments.summary, os.path.join(folder, SUMMARY))
            rows.append([SUMMARY, arguments.summary])
        else:
            notes.setdefault(REPORT, []).append(f"the run left no summary at {arguments.summary}")

    hashes = {}
    for file, source in rows:
        hashes[file] = sha256(os.path.join(folder, file))

    # Every file that a sign-off run read must be the file that it judged
    reports = [(arguments.report, report)] + [(path, read_report(path, None)) for path in arguments.read_by]
    for path, judged in reports:
        inputs = {os.path.realpath(key): value for key, value in judged["inputs"].items()}
        for file, source in rows:
            value = inputs.get(os.path.realpath(source))
            if value is None:
                continue
            if value != hashes[file]:
                fail(f"{file} ({source}) is not the file that {path} judged")
            notes.setdefault(file, []).append(f"judged by the sign-off of {judged['name']}")
    for file in arguments.judged:
        if not any(note.startswith(f"judged by the sign-off of {report['name']}") for note in notes.get(file, [])):
            fail(f"{file} is not among the files that {arguments.report} judged")

    # Files of an earlier hand-off that is no longer listed
    listed = {file for file, _ in rows}
    for name in os.listdir(folder):
        path = os.path.join(folder, name)
        if name not in listed and os.path.isfile(path):
            os.remove(path)

    first_of = {}
    for file, _ in rows:
        if hashes[file] in first_of:
            notes.setdefault(file, []).append(f"same content as {first_of[hashes[file]]}")
        else:
            first_of[hashes[file]] = file

    with open(manifest + ".new", "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(["file", "bytes", "sha256", "source", "note"])
        for file, source in rows:
            size = os.path.getsize(os.path.join(folder, file))
            writer.writerow([file, size, hashes[file], source, "; ".join(notes.get(file, []))])
    os.replace(manifest + ".new", manifest)
    print(f"handoff: {len(rows)} files in {folder}, sign-off {report['verdict']}")


if __name__ == "__main__":
    main()
