"""usage: drc_windows.py build/signoff/RUN/drc ... (run with $PYTHON_EXE, which has the klayout module)"""
import glob
import statistics
import sys

import klayout.db as db

# a window's layout is cut with a margin and with whole cells, so its 10 um square is taken from the median
# centre of the layers whose extent stays under 20 um; the count is therefore approximate
window_um = 10.0
drawn = set()
for folder in sys.argv[1:]:
    paths = sorted(glob.glob(folder + "/window*.gds"))
    if not paths:
        sys.exit("drc_windows: no window layouts in %s" % folder)
    found = set()
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        xs, ys = [], []
        for index in layout.layer_indexes():
            region = db.Region(layout.top_cell().begin_shapes_rec(index))
            if region.is_empty():
                continue
            box = region.bbox().to_dtype(layout.dbu)
            if box.width() < 2 * window_um and box.height() < 2 * window_um:
                xs.append((box.left + box.right) / 2)
                ys.append((box.bottom + box.top) / 2)
        if not xs:
            sys.exit("drc_windows: no layer of %s fits a window" % path)
        found.add((int(statistics.median(xs) // window_um), int(statistics.median(ys) // window_um)))
    drawn |= found
    print("%s: %d windows, %d in all so far" % (folder, len(found), len(drawn)))
