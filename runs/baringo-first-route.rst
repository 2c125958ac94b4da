First route of the top
======================

The top's routed stages (``make baringo-cts``, ``baringo-global-route``, ``baringo-route`` and
``baringo-final``) ran for the first time on the placed top of the build at 6ddbb3d, with the
abstract and timing views of that build's routed tile (before the tile's scan-out buffers of
7de12d9). That placement does not route: global routing overflows at the
SRAM pin channel, and no setting of the router moves enough wires out of it. A trial placement with
the pin channel widened from 8.1 to 16.2 um routed globally with no overflow, and the rest of this
record comes from that trial. It decided three things: the SRAM pin channel needs a floorplan
change, the clock nets need their own layers at global routing, and the top's timing cannot be
repaired on the global routes while the band is this full.

Clock tree
----------

The tree drives each tile's clock pin early by the insertion delay of the tile's view (226 to
257 ps at SS, 119 to 135 ps at FF). On the placement as built the tile pins arrive at 376 to 402 ps
at SS and the top's registers at 607 to 622 ps, so the tile registers see their edge about 27 ps
after the top's mean. The clk tree there has 932 buffers, 17 levels at most, and hclk has its own 11
buffers and 73 ps of latency. The long root chain from the west clock pin, four buffers to 126 ps
at FF before the first branch, sets most of the latency.

The SRAMs hang on a branch of their own after the tree. A first version aimed them 60 ps ahead of
the mean register at FF, as the plan asks, from the tree buffer nearest that arrival. It swung
between passes, because a feed far from an SRAM adds up to 60 ps of wire, and some SRAMs ended
500 ps late. The branch now has one buffer in the middle of the column feeding a buffer at each
clock pin, and only the feed is chosen. The branch itself takes 60 to 97 ps, so the earliest feed
within reach gave 16 ps of lead. That lead turned out to be enough:

===============================================  ===========  ===========
SRAM input paths, after the tree, before repair  Hold at FF   Setup at SS
===============================================  ===========  ===========
No lead                                          +24.5 ps
16 ps lead                                       +40.1 ps     -85.8 ps
===============================================  ===========  ===========

The fill data's fan-out trees to ten SRAMs already give the inputs their 55 ps of hold, and setup of
the fill data into SRAMs 8 and 9, at the far end of the column, is what binds. The lead is now
20 ps at FF. The plan's 60 ps would cost those paths about 60 ps more at SS.

The worst path after the tree was req_valid into the clock gate of request queue entry 3, -335 ps
before repair: the gate is clocked 290 ps ahead of its registers at SS, since the tree under it
has five levels, and the input arrives 300 ps after the mean register.

=============================================  ===============  ================
After the tree stage (SS setup / FF hold)      Placement as     Trial, 16.2 um
                                               built            pin channel
=============================================  ===============  ================
After the tree, before repair                  -334.0 / -56.5   -205.0 / -56.6
After repair                                   -59.9 / +6.2     -25.4 / +3.3
TNS after repair                               -184 ps          -47 ps
SLVT share                                     23.3%            12.2%
Cells                                          106,698          99,750
Stage time                                     13 min           20 min
=============================================  ===============  ================

Global routing of the placement as built
----------------------------------------

Global routing stopped on overflow (GRT-0116), 68,995 tracks over at the stage's first setting of
25% less capacity on every layer. The router named the cause::

    [WARNING GRT-1285] 2356 nets must cross the edge of the area from (35.3, 240.0) to
    (44.5, 274.7) um, but at these settings the router counts 1336 tracks across it, so the
    route can't finish. Macros there: u_sram_2.u_macro, u_sram_3.u_macro.

That area is the pin channel beside SRAMs 2 and 3. Even at full capacity the router counts only
1,904 tracks across its edges: M3, M5 and M7 across its 9.2 um top and bottom, and only M6 across
its sides, since the SRAMs block M1 to M4. At full capacity the placed top still overflowed by 7,084 tracks,
almost all within 10 um of the channel in the three lower SRAM rows, and after the tree by 3,369.
The nets there are the fill data (one bus to all ten SRAMs, with its repair trees), the read data of
every SRAM on its way south to the setup unit and the dispatcher, and each channel segment's own
pins; a segment holds up to 1,557 repair buffers. Routing signals on M1 as well left 4,158 tracks
over. A 9.72 um channel between the SRAM column and the tiles, as the plan's outline has it, left
6,137, since it does not widen the pin channel's own edges. The committed global route stage, with
the layer settings below, stops on this placement with 3,569 tracks over after ten minutes.

With the pin channel at 16.2 um (``sram_pin_channel`` in the floorplan script, the die 7.8 um
wider) the placed top overflowed by 25 tracks, its tightest spot now in the band. That width fails
the project's floorplan check, which holds the SRAM gap to 7 to 9 um, and the plan's 8 um channel,
so it stays a trial and is not committed here.

Global routing of the trial
---------------------------

==========================================================  ==========  ===========================
Setting (8_cts of the trial)                                 Overflow    SS setup / hold, FF hold
==========================================================  ==========  ===========================
25% less capacity                                            29,418
10% less capacity                                            1,787
Full capacity                                                22
and trunk nets on M4 to M7 (placement: M6 and M7)            10
and trunk nets on M3 to M7, tile clock nets at normal        0           -342.2 / -126.7 / -134.8
spacing
Clock nets kept to M4 to M7, all other nets free             0           -333.2 / -46.2 / -54.7
==========================================================  ==========  ===========================

