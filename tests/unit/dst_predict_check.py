#!/usr/bin/env python3
import os
import random
import subprocess
import sys

import unit_common as u

KIT = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
STEPS = ("load", "pass 1", "pass 2")


def sources():
    kit = os.path.expandvars(KIT)
    return ["rtl/dst_predict.v", "rtl/dst_clock_gate.v", "tests/unit/dst_predict_tb.v",
            kit + "/sg13g2_stdcell.v", kit + "/sg13g2_udp.v"]


def coefficient_words(c):
    words = []
    for j in range(64):
        lo = c[2 * j] if 2 * j < len(c) else 0
        hi = c[2 * j + 1] if 2 * j + 1 < len(c) else 0
        words.append((lo & 0x1FF) | ((hi & 0x1FF) << 16))
    return words


def table_words(p):
    entries = p + [0] * (64 - len(p))
    return [sum(entries[4 * w + b] << (8 * b) for b in range(4)) for w in range(16)]


def run(name, case, frame, max_order, base, drain, write, seed, reach=False, passes=2):
    path = u.work_dir("predict")
    rng = random.Random(seed)
    channels = u.case_frame(case, frame)
    analysed, symbols = u.frame_symbols(channels, max_order)
    ring = [rng.getrandbits(64) for _ in range(6 * 1024)]
    for ch, bits in enumerate(channels):
        for w in range(588):
            word = sum(bits[64 * w + i] << i for i in range(64))
            ring[1024 * ch + (base + w) % 1024] = word
    table = [rng.getrandbits(32) for _ in range(512)]
    for ch in range(6):
        table[80 * ch:80 * ch + 64] = coefficient_words(analysed[ch]["filter"])
    files = {}
    for key, rows, digits in (("ring", ring, 16), ("table", table, 8),
                              ("orders", [a["order"] for a in analysed], 2)):
        files[key] = "%s/%s_%s.hex" % (path, name, key)
        with open(files[key], "w") as f:
            f.write("".join("%0*x\n" % (digits, v) for v in rows))
    files["out"] = "%s/%s.out" % (path, name)
    if os.path.exists(files["out"]):
        os.remove(files["out"])
    plusargs = dict(files, base=base, drain=drain, write=write, seed=seed, passes=passes)
    binary_name = "predict%d" % max_order
    try:
        u.simulate(binary_name, sources(), plusargs, "dst_predict_tb",
                   ["-Pdst_predict_tb.MAX_ORDER=%d" % max_order])
    except (RuntimeError, subprocess.CalledProcessError) as error:
        print("FAIL %s: simulation did not run (%s)" % (name, error))
        return 1
    if not os.path.exists(files["out"]):
        print("FAIL %s: no output from the bench" % name)
        return 1
    lengths = {}
    got_table = {}
    got_symbols = [[], []]
    lasts = [[], []]
    fifo_max = None
    waits = [[], [], []]
    timeout = None
    for line in open(files["out"]):
        f = line.split()
        if f[0] == "len":
            lengths[int(f[1])] = int(f[2])
        elif f[0] == "tab":
            got_table[int(f[1])] = int(f[2], 16)
        elif f[0] == "sym":
            got_symbols[int(f[1])].append((int(f[2]), int(f[3])))
            if int(f[4]):
                lasts[int(f[1])].append(len(got_symbols[int(f[1])]) - 1)
        elif f[0] == "fifo_max":
            fifo_max = int(f[1])
        elif f[0] == "cycles":
            waits[int(f[1])].append(int(f[3]))
        elif f[0] == "timeout":
            timeout = "%s of %s %s did not finish within %s cycles" % (
                STEPS[int(f[1])], "run" if f[1] == "2" else "channel", f[2], f[3])
    if timeout:
        print("FAIL %s: %s" % (name, timeout))
        return 1
    failures = []
    if [len(w) for w in waits] != [6, 6, passes]:
        failures.append("bench stopped after %s load, pass 1 and pass 2 steps" % [len(w) for w in waits])
    orders = [a["order"] for a in analysed]
    if reach and max_order not in orders:
        failures.append("no channel reaches order %d, orders %s" % (max_order, orders))
    for ch in range(6):
        p = analysed[ch]["table"]
        if lengths.get(ch) != len(p):
            failures.append("channel %d table_len %s, expected %d" % (ch, lengths.get(ch), len(p)))
        expected = table_words(p)
        got = [got_table.get(80 * ch + 64 + w) for w in range(16)]
        if got != expected:
            w = next(w for w in range(16) if got[w] != expected[w])
            failures.append("channel %d table word %d: %s, expected %08x" % (ch, w, got[w], expected[w]))
        coefs = [got_table.get(80 * ch + w) for w in range(64)]
        if coefs != coefficient_words(analysed[ch]["filter"]):
            failures.append("channel %d coefficient words changed" % ch)
    for p in range(passes):
        if got_symbols[p] != symbols:
            where = next((i for i in range(min(len(got_symbols[p]), len(symbols)))
                          if got_symbols[p][i] != symbols[i]), None)
            failures.append("pass 2 run %d: %d symbols, expected %d, first difference at %s"
                            % (p, len(got_symbols[p]), len(symbols), where))
        if lasts[p] != [len(symbols) - 1]:
            failures.append("pass 2 run %d: sym_last at %s" % (p, lasts[p][:4]))
    if fifo_max is None or fifo_max > 32:
        failures.append("symbol sink held %s entries, the coder holds 32" % fifo_max)
    for text in failures:
        print("FAIL %s: %s" % (name, text))
    if not failures:
        print("ok   %s: orders %s, table lengths %s, pass 2 runs %d of %d symbols, sink peak %d, "
              "longest load, pass 1 and pass 2 %s cycles"
              % (name, orders, [lengths[c] for c in range(6)], passes, len(symbols), fifo_max,
                 [max(w) if w else None for w in waits]))
    return len(failures)


def main():
    # --pass1 stops after the bank loads, pass 1 and the tables of the six channels
    arguments = sys.argv[1:]
    passes = 0 if "--pass1" in arguments else 2
    orders = [int(a) for a in arguments if a != "--pass1"] or [100]
    failures = 0
    for max_order in orders:
        # the widest banks need a channel at the full order
        if max_order == 127:
            failures += run("mixed_127", "mixed", 0, max_order, 1000, 97, 2, 4, reach=True, passes=passes)
        elif max_order == 128:
            failures += run("noise_128", "noise", 0, max_order, 0, 97, 2, 5, reach=True, passes=passes)
        else:
            failures += run("workload_%d" % max_order, "workload", 0, max_order, 900, 100, 0, 1)
        if max_order == 100:
            failures += run("mixed_stall", "mixed", 0, max_order, 1000, 60, 5, 2)
            failures += run("noise", "noise", 0, max_order, 0, 97, 2, 3)
    print("dst_predict: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
