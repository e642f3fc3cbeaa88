import re
import struct
import sys
import zlib

import numpy


def read_def(path):
    scale = 1000.0
    die = None
    macros = []
    section = None
    with open(path) as text:
        for line in text:
            if line.startswith('UNITS DISTANCE MICRONS'):
                scale = float(line.split()[3])
            elif line.startswith('DIEAREA'):
                numbers = [float(n) for n in re.findall(r'-?\d+', line)]
                die = (numbers[0] / scale, numbers[1] / scale, numbers[2] / scale, numbers[3] / scale)
            elif line.startswith('COMPONENTS'):
                section = 'components'
            elif line.startswith('END COMPONENTS'):
                section = None
            elif section == 'components' and re.search(r'\s(fakeram_\w+|fakeregfile_\w+)\s', line):
                found = re.search(r'\(\s*(\d+)\s+(\d+)\s*\)\s*(\w+)', line)
                master = re.search(r'\s(fake\w+)\s', line).group(1)
                macros.append((master, float(found.group(1)) / scale, float(found.group(2)) / scale, found.group(3)))
    return die, macros


def macro_size(master):
    # width and height of the kit's SRAM views, upright
    return {'fakeram_256x128': (16.72, 84.0), 'fakeregfile_64x64': (8.36, 28.0)}[master]


def read_report(path):
    boxes = []
    try:
        with open(path) as text:
            for line in text:
                found = re.search(r'bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)', line)
                if found:
                    boxes.append(tuple(float(v) for v in found.groups()))
    except FileNotFoundError:
        pass
    return boxes


def write_png(path, image):
    height, width, _ = image.shape
    rows = b''.join(b'\x00' + image[y].tobytes() for y in range(height))

    def chunk(kind, data):
        return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)

    with open(path, 'wb') as out:
        out.write(b'\x89PNG\r\n\x1a\n')
        out.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b'IDAT', zlib.compress(rows, 9)))
        out.write(chunk(b'IEND', b''))


def main():
    def_path, notch_text, png_path = sys.argv[1:4]
    reports = sys.argv[4:]
    die, macros = read_def(def_path)
    notch_x, notch_y = (float(v) for v in notch_text.split(','))
    pixel = 0.25
    width = int(die[2] / pixel)
    height = int(die[3] / pixel)
    image = numpy.full((height, width, 3), 235, dtype=numpy.uint8)

    def fill(x0, y0, x1, y1, colour):
        column0 = max(0, int(x0 / pixel))
        column1 = min(width, max(column0 + 1, int(x1 / pixel)))
        row0 = max(0, height - int(y1 / pixel))
        row1 = min(height, max(row0 + 1, height - int(y0 / pixel)))
        image[row0:row1, column0:column1] = colour

    fill(notch_x, notch_y, die[2], die[3], (255, 255, 255))
    for master, x, y, orient in macros:
        w, h = macro_size(master)
        if orient in ('E', 'W', 'FE', 'FW'):
            w, h = h, w
        fill(x, y, x + w, y + h, (120, 150, 200))
    # overflowed gcells, drawn 2 um wide so that a single one shows
    count = 0
    for report in reports:
        for x0, y0, x1, y1 in read_report(report):
            cx = (x0 + x1) / 2
            cy = (y0 + y1) / 2
            fill(cx - 1.0, cy - 1.0, cx + 1.0, cy + 1.0, (220, 30, 30))
            count += 1
    write_png(png_path, image)
    print('congestion_map: %d overflowed gcell edges drawn in %s' % (count, png_path))


if __name__ == '__main__':
    main()
