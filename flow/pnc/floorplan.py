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


def setting_text(name):
    return os.environ[name].strip()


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
    shared_channel = setting('PNC_MACRO_SHARED_CHANNEL')
    back_gap = setting('PNC_MACRO_BACK_GAP')
    east_gap = setting('PNC_EAST_GAP')
    lane_columns = int(setting('PNC_LANE_COLUMNS'))
    lane_rows = int(setting('PNC_LANE_ROWS'))
    macro_columns = int(setting('PNC_MACRO_COLUMNS'))
    macro_rows = int(setting('PNC_MACRO_ROWS'))
    row_gap = setting_text('PNC_MACRO_ROW_GAP')
    if lane_columns * lane_rows != 4 or lane_rows % 2:
        sys.exit('floorplan.py: %d x %d lanes; four lanes in rows that pair up are needed' % (lane_columns, lane_rows))
    if macro_columns * macro_rows != 6:
        sys.exit('floorplan.py: %d x %d reorder macros; six are needed' % (macro_columns, macro_rows))

    # Give each macro column its pin side, the first as PNC_MACRO_FIRST_FACES says and the others in turn
    # Two columns whose pins face each other share a channel, and two whose backs meet stand back_gap apart.
    # The first column has a channel ahead of it for its pins or, facing east, for the logic beside the lanes,
    # and a last column that faces east has one after it.
    first_east = setting_text('PNC_MACRO_FIRST_FACES') == 'east'
    faces_east = [(column + first_east) % 2 == 1 for column in range(macro_columns)]
    gaps_after = []
    for column in range(macro_columns):
        if column == macro_columns - 1:
            gaps_after.append(pin_channel if faces_east[column] else 0.0)
        else:
            gaps_after.append(shared_channel if faces_east[column] else back_gap)
    east_column = pin_channel + macro_columns * macro_width + sum(gaps_after) + east_gap

    # Build the core around the lane grid, rounded up to whole sites and rows
    grid_x = snap(west_column, SITE_WIDTH)
    grid_y = snap(south_strip, ROW_HEIGHT)
    column_x = [grid_x]
    for column in range(1, lane_columns):
        column_x.append(snap_up(column_x[-1] + lane_width + channel, SITE_WIDTH))

    # Narrow the channels between lane columns to whole strap pitches, where PNC_LANE_COLUMN_STEP asks for it
    # The upper straps keep the lanes' pin pitch, so lane columns a whole number of pitches apart meet the grid
    # at the same places, and the supply pairs across the west lanes' middle also cross the east lanes' middle.
    if os.environ.get('PNC_LANE_COLUMN_STEP', '').strip():
        step = setting('PNC_LANE_COLUMN_STEP')
        for column in range(1, lane_columns):
            pitches = math.floor((lane_width + channel) / step + 1e-6)
            column_x[column] = column_x[column - 1] + pitches * step
    row_y = [grid_y]
    for row in range(1, lane_rows):
        row_y.append(snap_up(row_y[-1] + lane_height + channel, ROW_HEIGHT))
    grid_right = column_x[-1] + lane_width
    grid_top = row_y[-1] + lane_height
    core_width = snap_up(grid_right + east_column, SITE_WIDTH)
    core_height = snap_up(grid_top + north_gap, ROW_HEIGHT)
    die_width = core_width + 2 * margin
    die_height = core_height + 2 * margin

    # Place the lanes row by row from the southwest: even rows upright, odd rows mirrored top to bottom
    # Each pair of rows faces one channel with its pins, and no lane is flipped left to right.
    lanes = []
    for row in range(lane_rows):
        for column in range(lane_columns):
            name = 'R%dC%d' % (row, column)
            lanes.append((name, margin + column_x[column], margin + row_y[row], 'MX' if row % 2 else 'R0'))

    # Place the reorder macros, row by row from the south and west to east in each row
    # The read data pins lie at the low end of an upright macro's pin edge, and the read path (the macro's read,
    # then the six-way merge into the reader) is the one that needs the short wires. So rows in the south half
    # are mirrored top to bottom and the others upright, which turns every row's read data pins toward the
    # middle of the block. Rows spread over the lane grid's height, or stack with a gap around its middle.
    macro_x = []
    x = margin + grid_right + pin_channel
    for column in range(macro_columns):
        macro_x.append(snap_up(x - margin, SITE_WIDTH) + margin)
        x += macro_width + gaps_after[column]
    if row_gap == 'spread':
        gap = (grid_top - grid_y - macro_rows * macro_height) / (macro_rows - 1)
        block_y = grid_y
    else:
        gap = float(row_gap)
        block_y = (grid_y + grid_top) / 2 - (macro_rows * macro_height + (macro_rows - 1) * gap) / 2
    macros = []
    for row in range(macro_rows):
        y = margin + snap(block_y + row * (macro_height + gap), ROW_HEIGHT)
        mirrored = row < macro_rows // 2
        for column in range(macro_columns):
            orient = {(False, False): 'R0', (False, True): 'MY', (True, False): 'MX', (True, True): 'R180'}[
                (mirrored, faces_east[column])]
            macros.append((macro_x[column], y, orient))

    # Put the lanes' scan ports straight below the lanes' own scan pins, one stretch for each column of lanes,
    # or straight above them for the lanes that PNC_SCAN_NORTH_LANES names
    # A lane's chains end at its channel edge, and the wire to the edge crosses one lane, where no buffer stands.
    # Lanes further from the south edge than one lane take the north edge, so that no wire crosses two.
    scan_first, scan_last = lef_pin_span(arguments.lane_lef, 'pnc_lane', 'scan_')
    north_lanes = [int(lane) for lane in setting_text('PNC_SCAN_NORTH_LANES').split()]
    scan_columns = []
    scan_stretches = []
    for column, x in enumerate(column_x):
        lane_x = margin + x
        scan_columns.append((lane_x, lane_x + scan_first - 2.0, lane_x + scan_last + 2.0))
        for side in ('south', 'north'):
            indices = [row * lane_columns + column for row in range(lane_rows)
                       if (row * lane_columns + column in north_lanes) == (side == 'north')]
            if indices:
                scan_stretches.append((side, ' '.join(str(index) for index in indices),
                                       lane_x + scan_first - 2.0, lane_x + scan_last + 2.0))

    # Lay out the other pins: ingress west and egress east around the grid's middle, over half its height,
    # the rest south from the west end. The top's own scan ports take the stretch after the first lane column's.
    middle_y = margin + (grid_y + grid_top) / 2
    span = (grid_top - grid_y) / 4
    south_x = margin + grid_x
    top_scan_end = scan_columns[1][1] - 2.0 if len(scan_columns) > 1 else margin + grid_right
    pins = [
        ('in_*', 'west', middle_y - span, middle_y + span),
        ('out_*', 'east', middle_y - span, middle_y + span),
        ('clk', 'south', margin + 1.0, margin + 2.0),
        ('rst_n', 'south', margin + 2.0, margin + 3.0),
        ('reg_clk', 'south', margin + 3.0, margin + 4.0),
        ('reg_rst_n', 'south', margin + 4.0, margin + 5.0),
        ('csr_*', 'south', south_x, scan_columns[0][1] - 2.0),
        ('scan_*', 'south', scan_columns[0][2] + 2.0, top_scan_end),
    ]

    # Measure the clock trunk from the pin up the west column to the lanes' middle, and east to the grid's middle
    # The clock tree script finds the split and the branches from the lane clock pins themselves.
    clock_x, clock_y = lef_pin_center(arguments.lane_lef, 'pnc_lane', 'clk')
    split_x = margin + (grid_x + grid_right) / 2 if lane_columns > 1 else setting('PNC_TRUNK_X')
    pin_ys = []
    for name, x, y, orient in lanes:
        pin_ys.append(y + (lane_height - clock_y if orient == 'MX' else clock_y))
    split_y = (min(pin_ys) + max(pin_ys)) / 2
    trunk = (split_y - margin) + (split_x - margin - 1.5)
    branches = []
    for (name, x, y, orient), pin_y in zip(lanes, pin_ys):
        branches.append(abs(x + clock_x - split_x) + abs(pin_y - split_y))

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
        out.write('set scan_stretches {\n')
        for stretch in scan_stretches:
            out.write('  {%s {%s} %.3f %.3f}\n' % stretch)
        out.write('}\n')
        out.write('set pin_groups {\n')
        for group in pins:
            out.write('  {%s %s %.3f %.3f}\n' % group)
        out.write('}\n')

    # Report the main figures
    print('floorplan.py: lane %.3f x %.3f um, reorder macro %.3f x %.3f um'
          % (lane_width, lane_height, macro_width, macro_height))
    print('floorplan.py: %d x %d lanes, %d x %d reorder macros with %s um between rows'
          % (lane_columns, lane_rows, macro_columns, macro_rows, '%.2f' % gap))
    print('floorplan.py: west column %.2f, lane grid %.2f x %.2f, east column %.2f, south strip %.2f um'
          % (grid_x, grid_right - grid_x, grid_top - grid_y, core_width - grid_right, grid_y))
    for index in range(1, len(column_x)):
        print('floorplan.py: channel %.2f um between lane columns %d and %d'
              % (column_x[index] - column_x[index - 1] - lane_width, index - 1, index))
    for index in range(1, len(row_y)):
        print('floorplan.py: channel %.2f um between lane rows %d and %d'
              % (row_y[index] - row_y[index - 1] - lane_height, index - 1, index))
    print('floorplan.py: die %.3f x %.3f um, width to height %.3f, height to width %.3f, %.0f um2'
          % (die_width, die_height, die_width / die_height, die_height / die_width, die_width * die_height))
    print('floorplan.py: clock trunk %.1f um from the pin to the split at %.2f %.2f um'
          % (trunk, split_x, split_y))
    print('floorplan.py: branches to the lane clock pins %s um'
          % ', '.join('%s %.1f' % (lane[0], length) for lane, length in zip(lanes, branches)))


if __name__ == '__main__':
    main()
