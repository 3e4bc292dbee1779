#!/bin/bash
# Antenna check of a GDS with the metal and gates inside the macros.
#
# The kit's antenna deck (rule deck antenna.drc of the kit's KLayout set-up)
# counts a net as protected when any diode or driver diffusion joins it,
# through any layer, so metal below the layer that joins the diode is never
# counted. This check runs a copy of that deck, written at run time into
# OUTDIR and never kept in the repository, in which a diode or driver counts
# at a layer only when the metal up to that layer joins it: at each layer a
# net's ratio of that layer's metal area to its gate area counts unless a
# diffusion of over 0.16 um2 is on the net as drawn up to that layer, and
# the ratios summed over the layers are held to 200 (Ant.b), the technology
# LEF's cumulative limit.
#
#   scripts/antenna_gds.sh GDS TOPCELL OUTDIR [THREADS]
#
# Writes OUTDIR/strict.drc, OUTDIR/antenna.lyrdb and OUTDIR/antenna.log, and
# ends with scripts/check_antenna_gds.py's verdict on the report.
set -euo pipefail
if [ $# -lt 3 ]; then
    echo "usage: $0 GDS TOPCELL OUTDIR [THREADS]" >&2
    exit 2
fi
gds=$(realpath "$1"); top=$2; out=$3; threads=${4:-4}
here=$(cd "$(dirname "$0")" && pwd)
deck_dir=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
test -f "$gds" || { echo "antenna_gds: no GDS $gds" >&2; exit 1; }
test -f "$deck_dir/antenna.drc" || { echo "antenna_gds: no deck $deck_dir/antenna.drc" >&2; exit 1; }
command -v klayout > /dev/null || { echo "antenna_gds: klayout not found" >&2; exit 1; }
mkdir -p "$out"
# KLayout reads a relative report path from the GDS's folder
out=$(realpath "$out")
rm -f "$out/antenna.lyrdb" "$out/antenna.log"

# The three edits: no net-wide diode flag, each layer's evaluation sees the
# diffusion, and a layer's ratio is 0 where diffusion of over 0.16 um2 is
# joined up to that layer. The deck reads its rule values beside itself, so
# script_dir points back at the kit's folder.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
    "$deck_dir/antenna.drc" > "$out/strict.drc"

# Each edit must have taken; a kit deck that no longer matches would
# otherwise run the lax check under this check's name.
expect() {
    local count
    count=$(grep -c -F -- "$2" "$out/strict.drc" || true)
    if [ "$count" -ne "$1" ]; then
        echo "antenna_gds: the strict deck has $count lines with '$2', expected $1" >&2
        exit 1
    fi
}
expect 1 "put('has_diode', 0)"
expect 1 '{ "d" => diode, var =>'
expect 1 'area(d) > 0.16 ? 0 : area(#{var})'
expect 1 "script_dir = '$deck_dir'"

start=$(date +%s)
if ! klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" \
        -rd report="$out/antenna.lyrdb" -rd threads="$threads" > "$out/antenna.log" 2>&1; then
    tail -n 20 "$out/antenna.log" >&2
    echo "antenna_gds: klayout failed" >&2
    exit 1
fi
echo "antenna_gds: deck ran in $(( $(date +%s) - start )) s on $threads threads"
python3 "$here/check_antenna_gds.py" "$out/antenna.lyrdb"
