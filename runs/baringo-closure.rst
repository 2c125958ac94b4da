Top closure: the word register, estimates from the extraction rules and repair after routing
=============================================================================================

The routed top of the top's route record (the flow of 671d96b) missed setup by 89.4 ps at SS and
hold by 27.8 ps at FF, with its sign-off open on slack, electrical, rtl, constrained and ir. This
record follows the runs that came after it, each on a build of the commit named. Setup and TNS are
at SS, hold at FF, in ps, all with eight threads.

Where the routed top's time went
--------------------------------

The layout tool's report of failing paths on the routed top, by register, at SS:

=======================================  =====================================================
u_dispatch.bus_data to u_column_3        -55.8 after the trial repair below; 449 um from the
                                         bus register, which stood at (75.2, 125.3) um in the
                                         SRAM column, to column 3's foot; 353 ps in buffers and
                                         236 ps in wire, where the best wires would take 149 ps
                                         (1,306 ps a millimetre against 331); -58.2 ps of skew
u_dispatch.next_valid to SRAM 8's        -42.5; 473 um, -64.5 ps of skew (the SRAMs' early
address                                  branch)
=======================================  =====================================================

The slow wires came from buffers sized for the wrong wires: the repairs before routing had timed
the band's long nets on the platform's flat values per layer. The same routed top, timed four ways:

===========================================  ==========  ===========  =====================
Parasitics                                   Worst       TNS          Bus to column 3, bit
                                                                      171
===========================================  ==========  ===========  =====================
Placement estimate, the platform's values    -19.7       -131         +90.9
Placement estimate, the extraction rules     -92.9       -4,754       +6.8
Global-route estimate, the extraction rules  -150.3      -12,899      -141.7
Extraction                                   -89.4       -4,164       -89.4
===========================================  ==========  ===========  =====================

From SRAM 8's read register through the word's OR and the bus register's select the path took
678 ps, -85.2 ps of slack.

Trial: repair on the routed top (c80914d)
-----------------------------------------

The layout tool's repair in judged rounds on the routed top of 671d96b's flow, functional mode
only, took 854 s: setup -89.4 to -55.8, TNS -4,164 to -754, hold -27.8 to -0.1, 1,541 cells added,
no router violation. A round with 1,840 new repeaters reached -307.1 and was undone. Evening out the
clock tree on the routed top first was undone too (setup -110.4). The bus paths did not close.

The word register at the SRAM column's foot (750d7e2)
-----------------------------------------------------

The word of SRAMs 3 to 9 is registered where their OR ends, and the dispatcher takes it a cycle
later: the bench passes all twelve runs, latency 303 cycles (302 before, budget 305 of 310),
21.333 cycles a pair.

Estimates from the extraction rules (691b5c4) and the router's second call (555d223)
-------------------------------------------------------------------------------------

Every timing stage of the top now estimates its wires from the kit's extraction rules. The first
build with them was of 129b75d's flow with the clock tree stage's legalization of d0e1466; its clock
tree stage read the tile chain inputs' false path in an earlier form, written to the tile pins:

===========================================  ================================================
Placed, after repair                         +2.9 setup
Clock tree stage, after repair               -47.7 setup (u_fill.u_hold_gate.u_icg/ENA),
                                             +5.9 hold, SLVT 9.8%, 99,216 instances
Global route                                 -140.0 setup, TNS -9,715, -26.9 hold
Detailed route, first call                   77 violations after seven rounds, over the SRAMs'
                                             pin edges (most over u_sram_3); the mending pass
                                             left 76, and the stage failed
Detailed route, second call                  0 violations in 52 s
===========================================  ================================================

The tile chain ports (d8a65b2, 129b75d)
---------------------------------------

The tile's views now carry its chain arcs, so that the top's sign-off times the tile chain ports in
shift mode (48 were unconstrained). Read through them in functional mode, the tile chain outputs
timed as functional paths of up to 2.2 ns, and the chain inputs into the tiles at -570 ps after the
clock tree (-80 ps after its repair, on u_tile_11/scan_in[0]): the outputs are held low by case
analysis at the tile pins, which is what the tiles' gates do with scan_en low, and the inputs are
false paths in functional mode, with the reason in the constraints.

With the ports handled so, the SRAM channel's VSS straps and the clock tree stage's legalization
clear of the channels (the build of 275d281's flow):

===========================================  ================================================
Placed, after repair                         +8.1 setup
Clock tree stage, after repair               -5.1 setup, +6.0 hold, SLVT 16.9%, 100,703
                                             instances
Global route                                 -94.8 setup, TNS -2,981, -10.9 hold
Detailed route                               57 violations after the first call, none after
                                             the second
Repair after routing, shift mode             hold -97.4 to -3.2 in two rounds, then 40 rounds
                                             on slew and load (108,560 instances)
Repair after routing, functional mode        began at -1,645 setup: the session still held
                                             rst_n's shift-mode input delay; stopped
===========================================  ================================================

The routed repair now mends only hold in shift mode, and each mode has a session of its own
(4697b5b). The tile chain output ports had no buffers (the port buffer pass skips ports under case
analysis) and slews of up to 4.1 ns in shift mode; they now get one by hand (4a37dfd).

The routed top (the flow of 2f10f36)
------------------------------------

The build of 275d281's flow up to the detailed route (the stages before the repair read the same
files at 2f10f36), then the repair in one session for each mode, the finishing stage and the
timing sessions of one corner each:

