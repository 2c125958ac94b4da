Tile trial synthesis
====================

The first synthesis of the full tile (commit ed77e84 and its follow-ups up to 9a09d9a) was run at
the slow corner (0.63 V, 100 C) with the LVT, RVT and SLVT libraries, the clock at 740.7 ps and
150 ps on the ports. It decided two things: the tile's pipeline had to be reworked, and the tile
count stays at twelve even though the tile is far larger than planned.

Timing
------

With the clock fixed at 740.7 ps, synthesis reported the clock out of reach and missed it by about
250 ps. When one path misses by far, synthesis relaxes the whole clock, so the report hid everything
behind that path. A run with a free period reached 741 ps only at high effort, with no room for
scan flops, derates or placement. The worst paths were all multiply stages:

::

    u_depth.compare_det_q -> u_closest.cross_right_q[4]       +1.6 ps (free period, high effort)
    u_depth.compare_t_q   -> u_closest.cross_left_q[7]        +3.0 ps
    u_depth.depth_det_q   -> u_depth.range_low_q              +3.2 ps

With the tile's own port budgets the far-missing path ran from the tile bus inputs (``tile_id``,
``bus_tile``) through the walk-start decision into ``u_sequencer.op_odd_position_q``, 364 ps short
before repair. We moved the walk-start decision onto registered state and formed every wide product
as Booth digit rows in carry-save form, added once (commits 76c4962, cc3f5a5, e37708f). The tile
then met 740.7 ps in synthesis and reached about 630 ps with the ports' budgets scaled alike.
Latency did not change (302 cycles in the bench).

Size
----

=============================  ==========  =========  ===========
Netlist                        Cells       Registers  Area (um2)
=============================  ==========  =========  ===========
9a09d9a (before the rework)    55,696      6,635
76c4962 and later (flow run)   50,748      6,682      7,578
=============================  ==========  =========  ===========

The statement of work estimates 22,000 cells a tile. The exact arithmetic (a 64 x 44-bit cross
compare in the closest-hit loop and 26 x 44-bit range products, so that ties in t go to the lowest
index exactly) holds about 14,000 partial-product bits, at about 2.5 cells a bit at this clock. So
the tile is about 2.3 times its estimate, and that share is inherent in the specified function.

With the top at about 55,800 cells, the plan's sizing rule (set N so that N tiles plus the top come
nearest 296,000 cells) would give N = 6 (about 360,000 cells). At six tiles a pair takes 256/6 =
42.7 cycles, which fails the specification's throughput goal of 21.34 cycles a pair, set for twelve
tiles. We keep N = 12 (about 665,000 synthesized cells in all), so the planned size is corrected to
the measured one rather than trading away throughput. The locked cell settings (44,000 a tile,
60,000 at the top, each allowed 1.5 times in synthesis) admit both levels as measured.
