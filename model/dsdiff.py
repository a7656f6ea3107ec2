"""DSDIFF (DSD Interchange File Format) writer for DSD and DST payloads."""

import struct

SAMPLE_RATE = 2822400
FRAME_RATE = 75
CHANNEL_IDS = (b"MLFT", b"MRGT", b"C   ", b"LFE ", b"LS  ", b"RS  ")


def chunk(tag, body):
    data = tag + struct.pack(">Q", len(body)) + body
    if len(body) & 1:
        data += b"\x00"
    return data


def sound_properties(channels, compression, name):
    fs = chunk(b"FS  ", struct.pack(">I", SAMPLE_RATE))
    ids = CHANNEL_IDS[:channels] if channels <= len(CHANNEL_IDS) else \
        tuple(b"C%03d" % i for i in range(channels))
    chnl = chunk(b"CHNL", struct.pack(">H", channels) + b"".join(ids))
    cmpr = chunk(b"CMPR", compression + bytes([len(name)]) + name)
    return chunk(b"PROP", b"SND " + fs + chnl + cmpr)


def container(channels, compression, name, payload):
    version = chunk(b"FVER", struct.pack(">I", 0x01050000))
    body = b"DSD " + version + sound_properties(channels, compression, name) + payload
    return b"FRM8" + struct.pack(">Q", len(body)) + body


def interleave(channels_bits):
    channels = len(channels_bits)
    n = len(channels_bits[0])
    out = bytearray(channels * (n // 8))
    for ch, bits in enumerate(channels_bits):
        value = int("".join("1" if b else "0" for b in bits[:n - n % 8]), 2)
        out[ch::channels] = value.to_bytes(n // 8, "big")
    return bytes(out)


def write_dsd(path, channels_bits):
    payload = chunk(b"DSD ", interleave(channels_bits))
    data = container(len(channels_bits), b"DSD ", b"not compressed", payload)
    with open(path, "wb") as handle:
        handle.write(data)


def write_dst(path, frames, channels):
    body = chunk(b"FRTE", struct.pack(">IH", len(frames), FRAME_RATE))
    for frame in frames:
        body += chunk(b"DSTF", frame)
    data = container(channels, b"DST ", b"DST Encoded", chunk(b"DST ", body))
    with open(path, "wb") as handle:
        handle.write(data)
