======================================
Run 018: clean rebuild at release 1.0
======================================

Run 018 repeated ``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``
from a clean clone of commit bf1d7d9, the release commit (tag ``v1.0``),
with ``build/`` a link to an empty folder. Between commit 3dc4fcc of run
017 and the release commit only documents and records changed. Global
routing ended with 6,714 tracks of overflow on 4,430 gcell edges and 792
edges short of tracks, as in run 017. The run ended with exit status 0 in
34 minutes::

    FIGURE trunk_on_metal4_metal5 100.00 %
    FIGURE unpadded_pin_dense_cells 0
    FIGURE reserved_track_shapes 0  (power 0, signal 0, pin 0)
    SIGNOFF PASS cumin_mrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its final DEF equals run 017's line for line outside the header, every
project check and view check passed, and the figures that ``--record``
wrote left ``runs/signoff.csv`` unchanged, so the figures of run 017 hold
for the release.
