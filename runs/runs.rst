Runs
====

One row for each layout run that decided something, newest last. Setup and TNS are at SS, hold at
FF for routed tiles and at SS for placed layouts, in ps. Overflow is the global router's, DRC the
detailed router's violations at the end of its run. Area is the standard-cell area at the stage
reached, without fill.

.. list-table::
   :header-rows: 1
   :widths: 12 8 14 9 9 9 9 7 13

   * - Commit
     - Level
     - Stage reached
     - Setup
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - 6ddbb3d
     - tile
     - routed, sign-off
     - -5.0
     - -7.9
     - -0.5
     - 0
     - 0
     - 8,624
   * - 6ddbb3d
     - top
     - placed
     - +11.4
     - 0
     - -25.1
     - n/a
     - n/a
     - 13,020
   * - (uncommitted)
     - tile
     - global route, stopped
     - -32.0
     - 
     - -1.1
     - 0
     - n/a
     - 
   * - 00b420e
     - tile
     - global route, stopped
     - -22.4
     - -87.2
     - +0.4
     - 0
     - n/a
     - 
   * - (uncommitted)
     - tile
     - routed, ECO
     - -13.2
     - -25.5
     - +4.1
     - 0
     - 0
     - 
   * - e904059
     - tile
     - routed, ECO, sign-off
     - +17.0
     - 0
     - +7.4
     - 0
     - 0
     - 8,680
   * - e904059
     - top
     - placed
     - -1.4
     - -3.0
     - -26.0
     - n/a
     - n/a
     - 12,871
   * - 7de12d9
     - tile
     - routed, ECO, sign-off
     - +13.3
     - 0
     - +8.7
     - 0
     - 0
     - 8,883
   * - a9f7505
     - top
     - global route, overflow
     - -59.9
     - -184
     - +6.2
     - 3,569
     - n/a
     - 
   * - (trial)
     - top
     - routed, violations
     - -333.2
     - -177,970
     - -54.7
     - 0
     - 388
     - 
   * - 11d95b3
     - tile
     - routed, ECO
     - +5.9
     - 0
     - +9.6
     - 0
     - 0
     - 9,084
   * - 11d95b3
     - top
     - placed
     - +13.5
     - 0
     - -25.7
     - n/a
     - n/a
     - 13,157
   * - c3b597e
     - top
     - global route, stopped
     - -63.9
     - -70.9
     - +4.5
     - 74
     - n/a
     - 
   * - de2b088
     - top
     - detailed route, stopped
     - -274.3
     - -184,216
     - -63.8
     - 2
     - 14
     - 
   * - caf7a61
     - top
     - global route, stopped
     - 
     - 
     - 
     - 80 edges
     - n/a
     - 
   * - 671d96b
     - top
     - routed, GDS
     - -89.4
     - -4,164
     - -27.8
     - 0
     - 0
     - 13,133
   * - 129b75d
     - top
     - detailed route, stopped
     - -140.0
     - -9,715
     - -26.9
     - 0
     - 77
     - 
   * - 275d281
     - top
     - routed repair, stopped
     - -94.8
     - -2,981
     - -10.9
     - 0
     - 0
     - 
   * - 4a37dfd
     - top
     - detailed route, stopped
     - -68.6
     - -1,814
     - -22.5
     - 0
     - 500
     - 
   * - 2f10f36
     - top
     - routed, repaired, GDS
     - -49.6
     - -416
     - -0.6
     - 0
     - 0
     - 13,600
   * - 313cebc
     - top
     - global route, overflow
     - 
     - 
     - 
     - 6 edges
     - 
     - 
   * - (trial)
     - top
     - global route, overflow
     - 
     - 
     - 
     - 16 edges
     - 
     - 
   * - (trial)
     - top
     - global route, overflow
     - 
     - 
     - 
     - 13 edges
     - 
     - 
   * - 3b00ec6
     - top
     - routed, repaired, GDS
     - -86.3
     - -8,136
     - +10.0
     - 0
     - 0
     - 13,500
   * - trial
     - top
     - routed, repaired, GDS (first build)
     - -77.3
     - -2,738
     - +10.1
     - 0
     - 0
     - -
   * - trial
     - top
     - routed, repaired, GDS (second build)
     - -106.9
     - -14,064
     - +3.9
     - 0
     - 0
     - -
   * - 9d86cc3
     - top
     - routed, repaired, GDS
     - -53.8
     - -5,033
     - +3.6
     - 0
     - 0
     - 13,820
   * - (uncommitted)
     - top
     - routed, repaired
     - -34.0
     - -1,011
     - +14.3
     - 0
     - 0
     - 
   * - 9725587
     - top
     - routed, repaired, GDS
     - -13.8
     - -17.1
     - +15.0
     - 0
     - 0
     - 
   * - b8f5ab9
     - top
     - routed, repaired, GDS
     - -5.2
     - -25.8
     - +9.2
     - 0
     - 0
     - 14,232
   * - dfa5bb3
     - top
     - routed, repaired, GDS
     - -5.1
     - -14.3
     - +9.8
     - 0
     - 0
     - 14,242
   * - 263ce44
     - top
     - detailed route (comparison)
     - -132.7
     - -12,572
     - -17.1
     - 1
     - 0
     - 
   * - f9db886
     - top
     - routed, repair stopped
     - -42.6
     - -793.9
     - +10.0
     - 2
     - 46
     - 
   * - e016b62
     - top
     - routed, repaired, GDS
     - -62.1
     - -946.7
     - +9.9
     - 2
     - 0
     - 13,710
   * - cbb7d42
     - top
     - routed, repaired, GDS (CI)
     - +3.0
     - 0
     - +2.4
     - 0
     - 0
     - 14,095
   * - a2b48ff
     - top
     - routed, repaired, last ECO, GDS, sign-off
     - -1.6
     - -2.2
     - +8.6
     - 0
     - 0
     - 13,875
   * - 9149f65
     - top
     - routed, repaired, last ECO, GDS, sign-off
     - +16.7
     - 0
     - +4.3
     - 0
     - 0
     - 14,095