===========================================  ================================================
Placed cells                                 72,284 at the top, without taps (77,330 before);
                                             12 x 53,845 + 72,284 = 718,424 counted the plan's
                                             way
Repair after routing, shift mode             hold -97.4 to +4.2 in two rounds, no router
                                             violation, 101,105 instances
Repair after routing, functional mode        -65.3 setup (TNS -983) at its start; one round
                                             kept, nine undone (one at -384.0 and one at -91.6,
                                             most of whose cells did not route); 101,447
                                             instances, no router violation
Extracted, SS                                -49.6 setup (TNS -415.7), +18.7 hold
Extracted, TT                                +49.4 setup, +10.3 hold
Extracted, FF                                +97.8 setup, -0.6 hold (TNS -9.2)
Clock at SS                                  top registers 513.5 to 611.3 ps (97.9 spread,
                                             mean 542.8, was 623.2); tile registers 13.8 ps
                                             before the top's mean; SRAM clock pins 15.1 ps
                                             ahead of it
Routed target check                          49.5% utilization, SLVT 16.9% of 87,000 cells,
                                             32 tie cells in the channels (40 logic cells
                                             before)
===========================================  ================================================

The worst paths at SS on the extraction:

=============================================================  =========
u_dispatch.bus_data[50] to u_column_3.column_bus_data[50]      -49.6
scan_in[55] to u_column_3.column_bus_data[196] (SI)             -36.0
u_dispatch.bus_tile[0] to u_column_3.u_bus_gate.u_icg           -22.4
u_dispatch.bus_data[12] to u_column_3.column_bus_data[12]      -20.3
u_setup.exponent_copy[3][4] to u_setup.out_beat0[231]          -19.3
=============================================================  =========

At the functional repair's start the tool's report put the bus path's wire at 348 ps and its
buffers at 263 ps, where the best wires would take 143 ps, with 54 ps of skew against it: the bus
register still stands in the SRAM column, about 450 um from column 3's feet, and the band is too
full for the repair to rebuild those wires. The second path is a top chain input timed in
functional mode, which reaches only its first flop's SI pin, as the tile chain inputs do that the
constraints now take out of functional timing; the same reason would serve it, in a build that the
session did not leave time for.

On the same routed netlists (make scan-shift-top four-state VERIFY_LAYOUT=routed): the scan shift
through all 64 chains passes (16,384 bits over 2,301 cycles, none wrong), and so does the four-state
run (415 clk and 123 hclk samples of the control outputs, 4 results, 5 reads, no unknown).

The tile bus relay and the chain ports (313cebc to 3b00ec6)
-----------------------------------------------------------

The build of 2f10f36's flow left four items open at sign-off that its reports could name: the tile
bus across the band (-49.6 ps), a top chain input timed in functional mode (-48.9 ps at sign-off),
slews of up to 1.058 ns on scan_en's tree and the tile chain outputs' wires, and the port skew of
gated branches (67.1 ps against 37.0). One build answered them all: the tile bus relay in the RTL
(313cebc), the false path on every chain input (abb784e), buffers on the tile chain ports
(0a4780f), estimates made again with the case analysis lifted before the clock tree stage's slew
repair, and clock gates moved to earlier tree nets (b429db5), and hold mended to 10 ps after routing
(3b00ec6).

