"""Distinct DRC windows judged over several sign-off draws of the same GDS, an estimate.

usage: $PYTHON_EXE drc_windows.py RUN_FOLDER...

Each whole or --only drc run of signoff clips its windows into RUN_FOLDER/drc/windowN.gds and numbers
them from 0 in every draw, so a window's place is read from its clip instead: the centre of the
smallest extent of any layer, rounded to 1 um. A few windows of one draw can share a place, so the
counts are estimates. Exits non-zero when a folder holds no window or a window holds no shape.
"""
import glob
import sys

import klayout.db as db


def place(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = [top.dbbox_per_layer(index) for index in layout.layer_indexes()]
    boxes = [box for box in boxes if not box.empty()]
    if not boxes:
        sys.exit(f'drc_windows: {path} holds no shape')
    box = min(boxes, key=lambda box: box.area())
    return round(box.center().x), round(box.center().y)


def main(folders):
    if not folders:
        sys.exit(__doc__)
    every = set()
    for folder in folders:
        paths = sorted(glob.glob(f'{folder}/drc/window*.gds'))
        if not paths:
            sys.exit(f'drc_windows: no window in {folder}/drc')
        places = {place(path) for path in paths}
        every |= places
        print(f'drc_windows: {folder}: {len(paths)} windows at {len(places)} places')
    print(f'drc_windows: {len(every)} places in all {len(folders)} draws')


if __name__ == '__main__':
    main(sys.argv[1:])
