gunsan-ogd testbench
====================

The top-level testbench, ``tb/gunsan_ogd_tb.sv``, drives ``gunsan_ogd`` at its ports and checks every output
against the reference model (``model/ogd_model.py``) and the rules of the interface document. It does not look
inside the design, apart from the RTL-only checks (see Runs). The model is not run during simulation.
``model/gen_cases.py`` writes each scenario's register sets, input beats, grid packets and ray packets to
``tests/cases/`` once, and the testbench reads them with ``$readmemh``. One module holds every run, and
``+test=NAME`` selects the run. The sign-off command builds it with Verilator for the bench, coverage, mutants and
gate-level checks, and ``scripts/xcheck.sh`` builds it with Icarus for the four-state run.

Structure
---------

``clk_core`` runs at ``+period_ns`` (1.0 ns in sign-off) and ``hclk`` at twice that period, started 0.37 of a
``clk_core`` period later so that the edges of the two clocks never meet. Outputs are sampled at the rising edge and
inputs are driven 0.1 period after it.

The ingress driver follows a plan of entries, each a frame of a scenario or a burst of stray beats, with its
length, the position of ``tlast`` and whether its first beat carries ``tuser``. A frame's entry is released only
after its set has been committed over AHB-Lite. A beat is held until it is taken, and between beats the driver
keeps ``s_axis_tvalid`` low with random ``tuser``, ``tlast`` and data. The egress side drives ``m_axis_tready``
from a random pattern of single gaps and long stalls, or holds it low on request.

The AHB-Lite master is a set of tasks for single transfers, a write followed by a read in its data phase, a
four-beat incrementing burst, and idle cycles with random address and control. ``hready`` is tied to
``hreadyout``. The resets are applied by tasks that assert ``rst_core_n`` between edges and ``hresetn`` on an
``hclk`` edge, while write transfers are offered that must not be taken. ``rst_core_n`` is released once it has
been low at 16 ``clk_core`` edges counted from its assertion, 20 at power-on, and ``hresetn`` after 8 ``hclk``
edges, 12 at power-on.

The ``clk_core`` reset is modelled as the interface document gives it (Resets). Outputs sampled at a rising edge
of ``clk_core`` are in reset when ``rst_core_n`` was low at the edge two before, and out of reset when it was
high there. So ``s_axis_tready`` and ``m_axis_tvalid`` must be low from the third edge that sees ``rst_core_n``
low, the first cycle after the reset is sampled at the third edge that sees it high, and a release that only
one edge sees gives one cycle out of reset. Beats at the first two edges after the fall are checked as in normal
operation, and the packet counts are cleared at the first edge in reset. The first two edges after power-on
have no such history and count as reset without a check, since the synchroniser holds its power-on state until
then. The history is counted rather than left unknown, because sign-off's netlist runs are two-state.

The frames started since the last reset of ``clk_core`` are counted at the ingress port, and each is mapped to
the model frame that its plan entry names. Every grid and ray beat is compared with that model frame.

Checks
------

These checks apply in every run.

=========================================  ==================================================================
Item                                       Rule
=========================================  ==================================================================
``s_axis_tready``, ``m_axis_*``            change only at a rising edge of ``clk_core``, from the end of the
                                           first power-on reset
``s_axis_tready``, ``m_axis_tvalid``       low at every edge in reset (see Structure)
first cycle after a ``clk_core`` reset     a beat offered there is taken
``m_axis_tlast``, ``tid``, ``tuser``       0 after a ``clk_core`` reset until the first beat is offered
control outputs                            never unknown outside reset
egress beat                                held with stable data and side band until it is taken
grid and ray packets                       data equal to the model frame's, ``tuser`` on the first beat and
                                           ``tlast`` on the last, no packet for a frame that has not started,
                                           and a restart only after a reset of ``clk_core``
``hreadyout``, ``hresp``                   1 and 0 at every ``hclk`` edge after the first ``hresetn``
``hrdata``                                 never unknown on a read
end of the run                             no packet open, and a grid and a ray packet for every frame started
watchdog                                   a run that has not ended after its cycle limit fails and names what
                                           it was waiting for
=========================================  ==================================================================

