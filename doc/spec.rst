gunsan-ogd specification
========================

gunsan-ogd decodes the bird's-eye-view detection head of the NPU into a fused occupancy grid. A frame of
128 x 128 cells arrives on a 256-bit AXI4-Stream, two cells per beat. Each cell is decoded into a class, a
height bin and a measurement log-odds, and is fused with the previous grid after that grid has been warped
by the ego motion. The fused grid is stored for the next frame and leaves on a 128-bit AXI4-Stream. Four ray
walkers then cast 360 rays through an occupancy bitmap of the frame and return one record per ray on the same
stream. A 32-bit AHB-Lite slave carries the pose, decay, limits, thresholds and margin table.

The block is one level, ``gunsan_ogd``, implemented flat on ASAP7 with routing on M1 to M7, clocked at
1.0 GHz (``clk_core``) and 500 MHz (``hclk``). Ports, registers, pin order and reset behaviour are given in
the interface document (``doc/interface.rst``), which a verification engineer can work from alone.

Data flow
---------

.. code-block:: text

   s_axis --> ingress --> decode (2 lanes) -----------------------> join --> fuse (2 lanes) --+--> egress --> m_axis
                                                                     ^                         |
   previous grid copy --> bank slices (4) --> interp (2 lanes) ------+                         +--> bank write buffers
                            ^                                                                  |
                        warp address                                                           +--> bitmap writer
                                                                                                      |
                                       bitmap banks (4) <--> walkers (NUM_WALKERS) --> ray control --> egress

A frame is a raster of 8,192 beats, row 0 first. Beat ``b`` carries row ``r = b / 64`` and the two cells
of columns ``2k`` and ``2k + 1`` with ``k = b mod 64``, the even column in ``tdata[127:0]``. The warp path
produces, for the same beat, the two previous-grid cells warped to those positions. The join pairs the two
streams in order, and fusion writes the new cells to three consumers: the write buffers of the new grid copy,
the egress packer and the bitmap writer.

Cell and word formats
---------------------

===============================  ================================================================
Item                             Layout
===============================  ================================================================
Input cell, 128 bits             byte ``i`` (bits ``[8i+7:8i]``), signed INT8: class logit ``i`` for
                                 ``i`` = 0 to 7, height logit ``i - 8`` for ``i`` = 8 to 15
Grid cell, 16 bits               ``[15:8]`` log-odds (signed), ``[7:4]`` class, ``[3:0]`` height bin
Unknown cell                     log-odds 0, class 15, height 0
Grid bank of cell (r, c)         ``2 (r mod 2) + (c mod 2)``
Grid word address, 8 bits        ``4 floor(r / 2) + floor(c / 32)``
Cell slot in a word              ``s = floor((c mod 32) / 2)``, bits ``[16s+15:16s]``
Grid copy                        frame ``n`` writes copy ``n mod 2`` and reads copy ``(n + 1) mod 2``
Bitmap tile of cell (r, c)       ``(tr, tc) = (floor(r / 8), floor(c / 8))``
Bitmap bank of tile (tr, tc)     ``2 (tr mod 2) + (tc mod 2)``
Bitmap word address, 7 bits      ``64 (n mod 2) + 8 floor(tr / 2) + floor(tc / 2)``
Bit of cell (r, c) in its tile   ``8 (r mod 8) + (c mod 8)``
Ray record, 32 bits              ``[31:23]`` ray index, ``[22]`` hit, ``[21:15]`` row, ``[14:8]`` column,
                                 ``[7:0]`` steps
===============================  ================================================================

Frame ``n`` is the ``n``-th frame started since ``rst_core_n`` was released, counted from 0 in 16 bits. Its
parity ``n mod 2`` is the frame tag that travels with every beat and selects the grid copy and the bitmap half.
Any 2 x 2 window of the grid falls into four different banks, so one cell per bank forms a bilinear
neighbourhood.

Decode
------

Each lane decodes one cell in a fixed-latency pipeline.

* The class is the index of the largest of the eight class logits, and the height bin is the index of the
  largest of the eight height logits. On a tie the lower index wins.
* Class 0 is the free class. The free margin is ``m = L0 - max(L1 .. L7)``, a 9-bit signed value from -255 to
  255.
