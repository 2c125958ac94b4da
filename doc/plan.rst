=========================
Baringo-MTI specification
=========================

Baringo-MTI intersects rays with displaced micro-meshes for one ray-tracing
unit of a GPU. The traversal unit beside it loads level-4 subtriangles into 64
slots and sends pairs of a ray and a slot. Each pair is moved into ray space in
FP32, converted to 20-bit fixed point with one exponent for the pair, and
handed to one of twelve identical tiles. The tile walks all 256 micro-triangles
of the subtriangle, one a cycle, with exact integer edge functions, and keeps
the closest hit. A merge unit divides out t and the two barycentrics and returns
one 96-bit result for every pair, in the order the pairs were accepted.

The design is ASAP7 with a compute clock of 1.35 GHz (740.7 ps) at the SS
corner, 0.63 V and 100 C. It has two sign-off levels: the tile
``baringo_tile``, hardened once and placed twelve times, and the top
``baringo``, which holds the ten SRAMs and the shared units. Ports, field
layouts, registers and the ordering rules at the ports are given in the
interface specification. This document gives the arithmetic, the units and
their sizes, the clocking and the floorplan.

Data flow
=========

A pair goes through the top in the order of the table below. Fills take a
separate path into the SRAMs and meet pairs only at the slot rules of the
interface specification.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Unit
     - Level
     - Work
   * - Fill writer
     - top
     - Takes the ten numbered beats of a fill into one holding register and
       writes beat k into SRAM k at the slot address
   * - Request queue
     - top
     - Holds accepted pairs in order (4 entries) until the setup unit and the
       slot rules let them go
   * - SRAMs
     - top
     - Ten single-port 64 x 256 macros (``fakeram7_64x256`` behind
       ``sram_64x256``), addressed by slot, read data registered
   * - Setup (``baringo_setup``)
     - top
     - Reads SRAMs 0 to 2, moves the three corners into ray space in FP32,
       finds the pair's exponent and converts to fixed point
   * - Dispatcher
     - top
     - Picks the next enabled tile with a free next-pair register, sends the
       pair in two beats on the tile bus, then streams the seven displacement
       words from SRAMs 3 to 9 as the tile returns credits
   * - Tile bus relay
     - top
     - One register stage on the tile bus in the band, between the
       dispatcher's bus register and the column registers
   * - Column registers
     - top
     - One register stage at the foot of each tile column, on the tile bus
       and on the three result links of the column
   * - Tile (``baringo_tile``)
     - tile
     - Lattice walk, micro-vertex formation, edge functions, hit test and
       closest hit
   * - Merge (``baringo_merge``)
     - top
     - One entry per tile, three dividers, rounding, results returned in
       acceptance order
   * - Configuration
     - top, hclk
     - AHB-Lite slave with zero wait states, CTRL crossing to the compute
       clock and status copied back

Number formats and arithmetic
=============================

Everything from the fixed-point conversion on is exact integer arithmetic, and
the reference model and the RTL agree bit for bit. FP32 appears only in the
setup unit and in the final t.

Setup in FP32
-------------

Every FP32 operation of the setup rounds to nearest even and treats denormal
inputs as zero. A result whose magnitude, rounded to 24 significant bits with
an unbounded exponent, is below 2^-126 becomes a zero with its sign. Overflow
gives infinity, and a pair whose setup overflows returns one result with its
ray ID and unspecified other fields. There is no fused multiply-add, so a
product is rounded before it is subtracted. Infinities or NaNs in positions,
directions or shears give unspecified results and are not tested.

The traversal unit computes the shears and the axis order of the watertight
ray/triangle test (Woop, Benthin and Wald, 2013) and sends them with the ray:
``kz`` is the dominant axis of the ray direction, ``Sx = dir[kx]/dir[kz]``,
``Sy = dir[ky]/dir[kz]`` and ``Sz = 1/dir[kz]``. For each corner c of the
subtriangle, with base position p and direction q read from SRAM c, the setup
unit forms:

.. code-block:: text

   a  = p - o                     (three subtractions)
   ax = a[kx], ay = a[ky], az = a[kz]
   bx = ax - Sx*az,  by = ay - Sy*az,  bz = Sz*az
   e  = q permuted the same way
   dx = ex - Sx*ez,  dy = ey - Sy*ez,  dz = Sz*ez

This gives 18 FP32 values for the pair, the base b and the direction d of each
of the three corners. The ray now runs along +z from the origin, so a point of
the subtriangle is hit when its x and y are both zero, and its z is then the
distance t along the ray.

Shared exponent and fixed point
-------------------------------

E is the largest biased exponent field among the 18 values, with zeros
ignored (E is 0 when all are zero). A value v with biased exponent e and 24-bit
significand sig (hidden one included) becomes the 20-bit signed integer

.. code-block:: text

   q = sign(v) * (sig >> (5 + E - e))

which truncates toward zero. A shift of 24 or more gives 0, and a zero gives 0.
The largest value lands in [2^18, 2^19), so every q satisfies ``|q| < 2^19``. One
unit of q is 2^(E-145) in ray space, so a ray-space length L corresponds to
L * 2^(145-E) before truncation.

As an example, take a pair whose largest value is 10.0 (e = 130), so E = 130
and one unit is 2^-15. Then 10.0 (significand 0xA00000) becomes 327,680, and
0.1 (e = 123, significand 0xCCCCCD) becomes 0xCCCCCD >> 12 = 3,276, which
stands for 0.099976.

The ray interval uses the same scale with four more fraction bits. tmin and
tmax become 26-bit signed integers

.. code-block:: text

   tq = trunc_toward_zero(t * 2^(149 - E)),  clamped to [-2^25, 2^25 - 1]

computed exactly from the FP32 fields by shifting the significand left by
(e - 150) + (149 - E), or right when that is negative. Zero and denormal t give
0, +inf and NaN give 2^25 - 1, and -inf gives -2^25. At E = 130, t = 2.5 gives
tq = 1,310,720.

Lattice and numbering
---------------------

A level-4 subtriangle has micro-vertices (i, j) with i, j >= 0 and
i + j <= 16. Corner 0 is (0, 0), corner 1 is (16, 0) and corner 2 is (0, 16).
Row j holds 17 - j vertices, 153 in all, and the displacement scalars are
stored in row order:

.. code-block:: text

   n(i, j) = 17*j - j*(j - 1)/2 + i          (0 .. 152)

Scalar n sits in displacement word w = n div 23 at position p = n mod 23, so
no scalar spans two words. For example, vertex (3, 2) has n = 36, which is
word 1, position 13.

Strip j (0 to 15) lies between rows j and j + 1 and holds 31 - 2j
micro-triangles, at positions k = 0 to 30 - 2j counted from i = 0. The
micro-triangle index is 32*j - j*j + k (0 to 255). Even positions are up
triangles and odd positions are down triangles:

