#!/usr/bin/env python3
# =============================================================================
# png_half.py  Halves a layout picture for the README
# =============================================================================
import struct
import sys
import zlib

import numpy as np


def read_png(path):
    data = open(path, 'rb').read()
    index = 8
    compressed = b''
    while index < len(data):
        length, kind = struct.unpack('>I4s', data[index:index + 8])
        body = data[index + 8:index + 8 + length]
        index += 12 + length
        if kind == b'IHDR':
            width, height, _, colour = struct.unpack('>IIBB', body[:10])
        if kind == b'IDAT':
            compressed += body
    channels = {0: 1, 2: 3, 6: 4}[colour]
    raw = zlib.decompress(compressed)
    stride = width * channels
    pixels = np.zeros((height, stride), np.uint8)
    previous = np.zeros(stride, np.int32)
    position = 0
    for row in range(height):
        kind = raw[position]
        line = np.frombuffer(raw[position + 1:position + 1 + stride], np.uint8).astype(np.int32)
        position += 1 + stride
        current = np.zeros(stride, np.int32)
        for x in range(stride):
            left = current[x - channels] if x >= channels else 0
            up = previous[x]
            corner = previous[x - channels] if x >= channels else 0
            if kind == 0:
                guess = 0
            elif kind == 1:
                guess = left
            elif kind == 2:
                guess = up
            elif kind == 3:
                guess = (left + up) // 2
            else:
                estimate = left + up - corner
                distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                guess = (left, up, corner)[distances.index(min(distances))]
            current[x] = (line[x] + guess) & 255
        pixels[row] = current
        previous = current
    return pixels.reshape(height, width, channels)[:, :, :3]


def write_png(path, image):
    height, width, _ = image.shape
    raw = b''.join(b'\x00' + image[row].tobytes() for row in range(height))

    def chunk(kind, body):
        return struct.pack('>I', len(body)) + kind + body + struct.pack('>I', zlib.crc32(kind + body) & 0xffffffff)

    header = struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)
    with open(path, 'wb') as handle:
        handle.write(b'\x89PNG\r\n\x1a\n' + chunk(b'IHDR', header) + chunk(b'IDAT', zlib.compress(raw, 9)) + chunk(b'IEND', b''))


# Average 2 x 2 pixels and quantize to eight levels, so the picture compresses
image = read_png(sys.argv[1]).astype(float)
height, width, _ = image.shape
image = image[:height // 2 * 2, :width // 2 * 2].reshape(height // 2, 2, width // 2, 2, 3).mean(axis=(1, 3))
image = image / max(image.max(), 1) * 255
image = (np.round(image / 32) * 32).clip(0, 255).astype(np.uint8)
write_png(sys.argv[2], image)