* The margin table has 32 signed 8-bit entries. The measurement log-odds is entry ``(m + 256) >> 4``.
* A padding cell (see Framing) decodes to the unknown cell, and its measurement counts as unknown.

The lane loads its own copy of the margin table when the first beat of a frame reaches it.

Warp
----

The pose registers hold ``a``, ``b``, ``d`` and ``e`` as signed 18-bit numbers with 16 fraction bits, and
``tx`` and ``ty`` as signed 24-bit numbers with 16 fraction bits, all in cells. The source position of output
cell (r, c) is

.. code-block:: text

   x = a c + b r + tx        (column of the previous grid)
   y = d c + e r + ty        (row of the previous grid)

computed exactly in 2^-16 units by stepping: the row start adds ``(b, e)`` from one row to the next, and the
position adds ``(a, d)`` from one column to the next. The identity pose is ``a = e = 0x10000`` with the other
terms zero.

Interpolation follows the vertical-then-horizontal order of "An Area Efficient First Order Polynomial
Convolution Interpolation for Visual Communication Systems" (Moses and Selvathi), section "First order
polynomial convolution interpolation": the vertical pass forms a virtual pixel on each of the two columns, and
the horizontal pass interpolates between the two virtual pixels.

.. code-block:: text

   x0 = floor(x)   wx = bits [15:8] of x     (0 to 255)
   y0 = floor(y)   wy = bits [15:8] of y
   v0 = (L(y0, x0)   (256 - wy) + L(y0 + 1, x0)   wy + 128) >> 8
   v1 = (L(y0, x0+1) (256 - wy) + L(y0 + 1, x0+1) wy + 128) >> 8
   w  = (v0 (256 - wx) + v1 wx + 128) >> 8

Here ``>>`` is an arithmetic shift (floor), so each pass rounds half up and the result stays in -128 to 127.
Class and height are taken from the nearest of the four cells, ``(y0 + (wy >= 128), x0 + (wx >= 128))``, so a
nearest cell outside the grid gives class 15 and height 0.
A neighbour outside rows and columns 0 to 127 reads as the unknown cell. In a frame with the unknown-previous
flag every neighbour reads as the unknown cell. The warped cell's class is unknown when the nearest cell's
class is 15.

Fusion
------

Each lane computes, with ``w`` the warped log-odds and ``q`` the measurement log-odds,

.. code-block:: text

   p = (w * decay + 64) >> 7                  decay unsigned, 1 integer and 7 fraction bits
   f = max(clamp_min, min(clamp_max, p + q))

The fused cell keeps the measured class and height when the measurement is known and either the warped class
is unknown or ``(q > 0) == (f > 0)``. Otherwise it keeps the warped class and height. A padding measurement has
``q = 0`` and is unknown, so its cell is the clamped decayed previous value with the warped class and height. A padding measurement
therefore never changes the stored class, and a free measurement that does not overturn an occupied cell
leaves its class. The occupancy bit of the cell is ``f >= occ_threshold``. Each lane loads its own decay,
limits and threshold when the first beat of a frame reaches it.

Framing
-------

A frame starts only on a beat with ``s_axis_tuser``, and beats before it are dropped. Within a frame, a beat
with ``s_axis_tuser`` at position 1 to 8,191 ends the current frame early: ingress takes that beat into its
buffer, holds ``s_axis_tready`` low while it completes the current frame from that position with padding beats,
and then starts the next frame with the buffered beat as beat 0. The next frame starts, for the frame counter
and the commit check, when the padding ends. A ``s_axis_tlast`` on a beat other than 8,191 is ignored, and a beat 8,191 without
``tlast`` is taken as the last beat. Each of these cases sets the sticky framing error in STATUS. The bitmap,
the rays and both egress packets therefore keep their fixed lengths.

Settings and commit
-------------------

Software writes the pose, decay, limits, threshold, margin table, flags and the target frame number, and then
sets COMMIT. The registers are copied into a transfer bank, which has no reset and changes only on an accepted
COMMIT, and a request is raised towards ``clk_core``. A COMMIT while the handshake is busy is ignored and sets
a status bit.

