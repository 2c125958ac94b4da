Flat timing across the hierarchy
================================

The flat timing run reads the top's netlist with each of the twelve tiles as the tile's own routed
netlist, not as its timing view, and attaches the tile's SPEF to every instance with
``read_spef -path u_tile_N``. The SRAMs are timed by their Liberty view and the cells by the kit's
LVT, RVT and SLVT libraries at the corner of the session. Each mode's committed SDC is read in an
OpenSTA session of its own, one corner a session. ``make flat-timing`` runs func and shift at SS and
FF and writes ``build/flat/MODE_CORNER.rpt``. A report begins with what was read and how the clocks
and the top's nets were treated, then gives the worst setup and hold slack, both TNS and the worst
setup and hold across a tile boundary, followed by the five worst paths of each clock group for
setup, hold, and setup and hold through the tile pins (clk left out).

=====================  ====================================  ===============================
Variable               Default                               This run
=====================  ====================================  ===============================
FLAT_TOP_NETLIST       ``build/baringo/final.v``             placed top, ``7_detail_place.v``
FLAT_TOP_SPEF          ``build/baringo/final.spef``          empty (none)
FLAT_TOP_TREE          1                                     0
FLAT_TILE_NETLIST      ``build/tile/final.v``                routed tile, ``final.v``
FLAT_TILE_SPEF         ``build/tile/final.spef``             routed tile, ``final.spef``
=====================  ====================================  ===============================

The copies of this run lie in /var/cache/baringo-flat/inputs (sha1 980451c795d5 for the tile's
netlist, 40600c7e9a25 for its SPEF, f77af311c404 for the placed top's netlist, which the flow's
netlist step wrote from ``7_detail_place.odb``).

A run fails, and leaves no report, when an input is missing, when a report section finds no path,
or when a SPEF leaves a net of its netlist without parasitics. Inside a tile, only an output with no
load may lack parasitics (253 in each tile, all unused adder outputs), and only a net that crosses
the tile's boundary may be annotated in part (343 in each tile). With the top's SPEF, a top driver
without parasitics must also be one without a load.

Results
-------

The top has neither a clock tree nor parasitics yet, so this run is a check of the script more
than of the design. Every clock is ideal, the top's wires count as ideal and the tiles' own trees
are not timed. The SDC's budgets then count from the clock edge itself (``-clock`` without a
reference pin).

The sessions of the table below took 7 to 9 minutes and about 12 GB apiece, most of it in the
first full timing update of some 710,000 cells. Three ran side by side with one thread each, and
shift at SS ran alone with four. The last call was::

    make flat-timing BUILD=/var/cache/baringo-flat FLAT_THREADS=4 FLAT_TOP_SPEF= FLAT_TOP_TREE=0 \
        FLAT_TOP_NETLIST=/var/cache/baringo-flat/inputs/baringo/7_detail_place.v \
        FLAT_TILE_NETLIST=/var/cache/baringo-flat/inputs/tile/final.v \
        FLAT_TILE_SPEF=/var/cache/baringo-flat/inputs/tile/final.spef

==============  ========  ==========  =========  ==========  ===============  ==============  ========
Mode, corner    Setup     TNS setup   Hold       TNS hold    Setup, crossing  Hold, crossing  Run time
==============  ========  ==========  =========  ==========  ===============  ==============  ========
func, SS        +22.7     0.0         -26.9      -3,458.5    +194.6           +91.1           505 s
func, FF        +208.9    0.0         -52.0      -10,333.3   +418.9           +40.7           556 s
shift, SS       +3,020.6  0.0         -26.9      -3,280.1    +3,066.7         +91.1           441 s
shift, FF       +3,224.4  0.0         -52.0      -9,956.5    +3,282.1         +40.7           482 s
==============  ========  ==========  =========  ==========  ===============  ==============  ========

Times are in ps, and "crossing" means paths through a tile pin. Setup is met everywhere. At SS the
closest path lies inside a tile (``u_tile_0/u_depth.determinant_q[11]`` to a range sum, +22.7 ps),
and the closest crossing is the compute reset into ``u_tile_8/rst_n_q`` (+194.6 ps). The worst hold
misses lie in the top's own logic, and no path through a tile pin misses hold:

