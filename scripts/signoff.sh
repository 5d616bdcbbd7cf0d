#!/usr/bin/env bash
# Whole sign-off run with the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."

# Three sign-off runs go side by side, so each gets a third of the threads
threads="${THREADS:-5}"
mkdir -p build/signoff-own
passed=()
failed=()
open=()

# Own checks that miss a target and stand in signoff/pending
pending_key() {
    grep -E "^$1[[:space:]]" signoff/pending 2>/dev/null | head -n 1
}

# Run one own check and sort its result
own_check() {
    local name="$1"
    shift
    echo "signoff.sh: own check $name: $*"
    local start=$SECONDS
    local log="build/signoff-own/${name//:/_}.log"
    "$@" > "$log" 2>&1
    local status=$?
    echo "signoff.sh: own check $name took $((SECONDS - start)) s, exit $status, log $log"
    tail -n 3 "$log"
    if [ "$status" -eq 0 ]; then
        passed+=("$name")
    elif [ -n "$(pending_key "$name")" ]; then
        open+=("$name")
    else
        failed+=("$name")
    fi
}

# Build one revision's views, then run the sign-off command on it, in the background
# Usage: signoff_revision LABEL FOLDER CONFIG VIEWS_REVISION. make views runs
# first, because the rebuilt check holds the committed views to the ones it
# writes. Its output goes to build/signoff-own/views_LABEL.log, the command's
# to build/signoff-own/signoff_LABEL.log, and both results are read after
# the wait. A failed views run still lets the command judge the rest, and its
# rebuilt check then fails on the missing views.
# SIGNOFF_ARGS may add --record, which renews runs/signoff.csv, or --release,
# which applies the release bars. The command takes the two only in runs of
# their own ("CI and releases compare figures with the record"), so a revision
# first signed off here needs a --record run, its rows committed, before its
# --release run (run 018).
declare -A verdicts folders configs
signoff_revision() {
    local label="$1" folder="$2" config="$3" views="$4"
    folders[$label]="$folder"
    configs[$label]="$config"
    # A run that stops before it empties its folder leaves an older report
    # behind, whose verdict must not be read as this run's (run 018)
    rm -f "$folder/build/signoff/$(basename "$config" .toml)/report.json" "build/signoff-own/views_$label.status"
    echo "signoff.sh: $label: make views VIEWS_REVISION=$views, then signoff run $config -j $threads ${SIGNOFF_ARGS:-} (in $folder)"
    (
        make -s views VIEWS_REVISION="$views" FLOW_THREADS="$threads" > "build/signoff-own/views_$label.log" 2>&1
        echo $? > "build/signoff-own/views_$label.status"
        cd "$folder" && signoff run "$config" -j "$threads" ${SIGNOFF_ARGS:-}
    ) > "build/signoff-own/signoff_$label.log" 2>&1 &
}

# Read a revision's views result and verdict
read_verdict() {
    local label="$1"
    local name views_status
    views_status=$(cat "build/signoff-own/views_$label.status" 2>/dev/null || echo missing)
    echo "signoff.sh: $label: make views exit $views_status, log build/signoff-own/views_$label.log"
    tail -n 3 "build/signoff-own/views_$label.log"
    [ "$views_status" = 0 ] || failed+=("$label:views")
    name=$(basename "${configs[$label]}" .toml)
    verdicts[$label]=$(python3 -c "import json; print(json.load(open('${folders[$label]}/build/signoff/$name/report.json'))['verdict'])" 2>/dev/null || echo MISSING)
    echo "signoff.sh: $label: verdict ${verdicts[$label]}, log build/signoff-own/signoff_$label.log"
    tail -n 5 "build/signoff-own/signoff_$label.log"
}

# Run the project's own checks on one revision's database
own_checks() {
    local label="$1" database="$2"
    # Revision B's flags lengthen two chains after stitching, so its shift
    # traces the chains from the netlist without the stitch step's report
    local stitch=()
    [ "$label" = eco_b ] && stitch=(STITCH_REPORT=)
    own_check "$label:scan-shift" make -s scan-shift ODB="$database" "${stitch[@]}"
    own_check "$label:check-layout" make -s check-layout LAYOUT_DATABASE="$database"
    own_check "$label:clock-report-slow" make -s clock-report CORNER=slow LAYOUT_DATABASE="$database"
    own_check "$label:clock-report-fast" make -s clock-report CORNER=fast LAYOUT_DATABASE="$database"
}

results="$PWD/build/flow/results/asap7/alu_tile"

# The views and the sign-off command on the base, while revisions A and B
# are built, then on each revision that was built, the command from its
# patched copy of the tree. A revision that fails to build is a failed item
# and does not stop the base. REVISIONS (default "a b") names the revisions
# to build; REVISIONS= signs off the base alone. Each revision's views and
# sign-off start as soon as it is built, beside the build of the next one.
signoff_revision base . signoff/alu_tile.toml fixed
built=()
for revision in ${REVISIONS-a b}; do
    echo "signoff.sh: make eco-$revision"
    if make -s "eco-$revision" FLOW_THREADS="${ECO_THREADS:-8}" > "build/signoff-own/eco-$revision.log" 2>&1; then
        built+=("$revision")
    else
        echo "signoff.sh: make eco-$revision failed, log build/signoff-own/eco-$revision.log"
        tail -n 5 "build/signoff-own/eco-$revision.log"
        failed+=("eco_$revision:build")
        break
    fi
    if make -s "eco-$revision-source" > "build/signoff-own/eco-$revision-source.log" 2>&1; then
        signoff_revision "eco_$revision" "build/eco_$revision/src" "signoff/alu_tile_eco_$revision.toml" "eco_$revision"
    else
        echo "signoff.sh: eco-$revision-source failed"
        failed+=("eco_$revision:source")
    fi
done
wait
for label in base eco_a eco_b; do
    [ -n "${configs[$label]:-}" ] && read_verdict "$label"
done

# The project's own checks on each revision
own_check base:fourstate make -s fourstate
own_checks base "$results/fixed/6_final.odb"
own_check base:ex5-reserve make -s ex5-reserve LAYOUT_DATABASE="$results/fixed/6_final.odb"
for revision in "${built[@]}"; do
    own_check "eco_$revision:fourstate" make -s -C "build/eco_$revision/src" fourstate
    own_checks "eco_$revision" "$results/eco_$revision/6_final.odb"
done
own_check eco_b:saturation-flags make -s saturation-flags

echo "signoff.sh: own checks passed: ${passed[*]:-none}"
echo "signoff.sh: own checks open in signoff/pending: ${open[*]:-none}"
echo "signoff.sh: own checks failed: ${failed[*]:-none}"
status=0
# Judge each revision that this run signed off or was to build: with
# REVISIONS= only the base (run 017 counted the unbuilt revisions as missing)
expected=(base)
for revision in ${REVISIONS-a b}; do
    expected+=("eco_$revision")
done
for label in "${expected[@]}"; do
    verdict="${verdicts[$label]:-MISSING}"
    echo "signoff.sh: $label: signoff verdict $verdict"
    if [ "$verdict" != "PASS" ] && [ "$verdict" != "OPEN" ]; then
        status=1
    fi
done
[ "${#failed[@]}" -eq 0 ] || status=1
exit $status