The runs ``normal``, ``settings``, ``wall`` and ``workload`` stream with both ports always ready and add two
timing checks. ``s_axis_tready`` must stay high from beat 64 of a frame whose pose is a rotation of at most 15
degrees and a shift of the ego cell of at most two cells. A ray packet must end within 8,880 cycles of the later
of 50 cycles after its frame's last beat and the end of the ray packet before it.

A run passes when its last line is ``BENCH PASS``. Errors are counted and the first 20 are printed with the cycle
and the time.

Runs
----

The sign-off runs are listed in ``design.json``. In the sign-off run of the bench with ``-j 4``, beside other
work on the machine, each took 0.5 to 4.6 seconds of Verilator's wall time and all twelve 23 seconds.

======================  =====================================================================================
Run                     Stimulus and checks
======================  =====================================================================================
``normal``              The normal scenario, three frames back to back, each set committed before its frame.
                        STATUS reads 0 at the end.
``backpressure``        The normal scenario with 20% of ingress cycles empty, 30% of egress cycles not ready,
                        and 700-cycle ``m_axis_tready`` stalls started at a chance of 1 in 2,500 a cycle
                        (``+seed=3``).
``framing``             37 stray beats before the first ``tuser``, one of them with ``tlast``, are taken without a
                        stall. Frame 0 is cut at beat 4,096, frame 1 has ``tlast`` on beat 1,000 and is cut at
                        8,191, and frame 2 is whole without ``tlast``. The framing error is checked and cleared
                        after each case.
``settings``            The settings scenario and then the turn scenario, seven frames, the first turn frame
                        committed with FLAGS.CLEAR_PREV.
``wall``                The wall scenario. Rays 44 to 46 end on the wall (row + column = 131) in every frame.
``reset_core``          ``rst_core_n`` for 16 cycles near beat 5,000 of frame 1, with a set pending and
                        ``m_axis_tready`` held low for the 120 cycles before it. The pending set is discarded
                        (STATUS[4]) and frame 0 is run again. Then wall frame 0 is streamed 17 times, and
                        ``rst_core_n`` is asserted 104 to 119 cycles after the last beat of each of the first 16,
                        so that the resets fall in consecutive cycles of the ray cast.
``reset_edges``         Run after ``ego_reset_core``. In the first grid packet ``m_axis_tready`` is held low, and
                        ``rst_core_n`` falls 0.3 ns after a rising edge of ``clk_core`` at which
                        ``s_axis_tready`` and ``m_axis_tvalid`` are both high, with ``s_axis_tvalid`` held high
                        through the reset. Both must still be high at the next edge, and the checks of every run
                        give the edges at which they fall and rise.
``reset_ahb``           ``hresetn`` with the bus idle and with a write in its data phase, and commits cancelled
                        by ``hresetn`` in each of the eight cycles from the data phase of COMMIT on. Ten frames
                        follow with ``hresetn`` 1 to 10 ``hclk`` cycles after each frame start, an access in the
                        first cycle after each, and a commit for a far frame that is cancelled.
``reset_both``          Both resets at their minimum lengths from a random state (stream gaps and register
                        traffic for 300 to 6,300 cycles into a frame), in each of four cycles after COMMIT and in
                        each of eleven cycles of the acknowledge crossing, and a frame afterwards. The run is made
                        with ``+seed=1`` and ``+seed=2``, and ``hclk`` then starts 0.13 or 0.71 of a ``clk_core``
                        period after ``clk_core``.
``commit``              The wall scenario with a commit just before frame 0 and commits well after the start of
                        the frame before. A frame with no set (identity pose, STATUS[3]) is followed by a late set
                        that the next frame discards (STATUS[4]).
``commit_readback``     Run after ``commit``. A word write of COMMIT with a read of STATUS in its data phase
                        reads 0x2 (commit busy), and so does the next read. A COMMIT while busy, read the same way,
                        reads 0x6. After ``hresetn`` has cancelled that commit, a byte write of COMMIT to lane 0
                        with a read in its data phase reads 0x2.
``ahb``                 Register reset values, unused addresses, field widths, the write data bypass, byte and
                        halfword lanes, a four-beat burst, unselected and idle transfers, COMMIT only from bit 0
                        of byte lane 0, and COMMIT while busy (ignored, STATUS[2], transfer bank kept).