At the start of frame ``n`` (the cycle in which ingress accepts its ``tuser`` beat), ``clk_core`` looks at the
synchronised request:

* request high and target frame ``n``: the set is loaded and acknowledged.
* request high and target passed, ``(n - target) mod 65536`` in 1 to 32,767: the set is discarded,
  acknowledged and flagged.
* otherwise the frame uses the identity pose and sets the stale-pose flag. Decay, limits, threshold and table
  keep the values last loaded. A set for a later frame stays pending.

When ``rst_core_n`` ends, ``clk_core`` acknowledges and discards a request that is already high, and flags it,
before it accepts a frame. Software can therefore commit frame 0 or 1 straight after a reset of ``clk_core``.
``hresetn`` cancels a commit that ``clk_core`` has not yet taken. The acknowledge synchroniser is not reset, so
that a request is raised only after the acknowledge of an earlier one has fallen.

The settings that ``clk_core`` selects at a frame start are visible to the stages from the second cycle after
it. Each stage keeps its own copy from the first beat of that frame onwards. The unknown-previous flag is set
for frame 0 after a reset of ``clk_core`` and for a frame whose loaded set has FLAGS.CLEAR_PREV.

In release 1.1 the set also holds the ego footprint (EGO_BOX, see Ray casting), which follows the rules of the
decay. It is loaded at the frame start that matches TARGET_FRAME, kept by a frame that loads no set, and back at
0 after a reset of ``clk_core``. Release 1.0 has no EGO_BOX, and its word at 0x03C reads 0.

Ray casting
-----------

The ego cell is row 64, column 64. After the last tile of frame ``n`` is written, ray ``k`` (0 to 359) is
cast at ``k`` degrees, with column direction ``cos`` and row direction ``sin``. Ray ``k`` is cast by walker
``k mod NUM_WALKERS``.

* The major axis is the column for ``(k mod 180)`` in 0 to 45 or 135 to 179, and the row otherwise. The angle
  to the major axis is ``phi = min(q, 90 - q)`` with ``q = k mod 90``.
* The slope is ``S = round(65536 tan(phi))``, an unsigned 17-bit number (65536 at 45 degrees), from a
  46-entry table. The major sign is the sign of the major direction, and the minor sign that of the other
  direction (positive where it is zero).
* The error term ``E`` counts in units of 2^-17 and starts at 65536. A step moves one cell along the major
  axis and adds ``2S`` to ``E``. When ``E`` reaches 131072 the step also moves one cell along the minor axis
  and subtracts 131072.
* On a step that moves both coordinates the side cell is tested first. With ``E'`` the error term before the
  step, the side cell keeps the old major coordinate and takes the new minor one when ``E' + S >= 131072``, and
  otherwise takes the new major coordinate and keeps the old minor one.
* A ray stops at the first occupied cell (side cell, then main cell) with hit set, or, when the main cell
  leaves the grid, with hit clear. The ego cell is not tested. A side cell outside the grid is not tested, but
  the side cell of the step on which the main cell leaves the grid is tested when it is inside.
* The record gives the hit cell, or the last main cell inside the grid, and the number of steps taken up to
  that cell. A side cell counts as the step on which it was tested, and the step that leaves the grid is not
  counted. A ray without a hit takes at most 64 steps, and a hit on the side cell of the leaving step reports 65.

The bitmap half of frame ``n`` is written again by frame ``n + 2``, so frame ``n + 2`` waits at fusion until
the rays of frame ``n`` have been cast.

In release 1.1 a walker leaves out the whole ego footprint instead of the ego cell alone. The footprint is set
by EGO_BOX, whose four unsigned fields COL_PLUS, COL_MINUS, ROW_PLUS and ROW_MINUS count cells, and a cell
(r, c) is inside it when ``64 - ROW_MINUS <= r <= 64 + ROW_PLUS`` and ``64 - COL_MINUS <= c <= 64 + COL_PLUS``.
A walker does not test a cell inside the footprint, neither as side cell nor as main cell, and the ray passes it
as free and counts its steps as before. The footprint spans rows and columns 49 to 79 at most. It therefore lies
inside the grid and does not meet the rule for a main cell that leaves it. The ego cell is inside every
footprint, and EGO_BOX = 0 gives the rule and the ray records of release 1.0.

