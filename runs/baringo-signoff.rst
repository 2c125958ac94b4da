Top sign-off
============

The whole sign-off command ran on the routed top of the build of 671d96b's flow (the clean detailed
route, before the finishing stage removed the unloaded constant buffers), with six jobs, patience 3
and ``--record``, from 19:33. It was still running when the work landed, after about 125 minutes:
it had judged every check below, and drc, levels, goals, faults and record were not done. Its layout
check had run the deck on 255 of the 458 windows of the die that it samples, with no result yet. So
the top has no verdict from a whole run, and runs/signoff.csv holds no figure of the top.

Checks judged, in the order they finished (lines as the command printed them, cut to their figures)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 95 s
    FAIL  structure    3 of 6 items passed, 103 s
    PASS  design       14 of 14 items passed, 112 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 286 s
    PASS  equiv        6 of 6 items passed, 351 s
    PASS  coverage     3 of 3 items passed, 392 s
    FAIL  crossings    7 of 8 items passed, 413 s
    PASS  grid         7 of 7 items passed, 865 s
    PASS  gatesim      24 of 24 items passed, 988 s
    PASS  mutants      2 of 2 items passed, 1784 s
    PASS  placement    4 of 4 items passed, 1994 s
    PASS  macros       11 of 11 items passed, 2095 s
    FAIL  rtl          5 of 6 items passed, 2158 s
    PASS  lvs          7 of 7 items passed, 2550 s
    FAIL  electrical   7 of 13 items passed, 2706 s
    PASS  parasitics   3 of 3 items passed, 2709 s
    FAIL  slack        35 of 45 items passed, 2713 s
    PASS  corners      11 of 11 items passed, 2713 s
    PASS  power        4 of 4 items passed, 2874 s
    PASS  exceptions   3 of 3 items passed, 4972 s
    PASS  clocks       16 of 16 items passed, 4973 s
    FAIL  constrained  17 of 19 items passed, 4973 s
    PASS  sdc          21 of 21 items passed, 4974 s
    FAIL  ir           1 of 2 items passed, 5558 s
    PASS  routing      6 of 6 items passed, 6524 s

The failures, with the lines that gave them::

    fail constant_output: 2 constant outputs not listed under [[allow]]: hreadyout, hresp
    fail unread_input: 44 unread inputs not listed under [[allow]]: haddr[10], haddr[11], ...
    fail drivers: 16 nets with drivers that can fight: scan_out[48], scan_out[49], ...
    fail unlisted/func: 48 crossings with no [[crossing]] entry: u_tile_0.scan_out[3]
         (asynchronous) to scan_out[3] (clk), ...
    fail registers: 344 of 16366 registers' next states differ from the RTL:
         u_setup.bank_phase[0][2], u_setup.bank_phase[0][4], ...
    fail slew/func/SS: 51 pins over; worst u_column_3.column_bus_data[232]$_DFF_P_/D 0.5138 ns
         (at most 0.32)
    fail setup/func/SS: -0.079799 ns, u_dispatch.bus_data[171] to u_column_3.column_bus_data[171];
         158 of 37826 endpoints miss
    fail hold/func/FF: -0.022838 ns, u_setup.out_beat0[77] to u_dispatch.g_stage[0].beat1[71]/SI;
         485 of 37821 endpoints miss
    fail removal/shift/SS: -0.11421 ns, rst_n to u_reset_sync.u_second/SETN
    fail hold/shift/SS: -0.031043 ns, rst_n to reset_pipe$_DFF_P_/D
    fail endpoints/func: 48 endpoints are unconstrained: scan_out[0], scan_out[10], ...
    fail drop/VSS: 1.7264 % (at most 1.6), 12.1 mV at sram_clock_buffer37011 (37.125, 334.26)

What was done about each:

- structure and crossings: the finishing stage now removes the unloaded constant buffers that
  gave the 16 ports a second driver, and the configuration lists the AHB slave's constant outputs
  and unread inputs and the tiles' chain outputs (static in functional mode), each with its reason
  (e3131c0, 4877ae1). On CI's build of e3131c0 with the configuration of 4877ae1,
  ``--only structure,crossings`` gives ``PASS structure 7 of 7`` and ``PASS crossings 9 of 9``.
