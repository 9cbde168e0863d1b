#!/usr/bin/env bash
# Source lists of the equivalence bench, with release 1.3 renamed under r13_
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
build="${EQUIV_BUILD:-$root/build/equivalence}"
release=3f7f269
prefix=r13_
reference_patch="$root/tb/equivalence/release13_apply_on_configuration.patch"
current="$root"
list=""

usage() {
    echo "usage: $0 [--current FOLDER] [--list FILE]" >&2
    echo "  FOLDER holds design.json and the RTL of the design under test (the repository by default)" >&2
    echo "  FILE receives its source list (current.f in the build folder by default)" >&2
    exit 2
}

while [ $# -gt 0 ]; do
    case "$1" in
        --current) [ $# -ge 2 ] || usage; current="$(cd "$2" && pwd)"; shift 2 ;;
        --list) [ $# -ge 2 ] || usage; list="$2"; shift 2 ;;
        *) usage ;;
    esac
done

fail() {
    echo "prepare: FAIL: $*" >&2
    exit 1
}

for tool in git python3 patch; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done
git -C "$root" rev-parse --verify -q "$release^{commit}" >/dev/null || fail "no commit $release in $root"
[ -f "$current/design.json" ] || fail "no design.json in $current"

mkdir -p "$build"
list="${list:-$build/current.f}"
reference="$build/r13"
rm -rf "$reference"
mkdir -p "$reference/rtl"

# Release 1.3 as committed
git -C "$root" show "$release:design.json" > "$reference/design.json"
python3 - "$reference/design.json" > "$reference/files.txt" <<'EOF'
import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(name)
EOF
[ -s "$reference/files.txt" ] || fail "design.json of $release lists no files"
while read -r path; do
    mkdir -p "$(dirname "$reference/$path")"
    git -C "$root" show "$release:$path" > "$reference/$path" || fail "cannot extract $path from $release"
done < "$reference/files.txt"

# Release 1.3 restarts the lock-in period on every transfer to the core. The reference takes the
# current rule instead, where only a changed configuration or the copy after a reset does.
[ -f "$reference_patch" ] || fail "patch $reference_patch missing"
if ! patch -d "$reference" -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - -s < "$reference_patch"; then
    fail "$(basename "$reference_patch") does not apply to release $release"
fi

# Every module of the copy, declarations and instances alike, takes the prefix
python3 - "$reference" "$prefix" <<'EOF'
import pathlib, re, sys
folder, prefix = pathlib.Path(sys.argv[1]), sys.argv[2]
files = [folder / line for line in (folder / "files.txt").read_text().split()]
texts = {path: path.read_text() for path in files}
declared = re.compile(r"^\s*module\s+(\w+)", re.M)
modules = sorted({name for text in texts.values() for name in declared.findall(text)})
if not modules:
    sys.exit("prepare: FAIL: no module found in the release copy")
if any(name.startswith(prefix) for name in modules):
    sys.exit(f"prepare: FAIL: a module of the release already starts with {prefix}")
word = re.compile(r"\b(" + "|".join(map(re.escape, modules)) + r")\b")
with open(folder / "reference.f", "w") as listing:
    for path, text in texts.items():
        renamed = word.sub(lambda match: prefix + match[1], text)
        left = [name for name in declared.findall(renamed) if not name.startswith(prefix)]
        if left:
            sys.exit(f"prepare: FAIL: {path.name} still declares {left}")
        path.write_text(renamed)
        listing.write(f"{path}\n")
print(f"prepare: {len(modules)} modules of release renamed with {prefix} in {len(files)} files")
EOF

# Current design from its own design.json
python3 - "$current" > "$list" <<'EOF'
import json, pathlib, sys
folder = pathlib.Path(sys.argv[1])
for name in json.load(open(folder / "design.json"))["files"]:
    path = folder / name
    if not path.is_file():
        sys.exit(f"prepare: FAIL: {path} is listed in design.json but missing")
    print(path)
EOF
[ -s "$list" ] || fail "design.json of $current lists no files"

# Macro and kit cell models, shared by both designs
models=("$root"/tb/models/fakeram7_128x64.v "$root"/tb/models/fakeregfile_128x64.v \
    "$root"/tb/models/fakeregfile_64x64.v "$root"/tb/models/fakeregfile_32x46.v "$root"/tb/unit/bic_clock_mux_cells.v)
for model in "${models[@]}"; do
    [ -f "$model" ] || fail "model $model missing"
done
printf '%s\n' "${models[@]}" > "$build/models.f"

cp "$reference/reference.f" "$build/reference.f"
echo "prepare: reference $(wc -l < "$build/reference.f") files, current $(wc -l < "$list") files from $current"
