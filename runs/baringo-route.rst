Top route: the SRAM column, the band and the first clean routes
=================================================================

The first route of the top (its own record) overflowed global routing in the SRAM pin channel.
This record follows the changes that came from it, run by run, on builds of the commits named.
Figures are the flow's own: placement estimates up to the clock tree stage, global-route estimates
after it, and extraction after detailed routing. Setup and TNS are at SS, hold at FF, in ps.

One word out of the SRAM column (c3b597e)
------------------------------------------

With the word select in the dispatcher, the read data of SRAMs 3 to 9 and the fill data came to
2,356 nets across the pin channel beside SRAMs 2 and 3. The word SRAMs' read registers now hold zero
except in the cycle after their read, and the word is the OR of the seven, formed down the column.
On the committed floorplan (8.1 um pin channel, 18.9 um band):

==========================================  =====================================================
Global route overflow                       74 tracks on 70 gcell edges (was 7,084 tracks)
Tightest place                              143% at (44.5, 206.3) um, beside SRAMs 0 and 1
Router's note                               1,690 nets across 1,914 tracks there (GRT-1286)
Band                                        24 edges over by two tracks at x = 270 to 289 um
Clock tree stage, after repair              -63.9 setup, +4.5 hold, TNS -70.9, SLVT 28.0%
==========================================  =====================================================

The remaining overflow beside SRAMs 0 and 1 comes from the fill data going up the column, the word
and SRAM 2's corner words coming down, and the pins of SRAMs 0 and 1 themselves.

Pin channel at the channel limit, band at 24 tracks a micron (318ec84, de2b088)
--------------------------------------------------------------------------------

The pin channel went to 9.72 um, the 10 um limit of every channel (the target check now holds the
SRAM gap to 7 to 10 um), and the band to 21.6 um. The top chains' outputs got the AND gate with
scan_en of the tile's chains, since scan_out[50] missed its functional budget by 65 ps after the
clock tree. The die came to 519.696 x 433.350 um.

===========================================  ===========================================
Placed                                       +10.3 setup, TNS 0
Clock tree stage, after repair               -40.0 setup, +0.8 hold, TNS -637.9, SLVT 9.1%
Global route overflow                        2 tracks on 2 gcell edges
On the global routes                         -274.3 setup, -63.8 hold, TNS -184,216
===========================================  ===========================================

The worst ends on the global routes were all crossings of the band or the die:

===========================================================  ============
End                                                          Slack (SS)
===========================================================  ============
u_tile_11/rst_n, from the reset pipeline register            -274.3
u_column_3.column_bus_data[203], from u_dispatch.bus_data    -257.2
u_merge.beat_data[7][13], from a column's link register      -217.3
u_dispatch.pair_credit_held[3], from column 3's credit       -201.8
===========================================================  ============

The tile bus ran as a chain of BUFx2 stages along 420 um of band, each driving 20 to 38 fF with
slews of 130 to 270 ps, on wires that changed layer at every gcell (the net into column 1's feet had
48 um of guides on M2 and 56 on M4 over 115 um). The hold misses were the setup unit's beat
registers into the dispatcher's staging registers, 145 ps apart on the clock tree at FF on these
routes, where the tree stage had seen them within its margin.

Two trials on this database decided what not to do:

- Repair on the global routes: setup repair was taken back twice, since no end came in without a
  loss of hold, and hold repair added 13,562 buffers.
- The band's nets held to M4 to M7 on the global routes: the tile bus came in, but the nets that
  the router then moved lost more: -401.0 setup, -117.0 hold.

Detailed routing of this database reached 24,041 violations after its first pass and 14 after
43 minutes, where it stopped:

========================================================  =====
Violation                                                 Count
========================================================  =====
Metal spacing, VDD straps ending 42 to 54 nm from tile 6   8
Line-end rules on M4 at (292.2, 2.8) um                    3
Shorts                                                     3
========================================================  =====

The router's finishing pass left 10 (the eight strap ends and two shorts in the die's margin at
y = 0.4 um, x = 291 um), and removing and rerouting the four shorted nets left 15. Extraction refuses
a layout with shorts (RCX-0577), so this database has no extracted timing. The eight strap ends
are the power grid's: the standard-cell grid now keeps 0.3 um from the tiles, which leaves no strap
within 0.1 um of a tile and keeps every via to the tiles' M6 straps.

Reset from the column feet, relay registers (126dae8, caf7a61)
---------------------------------------------------------------

