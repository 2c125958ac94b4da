=====================================
Baringo-MTI interface specification
=====================================

Baringo-MTI talks to the traversal unit through three valid/ready ports on
the compute clock ``clk``: pair requests, subtriangle fills and hit results.
Configuration and status go through an AHB-Lite slave on the fabric clock
``hclk``. This document gives every port and field, the register map, the
order in which things happen wherever requests meet on one slot, SRAM or
tile, and what each reset does at the ports. The arithmetic behind the results
is in the specification, Number formats and arithmetic.

Handshakes
==========

A transfer happens at a rising edge of ``clk`` at which valid and ready are
both 1. Once valid is high, the sender holds valid and data until the
transfer. ``req_ready``, ``fill_ready``, ``res_valid`` and ``res_data`` come
straight from registers, and a ready output depends on registers only, never
on the same cycle's inputs.

Results come back in the order their pairs were accepted, one result for
every accepted pair. The only exception is a compute reset, which drops every
pair in flight without a result.

Top-level ports
===============

.. list-table:: ``baringo``
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - compute clock, 740.7 ps
   * - ``rst_n``
     - in
     - 1
     - compute reset, active low, asserted asynchronously
   * - ``req_valid``
     - in
     - 1
     - pair request valid
   * - ``req_ready``
     - out
     - 1
     - a pair can be taken (register)
   * - ``req_data``
     - in
     - 288
     - pair request, see Pair request
   * - ``fill_valid``
     - in
     - 1
     - fill beat valid
   * - ``fill_ready``
     - out
     - 1
     - a beat can be taken (register)
   * - ``fill_slot``
     - in
     - 6
     - slot written by the fill (0 to 63)
   * - ``fill_beat``
     - in
     - 4
     - beat number (0 to 9)
   * - ``fill_data``
     - in
     - 256
     - beat contents, see Subtriangle fill
   * - ``res_valid``
     - out
     - 1
     - result valid (register)
   * - ``res_ready``
     - in
     - 1
     - the traversal unit takes the result
   * - ``res_data``
     - out
     - 96
     - result, see Result (register)
   * - ``hclk``
     - in
     - 1
     - fabric clock, 2.5 ns, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - AHB reset, active low, synchronous to ``hclk``
   * - ``hsel``
     - in
     - 1
     - slave select
   * - ``htrans``
     - in
     - 2
     - transfer type
   * - ``hwrite``
     - in
     - 1
     - write
   * - ``hsize``
     - in
     - 3
     - transfer size
   * - ``haddr``
     - in
     - 32
     - address, bits 7:0 decoded
   * - ``hwdata``
     - in
     - 32
     - write data
   * - ``hready``
     - in
     - 1
     - previous transfer complete
   * - ``hreadyout``
     - out
     - 1
     - always 1 (zero wait states)
   * - ``hrdata``
     - out
     - 32
     - read data
   * - ``hresp``
     - out
     - 1
     - always 0 (OKAY)
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - test mode, bypasses the compute reset synchronizer
   * - ``scan_in``
     - in
     - 64
     - chain inputs
   * - ``scan_out``
     - out
     - 64
     - chain outputs (tied low in the RTL, stitched in the layout)

Scan chain 4t + c is chain c (0 to 3) of tile t (0 to 11). Chains 48 to 62
are the top's ``clk`` chains and chain 63 is its ``hclk`` chain.

Pair request
============

.. list-table:: ``req_data[287:0]``
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 31:0
     - origin x (FP32)
   * - 63:32
     - origin y (FP32)
   * - 95:64
     - origin z (FP32)
   * - 127:96
     - shear Sx = dir[kx]/dir[kz] (FP32)
   * - 159:128
     - shear Sy = dir[ky]/dir[kz] (FP32)
   * - 191:160
     - shear Sz = 1/dir[kz] (FP32)
   * - 223:192
     - tmin (FP32)
   * - 255:224
     - tmax (FP32)
   * - 257:256
     - kx, axis index (0 to 2)
   * - 259:258
     - ky
   * - 261:260
     - kz
   * - 267:262
     - slot (0 to 63)
   * - 287:268
     - ray ID