``workload``            The workload scenario, six frames at 3 degrees of yaw with no cell occupied, so that every
                        ray runs to the edge. The run prints ``FIGURE frame_cycles``, the mean interval between
                        frame starts, which the sign-off command records as ``bench_frame_cycles``.
``xcheck``              Not a sign-off run. 700 beats and a reset of each domain, for the four-state run in
                        Icarus.
``frame_crossing``      Not a sign-off run, RTL only (see RTL-only checks). Once FRAME reads 0x1555, whose Gray
                        code 0x1FFF has 13 bits set, it is read in every ``hclk`` cycle, 48 reads, across a reset
                        of ``clk_core``, and must read 0x1555 until it reads 0 and then 0. The bits of the Gray
                        code reach the ``hclk`` synchroniser 0.05 to 0.95 ns apart. The reset falls 0.3 ns after a
                        rising edge of ``clk_core``, in a second round one ``clk_core`` cycle later against
                        ``hclk``, so that an ``hclk`` edge falls among the arrivals in one of the two rounds.
======================  =====================================================================================

Plusargs are ``+test``, ``+seed`` (random patterns and, in ``reset_both``, the ``hclk`` offset), ``+period_ns``
and ``+frames`` (frames of ``reset_ahb``, 10 by default).

RTL-only checks
~~~~~~~~~~~~~~~

Some rules concern the logic behind a port, which the ports cannot show in a simulation without delays. The
testbench checks them by hierarchical names inside ``dut``, in a build with ``RTL_PROBES`` defined. Such names
exist only in the RTL, and sign-off requires its bench not to reach inside the design, so sign-off never defines
``RTL_PROBES`` and none of these checks runs in a sign-off run or at gate level.

``make probes``, part of ``make test``, builds the testbench with ``RTL_PROBES`` in Icarus and runs
``reset_core,ego_reset_core,reset_edges`` and ``frame_crossing`` side by side. It fails when ``iverilog`` or
``vvp`` is missing, when the build fails, and when a run does not end with ``BENCH PASS`` within 900 seconds.
``PROBES_RTL`` names another RTL directory. On the repaired RTL it passed in 4 minutes 19 seconds, nearly all
of it in the first run.

In that build every run also checks that no beat is transferred on ``s_axis`` or ``m_axis`` at a ``clk_core``
edge at which ingress or egress applies its reset, because such a beat is lost inside the design.

``frame_crossing`` runs only in that build, and in any other it fails with the reason. Reaching frame 0x1555 by
streaming would take 5,461 frames, so the frame counter of ingress (``u_ingress.frame_number``) is set to 0x1555
between two edges just before the tuser beat of a frame is offered. The frame has no set and is cut by the
reset. Each bit of ``u_ctrl.u_cdc.frame_gray`` is copied with a transport delay of 0.05 + 0.075 (i mod 13) ns, and
the first stage of ``u_ctrl.u_cdc.u_frame_sync`` is forced to take that copy at each ``hclk`` edge. The stage is
forced rather than its input, because Icarus joins the input port to ``frame_gray`` and a force would hold both.
The run fails if no ``hclk`` edge took the code while bits of it were still on their way.

Tests of the repaired faults
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``commit_readback``, ``reset_edges`` and ``frame_crossing`` test the three faults of releases 1.0 and 1.1 that the
RTL of commit 0591e21 repairs: STATUS[1] in a read straight after COMMIT, the ``clk_core`` ports at a reset of
``clk_core``, and FRAME across a reset of ``clk_core``. Each was run alone in Icarus, built as above without and
with ``RTL_PROBES``, on the RTL of commit afa5517 and on a merge of commit 0591e21. Each run takes under one
second.

===================  ===============  ==========================================================  ==============
Test                 Build            RTL of afa5517                                              RTL of 0591e21
===================  ===============  ==========================================================  ==============
``commit_readback``  plain            BENCH FAIL, 2 errors: STATUS read in the data phase of an   BENCH PASS
                                      accepted COMMIT reads 00000000, and the same after a byte
                                      write of COMMIT