The tiles now take their reset from a register at the foot of their column, and a relay stage of
registers went into the band on the tile bus and on every column's credits, result beats and
acknowledges (latency 304 cycles). The placer put the relay registers anywhere along their lines,
since their wire length is the same there: the bus relay beside the dispatcher (307 registers
within 20 um of x = 60 um) and column 3's beside its foot, where they split nothing. With the relay
and the merge unit's strip ending at the third column, global routing overflowed by 59 gcell edges
at the channel mouth between the second and third columns (145% there); with the strip ending 25 um
short of the second column's east edge, by one track on 80 edges beside the second column's feet.

A trial that placed each relay register halfway between its driver and its farthest load, in the
band above the merge unit's strip, with the band at 24.84 um (21 tracks a micron), put about 1,000
registers in five clusters between x = 100 and 270 um, and global routing overflowed by 9,180 tracks
on 8,803 gcell edges there (320% at (244.0, 27.4) um). The relay stage is not kept: without a
floorplan that gives its registers room halfway along the band it adds latency and no slack.

The routed top (the flow of 05bf05b)
------------------------------------

The design as committed: one word out of the SRAM column, the tiles' reset from the column feet,
no relay, the pin channel at 9.72 um, the band at 21 tracks a micron (24.84 um) and the merge unit's
strip as before, the standard-cell grid 0.3 um from the tiles. The die is 519.696 x 436.590 um
(1.190:1). Stages and figures, all with eight threads:

================================================  ===============================================
Synthesis                                         56,874 cells
Placed                                            +17.8 setup, -25.9 hold (hclk scan-in pins),
                                                  46.1% of 27,475 um2
Clock tree stage, after repair                    -0.1 setup, TNS -0.1, +5.4 hold at FF,
                                                  SLVT 11.0%, 98,640 instances
Global route                                      no overflow at the end (636 tracks on 276 edges
                                                  in its extra passes), tightest 131% beside the
                                                  SRAMs; -162.1 setup, -30.6 hold, TNS -34,454
Detailed route                                    14,058 violations after the first pass, none
                                                  after the eighth, in about six minutes;
                                                  1,661,752 um of wire, 1,120,869 vias, no net
                                                  unrouted
Extracted, SS                                     -89.4 setup (TNS -4,164), -12.8 hold
Extracted, TT                                     +90.7 setup, -19.9 hold
Extracted, FF                                     +142.3 setup, -27.8 hold (TNS -4,341)
Clock at SS                                       top registers 595.9 to 671.0 ps (75.0 spread);
                                                  tile registers 41.6 ps before the top's mean;
                                                  SRAM clock pins 2.2 ps ahead of it
Routed target check                               47.8% utilization, SLVT 11.0% of 84,225 cells,
                                                  40 logic cells in the channels
================================================  ===============================================

The worst setup paths at SS are the tile bus from u_dispatch.bus_data to the fourth column's feet
(-89.4 ps; its repair buffers drive up to 570 ps slews against the 320 ps limit) and the word of the
far SRAMs into u_dispatch.bus_data (-85.2 ps from u_sram_8's read register through the OR chain).
The worst hold paths at FF are the setup unit's beat registers into the dispatcher's staging
registers (-27.8 ps), which the tree reaches up to 75 ps apart.

The timing ECO stage (6657961) repaired this extraction: 7,939 hold buffers in shift mode, then
functional setup from -74.8 to -8.9 ps with 3,728 buffers and 4,987 resized cells, and 929 hold
buffers, 28,345 nets changed in all. Routed again around the wires that stayed, the first passes
reached 102,595 to 126,886 violations; with every signal wire removed and the guides kept, 236,178
and then 347,776. Neither was near settling, and the stage came out of the flow (05bf05b); the final
database is the clean detailed route.

Scan, four-state and the finishing stage on the routed top
-----------------------------------------------------------

``make scan-shift four-state VERIFY_LAYOUT=routed`` on the routed top, with the routed tile's netlist
in every tile: 16,384 bits checked over all 64 chains in 2,301 cycles, none wrong (SCAN PASS), and
418 clk and 124 hclk samples of the control outputs after reset with no unknown (FOUR-STATE PASS).

The top's whole sign-off run found 16 ports with two drivers, scan_out[48] to scan_out[63].
Synthesis drives the top chains' scan outputs low through a tie cell and a buffer each; the
stitching stage takes the ports from those buffers, which then drive unloaded nets that keep the
ports' names. The finishing stage (e3131c0) removes buffers and ties whose outputs reach nothing,
with their nets and wires: 32 cells on this route, after which no net named after a port remains.