.. list-table::
   :header-rows: 1
   :widths: 24 24 26 26

   * - Position
     - A
     - B
     - C
   * - k even, c = k/2
     - (c, j)
     - (c+1, j)
     - (c, j+1)
   * - k odd, c = (k-1)/2
     - (c+1, j)
     - (c+1, j+1)
     - (c, j+1)

For example, strip 2 at position 5 is index 65, a down triangle with
A = (3, 2), B = (3, 3) and C = (2, 3).

Serpentine walk
---------------

The tile walks the strips in order, even strips with k ascending and odd
strips with k descending, one micro-triangle a cycle. Every pair takes exactly
256 walk cycles whatever its data. Strip j starts at walk cycle j*(32 - j), so
strips begin at cycles 0, 31, 60, 87, 112, 135, 156, 175, 192, 207, 220, 231,
240, 247, 252 and 255.

Within a strip each triangle shares an edge with the one before it, but a
strip change shares only a vertex and a new pair shares nothing. Reusing edges
would therefore need 3 + 2 x 240 + 3 x 15 = 528 edge evaluations for 512 edge
slots, so the tile forms all three edge functions of every triangle in its own
cycle instead. The walk order affects only timing. The result depends on t and
the index alone.

Micro-vertex formation
----------------------

For vertex (i, j), each component (x, y, z) is formed as:

.. code-block:: text

   B16 = 16*b0 + i*(b1 - b0) + j*(b2 - b0)
   D16 = 16*d0 + i*(d1 - d0) + j*(d2 - d0)
   B   = floor((B16 + 8) / 16)                 (20-bit signed)
   D   = floor((D16 + 8) / 16)                 (20-bit signed)
   P   = B + floor((s*D + 1024) / 2048)        (21-bit signed)

where s is the vertex's 11-bit scalar (0 to 2047). B16 and D16 are exact and
are stepped by accumulators, one add a cycle, which is the walk's one-cycle
accumulate loop. The sum P needs one bit more than its 20-bit inputs.

Edge functions and tie rule
---------------------------

For a micro-triangle with vertices P_A, P_B and P_C:

.. code-block:: text

   U = Cx*By - Cy*Bx
   V = Ax*Cy - Ay*Cx
   W = Bx*Ay - By*Ax
   det = U + V + W

These are exact and fit 43 bits signed (``|U|``, ``|V|`` and ``|W|`` are at most 2^41). A triangle
with det = 0 is a miss and never reaches a divider. When det < 0 the triangle
is back-facing, and U, V, W and det are negated so that det > 0.

A point on an edge must belong to exactly one of the two triangles that share
it, so zero edge values are decided by the direction of the edge. Each edge
function has an edge vector (ex, ey), end minus start in x and y of P, taken
in the normalised orientation: B to C for U, C to A for V and A to B for W,
and reversed (C to B, A to C, B to A) when the triangle is back-facing.

.. code-block:: text

   accept(e) = e > 0  or  (e == 0  and  (ey > 0  or  (ey == 0  and  ex > 0)))
   inside    = accept(U) and accept(V) and accept(W)

Two triangles that share an edge traverse it in opposite directions after
normalisation, so for a ray on the edge exactly one of them accepts.

Range test and closest hit
--------------------------

The depth numerator is formed with the normalised U, V and W:

.. code-block:: text

   T = U*Az + V*Bz + W*Cz                      (64-bit signed, det 44-bit)
   in_range = 16*T >= tminq*det  and  16*T <= tmaxq*det
   hit      = det != 0 and inside and in_range

T and det are never rounded before the division. A hit with T1/det1 beats a
hit with T2/det2 when T1*det2 < T2*det1. When the two are equal the lower
micro-triangle index wins. Because the serpentine walk visits odd strips in
descending index order, every compare uses t first and the index second.

The compare against the running best is a loop through two 64 x 44
multiplies, which does not fit one cycle. The tile therefore keeps k
interleaved partial bests, where triangle number m of the walk updates partial
best m mod k and k is at least the depth of the loop in cycles. After the walk
the k partial bests are merged by the same t-then-index compare. A hit never
stalls the walk.

Result division and rounding
----------------------------

For the winning hit with normalised U, V, W, det and T:

.. code-block:: text

   m   = position of the leading one of det (det > 0)
   D28 = floor(det * 2^(27 - m))               in [2^27, 2^28)
   D18 = floor(D28 / 2^10)
   V18 = floor(V * 2^(17 - m)),  W18 = floor(W * 2^(17 - m))
   u   = min(65535, floor(V18 * 65536 / D18))
   v   = min(65535, floor(W18 * 65536 / D18))

When T = 0, t is +0. Otherwise, with n the position of the leading one of
``|T|`` and ``T28 = floor(|T| * 2^(27 - n))``,

.. code-block:: text

   t = sign(T) * RNE_FP32((T28 / D28) * 2^(n - m + E - 145))

where RNE_FP32 rounds the exact rational to a 24-bit significand, to nearest
even. A result whose magnitude, rounded to 24 significant bits with an
unbounded exponent, is below 2^-126 becomes a zero with its sign, and one above
the largest finite FP32 value gives an infinity with the sign of T. The result
carries hit, back face, t, index, u and v. A pair without a hit returns only
its ray ID, with every other field 0.

The tile sends T28 with its sign and a zero flag, the difference n - m, D28,
V18, W18, the index and the back-face bit. The merge unit adds E - 145 from
its own copy of E, which it keeps with the ray ID in its dispatch-order queue.

Watertightness and the crack between subtriangles
-------------------------------------------------

Inside one subtriangle the test is watertight: micro-vertices are computed
once per lattice point from exact integers, and the tie rule gives every edge
to exactly one triangle. Two neighbouring subtriangles are watertight too when
they get the same exponent, provided the traversal unit stores the same FP32
corner and the same scalars on the shared edge in both slots. The setup of a
shared corner is then bit-identical, and a vertex on the shared edge is
computed from the two shared corners alone (on the edge from corner 1 to
corner 2, B16 = i*b1 + (16 - i)*b2, whichever way the edge is numbered).

When the two exponents differ, the same vertex is quantized at two scales and
the shared edge can open a crack. This is a known limit of the number format,
and we bound it here. Let the two subtriangles have exponents E1 < E2 and
units u1 = 2^(E1 - 145) and u2 = 2^(E2 - 145), so u1 <= u2/2. In ray-space
units, per coordinate:

1. Truncating a shared corner value moves it toward zero by less than one
   unit of its own scale. Both moves have the sign of the value, so the two
   copies differ by less than u2, one unit of the coarser scale.
2. Interpolating along the edge is exact, so the interpolated truncation
   errors still differ by less than u2. Rounding B16/16 adds at most half a
   unit in each subtriangle, less than (u1 + u2)/2 <= 0.75 u2 between them.
   The two copies of B, and likewise of D, differ by less than 1.75 u2.
3. The displacement multiplies the D difference by s/2048 < 1, and its
   rounding adds less than 0.75 u2 between the copies.

A micro-vertex on the shared edge therefore differs between the two
subtriangles by less than