kx, ky and kz must be a permutation of 0, 1 and 2. The value 3, infinities
and NaNs in the origin or the shears give one result with the request's ray ID
and unspecified other fields.

Subtriangle fill
================

A fill writes one slot in ten beats, numbered 0 to 9, all with the same
``fill_slot``. Beat k is written to SRAM k at address ``fill_slot``. Beats 0
to 2 carry the three corners, and beats 3 to 9 carry the displacement words.

.. list-table:: Beats of a fill
   :header-rows: 1
   :widths: 12 12 76

   * - Beat
     - SRAM
     - Contents
   * - 0
     - 0
     - corner 0, lattice vertex (0, 0)
   * - 1
     - 1
     - corner 1, lattice vertex (16, 0)
   * - 2
     - 2
     - corner 2, lattice vertex (0, 16)
   * - 3
     - 3
     - displacement word 0, scalars 0 to 22
   * - 4
     - 4
     - displacement word 1, scalars 23 to 45
   * - 5
     - 5
     - displacement word 2, scalars 46 to 68
   * - 6
     - 6
     - displacement word 3, scalars 69 to 91
   * - 7
     - 7
     - displacement word 4, scalars 92 to 114
   * - 8
     - 8
     - displacement word 5, scalars 115 to 137
   * - 9
     - 9
     - displacement word 6, scalars 138 to 152 (positions 15 to 22 unused)

.. list-table:: ``fill_data[255:0]``, beats 0 to 2
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 31:0
     - base position x (FP32)
   * - 63:32
     - base position y (FP32)
   * - 95:64
     - base position z (FP32)
   * - 127:96
     - direction x (FP32)
   * - 159:128
     - direction y (FP32)
   * - 191:160
     - direction z (FP32)
   * - 255:192
     - unused (stored, never read)

In beats 3 to 9, displacement word w = beat - 3 holds 23 UNORM11 scalars.
Scalar p (0 to 22) of the word is at bits 11p+10:11p, and bits 255:253 are
unused. Its scalar number is n = 23w + p, and scalar n belongs to lattice
vertex (i, j) with n = 17j - j(j-1)/2 + i. For example, vertex (3, 2) is
scalar 36, which is position 13 of word 1, bits 153:143 of beat 4.

Result
======

.. list-table:: ``res_data[95:0]``
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 19:0
     - ray ID, copied from the request
   * - 20
     - hit
   * - 21
     - back face, the determinant was negative (0 on a miss)
   * - 53:22
     - t (FP32, 0 on a miss)
   * - 61:54
     - micro-triangle index (0 on a miss)
   * - 77:62
     - u (UNORM16, 0 on a miss)
   * - 93:78
     - v (UNORM16, 0 on a miss)
   * - 95:94
     - reserved, always 0

A miss returns the ray ID with every other bit 0.

Configuration registers
=======================

The AHB-Lite slave decodes ``haddr[7:0]`` as word addresses and ignores the
upper bits, so the map repeats every 256 bytes. A transfer is taken when
``hsel``, ``hready`` and ``htrans[1]`` are 1 (NONSEQ or SEQ). The slave has
zero wait states and always answers OKAY. A write takes effect at the end of
its data phase, so a read whose address phase follows it returns the new
value. A read returns its data in the data phase. The slave never waits on the
compute domain.

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 68

   * - Offset
     - Name
     - Access
     - Fields (reset value)
   * - 0x00
     - ID
     - RO
     - 0x4254_0C01
   * - 0x04
     - CTRL
     - RW
     - bit 0 enable (1), bits 27:16 tile enables (0xFFF), other bits read 0
   * - 0x08
     - STATUS
     - RO
     - bit 0 idle, bits 13:8 pairs in flight (saturating at 63), bit 16 fill
       in progress, from the cycle a beat 0 is taken until beat 9 is written or
       the fill is abandoned (0 after ``hresetn`` until the first copy)
   * - 0x0C
     - PAIRS
     - RO
     - results returned since the compute reset, 32 bits, wrapping (0 after
       ``hresetn`` until the first copy)
   * - 0x10
     - FILLS
     - RO
     - fills completed (beat 9 written) since the compute reset, 32 bits,
       wrapping (0 after ``hresetn`` until the first copy)
   * - other
     -
     - RO
     - 0

