#!/usr/bin/env python3
"""Manifest of the hand-off folder: every file, where it came from and the commit.

The sources list has one line a file, tab-separated: the file's path in the
hand-off, the file it was copied from ('-' for one written there), and what
made it. Each copy must equal its source, and a source that a sign-off run
read must still be the file that run judged.

Usage: scripts/handoff_manifest.py --handoff DIR --sources TSV --report REPORT.json [--report ...]
"""

import argparse
import hashlib
import json
import os
import subprocess
import sys
from pathlib import Path

SCRIPT = "scripts/handoff_manifest.py"
MANIFEST = "MANIFEST.txt"


class ManifestError(Exception):
    pass


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
        status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        raise ManifestError(f"cannot name the commit: {error}") from None
    return head.stdout.strip() + ("-dirty" if status.stdout.strip() else "")


def read_report(path):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise ManifestError(f"{path}: {error}") from None
    for key in ("name", "verdict", "inputs", "checks"):
        if key not in report:
            raise ManifestError(f"{path}: no {key} in the report")
    folder = Path(path).parent
    checks = sorted(report["checks"])
    return {
        "run": folder.name,
        "folder": folder.resolve(),
        "shown": str(folder),
        "name": report["name"],
        "verdict": report["verdict"],
        "version": report.get("version", "?"),
        "scope": "whole run" if not report.get("not_run") else "only " + ", ".join(checks),
        "inputs": {os.path.realpath(name): value for name, value in report["inputs"].items()},
    }


def read_sources(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or not all(fields):
                raise ManifestError(f"{path}:{number}: cannot read {line.strip()!r}")
            rows.append({"file": fields[0], "source": fields[1], "origin": fields[2]})
    if not rows:
        raise ManifestError(f"{path}: no files listed")
    return rows


def provenance(row, reports):
    """Sign-off runs that wrote the source or judged it."""
    if row["source"] == "-":
        return []
    source = Path(row["source"]).resolve()
    found = []
    for report in reports:
        if report["folder"] in source.parents:
            found.append(("written by", report["run"], report["verdict"]))
            continue
        judged = report["inputs"].get(os.path.realpath(row["source"]))
        if judged is None:
            continue
        if judged != row["sha256"]:
            raise ManifestError(f"{row['source']} has changed since sign-off run {report['run']} read it")
        found.append(("judged by", report["run"], report["verdict"]))
    return found


def build(handoff, sources, report_paths):
    handoff = Path(handoff)
    reports = [read_report(path) for path in report_paths]
    rows = read_sources(sources)

    listed = set()
    for row in rows:
        if row["file"] in listed:
            raise ManifestError(f"{row['file']} is listed twice")
        listed.add(row["file"])
        target = handoff / row["file"]
        if not target.is_file():
            raise ManifestError(f"{target} is listed but missing")
        row["bytes"] = target.stat().st_size
        row["sha256"] = digest(target)
        if row["source"] != "-":
            if not Path(row["source"]).is_file():
                raise ManifestError(f"the source {row['source']} of {row['file']} is missing")
            if digest(row["source"]) != row["sha256"]:
                raise ManifestError(f"{row['file']} differs from its source {row['source']}")
        row["runs"] = provenance(row, reports)

    present = {str(path.relative_to(handoff)) for path in handoff.rglob("*") if path.is_file()}
    present.discard(MANIFEST)
    unlisted = sorted(present - listed)
    if unlisted:
        raise ManifestError(f"files in the hand-off that no source line names: {', '.join(unlisted)}")

    text = [
        "Watzmann-SIC hand-off",
        "",
        f"Written by {SCRIPT} (make handoff), from commit {commit()}.",
        "",
        "Sign-off runs",
        "",
    ]
    for report in reports:
        text.append(f"  {report['run']:<22} {report['name']:<10} {report['verdict']:<8} "
                    f"{report['scope']}, signoff {report['version']}, {report['shown']}")
    text += ["", "Files", ""]
    for row in rows:
        text.append(f"{row['file']}")
        text.append(f"    {row['bytes']} bytes, sha256 {row['sha256']}")
        text.append(f"    made by {row['origin']}" + ("" if row["source"] == "-" else f", from {row['source']}"))
        for kind in ("written by", "judged by"):
            runs = [f"{run} ({verdict})" for found, run, verdict in row["runs"] if found == kind]
            if runs:
                text.append(f"    {kind} sign-off {'runs' if len(runs) > 1 else 'run'} {', '.join(runs)}")
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--sources", required=True)
    parser.add_argument("--report", action="append", default=[], required=True)
    options = parser.parse_args()

    try:
        manifest = build(options.handoff, options.sources, options.report)
    except (OSError, ManifestError) as error:
        print(f"handoff_manifest: FAIL: {error}", file=sys.stderr)
        return 1
    path = Path(options.handoff) / MANIFEST
    path.write_text(manifest)
    print(f"handoff_manifest: {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
