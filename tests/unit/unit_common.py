import os
import subprocess
import sys

REPO = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(REPO, "model"))

import dst_model as model  # noqa: E402

N = model.N


def work_dir(name):
    base = os.environ.get("UNIT_WORK", os.path.join(REPO, "build", "unit"))
    path = os.path.join(base, name)
    os.makedirs(path, exist_ok=True)
    return path


def simulate(name, sources, plusargs, top, options=()):
    path = work_dir(name)
    binary = os.path.join(path, top + ".vvp")
    files = [os.path.join(REPO, s) for s in sources]
    build = subprocess.run(["iverilog", "-g2005", "-Wno-timescale", "-o", binary, "-s", top]
                           + list(options) + files, capture_output=True, text=True)
    if build.returncode != 0:
        sys.stderr.write(build.stderr)
        raise RuntimeError("iverilog failed")
    args = ["vvp", "-n", binary] + ["+%s=%s" % (k, v) for k, v in plusargs.items()]
    result = subprocess.run(args, check=True, capture_output=True, text=True)
    return result.stdout


# channel bits of one frame of a test case
def case_frame(case, frame=0):
    lines = [l.strip() for l in open(os.path.join(REPO, "tests", "cases", case + "_dsd.hex"))
             if l.strip() and not l.startswith("//")]
    times = [int(l, 16) for l in lines[frame * N:(frame + 1) * N]]
    return [[(t >> ch) & 1 for t in times] for ch in range(6)]


def frame_symbols(channels, max_order):
    analysed = [model.analyse_channel(bits, max_order) for bits in channels]
    symbols = [(0, model.x_probability(analysed[0]["filter"][0]))]
    for n in range(len(channels[0])):
        for ch in range(6):
            symbols.append((int(analysed[ch]["e"][n]), analysed[ch]["p"][n]))
    return analysed, symbols