CTRL resets to 0x0FFF_0001. Byte and halfword writes to CTRL change only the
addressed bytes (``hsize`` 0 or 1, lanes chosen by ``haddr[1:0]``,
little-endian), and a read always returns the whole word. Writes to the
read-only registers are ignored.

STATUS, PAIRS and FILLS are hclk shadows of the compute side's counters and
show the last copy that crossed. A pair is in flight from its acceptance to
the transfer of its result, and the block is idle when no pair is in flight
and no fill is in progress. A copy is made on every round of the status
handshake, and a read shows the compute side as it stood at most 7 ``hclk``
cycles plus 7 ``clk`` cycles (22.7 ns) before its data phase, counted from the
``clk`` edge of each transfer or SRAM write. A copy also waits while PAIRS or
FILLS carries from one byte into the next, which can add up to 6 ``clk``
cycles.

CTRL crosses to the compute domain as one word on a handshake that repeats
without pause, and all 13 bits change together. The compute side takes a
written value at most 4 ``hclk`` cycles plus 8 ``clk`` cycles (15.9 ns) after
the end of the write's data phase, and ``req_ready`` follows at the next
``clk`` edge. If ``hclk`` stops, the compute side keeps the last CTRL word it
took. After a compute reset, ``req_ready`` stays low until ``hclk`` runs and a
word has arrived.

Order and shared resources
==========================

Results
-------

Results return in the order the pairs were accepted at ``req_ready``,
whichever tile walks each pair and however long the result port is held off.
The testbench compares results in order.

Request queue and tiles
-----------------------

Accepted pairs wait in a four-entry in-order queue. ``req_ready`` is high
when a new pair can be taken, and low when the queue may be full, when
CTRL.enable is 0, when every tile enable is 0, during a compute reset, and
after a compute reset until the first CTRL word has arrived from ``hclk``.

Pairs go to the enabled tiles in rotation, starting from the tile after the
last one used, to a tile whose next-pair register is free. Which tile walks a
pair is not visible at the ports.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - A tile's enable is cleared while it holds work
     - The tile finishes its walking pair and its next pair, and both results
       return in their places. It gets no pair from its next dispatch on.
   * - Every tile enable is cleared, or CTRL.enable is cleared
     - ``req_ready`` goes low. Pairs already accepted still drain to the last
       non-zero tile mask, and their results return. Fills go on.
   * - Tile enables set again
     - The new mask applies from the next dispatch, and ``req_ready`` rises
       once the queue has room.

Fills
-----

The beats of one fill arrive in order 0 to 9 with one ``fill_slot``. The fill
writer takes each beat into its holding register and writes it to its SRAM. A
beat taken while the holding register still waits for its write goes into a
spare register, and ``fill_ready`` is low while that register is full. Beats 1
to 9 of a fill without conflicts are taken one a cycle. ``fill_ready`` is low
for at least one cycle after beat 9. If a pair is accepted with beat 0, or an
earlier pair that does not wait for a fill still has words to read,
``fill_ready`` is low after beat 0 until beat 0 is written. That write waits at
least three cycles while any pair still has words to read, so ``fill_ready``
is then low for at least four cycles. A fill is ordered in the cycle its beat 0
is accepted.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Two fills to one slot, one after the other
     - Each is ordered at its own beat 0. Pairs accepted between the two beats 0
       read the first fill's contents, and later pairs read the second's.
   * - Two fills to different slots
     - Independent, one after the other at the port.
   * - Beat number not the expected next one
     - The beat is accepted and dropped, and the writer drops beats until a
       beat 0 arrives. A beat 0 that arrives in the middle of a fill is dropped
       too. The slot is torn and must be filled again. Pairs that wait for the
       abandoned fill are released when it is abandoned. Every pair that reads
       the slot before a later fill's beat 9 is written returns one result in
       its place, with the request's ray ID and unspecified other fields.
   * - A pair on a slot that has never been filled or is torn
     - One result returns in its place, with the request's ray ID and
       unspecified other fields.

Fills and pairs on one slot
---------------------------

