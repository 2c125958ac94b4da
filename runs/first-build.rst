First full build at both levels
===============================

The first build of this flow from an empty build folder (commit 6ddbb3d) synthesized both levels,
placed the top, and took the tile through its clock tree, routing and final views. It was the first
time the tile's routed layout went through the whole sign-off command (run from a copy of that
build, 42 checks). It decided two changes: the tile bus loses the inputs that no tile reads, and the
tile gets a timing ECO stage after detailed routing.

Figures
-------

=========================================  ===========  ===========  ===========
Stage                                      Setup (ps)   TNS (ps)     Hold (ps)
=========================================  ===========  ===========  ===========
Tile placed, SS                            +8.5         0            +29.2
Tile after the tree and repair, SS         -18.9        -59.3        +5.2
Tile at global route, SS / FF hold         -15.8                     +2.6
Tile routed, SS (flow's own extraction)    -5.0         -7.9         +6.1
Tile routed, FF                            +58.9        0            -0.5
Top placed, SS (tile's placed views)       +11.4        0            -25.1
=========================================  ===========  ===========  ===========

The tile's tree has 283 buffers for 6,683 sinks, an insertion delay of 260 to 268 ps and 8.1 ps of
skew as the tree builder measures it. Detailed routing left no violations. The top's hold figure is
from before its clock tree, on the scan-in pins of hclk registers in the AHB slave, which sit
closer together than the 75 ps hold uncertainty of hclk allows; no stage of the top repairs hold yet.

The tile's sign-off run
-----------------------

::

    FAIL  structure    5 of 6 items passed
          fail unread_input: 6 unread inputs not listed under [[allow]] what = "unread_input":
          bus_data[253], bus_data[254], bus_data[255], bus_word[0], bus_word[1] and 1 more
    FAIL  slack        27 of 30 items passed
          fail setup/func/SS: -0.001566 ns (at least 0), scan_in[3] to
          u_lane_even.u_direction_z.accumulator_q[20]$_DFFE_PP_/SI; 2 of 13342 endpoints miss
          fail hold/func/FF: -0.000651 ns (at least 0), scan_in[2] to u_buffer.g_slot[1].slot_q[250]$_DFF_P_/SI
          fail hold/shift/FF: -0.000651 ns (at least 0), scan_in[2] to u_buffer.g_slot[1].slot_q[250]$_DFF_P_/SI

The unread inputs were the whole word index and the three top bits of the bus data. Words of a pair
arrive in order and the tile counts them, so the index was never needed, and no beat uses bits 255
to 253. Both went from the tile, the column registers and the dispatcher (commit 00b420e).

The slack misses are all on the chain ports, a few ps each. The flow's own report of the same layout
put the worst setup path on scan_out instead, at -5.0 ps, and sign-off passed that one. These are
left to a timing ECO on the routed database (flow/tile/eco.tcl).

A failed attempt
----------------

We first tried to end each chain on an ungated register next to its scan_out pin, on the idea that
registers behind clock gates get their clock late. That was wrong. After the tree the chosen
register u_sequencer.tag_q was clocked 52 ps after the mean, later than the gated register it
replaced (42 ps), and the global route came out at -32.0 ps, which the detailed route stage refused:

::

    scan_out[1] (output)   385.82  417.86  -32.04 (VIOLATED)
    scan_out[0] (output)   385.82  414.79  -28.96 (VIOLATED)
    Error: detail_route.tcl, 20 timing at global route is not nearly met (slow setup -32.0 ps, fast hold -1.1 ps)

A register's place in the tree, not its gate, sets its clock arrival here, so the chain order went
back to the plain walk by location.
