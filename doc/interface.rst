gunsan-ogd interface
====================

The block has two AXI4-Stream ports on its south edge, an AHB-Lite slave on its north edge, two clocks with
their resets, and scan. Formats of cells, words and records are those of the specification (``doc/spec.rst``).

Ports
-----

=================  =====  =========  ======  ========================================================
Port               Width  Direction  Clock   Function
=================  =====  =========  ======  ========================================================
clk_core           1      in                 decoder clock, 1.0 GHz
rst_core_n         1      in         async   ``clk_core`` reset, active low
hclk               1      in                 fabric clock, 500 MHz, asynchronous to ``clk_core``
hresetn            1      in         hclk    AHB reset, active low, released synchronously to ``hclk``
s_axis_tdata       256    in         core    two cells per beat, even column in ``[127:0]``
s_axis_tvalid      1      in         core
s_axis_tready      1      out        core
s_axis_tlast       1      in         core    last beat of a frame (beat 8,191)
s_axis_tuser       1      in         core    first beat of a frame
m_axis_tdata       128    out        core    eight grid cells or four ray records
m_axis_tvalid      1      out        core
m_axis_tready      1      in         core
m_axis_tlast       1      out        core    last beat of a packet of the beat's ID
m_axis_tid         1      out        core    0 for the grid, 1 for ray records
m_axis_tuser       1      out        core    first beat of a packet of the beat's ID
hsel               1      in         hclk
haddr              12     in         hclk
htrans             2      in         hclk
hwrite             1      in         hclk
hsize              3      in         hclk
hburst             3      in         hclk    not used, any burst is taken as single transfers
hprot              4      in         hclk    not used
hmastlock          1      in         hclk    not used
hready             1      in         hclk
hwdata             32     in         hclk
hrdata             32     out        hclk    registered
hreadyout          1      out        hclk    registered, always 1 (no wait states)
hresp              1      out        hclk    registered, always 0 (OKAY)
scan_en            1      in                 scan shift enable
test_mode          1      in                 clock gates open, reset synchroniser bypassed
scan_in            16     in                 chains 0 to 13 in ``clk_core``, 14 and 15 in ``hclk``
scan_out           16     out
=================  =====  =========  ======  ========================================================

Ingress stream
--------------

A beat is transferred when ``s_axis_tvalid`` and ``s_axis_tready`` are both high on a rising edge of
``clk_core``. A frame is 8,192 beats in raster order, row 0 first, 64 beats a row. ``s_axis_tready`` is low
while ``clk_core`` is in reset and while ingress pads a short frame, and falls when the decoder has no room for
another beat.

==========================================================  =======================================================
Case                                                        Outcome
==========================================================  =======================================================
beat without ``tuser`` while no frame is open               dropped (``tready`` high); this includes the rest of a
                                                            frame that was cut by a reset of ``clk_core``
``tuser`` at frame position 0                               beat 0 of a new frame
``tuser`` at frame position 1 to 8,191                      the beat is taken and held; the open frame is completed
                                                            from that position with empty cells while ``tready`` is
                                                            low, then the held beat starts the next frame as beat
                                                            0; framing error set
``tlast`` at a position other than 8,191                    ignored; framing error set
no ``tlast`` at position 8,191                              the frame ends there all the same; framing error set
==========================================================  =======================================================

Egress stream
-------------

A beat is transferred when ``m_axis_tvalid`` and ``m_axis_tready`` are both high. Each frame gives one grid
packet (ID 0, 2,048 beats) and one ray packet (ID 1, 90 beats). The ray packet of frame ``n`` follows the
bitmap of frame ``n`` and is usually sent during the grid packet of frame ``n + 1``.

* Beats of the two IDs may interleave in any order, and the receiver separates them by ``m_axis_tid``. Within
  one ID the order is fixed.
* ``m_axis_tuser`` marks the first beat and ``m_axis_tlast`` the last beat of each packet.
* A reset of ``clk_core`` alone ends any open packet without ``tlast``. The receiver must discard an open packet
  of an ID when a beat of that ID arrives with ``m_axis_tuser``. A packet is never shorter than its stated
  length unless a reset of ``clk_core`` cut it.
* ``m_axis_tvalid``, once high, stays high with stable data until the beat is taken.
* After a reset of ``clk_core``, ``m_axis_tlast``, ``m_axis_tid`` and ``m_axis_tuser`` are 0 until the first beat
  is offered.
