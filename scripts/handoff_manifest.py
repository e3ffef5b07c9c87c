#!/usr/bin/env python3
# ----------------------------------------------------------------------
# handoff_manifest.py
# Manifest and checksums of the hand-off folder
# ----------------------------------------------------------------------
import argparse
import datetime
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Flow stage that writes each source
STAGES = [
    (r"9_final\.gds$", "9_gds"),
    (r"9_final(_\w+)?\.(v|spef|odb)$", "9_final"),
    (r"6_final(_\w+)?\.(v|spef|odb)$", "6_final"),
    (r"dtu_slice(_\w+)?\.(lib|lef)$", "7_views"),
]


def git(*arguments):
    return subprocess.run(["git", *arguments], cwd=ROOT, check=True,
                          stdout=subprocess.PIPE, text=True).stdout


def project_path(path):
    return os.path.relpath(path, ROOT) if path.startswith(f"{ROOT}/") else path


# The stamp names the stage key, and a missing stamp means that a rerun
# of the stage has started or failed since the file was written.
def stage_of(source):
    signed = re.search(r"signoff/(dtu_top|dtu_slice)/parasitics/\w+\.spef$", source)
    if signed:
        report = ROOT / Path(source).parent.parent / "report.json"
        if not report.is_file():
            sys.exit(f"handoff_manifest: no sign-off report beside {source}")
        verdict = json.loads(report.read_text())["verdict"]
        return f"sign-off of {signed.group(1)}, verdict {verdict}"
    for pattern, stage in STAGES:
        if re.search(pattern, source):
            folder = Path(source).parent
            stamps = sorted((ROOT / folder / "stamps").glob(f"{stage}.*"))
            if len(stamps) != 1:
                sys.exit(f"handoff_manifest: expected one {stage} stamp in {folder}/stamps, found {len(stamps)}")
            return f"{folder.name} {stamps[0].name}"
    sys.exit(f"handoff_manifest: no flow stage writes {source}")


def describe(target, source, made_by):
    name = Path(target).stem
    corner = re.search(r"_(slow|typ|fast)$", name)
    mode = re.search(r"_(func|shift)$", name)
    return {
        "file": target,
        "kind": target.split("/")[0],
        "level": "dtu_slice" if name.startswith("dtu_slice") else "dtu_top",
        "corner": corner.group(1) if corner else "",
        "mode": mode.group(1) if mode else "",
        "source": source,
        "made_by": made_by,
    }


def main():
    parser = argparse.ArgumentParser(description="Write MANIFEST.json and SHA256SUMS of a hand-off")
    parser.add_argument("--dir", type=Path, required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--database", action="append", default=[], metavar="LEVEL=ODB")
    parser.add_argument("--copied", action="append", default=[], metavar="SOURCE:TARGET")
    parser.add_argument("--written", action="append", default=[], metavar="SOURCE:TARGET")
    args = parser.parse_args()

    databases = {level: project_path(path) for level, path in (entry.split("=") for entry in args.database)}
    commit = git("rev-parse", "--short", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()]
    views = []
    for entry in args.copied:
        source, target = entry.split(":")
        source = project_path(source)
        views.append(describe(target, source, f"run {args.run}, stage {stage_of(source)}"))
    for entry in args.written:
        source, target = entry.split(":")
        source = project_path(source)
        database = databases["dtu_slice" if "dtu_slice" in target else "dtu_top"]
        views.append(describe(target, source,
                              f"hand-off at commit {commit} from {database} of run {args.run}, "
                              f"stage {stage_of(database)}"))

    manifest = {
        "design": "dtu_top",
        "run": args.run,
        "commit": commit,
        "local_changes": changed,
        "written": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC"),
        "views": sorted(views, key=lambda view: view["file"]),
    }
    folder = args.dir
    (folder / "MANIFEST.json").write_text(json.dumps(manifest, indent=2) + "\n")

    names = sorted(str(path.relative_to(folder)) for path in folder.rglob("*")
                   if path.is_file() and path.name != "SHA256SUMS")
    missing = sorted(set(view["file"] for view in views) - set(names))
    if missing:
        sys.exit(f"handoff_manifest: views missing from {folder}: {' '.join(missing)}")
    lines = []
    for name in names:
        lines.append(f"{hashlib.sha256((folder / name).read_bytes()).hexdigest()}  ./{name}\n")
    (folder / "SHA256SUMS").write_text("".join(lines))
    print(f"handoff_manifest: {len(views)} views, run {args.run}, commit {commit}"
          + (f", {len(changed)} files changed since" if changed else ""))


if __name__ == "__main__":
    main()
