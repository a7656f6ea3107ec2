"""Bit-exact reference model of the Inesite-DST encoder."""

import operator
import os
import sys

N = 37632
CHANNELS = 6
MAX_LAG = 128
FB = 16
HEADER_MARK = 0xA5
DEFAULT_MAX_ORDER = 80
# widest Q.16 values that still quantize into 9 bits
COEF_MIN = -130815
COEF_MAX = 131328
MAP_WIDTHS = (1, 2, 2, 3, 3)


def _to_int(bits):
    # bit n of the stream lands at bit position n
    return int("".join("1" if b else "0" for b in reversed(bits)) or "0", 2)


def wrap16(value):
    return ((value + 0x8000) & 0xFFFF) - 0x8000


def bitrev8(value):
    value &= 0xFF
    result = 0
    for _ in range(8):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


# autocorrelation

def autocorr(bits, lags=MAX_LAG):
    n = len(bits)
    x = _to_int(bits)
    result = [n]
    for k in range(1, lags + 1):
        span = n - k
        if span <= 0:
            result.append(0)
            continue
        diff = (x ^ (x >> k)) & ((1 << span) - 1)
        result.append(span - diff.bit_count())
    return result


def correlation(A):
    n = A[0]
    return [n] + [2 * A[k] - (n - k) for k in range(1, len(A))]


# levinson-durbin, Q.16 fixed point

def levinson(A, max_order=DEFAULT_MAX_ORDER, trace=None):
    # trace rows: (m, acc, q, k, E before the update, outcome)
    r = correlation(A)
    error = r[0] << FB
    a = [0] * (max_order + 1)
    order = 0
    for m in range(1, max_order + 1):
        acc = r[m] << FB
        for i in range(1, m):
            acc += a[i] * r[m - i]
        assert -(1 << 47) <= acc < (1 << 47)
        q = (abs(acc) << FB) // error
        if q >= 1 << FB:
            if trace is not None:
                trace.append((m, acc, q, None, error, "unstable"))
            break
        k = -q if acc >= 0 else q
        new = a[:]
        for i in range(1, m):
            new[i] = a[i] + ((k * a[m - i]) >> FB)
        new[m] = k
        if any(not COEF_MIN <= new[i] <= COEF_MAX for i in range(1, m + 1)):
            if trace is not None:
                trace.append((m, acc, q, k, error, "overflow"))
            break
        a = new
        error -= (error * ((k * k) >> FB)) >> FB
        assert 0 < error < (1 << 34)
        order = m
        if trace is not None:
            trace.append((m, acc, q, k, error, "ok"))
    a[0] = 1 << FB
    return order, a[:order + 1]


def quantize(a, order):
    if order == 0:
        return [0]
    return [max(-256, min(255, (-a[i] + 256) >> 9)) for i in range(1, order + 1)]


# prediction

def _group_tables(c):
    tables = []
    for base in range(0, len(c), 8):
        taps = c[base:base + 8]
        table = []
        for pattern in range(256):
            total = 0
            for l, coef in enumerate(taps):
                total += coef if (pattern >> l) & 1 else -coef
            table.append(total)
        tables.append(table)
    return tables


def _history_groups(bits):
    # entry i holds bits m, m-1, .. m-7 (m = i - 128) in positions 0..7; the
    # 128 bits ahead of the frame are the decoder's 0xAA status pattern
    extended = [1 - (i & 1) for i in range(MAX_LAG)] + list(bits)
    groups = []
    g = 0
    for bit in extended:
        g = ((g << 1) & 0xFF) | bit
        groups.append(g)
    return groups


def predictions(bits, c):
    n = len(bits)
    groups = _history_groups(bits)
    total = [0] * n
    for j, table in enumerate(_group_tables(c)):
        start = MAX_LAG - 1 - 8 * j
        column = map(table.__getitem__, groups[start:start + n])
        total = list(map(operator.add, total, column))
    return list(map(wrap16, total))


def predict_stream(bits, c):
    result = []
    for bit, predict in zip(bits, predictions(bits, c)):
        e = bit ^ (predict < 0)
        index = min(abs(predict) >> 3, 63)
        result.append((predict, e, index))
    return result


# probability table

def prob_table(stream):
    total = [0] * 64
    wrong = [0] * 64
    for _, e, index in stream:
        total[index] += 1
        if e == 0:
            wrong[index] += 1
    length = 1 + max(j for j in range(64) if total[j] > 0)
    table = []
    for j in range(length):
        if total[j] == 0:
            table.append(1)
        else:
            value = (wrong[j] * 256 + (total[j] >> 1)) // total[j]
            table.append(max(1, min(128, value)))
    return table


# arithmetic coder

