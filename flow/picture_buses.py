#!/usr/bin/env python3
import argparse
import re
import struct
import zlib

import numpy


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == 'MACRO':
                name = words[1]
            elif name and len(words) >= 4 and words[0] == 'SIZE':
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def write_png(path, image):
    height, width, _ = image.shape
    rows = b''.join(b'\x00' + image[row].tobytes() for row in range(height))
    def chunk(kind, data):
        return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)
    with open(path, 'wb') as file:
        file.write(b'\x89PNG\r\n\x1a\n')
        file.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b'IDAT', zlib.compress(rows, 9)))
        file.write(chunk(b'IEND', b''))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('image')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--width', type=int, default=800)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    text = open(args.def_file).read()
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    x0, y0, x1, y1 = (float(value) / units for value in
                      re.search(r'DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)', text).groups())
    scale = args.width / (x1 - x0)
    height = int(round((y1 - y0) * scale))
    cells = numpy.zeros((height, args.width))
    macros = []

    components = text[text.index('\nCOMPONENTS'):text.index('\nEND COMPONENTS')]
    placed = re.compile(r'- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)')
    for name, master, x, y, orient in placed.findall(components):
        if master not in sizes or master.startswith(('FILLER', 'DECAP', 'TAPCELL')):
            continue
        width, tall = sizes[master]
        if orient in ('E', 'W', 'FE', 'FW'):
            width, tall = tall, width
        left = (float(x) / units - x0) * scale
        bottom = (float(y) / units - y0) * scale
        if master.startswith('fakeram'):
            macros.append((left, bottom, width * scale, tall * scale))
            continue
        column = min(int(left), args.width - 1)
        row = min(int(bottom), height - 1)
        cells[row, column] += width * tall

    # wire length on each layer, in um per pixel
    wires = {layer: numpy.zeros((height, args.width)) for layer in ('M6', 'M7')}
    nets = text[text.index('\nNETS'):text.index('\nEND NETS')]
    segment = re.compile(r'(?:ROUTED|NEW) (M6|M7) \( (\S+) (\S+)(?: \S+)? \) \( (\S+) (\S+)(?: \S+)? \)')
    for layer, ax, ay, bx, by in segment.findall(nets):
        ax, ay = float(ax), float(ay)
        bx = ax if bx == '*' else float(bx)
        by = ay if by == '*' else float(by)
        columns = numpy.arange(int((min(ax, bx) / units - x0) * scale), int((max(ax, bx) / units - x0) * scale) + 1)
        rows = numpy.arange(int((min(ay, by) / units - y0) * scale), int((max(ay, by) / units - y0) * scale) + 1)
        columns = columns.clip(0, args.width - 1)
        rows = rows.clip(0, height - 1)
        wires[layer][numpy.ix_(rows, columns)] += 1.0 / scale

    # cells in grey, M6 in orange and M7 in blue by the share of the pixel's tracks in use
    pitch = {'M6': 0.128, 'M7': 0.128}
    image = numpy.zeros((height, args.width, 3))
    image += (numpy.clip(cells * scale * scale, 0, 1) * 0.45)[:, :, None]
    for layer, colour in (('M6', (1.0, 0.55, 0.1)), ('M7', (0.2, 0.6, 1.0))):
        share = numpy.clip(wires[layer] * scale * scale * pitch[layer], 0, 1) * 0.6
        image = image * (1 - share[:, :, None]) + share[:, :, None] * numpy.array(colour)
    for left, bottom, width, tall in macros:
        l, b = int(left), int(bottom)
        r, t = min(int(left + width), args.width - 1), min(int(bottom + tall), height - 1)
        image[b:t + 1, l:r + 1] = image[b:t + 1, l:r + 1] * 0.6 + numpy.array((0.1, 0.1, 0.25)) * 0.4
        image[b:t + 1, l] = image[b:t + 1, r] = 1.0
        image[b, l:r + 1] = image[t, l:r + 1] = 1.0
    write_png(args.image, (numpy.flipud(image) * 255).astype(numpy.uint8))


main()
