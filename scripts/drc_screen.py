import argparse, os, pathlib, shutil, signal, subprocess, sys, time
from concurrent.futures import ProcessPoolExecutor

from drawn_windows import windows

# the draw of a seed, read from its window files
# sign-off cuts every window before its deck runs on the first one, so the run is stopped there. the draw is read
# only to choose seeds, and every seed that make drc-review lists is run in full.
def draw(seed):
    folder = pathlib.Path(f"build/signoff/drc_screen/{seed}")
    run = subprocess.Popen(["signoff", "run", "signoff/tge.toml", "--only", "drc", "--seed", str(seed), "-j", "1",
                            "--out", str(folder)], stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL,
                           start_new_session=True)
    start = time.time()
    while not list(folder.glob("drc/window*.log")) and run.poll() is None and time.time() - start < 900:
        time.sleep(2)
    cut = bool(list(folder.glob("drc/window*.log")))
    if run.poll() is None:
        os.killpg(run.pid, signal.SIGKILL)
    subprocess.run(["pkill", "-KILL", "-f", f"{folder}/drc/deck.drc"])
    run.wait()
    try:
        result = windows(folder) if cut else "no window cut"
    except ValueError as error:
        result = str(error)
    shutil.rmtree(folder)
    return seed, result


parser = argparse.ArgumentParser()
parser.add_argument("first", type=int)
parser.add_argument("last", type=int)
parser.add_argument("--jobs", type=int, default=4)
arguments = parser.parse_args()
os.chdir(pathlib.Path(__file__).resolve().parent.parent)
failed = 0
with ProcessPoolExecutor(arguments.jobs) as pool:
    for seed, result in pool.map(draw, range(arguments.first, arguments.last + 1), chunksize=1):
        if isinstance(result, str):
            print(f"seed {seed}: FAIL {result}", flush=True)
            failed += 1
        else:
            print(f"seed {seed}: " + " ".join(f"{column},{row}" for column, row in result[2]), flush=True)
sys.exit(1 if failed else 0)
