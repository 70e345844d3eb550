#!/usr/bin/env bash
# Antenna ratios of a GDS, with the metal and gates inside its macros and
# hardened blocks, which check_antennas (sign-off's antenna check) does not
# see. It runs a copy of the kit's antenna deck, made in OUT at run time, in
# which a gate's net is protected on a layer only by diffusion that the
# metal up to that layer joins: the kit's deck counts a driver or diode on
# the net as protection at every layer, however high the metal that joins
# it. The report (scripts/antenna_report.py) judges the copy's findings.
#
#   scripts/antenna_gds.sh GDS TOPCELL OUT     (THREADS sets klayout's threads)
set -uo pipefail

if [ $# -ne 3 ]; then
    echo "FAIL antenna_gds: usage: scripts/antenna_gds.sh GDS TOPCELL OUT"
    exit 1
fi
gds=$1 top=$2 out=$3
deck=${PDK_ROOT:-}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
here=$(cd "$(dirname "$0")" && pwd)
if ! command -v klayout > /dev/null || [ ! -f "$deck/antenna.drc" ] || [ ! -f "$gds" ]; then
    echo "FAIL antenna_gds: needs klayout on PATH, the kit's antenna deck under \$PDK_ROOT and $gds"
    exit 1
fi
mkdir -p "$out"
# klayout reads the deck's paths from the deck's folder: make them absolute
gds=$(realpath "$gds") out=$(realpath "$out")
rm -f "$out/antenna.lyrdb" "$out/strict.drc"

# The stricter copy: no net counts as having a diode as a whole, and each
# layer's ratio is 0 where diffusion over 0.16 um2 (the deck's diode size)
# is already joined at that layer
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck'|" "$deck/antenna.drc" > "$out/strict.drc"
# Each of the four edits must have taken exactly once
edits=$(diff "$deck/antenna.drc" "$out/strict.drc" | grep -c '^>')
for text in "put('has_diode', 0)" '{ "d" => diode, var =>' "area(d) > 0.16 ? 0 : area(#{var}) / area" "script_dir = '$deck'"; do
    if [ "$(grep -cF "$text" "$out/strict.drc")" -ne 1 ]; then
        echo "FAIL antenna_gds: the kit's antenna deck has changed; the edit to '$text' did not take once"
        exit 1
    fi
done
if [ "$edits" -ne 4 ]; then
    echo "FAIL antenna_gds: $edits lines of the deck changed, not 4"
    exit 1
fi

echo "antenna_gds: $gds ($top), $(date -u +%H:%M:%S) start"
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
    -rd threads="${THREADS:-4}" -rd log="$out/antenna.log" > "$out/klayout.log" 2>&1
status=$?
echo "antenna_gds: $(date -u +%H:%M:%S) end, klayout exit $status"
if [ $status -ne 0 ]; then
    tail -5 "$out/klayout.log"
    echo "FAIL antenna_gds: klayout stopped with exit $status, see $out/klayout.log"
    exit 1
fi
python3 "$here/antenna_report.py" "$out/antenna.lyrdb" "$top"
