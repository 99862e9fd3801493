#!/bin/sh
# Builds a revision's source copy: eco/REVISION/*.patch on a copy of the frozen sources.
# usage: eco/apply.sh REVISION OUT_DIR, with OUT_DIR under build/ and relative to the project root
set -eu

fail() {
  echo "apply.sh: $*" >&2
  exit 1
}

[ $# -eq 2 ] || fail "usage: eco/apply.sh REVISION OUT_DIR"
revision=$1
out=${2%/}
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

case $out in
  */..* | *//*) fail "OUT_DIR must be a plain path, such as build/$revision/src" ;;
  build/?*) ;;
  *) fail "OUT_DIR must be a folder under build/, such as build/$revision/src" ;;
esac
[ -d "eco/$revision" ] || fail "no folder eco/$revision"
set -- eco/"$revision"/*.patch
[ -f "$1" ] || fail "no patch in eco/$revision"

# frozen sources
rm -rf "$out"
mkdir -p "$out"
cp -R rtl model tb tests design.json "$out"/

# Every hunk must apply with its whole context, with no fuzz.
for patch_file in "$@"; do
  echo "applying $patch_file"
  patch -p1 -d "$out" --batch --forward --fuzz=0 --no-backup-if-mismatch -i "$root/$patch_file" \
    || fail "$patch_file does not apply to the frozen sources"
done
rejects=$(find "$out" -name '*.rej' -o -name '*.orig')
[ -z "$rejects" ] || fail "rejected hunks: $rejects"

# cases from the copy's own generator
rm -f "$out"/tests/cases/*.hex
python3 "$out/model/make_cases.py" || fail "the copy's case generator failed"

# The copy's design.json names its own RTL, bench and cases, relative to the project root.
python3 - "$out" <<'EOF' || fail "design.json not written"
import json
import sys
from pathlib import Path

out = sys.argv[1]
design = json.loads(Path(out, "design.json").read_text())

def moved(path):
    return f"{out}/{path}"

design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]
bench["defines"] = {"TYMPANUM_CASES": f'"{out}/tests/cases"'}
for path in design["files"] + bench["files"] + bench["data"] + [design["model"]]:
    if not Path(path).exists():
        sys.exit(f"apply.sh: {path} does not exist")
Path(out, "design.json").write_text(json.dumps(design, indent=2) + "\n")
EOF
echo "$out holds revision $revision, with its cases and design.json"
