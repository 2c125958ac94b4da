=============================
Baringo-MTI integration notes
=============================

Baringo-MTI reaches the chip as one hard macro, ``baringo``, with its twelve
tiles and ten SRAMs inside. Signals are routed on M2 to M7, with M1 for pin
access, and M8 and M9 carry only the supply straps. The ports and their
behaviour are given in the interface specification.

Views
=====

``make baringo-handoff`` writes the views into ``build/baringo/handoff/``
(``$(BARINGO_DIR)/handoff``), from the final database and extraction of the
routed top. The timing models and constraints are written per mode and corner,
with ``MODE`` one of ``func`` and ``shift`` and ``VIEW`` one of ``slow``,
``typical`` and ``fast``.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``baringo.gds``
     - layout, with the tile layout merged in
   * - ``baringo.lef``
     - abstract with the outline, the signal and supply pins, and every layer
       in use blocked over the whole die
   * - ``baringo.v``
     - routed netlist without taps and fill, with 12 ``baringo_tile`` and
       10 ``fakeram7_64x256`` instances
   * - ``baringo.spef``
     - extracted parasitics of the top's own nets
   * - ``baringo_MODE_VIEW.lib``
     - timing model of the macro, cell ``baringo``
   * - ``baringo_MODE_VIEW.sdc``
     - constraints of the macro, with every port budget as a plain number
   * - ``tile/baringo_tile.lef``, ``tile/baringo_tile_VIEW.lib``
     - the tile's abstract and timing views, which the netlist needs

The SRAM views come from the ASAP7 platform (``fakeram7_64x256``). That
model has a LEF and a typical Liberty view but no layout, so its ten cells in
``baringo.gds`` are empty and the SRAM layout must be merged in by the chip
flow. Figures that rest on the SRAM's typical-only view are estimates.

The netlist and parasitics serve flat timing of the macro. The tiles are then
timed by their views, or by the tile's own netlist and parasitics
(``build/tile/final.v`` and ``build/tile/final.spef``) for a fully flat run.

The target also reads every constraint file back in the open timer (OpenSTA's
``sta``) on the hand-off netlist and parasitics alone, without the sign-off
helper, and fails on any message. The results are in
``build/baringo/reports/handoff_readback_MODE_VIEW.rpt``.

Corners
=======

Each corner is its own session, so that no corner's delays leak into another
view. The kit has one set of extraction rules, which every corner uses.

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 18 36

   * - View
     - Corner
     - Supply
     - Temperature
     - Checked for
   * - ``slow``
     - SS
     - 0.63 V
     - 100 C
     - setup and hold, the compute clock's target corner
   * - ``typical``
     - TT
     - 0.70 V
     - 25 C
     - clock slew and power
   * - ``fast``
     - FF
     - 0.77 V
     - 0 C
     - setup and hold

The SRAM's typical view is read at every corner. Its delays are derated by
10% early and late, against 5% for every other cell and net.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 20 22

   * - Clock
     - Period, ``func``
     - Period, ``shift``
     - Uncertainty, hold and setup
     - Domain
   * - ``clk``
     - 740.7 ps (1.35 GHz)
     - 5 ns (200 MHz)
     - 8 ps, 22 ps
     - compute
   * - ``hclk``
     - 2.5 ns (400 MHz)
     - 5 ns (200 MHz)
     - 75 ps, 75 ps
     - fabric, AHB-Lite

The two clocks are asynchronous and must stay so in the chip's constraints.
Only the CTRL and status handshakes cross between them, each bounded to one
``clk`` period with no hold check. Both are propagated clocks, and each enters
the macro at its own west-edge pin.

The two modes are held by the test ports:

.. list-table::
   :header-rows: 1
   :widths: 16 14 16 54

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Operation
   * - ``func``
     - 0
     - 0
     - normal operation, the compute reset through its synchronizer
   * - ``shift``
     - 1
     - 1
     - scan shift at 200 MHz in both domains, the reset synchronizer
       bypassed

