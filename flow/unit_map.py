import re
import sys

import numpy

import part
from congestion_map import Unreadable, load_part, macro_size, picture_arguments, read_report, write_png

# one colour a unit, by the first part of the cell's name
UNITS = {
    'u_pixel_in': (230, 160, 40), 'u_cost': (200, 90, 30), 'u_pyramid': (240, 210, 60),
    'u_bank_store': (60, 170, 90), 'u_lane_array': (60, 120, 220), 'u_backtrack': (200, 60, 160),
    'u_chain': (130, 60, 200), 'u_frame_ctrl': (40, 190, 190), 'spare': (0, 0, 0),
}
OTHER = (150, 150, 150)


def read_def(path):
    scale = 1000.0
    die = None
    cells = []
    section = False
    with open(path) as text:
        for line in text:
            if line.startswith('UNITS DISTANCE MICRONS'):
                scale = float(line.split()[3])
            elif line.startswith('DIEAREA'):
                points = [float(n) / scale for n in re.findall(r'-?\d+', line)]
                die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
            elif line.startswith('COMPONENTS'):
                section = True
            elif line.startswith('END COMPONENTS'):
                section = False
            elif section:
                found = re.match(r'\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)', line)
                if found:
                    name, master, x, y, orient = found.groups()
                    cells.append((name.replace('\\', ''), master, float(x) / scale, float(y) / scale, orient))
    if die is None:
        sys.exit('unit_map: %s has no DIEAREA' % path)
    return die, cells


def main():
    arguments = picture_arguments("a placement's cells coloured by unit, and overflowed gcells")
    die, cells = read_def(arguments.def_path)
    try:
        description = load_part(arguments.outline)
        _macros, problems = part.layout_macros(description, [(name, master) for name, master, _x, _y, _orient in cells])
        sizes = {master: macro_size(description, master) for master in part.masters(description)}
        boxes = [box for report in arguments.reports for box in read_report(report)]
    except Unreadable as error:
        problems = [str(error)]
    if problems:
        for problem in problems:
            print('FAIL unit_map: %s' % problem)
        return 1
    png_path = arguments.png_path
    pixel = 0.25
    width = int(die[2] / pixel) + 1
    height = int(die[3] / pixel) + 1
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    def fill(x0, y0, x1, y1, colour):
        column0 = max(0, int(x0 / pixel))
        column1 = min(width, max(column0 + 1, int(x1 / pixel)))
        row0 = max(0, height - int(y1 / pixel))
        row1 = min(height, max(row0 + 1, height - int(y0 / pixel)))
        image[row0:row1, column0:column1] = colour

    fill(die[0], die[1], die[2], die[3], (235, 235, 235))
    for name, master, x, y, orient in cells:
        if master in sizes:
            w, h = sizes[master]
            fill(x, y, x + w, y + h, (120, 120, 120))
        elif not master.startswith(('TAPCELL', 'FILLER', 'DECAP')):
            unit = name.split('.')[0].split('/')[0]
            colour = UNITS.get('spare' if unit.startswith('spare_') else unit, OTHER)
            fill(x, y, x + 0.3, y + 0.27, colour)
    for x0, y0, x1, y1 in boxes:
        cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
        fill(cx - 1.0, cy - 1.0, cx + 1.0, cy + 1.0, (255, 0, 0))
    write_png(png_path, image)
    print('unit_map: %d cells, %d overflowed gcell edges, %s' % (len(cells), len(boxes), png_path))
    return 0


if __name__ == '__main__':
    sys.exit(main())
