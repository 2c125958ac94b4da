==========================
Baringo-MTI design review
==========================

The plan was reviewed against the statement of work before design work began,
by working concrete cases through it. Every fault below came with a failing
case. DR-1 to DR-12 are the findings of the first review and L-1 to L-10 its
lesser points. SR-1 to SR-5 come from a second review of the plan, whose fixes
are now part of the specification and, where they differ, override the first
set. The last column names the testbench run (``+test=NAME``), assertion,
model check or flow run that covers each case, and what it showed. A case
that nothing covers yet says so, with what will cover it.

Bench and model results are from ``make bench`` and ``make model-check`` at
commit c9e741e. Layout figures are from the placed layouts of the CI flow at
commit 6224add, and the floorplan and scan results from the project's target
check (``make check-targets``) on those layouts. The scan shift and
four-state simulations ran on the netlists of the same layouts.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 7 8 30 30 25

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - high
     - A strip change shares only a vertex and a new pair shares nothing, so
       reusing edges needs 3 + 2 x 240 + 3 x 15 = 528 evaluations for 512
       slots. The walk grows to about 272 cycles, 22.7 cycles a pair and 322
       cycles of latency.
     - Serpentine walk, and three edge units that form all three edges of
       every triangle in its own cycle.
     - ``+test=latency`` passes. In rounds of one pair a tile, each sent while
       the tiles walk the round before and reaching them at both parities of a
       cycle, every tile's results come exactly 256 cycles apart.
       ``+test=workload`` passes at 21.33 cycles a pair over its steady window,
       against 21.34.
   * - DR-2
     - high
     - The closest-hit compare is a one-cycle loop through two multiplies,
       about 705 ps at SS against about 683 ps available.
     - k interleaved partial bests, k at least the loop's depth, merged after
       the walk by t and then index.
     - ``+test=ties`` passes against the model, with 13 exact ties within one
       partial best and across the two, the winning lower index walked earlier
       in some and later in others, and 6 near-ties. The placed tile has a
       worst setup slack of +8.5 ps at SS, and +9.7 ps on the compare loop.
   * - DR-3
     - high
     - A south band of 86 to 96 um cannot hold two stacked SRAMs (93.6 um)
       with halos, the column registers and about 1,450 east-west wires, and
       the top cannot reach 62% if the channels count as its area.
     - SRAM column on the west side in mirrored pairs around one pin channel,
       a thin logic band, result links of at most 70 wires, the top's
       utilization taken over its own placement area, and the outline packed
       from the trial synthesis.
     - The floorplan check on the routed top (the flow at 2f10f36) passes the
       outline (519.696 x 436.590 um, 1.190:1), channels of up to 9.72 um and
       five mirrored SRAM pairs facing a 9.72 um pin channel, and the top
       routes with no violation. The band had to grow to 24.84 um before its
       wires routed (runs/baringo-route.rst). It misses the top's utilization,
       49.5% of its own placement area on the routed top against 62%, which
       stays an open item (runs/baringo-closure.rst).
   * - DR-4
     - high
     - A pair accepted in the middle of a fill could read old and new words.
       ``fill_ready`` could not depend on the same cycle's ``fill_slot``
       (370 + 370 + 22 ps is more than 740.7 ps), and a pair and a fill on one
       slot could each wait for the other.
     - Registered ready outputs. Beat 0 is held and orders the fill, pairs up
       to that cycle read the old contents, later pairs wait for beat 9, and a
       started fill always completes.
     - ``+test=race`` passes against the model. Four pairs on one slot race a
       fill that switches the slot between two versions, with beat 0 from two
       cycles before to two after the third pair, and pairs were taken at every
       offset from -2 to +2 (8, 32, 33, 25 and 18 of them). A random mix with
       gaps on every port follows. The assertion that ready and valid outputs
       change only at ``clk`` edges, which a ready formed from the same cycle's
       inputs would fail, holds in every run.
   * - DR-5
     - high
     - The first AHB transfer after ``hresetn`` rose met a slave still held in
       reset by a two-flop synchronizer, so a zero-wait write was lost.
     - ``hresetn`` is used directly as the synchronous reset that AHB-Lite
       defines, and timed as an AHB input.
     - ``+test=fabric_reset`` passes with pairs in flight. A CTRL write in the
       first ``hclk`` cycle after one fabric reset, and a read in the first
       cycle after another, read back right.
   * - DR-6
     - high
     - A compute reset after beat 4 of a fill made the writer take beat 5 as
       beat 0, and every later fill ran five beats out of step.
     - ``fill_beat`` on the port, beats dropped after a reset until a beat 0,
       and a torn slot must be filled again.
     - ``+test=reset`` passes. Beats 0 to 4 of a fill are taken, beat 5 is
       offered through a compute reset and the writer drops the rest. Once the
       torn slot is filled again, every pair matches the model and FILLS counts
       right. A fill broken by a skipped beat is checked the same way.
   * - DR-7
     - medium
     - The latency budget gave the merge 13 cycles against a 14-cycle divider
       and dispatch 6 against 7 or 8, for 309 to 316 cycles.
     - Budget of 306 cycles with a radix-16 divider for t, 12 cycles of setup
       and 12 of tile tail, and the tile bus relay.
     - ``+test=latency`` passes with a worst latency of 304 cycles in an idle
       block, against the goal of 310 (bench at 313cebc).
   * - DR-8
     - high
     - With bumps as single points 50 um apart, the kit's figures scale to a
       2.1 to 3.4% drop at 1.3 to 2.5 W/mm2, against a top share of 1.5%.
     - Bumps modelled as points under each 16 um pad, the limit split 0.4%
       tile and 1.6% top, and the M8 and M9 straps sized from the trial power.
     - Sign-off's static IR check with the bumps as feed points: the tile 0.33%
       on each rail (runs/tile-signoff.rst); the routed top VDD 0.86% and VSS
       1.59% against 1.6%, after the SRAM pin channel got a VSS strap near each
       side (1.726% before; runs/baringo-signoff.rst).
   * - DR-9
     - medium
     - A synchronous reset never reached registers behind a closed clock gate,
       so valid bits stayed unknown after power-up and queue entries survived
       a reset in mid-traffic.
     - The clock-gate wrapper ORs the synchronous reset into its enable.
     - ``make four-state`` passes. From an unknown start every control output
       is known from the fourth ``clk`` edge of the reset, and one fill and
       four pairs give known, right results. ``+test=reset`` passes with
       compute resets in mid-traffic, inside a fill and while every tile walks.
   * - DR-10
     - medium
     - Two neighbouring subtriangles on either side of a power of two get
       different exponents, their shared edge is quantized twice, and a ray
       on it can miss both.
     - None in hardware. Watertightness holds inside a subtriangle and
       between neighbours of equal exponent. The specification bounds the
       crack at 4.25 x 2^(E - 145) per coordinate for the larger E.
     - ``+test=neighbours`` passes in test mode against the model. Eight rays
       on the shared edge of two subtriangles with exponents 127 and 128 give
       two misses of both (the crack), two hits on both and four on one only.
   * - DR-11
     - medium
     - The SRAM inputs need 55 ps of hold, about five buffers on each of 2,600
       inputs, up to 13,000 cells.
     - SRAM clock pins on their own branch about 60 ps ahead of their drivers,
       and fill data from one registered source.
     - The top's clock tree stage (runs/baringo-first-route.rst): SRAM input
       hold at FF is +24.5 ps with no lead and +40.1 ps with 16 ps of lead,
       before repair, so the branch is aimed 20 ps ahead. On the routed top's
       extraction (the flow at 671d96b) the worst SRAM input hold at FF is
       +22.7 ps (fill data into SRAM 0), with the SRAM clock pins 3.6 ps ahead
       of the top's mean register.
   * - DR-12
     - medium
     - A ready output from a synchronously reset register accepted a transfer
       at the first edge after ``rst_n`` fell.
     - Superseded by SR-2. A transfer at the first two edges is accepted
       and dropped with the work in flight, and the ready and valid outputs
       are 0 after the second edge.
     - ``+test=reset`` passes with requests held valid through its resets in
       mid-traffic and a fill beat through the reset inside a fill. Over its
       compute resets no port takes a transfer from the third edge after
       ``rst_n`` falls until the sixth after it rises, nor before the seventh
       after the fall, and the transfers taken at the first two edges are
       dropped without a result (bench at ebfc336). The ``reset_ports`` part
       of the same run is described under R-2.

