#!/bin/bash
# usage: scripts/handoff.sh [BUILD] [SIGNOFF_OUT] [DESTINATION]
set -euo pipefail

block=${BLOCK:-antbird_nvb}
build=${1:-build/$block}
signoff=${2:-build/signoff/$block}
destination=${3:-build/handoff}
root=$(cd "$(dirname "$0")/.." && pwd)

# inputs
databases=("$build/7_route.odb" "$build/8_eco.odb" "$build/8_eco_2.odb" "$build/8_metal.odb" "$build/final.odb" "$build/final.def" "$build/final.gds")
views=("$build/views/$block".{gds,lef,v,spef,sdc} "$build/views/${block}_"{ss,tt,ff}.sdc "$build/views/${block}_"{ss,tt,ff}_{early,late}.lib)
reports=("$build/reports/finish_area.txt" "$build/reports/"{route,eco}_{timing.txt,setup_paths.txt,hold_paths.txt,drc.rpt} "$build/reports/metal_repair_timing.txt")
results=(report.json power/instances.tsv power/power.log drc/violations.txt)
patterns=("timing/*/*/setup.rpt" "timing/*/*/hold.rpt" "ir/*.voltage.csv")

missing=()
for file in "${databases[@]}" "${views[@]}" "${reports[@]}"; do
    [ -f "$file" ] || missing+=("$file")
done
for file in "${results[@]}"; do
    [ -f "$signoff/$file" ] || missing+=("$signoff/$file")
done
for pattern in "${patterns[@]}"; do
    compgen -G "$signoff/$pattern" > /dev/null || missing+=("$signoff/$pattern")
done

# On ASAP7 the LVS result is written only into the sign-off report, so a run that left
# out a check (--only, --early) cannot be handed over.
if [ -f "$signoff/report.json" ]; then
    if absent=$(python3 -c 'import json, sys
checks = json.load(open(sys.argv[1])).get("checks", {})
print(" ".join(name for name in ("slack", "power", "ir", "drc", "lvs") if name not in checks))' "$signoff/report.json"); then
        for name in $absent; do missing+=("$signoff/report.json: the $name check"); done
    else
        missing+=("$signoff/report.json: readable JSON")
    fi
fi
if [ ${#missing[@]} -gt 0 ]; then
    printf 'handoff: missing %s\n' "${missing[@]}" >&2
    echo "handoff: no hand-off written" >&2
    exit 1
fi

if [ -e "$destination" ] && [ -n "$(ls -A "$destination")" ]; then
    echo "handoff: $destination is not empty" >&2
    exit 1
fi

# checkout
commit=$(git -C "$root" rev-parse HEAD)
changes=$(git -C "$root" status --porcelain)
state=clean
[ -z "$changes" ] || state=modified

# Files are copied, not linked, because a rerun stage rewrites its file in place and
# would change the hand-off under its manifest.
mkdir -p "$destination"/{databases,views,reports,signoff}
cp -p "${databases[@]}" "$destination/databases/"
cp -p "${views[@]}" "$destination/views/"
cp -p "${reports[@]}" "$destination/reports/"
destination=$(cd "$destination" && pwd)
(cd "$signoff" && cp -p --parents "${results[@]}" ${patterns[@]} "$destination/signoff/")

# manifest
cd "$destination"
{
    echo "commit $commit $state"
    find databases views reports signoff -type f -print0 | LC_ALL=C sort -z | while IFS= read -r -d '' file; do
        size=$(stat -c %s "$file")
        hash=$(sha256sum "$file")
        echo "$size ${hash%% *} $file"
    done
} > MANIFEST.txt.new
mv MANIFEST.txt.new MANIFEST.txt
echo "handoff: $(($(wc -l < MANIFEST.txt) - 1)) files in $destination, commit $commit ($state)"
