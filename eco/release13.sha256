# Release 1.3 as taped out in its base layers: the final DEF and GDS of run 027
# (commit 1321ac3). The GDS digest is taken with the BGNLIB and BGNSTR dates
# zeroed (scripts/gds_digest.py), so a rebuild at another time compares equal.
e85918bc98a0ece0ee5c43c8bdfbd7b9b4e100da14da10465a44be68691a5dde  6_final.def
4f20494e5413364b3ab5ac4eedac7ce22c3efc8a5ec377a3c1ef3bfc82b0c8b8  6_final.gds