* With ``s_axis_tvalid`` and ``m_axis_tready`` always high and a pose change of at most 15 degrees of yaw and two
  cells of translation a frame (no scaling), ``s_axis_tready`` stays high from beat 64 of a frame to its last beat. Stalls are
  allowed only at the start of a frame (the frame switch of the warp path, and a bitmap half still in use by the
  rays of the frame before last).

AHB-Lite slave
--------------

Every register is 32 bits wide at a word address. Byte and halfword writes update only their byte lanes.
Reads of unused addresses return 0, and writes to them are ignored. ``hreadyout`` is always 1 and ``hresp``
always OKAY. ``hburst``, ``hprot`` and ``hmastlock`` are ignored.

=======  ==============  ======  ===========  ===============================================================
Offset   Name            Access  Reset        Fields
=======  ==============  ======  ===========  ===============================================================
0x000    CTRL            W       0            [0] COMMIT: writing 1 in byte lane 0 starts a commit; reads
                                              as 0
0x004    STATUS          R/W1C   0            [0] framing error, [1] commit busy (read only), [2] commit
                                              ignored, [3] stale pose, [4] set discarded
0x008    FRAME           R       0            [15:0] number of the frame last started in ``clk_core``
0x010    POSE_A          R/W     0x00010000   [17:0] ``a``, signed, 16 fraction bits
0x014    POSE_B          R/W     0            [17:0] ``b``
0x018    POSE_D          R/W     0            [17:0] ``d``
0x01C    POSE_E          R/W     0x00010000   [17:0] ``e``
0x020    POSE_TX         R/W     0            [23:0] ``tx``, signed, 16 fraction bits
0x024    POSE_TY         R/W     0            [23:0] ``ty``
0x028    DECAY           R/W     0x78         [7:0] unsigned, 7 fraction bits
0x02C    CLAMP           R/W     0x649C       [7:0] minimum, [15:8] maximum, signed
0x030    OCC_THRESHOLD   R/W     0x20         [7:0] signed
0x034    TARGET_FRAME    R/W     0            [15:0] frame number that the set is for
0x038    FLAGS           R/W     0            [0] CLEAR_PREV: the frame reads the previous grid as unknown
0x03C    EGO_BOX         R/W     0            release 1.1 only, unsigned, in cells: [3:0] COL_PLUS, [7:4]
                                              COL_MINUS, [11:8] ROW_PLUS, [15:12] ROW_MINUS
0x040    MARGIN0 to 7    R/W     0            register ``i`` at 0x040 + 4i holds table entries ``4i`` to
         (to 0x05C)                           ``4i + 3``, entry ``4i + j`` in bits ``[8j+7:8j]``
=======  ==============  ======  ===========  ===============================================================

Unused bits read as 0. The settings in ``clk_core`` start from the reset values of this table. The settings are
POSE_A to FLAGS and MARGIN0 to 7, and in release 1.1 also EGO_BOX, which is committed, loaded and kept like DECAY
(specification, Settings and commit). In release 1.0 the word at 0x03C is an unused address, so it reads 0 and
ignores writes. A COMMIT copies the settings into the transfer bank at the edge that ends its data phase, as they
stand before that edge.

=====================================================  =========================================================
Case                                                   Outcome
=====================================================  =========================================================
read in the cycle after a write to the same register   returns the written value (write data bypass), byte
                                                       lanes merged
COMMIT while commit busy is set                        ignored, STATUS[2] set; the transfer bank is unchanged
write to a setting whose data phase is COMMIT's        the new value is committed
address phase (written just before COMMIT)
write to a setting whose address phase is COMMIT's     the old value is committed, and the new value is kept in
data phase (written just after COMMIT)                 the register for the next COMMIT
``hresetn`` while a commit is pending                  the commit is cancelled unless ``clk_core`` has taken it;
                                                       the transfer bank keeps its value
``rst_core_n`` while a commit is pending               when the reset ends, ``clk_core`` discards the pending set
                                                       and STATUS[4] is set, even if a frame with the matching
                                                       target starts in that cycle; commit busy then clears
set for a frame that has passed                        discarded at the next frame start, STATUS[4] set
frame with no matching set                             identity pose, STATUS[3] set
W1C write and a new event in the same cycle            the bit stays set
EGO_BOX written in the cycle of COMMIT (release 1.1)   as for any setting above: the new EGO_BOX is committed
                                                       when its data phase is COMMIT's address phase, and the
                                                       old one when its address phase is COMMIT's data phase