``reset_edges``      plain and        BENCH FAIL, 3 errors: ``s_axis_tready`` falls 0.300 ns      BENCH PASS
                     ``RTL_PROBES``   after a rising edge of ``clk_core`` and is 0 at the next
                                      edge, and ``m_axis_tvalid`` falls one edge before the
                                      reset and withdraws a beat
``frame_crossing``   ``RTL_PROBES``   BENCH FAIL, 4 errors: FRAME reads 00001000 for one          BENCH PASS
                                      ``hclk`` cycle in round 0. The other three are the port
                                      timing check at both resets and an ``m_axis`` beat taken
                                      while egress is in reset
===================  ===============  ==========================================================  ==============

A copy of the RTL of afa5517 in which only ``s_axis_tready`` takes a two-stage synchroniser of ``rst_core_n``
fails ``reset_edges`` in the plain build with 1 error, because ``m_axis_tvalid`` falls one edge before the
reset and withdraws a beat. With ``RTL_PROBES`` it fails with 3, because ingress is also in reset at the two
edges at which beats are still taken.

The sign-off bench (``signoff run signoff/gunsan_ogd.toml --only design,bench``) was run on a copy of the tree
with the RTL of afa5517. Nine of the twelve runs fail in the port timing check at a reset of ``clk_core``,
``reset_core,ego_reset_core,reset_edges`` also on the early fall and the withdrawn beat of ``reset_edges``, and
``commit,commit_readback`` also on the two STATUS reads. On the repaired RTL all twelve pass.

Mutant survivors
----------------

The mutants check of the sign-off command draws 30 mutants over all modules and 20 in control logic and runs the
twelve sign-off runs against each. The last whole sign-off run left five survivors. The run on the RTL with the
changed egress unit (commit 30020d6) drew the same 50 mutants and left the same five, so every survivor below is
still drawn. The reset sweep of ``reset_core`` was added for survivor 95. The other four cannot be caught at the
ports by a test that follows the interface document, for the reasons given after the table.

======================  ========================  ========================
Run                     All modules               Control logic
======================  ========================  ========================
before the reset sweep  27 of 30 (1, 19, 29)      18 of 20 (95, 97)
after the reset sweep   27 of 30 (1, 19, 29)      19 of 20 (97)
======================  ========================  ========================

Both rows come from ``signoff run signoff/gunsan_ogd.toml --only lock,design,bench,coverage,mutants``, and the
survivors are given in parentheses.

.. list-table::
   :header-rows: 1
   :widths: 6 22 22 22 28

   * - Mutant
     - Unit and instance
     - Place
     - Change
     - Outcome
   * - 1
     - ``ogd_bank_slice``, ``u_warp.u_slice2``, lane 1
     - ``rtl/ogd_bank_slice.sv``, line 165
     - bit 3 of ``selected | masked[index]`` stuck at 0
     - no port effect, because bit 3 of every cell that can be selected is 0
   * - 19
     - ``ogd_sram_bitmap``, ``u_ray.u_bmbank0.u_sram``
     - ``rtl/ogd_sram_bitmap.sv``, line 13
     - ``~scan_en`` stuck at 1 in ``enable``
     - no port effect in the functional mode, because it acts only while ``scan_en`` is high
   * - 29
     - ``ogd_cdc``, ``u_ctrl.u_cdc.gen_status[1]`` (stale pose)
     - ``rtl/ogd_cdc.sv``, line 206
     - ``timer[2]`` inverted in ``timer - 4'd1``
     - no port effect, because the shorter status pulse is seen by ``hclk`` in the same cycle
   * - 95
     - ``ogd_walker``, ``u_ray.gen_walker[1].u_walker``
     - ``rtl/ogd_walker.sv``, line 97
     - ``~setup`` stuck at 1 in ``run``
     - caught by the reset sweep of ``reset_core``
   * - 97
     - ``ogd_warp_addr``, ``u_warp.u_addr.gen_bank[0]``
     - ``rtl/ogd_warp_addr.sv``, line 280
     - ``win_valid[3]`` inverted in ``ref_valid`` (lane 0 of window entry 3)
     - no value changes, and a stall cycle can move only where the interface leaves stalls free

