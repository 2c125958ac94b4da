==========================
Baringo-MTI design review
==========================

The plan was reviewed against the statement of work before design work began,
by working concrete cases through it. Every fault below came with a failing
case. DR-1 to DR-12 are the findings of the first review and L-1 to L-10 its
lesser points. SR-1 to SR-5 come from a second review of the plan, whose fixes
are now part of the specification and, where they differ, override the first
set. The last column names the testbench run (``+test=NAME``), assertion or
flow run that covers each case. "Planned" means that it has not been run yet.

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
     - Assertion that a tile's walks take 256 cycles back to back, and the
       throughput of ``+test=workload`` (planned).
   * - DR-2
     - high
     - The closest-hit compare is a one-cycle loop through two multiplies,
       about 705 ps at SS against about 683 ps available.
     - k interleaved partial bests, k at least the loop's depth, merged after
       the walk by t and then index.
     - ``+test=ties`` with ties on every partial best, and tile setup timing
       on the compare loop (planned).
   * - DR-3
     - high
     - A south band of 86 to 96 um cannot hold two stacked SRAMs (93.6 um)
       with halos, the column registers and about 1,450 east-west wires, and
       the top cannot reach 62% if the channels count as its area.
     - SRAM column on the west side in mirrored pairs around one pin channel,
       a thin logic band, result links of at most 70 wires, the top's
       utilization taken over its own placement area, and the outline packed
       from the trial synthesis.
     - Floorplan check script on the placed top, and utilization, outline and
       channel widths in the run table (planned).
   * - DR-4
     - high
     - A pair accepted in the middle of a fill could read old and new words.
       ``fill_ready`` could not depend on the same cycle's ``fill_slot``
       (370 + 370 + 22 ps is more than 740.7 ps), and a pair and a fill on one
       slot could each wait for the other.
     - Registered ready outputs. Beat 0 is held and orders the fill, pairs up
       to that cycle read the old contents, later pairs wait for beat 9, and a
       started fill always completes.
     - ``+test=race``, fills and pairs on one slot at offsets of -2 to +2
       cycles against the model (planned).
   * - DR-5
     - high
     - The first AHB transfer after ``hresetn`` rose met a slave still held in
       reset by a two-flop synchronizer, so a zero-wait write was lost.
     - ``hresetn`` is used directly as the synchronous reset that AHB-Lite
       defines, and timed as an AHB input.
     - ``+test=fabric_reset``, a write in the first ``hclk`` cycle after
       release, read back (planned).
   * - DR-6
     - high
     - A compute reset after beat 4 of a fill made the writer take beat 5 as
       beat 0, and every later fill ran five beats out of step.
     - ``fill_beat`` on the port, beats dropped after a reset until a beat 0,
       and a torn slot must be filled again.
     - ``+test=reset``, a reset inside a fill, then fills and pairs
       checked (planned).
   * - DR-7
     - medium
     - The latency budget gave the merge 13 cycles against a 14-cycle divider
       and dispatch 6 against 7 or 8, for 309 to 316 cycles.
     - Budget of 304 cycles with a radix-16 divider for t, 12 cycles of setup
       and 12 of tile tail.
     - ``+test=latency``, goal at most 310 cycles (planned).
   * - DR-8
     - high
     - With bumps as single points 50 um apart, the kit's figures scale to a
       2.1 to 3.4% drop at 1.3 to 2.5 W/mm2, against a top share of 1.5%.
     - Bumps modelled as points under each 16 um pad, the limit split 0.4%
       tile and 1.6% top, and the M8 and M9 straps sized from the trial power.
     - Static IR drop at both levels in sign-off (planned).
   * - DR-9
     - medium
     - A synchronous reset never reached registers behind a closed clock gate,
       so valid bits stayed unknown after power-up and queue entries survived
       a reset in mid-traffic.
     - The clock-gate wrapper ORs the synchronous reset into its enable.
     - Four-state simulation after reset, and ``+test=reset``
       (planned).
   * - DR-10
     - medium
     - Two neighbouring subtriangles on either side of a power of two get
       different exponents, their shared edge is quantized twice, and a ray
       on it can miss both.
     - None in hardware. Watertightness holds inside a subtriangle and
       between neighbours of equal exponent. The specification bounds the
       crack at 4.25 x 2^(E - 145) per coordinate for the larger E.
     - ``+test=neighbours``, two such subtriangles against the model
       (planned).
   * - DR-11
     - medium
     - The SRAM inputs need 55 ps of hold, about five buffers on each of 2,600
       inputs, up to 13,000 cells.
     - SRAM clock pins on their own branch about 60 ps ahead of their drivers,
       and fill data from one registered source.
     - Hold at FF and the cell count after the clock tree (planned).
   * - DR-12
     - medium
     - A ready output from a synchronously reset register accepted a transfer
       at the first edge after ``rst_n`` fell.
     - Superseded by SR-2. A transfer at the first three edges is accepted
       and dropped with the work in flight, and the ready outputs are 0 from
       the third edge on.
     - ``+test=reset`` with valid held high through the reset
       (planned).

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
     - Cell and flop counts of the trial synthesis (planned).
   * - L-2
     - low
     - CTRL crossing bit by bit could give the compute side a mix of old and
       new enables.
     - CTRL crosses as one qualified word.
     - Clock-domain crossing check in sign-off, and ``+test=registers`` (planned).
   * - L-3
     - low
     - With every tile disabled, a new pair could be accepted and never
       dispatched.
     - ``req_ready`` stays low with every tile disabled (extended by SR-4).
     - ``+test=registers`` (planned).
   * - L-4
     - low
     - A degenerate micro-triangle (det = 0) would reach a divider.
     - det = 0 is a miss.
     - Degenerate cases of the model in ``+test=normal`` (planned).
   * - L-5
     - low
     - Dispatch to an idle tile only would leave a bubble between walks.
     - Dispatch goes to a tile with a free next-pair register.
     - Walk assertion of DR-1 and the throughput of ``+test=workload``
       (planned).
   * - L-6
     - low
     - Pair-constant fields held in one register would change under the tail
       of the previous pair.
     - Exponent, tmin and tmax travel down the pipeline with their triangles.
     - Back-to-back pairs on one tile in ``+test=workload`` (planned).
   * - L-7
     - low
     - The pin channel must take every signal pin of the ten macros.
     - The macro has 521 signal pins, and the pin channel is sized for them.
     - Floorplan check script (planned).
   * - L-8
     - low
     - A compiler that contracts a product and a subtraction into a fused
       multiply-add, or keeps denormals, makes the model differ from the RTL.
     - The model disables contraction and flushes denormals as the RTL does.
     - The model's build flags and every testbench run against it (planned).
   * - L-9
     - low
     - A chain that ends on a synchronizer's first stage can shift out a
       metastable value.
     - No chain ends on the first stage of a synchronizer.
     - Scan shift simulation through every chain (planned).
   * - L-10
     - low
     - The micro-vertex sum overflows a 20-bit register.
     - P is 21 bits signed.
     - Extreme-value cases of the model in ``+test=normal`` (planned).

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
     - In-order compare in every testbench run, ``+test=normal`` and
       ``+test=workload`` (planned).
   * - SR-2
     - high
     - The asynchronous reset forced ``req_ready``, ``fill_ready`` and
       ``res_valid`` low at an arbitrary time, so a running traversal unit
       could see a handshake output change between its clock edges.
     - The two-flop reset pipeline resets the output registers
       synchronously. This supersedes the asynchronous forcing of DR-12.
     - ``+test=reset`` with traffic on every port, and an assertion
       that the outputs change only at ``clk`` edges (planned).
   * - SR-3
     - medium
     - A compute reset cleared the compute side's copy of CTRL, and no new
       word crossed until the next AHB write, so the block ran with a wrong
       configuration.
     - The CTRL crossing repeats without pause, and ``req_ready`` stays low
       after a compute reset until a word has arrived.
     - ``+test=reset`` with requests offered from the first cycle
       after release (planned).
   * - SR-4
     - high
     - Disabling every tile stranded the pairs already accepted, and a fill
       ordered behind them on their slot then blocked the fill port.
     - Accepted pairs drain on the last non-zero tile mask.
     - ``+test=registers``, every tile disabled in mid-traffic with a fill on a
       busy slot (planned).
   * - SR-5
     - medium
     - T and det rounded to 24-bit significands made different t compare
       equal, so the lowest-index rule picked a different winner than the
       exact definition, and the range test moved at its limits.
     - Exact T and det in the range test, the compare and the partial-best
       merge. Rounding happens only in the division.
     - ``+test=ties`` with near-ties against the model, and tile setup timing
       on the compare loop (planned).