- rtl, slack, electrical, constrained and ir stand in signoff/pending with their figures and
  causes. The rtl difference lies between the check's reading of the RTL and synthesis: the same
  run proves the final netlist against synthesis (equiv) and passes the gate-level bench, and the
  project's equivalence of the routed netlist with the RTL passes.
- VDD's static drop passed; VSS's worst point is a buffer of the SRAM clock branch in the SRAM
  column, where the grid has only the channel's M5 and M6 straps under M7 to M9.

The repaired top (the flow of 2f10f36)
---------------------------------------

The whole sign-off command ran on the routed and repaired top of the build of 2f10f36's flow (the
same final DEF, byte for byte, as CI's build of 719ebbc), with six jobs, from 00:48. At 02:01, with
its layout deck at 89 of 458 windows and a CI run sharing the machine, it was stopped so that the
deck could have the machine to itself before the work landed: its judged checks are below, and the
rest ran in two runs of their own from 02:01, ``--only drc`` with eleven jobs and ``--only`` the
other unjudged checks with four. The configuration changed between them only in its crossing
entries, and a third partial run, ``--only crossings``, judged those.

The whole run, in the order the checks finished::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 93 s
    PASS  structure    7 of 7 items passed, 102 s
    PASS  design       14 of 14 items passed, 105 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 276 s
    PASS  equiv        6 of 6 items passed, 314 s
    PASS  placement    4 of 4 items passed, 331 s
    PASS  coverage     3 of 3 items passed, 394 s
    PASS  gatesim      24 of 24 items passed, 1247 s
    FAIL  crossings    7 of 9 items passed, 1274 s
    FAIL  rtl          6 of 7 items passed, 1343 s
    PASS  grid         7 of 7 items passed, 1455 s
    PASS  mutants      2 of 2 items passed, 1722 s
    PASS  parasitics   3 of 3 items passed, 2149 s
    OPEN  electrical   3 of 13 items passed, 2149 s
    OPEN  slack        42 of 45 items passed, 2156 s
    PASS  corners      11 of 11 items passed, 2159 s
    PASS  lvs          7 of 7 items passed, 2642 s