::

    -52.0  hold  hclk         u_ahb.ctrl_enable$_SDFFE_PP1P_  to  u_ahb.ctrl_tiles[1]$_SDFFE_PP1P_  (FF)
    -11.5  hold  asynchronous rst_n  to  u_reset_sync.u_first  (shift, FF)
     -9.7  hold  clk          req_data[223]  to  u_queue.g_entry[2].data[223]$_DFF_P_  (func, FF)
    +40.7  hold  crossing     u_tile_1/u_sender.link_data_q[62]$_DFFE_PP_  to  u_column_1.link_data[62]$_DFF_P_

The hclk miss is a link of a scan chain (QN straight to the next register's SI), whose 25.7 ps
cannot cover the clock's 75 ps of hold uncertainty, and the request inputs reach their registers
with almost no delay. The placed top has had no hold repair yet, so none of this is a finding. The
tile links to the column registers keep 40.7 ps, but with ideal clocks that figure leaves out the
tiles' insertion delay, which the top's tree will have to match.

Boundary nets
-------------

OpenSTA keeps the two pieces of a net that crosses a tile pin apart. We timed one tile in a
wrapper to see it: the driver's level times the net, the piece on the other side of the pin is left
out, and a load beyond the pin gets no wire delay and the driver's slew. A tile's port nets are
short (0.29 fF at the median, 6.2 fF for clk), but once the top is routed its wires into the tiles
would lose their delay too.

The script therefore joins each such net once the top has its own SPEF. It writes the top's piece
and every tile's piece of the net into one more SPEF, joined at the tile pins, and reads that last.
In the wrapper the joined net gave the tile's output buffer a load of 10.2 fF (5.0 before) and
8.5 ps of wire delay to the port. On a placement estimate of the top's wires (OpenROAD's
``estimate_parasitics -placement -spef_file`` on the placed DEF, with a netlist written from the
same database) it joined 4,105 nets, and the session passed the annotation check and read the
constraints. That session was stopped before its reports, so no figure with top parasitics exists
yet.

Failures seen
-------------

A missing tile SPEF stops the script at once::

    Error: flat_timing.tcl, 18 flat timing: no file /var/cache/baringo-flat/inputs/tile/missing.spef
    exit 1

Through make, a missing input stops the target before the timer starts::

    make: *** No rule to make target '/var/cache/baringo-flat/inputs/tile/no_such.spef', needed by
    '/var/cache/baringo-flat/missing/flat/func_SS.rpt'.  Stop.

The SPEF of an older routed tile, read against the current tile's netlist, gave millions of reader
warnings and then failed the annotation check, with no report left::

    flat timing: parasitics read at 191 s
    Error: flat_timing.tcl, 265 flat timing: 2228748 pins lack parasitics
    unannotated u_tile_0/_058045_/Y

That check took 14 minutes to count them all. It now stops at the first twenty, which has not been
run on a bad input since.

A first attempt propagated the clocks from the tiles' clock pins only, to time the tiles' own trees
under an ideal top. OpenSTA's propagation from a pin counts the delay up to that pin, through the
unbuffered top clock net, and the worst slacks came out near -11 ns (func at SS: setup -11,269.7 ps,
hold -11,458.0 ps). Clocks are now ideal until the top has its tree.

Two earlier sessions, which still propagated from the tile pins and wrote the report in pieces,
stopped with Tcl errors after their timing was done (``can not find channel named "file4"`` and
``expected integer but got "s"``). We did not find the cause. The report is now written at once at
the end, and no session since has shown either error.

Open
----

These were open when the placed top was timed, and the routed top's run below settles them: it
reads the top's SPEF with its clock tree, its annotation check passes, and the tile registers' clock
against the top's is part of every path.

The routed top
--------------

``make flat-timing`` ran with its defaults on the routed top of the build of 671d96b's flow: the
top's ``final.v`` and ``final.spef`` with its clock tree, and the routed tile's netlist and SPEF in
every tile, four threads, 59 minutes for the four sessions on a machine shared with a sign-off run.
Every tile pin's net was annotated in full, 4,116 boundary nets were joined across the tile pins
with no top driver left annotated in part, and only the 3,924 unused tile outputs had no
parasitics. The 16 renamed nets of the open point above did not stop the annotation check.