A pair reads all ten words of its slot: SRAMs 0 to 2 when it leaves the
queue for setup, and SRAMs 3 to 9 as its displacement words are streamed to
its tile. The rules below give every pair either the old or the new contents
of the slot, never a mix.

- A pair accepted in the cycle the fill's beat 0 is accepted, or earlier,
  reads the old contents. The fill's first write (beat 0 to SRAM 0) waits
  until every such pair on the same slot has read all its words.
- A pair on that slot accepted after that cycle reads the new contents. It
  waits in the request queue until beat 9 is written, and since the queue is
  in order, the pairs behind it wait too.
- Pairs and fills on different slots do not wait on each other, apart from
  the order of the queue.

In the example below, pairs P-2 to P+2 all name slot 5, and the fill's beat 0
for slot 5 is accepted in cycle c. The queue has room throughout.

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 56

   * - Pair
     - Accepted
     - Reads
     - What waits
   * - P-2
     - c - 2
     - old
     - The fill's beat 0 waits until P-2 has read word 6 from SRAM 9.
   * - P-1
     - c - 1
     - old
     - The same for P-1.
   * - P0
     - c
     - old
     - The same for P0. A pair in the same cycle as beat 0 counts as earlier.
   * - P+1
     - c + 1
     - new
     - P+1 waits at the head of the queue until beat 9 is written.
   * - P+2
     - c + 2
     - new
     - P+2 waits behind P+1.

Cycle by cycle this goes as follows. In cycle c the writer takes beat 0 and
orders the fill. From cycle c + 1 ``fill_ready`` is low while beat 0 waits in
the holding register. Once P0, the last of the older pairs, has read its word
from SRAM 9, beat 0 is written to SRAM 0 and ``fill_ready`` rises. Beats 1 to
9 then follow one a cycle, unless a read takes their SRAM in that cycle. After
beat 9 is written, P+1 and then P+2 leave the queue and read the new contents.
The results return in the order P-2, P-1, P0, P+1, P+2. Because displacement
words are read as the tile frees buffer space, the fill can be held off for
several hundred cycles when the older pairs wait for a tile.

Reads and fill writes on one SRAM
---------------------------------

Each SRAM is single-port. A fill write waits only for a read of the same SRAM
in the same cycle. The read then goes first, and the write is retried in the
next cycle. This changes only timing, because the slot rules already decide
which contents each pair reads.

Rules the traversal unit keeps
------------------------------

The block is free of deadlock as long as the traversal unit keeps two rules:

- A fill that has started (beat 0 accepted) sends all ten beats, whatever the
  other ports do.
- ``res_ready`` depends on neither ``req_ready`` nor ``fill_ready``.

A fill held off by older pairs on its slot waits for those pairs to reach a
tile, and that can need results to leave the block. With these two rules the
results always drain, the older pairs read their words, and the fill
completes. Only such a fill, held off by older pairs of its own slot, can
keep ``fill_ready`` low for as long as ``res_ready`` is held low. Any other
fill completes while results are held.

Resets
======

Compute reset
-------------

``rst_n`` goes through a two-flop synchronizer, which asserts at once and
releases after two ``clk`` edges, and then through the two stages of the reset
pipeline. The first stage stays low for at least three cycles once it has
sampled a low. The second stage resets every compute register of the top
synchronously. Three copies of the first stage clear ``req_ready``,
``fill_ready`` and ``res_valid`` one edge earlier, and these stay clear until
their unit leaves reset. The tiles take the reset through the register at the
foot of their column and then their own input register, so a tile enters and
leaves reset exactly two edges after the top's units. No pair can reach a tile
that early after a release, since a pair first waits for a CTRL word and takes
the request queue, the SRAM reads and the 12-cycle setup. With ``test_mode``
high the synchronizer is bypassed, and the first stage samples ``rst_n``
directly.

With ``test_mode`` low, any low pulse on ``rst_n``, however short, clears the
synchronizer and gives a full reset. With ``test_mode`` high, ``rst_n`` must be
low at one ``clk`` edge at least, and a pulse that covers no edge is not seen.
In the tables below, edges are rising edges of ``clk`` and edge 1 is the first
edge after ``rst_n`` changes.

