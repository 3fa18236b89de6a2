#!/usr/bin/env bash
cd "$(dirname "$0")/.."
[ $# -gt 0 ] || { echo "usage: $0 SEED..."; exit 2; }

# reuse a seed whose earlier run passed on this same GDS and database, as its report's input hashes show
mkdir -p build/signoff
status=0
total=0
hashes="$(sha256sum build/tge/final/tge.gds build/tge/final/tge.odb)" || exit 1
earlier() {
    [ "$(cat "build/signoff/drc_seed_$1.status" 2>/dev/null)" = 0 ] && python3 - "build/signoff/drc_seed_$1/report.json" "$hashes" <<'EOF'
import json, sys
inputs = json.load(open(sys.argv[1]))["inputs"]
sys.exit(0 if all(inputs.get(path) == digest for digest, path in (line.split() for line in sys.argv[2].splitlines())) else 1)
EOF
}
to_run=()
for seed in "$@"; do
    if earlier "$seed" 2>/dev/null; then
        echo "seed $seed: run earlier on this GDS and database, read again"
    else
        to_run+=("$seed")
    fi
done
[ ${#to_run[@]} -eq 0 ] || printf '%s\n' "${to_run[@]}" | xargs -P "${DRC_JOBS:-3}" -I SEED sh -c \
    'signoff run signoff/tge.toml --only drc --seed SEED -j 4 --out build/signoff/drc_seed_SEED > build/signoff/drc_seed_SEED.log 2>&1; echo $? > build/signoff/drc_seed_SEED.status'
declare -A covered=()
for seed in "$@"; do
    out=build/signoff/drc_seed_$seed
    [ "$(cat "$out.status" 2>/dev/null)" = 0 ] || { echo "FAIL seed $seed: $(tail -1 "$out.log")"; status=1; }
    result=$(python3 scripts/drawn_windows.py "$out") || { echo "FAIL seed $seed: no windows read"; status=1; continue; }
    read -r markers stock columns rows windows <<< "$result"
    total=$(( columns * rows ))
    [ "$markers" = 0 ] || { echo "FAIL seed $seed: $markers markers"; status=1; }
    for window in $windows; do covered[$window]=1; done
    echo "seed $seed: $(wc -w <<< "$windows") windows, $markers markers ($stock stock): $windows"
done

# union of the draws
missing=""
for (( column = 0; column < ${columns:-0}; column++ )); do
    for (( row = 0; row < rows; row++ )); do
        [ -n "${covered[$column,$row]:-}" ] || missing+=" $column,$row"
    done
done
echo "${#covered[@]} of $total windows"
[ "$total" -gt 0 ] && [ -z "$missing" ] || { echo "FAIL windows never drawn:${missing:- all}"; status=1; }
exit $status
