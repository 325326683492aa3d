import hashlib
import re
import subprocess
import sys
from pathlib import Path

# the hand-off folder's views with their corner, mode, size and checksum, and the commit they came from
# usage: manifest.py write HANDOFF_DIR, or manifest.py check HANDOFF_DIR
if len(sys.argv) != 3 or sys.argv[1] not in ("write", "check"):
    sys.exit("usage: python3 scripts/manifest.py write|check HANDOFF_DIR")
action, folder = sys.argv[1], Path(sys.argv[2])
manifest = folder / "MANIFEST.tsv"
columns = ["file", "view", "corner", "mode", "bytes", "sha256", "commit"]
kinds = [
    (r"chp\.gds", "layout"),
    (r"chp\.lef", "abstract"),
    (r"chp\.v", "netlist"),
    (r"chp_lvs\.v", "netlist with supplies and physical cells"),
    (r"chp_(?P<corner>ss|tt|ff)\.spef", "parasitics"),
    (r"chp_(?P<corner>ss|tt|ff)\.lib", "timing model"),
    (r"chp_(?P<mode>shift)_(?P<corner>ss|tt|ff)\.lib", "timing model"),
    (r"chp_(?P<mode>func|shift)_(?P<corner>ss|tt|ff)\.sdc", "integration constraints"),
    (r"clock_(?P<corner>ss|tt|ff)\.txt", "clock tree report"),
    (r"chp_scan_chains\.txt", "scan chain description"),
    (r"model_timing\.txt", "timing model against the routed block"),
    (r"ir_map\.png", "static drop map"),
    (r"ir_drop\.csv", "static drop table"),
    (r"bumps\.toml", "supply feed points"),
]


def describe(name):
    for pattern, view in kinds:
        match = re.fullmatch(pattern, name)
        if match:
            fields = match.groupdict()
            corner = fields.get("corner") or ""
            mode = fields.get("mode") or ("func" if view == "timing model" else "")
            return view, corner.upper(), mode
    return None


def checksum(path):
    digest = hashlib.sha256()
    with path.open("rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# every file but the logs and the manifest is a view; the work folder stays out
views = sorted(path for path in folder.iterdir()
               if path.is_file() and path.suffix != ".log" and path.name != manifest.name)
unknown = [path.name for path in views if describe(path.name) is None]

if action == "write":
    if unknown:
        sys.exit(f"manifest: {', '.join(unknown)} in {folder} is no known view")
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    # runs/signoff.csv is the record that make signoff SIGNOFF_FLAGS=--record writes before the views are built,
    # so a change there alone does not make the sources dirty
    if subprocess.run(["git", "status", "--porcelain", "--", ".", ":(exclude)runs/signoff.csv"], capture_output=True,
                      text=True, check=True).stdout.strip():
        commit += "-dirty"
    lines = ["\t".join(columns)]
    for path in views:
        view, corner, mode = describe(path.name)
        lines.append("\t".join([path.name, view, corner, mode, str(path.stat().st_size), checksum(path), commit]))
    manifest.write_text("\n".join(lines) + "\n")
    print(f"manifest: {len(views)} views of {commit} in {manifest}")
    sys.exit(0)

faults = []
rows = [line.split("\t") for line in manifest.read_text().splitlines()] if manifest.exists() else []
if not rows or rows[0] != columns:
    sys.exit(f"FAIL {manifest} is missing or has other columns")
listed = {}
for row in rows[1:]:
    if len(row) != len(columns) or not row[4].isdigit() or not re.fullmatch(r"[0-9a-f]{64}", row[5]) \
            or not re.fullmatch(r"[0-9a-f]{40}(-dirty)?", row[6]):
        faults.append(f"unreadable row {row}")
        continue
    listed[row[0]] = row
for name in unknown:
    faults.append(f"{name} is no known view")
for path in views:
    row = listed.pop(path.name, None)
    if row is None:
        faults.append(f"{path.name} is not listed")
    elif int(row[4]) != path.stat().st_size or row[5] != checksum(path):
        faults.append(f"{path.name} differs from its listed size or checksum")
    elif describe(path.name) and list(describe(path.name)) != row[1:4]:
        faults.append(f"{path.name} is listed as {row[1:4]}")
for name in listed:
    faults.append(f"{name} is listed but missing")
commits = {row[6] for row in rows[1:] if len(row) == len(columns)}
for fault in faults:
    print("FAIL " + fault)
if not faults:
    print(f"PASS MANIFEST.tsv lists all {len(views)} views with matching sizes and checksums, built from {', '.join(sorted(commits))}")
print("manifest pass" if not faults else f"manifest fail: {len(faults)} faults")
sys.exit(1 if faults else 0)