Why the slew repair had missed scan_en: the clock tree stage lifted the case analysis but kept
estimates made while those nets were constant, which gave them no wire. The same database (the
clock tree stage of 2f10f36's flow, rebuilt here) estimated again with the case analysis lifted
read 1.739 ns at u_column_3.pair_credit[0]/SE, driven by a BUFx3 at (76.4, 6.8) um with 21 loads
from x 76 to 496 um, and 0.77 ns at u_tile_11/scan_out[2]; the layout tool's violator list had been
empty before.

The global routes of the rebuilt top, each from the same synthesis of 313cebc:

===========================================  ================================================
First build (gates moved after the SRAM      global route overflowed on 6 gcell edges at the
branch)                                      pin edges of SRAMs 2 and 3 (y 240 to 247 um),
                                             tightest 139%; stopped before detailed routing
Rows cut out of the gaps between SRAM rows   16 edges, the same place (145%); the SRAM branch
                                             came out 14.9 ps behind the registers and the
                                             lower pin channel took 450 hold buffers
The same with the gates moved first          13 edges (144%); SRAMs 13.7 ps behind
Gaps kept, gates moved first (b429db5)       no overflow, tightest 135%; detailed route 0
                                             violations
===========================================  ================================================

The guides of the overflowing routes showed 153 nets on M6 across SRAM 2's pin edge between y 239
and 250 um: SRAM 2's read data bound for the setup unit's gates below SRAM 0 (x about 24 um), and
read data of SRAMs 3, 5 and 6 detoured over SRAM 2 from the full pin channel. The channel stands at
about 90% of its tracks there (2,120 nets across 2,359 tracks), so small changes of placement decide
whether it routes; the gap rows were not the cause and stay.

The routed top of 3b00ec6's flow, extracted:

===========================================  ================================================
Repair after routing, shift mode             hold to +19.4 at SS and +10.1 at FF, no router
                                             violation
Repair after routing, functional mode        311 endpoints missing setup at its end, 509
                                             at its start, worst -86.3 at SS; five of its
                                             rounds undone by its own judgement
Extracted, SS                                -86.3 setup, +19.3 hold
Extracted, TT                                +50.5 setup, +15.0 hold
Extracted, FF                                +113.6 setup, +10.0 hold
Clock at SS                                  top registers 563.7 to 631.8 ps (68.1 spread,
                                             mean 588.1); tile registers 25.1 ps before the
                                             top's mean; SRAM clock pins 6.7 ps ahead of it
Cells                                        86,689 at the top after routing, with 22 macros
Routed target check                          49.1% utilization, SLVT 10.2% of 86,689 cells,
                                             32 tie cells in the channels
===========================================  ================================================

The worst paths at SS on the extraction:

=============================================================  =========
u_relay.relay_data[93] to u_column_3.column_bus_data[93]        -86.3
u_relay.relay_data[22] to u_column_3.column_bus_data[22]        -78.8
u_dispatch.order_full_held to u_merge.head[26]                  -77.6
u_setup.exponent_copy[3][1] to u_setup.out_beat1[117]           -74.0
u_dispatch.order_full_held to u_merge.head[31]                  -74.0
=============================================================  =========

Hold is met at every corner in the flow's timing. Setup is worse than before, and the cause is the
clock tree, not the wires: on the worst path the relay register sees the clock at 664.8 ps (late,
with the 5% derate) and column 3's foot at 528.5 ps (early), 136 ps apart, where its data takes
654 ps. The relay's gate, moved at the clock tree stage from -15.3 to -1.4 ps off the mean on the
estimates, came out the latest branch once routed (631.8 ps, 43.7 after the mean), and the gates
hung on higher tree nets made the whole tree deeper (mean 588.1 ps, was 542.8), so that the derates
cost more on every path. Moving gates on placement estimates is therefore not kept as a fix of the
port skew: the next build should leave the gates where the tree builder puts them, or move them
only within a short reach and judge the move on the global routes.

The tree without gate moves, M7 pairs over the tile middles, the SRAM branch at SS (8f37739, 9d86cc3)
-----------------------------------------------------------------------------------------------------

Three builds of the top on the relay's RTL, each from the same synthesis and the same routed tile,
tried what the build of 3b00ec6's flow had left open: slack, slew and the static drop.

The first build dropped the gate moves and let the layout tool even out the standing tree before the
SRAM branch was hung. Its routed top still spread the clock over 129.1 ps at SS (514.7 to 643.8 ps):
the relay's registers came out up to 49.8 ps after the mean, the dispatcher's staging registers up
to 65.7 ps and the request queue's up to 37.9 ps, and the SRAM branch, aimed 20 ps ahead at FF on
placement estimates, came out 45.6 ps ahead at SS. A partial sign-off run of it (``--only
power,ir,slack,electrical,clocks``) read::

    OPEN  slack   setup/func/SS: -0.084702 ns, u_relay.relay_data[39] to
                  u_column_3.column_bus_data[39]; 124 of 38849 endpoints miss, by 3.022 ns in all
    OPEN  electrical  slew/func/SS: 44 pins over; worst remap73312/B2 0.606 ns (at most 0.32)
    PASS  clocks  16 of 16 items passed
    OPEN  ir      drop/VDD: 1.6697 %, 11.7 mV at u_tile_1 (242.568, 90.537)
                  drop/VSS: 1.8624 %, 13 mV at u_tile_8 (130.68, 368.253)

The drop analysis' own files showed why the tiles read worst. It feeds each tile's current into
every one of its M6 supply straps at the tile's middle (1.85 mA a strap on VDD), and the M7 straps,
10.8 um apart for each net, crossed those straps 5.78 and 5.02 um either side of the middle of
u_tile_1: 0.93 mA through some 7.6 ohm of 0.288 um M6 on each side, about 7 mV, where the top's own
cells read 1.7 to 1.9 mV on average. The M7 straps now run in pairs at a tenth of the tile pitch
(11.189 um), one strap of each net 0.2 um either side of every tile middle, which keeps the same
share of M7 for power and is checked in the power stage.

Two further trials on the first build's routed database did not stay. The tool's evening of the
routed tree took setup from -77.3 to -64.8 ps but hold at FF to -9.8 ps, and the repair after
routing with scan_en's case analysis lifted for a slew pass in shift mode ended at -2,113.8 ps of
setup with test_mode lifted too, and at -1,811 ps with scan_en alone (24,000 pins at or over a
limit), so the shift session mends hold alone as before and the clock tree stage's repair of the
held nets takes a 40% slew margin in place of 15%.

The second build had the new grid, the SRAM branch aimed 10 ps ahead at FF and the 40% margin. The
SRAMs came out 63.0 ps ahead of the mean at SS and their addresses missed setup by up to 106.9 ps;
a partial run on it read ``ir`` passing (VDD 1.32%, VSS 1.558%, worst at SRAM 8 in the west column
at 10.9 mV) and 10 slew pins at SS (worst 0.487 ns). The third build (9d86cc3) aims the SRAM branch
at the slow corner's mean with no lead.

===========================================  ============  ============  ============
Routed top, flow's extraction                 first build   second build  third build
===========================================  ============  ============  ============
Setup at SS (ps)                              -77.3         -106.9        -53.8
TNS at SS (ps)                                -2,738        -14,064       -5,033
Hold at SS / FF (ps)                          +21.9 / +10.1 +10.4 / +3.9  +11.0 / +3.6
Clock spread at SS, top registers (ps)        129.1         142.6         90.4
SRAM clock pins ahead of the mean at SS (ps)  45.6          63.0          -8.1
Cells after routing                           100,200       105,149       105,201
===========================================  ============  ============  ============

On the third build the worst paths run from the dispatcher's ``next_valid`` into the addresses of
SRAMs 8 and 9 (-53.8 ps, 621.2 ps of launch clock against 532.6 at the SRAM), the dispatcher's bus
data (-40.4 ps) and the setup unit's beat 1 (-39.5 ps). The SRAM address path crosses the die
through some twenty cells, so it wants a register nearer the SRAM column, an RTL change that this
build did not make.

Upper SRAM rows late, small leaf clusters, and ECOs on the routes (9725587, b8f5ab9)
-----------------------------------------------------------------------------------

Every build in this section starts from the same synthesis and placement as 9d86cc3's flow and
differs from the clock tree stage on. Thread count 8 throughout.

What the sign-off run of 9d86cc3's build said, read against the flow's own timing:

- The flow's timing read with sign-off's parasitics (``parasitics/SS.spef`` of that run) in place of
  its own gave setup -70.5 ps at SS and TNS -5,700.6, as sign-off did; with its own, -53.8 and
  -5,033.3. Hold at FF: sign-off -2.3 ps, the flow's repair +3.6 ps. Sign-off's extraction reads
  the routed top worse, so the repair after routing now asks 15 ps of setup (was 3).
- The addresses of SRAMs 4 to 9 (the upper three rows) missed setup by 31 to 54 ps at SS, while
  those SRAMs' read data had 99 to 357 ps to spare and their inputs 76 to 107 ps of hold at FF. The
  two lower rows' write data from the fill writer had only 10 to 28 ps of hold.
- The request queue's gated branches sat 23.8 ps (entry 1) and 14.8 ps (entry 2) after the port
  registers' mean at SS in the flow's timing, 41.0 ps at sign-off. Moving entry 1's and 2's gates
  one tree level up on the routed database (a probe, rerouted and extracted) took the farthest port
  register from 33.6 to 27.7 ps at SS and hold at FF from +10.0 to +2.1 ps.
- The clock slew of 74 ps at TT was on a leaf of the dispatcher's first staging entry that reached
  from (67, 79) to (107, 18) um.

Build A (flow not committed): the upper rows' SRAM branch aimed 60 ps after the registers' mean,
15 ps margins after routing, and the gate moves in the functional repair. The branch's second pass
came out 24.4 ps short of its aim (its delay had changed with the feed), two gates moved (the
farthest port register from 29.9 to 27.3 ps at SS), and the repair ended at -34.0 ps, TNS -1,011,
hold +14.3 ps at FF. Its extraction read 48 pins over the slew limit.

Build B (9725587): as A, with the SRAM branch fed from the best of up to four measured passes and
the tree's leaf clusters held to 60 um. The tree builder's own skew fell from 33.5 to 16.1 ps (mean
latency at placement 553 ps, was 517), setup after the clock tree stage's repair from -19.1 to
-4.2 ps, and the routed port registers came within 17.8 ps of their mean at SS and 17.9 at FF, so
no gate moved. The build in ``build/`` from the same commit gave a byte-identical ``final.def``.

======================================  =================  =================  =================
Routed top                              9d86cc3            build A            9725587 (B)
======================================  =================  =================  =================
Setup at SS, flow (ps)                  -53.8              -34.0 (repair)     -13.8
TNS at SS, flow (ps)                    -5,033             -1,011 (repair)    -17.1
Hold at FF, flow (ps)                   +3.6               +14.3              +15.0
Port registers from the mean, SS        33.6               27.3               17.8
Sign-off setup at SS (ps)               -70.5 (227 ends)   not run            -14.0 (2 ends)
Sign-off hold (ps)                      -2.3               not run            +9.9
Sign-off clocks                         fail               not run            pass (28.0 ps)
Sign-off slew pins at SS                9                  not run            79
======================================  =================  =================  =================

Sign-off on B (``--only slack,clocks,electrical``): clocks passed every item (port skew 28.0,
24.0 and 21.8 ps at SS, TT and FF against 37.0; clock slew 44.3 ps at TT), and the pending row for
it failed as stale. Two setup ends missed: ``fill_valid`` into the fill writer's hold gate enable
(-14.0 ps; the gate's clock stands 192 ps ahead of its registers and its setup was 77 ps at a 50 ps
enable edge) and ``fill_data[52]`` into ``u_fill.sram_wdata[52]`` (-3.0 ps, behind five hold
buffers). Slew failed on 79 pins (worst ``rebuffer7612/A`` 0.601 ns): the tool's repair on routes
had undone the rounds that buffered them, as each lost setup against the 15 ps margin.

Trials on B's routed database (probes, not kept as run):

- A plain slew and setup repair on the extracted top re-planned the design from estimates: 9,180
  buffers in 7,894 nets, 2,384 setup ends, 37,093 nets to route again and over 180,000 router
  violations in the first passes. Stopped.
- A buffer halfway between driver and loads on each net over the slew limit, only the new buffers
  legalized and only the changed nets routed again: 130 pins over (both corners) down to 0, 97
  nets buffered, setup -5.7 to -8.2 ps on the repair's extraction, no router violation. Kept as
  ``routed_eco.tcl``.
- Delaying the fill writer's hold gate with a buffer of its own in front: BUFx4 moved it 44 ps (its
  registers to 40.6 ps after the port registers' mean), BUFx2 36 ps (34.6), BUFx12f 32 ps (29.4),
  each too late for the 37.0 ps limit once sign-off's 10 ps more is counted. No tree net within
  40 um had an edge near 20 ps later (the nearest were 16.4 ps before and 1.4 and 32.8 ps after).
  A BUFx12f fed from the net 16.4 ps before the gate's own moved it 15.6 ps: enable slack -5.7 to
  +9.8 ps, farthest port register 18.3 ps. Kept in ``gate_moves.tcl``.

Build E (b8f5ab9): B with the slew ECO and the enable move after the first functional repair, a
second functional repair after them, and hold mended to 10 ps (15 had padded the fill data inputs
into their setup). The second repair ran 46 rounds, most of them on limits, and ended at +1.2 ps on
its selective extraction; the finishing stage's full extraction read -5.2 ps.

======================================  =================
Routed top, b8f5ab9 (E)                 flow's extraction
======================================  =================
Setup at SS (ps)                        -5.2 (res_data outputs)
TNS at SS (ps)                          -25.8
Hold at SS / FF (ps)                    +12.0 / +9.2
Setup at TT / FF (ps)                   +92.4 / +143.3
Clock at SS, top registers (ps)         550.9 to 636.6, mean 574.6
SRAM clock pins after the mean at SS    36.0 ps on average (lower rows near it, upper rows later)
Tile registers before the mean at SS    15.7 ps
Cells at the target check               93,792, SLVT 9.1%, 51.8% utilization
======================================  =================

A partial sign-off run on E (``--only slack,electrical``) read setup -5.1 ps at SS on 23 fill data
inputs into ``u_fill.sram_wdata`` (-0.038 ns in all), hold +6.7 ps, and 4 slew pins at SS (worst
``rebuffer6747/A`` 0.336 ns, and two relay SE pins on scan_en's tree, which the functional session
holds constant and so does not see). The fill data path of the worst end carries two hold buffers
(117 ps at SS) from before the final clock, while its hold at FF is now +49.2 ps; no step takes
spare hold buffers out yet. The whole sign-off run of E is in runs/baringo-signoff.rst.

Threshold-voltage, clock-gate and slew ECOs after the repair (dfa5bb3)
---------------------------------------------------------------------

The flow of dfa5bb3 is E's with three steps after the second functional repair, on the same
synthesis, placement, tree and routes. Thread count 8.

What the partial sign-off run of E said, read against the flow's own timing of the same layout
(``u_fill.sram_wdata[161]``, ``fill_data[161]`` in, at SS):

======================================  ==============  ==============  ==============
Part of the path (ps)                   flow, own RC    flow, SPEF      sign-off
======================================  ==============  ==============  ==============
Launch reference register's clock       610.9           619.1           622.9
Data path from the port                 262.6           268.3           268.2
Capture clock                           546.1           551.4           551.3
Slack                                   +7.7            -1.3            -5.1
======================================  ==============  ==============  ==============

"flow, SPEF" is the flow's timing with sign-off's ``parasitics/SS.spef`` read in place of its own
extraction. Sign-off's extraction reads the clock to the register that the port budget counts from
8.2 ps later and the data path 5.6 ps longer; the rest (3.8 ps) is that the constraints' helper
picks another reference register in each timing. The fill writer's write data registers
(``u_fill.u_hold_gate``, 256 registers) are as short on their outputs to the SRAMs as on their
inputs: the flow read their inputs at +5.2 ps, their outputs at +10.1 ps and their input hold at
+10.2 ps, so a later clock for them would gain nothing. Their gate's enable, from ``fill_valid``,
read +5.9 ps.

Trials on E's routed and repaired database (probes, each the steps as then written):

- Every combinational cell on a path under 25 ps taking its SLVT twin (no wire moves; a cell goes
  back where hold at its outputs falls under 10 ps): 968 ends, 2,987 cells on their paths, 2,942
  changed and 45 kept back, SLVT from 9.1% to 12.3%. The fill write data inputs went from +5.2 to
  +14.8 ps in the flow's timing. With the slew ECO at 290 ps and scan_en's and test_mode's case
  analysis lifted (23 pins, 9 nets buffered, none left over 290 ps, no router violation), sign-off
  (``--only slack,electrical``) read setup -3.7 ps on one end, ``fill_valid`` into the hold gate's
  enable, and passed electrical.
- Clock gates with enable slack under 25 ps in LVT and SLVT, with and without an RVT root buffer
  (flow's timing; enable, register inputs (hold), outputs (hold), ps):

  ==========================  ==============================  ==============================
  Gate, as                    fill writer's hold gate         column 3's bus gate
  ==========================  ==============================  ==============================
  RVT (as built)              5.9, 14.8 (10.2), 29.5 (10.9)   13.0, 2.0 (38.2), 32.2 (11.2)
  LVT                         20.8, 9.8 (12.2), 35.5 (9.3)    28.5, -5.5 (41.5), 41.5 (8.5)
  LVT, root buffer RVT        20.8, 18.9 (8.9), 25.0 (11.2)   28.5, 2.7 (38.3), 31.4 (11.0)
  SLVT                        27.8, 6.9 (13.4), 39.1 (8.3)    35.5, -10.1 (43.3), 47.0 (6.8)
  SLVT, root buffer RVT       27.8, 15.9 (10.2), 28.7 (11.0)  35.5, -2.0 (40.2), 37.2 (9.3)
  ==========================  ==============================  ==============================

  The step keeps, for each gate, the choice with the most of the least setup slack where neither
  hold slack falls under 10 ps or under what it was: SLVT with an RVT root buffer for the fill
  writer's hold and spare gates, LVT with an RVT root buffer for column 3's bus gate; the request
  queue's gate stays, as every faster choice took its registers' output hold under 10 ps. With the
  three steps, a partial sign-off run on the probe's layout passed slack (setup +1.7 ps, hold
  +6.7 ps) and electrical.

Build F (dfa5bb3), the flow with the three steps, in ``build/``: its routed repair logged the same
counts as the probe (2,942 cells to SLVT, 3 gates, 9 nets), but its ``final.def`` differs from the
probe's (the probe started from the saved database, the flow from its session), so sign-off was run
again on it.

======================================  =================  =================
Routed top (flow's extraction)          b8f5ab9 (E)        dfa5bb3 (F)
======================================  =================  =================
Setup at SS (ps)                        -5.2               -5.1 (res_data outputs)
TNS at SS (ps)                          -25.8              -14.3
Hold at SS / FF (ps)                    +12.0 / +9.2       +12.1 / +9.8
Setup at TT / FF (ps)                   +92.4 / +143.3     +99.0 / +151.8
Cells at the target check, SLVT         93,792, 9.1%       93,801, 12.3%
Utilization at the target check         51.8%              51.8%
======================================  =================  =================

The flow's final timing still reads the result outputs at -5.1 ps: it picks
``u_merge.u_divider_u.remainder[30]`` as the reference register, which sign-off does not, and one
buffer of the worst path (``wire187817``, RVT, 66.1 ps) was left as it was by the threshold step,
which read the repair session's timing. Scan shift (64 chains, 16,384
bits) and the four-state run pass on F's routed netlists.

The whole sign-off run of F passed every check (SIGNOFF PASS, 29 checks; setup +1.7 ps at SS,
hold +6.7 ps, no slew pin over the limit, port skew 28.9 ps at SS), in runs/baringo-signoff.rst.

The reset and fill mends, rebuilt (f40ed59 to e016b62)
=======================================================

The RTL of f40ed59 stretches the compute reset to at least three cycles, clears the three port
handshake registers one edge early, and lets a fill write wait only for a read of its own SRAM in
the same cycle. None of this touches the tile, whose netlist and layout are unchanged. The top was
laid out again from synthesis on a new machine, with the tile rebuilt first (its routed SS setup
again +5.9 ps, identical to the signed-off tile).

Placement and global route came out much as before: placed setup +13.7 ps and hold -26.0 ps at SS
(the AHB scan-in pins, as in every build), and on the global routes setup -135.7 ps at SS, hold
-27.2 ps. The global route overflowed by 2 tracks on 2 gcell edges at SRAM 3's pin edge, its
tightest area (45.6, 238.3) at 141% of what the detailed router can fill. To tell the RTL from the
machine, the RTL before the mend (263ce44) was rebuilt here in another folder up to the detailed
route: it overflowed by 1 track at the same edge (130%), read -132.7 ps on the global routes, and
its detailed route closed, as on the old machine. The new placement holds more of the SRAM
wrappers' read registers in the SRAM pin channel (cells of each wrapper between x 35.9 and 45.7 um):

======================  ===========  ===========
SRAM                    263ce44      f40ed59
======================  ===========  ===========
3                       67           162
4                       140          180
5                       125          215
6                       165          218
======================  ===========  ===========

The detailed route's three calls and its mending pass stalled at 42 violations on the pin edges
beside SRAMs 2 and 3 (x 35.9 and 45.5 um, y 200 to 255 um), on the read data nets from the SRAMs
into their wrappers' gates. Two probes on the saved database: a further call with wires allowed off
the tracks changed nothing (42 left, since it only spreads wires where nothing is left to route),
while taking the wires off the 68 nets that the report named and routing them again from
incremental global routes closed the route. f9db886 puts that into the detailed route stage for up
to two rounds, and it closed there in one.

The repair after routing then started from -95.6 ps at SS (TNS -2,480) and reached -46.8 ps after
its first functional rounds and -42.6 ps (TNS -793.9) after the second and the threshold, gate
and slew ECOs (264 cells to SLVT, the fill writer's hold gate, 12 nets buffered). Many of its
rounds were undone because their reroutes would not close in the crowded channel (one round put
22,156 cells back). Its last reroutes left 46 violations at the same pin edges, and e016b62 gives
the repair stage the same rounds: 64 nets were routed again and the route closed.

Final timing of the routed top of e016b62's flow (flow's full extraction after finishing):

======================================  =================  =================
Routed top (flow's extraction)          dfa5bb3            e016b62
======================================  =================  =================
Setup at SS (ps)                        -5.1               -62.1
TNS at SS (ps)                          -14.3              -946.7
Hold at SS / FF (ps)                    +12.1 / +9.8       +20.6 / +9.9
Setup at TT / FF (ps)                   +99.0 / +151.8     +89.1 / +137.9
Cells at the target check, SLVT         93,801, 12.3%      86,681, 17.8%
Utilization at the target check         51.8%              49.9%
Router violations, unrouted nets        0, 0               0, 0
======================================  =================  =================

The worst ends, from the final SS report and a probe on the repair's database:

- ``u_sram_7.rdata[224]`` to ``word_data[224]``, -62.1 ps: the join of the SRAM words runs through
  an AND5x1 that drives 29.9 fF at 348 ps of slew and a BUFx5 wire buffer of 208 ps. These nets
  were routed again after the slew ECO, so their longer wires were never repaired, and the slew is
  over the 320 ps limit.
- ``u_setup.exponent_copy[3][3]`` to ``u_setup.out_beat0[225]``, -42.6 ps: the launch register is
  clocked at 628 ps and the capture register at 506 ps, so 122 ps of the path's time goes to the
  tree, and the exponent fans out over three BUFx12f wire buffers (41.7, 13.0 and 28.9 fF).

The next work is the placement in the SRAM pin channel, so that the route closes without rounds of
rerouting and the repair's rounds stand, and then the setup unit's clock branch. These were not
tried in this session.

The SRAM port copies and the last misses of the mended RTL
----------------------------------------------------------

What the records above read as the setup unit's clock branch was the timing derates. The launch
register ``exponent_copy[3]`` and the capture register ``out_beat0[225]`` share the tree only to
about 230 ps (reconvergence pessimism 19.7 to 29.7 ps at 10% of the shared part); the rest of each
branch is timed late (x1.05) for the launch and early (x0.95) for the capture, which took about
120 ps between the two arrivals, while the registers' own late arrivals differ by a few ps. The path
itself was long: on the first build below its data took 729 ps from the clock, 175 ps of it in
three buffers that carry ``exponent_copy[3]`` to its 132 loads across the setup unit.

All builds below use the flow at each build's commit, at 8 threads or 7 where two ran side by side,
on the same machine. Timing is the flow's full extraction after finishing unless the row says
otherwise; sign-off figures are from ``signoff run --only slack,electrical,clocks``.

==================================  ==========  ===========  ==============  ==============  =========
Build (RTL; flow)                   Route       GR TNS (ps)  Setup SS (ps)   TNS SS (ps)     Hold FF
==================================  ==========  ===========  ==============  ==============  =========
A: copies only; e016b62             closed      -44,228      -76.0           -2,567.9        -17.3
B: f40ed59, exponent copies; new    stalled 46  -1,156       stopped         stopped         stopped
C: copies, exponent copies; new     closed      -5,827       -49.8           -49.8           +10.1
D: b640822; e4f8254                 2 rounds    -10,654      stopped         stopped         stopped
E: b640822; cbb7d42 (CI clone)      2 rounds    -10,654      +3.0            0               +2.4
F: b640822; a2b48ff (make signoff)  2 rounds    -10,654      -1.6            -2.2            +8.6
G: b640822; 9149f65 (make signoff)  closed      -10,654      +16.7           0               +4.3
==================================  ==========  ===========  ==============  ==============  =========

"new" is e016b62's flow with the last hold repair on constraints read again (e4f8254's first part).
Route gives the detailed route: closed in its own calls, stalled at that many violations, or closed
after that many rounds of routing the reported nets again. B and D were stopped in their repairs
for the next change; E and F are clean checkouts built side by side with other runs.

- The first build of the SRAM port copies (the dispatcher forms the launch decision a third time
  from register copies, for the SRAM ports and the fill writer) closed its detailed route in its
  first call, where f40ed59's had stalled at the pin edges beside SRAMs 2 and 3. Its clock tree came
  out 50 ps deeper than that of e016b62's build (registers' mean 644.5 ps against 593.9 at SS), its
  global route read TNS -44,228 ps against -6,857, and after the repair it read -76.0 ps at SS on
  the t conversions behind ``exponent_copy[3]``, with 87 ends failing across the setup unit, the
  merge unit's head, the dispatcher's order_tile and the tile bus. Hold read -17.3 ps at FF on the
  fill inputs, where the repair session had ended at +8.4: the session's port budgets had been set
  when the constraints were read, at its start.
