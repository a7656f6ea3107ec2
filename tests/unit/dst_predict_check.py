#!/usr/bin/env python3
import os
import random
import sys

import unit_common as u

KIT = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"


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


def run(name, case, frame, max_order, base, drain, write, seed):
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
    plusargs = dict(files, base=base, drain=drain, write=write, seed=seed)
    binary_name = "predict%d" % max_order
    u.simulate(binary_name, sources(), plusargs, "dst_predict_tb",
               ["-Pdst_predict_tb.MAX_ORDER=%d" % max_order])
    lengths = {}
    got_table = {}
    got_symbols = [[], []]
    lasts = [[], []]
    fifo_max = None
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
    failures = []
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
    for p in range(2):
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
        print("ok   %s: orders %s, table lengths %s, %d symbols twice, sink peak %d"
              % (name, [a["order"] for a in analysed], [lengths[c] for c in range(6)],
                 len(symbols), fifo_max))
    return len(failures)


def main():
    orders = [int(a) for a in sys.argv[1:]] or [100]
    failures = 0
    for max_order in orders:
        failures += run("workload_%d" % max_order, "workload", 0, max_order, 900, 100, 0, 1)
        if max_order == 100:
            failures += run("mixed_stall", "mixed", 0, max_order, 1000, 60, 5, 2)
            failures += run("noise", "noise", 0, max_order, 0, 97, 2, 3)
    print("dst_predict: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