Lesser points
=============

.. list-table::
   :header-rows: 1
   :widths: 7 8 30 30 25

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - L-1
     - low
     - The tile's area must include its scan flops, about 4,000 of them
       (1,460 um2).
     - Area estimate of 4,800 um2 a tile. The specification now estimates
       about 5,000 flops with the exact compare.
     - The tile's synthesis at commit 00b420e has 6,683 flops and 7,549 um2 of
       cells, so the estimate was low. The floorplan now sizes the tile from
       its netlist.
   * - L-2
     - low
     - CTRL crossing bit by bit could give the compute side a mix of old and
       new enables.
     - CTRL crosses as one qualified word.
     - ``+test=registers`` passes, with CTRL words that change the enable and
       tile bits together and tile enables checked by throughput. A torn word
       would not show at the ports, so the crossing is left to sign-off's
       crossings check, which has not been run yet.
   * - L-3
     - low
     - With every tile disabled, a new pair could be accepted and never
       dispatched.
     - ``req_ready`` stays low with every tile disabled (extended by SR-4).
     - ``+test=registers`` passes. With every tile disabled, and again with
       CTRL.enable 0, ``req_ready`` stays low while a pair is offered, until
       300 cycles after the queued pairs have drained.
   * - L-4
     - low
     - A degenerate micro-triangle (det = 0) would reach a divider.
     - det = 0 is a miss.
     - No run can show it at the ports. With det = 0 all three edge values are
       accepted only when all are zero, and the tie rule cannot accept three
       zero edges whose vectors sum to zero. A degenerate micro-triangle
       therefore never wins, with or without the det check. ``+test=extremes``
       passes with every micro-triangle of six pairs at det = 0, all misses.
   * - L-5
     - low
     - Dispatch to an idle tile only would leave a bubble between walks.
     - Dispatch goes to a tile with a free next-pair register.
     - ``+test=latency`` passes. Each tile's results in back-to-back rounds
       come exactly one walk apart, so every next pair waited in its tile's
       next-pair register. ``+test=workload`` passes at 21.33 cycles a pair.
   * - L-6
     - low
     - Pair-constant fields held in one register would change under the tail
       of the previous pair.
     - Exponent, tmin and tmax travel down the pipeline with their triangles.
     - ``+test=workload`` and ``+test=sweep`` pass against the model with pairs
       of different slots and intervals back to back on every tile, and the
       sweep makes every micro-triangle index of one slot the winner once, the
       last walked included. Neither run has been seen to fail with these
       fields held in one register.
   * - L-7
     - low
     - The pin channel must take every signal pin of the ten macros.
     - The macro has 521 signal pins, and the pin channel is sized for them.
     - An 8.1 um pin channel did not route: with the dispatcher's word select
       beside it, 2,356 nets had to cross 1,904 tracks beside SRAMs 2 and 3.
       The word is now joined by an OR down the column and the channel is
       9.72 um, and the routed top (the flow at 671d96b) has every SRAM pin
       routed with no violation (runs/baringo-route.rst).
   * - L-8
     - low
     - A compiler that contracts a product and a subtraction into a fused
       multiply-add, or keeps denormals, makes the model differ from the RTL.
     - The model disables contraction and flushes denormals as the RTL does.
     - ``make model-check`` passes. The model is built with
       ``-ffp-contract=off`` and no host-specific flags, its FP32 check (13
       flush cases, 1,000,000 random products and differences) passes, and each
       of the six planted faults is caught. Every bench run compares the RTL
       with the model's results.
   * - L-9
     - low
     - A chain that ends on a synchronizer's first stage can shift out a
       metastable value.
     - No chain ends on the first stage of a synchronizer.
     - The scan target check passes at both levels. The tile's four chains hold
       1,670 or 1,671 flops and the top's 1,067 to 1,070 and 118, and no chain
       ends on the first stage of a synchronizer, a flop fed from the other
       clock domain. ``make scan-shift`` passes, with a 256-bit pattern through
       the tile's four chains alone and through all 64 chains of the top with
       the tile netlist in every tile, no bit wrong.
   * - L-10
     - low
     - The micro-vertex sum overflows a 20-bit register.
     - P is 21 bits signed.
     - Not covered yet. 30 pairs of ``+test=normal``, ``+test=workload`` and
       ``+test=sweep`` walk micro-vertices beyond 2^19 in magnitude (up to
       660,306), but none on a winning micro-triangle, so a 20-bit P would
       change no result. A model case aimed at such a micro-triangle will cover
       it.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 7 8 30 30 25

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - SR-1
     - high
     - Results returned in completion order carry the ray ID but no slot, so
       when one ray is paired with several subtriangles the traversal unit
       cannot tell which result is which.
     - Results return in acceptance order. The merge unit keeps a
       dispatch-order queue, and the dispatcher uses the tiles in rotation.
     - ``+test=registers`` passes. One ray's first pair waits in tile 0's
       next-pair register behind a walk, and its second pair goes to an idle
       tile 452 cycles before the first pair's result, so it finishes first.
       Its result still comes second, 10 cycles after the first. Every run
       compares results in acceptance order.
   * - SR-2
     - high
     - The asynchronous reset forced ``req_ready``, ``fill_ready`` and
       ``res_valid`` low at an arbitrary time, so a running traversal unit
       could see a handshake output change between its clock edges.
     - The two-flop reset pipeline resets the output registers
       synchronously. This supersedes the asynchronous forcing of DR-12.
     - ``+test=reset`` passes. Its first compute reset comes in mid-traffic,
       with the AHB side read during it and a fill offered from the first cycle
       after it, and six more follow. The assertion that ``req_ready``,
       ``fill_ready``, ``res_valid`` and ``res_data`` change only at ``clk``
       edges holds in every run, and ``make four-state`` passes (DR-9).
   * - SR-3
     - medium
     - A compute reset cleared the compute side's copy of CTRL, and no new
       word crossed until the next AHB write, so the block ran with a wrong
       configuration.
     - The CTRL crossing repeats without pause, and ``req_ready`` stays low
       after a compute reset until a word has arrived.
     - ``+test=reset`` passes. With CTRL.enable 0, ``req_ready`` stays low for
       300 cycles after a compute reset alone. With tile 5 disabled, a compute
       reset alone and no write after it, ``req_ready`` rises again and none of
       24 pairs offered from the first cycle after the release reaches tile 5,
       which takes some of the same pairs once every tile is enabled.
   * - SR-4
     - high
     - Disabling every tile stranded the pairs already accepted, and a fill
       ordered behind them on their slot then blocked the fill port.
     - Accepted pairs drain on the last non-zero tile mask.
     - ``+test=registers`` passes. With pairs queued and ``req_ready`` low,
       every tile is disabled, and a fill on the slot of the newest queued pair
       completes while the pairs drain on the last tile mask. STATUS then reads
       idle and ``req_ready`` stays low. The same holds with CTRL.enable
       cleared instead.
   * - SR-5
     - medium
     - T and det rounded to 24-bit significands made different t compare
       equal, so the lowest-index rule picked a different winner than the
       exact definition, and the range test moved at its limits.
     - Exact T and det in the range test, the compare and the partial-best
       merge. Rounding happens only in the division.
     - ``+test=ties`` passes against the model with six near-ties whose cross
       products T x det differ by 2.4e-13 to 4.7e-10 of their size, far below
       one part in 2^24, four of them won by the higher index, and five pairs
       with tmin or tmax at t or an ulp or two from it. Tile setup timing on
       the loop is as for DR-2.