When ``rst_n`` falls between edges 0 and 1, with ``test_mode`` low or high:

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Edge
     - Reset logic
     - Ports
   * - 1
     - first stage and its three port copies low after this edge
     - a transfer can still happen, and is dropped
   * - 2
     - second stage low after this edge
     - the same, and after this edge ``req_ready``, ``fill_ready`` and
       ``res_valid`` are 0
   * - 3
     - every compute register of the top takes its reset value
     - no transfer
   * - 5
     - the tiles' registers take their reset values
     - no transfer

A result transferred at edge 1 or 2 is a valid result. A pair or a fill beat
accepted at edge 1 or 2 is dropped with all other work in flight, although such
a beat can still reach its SRAM. The top's units are reset at every edge from
edge 3 until the release, and the tiles at every edge from edge 5.

When ``rst_n`` rises between edges 0 and 1 (one edge later if the rise is too
close to edge 1 to be sampled there), after a reset that has already lasted
its minimum:

.. list-table::
   :header-rows: 1
   :widths: 14 14 32 40

   * - Edge, ``test_mode`` 0
     - Edge, ``test_mode`` 1
     - Reset logic
     - Ports
   * - 1, 2
     - none
     - synchronizer releases, high after edge 2
     - every ready and valid output 0
   * - 3
     - 1
     - first stage high after this edge
     - the same
   * - 4
     - 2
     - second stage high after this edge
     - the same
   * - 5
     - 3
     - first edge out of reset of the top's units
     - ``fill_ready`` rises after this edge
   * - 6
     - 4
     - running
     - the first fill beat can transfer
   * - 7
     - 5
     - first edge out of reset of the tiles
     -
   * - later
     - later
     - first CTRL word arrives from ``hclk``
     - ``req_ready`` rises at the following edge

Because of the minimum in the first stage, the top's units are reset at least
at edges 3, 4 and 5 after the fall, and the tiles at least at edges 5, 6 and 7.
The first edge out of reset of the top's units is never earlier than edge 6
after the fall, so ``fill_ready`` rises after edge 6 at the earliest. The
minimum lengthens only a pulse that covers no ``clk`` edge (``test_mode`` low)
or exactly one or two edges (``test_mode`` high).

No port accepts a transfer from edge 3 after ``rst_n`` falls until edge 6
after it rises (edge 4 with ``test_mode`` high), and none before edge 7 after
the fall. The first CTRL word is taken at most 4 ``hclk`` cycles plus 3
``clk`` cycles after the first edge out of reset, so ``req_ready`` rises at
most 4 ``hclk`` cycles plus 4 ``clk`` cycles (13.0 ns) after it. The testbench
waits for ``req_ready`` rather than counting cycles.

A compute reset alone does the following:

- Every pair in flight is dropped without a result, including pairs in the
  queue, in setup, on the tiles and in the merge unit.
- A fill in progress is dropped. Beats already written stay, so the slot is
  torn and must be filled again. After the reset the writer drops beats until
  a beat 0 arrives, so the first access at the fill port must be a beat 0.
- SRAM contents survive.
- The PAIRS and FILLS counters and the compute side of STATUS clear. The AHB
  side keeps working, and its shadows show the last copy until copies resume
  after the release. The first copy is taken at the 15th ``clk`` edge after
  the first edge out of reset and reaches the shadows at most 4 ``hclk``
  cycles later (21.1 ns in all).
- CTRL is taken again from the handshake, and ``req_ready`` stays low until
  it has arrived.

Fabric reset
------------

``hresetn`` resets the slave synchronously at every ``hclk`` edge at which it
is low, without a synchronizer. The fabric starts no transfer while it is low,
as AHB-Lite requires. A transfer in the first ``hclk`` cycle after
``hresetn`` rises is taken normally, so a write there takes effect and can be
read back.

A fabric reset alone does the following:

- CTRL returns to 0x0FFF_0001 (enabled, all twelve tiles on), and the compute
  side sees that word through the crossing. The first word is sent at the
  fourth ``hclk`` edge at which ``hresetn`` is high, and the compute side takes
  it at most 3 ``hclk`` cycles plus 4 ``clk`` cycles (10.5 ns) after the first
  such edge.