Survivor 1
   Bit 3 is the top bit of the height bin. Decode writes the height as a 3-bit index with bit 3 clear, the unknown
   cell has height 0, and a warped height is copied from a stored cell, so every cell that fusion writes has bit 3
   clear. A beat issues only when each of its cells is in a cache way whose tag matches and whose fill has landed.
   The word in that way was read from the copy that the previous frame wrote in full. A frame that reads its
   previous grid as unknown, which includes the first frame after every reset, fetches no word. Cells of beats
   that are not issued never enter the queue towards the join. The bit is therefore 0 wherever the stuck bit
   could reach the ports.

Survivor 19
   The changed enable differs from the design only while ``scan_en`` is high. ``scan_en`` is low in the functional
   mode, and in scan shift the netlist's flip-flops form the chains, so the function is not defined at the ports
   then. A bench run that raised ``scan_en`` in mid-traffic would fail in gate-level simulation on the scanned
   netlist. During shift the change can alter the content of bitmap SRAM 0 and its read data, and neither is seen
   afterwards. The rays of a frame read only tiles that the same frame has written, because every frame writes all
   256 tiles of its half (padding included) before its first ray starts. The macro model returns unknown data after
   a cycle without enable.

Survivor 29
   With bit 2 inverted, the timer runs 15, 10, 13, 8, 11, 14, 9, 12, 7, 2, 5, 0 after a launch. The stale-pose
   pulse is then high for 4 ``clk_core`` cycles instead of 8, and the gap after it is still 8 cycles. STATUS[3]
   takes only the rising edge, which comes in the same cycle. At the clock ratio of the specification a 4-cycle
   pulse spans two ``hclk`` edges, so the synchroniser still sees it, and in scan shift the clocks are equal. The
   shorter cycle of 12 instead of 16 would show only for a second stale-pose event within 16 cycles of the first.
   Stale-pose events come at frame starts, which are at least 8,192 cycles apart, and a reset of ``clk_core``
   clears the timer.

Survivor 95
   ``run`` is then high in setup cycles. A reset in mid-ray clears ``running`` and ``setup`` but leaves the
   walker's cell test stage as it was. In the first setup cycle after the next start the mutant finishes that old
   test, so walker 1's first record (ray 1) carries a cell of the ray that the reset cut, and ray 1 itself is never
   cast. Before the sweep every ``clk_core`` reset of the bench came while the walkers were idle. The sweep puts a
   reset in each of 16 consecutive cycles of the ray cast of wall frame 0, where walker 1 takes 9 cycles a ray, and
   checks the rays of the frame after each reset. With the change made by hand in a copy of the RTL, ``reset_core``
   fails at 4 of the 16 resets (ray 1 in beat 0 reads ``00e0c202`` instead of ``00e04303``), from zeroed and from
   all-ones start states, and it passes on the design.

Survivor 97
   A beat issues only on tag hits, so no value at a port can change. In a full window the change drops the
   reference of lane 0 in entry 3 of bank 0, and while the window fills or drains it adds a reference to stale
   position data. The first can defer the fetch of one word by a cycle or let its way be refilled early. The word
   is seen again in entry 2, which still leaves the two cycles that a fill needs before the beat reaches the head.
   The second costs one fetch of an unused word while the window fills or drains. With the change made by hand in a
   copy of the RTL, the ports were compared cycle by cycle against the design. The twelve sign-off runs and 92
   frames at 7 to 15 degrees of yaw with shifts up to two cells gave identical traces. Of 116 further frames with
   random and extreme poses (yaw up to 180 degrees, scale 0.5 to 2, shifts up to four cells on each axis), one
   differed. In a frame at 76 degrees of yaw after one at -79 degrees and scale 0.81, two ingress stall cycles and
   one egress beat came one cycle apart. The interface fixes neither the number nor the place of stalls outside the
   steady case, so no test written from it can tell the mutant from the design, and it stays a survivor.

Release 1.1 runs
----------------