Faults found after the RTL freeze
=================================

R-1 to R-3 are faults of the frozen RTL that failing testbench cases showed.
Each is mended in f40ed59, and each test fails on the RTL before it (263ce44)
and passes after it (bench at ebfc336).

.. list-table::
   :header-rows: 1
   :widths: 7 8 30 30 25

   * - Id
     - Severity
     - Finding
     - Resolution
     - Test
   * - R-1
     - high
     - A compute reset shorter than three cycles let the column feet, the
       dispatcher's credit counts and the merge unit's link registers leave
       reset before the tiles, which lag the top's units by two edges, had
       taken theirs. A stale credit then gave the dispatcher five credits for
       a four-word buffer, and one tile's results stayed wrong.
     - The reset pipeline's first stage stays low for at least three cycles
       once it has sampled a low, so every register that samples a tile
       output is still in reset when the tile's outputs show their reset
       values.
     - ``short_reset`` (after ``+test=reset``) applies eight pulses that fall
       and rise between two ``clk`` edges, 100 to 500 ps after an edge and 100
       to 200 ps wide, in mid-traffic with all 64 slots loaded and at least 24
       pairs in flight. Every result sent after each release matches the
       model. ``+test=neighbours +test_mode`` then applies six pulses low
       across exactly one or two edges, with the same checks. On 263ce44 the
       ports were ready at edge 6 after the fall, and a result came back with
       the wrong t.
   * - R-2
     - medium
     - ``req_ready``, ``fill_ready`` and ``res_valid`` were cleared at the
       edge at which the request queue, the fill writer and the merge unit took
       their reset, so a transfer at that edge (edge 3) was lost.
     - Copies of the pipeline's first stage clear the three registers one
       edge earlier, and they stay clear until their unit leaves reset.
     - ``reset_ports`` (after ``+test=reset``) applies four resets falling
       between edges 0 and 1, two of 12 cycles and two inside one cycle, with
       a pair, a fill beat and twelve results offered to ready ports. The three
       outputs are 0 after edge 2, and the pairs after the release return
       exact results. On 263ce44 all three were still 1 at edge 3.
   * - R-3
     - medium
     - The fill writer held off the write of beat k whenever the dispatcher's
       registered launch candidates named SRAM k, also where the candidate
       could not launch. Under result back-pressure a fill of a slot that no
       pair reads then stopped for as long as ``res_ready`` was low.
     - A write waits only for a read of the same SRAM in the same cycle.
     - ``fill_held_results`` (after ``+test=reset``) holds ``res_ready`` low
       with the request queue full of pairs on slots 0 to 47 and then fills
       slot 60. All ten beats are taken within 15 cycles while results are
       held, and six later pairs on slot 60 return the new contents. On
       263ce44 only 5 of the 10 beats were taken within 30 cycles.

The wrong result of R-1 shows only where a tile credit is in flight at the
reset, which happened at one pulse in eight (two in six in test mode) on
263ce44. The test fails there every time on the minimum reset length, which
the quiet window checks.