Note that the timing models differ by mode, because the case analysis of each
mode removes arcs. In the ``func`` model the chain ports carry no checks or
arcs, and ``rst_n`` has a setup check only. In the ``shift`` model the chain
ports and the tester's ``rst_n`` are timed. Each mode is therefore timed with
its own model and constraints. ``scan_en`` and ``test_mode`` are constants in
both modes, so neither model has arcs on them, and their budgets stand in the
constraints only.

There are 64 chains. Chains 0 to 62 shift on ``clk`` and chain 63 on
``hclk``. The chain lengths are given in the specification, Scan.

Resets
======

``rst_n`` is the compute reset. In ``func`` it is asserted asynchronously and
released through a two-flop synchronizer, so only its wire to the
synchronizer is timed, within one ``clk`` period, and removal is not checked.
What the block does on each edge around an assertion and a release, and when
each port accepts a transfer again, is given in the interface specification,
Compute reset. In ``shift`` the synchronizer is bypassed, and ``rst_n`` is a
``clk`` input with the 1.5 ns shift budget.

``hresetn`` resets the AHB-Lite slave synchronously to ``hclk``. It must be
released synchronously to ``hclk``, as AHB-Lite requires, and is timed as an
AHB input with the 1.25 ns budget.

Port budgets
============

Every port has a minimum delay of 0 and the maximum delay below, each way.
Inputs are driven by ``BUFx4_ASAP7_75t_R`` and every output carries 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 14 23 23

   * - Ports
     - Clock
     - ``func``
     - ``shift``
   * - pair request (``req_*``)
     - ``clk``
     - 300 ps
     - 1.5 ns
   * - subtriangle fill (``fill_*``)
     - ``clk``
     - 370 ps
     - 1.5 ns
   * - hit result (``res_*``)
     - ``clk``
     - 330 ps
     - 1.5 ns
   * - AHB-Lite inputs and outputs, ``hresetn`` included
     - ``hclk``
     - 1.25 ns
     - 1.5 ns
   * - ``scan_en``, ``test_mode``, ``scan_in[62:0]``, ``scan_out[62:0]``
     - ``clk``
     - 296.3 ps (40%)
     - 1.5 ns
   * - ``scan_in[63]``, ``scan_out[63]``
     - ``hclk``
     - 1 ns (40%)
     - 1.5 ns

A budget counts from the mean clock arrival at the macro's own registers, not
from the clock pin. The logic outside must therefore launch into an input, and
capture from an output, with registers whose clock arrives at that mean.
The timing models count from the clock pins, so their arcs include the
macro's own clock insertion delay, and the chip's clock tree must delay the
registers outside by about as much for the budgets to hold.

The project's constraints express the mean through a reference register,
which a helper of the sign-off command finds in the layout. The hand-off
constraints resolve it per corner. The register's late arrival is added to
every maximum input delay and its early arrival to every minimum one, and
both are taken from the output delays in the same way. Each file names the two arrivals in its first lines.
For example, the maximum input delay of ``req_data`` in
``baringo_func_slow.sdc`` is 300 ps plus the late ``clk`` arrival named there,
counted from the ``clk`` edge at the pin, and its maximum output delay on
``res_data`` is 330 ps less that arrival. The arrivals scale with each
corner's delays, so each corner's constraints go with its own model and are
never mixed.

In ``func``, paths from the chain inputs are false paths, because they reach
only the scan inputs of flops that are not shifting. The chain outputs stay
low, because each is gated by ``scan_en`` inside the macro.

Placement
=========

The pair request, fill and result ports lie on the south edge in the
traversal unit's pin order (``flow/baringo/pin_order.txt``). The AHB-Lite
port, both clocks, both resets and the scan ports lie on the west edge. The
abstract gives every pin's layer and place.

``VDD`` and ``VSS`` are joined on the M9 straps. The layout was analysed with
a 16 um bump every 50 um on each rail, fed on the M9 straps under each pad,
and the macro uses the whole static drop limit of 2% (0.4% in a tile and 1.6%
at the top), so the chip must deliver its supply at those bumps. The
abstract's supply pins hold the whole grid, every strap and via, and the
chip's grid must join them on M9 only, since the abstract blocks every layer
over the die.