The rays of frame ``n`` use the footprint in force for frame ``n``, even after frame ``n + 1`` has loaded
another set. Each bitmap half has its own copy of the footprint, written when the first fused cell of the frame
reaches the bitmap writer, and a walker reads the copy of the half that its ray reads. A copy taken when the rays
start would already hold the footprint of frame ``n + 1``, which loads its set about 13 cycles before the bitmap
of frame ``n`` is complete. The footprint test of the side and main cells is made with the step that gives their
coordinates and registered beside them, and the hit logic of each cell gains one AND gate.

Egress
------

The grid packet (``m_axis_tid`` 0) has 2,048 beats of eight cells in raster order. Beat ``16 r + j`` holds
cells (r, 8j) to (r, 8j + 7), cell ``8j + i`` in bits ``[16i+15:16i]``. The ray packet (``m_axis_tid`` 1) has
90 beats of four records, beat ``i`` holding rays ``4i`` to ``4i + 3``, ray ``4i + j`` in bits
``[32j+31:32j]``. ``m_axis_tuser`` marks the first beat and ``m_axis_tlast`` the last beat of each packet.

Reference model
---------------

The reference model (``model/ogd_model.py``) computes, from the input beats and the register set of each frame
of a sequence started from a reset, the grid and ray packets that the block must send. ``model/gen_cases.py``
writes them to ``tests/cases/`` as the vectors of the testbench. In release 1.1 the model also takes EGO_BOX with
each set, 0 where a set does not give it, and with EGO_BOX = 0 it gives the present vectors unchanged.

Units
-----

==================  ==========================  ===============================================================
Unit                Instance                    Function
==================  ==========================  ===============================================================
ogd_reset_sync      u_rst_sync                  assertion and release of the ``clk_core`` reset, bypassed in test mode
ogd_ingress         u_ingress                   capture register, frame and beat counters, framing checks, padding
ogd_decode          u_decode0, u_decode1        argmaxes, free margin, table lookup
ogd_join            u_join                      measurement FIFO, beat pairing with the warp queue, credits
ogd_fuse            u_fuse0, u_fuse1            decay, add, clamp, class and height selection, occupancy bit
ogd_egress          u_egress                    grid packer, stream select by TID, output register, tready skid
ogd_warp_path       u_warp                      warp address, four bank slices, two interpolation lanes
ogd_warp_addr       u_warp.u_addr               affine stepping, window addresses, fetch schedule with lookahead
ogd_bank_slice      u_warp.u_slice0 to 3        both copies of one bank, four-word cache, cell select, write buffer
ogd_interp          u_warp.u_interp0, 1         vertical then horizontal interpolation, nearest class and height
ogd_prev_fifo       u_warp.u_queue              queue of interpolated beats towards the join
ogd_ray_path        u_ray                       bitmap writer, bitmap banks, walkers, ray control
ogd_bitmap_writer   u_ray.u_writer              tile-row buffer of 16 tiles, tile write requests
ogd_bitmap_bank     u_ray.u_bmbank0 to 3        round robin over the walkers and the writer, address mux, SRAM
ogd_walker          u_ray.gen_walker[i]         ray stepping with the side-cell test, three-tile buffer
ogd_ray_ctrl        u_ray.u_rayctrl             ray assignment, record merge and FIFO
ogd_control         u_ctrl                      AHB-Lite registers (ogd_regs) and the crossings (ogd_cdc)
ogd_sram_grid       u_copy0, u_copy1            fakeram7_256x256 wrapper, enable held off during shift
ogd_sram_bitmap     u_sram                      fakeram7_128x64 wrapper, enable held off during shift
ogd_clock_gate                                  ICGx1 wrapper, test enable on ``test_mode``
ogd_sync                                        two-stage synchroniser
==================  ==========================  ===============================================================

Each bank slice holds the two copies of its bank, a write buffer shared by the copies, and a cache of four
words. The warp address unit keeps four beats of lookahead and issues at most one read per bank per cycle.
At a yaw of 3 degrees no bank needs more than three different words in any five-beat window. Up to 15 degrees of
yaw and two cells of shift no bank needs more than four, which the four ways hold, so the warp path does not
stall after the first row of a frame. The oldest missing
word is fetched first, into the lowest-numbered way that no beat in the window needs. The warp path holds one
pending frame, which starts once the last fused beat of the previous frame (row 127, pair 63) has been taken
into the write buffers.