At full capacity the last overflows were gcell edges with no horizontal capacity at the tile edges,
where trunk nets that placement held to M6 and M7 stepped from a full channel onto the tiles' M7,
and one tile clock net whose double spacing did not fit among the tile's bus pins. With those
fixed the route had no overflow, but the clock tree's skew on the global routes reached about 250 ps
and hold failed by 127 ps at SS. The band's clock trunks ran on M2 (191 um of the 342 um of guides
of ``clknet_5_3__f_clk``), because placement held the band's data wires to M4 to M7 and the router
gave the clock what was left. Holding the clock to M4 to M7 alone did not move it; with every other
net free of the placement's ranges the trunks went to M4 and M6 and hold came to -46 ps at SS. Setup
then failed by 333 ps on band wires such as ``u_dispatch.bus_data[182]`` to the column 3 register,
where one 420 ps stage is a long M2 wire.

Repair on the global routes overflowed the band both times it ran: with hold repair (8,200 hold
buffers for the tree's skew) by 92 gcell edges, and with setup repair alone by 512. The stage now
routes and keeps the routes.

Detailed routing
----------------

Detailed routing of the trial ran on M2 to M7 with the stage's one-hour limit and stopped after
54 minutes with 388 violations and no unrouted net, so the stage failed and kept the database
under its own name. The count fell from 25,878 after the first pass to 211 after about 45 minutes,
then rose to 949 with the last restarts and antenna cures before it ended. Every violation left
lies in the band between x = 270 and 320 um, below y = 30 um, where the channel between the second
and third tile columns opens into the band:

=========================  =====
Violation                  Count
=========================  =====
Lef58EolKeepOut            156
Short                      87
Lef58SpacingEndOfLine      71
Cut Spacing                41
Corner Spacing             21
Metal Spacing              9
DeadEnd                    2
Cut Short                  1
=========================  =====

The band holds 59% cell area there (342 um2 of 576 um2 between x = 280 and 310 um), mostly the merge
unit and column 1's feet, and its global routes were the tightest of the die (138% of what detailed
routing can fill at (302.1, 10.3) um). The routed wire came to 1,738,309 um with 1,228,941 vias, none
on M1, M8 or M9.

Final stages
------------

The stages after detailed routing were run on the trial's database with its 388 violations, to try
them before a clean route exists. The finish stage placed fill and wrote the final database, DEF
and netlist, and extraction then refused the layout (``RCX-0577: 143 faults of the layout; no
parasitics are kept``, from the 87 shorts), so the stage failed with no SPEF. The GDS merge
streamed the final DEF with the kit's cells and the routed tile's GDS (321 MB, the SRAM cells empty
as allowed, no orphan cell), and the routed picture was drawn. The per-corner timing sessions ran on
placement estimates of that database in place of the SPEF, so their figures say only that the
script works and what the tree looks like at each corner:

======  ========  ========  =========  ====================  ===========
Corner  WNS (ps)  TNS (ps)  Hold (ps)  Tile registers (ps)   SRAMs (ps)
======  ========  ========  =========  ====================  ===========
SS      -52.1     -1,023    +15.8      17.4 ahead            43.0 ahead
TT      +41.4     0         +6.2       12.2 ahead            27.9 ahead
FF      +85.4     0         +3.8       8.9 ahead             19.7 ahead
======  ========  ========  =========  ====================  ===========

The last two columns are the tile registers' edge (pin arrival and the view's insertion) and the SRAM
clock pins, each against the mean arrival at the top's registers.

On the global routes the same database stood at -333.2 ps (SS setup) and -54.7 ps (FF hold), and
the routed wires follow those routes, so extracted timing will be near those figures, not these.

Runs
----

==========================  ==============  ========  ========  =========  ========  =====  ======
Run                         Stage reached   WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC    Cells
==========================  ==============  ========  ========  =========  ========  =====  ======
As built, tree stage        global route    -59.9     -184      +6.2       68,995           106,698
Trial 16.2 um, tree stage   tree            -25.4     -47       +3.3                        99,750
Trial, global routes        global route    -333.2    -177,970  -54.7      0                99,750
Trial, detailed route       detailed route                                           388    99,750
==========================  ==============  ========  ========  =========  ========  =====  ======

WNS is the slow corner's setup and hold the fast corner's, on placement estimates at the tree stage
and on global routes after it. Stage times for the trial: tree 20 minutes (13 on the placement as
built), global route under a minute without repair, detailed route 54 minutes, fill and final
database one minute, GDS one minute.

Open
----

- The SRAM pin channel overflows on the committed floorplan. The change is the floorplan's: a wider
  pin channel (and with it the floorplan check's SRAM gap and the plan's figure), or fewer wires
  through it, for example the dispatcher's choice among SRAMs 3 to 9 made in the column so that one
  256-bit word leaves it.
- The band is full. On the global routes its wires and clock trunks leave the top 333 ps short at
  SS and the tree's skew leaves hold 55 ps short at FF, and repair there overflows it.
- The input budget of req_valid into the request queue's clock gates is short by the gates' early
  clock, 60 ps after repair on the committed placement.
- Crosstalk is not analysed, and the clock tree's non-default spacing is dropped on the tile clock
  nets.