``hresetn`` alone while a set with a new EGO_BOX is    the whole set, EGO_BOX included, is loaded at its frame
pending (release 1.1)                                  if ``clk_core`` has taken it, and otherwise none of it;
                                                       the rays keep the footprint in force. EGO_BOX reads 0
                                                       afterwards, so the next COMMIT carries 0 unless it is
                                                       written again
``rst_core_n`` alone while a set with a new EGO_BOX    the set is discarded when the reset ends (STATUS[4]),
is pending (release 1.1)                               and the frames after it use the footprint 0 until a set
                                                       loads another. EGO_BOX and the transfer bank keep the
                                                       new value, and a COMMIT once commit busy has cleared
                                                       carries it
footprint of the rays of frame ``n`` (release 1.1)     the footprint in force for frame ``n``, from the set that
                                                       it loaded or else kept from the frame before (0 after a
                                                       reset of ``clk_core``), even after frame ``n + 1`` has
                                                       loaded another set
=====================================================  =========================================================

A read returns what the register holds after the edge that ends its address phase, so it includes a write in
its data phase and a status event in that cycle, and a read of STATUS right after a W1C write shows the bits
cleared. STATUS[1] is high from an accepted COMMIT until the acknowledge of that commit has been seen low again
in ``hclk``. FRAME, STATUS[0], STATUS[3] and STATUS[4] are synchronised from ``clk_core``. A single event shows
within four ``hclk`` cycles, a repeat of one kind within 16 ``clk_core`` cycles can take eight, and FRAME lags
by three to four. Events of one kind within 16 ``clk_core`` cycles merge, and an event in the last few cycles
before a reset of ``clk_core`` can go unreported. A frame that discards a set also uses the identity pose, so it
sets both STATUS[3] and STATUS[4].

Resets
------

==============  ==============================  ===================  =======================================
Reset           Clears                          Minimum length       Port behaviour during reset
==============  ==============================  ===================  =======================================
rst_core_n      every ``clk_core`` register:    16 ``clk_core``      ``s_axis_tready`` and ``m_axis_tvalid``
                pipeline, frame counter,        cycles               low from the second ``clk_core`` edge
                walkers, bitmap writer, egress                       after ``rst_core_n`` falls; open egress
                                                                     packets end without ``tlast``
hresetn         AHB registers, STATUS, the      8 ``hclk`` cycles    no transfer is taken; ``hreadyout`` 1
                commit request; not the
                transfer bank, not the
                acknowledge synchroniser
==============  ==============================  ===================  =======================================

Either reset can be applied alone. After ``rst_core_n`` alone the grid and bitmap contents are kept but the
first frame reads its previous grid as unknown, and the frame counter restarts at 0. After ``hresetn`` alone
``clk_core`` keeps running with the settings that it has loaded. An AHB transfer in the first ``hclk`` cycle
after ``hresetn`` is released is taken. The ``clk_core`` reset follows ``rst_core_n`` two rising edges of
``clk_core`` late, and it ends at the second edge at which ``rst_core_n`` is high. ``s_axis_tready`` rises right
after that edge, and a beat offered in that first cycle is taken. A release that only one edge sees ends the
reset for one cycle.

Shared resources
----------------

============================================  ==================================================================
Resource                                      Outcome
============================================  ==================================================================
bitmap bank, walkers and bitmap writer        round robin over the walkers and the writer, one grant a cycle;
                                              the order is free, every request is granted within
                                              ``NUM_WALKERS + 1`` cycles
grid bank at a frame switch                   frame ``n + 1`` reads a bank only after frame ``n`` has written its
                                              last word there
bitmap half                                   frame ``n + 2`` writes its half only after the rays of frame ``n``
egress, grid and ray beats                    order between IDs free, see Egress stream
============================================  ==================================================================

Pin order
---------

Stream pins lie on M5 in the centre of the south edge, west to east in this order, the NoC bridge's order:
``s_axis_tdata[0]`` to ``[255]``, ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tlast``, ``s_axis_tuser``,
``m_axis_tdata[0]`` to ``[127]``, ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``, ``m_axis_tid``,
``m_axis_tuser``.

The north edge carries, west to east on M5: ``scan_in[0]`` to ``[15]``, ``scan_en``, ``test_mode``, the AHB
ports in the order of the port table, ``hclk``, ``hresetn``, ``clk_core`` at the centre, ``rst_core_n``, and
``scan_out[0]`` to ``[15]``.
