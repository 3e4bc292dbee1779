#!/bin/bash
set -euo pipefail

revision=${1:-}
dest=${2:-}
case "$revision" in
    eco1) patches=(eco1_early_completion.patch) ;;
    eco2) patches=(eco1_early_completion.patch eco2_overflow_count.patch) ;;
    *) echo "usage: $0 eco1|eco2 FOLDER" >&2; exit 2 ;;
esac
if [ -z "$dest" ]; then
    echo "usage: $0 eco1|eco2 FOLDER" >&2
    exit 2
fi

repo=$(cd "$(dirname "$0")/.." && pwd)

# A folder is only replaced when an earlier call of this script made it
if [ -e "$dest" ]; then
    if [ ! -f "$dest/.eco_copy" ]; then
        echo "$dest exists and is not a copy made by $0" >&2
        exit 1
    fi
    rm -rf "$dest"
fi
mkdir -p "$dest"
dest=$(cd "$dest" && pwd -P)

# TRACKED FILES
git -C "$repo" ls-files -z | tar -C "$repo" --null -T - -cf - | tar -C "$dest" -xf -
echo "$revision" > "$dest/.eco_copy"

# PATCHES IN ORDER
# The ceiling keeps git apply from taking a repository above the copy as its
# root, and a patch that needs fuzz or leaves a reject stops the script.
for patch in "${patches[@]}"; do
    (cd "$dest" && GIT_CEILING_DIRECTORIES=$(dirname "$dest") git apply --whitespace=error-all "$repo/eco/$patch")
    echo "applied eco/$patch"
done
