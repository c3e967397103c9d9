#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# handoff_set.py : hand-off folder, its manifest and checksums
# -----------------------------------------------------------------------------
import argparse
import csv
import hashlib
import os
import shutil
import subprocess
import sys

MANIFEST = "MANIFEST.csv"
CHECKSUMS = "SHA256SUMS"
COLUMNS = ["file", "bytes", "sha256", "run", "commit", "source"]


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def git(project, *arguments):
    done = subprocess.run(["git", "-C", project] + list(arguments), capture_output=True, text=True)
    if done.returncode != 0:
        raise RuntimeError("git %s: %s" % (" ".join(arguments), done.stderr.strip()))
    return done.stdout.strip()


def commit_of(project, source, head, tree_changed):
    """The commit that made a file: its last commit if tracked, else the checkout's."""
    relative = os.path.relpath(os.path.realpath(source), os.path.realpath(project))
    if not relative.startswith(".."):
        tracked = subprocess.run(["git", "-C", project, "ls-files", "--error-unmatch", relative],
                                 capture_output=True).returncode == 0
        if tracked:
            last = git(project, "log", "-1", "--format=%h", "--", relative)
            changed = subprocess.run(["git", "-C", project, "diff", "--quiet", "HEAD", "--", relative]).returncode != 0
            return last + ("+modified" if changed else ""), relative
    return head + ("+modified" if tree_changed else ""), source


def gather(arguments):
    entries = []
    for pair in arguments.files:
        target, _, source = pair.partition("=")
        if not source or not os.path.isfile(source):
            print("FAIL  %s: no source file %s" % (target, source or "given"))
            return 1
        entries.append((target, source))

    head = git(arguments.project, "rev-parse", "--short", "HEAD")
    tree_changed = subprocess.run(["git", "-C", arguments.project, "diff", "--quiet", "HEAD"]).returncode != 0
    if os.path.isdir(arguments.out):
        shutil.rmtree(arguments.out)
    rows = []
    for target, source in entries:
        path = os.path.join(arguments.out, target)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        shutil.copyfile(source, path)
        commit, origin = commit_of(arguments.project, source, head, tree_changed)
        rows.append({"file": target, "bytes": os.path.getsize(path), "sha256": digest(path), "run": arguments.run,
                     "commit": commit, "source": origin})

    with open(os.path.join(arguments.out, MANIFEST), "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS)
        writer.writeheader()
        writer.writerows(rows)
    with open(os.path.join(arguments.out, CHECKSUMS), "w") as handle:
        for row in rows:
            handle.write("%s  %s\n" % (row["sha256"], row["file"]))
    print("hand-off %s: %d files, run %s, checkout %s%s" % (arguments.out, len(rows), arguments.run, head,
                                                          " with local changes" if tree_changed else ""))
    return 0


def verify(arguments):
    """Every file listed is present with its checksum, and nothing else is."""
    failed = 0
    manifest = os.path.join(arguments.out, MANIFEST)
    if not os.path.isfile(manifest):
        print("FAIL  manifest: no %s" % manifest)
        return 1
    with open(manifest) as handle:
        rows = list(csv.DictReader(handle))
    listed = {row["file"] for row in rows}
    present = set()
    for folder, _, names in os.walk(arguments.out):
        for name in names:
            relative = os.path.relpath(os.path.join(folder, name), arguments.out)
            if relative not in (MANIFEST, CHECKSUMS):
                present.add(relative)
    for row in rows:
        path = os.path.join(arguments.out, row["file"])
        if not os.path.isfile(path):
            print("FAIL  manifest: %s missing" % row["file"])
            failed += 1
        elif digest(path) != row["sha256"] or not row["run"] or not row["commit"]:
            print("FAIL  manifest: %s differs from its entry or has no run or commit" % row["file"])
            failed += 1
    for name in sorted(present - listed):
        print("FAIL  manifest: %s not listed" % name)
        failed += 1
    for name in arguments.files:
        target = name.partition("=")[0]
        if target not in listed:
            print("FAIL  manifest: required %s not in the hand-off" % target)
            failed += 1
    runs = sorted({row["run"] for row in rows})
    commits = sorted({row["commit"] for row in rows})
    if not failed:
        print("PASS  manifest: %d files with their checksums, run %s, commits %s" % (len(rows), ", ".join(runs),
                                                                                    ", ".join(commits)))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="the hand-off folder")
    parser.add_argument("--run", help="name of the run that builds the hand-off")
    parser.add_argument("--project", help="the repository, for the commits")
    parser.add_argument("--verify", action="store_true", help="check a built hand-off against its manifest")
    parser.add_argument("files", nargs="*", help="TARGET=SOURCE pairs, or the required targets with --verify")
    arguments = parser.parse_args()
    if arguments.verify:
        return verify(arguments)
    if not arguments.run or not arguments.project:
        parser.error("--run and --project are needed to build a hand-off")
    try:
        return gather(arguments)
    except (OSError, RuntimeError) as error:
        print("FAIL  hand-off: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