class ArithEncoder:

    def __init__(self):
        self.a = 4095
        self.low = 0
        self.low_bits = 12
        self.out = bytearray()

    def encode(self, e, p):
        a = self.a
        k = (a >> 8) | ((a >> 7) & 1)
        q = k * p
        aq = a - q
        if e:
            a = aq
        else:
            self.low += aq
            a = q
            if self.low >> self.low_bits:
                self._carry()
        if a < 2048:
            n = 12 - a.bit_length()
            a <<= n
            self.low <<= n
            self.low_bits += n
            if self.low_bits >= 32:
                self._settle()
        self.a = a

    def _carry(self):
        # L stays below 2^B, so the carry always stops inside the settled bytes
        self.low &= (1 << self.low_bits) - 1
        i = len(self.out) - 1
        while self.out[i] == 0xFF:
            self.out[i] = 0
            i -= 1
        self.out[i] += 1

    def _settle(self):
        while self.low_bits >= 24:
            self.low_bits -= 8
            self.out.append(self.low >> self.low_bits)
            self.low &= (1 << self.low_bits) - 1

    @property
    def total_bits(self):
        return 8 * len(self.out) + self.low_bits

    def finish(self):
        pad = -self.low_bits % 8
        tail = (self.low << pad).to_bytes((self.low_bits + pad) // 8, "big")
        return bytes(self.out) + tail, self.total_bits


def arith_encode(symbols):
    coder = ArithEncoder()
    encode = coder.encode
    for e, p in symbols:
        encode(e, p)
    return coder.finish()


def arith_count(symbols):
    a = 4095
    total = 12
    for e, p in symbols:
        k = (a >> 8) | ((a >> 7) & 1)
        q = k * p
        a = a - q if e else q
        if a < 2048:
            n = 12 - a.bit_length()
            a <<= n
            total += n
    return total


def x_probability(c0):
    return (bitrev8(c0 & 127) >> 1) + 1


# frame syntax

class BitWriter:

    def __init__(self):
        self.value = 0
        self.count = 0

    def put(self, value, width):
        assert 0 <= value < (1 << width)
        self.value = (self.value << width) | value
        self.count += width

    def put_signed(self, value, width):
        assert -(1 << (width - 1)) <= value < (1 << (width - 1))
        self.put(value & ((1 << width) - 1), width)


def frame_header(filters, tables):
    w = BitWriter()

    # coded frame, one segment per channel
    w.put(1, 1)
    w.put(0b111, 3)

    # mapping: own filter and table per channel
    w.put(1, 1)
    w.put(0, 1)
    for ch in range(1, len(filters)):
        w.put(ch, MAP_WIDTHS[ch - 1])

    # half probability off
    w.put(0, len(filters))

    for c in filters:
        w.put(len(c) - 1, 7)
        w.put(0, 1)
        for coef in c:
            w.put_signed(coef, 9)

    for p in tables:
        w.put(len(p) - 1, 6)
        w.put(0, 1)
        for value in p:
            w.put(value - 1, 7)

    return w


def analyse_channel(bits, max_order):
    A = autocorr(bits)
    order, a = levinson(A, max_order)
    c = quantize(a, order)
    predict = predictions(bits, c)
    e = [bit ^ (v < 0) for bit, v in zip(bits, predict)]
    index = [min(abs(v) >> 3, 63) for v in predict]
    table = prob_table(zip(predict, e, index))
    return dict(order=order, filter=c, table=table, e=e,
                p=list(map(table.__getitem__, index)))


def plain_frame(channels_bits):
    n = len(channels_bits[0])
    packed = []
    for bits in channels_bits:
        value = int("".join("1" if b else "0" for b in bits), 2)
        packed.append(value.to_bytes(n // 8, "big"))
    out = bytearray(1 + len(channels_bits) * (n // 8))
    for ch, data in enumerate(packed):
        out[1 + ch::len(channels_bits)] = data
    return bytes(out)


def encode_frame(channels_bits, max_order=DEFAULT_MAX_ORDER):
    channels = len(channels_bits)
    n = len(channels_bits[0])
    analysis = [analyse_channel(bits, max_order) for bits in channels_bits]
    filters = [info["filter"] for info in analysis]
    tables = [info["table"] for info in analysis]

    # symbol order: X symbol, then bit n of channels 0..5
    e_all = [0] * (channels * n)
    p_all = [0] * (channels * n)
    for ch, info in enumerate(analysis):
        e_all[ch::channels] = info["e"]
        p_all[ch::channels] = info["p"]
    e_all.insert(0, 0)
    p_all.insert(0, x_probability(filters[0][0]))

    # pass 2a counts, pass 2b codes only when the coded frame is sent
    total_bits = arith_count(zip(e_all, p_all))
    header = frame_header(filters, tables)
    header_bits = header.count
    coded_bytes = (header_bits + 1 + total_bits + 7) // 8
    plain = coded_bytes > 1 + channels * n // 8

    data = b""
    if plain:
        frame = plain_frame(channels_bits)
    else:
        data, coded_bits = arith_encode(zip(e_all, p_all))
        assert coded_bits == total_bits
        pad = 8 * coded_bytes - header_bits - 1 - total_bits
        code = int.from_bytes(data, "big") >> (-total_bits % 8)
        value = (((header.value << 1) << total_bits) | code) << pad
        frame = value.to_bytes(coded_bytes, "big")

    return dict(frame=frame, plain=plain, coded_bytes=coded_bytes,
                orders=[info["order"] for info in analysis],
                table_lens=[len(p) for p in tables],
                total_bits=total_bits, header_bits=header_bits,
                filters=filters, tables=tables, coded_data=data)


def frame_header_word(frame_len, plain, bad=False):
    return (HEADER_MARK << 24) | (int(bad) << 17) | (int(plain) << 16) | frame_len


def port_stream(frames):
    out = bytearray()
    for item in frames:
        if isinstance(item, dict):
            frame, plain = item["frame"], item["plain"]
        else:
            frame, plain = item
        out += frame_header_word(len(frame), plain).to_bytes(4, "big")
        out += frame
        out += bytes(-len(frame) % 4)
    return bytes(out)


# decoder side, kept in its own module

def _decoder():
    here = os.path.dirname(os.path.abspath(__file__))
    if here not in sys.path:
        sys.path.insert(0, here)
    import dst_decode
    return dst_decode


def decode_frame(frame_bytes, channels=CHANNELS, n=N):
    return _decoder().decode_frame(frame_bytes, channels, n)


def arith_decode(data, probabilities):
    return _decoder().arith_decode(data, probabilities)