- The same flow with the RTL of f40ed59 and exponent copies of their own for the t conversions
  (built side by side with the next) stalled again at 46 router violations at x 36 um, y 191 to
  194 um, beside SRAMs 2 and 3, and needed the reroute rounds; it was stopped in its repair.
- With the copies and the exponent copies, the detailed route closed in its second call (102, then
  0) and the repair ended with one end failing: ``fill_valid`` into the fill writer's hold gate,
  -49.8 ps in the flow and -55.3 ps in sign-off, 1 of 38,914 ends. Sign-off passed electrical
  (the slew pins are gone) and failed port skew at 38.0 ps against 37.0 at SS: five of the merge
  unit's result registers, late on plain leaves. Hold at FF read +2.2 ps in sign-off.
- The hold gate stands at the root of the holding register's 256 bits, which spread 180 um along
  the SRAM column (x 24 to 47 um, y 47 to 229 um), so its clock leads theirs by the depth of that
  branch, and ``fill_valid`` arrives 370 ps into the cycle. The gate now opens whenever the register
  is free and the port is ready (b640822). The build with that RTL stalled once more at the other
  pin edge of the channel (38 violations at x 46 um, y 199 to 255 um), closed in two reroute rounds
  before the repair, and its first repair reached +0.7 ps in the repair's own extraction; it was
  stopped for the flow changes below. On that build the merge unit's result registers came out
  early instead: 23 of them more than 28 ps before the mean at FF, up to 44.1 ps.
