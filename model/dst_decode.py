"""DST frame decoder of the reference model.

It is written from the frame syntax alone and shares no code with the
encoder, so decode(encode(x)) == x checks both against the specification.
"""

class FrameError(Exception):
    pass


class BitReader:

    def __init__(self, data):
        self.data = bytes(data) + bytes(4)
        self.size = 8 * len(data)
        self.pos = 0

    def get(self, width):
        # reads past the end give zeros
        if width == 0:
            return 0
        d = self.data
        i = self.pos >> 3
        if i + 3 > len(d):
            window = 0
        else:
            window = (d[i] << 16) | (d[i + 1] << 8) | d[i + 2]
        value = (window >> (24 - (self.pos & 7) - width)) & ((1 << width) - 1)
        self.pos += width
        return value

    def get_long(self, width):
        value = 0
        while width > 16:
            value = (value << 16) | self.get(16)
            width -= 16
        return (value << width) | self.get(width)

    def get_signed(self, width):
        value = self.get(width)
        return value - (1 << width) if value >> (width - 1) else value


class ArithDecoder:

    def __init__(self, reader):
        self.reader = reader
        self.a = 4095
        self.c = reader.get(12)

    def decode(self, p):
        a = self.a
        k = (a >> 8) | ((a >> 7) & 1)
        q = k * p
        aq = a - q
        if self.c < aq:
            e = 1
            a = aq
        else:
            e = 0
            self.c -= aq
            a = q
        if a < 2048:
            n = 12 - a.bit_length()
            a <<= n
            self.c = (self.c << n) | self.reader.get(n)
        self.a = a
        return e


def arith_decode(data, probabilities):
    coder = ArithDecoder(BitReader(data))
    return [coder.decode(p) for p in probabilities]


def read_map(reader, channels):
    if reader.get(1):
        return [0] * channels, 1
    mapping = [0]
    elements = 1
    for _ in range(1, channels):
        value = reader.get(elements.bit_length())
        if value == elements:
            elements += 1
        elif value > elements:
            raise FrameError("element map out of range")
        mapping.append(value)
    return mapping, elements


def read_tables(reader, elements, length_bits, value_bits, signed, offset):
    tables = []
    for _ in range(elements):
        length = reader.get(length_bits) + 1
        if reader.get(1):
            raise FrameError("coded coefficients are not produced by this encoder")
        if signed:
            values = [reader.get_signed(value_bits) + offset for _ in range(length)]
        else:
            values = [reader.get(value_bits) + offset for _ in range(length)]
        tables.append(values)
    return tables


def parse_header(frame, channels):
    reader = BitReader(frame)
    info = dict(plain=not reader.get(1))
    if info["plain"]:
        return info, reader

    if reader.get(3) != 0b111:
        raise FrameError("only one segment per channel is supported")

    same_map = reader.get(1)
    filter_map, filter_elements = read_map(reader, channels)
    if same_map:
        table_map, table_elements = filter_map, filter_elements
    else:
        table_map, table_elements = read_map(reader, channels)
    half = [reader.get(1) for _ in range(channels)]

    info.update(filter_map=filter_map, table_map=table_map, half=half)
    info["filters"] = read_tables(reader, filter_elements, 7, 9, True, 0)
    info["tables"] = read_tables(reader, table_elements, 6, 7, False, 1)

    if reader.get(1):
        raise FrameError("bit ahead of the coded data must be 0")
    info["header_bits"] = reader.pos - 1
    return info, reader


def filter_lookup(c):
    # 8-tap groups indexed by 8 history bits, newest bit in position 0
    tables = []
    for base in range(0, len(c), 8):
        taps = c[base:base + 8]
        tables.append([sum(t if (k >> l) & 1 else -t for l, t in enumerate(taps))
                       for k in range(256)])
    return tables


def decode_frame(frame, channels=6, n=37632):
    info, reader = parse_header(frame, channels)

    if info["plain"]:
        if frame[0] != 0:
            raise FrameError("plain frame must start with 0x00")
        out = []
        for ch in range(channels):
            data = frame[1 + ch::channels][:n // 8]
            value = int.from_bytes(data, "big")
            out.append([int(b) for b in format(value, "0%db" % n)])
        return out

    lookups = [filter_lookup(c) for c in info["filters"]]
    ch_lookup = [lookups[info["filter_map"][ch]] for ch in range(channels)]
    ch_table = [info["tables"][info["table_map"][ch]] for ch in range(channels)]
    ch_length = [len(info["filters"][info["filter_map"][ch]]) for ch in range(channels)]
    ch_groups = [len(t) for t in ch_lookup]

    # history as 8-bit groups, seeded with the 0xAA status pattern
    seed = [0]
    g = 0
    for i in range(128):
        g = ((g << 1) & 0xFF) | (1 - (i & 1))
        seed.append(g)
    history = [list(seed) for _ in range(channels)]
    bits = [[] for _ in range(channels)]

    coder = ArithDecoder(reader)
    coder.decode((int(format(info["filters"][0][0] & 127, "08b")[::-1], 2) >> 1) + 1)

    getitem = list.__getitem__
    for i in range(n):
        top = i + 128
        for ch in range(channels):
            h = history[ch]
            stop = top - 8 * ch_groups[ch]
            total = sum(map(getitem, ch_lookup[ch], h[top:stop:-8]))
            predict = ((total + 0x8000) & 0xFFFF) - 0x8000
            table = ch_table[ch]
            if info["half"][ch] and i < ch_length[ch]:
                p = 128
            else:
                p = table[min(abs(predict) >> 3, len(table) - 1)]
            v = coder.decode(p) ^ (predict < 0)
            h.append(((h[-1] << 1) & 0xFF) | v)
            bits[ch].append(v)
    return bits


def frame_summary(frame, channels=6):
    info, _ = parse_header(frame, channels)
    if info["plain"]:
        return dict(plain=True)
    return dict(plain=False,
                filter_lens=[len(info["filters"][m]) for m in info["filter_map"]],
                table_lens=[len(info["tables"][m]) for m in info["table_map"]],
                header_bits=info["header_bits"])