Sizes and margins
-----------------

======================================  ======================================================================
Item                                    Derivation
======================================  ======================================================================
Frame interval budget                   8,192 beats + at most 1,000 warp stalls + about 50 cycles of fill and
                                        frame switch, under 10,000 cycles
Ray time                                about 26,000 / NUM_WALKERS cycles with bank conflicts: 120 rays a
                                        walker x (64 steps + 6 + 4 for a bank grant) = 8,880 cycles at three
                                        walkers, measured 8,620 to 8,655 in the workload
Bitmap tile write window                tile (tr, tc) completes at beat ``64 (8 tr + 7) + 4 tc + 3`` and is
                                        overwritten 61 beats later; a bank sees a new tile every 8 beats and
                                        the round robin grants within five cycles
Grid reads                              about 900 words a bank a frame at 3 degrees of yaw (786 to 903 over
                                        23 poses in the warp path's unit test), 512 at the identity pose
Core area at 52 %                       (standard cells + 23,789 um2 of SRAM) / 0.52, 1.6 : 1, long edge south
Clock period at SS                      1,000 ps - 30 ps uncertainty - 5 % derate = about 920 ps of logic
======================================  ======================================================================

Synthesis notes
---------------

Synthesis (``make synth``, log in ``build/flow/synth.log``) prints 128 warnings "Wire ... is used but has no
driver" on the read multiplexer of the warp queue, for example
``$flatten\u_warp.\u_queue.$memory\entry$rdmux[0][2][3]$b$8544 [2]``. The queue (``ogd_prev_fifo``) has six
entries of 32 bits and a 3-bit read pointer. ``memory_map``, which ``flow/synth.tcl`` runs before ``synth``,
builds the read multiplexer as a full tree over the eight pointer values and connects only the six entries, so
both inputs of the leaf for pointer values 6 and 7 (``rdmux[0][2][3]``, ``$a`` and ``$b``) have no driver. These
are 64 bits, reported by each of the two ``check`` passes inside ``synth``, before and after flattening. The
first optimisation of the fine stage (``opt -fast -full``, which runs ``opt_expr`` with ``-undriven`` and
``-mux_undef``) makes them undefined and removes them from the multiplexers above, so pointer values 6 and 7 read
entries 4 and 5. The later ``setundef -zero`` finds nothing left to drive in the queue, and the final ``check``
of the script reports no problem.

This does not change the function, because neither pointer of the queue ever holds 6 or 7. Both are cleared by
the reset of ``clk_core`` and step from 5 back to 0, and the RTL would read an out-of-range entry as X, which the
netlist may resolve to either value. A state loaded by scan shift can hold 6 or 7, and the netlist then reads
entry 4 or 5, which is what a test pattern generator computes from it. Sign-off's ``equiv`` and ``rtl`` checks,
which compare the final netlist register by register with the synthesized netlist and with the RTL, passed in
the release 1.0 run (``runs/release.rst``). A temporal induction in Yosys (``sat -tempinduct``) on
``ogd_prev_fifo``, with its pointers exposed, proves both within 0 to 5 in every cycle after a reset, at
induction length 1. The same proof fails without the reset, and for a bound of 4, where it finds the write
pointer at 5. The frozen RTL is left as it is.

Floorplan
---------

The outline was set at RTL freeze from the synthesized netlist at 52% utilization, where utilization is
(standard cells + macros) / core with the standard cells counted on that netlist, at 1.6 to 1 with the long
edge south, the width rounded to the placement grid and the height to whole row pairs. With the frozen RTL's
9,558 um2 of cells (equal registers of different instances kept apart) and 23,789 um2 of SRAM the core is
320.544 x 200.88 um (51.8%), inside a 2.16 um margin, and the die is 324.864 x 205.2 um, 66,662 um2. These
numbers stand in ``flow/floorplan.tcl`` as given, so later changes to the netlist do not move the outline, and
the stage reports the utilization that the present netlist reaches in them.

=================================  ===========================================================================
Region                             Contents
=================================  ===========================================================================
West and east SRAM groups          banks 0 and 1 (west) and 2 and 3 (east), one bank a row, rows of 84 um with a
                                   4.32 um gap, against the north edge. In a row, copy 0 is mirrored (pins east),
                                   copy 1 unrotated (pins west), and the 24 um channel between them holds the
                                   bank slice, so the 1,024-bit read buses and the write buses stay inside it.
                                   A group is 90.5 um wide and 172.3 um tall.
Centre, north                      the four bitmap SRAMs in a 2 x 2 cluster 30.24 um below the core's top edge,
                                   pins facing a 16.2 um arbiter channel, with the walkers around it, and the AHB
                                   registers and crossings along the north edge.
Centre, middle                     warp address, interpolation, fusion and decode.
South band and centre, south       ingress and egress registers within reach of the stream pins.
=================================  ===========================================================================

Rows are cut 1 um beside each macro and 2.2 um above and below it. Taps stand every 25 um and at both ends of
every row. The 393 stream pins are on M5 in the centre of the south edge in the order of the interface
document, and the AHB, clock, reset and scan pins on M5 in the centre of the north edge, ``clk_core`` at the
centre. No macro is rotated, because the SRAM pins on M4 are on track only along a vertical edge.

Power grid
----------

The power grid has M1 rails with M2 stitching, M5 straps of 0.216 um over rows and SRAMs, and M6 and M7
straps of 0.544 um at a 7.68 um pitch. Via stacks join the M2 rails to the M5 straps, and the SRAM supply pins
on M4 meet the M5 straps above them. Bumps of each rail stand on a 50 um lattice centred on the die, and each
feeds every M7 strap of its rail under its 16 um pad. The static drop is budgeted at 10 mV above M5 and 4 mV
below, 14 mV a rail (2% of 0.70 V).

The share of the grid on a layer is counted in routing tracks along the layer's preferred direction. A track is
taken wherever a minimum-width wire on it would come closer to a supply shape (rail, strap, fill patch or via
pad) than the spacing that the shape's width calls for, and the share is the taken length over the length of
all the layer's tracks inside the core. Tracks are counted rather than area because signals compete for
tracks, and a strap takes the tracks within its spacing as well as those under it. On M6, two 0.544 um straps
in each 7.68 um cover 14.2% of the area but take 18.5% of the tracks. The limit of 20% holds for M6 and M7.

.. include:: track_share.rst

M1 carries no signals, since the signal layers are M2 to M7, and its rails run across its vertical tracks. On
M2 each rail lies on one of the seven tracks of a row, and the rails stop at the SRAMs, so the share stays below
one seventh. M3 and M4 hold only the pads of the via stacks, with a fill patch on M3 at each stack, and the M4
pads of the SRAM supply vias. Every share is taken over the whole core, so the areas over the SRAMs, whose
obstructions take M1 to M4, count as free tracks of those layers. ``make track-share`` renews the table from
the database named by ``INTEGRATION_DB`` (``scripts/check_strap_share.tcl``), and it fails when M6 or M7 is over
the limit.

Clocking and reset
------------------

``clk_core`` clocks everything but the AHB registers and the ``hclk`` side of the crossings. ``hclk`` is
asynchronous to it. The SRAM clocks are never gated. Clock gates (ICGx1 in the RTL, sized to ICGx4 by the
clock tree stage, test enable on ``test_mode``) gate each walker, the bitmap writer, each way of each slice's
cache, the egress FIFO, the register file, the transfer bank and the core settings, and are forced open while
their domain is in reset. All registers use synchronous reset. The reset synchroniser asserts the ``clk_core``
reset two edges after ``rst_core_n`` falls and releases it two edges after ``rst_core_n`` rises. ``hresetn`` is
used directly as the synchronous reset of the ``hclk`` registers.

In scan shift (``scan_en = 1``, ``test_mode = 1``) both clocks run at 100 MHz, the clock gates pass the
clock, the reset synchroniser is bypassed and the SRAM enables are held off. Every flip-flop is on one of
sixteen scan chains, fourteen in ``clk_core`` and two in ``hclk``.
