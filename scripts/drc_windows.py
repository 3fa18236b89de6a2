"""DRC of chosen windows of the die with the platform's KLayout deck, for windows that the sign-off draws did not reach.

usage: drc_windows.py --gds GDS --reference FOLDER... --out FOLDER [--jobs N] COLUMN,ROW...

Each window is cut flat from the GDS as the sign-off's windows are: every shape that touches the 10 um window is kept
whole. The tap cells within the 30 um latch-up reach (ACTIVE.LUP.1) are added, since without them the deck marks active
areas whose taps lie outside the cut. Only markers whose middle lies in the window's own square of the grid count; the
others come from the edges of the cut. The sign-off judges only rules that stock blocks do not break, so a rule is taken
as stock when it marks in the sign-off's own windows of a draw that passed (the reference folders). The check fails on a
marker of any other rule, on a reference draw that did not pass, and on a window whose deck run fails.
"""
import argparse, collections, concurrent.futures, json, math, os, pathlib, re, subprocess, sys
import klayout.db as db

DECK = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/asap7/drc/asap7.lydrc"
TAP_REACH = 30.0


def squares(layout):
    outline = layout.top_cell().dbbox()
    columns, rows = math.ceil(outline.width() / 10), math.ceil(outline.height() / 10)
    return outline, outline.width() / columns, outline.height() / rows, columns, rows


def cut(gds, column, row, path):
    source = db.Layout()
    source.read(str(gds))
    top = source.top_cell()
    outline, pitch_x, pitch_y, _, _ = squares(source)
    centre_x, centre_y = outline.left + (column + 0.5) * pitch_x, outline.bottom + (row + 0.5) * pitch_y
    window = db.DBox(centre_x - 5, centre_y - 5, centre_x + 5, centre_y + 5)
    reach = window.enlarged(TAP_REACH, TAP_REACH)
    target = db.Layout()
    target.dbu = source.dbu
    target_top = target.create_cell(top.name)

    def copy(layer, shapes, trans):
        while not shapes.at_end():
            shape = shapes.shape()
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                target_top.shapes(target.layer(source.get_info(layer))).insert(shape.polygon.transformed(trans * shapes.trans()))
            shapes.next()

    for layer in source.layer_indexes():
        copy(layer, top.begin_shapes_rec_touching(layer, window), db.ICplxTrans())
    taps = 0
    for instance in top.each_inst():
        if instance.cell.name.startswith("TAPCELL") and instance.dbbox().touches(reach) and not instance.dbbox().touches(window):
            taps += 1
            for layer in source.layer_indexes():
                copy(layer, instance.cell.begin_shapes_rec(layer), instance.cplx_trans)
    target.write(str(path))
    return (centre_x, centre_y), taps


def markers(report, centre=None, half=None):
    """Markers of a KLayout report by rule, only those whose middle lies in the square when one is given."""
    counts = collections.Counter()
    text = report.read_text()
    # the deck leaves one rule unnamed, so it is named by the first word of its description
    names = {name: description.split()[0] + " (blank name in the deck)" for name, description
             in re.findall(r"<name>(\s+)</name>\s*<description>([^<]+)</description>", text)}
    for rule, values in re.findall(r"<category>'([^']+)'</category>.*?<values>(.*?)</values>", text, re.S):
        rule = names.get(rule, rule)
        numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", values.split(":", 1)[-1])]
        if len(numbers) < 2:
            raise SystemExit(f"{report}: marker of {rule} without coordinates")
        if centre is not None:
            xs, ys = numbers[0::2], numbers[1::2]
            middle_x, middle_y = (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
            if abs(middle_x - centre[0]) > half[0] or abs(middle_y - centre[1]) > half[1]:
                continue
        counts[rule] += 1
    if text.count("<item>") != sum(1 for _ in re.finditer(r"<category>'[^']+'</category>\s*<cell>", text)):
        raise SystemExit(f"{report}: items that were not read")
    return counts


def run_window(arguments):
    gds, out, window = arguments
    column, row = (int(value) for value in window.split(","))
    path = out / f"window_{column}_{row}.gds"
    centre, taps = cut(gds, column, row, path)
    report = path.with_suffix(".lyrdb")
    log = path.with_suffix(".log")
    with open(log, "w") as handle:
        status = subprocess.run(["klayout", "-b", "-r", str(DECK), "-rd", f"in_gds={path}", "-rd", f"report_file={report}"],
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    return window, centre, taps, status, report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, type=pathlib.Path)
    parser.add_argument("--reference", required=True, nargs="+", type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("windows", nargs="+")
    options = parser.parse_args()
    # make --out absolute, because the deck resolves the report path from the window GDS's folder
    options.out = options.out.resolve()
    options.out.mkdir(parents=True, exist_ok=True)

    # stock rules from the passed draws
    stock = collections.Counter()
    failures = 0
    for folder in options.reference:
        if not (folder / "report.json").exists():
            print(f"FAIL reference {folder}: no report.json")
            failures += 1
            continue
        figures = json.loads((folder / "report.json").read_text())["checks"]["drc"]
        if figures["status"] != "pass" or figures["figures"]["drc_violations"]["value"] != 0:
            print(f"FAIL reference {folder}: its drc did not pass")
            failures += 1
        reports = sorted(folder.glob("drc/window*.lyrdb"))
        if not reports:
            print(f"FAIL reference {folder}: no window reports")
            failures += 1
        for report in reports:
            stock.update(markers(report))
    print(f"{len(options.reference)} reference draws, {len(stock)} rules with markers in them: {' '.join(sorted(stock))}")

    gds = db.Layout()
    gds.read(str(options.gds))
    _, pitch_x, pitch_y, columns, rows = squares(gds)
    half = (pitch_x / 2, pitch_y / 2)
    jobs = [(options.gds, options.out, window) for window in options.windows]
    with concurrent.futures.ProcessPoolExecutor(options.jobs) as pool:
        for window, centre, taps, status, report in pool.map(run_window, jobs):
            if status != 0 or not report.exists():
                print(f"FAIL window {window}: the deck stopped (exit {status}), see {report.with_suffix('.log')}")
                failures += 1
                continue
            counts = markers(report, centre, half)
            judged = {rule: count for rule, count in counts.items() if rule not in stock}
            listed = " ".join(f"{rule} {count}" for rule, count in sorted(counts.items())) or "none"
            verdict = "FAIL" if judged else "PASS"
            failures += bool(judged)
            print(f"{verdict} window {window}: {sum(judged.values())} markers of judged rules, {taps} taps added; in the square: {listed}")
    print(f"{len(options.windows)} windows of {columns * rows}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