.. code-block:: text

   1.75 u2 + 1.75 u2 * 2047/2048 + 0.75 u2  <  4.25 * 2^(E2 - 145)

in x and in y, where E2 is the larger exponent. At the two shared corners the
interpolation rounding is absent and the bound is 2.75 * 2^(E2 - 145). A ray
can miss both subtriangles only when its ray-space origin lies within that
distance of the shared edge. Since the largest of the 18 values is at least
2^(E - 127), the gap is below 4.25 * 2^-18, about 1.6e-5, of the largest
ray-space coordinate of the coarser pair. A ray that hits both copies is
harmless, because the traversal unit keeps the closer result.

Tile
====

Pipeline
--------

Inside a tile the datapath runs from the south edge, where every pin sits,
northward. Two vertex lanes, one for each row of the current strip, step the
B16 and D16 accumulators and form a micro-vertex a cycle each, so a strip
starts without a bubble. The newest vertices of the two lanes form the current
triangle. Three edge units compute U, V and W (six 21 x 21 multiplies a cycle),
followed by det, the normalisation, the tie rule, T (three 42 x 21 multiplies)
and the range test (two 44 x 26 multiplies). Fields that are constant for a
pair (tminq, tmaxq) travel down the pipeline with its triangles, so the next
pair can enter right behind the last triangle of the previous one.

The tile holds the pair it walks, one next pair, and a buffer of exactly four
displacement words. It starts a walk when it holds a full pair, its words 0
and 1, and a free result register. Twelve cycles after the last walk step the
partial bests are merged into the result register.

Credits and the displacement buffer
-----------------------------------

Flow control on the tile bus is by credits, so no ready signal crosses the die.
After reset each tile grants one pair credit (its next-pair register) and four
displacement credits. ``pair_credit`` pulses when the next pair moves into the
walk, and ``disp_credit`` pulses for every buffered word that the walk no
longer needs. The dispatcher sends, per pair, beat 0, beat 1 and then words 0
to 6 in order, as the credits allow.

The walk needs each word over a fixed range of walk cycles (the cycle of the
triangle, the vertex lanes read the scalar a few cycles earlier):

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Word
     - Scalars
     - First needed (walk cycle)
     - Last needed (walk cycle)
   * - 0
     - 0 to 22
     - 0
     - 59
   * - 1
     - 23 to 45
     - 11
     - 84
   * - 2
     - 46 to 68
     - 31
     - 124
   * - 3
     - 69 to 91
     - 87
     - 164
   * - 4
     - 92 to 114
     - 135
     - 204
   * - 5
     - 115 to 137
     - 175
     - 239
   * - 6
     - 138 to 152
     - 231
     - 255

With four words, word 4 can be sent once word 0 is free (cycle 60) and is
needed at cycle 135, word 5 follows word 1 (85 against 175) and word 6 follows
word 2 (125 against 231). The next pair's words 0 and 1 follow words 3 and 4
(165 and 205, both before the walk ends at 256), and its words 2 and 3 arrive
at least 47 cycles before they are needed. The smallest margin is therefore 47
cycles, against at most twelve cycles of queueing on the bus when every tile
asks at once. Three words would still work with a smallest margin of 27
cycles. If a word is missing all the same, the tile stalls the walk, and the
testbench flags it.

Result link
-----------

Each tile has its own result link of 68 wires: ``link_valid``, 64 data bits
and ``link_ack``, plus the two credit pulses. A result goes in two beats on
consecutive cycles and is registered at the tile, at the column foot and at
the merge input. A tile sends only with its link credit, which ``link_ack``
returns when the merge entry for that tile is free again.

Top units
=========

Fill writer and SRAMs
---------------------

The fill writer takes one beat at a time into its holding register and writes
beat k to SRAM k at address ``fill_slot``. The write data reaches all ten SRAMs
from that one register. A write waits only for a read of the same SRAM in the
same cycle, which has priority, and is then retried in the next cycle. The
dispatcher forms its launch decision a second time for the SRAM ports, from
register copies of the decision's inputs, and hands the writer the word SRAMs
read in the cycle with their slots. The copies load what their originals load,
so these flags name exactly the SRAMs read in that cycle, while the SRAM
enables, addresses and the writer's state take them from registers beside
them. The holding register's clock gate opens in every cycle in which the
register is free and the port is ready, whether or not a beat comes, so that
``fill_valid``, which arrives 370 ps into the cycle, stays out of the gate's
enable: the gate leads the register's 256 bits, which stand along the SRAM
column, by the depth of their branch. Data loaded without a beat is never
marked valid and never written. A sequential proof (``make sram-port-proof``,
in CI) shows that the dispatcher and the writer act at every port, cycle for
cycle, as those of f40ed59, with the write data compared in every cycle with
a write; the proof takes each clock gate as the enable of its registers.