=======  =========  ==========  ========  ========  ===============  ===============
Mode     Corner     Setup       TNS       Hold      Setup, boundary  Hold, boundary
=======  =========  ==========  ========  ========  ===============  ===============
func     SS         -89.5       -5,623.5  -22.4     -50.8            +19.5
func     FF         +163.9      0         -27.8     +278.9           -11.8
shift    SS         +1,880.9    0         -121.5    +1,880.9         +19.5
shift    FF         +2,719.8    0         -77.9     +2,719.8         -11.8
=======  =========  ==========  ========  ========  ===============  ===============

The top's own misses show here as in its own timing (the tile bus across the band at SS, the setup
unit's registers into the dispatcher at FF, rst_n at the reset synchronizer in shift mode). Two
misses are seen only flat, across the tile boundary:

- setup -50.8 ps at SS from u_column_0.column_bus_tile[2] into tile 8's displacement-buffer clock
  gate (u_tile_8/u_buffer.g_slot[3].u_gate.u_icg): the gate's clock comes early inside the tile, so
  its enable has less than the 300 ps that the tile's bus budget leaves, and tile 8 is two rows up
  its column;
- hold -11.8 ps at FF from u_tile_2/u_sender.link_data_q[37] to u_column_2.link_data[37], where the
  tile registers see their clock 27 ps before the top's mean at FF.

Both are listed under flat-timing in signoff/pending. The sign-off command times the tiles by their
views and sees neither.

The repaired top
----------------

The same script on the routed and repaired top of the build of 2f10f36's flow, with the routed tile
in every tile, run by hand in the layout tool's timer (it takes OpenSTA's commands) with four
threads, since ``make flat-timing``'s OpenSTA session for func at SS had not finished after 23
minutes on a machine shared with a sign-off run and a CI run; each session below took about a
minute. The make target itself still runs OpenSTA. Every check of the script passed: 4,116
boundary nets joined, no top driver annotated in part, 3,924 unused tile outputs without
parasitics.

=======  =========  ==========  ========  ========  ===============  ===============
Mode     Corner     Setup       TNS       Hold      Setup, boundary  Hold, boundary
=======  =========  ==========  ========  ========  ===============  ===============
func     SS         -49.6       -418.8    +18.7     +61.5            +34.1
func     FF         +101.1      0         -5.1      +343.5           +9.3
shift    SS         +1,668.4    0         +18.7     +1,668.4         +34.1
shift    FF         +2,006.9    0         -5.1      +2,006.9         +9.3
=======  =========  ==========  ========  ========  ===============  ===============

No path across a tile boundary misses now. The top's shallower tree puts the tile registers 13.8 ps
before the top's mean at SS, where they were 41.6 ps before; the run does not tell how much of the
boundary's hold at FF (+9.3 ps, -11.8 before) the repair after routing gave. The top's own misses are those of its own timing: the tile bus to column 3's feet
and scan_in[55] into column 3's foot at SS, and the request data inputs into the request queue's
entries at FF (req_data[264], -5.1 ps), whose registers see the clock 86 ps after the mean arrival
that the port budgets count from. rst_n passes in shift mode since the routed repair's shift pass.

The routed top of 3b00ec6's flow
--------------------------------

The same script, by hand in the layout tool's timer with three threads a session (about 80 s each),
on the routed top of the build of 3b00ec6's flow with the routed tile in every tile:

=======  =========  ==========  ========  ========  ===============  ===============
Mode     Corner     Setup       TNS       Hold      Setup, boundary  Hold, boundary
=======  =========  ==========  ========  ========  ===============  ===============
func     SS         -91.1       -8,331.6  +15.4     +35.7            +32.7
func     FF         +122.4      0         -0.5      +322.6           +12.2
shift    SS         +2,215.5    0         +15.4     +2,215.5         +32.7
shift    FF         +2,760.0    0         -0.5      +2,760.0         +12.2
=======  =========  ==========  ========  ========  ===============  ===============

No path across a tile boundary misses. The setup misses are the top's own (the tile bus relay into
column 3's feet and the merge and setup paths), and the hold miss at FF is on request data inputs
into the request queue (req_data[50], -0.5 ps, TNS -4.8), which the sign-off run reads at +1.27 ps.

The routed top of 9d86cc3's flow
--------------------------------