The c3b597e to 671d96b rows come from runs/baringo-route.rst: setup and hold after the clock tree
stage for c3b597e, on the global routes for de2b088, and on the extraction of the routed top for
671d96b, whose timing ECO came out of the flow. The two top rows at a9f7505 come from runs/baringo-first-route.rst: the first is the placement as
committed, whose setup and hold are after the clock tree stage and before global routing stopped on
overflow; the second is a trial placement with the SRAM pin channel widened to 16.2 um, whose figures
are at global route, and whose detailed route stopped at its time limit with 388 violations. The
7de12d9 tile came out at 70.9% utilization routed, over the 68% plus 2 that the target check allows,
which led to the 9% sizing of 11d95b3.

The 129b75d to 2f10f36 rows come from runs/baringo-closure.rst: setup and hold on the global routes
for 129b75d, 275d281 and 4a37dfd (whose detailed route was stopped at about 500 violations, and
whose repair after routing at 275d281 was stopped on the leftover shift-mode constraints), and on the
extraction of the routed and repaired top for 2f10f36, whose area is the target check's 49.5% of the
27,475 um2 placement area.

The 313cebc to 3b00ec6 rows come from runs/baringo-closure.rst, the section on the tile bus relay:
the build of 313cebc's RTL with the gates moved after the SRAM branch, two trials with the rows cut
out of the gaps between SRAM rows (the second with the gates moved first), all three stopped at
global route on overflow at SRAM 2's and SRAM 3's pin edges, and the routed top of 3b00ec6's flow,
whose setup is at SS and hold at FF on its extraction and whose area is the target check's 49.1% of
the 27,475 um2 placement area.

The two trial rows and the 9d86cc3 row come from runs/baringo-closure.rst, the section on the tree without gate
moves: the first and second builds on the way to 9d86cc3's flow (the first with the old M7 grid and
the SRAM branch 20 ps ahead at FF, the second with the new grid and a 10 ps lead), and the routed top
of 9d86cc3's flow, each with setup at SS and hold at FF on the flow's extraction. The third build's
area is the target check's 50.3% of the 27,475 um2 placement area; the first two were not measured.

The last three top rows come from runs/baringo-closure.rst, the section on the upper SRAM rows and
the ECOs on the routes, all from the placement of 9d86cc3's flow: build A (the upper rows' SRAM
branch late, 15 ps margins and gate moves, not committed), whose figures are at the end of its
repair after routing, and the routed tops of 9725587's and b8f5ab9's flows on the flow's full
extraction after finishing. The b8f5ab9 area is the target check's 51.8% of the 27,475 um2
placement area; the other two were not measured.

The dfa5bb3 row comes from runs/baringo-closure.rst, the section on the threshold-voltage,
clock-gate and slew ECOs: the routed top of that flow on the flow's full extraction after
finishing, from the same placement as b8f5ab9's; its area is the target check's 51.8% of the
27,475 um2 placement area.

The last three top rows come from runs/baringo-closure.rst, the section on the reset and fill
mends: the RTL before the mend rebuilt on the new machine as far as the detailed route, whose setup
and hold (at FF) are on its global routes; the build of f9db886's flow, whose repair after routing
stopped on 46 router violations left by its reroutes (figures at the end of that repair, hold at
FF); and the routed top of e016b62's flow on the flow's full extraction after finishing, whose
area is the target check's 49.9% of the 27,475 um2 placement area. Overflow is that of each
build's global route.

The last two top rows come from runs/baringo-closure.rst, the section on the SRAM port copies: CI's
own build of cbb7d42 and the build of a2b48ff's flow by make signoff from a clean checkout, both on
the RTL of b640822, on the flow's full extraction after finishing; their areas are the target check's
51.3% and 50.5% of the 27,475 um2 placement area. The trial builds of that section are not rows here.

The 9149f65 row comes from runs/baringo-closure.rst, the section on the last ECO stage on the open
extractor's parasitics: the build of that commit by make signoff from a clean checkout, on the RTL
of b640822, with its final timing on the open extractor's parasitics; its area is the target
check's 51.3% of the 27,475 um2 placement area.