Each SRAM's wrapper registers its read data. The registers of SRAMs 0 to 2 hold
their words for the setup unit. Those of SRAMs 3 to 9 hold a word only in the
cycle after its read and zero in every other cycle; since the dispatcher reads
one of these SRAMs at a time and takes each word in the cycle after it is
loaded, the word of the cycle is the OR of the seven registers. That OR is
formed down the SRAM column, from SRAM 9 to SRAM 3, so that one 253-bit word
leaves the column towards the dispatcher in place of seven: with a select in
the dispatcher, the seven words and the fill data came to 2,356 nets across
the SRAM pin channel beside SRAMs 2 and 3, which has 1,904 tracks (the top's
first route, in the project's records of runs). SRAM contents
survive every reset. The macro has only a typical Liberty view, so every timing
figure that rests on it is an estimate.

Request queue and setup
-----------------------

An accepted pair enters a four-entry in-order queue. The head leaves when the
setup unit is free and the slot rules allow it, and its three corner words are
read from SRAMs 0 to 2. The setup unit (``baringo_setup``) takes a pair at most
every eight cycles and produces the two tile beats, the ray ID, E and the slot
in a fixed 12 cycles. It has no back-pressure, so the control logic starts a
pair only when there is room for its result.

.. list-table:: ``baringo_setup`` ports
   :header-rows: 1
   :widths: 24 8 10 58

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``, ``rst_n``
     - in
     - 1
     - compute clock, synchronous reset
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1
     - start of a pair, ready to take one this cycle
   * - ``in_req``
     - in
     - 288
     - the pair as accepted at ``req_data``
   * - ``in_corner0`` to ``in_corner2``
     - in
     - 192 each
     - SRAM 0 to 2 words (six FP32 values)
   * - ``out_valid``
     - out
     - 1
     - one-cycle pulse, 12 cycles after ``in_valid``
   * - ``out_beat0``, ``out_beat1``
     - out
     - 256 each
     - the pair's tile bus beats
   * - ``out_ray_id``, ``out_exponent``, ``out_slot``
     - out
     - 20, 8, 6
     - ray ID, E, slot

Dispatcher and tile bus
-----------------------

The dispatcher hands pairs out in rotation, starting from the tile after the
last one used, to the next enabled tile with a free next-pair register. The
tile bus is one 253-bit broadcast bus with a valid bit and a tag (tile number
and beat kind). A tile takes a beat when the tag carries its own ``tile_id``.
Words arrive in order, so the tile counts them and the bus carries no word
index. A pair takes nine beats, two for the pair and seven displacement
words, which the dispatcher reads from SRAMs 3 to 9 as the credits come back.
The dispatcher pushes the tile number, ray ID and E of every pair into the
merge unit's dispatch-order queue, and waits while that queue is full.

Every beat passes one relay register in the band (``baringo_bus_relay``)
between the dispatcher's bus register, which stands beside the SRAM column,
and the column registers. On the routed top without it the bus covered about
450 um from the bus register to the fourth column's feet in one cycle and
missed setup by 49.6 ps at SS (the build of 2f10f36's flow). The relay delays
every beat by one cycle for every tile alike, so beats keep their order, and
the credits, which count buffer places in the tiles, need no change: a beat
in the relay already holds its credit.

Clearing a tile's enable stops dispatch to it from its next dispatch on, and
the tile finishes the work it holds. If CTRL.enable is 0 or every tile enable
is 0, no new pairs are accepted, and the pairs already accepted still drain on
the last non-zero tile mask.

Merge
-----

The merge unit (``baringo_merge``) registers the twelve links at its input and
holds one entry per tile. It returns results in dispatch order, which is the
acceptance order: the head of its 32-entry dispatch-order queue names the tile
whose result goes next. Three dividers work side by side, radix 16 for t and
radix 4 for u and v, and a result takes at most 12 cycles.

.. list-table:: ``baringo_merge`` ports
   :header-rows: 1
   :widths: 30 8 10 52

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``, ``rst_n``
     - in
     - 1
     - compute clock, synchronous reset
   * - ``order_push``
     - in
     - 1
     - a pair was dispatched
   * - ``order_tile``, ``order_ray_id``, ``order_exponent``
     - in
     - 4, 20, 8
     - its tile, ray ID and E
   * - ``order_full``
     - out
     - 1
     - the dispatch-order queue is full
   * - ``link_valid``, ``link_data``
     - in
     - 12, 768
     - the tile links from the column registers, tile t at bits 64t+63:64t
   * - ``link_ack``
     - out
     - 12
     - one-cycle pulse per tile, its entry is free
   * - ``res_valid``, ``res_data``, ``res_ready``
     - out, out, in
     - 1, 96, 1
     - the result port (registers)
   * - ``res_done``
     - out
     - 1
     - a result transferred

Configuration
-------------

The AHB-Lite slave runs on hclk with zero wait states and never waits on the
compute domain. CTRL (13 bits) crosses to clk as one qualified word on a
free-running toggle handshake, and the crossing repeats without pause, so the
compute side picks up the current word again after its own reset. Status
(idle, pairs in flight, fill in progress, PAIRS and FILLS) crosses back the
same way into hclk shadow registers. Both handshakes use the ``sync_2ff``
wrapper.

Latency and throughput
======================

Latency is counted from the ``clk`` edge that accepts the request to the edge
that transfers its result, with ``res_ready`` high. Without contention it is
budgeted as follows. Every row is a budget that the RTL meets, and the
testbench measures the total.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Step
     - Cycles
   * - Request register, queue and SRAM read
     - 3
   * - Setup
     - 12
   * - Dispatch, tile bus relay and column registers to the first walk step
     - 8
   * - Lattice walk
     - 256
   * - Tile pipeline after the last walk step, with the partial-best merge
     - 12
   * - Result link (two beats, column and merge input registers)
     - 4
   * - Merge, rounding and result register
     - 11
   * - Total, against the limit of 310
     - 306

The dispatch row covers the dispatcher's choice, beat 0 and beat 1 through
the relay and the column register, and words 0 and 1 behind them. A word reaches the bus
register four cycles after its SRAM read is launched: the macro, the read
register beside it, and the word register at the SRAM column's foot, where the
seven read registers' OR ends. The merge row is nine
divider cycles for u and v (seven for t), one for rounding and one for the
result register.

Walks take 256 cycles back to back, because the next pair and its first words
arrive long before the current walk ends. With N tiles busy the block
completes one pair every 256/N cycles, 21.33 cycles at 12 tiles, which is 63.3
million pairs a second at 1.35 GHz.

Sizes and margins
=================

Bus, link and merge load
------------------------

A pair takes nine beats of the tile bus. At one pair every 21.33 cycles the
bus is busy 9/21.33 = 42% of the time, which leaves room for the bursts that
follow a stall. Each result takes two beats of its own link per 256 cycles.
The merge unit needs at most 12 cycles per result against one result every
21.33 cycles on average, a load of 56%, and holds an entry for every tile, so
it never drops a result. A tile with an unacknowledged result does not start
its next walk, so back-pressure at ``res_ready`` reaches the tiles and then
``req_ready``.

The dispatch-order queue holds 32 entries. That covers a walking pair and a
next pair on each of the twelve tiles (24) with eight results in return. Under
heavy back-pressure at the result port it fills, and dispatch then waits.
Because every walk takes the same time and dispatch goes in rotation, results
normally complete in dispatch order, so in-order return costs no throughput.

Cell and area estimates
-----------------------

The tables below estimate each unit from its register bits and multipliers.
A scan flop (``SDFHx1``) takes 0.3645 um2, and we take 0.12 um2 for an average
logic cell. These are planning estimates only. The trial synthesis replaces
them, and its figures follow the two tables.

.. list-table:: Tile estimate
   :header-rows: 1
   :widths: 52 16 16 16

   * - Part
     - Flops
     - Logic cells
     - Area (um2)
   * - Next pair and walking pair registers
     - 820
     - 400
     - 350
   * - Displacement buffer (4 x 253 bits)
     - 1,010
     - 700
     - 450
   * - Accumulators and vertex lanes (six 11 x 20 multiplies)
     - 810
     - 2,300
     - 570
   * - Edge units (six 21 x 21 multiplies), det, tie rule
     - 700
     - 4,200
     - 760
   * - T (three 42 x 21) and range test (two 44 x 26)
     - 500
     - 6,400
     - 950
   * - Compare loop (two 64 x 44) and three partial bests
     - 820
     - 6,800
     - 1,120
   * - Result register, link and control
     - 300
     - 500
     - 170
   * - Total
     - 4,960
     - 21,300
     - 4,370

The exact compare and range test, with their 64 x 44 and 44 x 26 multiplies,
put the tile near 26,000 cells against the 22,000 of the statement of work. At
68% utilization a tile of 4,370 um2 of cells needs about 6,400 um2, where
22,000 cells need about 4,800 um2 (59 x 81 um).

.. list-table:: Top estimate
   :header-rows: 1
   :widths: 52 16 16 16

   * - Part
     - Flops
     - Logic cells
     - Area (um2)
   * - Request register and queue
     - 1,440
     - 1,500
     - 700
   * - Fill holding register and SRAM write source
     - 530
     - 300
     - 230
   * - SRAM read data registers
     - 2,560
     - 600
     - 1,010
   * - Setup (FP32 add and multiply, exponent, conversion)
     - 2,500
     - 6,500
     - 1,690
   * - Dispatcher
     - 700
     - 1,500
     - 440
   * - Column registers
     - 1,880
     - 500
     - 750
   * - Merge (inputs, entries, order queue, dividers)
     - 4,050
     - 4,900
     - 2,060
   * - Configuration and crossings
     - 200
     - 340
     - 110
   * - Total
     - 13,860
     - 16,140
     - 6,990

The top comes to about 30,000 cells and 7,000 um2, which needs about
11,300 um2 of placement area at 62%.

The statement of work sets the tile count N from the trial synthesis, so that
the total comes nearest 296,000 cells. This plan, its floorplan and the
throughput goal are for N = 12.

Trial synthesis and tile count
------------------------------

Synthesis at the slow corner with the clock at 740.7 ps gave the counts
below (the build of the commit that sized the tile's core with 9%). The placed figures are from the layout
flow of the same build, after scan swap, repair and legalization, and count
standard cells without taps, fillers and macros.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Synthesized cells
     - Flops
     - Cell area (um2)
     - Placed cells
   * - Tile
     - 50,291
     - 6,683
     - 7,549
     - 53,845
   * - Top
     - 58,786
     - 16,116
     - 9,218
     - 82,681

The tile is about 2.3 times the statement of work's 22,000 cells. Most of
the difference is the exact arithmetic of the closest-hit compare and the
range test. The 64 x 44 cross products of the compare and the 26 x 44 range
products hold about 14,000 partial-product bits, which cost about 2.5 cells a
bit at this clock. The top is about twice its estimate, mostly in repair
buffers on the long tile wires and in the merge unit's dividers.

Counted the plan's way (N placed tiles and the placed top), the total is
12 x 53,845 + 82,681 = 728,821 cells. The sizing rule would take N down to
its lowest value, 6, which still gives about 406,000 cells. At six tiles a
pair takes 256/6 = 42.7 cycles, twice the throughput goal of 21.34 cycles a
pair. We keep N = 12 and correct the planned size to the measured one, since
the tile's size comes from the specified function and nothing in it can be
cut. The locked cell limits (44,000 a tile and 60,000 at the top, each
allowed 1.5 times in synthesis) admit both levels as synthesized.

The top of the current build (the flow at 671d96b, with the word OR in the
SRAM column and the wider band) synthesizes to 56,874 cells and places
77,330, so the total counted the same way is 12 x 53,845 + 77,330 = 723,470
cells.

Outline packing
---------------

The outline is packed so that nothing is left over. The die is the sum of the
tiles, the SRAMs with their halos, the channels, and the top's own placement
area, which is the top's cell area divided by 0.62. The SRAM column is
2 x 33.25 um wide with an 8 um pin channel between the two halves, 78.5 um
with 2 um halos, and 5 x 46.8 um high with halos between the macros, about
244 um. A 10 um channel separates it from the tiles, and the tile grid adds
three vertical and three horizontal channels of 10 um (one south of each
tile row).

With the statement of work's sizes (tiles of 59 x 81 um and 11,300 um2 for the
top), the width is 78.5 + 10 + 4 x 59 + 3 x 10 = 354.5 um. The height is the
band plus 3 x 81 + 3 x 10 = 273 um. The top's area is the band, the pin channel
(about 1,900 um2) and the strip above the SRAM column (78.5 x 29 um), which
fixes the band at about 20 um. The die is then about 355 x 293 um, an aspect of
1.21.

The band height is also the crossing for the east-west wires: the tile bus
(260 wires) and, at the cut between the third and fourth columns, nine result
links (594 wires) and the credits, about 870 in all. A 20 um band and the
10 um channel south of the first tile row give about 1,370 horizontal tracks on
M2 (channel only), M4 and M6, so the cut is about 64% full before the band's
own logic takes its share of M4. This is the tightest routing margin of the
plan, and global routing of the top checks it.

If the tile comes out near the estimate above (about 6,400 um2), the die grows
to about 395 x 330 um at the same aspect. The area left to the top (the band,
the pin channel and the strip above the SRAM column) then grows to about
14,800 um2, against the 11,300 um2 it needs at 62%. Narrower channels take back
part of that but not all, and the band cannot shrink below the height its
wires need, so a tile of that size puts the top's 62% at risk. The trial
synthesis settles this, and the outline is frozen from it at RTL freeze.

The outline as laid out
-----------------------

The floorplan scripts derive the outline from the synthesized netlists. The
tile's core is sized for 68% once routed, with 9% added to the scan
netlist's cell area for repair, the clock tree and hold buffers (routed
tiles have measured 4.7% to 9.7%, the more the denser the core), and its
width to height is set at 0.79:1 so that the top comes to 1.2:1. That gives
a tile of 102.384 x 129.330 um, 69.8% full once routed. The tile grid has a
column pitch of 111.888 um and a row pitch of 139.05 um, so the channels are
9.5 and 9.72 um.

The SRAM pairs face a pin channel of 9.72 um, the channel limit, with halos of
0.54 um, and stand at the north end of the west column, with the setup unit
and the request queue in the room below them. The first routes of the top
set both the pin channel and the band (the project's record of the top's
route): an 8.1 um pin channel overflowed beside the three lower SRAM rows,
and the band, first sized at 27.4 and then 24 tracks a micron for the 872
wires that cross it, overflowed at the mouth of the channel between the
second and third tile columns. At 21 tracks a micron the band is 24.84 um,
and the top's die is 519.696 x 436.590 um (1.190:1).

The top's placement area (the band, the room below the SRAMs and the pin
channel) comes to 27,475 um2, and at placement the top fills 46.1% of it
(the build of f2850bf's flow), against its goal of 62%. The die is set by the
twelve tiles and the 1.2:1 aspect, the band by its wires, and the west column
beside the tiles is about 430 um high while the SRAMs fill only about 250 um
of it. The top's goal would need about 7,000 um2 less room, which this
arrangement cannot give without empty blocked rows. The miss is listed among
the open items until a different arrangement of the SRAMs is tried.

Port budgets of the tile
------------------------

The tile's port budgets follow from the longest wire between a column register
and a tile pin. The column register sits in the band at the foot of the
column, and the farthest tile (row 2) has its south edge 2 x (81 + 10) = 182 um
above the band, plus up to 30 um along its edge, about 210 um in all. On M7
(12.5 ohm/um, 0.147 fF/um) that wire has 2.6 kohm and 31 fF, about 40 ps of
distributed delay, and with two repeaters the path is about 70 ps. With about
55 ps of clock to output at SS and 25 ps for vias and the fan-out to three
tiles, the top needs about 150 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - Tile ports
     - Budget
     - Use
   * - ``bus_*``, ``link_ack`` (input delay)
     - 300 ps
     - the top's share of the cycle, 150 ps of it used
   * - ``link_*``, ``pair_credit``, ``disp_credit`` (output delay)
     - 300 ps
     - the same wire in the other direction
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``, ``tile_id``
     - 40% of the period
     - as the test ports of the top
   * - every port, scan shift
     - 1.5 ns
     - both directions

That leaves the tile 740.7 - 22 - 300 = 418 ps from its clock to its output
pins, or from its input pins to its first registers, which sit within a few
micrometres of the south edge. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and
outputs see 5 fF.

Pins of the tile
----------------

A tile has 343 signal pins, all on its south edge on M5: 260 bus inputs,
``link_ack``, 67 outputs of the link and credits, 8 scan ports, ``scan_en``,
``clk``, ``rst_n`` and the four ``tile_id`` bits. At every third M5 track
(0.144 um) they take 49.4 um of the tile's 102.384 um edge.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 14 14 24 24 24

   * - Clock
     - Port
     - Period (func)
     - Period (shift)
     - Uncertainty, hold and setup
   * - compute
     - ``clk``
     - 740.7 ps
     - 5 ns
     - 8 ps, 22 ps
   * - fabric
     - ``hclk``
     - 2.5 ns
     - 5 ns
     - 75 ps, 75 ps

The two clocks are asynchronous. The modes are ``func`` and ``shift`` (scan
shift at 200 MHz in both domains). Port budgets in ``func`` are 300 ps for
the pair request, 370 ps for the fill, 330 ps for the result and 1.25 ns for
AHB-Lite. Test ports are held to 40% of their clock in ``func``, and every
port has 1.5 ns each way in ``shift``.

Compute reset
-------------

``rst_n`` enters the ``reset_sync`` wrapper, two ``DFFASRHQNx1`` cells that
assert asynchronously and release two clk cycles after ``rst_n`` rises, and
``test_mode`` bypasses them. A reset pipeline of two plain clk stages follows.
Its second stage, one copy per unit, is the synchronous reset of every compute
register. The ready and valid output registers also take a copy of the first
stage, so they are cleared one edge before the logic behind them and no port
takes a transfer at an edge at which that logic is reset. Each column register
stage has one more register for its three tiles' ``rst_n``, so that the reset
reaches a tile from its column's foot: from the pipeline register itself the
far tiles were 274 ps late at the slow corner on the top's global routes
(about 600 ps of wire and buffers). The tile registers the reset once more
before it fans out, so the tiles enter and leave reset two cycles after the
top's units, before any pair can reach them. The tile's ``rst_n`` budget
(450 ps outside the tile) was derived for the longer route from the pipeline
register and is kept as a bound that the column register meets with room.

Once the first stage has sampled a low it stays low for at least three cycles,
however short the pulse on ``rst_n``. The top's units are then still in reset
at the edge after which the tiles' credit and result outputs show their reset
values, so no column, dispatcher or merge register keeps a tile output from
before the tile's reset. A shorter reset would let a credit pulse sent before
the reset reach a cleared credit count, and the dispatcher would then hold
five credits for a four-word buffer.

The pipeline lets the reset fan out over the die in a full cycle, and it is the
reason a transfer can still happen at the first two edges after ``rst_n``
falls. Such a transfer is dropped with all other work in flight, and no port
accepts one later while the logic behind it is in reset. The interface
specification gives the cycle-by-cycle timing.

Every register resets synchronously or not at all, because ASAP7's scan flops
have no reset pin. The two ``reset_sync`` cells are the only exception.
Control state is reset, and wide datapath registers are not.

Fabric reset
------------

``hresetn`` is released synchronously to hclk by the fabric, as AHB-Lite
requires, so the slave uses it directly as a synchronous reset and it is timed
as an AHB input. A synchronizer here would hold the slave in reset for the
first transfer after ``hresetn`` rises and lose a zero-wait write.

Clock gating
------------

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind the ``clock_gate`` wrapper,
with SE on ``scan_en``. The wrapper ORs the synchronous reset into the enable,
so that a reset reaches every gated register even while its gate is closed.
Gates sit on each tile's datapath while the tile is idle, and on the pair
registers, the displacement buffer and the request queue.

A gate's enable is timed against the gate's own clock pin, which the tree
drives ahead of its registers. The request queue's entry gates therefore take
no port input: the entry at the tail is free whenever ``req_ready`` is high, so
its gate opens on ``req_ready`` and the tail pointer alone and it takes
``req_data`` in every such cycle, while the entry's valid bit records the push.
With ``req_valid`` in the enable, the path from the port missed the gates by
about 60 ps after the top's first clock tree.

Scan
----

The flops are swapped to ``SDFHx1`` scan flops after the floorplan and
stitched by location after global placement. The RTL has only the scan ports,
with ``scan_out`` tied low. A tile has four chains on its own
``scan_in[3:0]`` and ``scan_out[3:0]``, and no chain crosses a tile boundary.
With 6,683 flops in a tile a chain holds 1,670 or 1,671 of them. Each chain
port passes an AND gate with ``scan_en``, so that the chain ends carry no
path in functional mode. In that mode the 40% budget of the top's chain
ports leaves a tile's chain end about 140 ps, which a register clocked
40 ps after the tree's mean cannot meet. The top's own chains are
kept no longer than the longest tile chain, so that no chain sets the shift
time alone. The top brings out 64 chains:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Chain
     - Flops
   * - 4t + c
     - tile t (0 to 11), its chain c (0 to 3)
   * - 48 to 62
     - top, clk domain (15,996 flops, 1,058 to 1,067 a chain)
   * - 63
     - top, hclk domain (118 flops)

The ``reset_sync`` cells are not on a chain, and no chain ends on the first
stage of a synchronizer. A load of 1,671 flops takes 8.4 us at 200 MHz.
``scan_en`` gets its own buffer tree, which the clock tree stage's slew and
load repair builds with the case analysis of both modes lifted. Each tile
chain output has a buffer at the top: at its west-edge port, or, for the
third tile row, whose channel meets the west edge beside the SRAMs, east of
the SRAM column at the channel's mouth, where the third row's chain input
buffers stand too, so that the wire over the SRAMs is driven from there and
the repair puts nothing in the SRAM pin channel.

Floorplan
=========

The tiles ``u_tile_0`` to ``u_tile_11`` stand in a grid of four columns and
three rows. Channels between tiles are plain, at most 10 um wide, and carry
routing and buffers only, under a placement blockage that admits buffers.

The ten SRAMs stand in a column on the west side, two wide and five high. They
are mirrored in pairs so that the west-edge M4 pins of both halves face one
shared pin channel of 9.72 um, which holds the registers of the SRAM
wrappers and the OR of the word SRAMs' read data. SRAMs 0 to 2 sit at the south end, next to the setup unit.

The top's logic runs in a band along the south edge: the AHB slave at the
south-west corner, the request and fill pins and the setup unit in the west,
the dispatcher and the column registers under the tile columns, and the merge
unit and the result pins in the east. The tile bus runs east along the band.
Each column's trunk climbs on M7 over the tiles and drops into the channel
south of its tile.

The wide ports (``req_*``, ``fill_*`` and ``res_*``) sit on the south edge in
the traversal unit's pin order, which the project writes and freezes at RTL
freeze. AHB-Lite, both clocks, both resets and the scan ports are on the west
edge, and their wires cross the SRAM column on M5 to M7, which the SRAMs leave
free. Tiles route on M1 to M6 and the top on M1 to M7. M8 and M9 carry only
power.

In each tile the pipeline registers of the vertex and edge-function datapath
are placed in bit slices by the floorplan script, each register word as runs
of flops in monotonic bit order, and fixed. The remaining logic is placed
around them, and a check on the routed tile shows that none of them moved by
more than one site.

Clock tree
----------

The top's tree drives each tile's clock pin early by the tile's own insertion
delay, taken from its timing view, so that tile registers and column registers
see one edge. The SRAM clock pins sit on a branch of their own, hung on the
tree after it is built, so that the tree builder does not balance them with
the registers. The plan was to clock them about 60 ps ahead of the registers
that drive them, for their input hold of 55 ps (50 ps and the 10% derate of a
typical-only view). The first trees of the top measured +24.5 ps of hold at
the SRAM inputs at FF with no lead at all, because the fan-out trees of the
fill data already delay them, while setup of the fill data into SRAMs 8 and
9 at the far end of the column binds at SS. The branch is therefore aimed
20 ps ahead at FF, and a larger lead would cost those setup paths as much
again. These figures rest on the SRAM's typical-only view and are estimates.

On the routed top's extraction (the flow at 671d96b) the top's registers saw
the clock between 595.9 and 671.0 ps at SS (75.0 ps apart), the tile
registers 41.6 ps before the top's mean (the tile pins plus the insertion of
the tile's view), and the SRAM clock pins 2.2 ps ahead of it; that spread
left hold 27.8 ps short at FF between the setup unit and the dispatcher. On
the repaired top of 2f10f36's flow the tree is shallower: the top's registers
see the clock between 513.5 and 611.3 ps at SS (mean 542.8 ps, 97.9 ps apart),
the tile registers 13.8 ps before the top's mean and the SRAM clock pins 15.1
ps ahead of it, and the repair after routing pads the hold paths that the
spread leaves short (+18.7 ps at SS, -0.6 ps at FF on request inputs).

The tree builder hangs each clock gate on the tree as if it were a register,
so a gated branch comes out later by the gate and its own depth (the
dispatcher's first staging entry 67.1 ps after the port registers' mean at SS
on 2f10f36's flow, against the 37.0 ps that sign-off allows). Moving late gates
to earlier tree nets on placement estimates (3b00ec6's flow) made the tree
deeper and left the relay's gate the latest branch once routed, so the gates
stay where the tree builder puts them, and the layout tool evens out the
standing tree once more before the SRAM branch is hung.

The SRAM branch was first aimed 20 ps ahead of the registers at FF on placement
estimates, but such a lead grows at SS and once routed (45.6 ps, and 63.0 ps
for an aim of 10 ps, with the SRAM addresses up to 107 ps short of setup). Aimed
at the registers' mean (9d86cc3's flow), the addresses of the upper three SRAM
rows still missed setup by up to 70.5 ps at sign-off, since the dispatcher's
address and valid bits cross the die to reach them, while their read data had
99 ps and more to spare and their inputs 76 ps and more of hold at FF. The
SRAMs therefore hang on two branches: the two lower rows, whose write data from
the fill writer has little hold to spare, at the registers' mean at SS, and the
upper three rows 60 ps after it. Each branch is fed from the tree buffer whose
measured arrival comes closest to its aim, over up to four passes.

The tree's leaf clusters span at most 60 um: a leaf of 100 um had read 74 ps of
clock slew at TT, against the kit's 60. With that bound the tree builder's own
skew fell from 33.5 to 16.1 ps, and on the routed top of b8f5ab9's flow the
top's registers see the clock between 550.9 and 636.6 ps at SS (mean 574.6 ps),
the tile registers 15.7 ps before the mean and the SRAMs 36.0 ps after it on
average. The port registers came within 18.4 ps of their mean in the flow's
timing, and sign-off read 29.0 ps at SS against 37.0. The top's record of
closure runs gives the figures.

Repair after routing
--------------------

Every stage that times the top estimates its wires from the kit's extraction
rules, so that placement and the repairs before routing buffer the band's and
the SRAM column's long nets for the wires that routing gives them. On the
routed top of 671d96b's flow the platform's flat values per layer had read the
worst setup slack at SS as -19.7 ps on placement estimates, and the rules
-92.9 ps, against -89.4 ps extracted.

The routed top is then repaired on extracted parasitics in rounds, each
rerouted, extracted and judged by the layout tool, and a round that loses is
undone: first hold alone in shift mode, whose constraints alone see the chains
and ``rst_n`` past the bypassed reset synchronizer, then setup, hold, slew and
load in functional mode, each mode in a session of its own. Sign-off extracts
the routed top with its own extractor, which read the worst setup 16.7 ps worse
than the flow's on 9d86cc3's build, so setup is mended to 15 ps; hold is
mended to 10 ps.

The functional session goes in steps, each on the routes:

1. Clock gates whose port registers come out more than 10 ps after those
   registers' mean at SS are hung one tree level higher, where that brings them
   nearer the mean.
2. The layout tool evens out the routed clock tree (a round that loses slack is
   undone) and repairs, keeping rounds for any gain.
3. Nets still over the slew limit get a buffer halfway between driver and
   loads; only the new buffers are legalized and only the changed nets routed
   again. The tool's own rounds that buffered them lost setup and were undone.
4. A clock gate whose enable from an input port misses setup is hung about
   20 ps later, on a nearby tree net, straight or through a buffer of its own,
   where its port registers stay within 26 ps of the mean (``fill_valid`` into
   the fill writer's hold gate, whose clock stands 190 ps ahead of its
   registers).
5. Port registers on plain leaves of the tree, with no clock gate above them,
   that stand more than 28 ps from the port registers' mean at SS or FF are
   brought back: a late register's leaf buffer takes its SLVT twin, where the
   data inputs keep their setup, and an early register's leaf buffer gets a
   BUFx2 of its own in front (some 25 ps at SS and 15 at FF), where the outputs
   keep theirs. The merge unit's result registers have come out on either side
   of the 37.0 ps that sign-off allows.
6. The tool repairs once more.
7. Every combinational cell on a path with less than 25 ps of setup slack at
   SS takes its SLVT twin, which has the same outline and pins, so that no
   wire moves; a cell goes back where the hold slack at its outputs would fall
   under 10 ps. Registers, clock gates and the cells that the flow holds keep
   their threshold voltage. The fill data inputs meet this way: their
   registers stand between the south edge and the SRAM column and are as short
   of time on their outputs, so a clock move gains nothing there.
8. A clock gate whose enable has less than 25 ps of setup slack takes LVT or
   SLVT, for a shorter setup time, and the root buffer of its branch may take
   RVT to give its registers back the clock edge that the faster gate takes
   from them; the gate keeps the choice that leaves the most of the least of
   its enable's, its registers' input and output setup slacks, with neither
   hold slack falling under 10 ps or under what it was.
9. A last slew ECO, as in step 3, buffers every net over 290 ps against the
   320 ps limit, with the case analysis of ``scan_en`` and ``test_mode``
   lifted for the search: sign-off reads slews on the nets that the
   constraints hold constant, and read up to 5% more than this session.
10. The constraints are read once more, so that the port budgets count from
    the mean clock arrival of the tree as it now stands, and hold is repaired
    on the routes again.

A stage of its own (``12_routed_slew``) then judges the repaired top on the
open extractor's parasitics, the extractor that sign-off runs, and finds its
slews with the open timer: the layout tool's own extraction and timer read some
nets well short of them (a slew of 237 ps in the layout tool's timer against
336 ps in the open timer, and a hold slack at FF 15 ps better, on the
clean-checkout build of a2b48ff's flow). The stage writes the layout as a DEF,
has it extracted and searched for slews over 290 ps at SS with the test ports'
case analysis lifted, and reads the parasitics back before each judgement. It
runs the slew ECO of step 9 on those slews, then the threshold step 7, then
gives every register input under 8 ps of hold at FF a BUFx2 in front where its
setup at SS is at least 20 ps, on constraints read again after extraction. It
checks the route, extracts once more, and ends with the threshold step again
with 3 ps of hold kept, since no wire moves after it: a pad takes some 30 ps
of setup at SS for 15 ps of hold at FF, and this gives a padded end setup back
from its excess of hold. The finish takes the final parasitics from the open
extractor too. A change there redoes only that stage and the finish. The top's
record of closure runs gives the figures.

Power
=====

Tiles bring VDD and VSS out as M6 straps. The top places M7 straps over the
tiles, which join the tiles' M6 pins, and an M8 and M9 mesh above them that
carries power only. Bumps are 16 um pads, about 50 um apart for each rail, and
are modelled as source points on the M9 straps under each pad. On a die of
about 355 x 293 um that is some 42 bumps a rail.

The static drop limit of 2% per rail is shared between the levels, because
their drops add: 0.4% (2.5 mV) inside a tile and 1.6% (10.1 mV) at the top,
with 2.5 mW for each SRAM macro. Power density is estimated at 1.3 to
2.5 W/mm2, of which the clock pins of the flops alone take about 1.2 W/mm2 in
a tile. At 2.5 W/mm2 a tile draws about 12 mW (19 mA), and the whole block
about 0.29 W with its SRAMs, some 11 mA a bump. The widths of the M8 and M9
straps are sized from the trial power estimate, and the IR analysis at both
levels checks the shares.

The drop analysis feeds each tile's current into every one of its M6 straps
at the tile's middle. The M7 straps therefore run in pairs at a tenth of the
tile pitch (11.189 um), with one strap of each net 0.2 um either side of every
tile middle. With pairs every 10.8 um, those points lay up to 5.8 um of M6 from
an M7 strap of their net, and the tiles read 11.7 mV on VDD and 13.0 mV on VSS
against 1.7 to 1.9 mV for the top's own cells (the top's first whole sign-off
with the tiles' own power). The M8 and M9 mesh is 1.6 um straps on an 8 um
pitch for each rail.

The SRAM pin channel holds the SRAMs' clock branch, their read registers and
the word's OR, and the strap pitch gives it one VSS strap in its middle, so it
gets an M5 VSS strap 1.15 um inside each side as well: the first sign-off of
the routed top read 1.726% of drop on VSS at an SRAM clock buffer 4 um from
the middle strap.

Flops and the clock tree use LVT cells, SLVT goes only where timing needs it
(at most 28% of the cells at each level), and RVT is used elsewhere.

Verification
============

The C reference model implements this arithmetic and writes each test case as
files of fills, pairs and expected results, which the self-checking top-level
testbench reads. The testbench is written from this document and the
interface specification, and tests the tile where it stands in the top. Its
runs cover normal traffic, back-pressure on every port, fills racing pairs on
one slot, each reset alone in mid-traffic, AHB accesses, ties and near-ties in
t, two neighbouring subtriangles with different exponents, the latency
without contention and a sustained workload that measures throughput and
gives the activity for power. Scripts of the project cover the scan shift
through every chain, a four-state simulation in which no control output is
unknown after reset, flat timing over both levels, and the floorplan targets
that sign-off does not measure.

Mutants
-------

The sign-off command's mutant check draws 30 mutants of the design, 20 of them
in control logic, and counts those that some bench run catches. In the run of
the top on the RTL at 28afde7 it caught 26 of 30 and 17 of the 20 in control
logic, against 85% and 70%. No test was found for the survivors, because each
leaves every port unchanged in any run that the bench can make, and each is
listed here as a weakness of the bench:

- The word-read strobe stuck at 1 (fill writer): an SRAM is then read in
  cycles with no launch, and its read register holds a word in a cycle when
  the dispatcher takes none. Only one SRAM is read in any cycle, so the word
  that the dispatcher takes is never joined by another. The mutant is
  equivalent at the ports.
- A low bit of a last-level carry-save row stuck at 1 (tile edge unit): the
  register keeps that row from bit 4 up, so the bit never reaches it.
- A compare bit of the PAIRS counter's byte-1 carry inverted (status): it
  first shows after 57,344 results, about 1.2 million cycles, far past the
  bench's 40 seconds.
- Bit 2 of the triangle register's vertex A select stuck at 0 in the compare
  for code 3: the code that then matches as well, 7, is never formed by the
  sequencer.
- Three control mutants: the dispatcher's next-slot register is also loaded
  on sends that leave no next stream, and the tile's range tag and oldest
  vertex registers follow their inputs on idle cycles. Each agrees again
  before any valid triangle or stream reads it.

RTL freeze
==========

The RTL is frozen as it stands at 750d7e2, which registered the SRAM column's
word at its foot, the last change that the routed top's reports called for
before this declaration. The pin-order file of the top
(flow/baringo/pin_order.txt) is frozen with it. From the freeze on, an RTL or
pin-order change needs a reason from a report, a review or a failing test,
written in its commit, and CI runs the sign-off command's coverage check with
the bench. The routed top's remaining setup miss on the tile bus across the
band (the top's record of closure runs, -49.6 ps at SS on the build of
2f10f36's flow) was such a report, and the one RTL change since the freeze
answers it: the tile bus relay (313cebc), one register stage in the band, with
its reason in the commit (latency 304 cycles).