``make flat-timing`` (the open timer, three threads a session) on the routed top of the build of
9d86cc3's flow with the routed tile in every tile:

=======  =========  ==========  ========  ========  ===============  ===============
Mode     Corner     Setup       TNS       Hold      Setup, boundary  Hold, boundary
=======  =========  ==========  ========  ========  ===============  ===============
func     SS         -53.8       -4,903.8  +11.0     +6.2             +54.4
func     FF         +125.8      0         -1.9      +315.0           +8.6
shift    SS         +2,354.4    0         +27.1     +2,354.4         +54.4
shift    FF         +2,841.9    0         +3.8      +2,851.3         +8.6
=======  =========  ==========  ========  ========  ===============  ===============

No path across a tile boundary misses, though the setup margin into and out of the tiles is down to
6.2 ps at SS now that the tile registers stand 1.2 ps before the top's mean (25.1 before). The setup
misses are the top's own, the same as in its own timing (the SRAM addresses from the dispatcher, the
dispatcher's bus data and the setup unit's beat 1), and the hold miss at FF is again on request
data inputs into the request queue (req_data[222], -1.9 ps, TNS -63.9 in functional mode).

The routed top of b8f5ab9's flow
--------------------------------

``make flat-timing`` (the open timer, eight threads a session, 36 minutes for the four sessions)
on the routed top of the build of b8f5ab9's flow with the routed tile in every tile:

=======  =========  ==========  ========  ========  ===============  ===============
Mode     Corner     Setup       TNS       Hold      Setup, boundary  Hold, boundary
=======  =========  ==========  ========  ========  ===============  ===============
func     SS         +1.2        0         +11.9     +9.2             +46.2
func     FF         +141.8      0         +9.6      +328.2           +10.8
shift    SS         +2,383.3    0         +26.7     +2,383.3         +46.2
shift    FF         +2,850.2    0         +10.0     +2,850.2         +10.8
=======  =========  ==========  ========  ========  ===============  ===============

Every check passes in both modes, across the tile boundaries too (setup +9.2 ps at SS, hold
+10.8 ps at FF). The flow's own timing of the top alone reads -5.2 ps at SS on the result outputs,
and sign-off -5.1 ps on fill data inputs, where the flat timing reads +1.2 ps; why the flat timing
reads these port paths better was not examined.

The routed top of dfa5bb3's flow
--------------------------------

``make flat-timing`` (the open timer, eight threads a session) on the routed top of the build of
dfa5bb3's flow with the routed tile in every tile, run beside CI's clean build:

=======  =========  ==========  ========  ========  ===============  ===============
Mode     Corner     Setup       TNS       Hold      Setup, boundary  Hold, boundary
=======  =========  ==========  ========  ========  ===============  ===============
func     SS         +1.4        0         +12.0     +24.0            +46.0
func     FF         +149.5      0         +9.6      +337.9           +10.8
shift    SS         +2,380.8    0         +26.7     +2,380.8         +46.0
shift    FF         +2,850.0    0         +10.0     +2,850.0         +10.8
=======  =========  ==========  ========  ========  ===============  ===============

Every check passes in both modes. Against b8f5ab9's build the setup margin across the tile
boundaries rose from +9.2 to +24.0 ps at SS, the build's threshold-voltage, clock-gate and slew
ECOs being the only change to the top (which of their cells made it was not examined); hold across
them is unchanged at +10.8 ps at FF.

Routed top of e016b62's flow (the reset and fill mends)
-------------------------------------------------------

``make flat-timing`` on the build of e016b62's flow, with every routed tile (``build/flat/``):

==========================  ===============  ===============  ==================  ==================
Mode, corner                Setup            Hold             Setup across tiles  Hold across tiles
==========================  ===============  ===============  ==================  ==================
func, SS                    -61.8            +20.5            +27.1               +45.2
func, FF                    +129.9           +9.6             +346.6              +10.0
shift, SS                   +2,278.5         +20.5            (in the report)     (in the report)
shift, FF                   +2,770.3         +10.0            +2,770.3            +14.9
==========================  ===============  ===============  ==================  ==================

Setup at SS misses inside the top, on the ends that runs/baringo-closure.rst gives for this build.
No path across a tile boundary misses, and hold passes everywhere.