Its failures and open items::

    fail unlisted/func: 48 crossings with no [[crossing]] entry: scan_in[39] (asynchronous) to
         u_tile_9.scan_in[3] (clk)
    fail static/u_tile_*.scan_out: scan_out: matches no crossing that an earlier entry has not
         taken
    fail pending/*: nothing fails under the pending row baringo:rtl: remove the row
    fail slew/func/SS: 120 pins over; worst u_column_3.pair_credit[0]$_DFF_P_/SE 1.058 ns
         (at most 0.32), u_tile_3/scan_out[1] 0.993 ns (at most 0.32)
    fail capacitance/shift/SS: 7 pins over; worst u_tile_3/scan_out[3] 132.5 fF (at most 92.16)
    fail port_buffers: 48 ports meet logic with no buffer or pad between: scan_out[0], ...
    fail setup/func/SS: -0.048893 ns, scan_in[55] to u_column_3.column_bus_data[196]$_DFF_P_/SI;
         28 of 38342 endpoints miss, by 0.2969 ns in all
    fail hold/func/FF: -0.00665 ns, req_data[58] to u_queue.g_entry[1].data[58]$_DFF_P_/D;
         336 of 38337 endpoints miss, by 0.8849 ns in all
    fail hold/shift/FF: -0.00665 ns, the same path; 336 of 38385 endpoints miss

What was done about each:

- rtl: the setup unit's phase copies now stand under [[retimed]] (0064a44), and the check passed
  every comparison; its only failure was the stale pending row, which is gone (3ea586a).
- crossings: the tile chain inputs, which the functional constraints no longer time, have an
  entry with their reason, and the tile chain outputs' entry, which matched nothing once those
  pins are held low, is gone (77a4939). ``--only crossings`` on that configuration::

      PASS  crossings    9 of 9 items passed

- slack and electrical stand in signoff/pending with these figures and their causes. The shift
  mode's rst_n removal and hold (-114.2 and -31.0 ps on the build of 671d96b's flow) now pass.

The other checks, ``--only power,ir,macros,routing,clocks,sdc,constrained,exceptions,levels,goals,faults,record``::

    PASS  macros       11 of 11 items passed, 1854 s
    PASS  power        4 of 4 items passed, 1859 s
    FAIL  ir           2 of 3 items passed, 2464 s
        fail pending/*: nothing fails under the pending row baringo:ir: remove the row

    PASS  exceptions   3 of 3 items passed, 4694 s
    FAIL  constrained  19 of 20 items passed, 4695 s
        fail pending/*: nothing fails under the pending row baringo:constrained: remove the row
    FAIL  clocks       13 of 16 items passed, 4695 s
        fail port_skew/func/SS/clk: 0.067066 ns (at most 0.037035),
             u_dispatch.g_stage[0].beat1[161]$_DFF_P_/CLK at 0.6107, mean 0.5437; 2 of 1814 port
             registers over
        fail port_skew/func/TT/clk: 0.047774 ns (at most 0.037035), 2 of 1814 port registers over
        fail port_skew/func/FF/clk: 0.039034 ns (at most 0.037035),
             u_queue.g_entry[0].data[216]$_DFF_P_/CLK at 0.388, mean 0.3489; 26 of 1814 over
    PASS  sdc          21 of 21 items passed, 4695 s

Static drop: VDD 0.86% and VSS 1.59% (11.1 mV at SRAM 8's own VSS pin, (19.3, 409.7) um),
against 1.6%; the row is gone (a85a7e6). The VSS drop was 1.726% before the SRAM pin channel got
its two VSS straps. Constrained passes with the tile views' chain arcs: its only failure was its
stale pending row, now gone. Clocks fails where the build of 671d96b's flow passed: the repaired
top's shallower tree spreads its registers wider (97.9 ps at SS, was 75.0), and the dispatcher's
staging registers and the request queue's entries, behind clock gates, come out late against the
port registers' mean; it stands in signoff/pending as baringo:clocks.

The same run went on::

    PASS  routing      6 of 6 items passed, 5599 s
    FAIL  levels       0 of 1 items passed, 0 s
        fail baringo_tile: no run of its own has judged this GDS
    ERROR goals        0 of 2 items passed, 0 s
        error bench_cycles_per_pair: this run measured no figure bench_cycles_per_pair
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for baringo: run once with --record, and commit it

Levels: the tile's whole run (SIGNOFF PASS) judged the RTL before the top's word register
(750d7e2) and a GDS that has since been streamed again from the same final DEF (the DEF is byte
for byte the same, the GDS bytes are not). Goals: the partial run measured no bench figures. Record:
no whole run of the top has completed with ``--record``. All three stand in signoff/pending.

``--only drc`` with eleven jobs, from 02:08::

    PASS  drc          3 of 3 items passed, 5593 s
        note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256
        note: the deck ran on 458 of the die's 2288 windows; --seed draws others
        note: 358910 markers lie in 15 rules that stock blocks break too, and are not judged

So every check of the top has now been judged on the repaired build, across the stopped whole run
and its three partial runs: the layout deck, LVS, IR, power, crossings, rtl and constrained pass,
and slack, electrical and clocks stay open, with levels, goals and record, which need whole runs.

Whole run of the routed top of 3b00ec6's flow
---------------------------------------------

``signoff run signoff/baringo.toml -j 10 --record`` on the build of 3b00ec6's flow, after the tile's
own whole run (SIGNOFF PASS, under build/signoff/tile) on the same RTL; 7,956 s. Excerpt::

    PASS  lock, size, structure, design, bench, equiv, crossings, placement, coverage, gatesim,
          rtl, grid, mutants, power, lvs, macros, parasitics, corners, exceptions, constrained,
          sdc, routing, drc (23 checks)
    OPEN  electrical   7 of 13 items passed, 3058 s
        fail slew/func/SS: 31 pins over; worst tile_scan_out_buffer20760/A 0.4591 ns (at most 0.32),
             u_queue.u_request_gate.u_icg/SE 0.3969 ns (at most 0.32)
        fail slew/func/TT: 5 pins over;  fail slew/func/FF: 4 pins over (shift mode the same)
    OPEN  slack        44 of 45 items passed, 3070 s
        fail setup/func/SS: -0.093671 ns (at least 0), u_relay.relay_data[22]$_DFF_P_/QN to
             u_column_3.column_bus_data[22]$_DFF_P_/D; 288 of 38849 endpoints miss, by 7.463 ns in all
    FAIL  ir           0 of 2 items passed, 3259 s
        fail drop/VDD: 1.6703 % (at most 1.6), 11.7 mV at u_tile_1 (242.568, 90.537)
        fail drop/VSS: 1.8624 % (at most 1.6), 13 mV at u_tile_8 (130.68, 368.253)
    FAIL  clocks, levels, goals, record: each only for its stale pending row ("nothing fails under
          the pending row ...: remove the row")
    figures: bench_latency_cycles=304 bench_cycles_per_pair=21.333 synth_cells=58089
        power_mw=478.77 setup_slack_ns=-0.093671 hold_slack_ns=0.00127 timed_endpoints=78091

Against the run of 2f10f36's flow: hold now passes in both modes (was -6.7 ps at FF), the port skew
passes (clocks), the slew misses fell from 120 pins and 1.058 ns to 31 pins and 0.459 ns and the load
misses are gone, levels passes with the tile's own run, goals and record pass, and runs/signoff.csv
holds the top's row. Setup is worse (-93.7 ps, was -48.9), for the clock tree's reasons given in the
record of closure runs. IR fails for the first time: every tile now counts with its own run's power
(31.0 mW each), which the runs before did not have, and the top's grid over the tiles reads 1.67%
on VDD and 1.86% on VSS against 1.6%. Pending rows were brought to this run. On the same routed
netlists the scan shift passes (16,384 bits over 64 chains, 0 wrong) and so does the four-state run
(429 clk and 127 hclk samples, 0 errors).

Whole run of the routed top of 9d86cc3's flow
---------------------------------------------

``signoff run signoff/baringo.toml -j 12 --record`` on the build of 9d86cc3's flow (the same final
DEF, byte for byte, as CI's build of f25173e), after the tile's own whole run on the same RTL
(SIGNOFF PASS, under build/signoff/tile); 3,711 s. A first attempt with CI sharing the machine was
killed by the kernel for memory after 387 s, and the run was started again alone. Excerpt::

    PASS  lock, size, structure, design, bench, equiv, crossings, placement, coverage, rtl, gatesim,
          mutants, lvs, grid, power, macros, parasitics, corners, ir, exceptions, constrained, sdc,
          drc, routing, levels, goals (26 checks)
    PASS  ir           2 of 2 items passed, 1838 s
    OPEN  electrical   7 of 13 items passed, 1668 s
        fail slew/func/SS: 9 pins over; worst remap37518/B2 0.4596 ns (at most 0.32),
             remap37455/B2 0.4132 ns (at most 0.32)
        fail slew/func/TT: 5 pins over;  fail slew/func/FF: 3 pins over (shift mode the same)
    OPEN  slack        42 of 45 items passed, 1672 s
        fail setup/func/SS: -0.070455 ns (at least 0), u_dispatch.next_valid$_DFF_P_/QN to
             u_sram_8.u_macro/addr_in[0]; 227 of 38849 endpoints miss, by 5.525 ns in all
        fail hold/func/FF: -0.002263 ns (at least 0), req_data[195] to
             u_queue.g_entry[2].data[195]$_DFF_P_/D; 30 of 38844 endpoints miss, by 0.02298 ns in all
        fail hold/shift/FF: the same
    FAIL  clocks       11 of 16 items passed, 3197 s
        fail port_skew/func/SS/clk: 0.040963 ns (at most 0.037035),
             u_queue.g_entry[1].data[191]$_DFF_P_/CLK at 0.612, mean 0.5711; 66 of 1801 over
        fail slew/func/TT: 74.001 ps (at most 60), u_dispatch.g_stage[0].exponent[3]$_DFF_P_/CLK;
             12 of 16633 pins over
        fail port_skew/func/TT/clk: 0.046525 ns; fail port_skew/func/FF/clk: 0.049658 ns
        fail slew/shift/TT: the same as in functional mode
    figures: synth_cells=58089 power_mw=479.06 setup_slack_ns=-0.070455 hold_slack_ns=-0.002263
        timed_endpoints=78091 exceptions=16
    SIGNOFF FAIL baringo (not signed off): 26 passed; failed: clocks; open: slack, electrical

Against the run of 3b00ec6's flow: the static drop passes (VDD 1.32% at u_tile_6, VSS 1.56% at
SRAM 8 in the west column, were 1.67% and 1.86%), setup improves from -93.7 to -70.5 ps (288 to 227
endpoints, -7.463 to -5.525 ns in all) and the slew misses fall from 31 to 9 pins; the layout deck,
LVS and routing pass on the new M7 grid. Hold now misses by 2.3 ps at FF on request inputs (was
+1.27 ps), and clocks fails: without the gate moves the request queue's entries and the dispatcher's
stages come out late again (port skew 41.0 ps at SS against 37.0) and 12 staging registers see a
74 ps clock slew at TT. The clocks row went into signoff/pending after this run. On the same routed
netlists the scan shift passes (16,384 bits over 64 chains, 0 wrong), the four-state run passes (429
clk and 127 hclk samples, 0 errors), and the flat timing is in runs/flat-timing.rst.

Whole run of the routed top of b8f5ab9's flow
---------------------------------------------

``signoff run signoff/baringo.toml -j 12 --record`` on the build of b8f5ab9's flow, with the pending
rows of 24b80e9, alone on the machine; 4,132 s. Excerpt::

    PASS  lock, size, structure, design, bench, equiv, crossings, coverage, grid, rtl, gatesim,
          placement, mutants, power, lvs, parasitics, corners, macros, ir, exceptions, constrained,
          clocks, sdc, drc, routing, levels, goals (27 checks)
    PASS  ir           2 of 2 items passed, 1810 s    (VDD 1.43%, VSS 1.56% in its logs)
    PASS  clocks       16 of 16 items passed, 3465 s
    OPEN  electrical   11 of 13 items passed, 1610 s
        fail slew/func/SS: 4 pins over; worst rebuffer6747/A 0.3358 ns (at most 0.32),
             rebuffer6630/A 0.3357 ns (at most 0.32)
        fail slew/shift/SS: the same
    OPEN  slack        44 of 45 items passed, 1615 s
        fail setup/func/SS: -0.005137 ns (at least 0), fill_data[161] to
             u_fill.sram_wdata[161]$_DFF_P_/D; 23 of 38849 endpoints miss, by 0.03834 ns in all
    PASS  drc          3 of 3 items passed, 3989 s
        note: the deck ran on 458 of the die's 2288 windows; --seed draws others
    PASS  routing      6 of 6 items passed, 4132 s
    figures: cell_area_um2=13821 power_mw=480.01 setup_slack_ns=-0.005137 hold_slack_ns=0.006686
        timed_endpoints=78091 exceptions=16
    SIGNOFF OPEN baringo (not signed off): 27 passed; open: slack, electrical

Against the run of 9d86cc3's flow: clocks now passes (port skew 29.0, 25.1 and 22.9 ps at SS, TT
and FF against 37.0, worst u_queue.g_entry[0].data[223]; clock slew 45.2 ps at TT), setup improves from -70.5 ps on 227 endpoints to
-5.1 ps on 23 (-5.525 to -0.038 ns in all), hold passes (+6.7 ps, was -2.3), and the slew misses
fall from 9 pins at three corners to 4 at SS alone. The static drop on VDD rose from 1.32 to 1.43%
with the cells the repairs added; VSS stays at 1.56%. Both open items have rows in signoff/pending,
so the verdict is OPEN. On the same routed netlists the scan shift passes (16,384 bits over 64
chains, 0 wrong) and the four-state run passes (429 clk and 127 hclk samples, 0 errors), by
``make scan-shift-top four-state VERIFY_LAYOUT=routed``.

What remains, and what was tried:

- The 23 setup misses are fill data inputs into the fill writer's SRAM write data registers, whose
  paths carry hold buffers put in before the final clock (two BUFx4 on the worst, 117 ps at SS)
  although their hold at FF is now +49.2 ps. A probe on the routed database that took out the 99
  hold buffers on paths within 20 ps of setup, where hold kept 10 ps, routed clean but moved the
  worst of these ends only from +5.2 to +8.2 ps in the flow's timing (sign-off reads them about
  10 ps worse), so it was not put in the flow.
- The 4 slew pins lie just over the limit (0.336 ns): the slew ECO after routing buffers what the
  flow's own timing reads over 320 ps, with no margin for sign-off's extraction, and the two relay
  SE pins hang on scan_en's tree, which the functional session holds constant. A margin and a pass
  with the case analysis lifted are the next step.

Whole run of the routed top of dfa5bb3's flow
---------------------------------------------

``signoff run signoff/baringo.toml -j 12 --record`` on the build of dfa5bb3's flow in ``build/``,
with the slack and electrical rows taken out of signoff/pending first, alone on the machine except
for the project's target check and the scan shift and four-state runs in its first minutes;
3,434 s. Excerpt::

    PASS  lock, size, structure, design, bench, equiv, crossings, placement, coverage, rtl,
          gatesim, mutants, grid, power, parasitics, corners, lvs, exceptions, constrained, sdc,
          macros, levels, goals (23 checks)
    PASS  electrical   13 of 13 items passed, 1298 s
        pass slew/func/SS: 0 pins over; worst u_relay.relay_data[161]$_DFF_P_/D 0.272 ns (at most 0.32)
    PASS  slack        45 of 45 items passed, 1305 s
        pass setup/func/SS: 0.001682 ns (at least 0), u_dispatch.launch_d3$_DFF_P_/QN to
             u_sram_9.read_pending$_DFF_P_/D
        pass output_setup/func/SS: 0.047893 ns, u_merge.res_data[11]$_DFFE_PP_/QN to res_data[11]
        pass hold/func/FF: 0.006707 ns, u_column_1.column_bus_data[210]$_DFF_P_/QN to
             u_queue.g_entry[2].data[252]$_DFF_P_/SI
    PASS  clocks       16 of 16 items passed, 2641 s
        pass port_skew/func/SS/clk: 0.02889 ns (at most 0.037035), u_queue.g_entry[0].data[223]
        pass slew/func/TT: 45.18 ps (at most 60)
    PASS  ir           2 of 2 items passed, 2997 s
        pass drop/VDD: 1.4286 % (at most 1.6); pass drop/VSS: 1.5567 % (at most 1.6)
    PASS  drc          3 of 3 items passed, 3117 s
        note: the deck ran on 458 of the die's 2288 windows; --seed draws others
    PASS  routing      6 of 6 items passed, 3434 s
    N/A   frozen, antenna, rebuilt, faults, record
    figures: cell_area_um2=13822 power_mw=480.14 setup_slack_ns=0.001682 hold_slack_ns=0.006707
        timed_endpoints=78091 exceptions=16
    SIGNOFF PASS baringo: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Against the run of b8f5ab9's flow: setup at SS goes from -5.1 ps on 23 fill data inputs to +1.7 ps
(the worst end is now an SRAM read flag from the dispatcher; the fill write data inputs read
+6.2 ps and the hold gate's enable passes), hold stays at +6.7 ps, and the 4 slew pins are gone
(worst 0.272 ns). Port skew, clock slew and the static drop are as before within 0.2 ps and
0.01%. The margins are thin: the five functional clk ends that the setup report lists at SS lie
between +1.7 and +7.0 ps, and hold is +6.7 ps at FF. The drc check runs the deck on a sample of
458 of the die's 2,288 windows, as in every run of the top. On the same routed netlists the scan
shift passes (16,384 bits over 64 chains, 0 wrong) and the four-state run passes (429 clk and 127 hclk samples, 0 errors), by
``make scan-shift-top four-state VERIFY_LAYOUT=routed``.

Whole run of the routed top of e016b62's flow (the reset and fill mends)
------------------------------------------------------------------------

``signoff run signoff/baringo.toml -j 8 --record`` on the build of e016b62's flow in ``build/`` (the
RTL of f40ed59 and the testbench of ebfc336), with the baringo:slack row in signoff/pending, beside
the hand-off views, the scan shift and four-state runs and, in its first 20 minutes, a CI run on a
clean clone; 4,354 s. Excerpt::

    PASS  lock, size, structure, design, bench, equiv, crossings, coverage, grid, rtl, placement,
          gatesim, mutants, macros, lvs, power, parasitics, corners, exceptions, constrained, sdc,
          ir, routing, drc, goals (25 checks)
    FAIL  electrical   7 of 13 items passed, 1478 s
        fail slew/func/SS: 4 pins over; worst word_data[140]$_DFF_P_/D 0.4459 ns (at most 0.32),
             wire139691/A 0.3867 ns (at most 0.32)
    OPEN  slack        44 of 45 items passed, 1482 s
        fail setup/func/SS: -0.040451 ns (at least 0), u_sram_7.rdata[224]$_DFF_P_/QN to
             word_data[224]$_DFF_P_/D; 33 of 38860 endpoints miss, by 0.7649 ns in all
        pass output_setup/func/SS: 0.1031 ns, u_merge.res_data[8]$_DFFE_PP_/QN to res_data[8]
        pass hold/func/FF: 0.000982 ns, u_setup.out_beat0[225]$_DFFE_PP_/QN to
             u_dispatch.g_stage[0].beat0[225]$_DFF_P_/D
    FAIL  clocks       15 of 16 items passed, 2749 s
        fail port_skew/func/SS/clk: 0.03749 ns (at most 0.037035),
             u_queue.g_entry[1].data[253]$_DFF_P_/CLK at 0.5992, mean 0.5617; 3 of 1801 over
        pass slew/func/TT: 43.546 ps (at most 60)
    PASS  ir           pass drop/VDD: 0.97757 %; pass drop/VSS: 1.5326 % (at most 1.6)
    PASS  drc          3 of 3 items passed, 4354 s
        note: the deck ran on 458 of the die's 2288 windows; --seed draws others
    FAIL  levels       fail baringo_tile: no run of its own has judged this GDS
    SIGNOFF FAIL baringo (not signed off): 25 passed; failed: clocks, electrical, levels;
        open: slack

Against the run of dfa5bb3's flow on the RTL before the mend: setup at SS goes from +1.7 ps to
-40.5 ps on 33 ends (the SRAM word join into ``word_data`` and the setup unit's ``out_beat0``, the
causes in runs/baringo-closure.rst), hold at FF from +6.7 to +1.0 ps, port skew at SS from 28.9 to
37.5 ps against 37.0 (the request queue's entry 1 branch), and 4 slew pins are over the limit on
the word join, whose nets the last reroute round of the repair routed again after its slew ECO.
The static drop is 0.98% (VDD) and 1.53% (VSS). The electrical and clocks rows were added to
signoff/pending after this run, so the run counts them as failures. The levels check failed
because the tile's own whole run had not been made on this machine, which it needs on the same GDS.

Also on this build, with the same routed netlists: the scan shift passes (16,384 bits over
64 chains, 0 wrong) and the four-state run passes (429 clk and 127 hclk samples, 0 errors), by
``make scan-shift four-state VERIFY_LAYOUT=routed``. ``make baringo-handoff`` wrote the hand-off
views (abstract 898 pins, timing models and plain-number constraints for func and shift at SS, TT
and FF) and read every constraint file back in the open timer alone: func setup -61.8 ps at SS,
+89.0 at TT and +137.9 at FF, hold +20.5, +15.2 and +10.0 ps; shift setup over 2.2 ns, hold +20.5,
+15.2 and +10.0 ps.

After the tile's whole run on this machine (SIGNOFF PASS, runs/tile-signoff.rst), ``signoff run
signoff/baringo.toml --only levels`` on the same build passed (``PASS levels 1 of 1 items``).
Flat timing of the same build is in runs/flat-timing.rst.

The routed top of a2b48ff's flow, built by make signoff from a clean checkout
-----------------------------------------------------------------------------

``make signoff`` in a clean checkout: the tile's whole run first (SIGNOFF PASS, 25 checks, the
same figures as before), then, after a mend of the target gate in signoff-checks (711a492) and
of the last ECO stage (a2b48ff, pulled into the same checkout), ``make signoff-baringo
signoff-checks baringo-handoff`` with ``SIGNOFF_ARGS=--record``; that call stopped on the top's
verdict before the hand-off views, which were not built from this layout. Excerpt::

    FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 1 pins over; worst load_slew27831/A 0.3364 ns (at most 0.32)
    FAIL  slack        43 of 45 items passed
          fail hold/func/FF: -0.003214 ns (at least 0), u_sram_6.rdata[80]$_DFF_P_/QN to
          u_fill.sram_wdata[14]$_DFF_P_/SI; 2 of 38908 endpoints miss, by 0.005014 ns in all
    PASS  power        4 of 4 items passed    (each baringo_tile counts with the 31 mW of its own run)
    PASS  ir           drop/VDD 1.3154 % (at most 1.6); drop/VSS 1.557 % (at most 1.6)
    PASS  clocks       16 of 16 items passed  (port skew 35.3 ps, clock slew 43.9 ps)
    PASS  drc, lvs, routing, equiv, levels, goals, mutants, coverage, bench, gatesim, sdc ...
    SIGNOFF FAIL baringo (not signed off): 26 passed; failed: slack, electrical

Figures (runs/signoff.csv): setup +0.672 ps at SS, hold -3.214 ps at FF, power 479.6 mW. The
scan shift and four-state runs on the routed netlists passed; flat timing read func SS +6.0 ps and
func FF hold -8.5 ps.

The routed top of 9149f65, built by make signoff from a clean checkout
----------------------------------------------------------------------

``make -j 2 signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` in a clean checkout of 9149f65, as one
call: the tile's whole run first (SIGNOFF PASS, 25 checks), then the top's whole run on the same
build, the project's own checks on the routed layouts and the hand-off views; the call ended with
exit status 0. The top's run, cut to its verdicts and figures::

    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        45 of 45 items passed
    PASS  lvs          7 of 7 items passed
    PASS  power        4 of 4 items passed    (each baringo_tile counts with the 31 mW of its own run)
    PASS  ir           2 of 2 items passed    (1.32% on VDD, 1.56% on VSS, at most 1.6)
    PASS  clocks       16 of 16 items passed  (port skew 35.1 ps, clock slew 44.2 ps)
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    figures: power_mw=479.91 period_ns=0.7407 setup_slack_ns=0.01794 hold_slack_ns=0.004573
    SIGNOFF PASS baringo: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check is not applicable in a checkout outside the project's workspace, where no lock is
present. The worst setup end at SS is ``u_column_3.column_bus_data[157]`` into ``u_tile_11``'s bus
input (+17.9 ps), and the worst hold ends at FF are fill data inputs into the fill writer's spare
and holding registers (``fill_data[192]`` to ``u_fill.spare_data[192]``, +4.6 ps). Figures in
runs/signoff.csv. The project's checks in the same call: the target gate passed with the two listed
target misses (utilization 51.3%, 32 channel cells), the scan shift (16,384 bits over 64 chains,
0 wrong) and the four-state run passed on the routed netlists, and the flat timing read func SS
setup +6.0 ps and func FF hold -14.0 ps. The flat figure is a port path, ``fill_data[192]`` to
``u_fill.spare_data[192]``, whose input delay there counts from 341.3 ps where sign-off's counts
from 359.9 ps (the clock arrival that the constraints' helper finds for the port budget); those 18.6 ps
are the whole gap between the two readings. CI (.ci/run) passed on a second clean clone of 9149f65, built side by
side, whose final timing read the same slacks.
