#!/usr/bin/env python3
"""Manifest of the hand-off folder: each file with its size, SHA-256 and what made it."""
import argparse
import csv
import hashlib
import subprocess
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        while block := handle.read(1 << 22):
            digest.update(block)
    return digest.hexdigest()


def stamped(stamp, path):
    """The SHA-256 that a flow stamp recorded for a file, or None."""
    for line in Path(stamp).read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[1] == path:
            return fields[0]
    return None


def run_commits(table):
    """The commit of each run's final row in the run table."""
    commits = {}
    with open(table, newline="") as handle:
        for row in csv.DictReader(handle):
            commits[row["run"]] = row["commit"]
    return commits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--level", action="append", nargs=5, required=True,
                        metavar=("LEVEL", "DATABASE", "RUN", "SIGNOFF_RUN", "SIGNOFF_FOLDER"))
    parser.add_argument("--views-stamp", required=True, help="the stamp of the partition's views")
    parser.add_argument("--top-stamp", required=True, help="the stamp of the top's final database")
    parser.add_argument("--source", action="append", nargs=2, default=[], metavar=("FILE", "MADE_BY"))
    parser.add_argument("--verdict", action="append", default=[], help="a view comparison's verdict file")
    parser.add_argument("--note", action="append", default=[], help="a file of findings to quote")
    parser.add_argument("--runs", default="runs/runs.csv")
    args = parser.parse_args()

    folder = Path(args.folder)
    made_by = dict(args.source)
    problems = []
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain"], capture_output=True,
                                 text=True, check=True).stdout.strip()
        commits = run_commits(args.runs)
        databases = {level: (database, sha256(database), run, signoff_run, signoff)
                     for level, database, run, signoff_run, signoff in args.level}
        # views and runs from these databases
        for level, (database, digest, run, signoff_run, signoff) in databases.items():
            if sha256(Path(signoff) / "layout" / "final.odb") != digest:
                problems.append(f"{signoff_run} ran on another database than {database}")
        port_database = databases["rmg_port"][0]
        if stamped(args.views_stamp, port_database) != databases["rmg_port"][1]:
            problems.append(f"the partition's views were written from another database than {port_database}")
        for view in Path(args.views_stamp).parent.glob("rmg_port*.l*"):
            recorded = stamped(args.top_stamp, str(view))
            if recorded is not None and recorded != sha256(view):
                problems.append(f"the top was built on another {view.name}")
        verdicts = [Path(verdict).read_text().strip() for verdict in args.verdict]
        notes = [Path(note).read_text().strip() for note in args.note]
        files = sorted(path for path in folder.rglob("*") if path.is_file() and path.name != Path(args.output).name)
        rows = [(str(path.relative_to(folder)), path.stat().st_size, sha256(path)) for path in files]
    except (OSError, subprocess.CalledProcessError, KeyError) as error:
        print(f"FAIL handoff manifest: can't run: {error}")
        sys.exit(1)
    if problems:
        print("FAIL handoff manifest: " + "; ".join(problems))
        sys.exit(1)
    unnamed = [name for name, _, _ in rows if name not in made_by]
    if unnamed:
        print(f"FAIL handoff manifest: no source given for {', '.join(unnamed)}")
        sys.exit(1)

    lines = ["Iwerne-RMG hand-off", "",
             f"Made by make handoff at commit {commit}" + (" with local changes" if changed else "") + ".", ""]
    for level, (database, digest, run, signoff_run, signoff) in databases.items():
        lines.append(f"{level}: {database} of run {run} (commit {commits.get(run, 'not in the run table')}), "
                     f"SHA-256 {digest}, signed off in {signoff_run}, which ran on the same database.")
    lines += [""] + notes
    lines += ["", "Liberty views against the sign-off run of the same database:"]
    lines += [f"  {verdict}" for verdict in verdicts]
    lines += ["", "\t".join(["file", "bytes", "sha256", "made by"])]
    lines += ["\t".join([name, str(size), digest, made_by[name]]) for name, size, digest in rows]
    Path(args.output).write_text("\n".join(lines) + "\n")
    failed = [verdict for verdict in verdicts if not verdict.startswith("PASS")]
    print(f"manifest of {len(rows)} files, {sum(size for _, size, _ in rows)} bytes; "
          f"{len(verdicts) - len(failed)} of {len(verdicts)} Liberty views match sign-off")


if __name__ == "__main__":
    main()
