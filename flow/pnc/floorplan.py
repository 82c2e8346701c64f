# Top floorplan geometry

import argparse
import math
import os
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27


def setting(name):
    return float(os.environ[name])


def lef_size(path, macro):
    text = open(path).read()
    match = re.search(r'MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)' % re.escape(macro), text, re.S)
    if not match:
        sys.exit('floorplan.py: no size of %s in %s' % (macro, path))
    return float(match.group(1)), float(match.group(2))


def lef_pin_center(path, macro, pin):
    text = open(path).read()
    body = re.search(r'MACRO\s+%s\b(.*?)END\s+%s\b' % (re.escape(macro), re.escape(macro)), text, re.S).group(1)
    match = re.search(r'PIN\s+%s\s.*?RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)' % re.escape(pin), body, re.S)
    if not match:
        sys.exit('floorplan.py: no pin %s of %s in %s' % (pin, macro, path))
    x0, y0, x1, y1 = (float(value) for value in match.groups())
    return (x0 + x1) / 2, (y0 + y1) / 2


def lef_pin_span(path, macro, prefix):
    text = open(path).read()
    body = re.search(r'MACRO\s+%s\b(.*?)END\s+%s\b' % (re.escape(macro), re.escape(macro)), text, re.S).group(1)
    centers = []
    for name, pin in re.findall(r'PIN\s+(\S+)(.*?)END\s+\1\b', body, re.S):
        match = re.search(r'RECT\s+([\d.]+)\s+[\d.]+\s+([\d.]+)', pin)
        if name.startswith(prefix) and match:
            centers.append((float(match.group(1)) + float(match.group(2))) / 2)
    if not centers:
        sys.exit('floorplan.py: no pin %s* of %s in %s' % (prefix, macro, path))
    return min(centers), max(centers)


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def snap(value, step):
    return round(value / step) * step


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--lane-lef', required=True)
    parser.add_argument('--macro-lef', required=True)
    parser.add_argument('--output', required=True)
    arguments = parser.parse_args()

    # Read the outlines
    lane_width, lane_height = lef_size(arguments.lane_lef, 'pnc_lane')
    macro_width, macro_height = lef_size(arguments.macro_lef, 'fakeram_256x128')
    margin = setting('PNC_CORE_MARGIN')
    west_column = setting('PNC_WEST_COLUMN')
    south_strip = setting('PNC_SOUTH_STRIP')
    channel = setting('PNC_LANE_CHANNEL')
    north_gap = setting('PNC_NORTH_GAP')
    pin_channel = setting('PNC_MACRO_PIN_CHANNEL')
    back_gap = setting('PNC_MACRO_BACK_GAP')
    east_gap = setting('PNC_EAST_GAP')

    # Size the east column: pin channel, two macros back to back, shared pin channel, one macro
    east_column = pin_channel + 3 * macro_width + back_gap + pin_channel + east_gap

    # Build the core around the lane grid, rounded up to whole sites and rows
    grid_x = snap(west_column, SITE_WIDTH)
    grid_y = snap(south_strip, ROW_HEIGHT)
    second_x = snap_up(grid_x + lane_width + channel, SITE_WIDTH)
    second_y = snap_up(grid_y + lane_height + channel, ROW_HEIGHT)
    grid_right = second_x + lane_width
    grid_top = second_y + lane_height
    core_width = snap_up(grid_right + east_column, SITE_WIDTH)
    core_height = snap_up(grid_top + north_gap, ROW_HEIGHT)
    die_width = core_width + 2 * margin
    die_height = core_height + 2 * margin

    # Place the lanes: south row upright, north row mirrored so that every lane's pins face the channel
    lanes = [
        ('SW', margin + grid_x, margin + grid_y, 'R0'),
        ('SE', margin + second_x, margin + grid_y, 'R0'),
        ('NW', margin + grid_x, margin + second_y, 'MX'),
        ('NE', margin + second_x, margin + second_y, 'MX'),
    ]

    # Place the reorder macros: the north row upright, the south row mirrored, read data pins toward the middle gap
    # The read data pins lie at the low end of an upright macro's pin edge, and the read path (the macro's read,
    # then the six-way merge into the reader) is the one that needs the short wires.
    column_x = margin + grid_right + pin_channel
    macro_x = [column_x, column_x + macro_width + back_gap, column_x + 2 * macro_width + back_gap + pin_channel]
    macro_x = [snap_up(x - margin, SITE_WIDTH) + margin for x in macro_x]
    south_y = margin + grid_y
    north_y = margin + snap(grid_top - macro_height, ROW_HEIGHT)
    macros = []
    for x, orient in zip(macro_x, ['MX', 'R180', 'MX']):
        macros.append((x, south_y, orient))
    for x, orient in zip(macro_x, ['R0', 'MY', 'R0']):
        macros.append((x, north_y, orient))

    # Put the lanes' scan ports straight below the lanes' own scan pins, one stretch for each column of lanes
    # A lane's chains end at its channel edge, and the wire to the south edge crosses a lane, where no buffer stands.
    scan_first, scan_last = lef_pin_span(arguments.lane_lef, 'pnc_lane', 'scan_')
    scan_columns = []
    for lane_x in [margin + grid_x, margin + second_x]:
        scan_columns.append((lane_x, lane_x + scan_first - 2.0, lane_x + scan_last + 2.0))

    # Lay out the other pins: ingress west and egress east around the channel, the rest south from the west end
    channel_y = margin + grid_y + lane_height + (second_y - grid_y - lane_height) / 2
    span = (grid_top - grid_y) / 4
    south_x = margin + grid_x
    pins = [
        ('in_*', 'west', channel_y - span, channel_y + span),
        ('out_*', 'east', channel_y - span, channel_y + span),
        ('clk', 'south', margin + 1.0, margin + 2.0),
        ('rst_n', 'south', margin + 2.0, margin + 3.0),
        ('reg_clk', 'south', margin + 3.0, margin + 4.0),
        ('reg_rst_n', 'south', margin + 4.0, margin + 5.0),
        ('csr_*', 'south', south_x, scan_columns[0][1] - 2.0),
        ('scan_*', 'south', scan_columns[0][2] + 2.0, scan_columns[1][1] - 2.0),
    ]

    # Mark the split of the clock trunk at the centre of the lane grid, and measure the branches to the lane clock pins
    split_x = margin + (grid_x + grid_right) / 2
    split_y = channel_y
    clock_x, clock_y = lef_pin_center(arguments.lane_lef, 'pnc_lane', 'clk')
    branches = []
    for name, x, y, orient in lanes:
        pin_y = y + (lane_height - clock_y if orient == 'MX' else clock_y)
        branches.append(abs(x + clock_x - split_x) + abs(pin_y - split_y))
    trunk = (split_y - margin) + (split_x - margin - 1.5)

    # Write the geometry for the floorplan script
    with open(arguments.output, 'w') as out:
        out.write('# Generated by flow/pnc/floorplan.py from %s and %s\n\n'
                  % (arguments.lane_lef, arguments.macro_lef))
        out.write('set die_area {0 0 %.3f %.3f}\n' % (die_width, die_height))
        out.write('set core_area {%.3f %.3f %.3f %.3f}\n'
                  % (margin, margin, margin + core_width, margin + core_height))
        out.write('set lane_slots {\n')
        for slot in lanes:
            out.write('  {%s %.3f %.3f %s}\n' % slot)
        out.write('}\n')
        out.write('set reorder_slots {\n')
        for slot in macros:
            out.write('  {%.3f %.3f %s}\n' % slot)
        out.write('}\n')
        out.write('set scan_columns {\n')
        for column in scan_columns:
            out.write('  {%.3f %.3f %.3f}\n' % column)
        out.write('}\n')
        out.write('set pin_groups {\n')
        for group in pins:
            out.write('  {%s %s %.3f %.3f}\n' % group)
        out.write('}\n')
        out.write('set central_channel {%.3f %.3f %.3f %.3f}\n'
                  % (margin + grid_x, margin + grid_y + lane_height, margin + grid_right, margin + second_y))
        out.write('set clock_split {%.3f %.3f}\n' % (split_x, split_y))

    # Report the main figures
    print('floorplan.py: lane %.3f x %.3f um, reorder macro %.3f x %.3f um'
          % (lane_width, lane_height, macro_width, macro_height))
    print('floorplan.py: west column %.2f, lane grid %.2f x %.2f, east column %.2f, south strip %.2f um'
          % (grid_x, grid_right - grid_x, grid_top - grid_y, core_width - grid_right, grid_y))
    print('floorplan.py: die %.3f x %.3f um, aspect %.2f, %.0f um2'
          % (die_width, die_height, die_width / die_height, die_width * die_height))
    print('floorplan.py: clock trunk %.1f um from the pin to the split at %.2f %.2f um'
          % (trunk, split_x, split_y))
    print('floorplan.py: branches to the lane clock pins %s um'
          % ', '.join('%s %.1f' % (lane[0], length) for lane, length in zip(lanes, branches)))


if __name__ == '__main__':
    main()