- The flow now balances port registers on plain leaves from both sides before the second repair
  (cbb7d42): a late register's leaf buffer takes SLVT, an early one's gets a buffer in front. Run
  last on the first of these databases, the SLVT form took the farthest port register from 42.2 to
  31.0 ps at SS. A last hold repair runs on the constraints read again (e4f8254).

- E, CI's own build of cbb7d42, read +3.0 ps at SS and +2.4 ps of hold at FF, with two pins over the
  slew limit (``u_sram_6.rdata[74]`` D at 366 ps behind a BUFx2 repair buffer), which the last hold
  repair's reroutes had left. CI passed on it. F, built by ``make signoff`` from a clean checkout of
  the same flow side by side with E, diverged from E in its first routed repair (the repair's
  rounds differ with the machine's load), and then took the last ECO stage (3427481 to a2b48ff):
  the slew ECO once more (5 nets), the threshold ECO (837 cells), and 304 hold pads on register
  inputs under 10 ps at FF with 20 ps of setup or more. Its final timing reads -1.6 ps at SS (TNS
  -2.2 ps on ``fill_data[108]`` and ``[35]`` into the holding register, the two pads that had 28 ps
  of setup), +8.6 ps of hold at FF, no pin over the slew limit, utilization 50.5% and 32 tie cells
  in the channels. Its netlist after the last ECO stage is proved equal to the RTL (15 s).

The whole sign-off run of F (runs/baringo-signoff.rst), after the tile's own run on the same build:
SIGNOFF FAIL, 26 checks passed. Setup at SS is met at +0.7 ps, port skew is 35.3 ps against 37.0,
clock slew 43.9 ps, and the static drop 1.32% on VDD and 1.56% on VSS with every tile at its own
run's power. Hold at FF misses by 3.2 ps on two scan-in pins of the holding register
(``u_sram_6.rdata[80]`` to ``u_fill.sram_wdata[14]`` SI), and one pin, ``load_slew27831/A``, is at
0.336 ns against 0.32: the flow read both inside its margins. Flat timing of F: func SS setup
+6.0 ps, func FF hold -8.5 ps. These stay open with pending rows; the next work is the flow's hold
and slew margins against sign-off's extraction at the fill writer.

The last ECO stage on the open extractor's parasitics
------------------------------------------------------

The two misses of F's sign-off run came from the extraction and the timer, not from margins. A probe
session on F's final database read sign-off's own parasitics (its FF.spef) in place of the flow's
and reproduced sign-off's hold miss: ``u_sram_6.rdata[80]`` to ``u_fill.sram_wdata[14]`` SI read
+12.2 ps on the flow's parasitics and -3.3 ps on sign-off's. The data arrived 3 ps earlier there;
the rest is the capture clock, whose branch through the holding register's gate reached the
register 12 ps later on sign-off's parasitics (``clkbuf_4_1_0_clk`` 172.0 against 179.4 ps, and so
on down the branch). Sign-off extracts the layout with the open extractor, from the same rules and
with the kit's cut resistances, which the flow's database already held, so the difference is the
extractors' own. On the same parasitics the layout tool's timer then read the slew at
``load_slew27831/A`` at 237 ps, where sign-off reads 336 ps: the pin is at the end of a 123 um net
of 33 fF driven by a BUFx3. On the open extractor's parasitics of F the layout tool's timer read 13
register inputs under 0 ps of hold at FF, 446 under 8 ps and 782 under 10 ps.

