import json, math, pathlib, sys
import klayout.db as db


# windows of one draw, as column,row from the south-west
# the sign-off names its windows window0.gds and so on in no order of place, and each flat cut keeps whole every shape
# near the window, so cells beside it spill into the next square. take the square that holds the midpoint of the 5th
# and 95th percentiles of the small shapes in x and y, not the one with the most small shapes, because beside a
# register file a column of edge cells can outnumber the vias over the macro. a middle more than 4 um off its square's
# centre is rejected.
def windows(folder):
    squares = []
    columns = rows = 0
    for path in sorted(pathlib.Path(folder).glob("drc/window*.gds")):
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
            raise ValueError(f"{path}: {len(xs)} small shapes")
        xs.sort()
        ys.sort()
        tail = len(xs) // 20
        x = (xs[tail] + xs[-tail - 1]) / 2
        y = (ys[tail] + ys[-tail - 1]) / 2
        column, row = int(x // pitch_x), int(y // pitch_y)
        if max(abs(x - (column + 0.5) * pitch_x), abs(y - (row + 0.5) * pitch_y)) > 4:
            raise ValueError(f"{path}: middle of the small shapes at {x:.2f}, {y:.2f} um, too far from a square's centre")
        squares.append((column, row))
    if not squares or len(set(squares)) != len(squares):
        raise ValueError(f"{folder}: {len(squares)} window files, {len(set(squares))} windows told apart")
    return columns, rows, sorted(squares)


if __name__ == "__main__":
    folder = pathlib.Path(sys.argv[1])
    try:
        columns, rows, squares = windows(folder)
    except ValueError as error:
        sys.exit(str(error))
    figures = json.loads((folder / "report.json").read_text())["checks"]["drc"]["figures"]
    print(figures["drc_violations"]["value"], figures["drc_stock_markers"]["value"], columns, rows,
          " ".join(f"{column},{row}" for column, row in squares))
