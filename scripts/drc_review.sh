#!/usr/bin/env bash
cd "$(dirname "$0")/.."
[ $# -gt 0 ] || { echo "usage: $0 SEED..."; exit 2; }

# windows of one draw, as column,row from the south-west
# the sign-off names its windows window0.gds and so on in no order of place, and each flat cut keeps whole every shape
# near the window, so cells beside it spill into the next square. take the square that holds the midpoint of the 5th
# and 95th percentiles of the small shapes in x and y, not the one with the most small shapes, because beside a
# register file a column of edge cells can outnumber the vias over the macro. a middle more than 4 um off its square's
# centre is rejected.
drawn_windows() {
    python3 - "$1" <<'EOF'
import json, math, pathlib, sys
import klayout.db as db

folder = pathlib.Path(sys.argv[1])
figures = json.loads((folder / "report.json").read_text())["checks"]["drc"]["figures"]
squares = []
for path in sorted(folder.glob("drc/window*.gds")):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    outline = top.dbbox()
    columns, rows = math.ceil(outline.width() / 10), math.ceil(outline.height() / 10)
    pitch_x, pitch_y = outline.width() / columns, outline.height() / rows
    xs, ys = [], []
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            box = shape.dbbox()
            if box.width() < 1 and box.height() < 1:
                xs.append(box.center().x - outline.left)
                ys.append(box.center().y - outline.bottom)
    if len(xs) < 20:
        sys.exit(f"{path}: {len(xs)} small shapes")
    xs.sort()
    ys.sort()
    tail = len(xs) // 20
    x = (xs[tail] + xs[-tail - 1]) / 2
    y = (ys[tail] + ys[-tail - 1]) / 2
    column, row = int(x // pitch_x), int(y // pitch_y)
    if max(abs(x - (column + 0.5) * pitch_x), abs(y - (row + 0.5) * pitch_y)) > 4:
        sys.exit(f"{path}: middle of the small shapes at {x:.2f}, {y:.2f} um, too far from a square's centre")
    squares.append((column, row))
if not squares or len(set(squares)) != len(squares):
    sys.exit(f"{folder}: {len(squares)} window files, {len(set(squares))} windows told apart")
print(figures["drc_violations"]["value"], figures["drc_stock_markers"]["value"], columns, rows,
      " ".join(f"{column},{row}" for column, row in sorted(squares)))
EOF
}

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
    result=$(drawn_windows "$out") || { echo "FAIL seed $seed: no windows read"; status=1; continue; }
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
