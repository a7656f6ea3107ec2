#!/usr/bin/env python3
"""Self-checks of the reference model against its own decoder and ffmpeg.

ffmpeg's DST decoder is the independent reference. It outputs PCM only, so
each DST frame is compared through the PCM that ffmpeg makes from an
uncompressed DSDIFF file of the same bits.

Upstream ffmpeg mishandles plain (uncompressed) DST frames. It copies the
packed DSD bytes into a buffer that it then reads with a stride of four
bytes, so its output holds every fourth byte of the frame, out of place,
followed by zero bytes. A plain frame is therefore compared against the DSD
stream that this reading produces from the frame's bytes, which checks a
quarter of them. A decoder without the defect matches the true bits instead,
and either outcome is accepted.
"""

import argparse
import os
import random
import shutil
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dst_model as model
import dst_decode
import dsdiff


class Checker:

    def __init__(self, work):
        self.work = work
        self.passed = 0
        self.failed = 0
        self.count = 0

    def result(self, name, ok, detail=""):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print("%s %s%s" % ("PASS" if ok else "FAIL", name, ": " + detail if detail else ""))

    def path(self, suffix):
        self.count += 1
        return os.path.join(self.work, "f%03d_%s" % (self.count, suffix))


# case files

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                values.append(int(line, 16))
    return values


def read_dsd(path, channels=model.CHANNELS):
    values = read_hex(path)
    return [[(v >> ch) & 1 for v in values] for ch in range(channels)]


