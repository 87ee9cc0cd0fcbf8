import argparse
import hashlib
import json
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


# The report counts for a database only if its inputs name that database's content.
def signoff(report, database_sha):
    if not os.path.exists(report):
        return {"report": report, "verdict": "no sign-off run"}
    with open(report) as file:
        content = json.load(file)
    inputs = content.get("inputs", {})
    if database_sha not in inputs.values():
        return {"report": report, "verdict": "no sign-off run of this database",
                "report_verdict": content.get("verdict")}
    return {"report": report, "verdict": content.get("verdict")}


# A view's note beside it, or a check's closing line.
def note(path):
    if path.endswith("_check.txt"):
        with open(path) as file:
            lines = file.read().strip().splitlines()
        return lines[-1] if lines else "empty"
    if not os.path.exists(path + ".source"):
        return None
    with open(path + ".source") as file:
        return file.read().strip()


parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--level", nargs=4, action="append", required=True,
                    metavar=("NAME", "DATABASE", "REPORT", "FILES"))
parser.add_argument("--source", nargs=2, action="append", default=[], metavar=("FILE", "SOURCE"))
args = parser.parse_args()

status = git("status", "--porcelain")
manifest = {
    "commit": git("rev-parse", "HEAD"),
    "dirty": bool(status),
    "changed_paths": len(status.splitlines()),
    "levels": {},
    "files": [],
}
sources = dict(args.source)
missing = []

for name, database, report, files in args.level:
    if not os.path.exists(database):
        print(f"FAIL {name}: no database {database}")
        sys.exit(1)
    database_sha = sha256(database)
    level = {"database": database, "database_sha256": database_sha, "signoff": signoff(report, database_sha)}
    manifest["levels"][name] = level
    for relative in files.split():
        path = os.path.join(args.views, relative)
        if not os.path.exists(path):
            missing.append(relative)
            continue
        entry = {"file": relative, "sha256": sha256(path), "bytes": os.path.getsize(path), "level": name,
                 "commit": manifest["commit"], "dirty": manifest["dirty"],
                 "database": database, "database_sha256": database_sha,
                 "signoff_report": level["signoff"]["report"], "signoff_verdict": level["signoff"]["verdict"]}
        if relative in sources:
            entry["source"] = sources[relative]
            entry["source_sha256"] = sha256(sources[relative])
        if note(path):
            entry["note"] = note(path)
        manifest["files"].append(entry)

with open(args.out, "w") as file:
    json.dump(manifest, file, indent=1)
    file.write("\n")

for name, level in manifest["levels"].items():
    print(f"{name}: {level['database']} ({level['database_sha256'][:12]}), sign-off: {level['signoff']['verdict']}")
print(f"{args.out}: {len(manifest['files'])} files at {manifest['commit'][:12]}{' (dirty tree)' if manifest['dirty'] else ''}")
if missing:
    print(f"FAIL missing views: {' '.join(missing)}")
    sys.exit(1)
