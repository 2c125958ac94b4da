Tile sign-off
=============

The whole sign-off command ran on the tile of commit 11d95b3 (the tile's floorplan sized with 9%, the
ECO stage repairing shift mode hold first), from the build that CI makes, with three jobs and
``--record``. It took 74 minutes on a loaded machine and gave the tile's first SIGNOFF PASS. Its
figures are in runs/signoff.csv.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 60 s
    PASS  size         2 of 2 items passed, 67 s
    PASS  structure    6 of 6 items passed, 76 s
    PASS  design       14 of 14 items passed, 88 s
    PASS  grid         7 of 7 items passed, 183 s
    PASS  crossings    2 of 2 items passed, 310 s
    PASS  lvs          7 of 7 items passed, 371 s
    PASS  equiv        5 of 5 items passed, 656 s
    PASS  parasitics   3 of 3 items passed, 1439 s
    PASS  electrical   13 of 13 items passed, 1439 s
    PASS  slack        30 of 30 items passed, 1441 s
    PASS  corners      11 of 11 items passed, 1441 s
    PASS  rtl          6 of 6 items passed, 1761 s
    PASS  routing      6 of 6 items passed, 2885 s
    PASS  coverage     3 of 3 items passed, 2950 s
    PASS  power        3 of 3 items passed, 3006 s
    PASS  bench        15 of 15 items passed, 3156 s
    PASS  ir           2 of 2 items passed, 3387 s
    PASS  exceptions   3 of 3 items passed, 3863 s
    PASS  clocks       10 of 10 items passed, 3864 s
    PASS  constrained  19 of 19 items passed, 3864 s
    PASS  sdc          20 of 20 items passed, 3864 s
    PASS  drc          3 of 3 items passed, 4011 s
    PASS  gatesim      24 of 24 items passed, 4030 s
    PASS  mutants      2 of 2 items passed, 4442 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        the design's goal.claimed (21.33) is not judged; this run gives 21.333; no [[goal]] has a b
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The static IR drop is 0.33% on each rail (2.31 mV on VDD, 2.29 mV on VSS) against the tile's 0.4%
share, with the supplies ideal at the tile's M6 pins; the top's grid and bumps add their own share
once the top is routed. The drc check ran the deck on a sample of the die's
windows, as the command does by default.

Whole run on the new machine
----------------------------

The tile was rebuilt from committed files on a new machine for the build of e016b62's flow; its
routed layout reads as before (+5.9 ps setup at SS in the flow's timing). ``signoff run
signoff/tile.toml -j 8 --record --out build/signoff/tile`` on it gave SIGNOFF PASS, 26 checks,
which the top's levels check needs on the same GDS: a partial run of the top, ``--only levels``,
then passed.
