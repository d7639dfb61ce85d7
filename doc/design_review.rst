Design review
=============

The implementation plan was reviewed against the statement of work before any design work, and a second set of
cases was raised later from the plan and the requirements. Each finding below was fixed in the plan or the
specification. The last column names the bench run (``+test=NAME`` of ``tb/gunsan_ogd_tb.sv``) or the flow run that
covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the NPU always valid, the next frame's ``tuser`` beat follows the last beat at once. Copy select, bitmap
       half and settings switched there, so the last words and tile (15,15) went to the wrong copy and half, the end
       of row 127 used the next frame's decay and limits, and late writes met the next frame's reads on single-port
       SRAMs.
     - serious
     - A frame tag travels with every beat, every stage loads its own settings at the frame's first beat, and the
       warp path starts a frame only after the previous frame's last word in each bank is written.
     - ``settings``, ``workload``
   * - R2
     - A short frame, a ``tuser`` in mid-frame or a reset of ``clk_core`` alone at beat 5,000 hung the rays or
       shifted every later frame.
     - serious
     - A frame starts only on ``tuser``, earlier beats are dropped, an early ``tuser`` pads the open frame, a
       misplaced ``tlast`` is ignored, and each case sets the framing error.
     - ``framing``, ``reset_core``
   * - R3
     - Registers behind a closed clock gate saw no edge during a synchronous reset, so settings and counters
       survived it.
     - serious
     - Every clock gate is forced open while its domain is in reset, and the reset lengths include the gate's latch.
     - ``reset_core``, ``reset_ahb``, ``reset_both``, four-state run
   * - R4
     - ``hresetn`` during a pending commit cleared the transfer bank, and ``clk_core`` then loaded an all-zero set.
     - serious
     - The transfer bank has no reset and changes only on COMMIT, ``clk_core`` loads only on a high synchronised
       request, and ``hresetn`` cancels a commit that has not been taken.
     - ``reset_ahb``, ``reset_both``
   * - R5
     - A reset synchroniser on ``hresetn`` kept the registers in reset for one cycle after AHB released it, and the
       first write was lost.
     - moderate
     - ``hresetn`` is the synchronous reset of the ``hclk`` registers and is timed as an AHB input.
     - ``reset_ahb``
   * - R6
     - A commit that arrived two cycles after a frame start was applied one frame late, and every later frame used the
       previous frame's pose.
     - moderate
     - The set carries its frame number and is loaded only at that frame's start; otherwise identity pose and a
       stale flag, or discard for a past frame.
     - ``commit``
   * - R7
     - Ray 44 passed between the occupied cells (65,66) and (66,65) of a one-cell diagonal wall.
     - moderate
     - On a step that changes both coordinates the walker also tests the side cell that the ray crosses, chosen from
       the error term.
     - ``wall``
   * - R8
     - A read in the cycle after a write to the same register returned the old value.
     - minor
     - Write data bypass for a read that matches the write in its data phase.
     - ``ahb``
   * - R9
     - One source point per bump on a 50 um lattice with straps at 20 % of M6 and M7 dropped 14.7 to 16.5 mV against
       14 mV.
     - serious
     - Each bump feeds one point on a crossing of its rail's M6 and M7 straps, three landing straps beside each
       strap through it carry its current to the next crossings, and the drop is split 11.2 mV above M5 and 2.8 mV
       below.
     - drop run on the floorplan grid, sign-off ``ir``
   * - R10
     - Sign-off adds the macro power figure to the fakeram Liberty power, so 6 and 1.5 mW would have analysed 8.8
       and 4.3 mW.
     - serious
     - SRAM clocks are not gated, 3.2 mW is added to each grid SRAM and the bitmap SRAMs take their Liberty 2.8 mW.
     - sign-off ``power`` and ``ir``, SRAM power script
   * - R11
     - An eight-word cache would add 8,000 to 12,000 instances, and a floor of four walkers excluded three, which
       meets the frame interval.
     - moderate
     - Four-word cache, and NUM_WALKERS chosen within 3 to 6 from the first synthesis count.
     - first synthesis count, ``workload``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - After a reset of ``clk_core`` alone, a set committed for a far frame number was neither loaded nor discarded,
       and every later COMMIT was ignored as busy until ``hresetn``.
     - serious
     - When its reset ends, ``clk_core`` acknowledges and discards a pending request and flags it before it accepts
       a frame.
     - ``reset_core``
   * - S2
     - No rule said which class and height a fused cell keeps when the measurement and the stored cell disagree, or
       for padding and unknown cells.
     - moderate
     - The measured class and height are kept when the measurement is known and agrees in sign with the fused
       log-odds or the stored class is unknown; otherwise the stored ones.
     - ``normal``, ``settings``
   * - S3
     - After a reset of ``clk_core`` in mid-packet the NoC joined the cut packet and the next one into one packet.
     - serious
     - ``m_axis_tuser`` marks the first beat of every packet, and the receiver discards an open packet of the same ID
       when it sees it.
     - ``reset_core``
   * - S4
     - A ``tuser`` in position 8,191 could be read as the last beat of the old frame, losing the next frame.
     - moderate
     - A ``tuser`` in any position from 1 to 8,191 starts a new frame after the open one is padded.
     - ``framing``
   * - S5
     - No minimum reset length was given, and a one-cycle ``hresetn`` let an old acknowledge retire a new request.
     - moderate
     - Minimum lengths of 16 ``clk_core`` and 8 ``hclk`` cycles, and the acknowledge synchroniser is not reset.
     - ``reset_ahb``, ``reset_both``

