# clock gate views without the condition on the falling clock arc
# with the condition, OpenSTA passes no clock edge through a gate whose test enable is held at 1,
# so in shift every register behind a gate would be untimed.
import sys

source, target = sys.argv[1:]
condition = 'when : "(ENA) + (!ENA * SE)";'
lines = open(source).read().splitlines(keepends=True)
kept = []
cell = pin = group = kind = ""
removed = 0
for line in lines:
    text = line.strip()
    if text.startswith("cell ("):
        cell = text
    elif text.startswith("pin ("):
        pin = text
    elif text.endswith("() {"):
        group = text
        kind = ""
    elif text.startswith("timing_type :"):
        kind = text
    if (text == condition and cell.startswith("cell (ICG") and pin == "pin (GCLK) {" and group == "timing () {"
            and kind == "timing_type : combinational_fall;"):
        removed += 1
        continue
    kept.append(line)

gates = sum(1 for line in lines if line.strip().startswith("cell (ICG"))
if gates == 0 or removed != gates:
    sys.exit(f"{source}: {removed} conditions removed from {gates} clock gates")
open(target, "w").writelines(kept)
