import argparse
import os
import re
import struct
import sys
import zlib

import numpy

import part


class Unreadable(Exception):
    pass


def read_def(path):
    scale = 1000.0
    die = None
    macros = []
    section = None
    try:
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
                    macros.append((master, float(found.group(1)) / scale, float(found.group(2)) / scale,
                                   found.group(3)))
    except OSError as error:
        raise Unreadable('cannot read %s: %s' % (path, error.strerror))
    if die is None:
        raise Unreadable('%s has no DIEAREA' % path)
    return die, macros


def load_part(path):
    """The part's description, named on the command line or else by OUTLINE."""
    path = path or os.environ.get('OUTLINE')
    if not path:
        raise Unreadable('no part description: give --outline or set OUTLINE')
    try:
        return part.load(path)
    except (OSError, ValueError) as error:
        raise Unreadable('cannot read the part description %s: %s' % (path, error))


def macro_size(description, master):
    """A macro's width and height in um, upright."""
    try:
        return part.macro_size(description, master)
    except KeyError:
        raise Unreadable('macro %s is not in the macro set of %s' % (master, description['part']))


# The router writes an overflow report only for a route that ends with overflow: each violation is a
# type line followed by its nets, its figures and the box of one gcell edge.
violation_line = re.compile(r'violation type: .+')
detail_line = re.compile(r'\s+(srcs|comment):( .*)?')
box_line = re.compile(r'\s+bbox = \((-?[\d.]+), (-?[\d.]+)\) - \((-?[\d.]+), (-?[\d.]+)\) on Layer \S+')


def read_report(path):
    """The boxes of a global route's overflowed gcell edges, one for each violation."""
    boxes = []
    violations = 0
    try:
        with open(path) as text:
            for number, line in enumerate(text, 1):
                line = line.rstrip('\n')
                if not line.strip():
                    continue
                if violation_line.fullmatch(line):
                    if len(boxes) < violations:
                        raise Unreadable('%s line %d: the violation above has no bbox' % (path, number))
                    violations += 1
                    continue
                if not violations:
                    raise Unreadable('%s line %d comes ahead of the first violation: %s' % (path, number, line[:80]))
                found = box_line.fullmatch(line)
                if found and len(boxes) == violations:
                    raise Unreadable('%s line %d is a second bbox of one violation' % (path, number))
                if found:
                    boxes.append(tuple(float(value) for value in found.groups()))
                elif not detail_line.fullmatch(line):
                    raise Unreadable('%s line %d is not read: %s' % (path, number, line[:80]))
    except OSError as error:
        raise Unreadable('cannot read %s: %s' % (path, error.strerror))
    if not violations:
        raise Unreadable('%s holds no violation' % path)
    if len(boxes) < violations:
        raise Unreadable('%s: the last violation has no bbox' % path)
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


def picture_arguments(description):
    """The command line of a picture of a layout: the part's description, the DEF, the PNG and reports."""
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument('--outline', metavar='PART.json', help="the part's description (default: $OUTLINE)")
    parser.add_argument('def_path', metavar='DEF')
    parser.add_argument('png_path', metavar='PNG')
    parser.add_argument('reports', metavar='REPORT', nargs='*')
    return parser.parse_args()


def main():
    arguments = picture_arguments("a layout's macros and notch, and overflowed gcells")
    try:
        description = load_part(arguments.outline)
        die, macros = read_def(arguments.def_path)
        sizes = {master: macro_size(description, master) for master, _x, _y, _orient in macros}
        boxes = [box for report in arguments.reports for box in read_report(report)]
    except Unreadable as error:
        print('FAIL congestion_map: %s' % error)
        return 1
    png_path = arguments.png_path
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

    if description['notch']:
        fill(float(description['notch']['x']), float(description['notch']['y']), die[2], die[3], (255, 255, 255))
    for master, x, y, orient in macros:
        w, h = sizes[master]
        if orient in ('E', 'W', 'FE', 'FW'):
            w, h = h, w
        fill(x, y, x + w, y + h, (120, 150, 200))
    # overflowed gcells, drawn 2 um wide so that a single one shows
    for x0, y0, x1, y1 in boxes:
        cx = (x0 + x1) / 2
        cy = (y0 + y1) / 2
        fill(cx - 1.0, cy - 1.0, cx + 1.0, cy + 1.0, (220, 30, 30))
    write_png(png_path, image)
    print('congestion_map: %d overflowed gcell edges drawn in %s' % (len(boxes), png_path))
    return 0


if __name__ == '__main__':
    sys.exit(main())