Release 1.1 adds the ego footprint (EGO_BOX at 0x03C). Its testbench is ``tb/gunsan_ogd_tb.sv`` with
``eco/footprint/tb.patch`` applied, which ``make footprint-src`` places with the patched RTL in
``build/footprint/src``, and ``eco/footprint/design.json`` lists its runs. The footprint scenarios are in
``tests/cases_footprint/``, in the formats of ``tests/cases/`` with one more file, ``box.hex``, which holds the
EGO_BOX of each frame's set. The testbench writes EGO_BOX with the rest of the set only for these scenarios, so
every release 1.0 run sends the same AHB-Lite transfers as before and sees EGO_BOX at 0.

Every ray record of a footprint frame is compared with the model, as in release 1.0, and is also checked on its
own against the rule of the specification: a hit never lies inside the frame's footprint. The runs that commit
sets around resets check STATUS as the interface document gives it, including its footprint cases.

The sign-off command accepts at most twelve bench runs, and release 1.0 already has twelve. ``+test=A,B``
therefore runs test B after test A in one simulation. Both resets are applied at power-on length between them,
the ingress plan and the frame records are cleared, and each test keeps its own checks and its own end-of-run
check. Each footprint test follows a release 1.0 test whose stimulus is unchanged, and each can also be run alone
with ``+test=NAME``. Every test is a process of its own in the testbench, because Verilator compiles one very long
process in minutes instead of seconds.

The ``ahb`` run lists 0x03C among its unused addresses in release 1.0. In release 1.1 that word is EGO_BOX, so
the run uses 0x064 instead, and ego_reset_ahb checks the register.

===================  ================================================================================================
Run                  Stimulus and checks
===================  ================================================================================================
``ego_cells``        Five frames with EGO_BOX 0x1234, 0xF00F, 0x0FF0, 0x7A3C and 0. Every cell of the footprint and
                     every cell one outside its borders is occupied, so every ray passes occupied side and main cells
                     inside the footprint, and stops one cell outside a border, on a side cell or a main cell. The
                     generator checks that each frame has occupied cells passed on all four borders and hits one cell
                     outside each of them.
``ego_corners``      EGO_BOX 0xFFFF (rows and columns 49 to 79). With the ring one cell outside the footprint
                     occupied, rays 45, 135, 225 and 315 stop on step 16 on the side cells (80, 79), (80, 49), (48,
                     49) and (48, 79). With only the four cells diagonally outside the corners occupied, they stop on
                     the main cells (80, 80), (80, 48), (48, 48) and (48, 80). These eight records are also checked
                     by the testbench against fixed values. In that second frame every other cell of the grid's edges
                     is occupied as well, so other rays stop on steps 63, 64 and 65. A third frame has EGO_BOX
                     0xEEEE.
``ego_frames``       Seven back-to-back frames of one input with EGO_BOX 0, 0x0022, 0xFFFF, 0x3A5C, 0, 0xFFFF and
                     0x1234. Cell (64, 66) is occupied, so ray 0 stops there in frame 0 and passes it in frame 1.
                     Every ray record of frame n is compared with frame n's footprint, and the generator checks that
                     the footprint of each frame up to two away changes at least 20 of them. Frame 2 (0xFFFF) has no
                     hit, so its rays are the longest, and the run requires its ray packet to end at least 50 cycles
                     after frame 4 has started and loaded EGO_BOX 0. Ray k is cast by walker k mod 3, so the rays of
                     all three walkers are checked.
``ego_reset_core``   ``rst_core_n`` alone at its minimum length, three times. The first comes near beat 5,000 of
                     frame 1 while a set with a new EGO_BOX is pending. The set is discarded (STATUS[4]), EGO_BOX
                     still reads the pending value, and the next COMMIT, which does not write EGO_BOX, carries it
                     into frame 0. Frame 1 then loads no set (STATUS[3]) and keeps that footprint with the identity
                     pose. The second reset comes 1,500 cycles into the ray cast of frame 2, and the third 1,500
                     cycles into the ray cast of frame 1 of new footprints, right after a COMMIT of a set for frame
                     0. Frame 0 is offered during that reset and starts in the first cycle after it, and the set is
                     still discarded (STATUS[3] and STATUS[4]), so the frame uses the reset values. A beat is offered
                     in the first cycle after each reset and must be taken.