- Pairs in flight complete and return their results. Fills go on.
- STATUS, PAIRS and FILLS read 0 until the next copy from the compute side
  refills them, at most 3 ``hclk`` cycles plus 5 ``clk`` cycles (11.2 ns) after
  the first ``hclk`` edge at which ``hresetn`` is high, and up to 6 ``clk``
  cycles more while a counter carries.

Tile ports
==========

The tile ``baringo_tile`` is placed twelve times. It receives pairs and
displacement words on the broadcast tile bus and returns its result on its
own link, with credits in both directions.

.. list-table:: ``baringo_tile``
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - compute clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the register at the foot of the tile's column,
       one cycle behind the top's reset pipeline and registered once more in
       the tile, active low
   * - ``tile_id``
     - in
     - 4
     - tile number, tied at the top per instance
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the clock gates' SE
   * - ``scan_in``
     - in
     - 4
     - chain inputs
   * - ``scan_out``
     - out
     - 4
     - chain outputs (tied low in the RTL)
   * - ``bus_valid``
     - in
     - 1
     - tile bus beat valid, from the column register
   * - ``bus_tile``
     - in
     - 4
     - destination tile
   * - ``bus_kind``
     - in
     - 2
     - 0 pair beat 0, 1 pair beat 1, 2 displacement word
   * - ``bus_data``
     - in
     - 253
     - beat contents
   * - ``pair_credit``
     - out
     - 1
     - one-cycle pulse, the next-pair register is free
   * - ``disp_credit``
     - out
     - 1
     - one-cycle pulse, one displacement buffer word is free
   * - ``link_valid``
     - out
     - 1
     - result link beat valid
   * - ``link_data``
     - out
     - 64
     - result link beat
   * - ``link_ack``
     - in
     - 1
     - one-cycle pulse, the merge entry of this tile is free

A tile takes a beat when ``bus_valid`` is 1 and ``bus_tile`` equals
``tile_id``. For each pair the dispatcher sends beat 0, beat 1 and then words
0 to 6 in order, and the next pair's beats may follow as soon as the credits
allow. A kind-2 beat carries bits 252:0 of the displacement word as stored
in SRAM 3 + w, whose bits 255:253 are unused. The words of a pair arrive in
order, so the tile counts them and the bus carries no word index.

.. list-table:: Tile bus beats 0 and 1
   :header-rows: 1
   :widths: 20 40 40

   * - Bits
     - Beat 0 (kind 0)
     - Beat 1 (kind 1)
   * - 19:0
     - b0 x
     - d0 x
   * - 39:20
     - b0 y
     - d0 y
   * - 59:40
     - b0 z
     - d0 z
   * - 79:60
     - b1 x
     - d1 x
   * - 99:80
     - b1 y
     - d1 y
   * - 119:100
     - b1 z
     - d1 z
   * - 139:120
     - b2 x
     - d2 x
   * - 159:140
     - b2 y
     - d2 y
   * - 179:160
     - b2 z
     - d2 z
   * - 205:180
     - tminq
     - 0
   * - 231:206
     - tmaxq
     - 0
   * - 252:232
     - 0
     - 0

After reset a tile holds one pair credit (its next-pair register) and four
displacement credits (its buffer holds exactly four words). ``pair_credit``
pulses when the next pair moves into the walk, and ``disp_credit`` pulses
once for each word the walk no longer needs. The tile starts a walk when it
holds a full pair, its words 0 and 1, and a free result register. If a later
word is missing when the walk needs it, the walk stalls.

A result goes on the link as two beats on consecutive cycles with
``link_valid`` high, beat 0 first. The tile sends only while it holds the
link credit (one after reset), and ``link_ack`` returns it.

.. list-table:: Result link beats
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - beat 0, 0
     - hit
   * - beat 0, 1
     - back face
   * - beat 0, 9:2
     - micro-triangle index
   * - beat 0, 10
     - sign of T
   * - beat 0, 11
     - T is zero
   * - beat 0, 39:12
     - T28
   * - beat 0, 47:40
     - n - m, two's complement
   * - beat 0, 63:48
     - 0
   * - beat 1, 27:0
     - D28
   * - beat 1, 45:28
     - V18
   * - beat 1, 63:46
     - W18

A miss sends both beats as all zeros.