Release 1.1 review
------------------

The plan of release 1.1, the ego footprint made as a functional ECO on the release 1.0 layout, was reviewed in the
same way against the statement of work and the release 1.0 specification, interface document and RTL, before
any work on it. EGO_BOX = 0 gives the records of release 1.0, because no step of release 1.0 tests the ego cell as
main or side cell. Bench runs here are those of the testbench with the release 1.1 patch
(``eco/footprint/tb.patch``), and sign-off checks are those of ``signoff/gunsan_ogd_footprint.toml``. The runs
``ego_cells``, ``ego_reset_core`` and ``ego_reset_ahb`` cover the footprint rule and each reset alone with a new
footprint pending, beyond the cases below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Frame 10 is committed with EGO_BOX 0 and frame 11 with 0x0022, cell (64,66) is occupied, and the frames run
       back to back. Frame 11 loads its set about 13 cycles before the bitmap of frame 10 is complete, so a copy
       of the footprint taken when the rays of frame 10 start holds 0x0022 and ray 0 passes (64,66). A copy
       written when frame ``n + 2`` loads its set changes the footprint under the last rays of frame ``n``.
     - serious
     - One copy for each bitmap half, written when the first fused cell of the frame reaches the bitmap writer,
       and each walker reads the copy of its ray's half.
     - ``ego_frames``
   * - E2
     - Copying the cones of every register whose next state changes brings in the test stage of each walker
       (about 115 registers depend on ``finish``), some 750 cells, with the hit and finish path as synthesis left
       it, which setup repair by sizing alone cannot rebuffer.
     - serious
     - The layout is patched at the cut: the cones of the new registers, one gate for each of ``side_hit`` and
       ``main_hit`` of every walker, and the new word in the ``hrdata`` mux. The layout carries ``side_hit``
       and the main cell's bit (``main_hit`` without ``test_main_inside``) inverted, so each gate is an OR2 of
       that net and the flag. Equivalence is proved against the synthesis of the patched copy.
     - ``runs/footprint_eco.rst``, ``equiv`` and ``goals``
   * - E3
     - Views of release 1.1 written over ``views/`` make the ``rebuilt`` check of release 1.0 fail when make
       rebuilds release 1.0, so no single ``make signoff`` passes at every level.
     - serious
     - Views and build outputs of release 1.1 lie under paths of their own, with their ``rebuilt`` entries in the
       ECO configuration.
     - whole ``make signoff``, both configurations
   * - E4
     - The ECO repair locks only unchanged cells, so an upsized driver next to a locked cell is moved by
       legalization, and the ``frozen`` placement and the goal of no moved start cell fail.
     - serious
     - Setup is repaired by sizing in place or a swap of threshold voltage. The removed gates, the resized cells
       and the new flip-flops are listed under ``except``, and a ``cells_moved`` goal holds the placement.
     - ``frozen`` and ``goals``
   * - E5
     - The word at 0x03C has no flip-flops in release 1.0, so the register file needs 16 more than the plan's 48
       to 64.
     - minor
     - About 70 to 86 new flip-flops, every one on a scan chain of its own clock.
     - scan shift simulation of the ECO netlist
   * - E6
     - The ``frozen`` table has one reason key, so a reason for each excepted group cannot be given separately.
     - minor
     - One reason for the ``except`` list that names its groups.
     - ``frozen``
   * - E7
     - A ``cells_added`` bound of the patch alone is broken by the hold buffers of repair (27 and 108 cells in
       the ECO rounds of release 1.0's runs).
     - minor
     - The bounds of ``cells_added`` and ``nets_rerouted`` add a repair allowance derived from those rounds.
     - ``goals``
   * - E8
     - The largest footprint and rays at 45 degrees through its corners are the likeliest place for a side-cell
       error.
     - minor
     - Directed cases at EGO_BOX = 0xFFFF with rays at 45, 135, 225 and 315 degrees.
     - ``ego_corners``