The last ECO stage (8b8c18f) now writes the layout as a DEF before each judgement, has the open
layout tool extract it and search the slews with its own timer, and reads the parasitics back; the
finish takes the final parasitics from the open extractor too. Tried first on F's repaired database
(its 11_routed_repair.odb) with hold pads at 8 ps and no last threshold step, the stage ended at
+0.6 ps of setup at SS and +8.0 ps of hold at FF, and sign-off's slack and electrical checks then
read -1.5 ps of setup on ``fill_data[108]`` (a padded end, +12.1 ps of hold), +6.6 ps of hold, and
the slew pin still at 336 ps, which the layout tool's timer had not flagged. With the open timer's
slew search and the last threshold step (3 ps of hold kept), the same database ended at +4.0 ps of
setup and +3.0 ps of hold at FF in the stage, and sign-off's slack and electrical checks passed
(setup +4.1 ps at SS, hold +4.7 ps, no slew pin over the limit). The layout tool's timer read the
port paths some 2 ps better than the open timer on the same parasitics: the port budgets count from
the mean clock arrival, which the two timers find 2 ps apart.

G is ``make signoff`` from a clean checkout of 9149f65, beside CI's own clean build of the same
commit, which reached the same figures at the last ECO stage's start. The detailed route closed in
its own call and the routed repair after one round of rerouting. On the open extractor's
parasitics the last ECO stage read +4.9 ps of setup at SS and -1.7 ps of hold at FF, with 5 pins
over 290 ps; it buffered 4 nets, changed 136 cells to SLVT (+8.4 ps), padded 242 register inputs,
and after the route check read -0.0 ps of setup and +8.0 ps of hold; the last threshold step
changed 87 cells and ended the stage at +10.4 ps of setup, +3.0 ps of hold at FF and no pin over
the slew limit in the open timer. The final timing, one corner a session on the open extractor's
parasitics, reads +16.7 ps of setup and +20.2 ps of hold at SS, and +4.3 ps of hold at FF;
utilization is 51.3%, 32 tie cells stand in the channels, and the scan shift and four-state runs on
the routed netlists pass.

Its whole sign-off run, after the tile's own run on the same build, gives SIGNOFF PASS with 28
checks passed: setup +17.9 ps at SS, hold +4.6 ps at FF, port skew 35.1 ps, static drop 1.32% and
1.56% (runs/baringo-signoff.rst).
