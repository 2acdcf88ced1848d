#!/usr/bin/env bash
# ==========================================================================
# setup_memory.sh  ASAP7 platform copy without the withdrawn memory
# ==========================================================================
# Usage: flow/setup_memory.sh [output folder]   (default build/platform)
set -euo pipefail

withdrawn=fakeram_256x128
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
out=${1:-build/platform}
copy=$out/asap7
stamp=$out/asap7.inputs

# Inputs by content
inputs=$( {
    sha256sum "$0"
    cd "$kit"
    find . -type f -print0 | sort -z | xargs -0 sha256sum
    find . -type l -printf '%p -> %l\n' | sort
} | sha256sum | cut -d' ' -f1 )

if [[ -d $copy && -f $stamp && $(cat "$stamp") == "$inputs" ]]; then
    echo "setup_memory: $copy is up to date"
    exit 0
fi

# Fresh copy
rm -rf "$copy" "$stamp"
mkdir -p "$out"
cp -a "$kit" "$copy"
chmod -R u+w "$copy"

# Views of the withdrawn macro
find "$copy" -name "$withdrawn.*" -print -delete

# List entries, if any
lists=$(grep -rlI -e "$withdrawn" "$copy" || true)
for list in $lists; do
    echo "removing the $withdrawn entries of $list"
    sed -i "/$withdrawn/d" "$list"
done

# Nothing else may differ
changed=$(diff -rq "$kit" "$copy" | grep -v "$withdrawn" || true)
if [[ -n $changed ]]; then
    echo "setup_memory: the copy differs from the kit beyond $withdrawn:" >&2
    echo "$changed" >&2
    exit 1
fi
if grep -rqI -e "$withdrawn" "$copy" || find "$copy" -name "*$withdrawn*" | grep -q .; then
    echo "setup_memory: $withdrawn is still in $copy" >&2
    exit 1
fi

echo "$inputs" >"$stamp"
echo "setup_memory: $copy written without $withdrawn"