``ego_reset_ahb``    EGO_BOX reset value, width, byte lanes and write data bypass, and 0 after ``hresetn`` in the
                     first cycle. A byte write to lane 1 and a halfword write to lanes 2 and 3, each over zero, on
                     every setting. A set with a new EGO_BOX for frame 1 is cancelled by ``hresetn`` in each of the
                     eight cycles from the data phase of COMMIT. A set for frame 65,409, 128 frames before frame 1,
                     is then discarded at frame 1 (STATUS[3] and STATUS[4]), so frame 1 keeps frame 0's footprint
                     with the identity pose. EGO_BOX written in the address phase of COMMIT is committed (frame 2).
                     ``hresetn`` comes twice in the ray cast of frame 2, whose footprint stays in force, and once in
                     the first cycles of frame 3, whose set has been taken. EGO_BOX written in the data phase of
                     COMMIT stays in the register and is not committed, ``hresetn`` then clears it, and frame 4 is
                     committed without a write of EGO_BOX and so has the footprint 0. An access in the first cycle
                     after every ``hresetn`` is checked.
===================  ================================================================================================

One rule of the footprint cannot be seen at the ports: EGO_BOX back at 0 in ``clk_core`` after ``rst_core_n``. A
frame uses that value only when no set has been loaded since the reset, and then the margin table is also at its
reset value of 0, so no cell is occupied and every ray runs to the edge whatever the footprint.

Results of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/gunsan_ogd_footprint.toml --only bench`` on the patched RTL passed all twelve runs, with 13.5
seconds of simulation in all. The same command with an empty ``eco/footprint/rtl.patch``, that is release 1.0's
RTL under the release 1.1 testbench, failed exactly the five runs that hold a footprint test. Each of them passed
its release 1.0 test first and then failed in the footprint test, so every release 1.0 test passes on both RTLs.

==================================  ===================  =============  ==========================================
Run                                 Simulated (us)       Time (s)       Release 1.0 RTL
==================================  ===================  =============  ==========================================
``settings,ego_frames``             64 + 60              1.9            fails in ego_frames (1,778 errors)
``wall,ego_corners``                30 + 28              1.2            fails in ego_corners (1,358 errors)
``reset_core,ego_reset_core``       175 + 75             3.8            fails in ego_reset_core (1,950 errors)
``reset_ahb,ego_reset_ahb``         88 + 46              2.3            fails in ego_reset_ahb (1,457 errors)
``ahb,ego_cells``                   14 + 42              1.0            fails in ego_cells (1,352 errors)
==================================  ===================  =============  ==========================================

The simulated time is given for the release 1.0 test and then the footprint test. Times are Verilator's wall time
of the whole run. The first error of each footprint test on release 1.0's RTL is a ray beat that differs from the
model, with a record that stops on a cell inside the footprint, except in ego_reset_ahb, where EGO_BOX reads 0
after a write of ones. In ego_frames the ray packet of frame 2 ends 460 cycles after frame 4 has started, and
frame 4 stalls 452 cycles before its beat 64.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/gunsan_ogd_footprint.toml --only coverage,mutants`` passed in 4 minutes 32 seconds. All
runs together cover 981 of 981 lines and 455 of 457 branches. The two branches missed are release 1.0 code
(``ogd_reset_sync`` line 23, the test-mode arm, and ``ogd_warp_addr`` line 313), so every line and branch that
the footprint patch adds or changes is covered. The draw caught 28 of 30 mutants over all modules and 19 of 20 in
control logic. Two of the 50 lie on lines that the patch changed (a stuck bit of a footprint copy in
``ogd_bitmap_writer`` and a compare of the footprint flags in ``ogd_walker``), and both were caught. The three
survivors are release 1.0's survivors 1, 19 and 97, in modules that the patch does not change, for the reasons
given above. Release 1.0's survivor 29 is not drawn, because its module (``ogd_cdc``) changed.

The seven changed modules are ``gunsan_ogd``, ``ogd_bitmap_writer``, ``ogd_cdc``, ``ogd_control``,
``ogd_ray_path``, ``ogd_regs`` and ``ogd_walker``. The sign-off draw puts few mutants there, so three more draws
were made over them alone with a configuration that is not committed: the sign-off configuration with
``[[mutants.keep]]`` on every unchanged module, run with ``--seed 1``, ``2`` and ``3``. Each took about two
minutes. On an earlier testbench the draw of seed 2 left two survivors that better tests then caught: a set whose
target passed 128 frames before catches ``frame_distance[7]`` stuck at 0 in ``ogd_cdc``, and byte and halfword
writes over zero on every setting catch a lane mask bit of ``ogd_regs`` stuck at 1. Hits on steps 63 to 65 at
the edge of the grid were added for survivor 2/29 below, which they do not catch. The table gives the draws on
the final testbench.