def read_frames(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("frames "):
                return int(line.split()[1])
    raise ValueError("no frame count in " + path)


# ffmpeg

def ffmpeg_pcm(path):
    run = subprocess.run(["ffmpeg", "-v", "error", "-nostdin", "-i", path,
                          "-f", "f32le", "-"], capture_output=True)
    if run.returncode != 0:
        return None, run.stderr.decode(errors="replace").strip()
    return run.stdout, ""


def plain_as_read(frame, channels, n):
    # the DSD stream that ffmpeg's plain path decodes from this frame
    body = frame[1:]
    out = []
    for ch in range(channels):
        bits = []
        for j in range(n // 8):
            index = 4 * (j * channels + ch)
            byte = body[index] if index < len(body) else 0
            bits += [(byte >> (7 - t)) & 1 for t in range(8)]
        out.append(bits)
    return out


def ffmpeg_compare(check, frame, plain, bits):
    channels = len(bits)
    dst_path = check.path("frame.dff")
    dsdiff.write_dst(dst_path, [frame], channels)
    decoded, error = ffmpeg_pcm(dst_path)
    if decoded is None:
        return False, "ffmpeg rejected the DST file: " + error

    reference_path = check.path("reference.dff")
    dsdiff.write_dsd(reference_path, bits)
    reference, error = ffmpeg_pcm(reference_path)
    if reference is None:
        return False, "ffmpeg rejected the DSD file: " + error
    if decoded == reference:
        return True, "PCM identical (%d bytes)" % len(reference)
    if not plain:
        return False, "PCM differs"

    defect_path = check.path("defect.dff")
    dsdiff.write_dsd(defect_path, plain_as_read(frame, channels, len(bits[0])))
    defect, error = ffmpeg_pcm(defect_path)
    if defect == decoded:
        return True, "PCM identical to the plain-frame stride reading"
    return False, "PCM differs, also from the plain-frame stride reading"


# checks

def check_case(check, cases, name):
    stimulus = read_dsd(os.path.join(cases, name + "_dsd.hex"))
    expected = bytes(read_hex(os.path.join(cases, name + "_port.hex")))
    frames = read_frames(os.path.join(cases, name + "_summary.txt"))
    n = model.N

    results = []
    for f in range(frames):
        bits = [channel[f * n:(f + 1) * n] for channel in stimulus]
        r = model.encode_frame(bits)
        results.append(r)
        kind = "plain" if r["plain"] else "coded"
        label = "%s frame %d (%s, %d bytes)" % (name, f, kind, len(r["frame"]))

        decoded = dst_decode.decode_frame(r["frame"])
        check.result(label + " own decoder", decoded == bits)

        ok, detail = ffmpeg_compare(check, r["frame"], r["plain"], bits)
        check.result(label + " ffmpeg", ok, detail)

    port = model.port_stream(results)
    if port == expected:
        detail = "%d bytes" % len(port)
    else:
        first = next((i for i, (a, b) in enumerate(zip(port, expected)) if a != b),
                     min(len(port), len(expected)))
        detail = "model %d bytes, file %d bytes, first difference at byte %d" % (
            len(port), len(expected), first)
    check.result(name + " port stream", port == expected, detail)


def check_corrupt(check, cases):
    # a damaged frame must fail both comparisons
    stimulus = read_dsd(os.path.join(cases, "mixed_dsd.hex"))
    bits = [channel[:model.N] for channel in stimulus]
    r = model.encode_frame(bits)
    frame = bytearray(r["frame"])
    frame[len(frame) // 2] ^= 0x10
    frame = bytes(frame)

    try:
        own_caught = dst_decode.decode_frame(frame) != bits
    except dst_decode.FrameError:
        own_caught = True
    check.result("damaged frame caught by own decoder", own_caught)

    ok, detail = ffmpeg_compare(check, frame, False, bits)
    check.result("damaged frame caught by ffmpeg comparison", not ok, detail)


def check_definitions(check, cases):
    # the fast paths of the model against the rules written out directly
    stimulus = read_dsd(os.path.join(cases, "mixed_dsd.hex"))
    bits = stimulus[0][:4096]
    A = model.autocorr(bits)
    direct = [sum(1 for n in range(k, len(bits)) if bits[n] == bits[n - k])
              for k in range(1, 129)]
    check.result("autocorrelation against direct count", A[1:] == direct)

    order, a = model.levinson(model.autocorr(stimulus[0][:model.N]))
    c = model.quantize(a, order)
    history = [i & 1 for i in range(128)]
    ok = True
    for bit, (predict, e, index) in zip(bits[:3000], model.predict_stream(bits[:3000], c)):
        value = sum(c[l] * (2 * history[l] - 1) for l in range(len(c)))
        value = (value + 0x8000) % 0x10000 - 0x8000
        ok &= (predict, e, index) == (value, bit ^ (value < 0), min(abs(value) >> 3, 63))
        history = [bit] + history[:-1]
    check.result("prediction against direct sum", ok, "order %d" % order)

    rng = random.Random(11)
    symbols = [(rng.getrandbits(1), rng.randint(1, 128)) for _ in range(3000)]
    A_range, low, length = 4095, 0, 12
    for e, p in symbols:
        k = (A_range >> 8) | ((A_range >> 7) & 1)
        q = k * p
        if e:
            A_range -= q
        else:
            low += A_range - q
            A_range = q
        while A_range < 2048:
            A_range <<= 1
            low <<= 1
            length += 1
    data, total = model.arith_encode(symbols)
    expected = (low << (-length % 8)).to_bytes((length + 7) // 8, "big")
    check.result("arithmetic coder against unbounded L", (data, total) == (expected, length))


def check_coder(check):
    rng = random.Random(7)
    symbols = []
    for _ in range(20000):
        p = rng.randint(1, 128)
        symbols.append((int(rng.random() * 256 >= p), p))
    symbols += [(0, 1)] * 50 + [(1, 128)] * 50 + [(0, 128)] * 50
    data, total = model.arith_encode(symbols)
    decoded = model.arith_decode(data, [p for _, p in symbols])
    ok = decoded == [e for e, _ in symbols] and total == model.arith_count(symbols)
    check.result("arithmetic coder round trip", ok, "%d symbols, %d bits" % (len(symbols), total))


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default=os.path.join(here, "..", "tests", "cases"))
    parser.add_argument("--names", nargs="*", default=["workload", "noise", "mixed"])
    args = parser.parse_args()

    if shutil.which("ffmpeg") is None:
        print("FAIL ffmpeg not found on PATH (Debian package ffmpeg)")
        print("0 passed, 1 failed")
        return 1

    with tempfile.TemporaryDirectory(prefix="dst_check_") as work:
        check = Checker(work)
        check_definitions(check, args.cases)
        check_coder(check)
        for name in args.names:
            check_case(check, args.cases, name)
        check_corrupt(check, args.cases)

    print("%d passed, %d failed" % (check.passed, check.failed))
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