==========  =======  ======  ==========  ========  ====================================
Seed        Drawn    Caught  Equivalent  Survived  On changed lines (all caught)
==========  =======  ======  ==========  ========  ====================================
1           52       45      2           5         4
2           50       45      0           5         6
3           51       44      1           6         4
==========  =======  ======  ==========  ========  ====================================

Every mutant on a line that the patch changed was caught. The survivors are all in release 1.0 logic of the
changed modules. They are listed by seed and number with the outcome.

.. list-table::
   :header-rows: 1
   :widths: 8 30 30 32

   * - Mutant
     - Place
     - Change
     - Outcome
   * - 1/17
     - ``ogd_walker`` line 351, walker 1
     - bit 3 of the start value of the error term inverted (65,544 for 65,536)
     - no port effect: on no step of the 360 rays, stepped as in the model, is the error term or the side-cell
       sum within 8 of 131,072, so every decision is the same
   * - 1/21
     - ``ogd_walker`` line 99, walker 1
     - clock gate enable stuck at 1
     - open: the walker's clock runs when it would be gated. No run shows a difference, and the sign-off
       command's proof did not decide it within its time
   * - 1/104, 2/25
     - ``ogd_cdc`` line 201, discard and framing status
     - ``!launch`` inverted in ``pending && !launch``
     - open: a second event of one kind within 16 ``clk_core`` cycles of a launch is lost, where the interface
       has it wait for the next report of its kind. No run tells the two apart
   * - 3/14, 3/22
     - ``ogd_cdc`` line 195, framing and discard status timers
     - ``timer[1]`` inverted, ``timer[2]`` stuck at 0
     - allowed by the interface, as release 1.0's survivor 29: the status pulse is shorter or longer, and it is
       still seen in ``hclk`` once per event
   * - 2/17, 3/3
     - ``ogd_cdc`` line 250
     - ``!status_seen[0]`` stuck at 1 in ``framing_event``
     - open: STATUS[0] is set in every ``hclk`` cycle of the synchronised pulse instead of the first. Only a W1C
       of STATUS[0] within those four cycles can show it, and no run has one
   * - 1/106
     - ``ogd_cdc`` line 86
     - ``!reset_first`` stuck at 1 in ``request_open``
     - open: ego_reset_core starts frame 0 in the first cycle after a reset with a set for it pending, and the
       set is still discarded. The target compare is registered and reads 0 in that cycle, which may hide the
       change at every port, but this is not proved
   * - 1/8
     - ``ogd_walker`` line 259, walker 1
     - ``flush`` stuck at 1 for ``look_done``
     - open, not analysed to a reason
   * - 2/29
     - ``ogd_walker`` line 373, walker 1
     - ``test_steps[6]`` stuck at 0 on the hold path
     - open: it acts only while the test stage holds a step of 64 or 65, waiting for a tile, which no run
       reaches
   * - 2/102
     - ``ogd_walker`` line 250, walker 2
     - ``push_main_inside`` inverted when loaded
     - open, not analysed to a reason
   * - 3/28
     - ``ogd_walker`` line 155, walker 2
     - ``setup`` inverted as the load condition of ``row_negative``
     - open: the value is loaded in every other cycle from the ray's angle, which may hold it through the ray,
       but this is not proved
   * - 3/98
     - ``ogd_walker`` line 417, walker 2
     - ``~test_side_valid`` stuck at 1 in ``test_ready``
     - open, not analysed to a reason
   * - 2/92, 3/104
     - ``ogd_bitmap_writer`` lines 71 and 73
     - a bit of the write address load condition stuck at 1, ``tile_done`` inverted for ``write_address``
     - open: the address is loaded in other cycles with values that match at the tile's completion in every run,
       but this is not proved
