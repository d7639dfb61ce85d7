gunsan-ogd testbench
====================

The top-level testbench, ``tb/gunsan_ogd_tb.sv``, drives ``gunsan_ogd`` at its ports and checks every output
against the reference model (``model/ogd_model.py``) and the rules of the interface document. It does not look
inside the design. The model is not run during simulation. ``model/gen_cases.py`` writes each scenario's register
sets, input beats, grid packets and ray packets to ``tests/cases/`` once, and the testbench reads them with
``$readmemh``. One module holds every run, and ``+test=NAME`` selects the run. The sign-off command builds it with
Verilator for the bench, coverage, mutants and gate-level checks, and ``scripts/xcheck.sh`` builds it with Icarus
for the four-state run.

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
``hreadyout``. The resets are applied by tasks that assert ``rst_core_n`` between edges for a given number of
``clk_core`` edges, and ``hresetn`` for a given number of ``hclk`` edges, while write transfers are offered that
must not be taken.

The frames started since the last reset of ``clk_core`` are counted at the ingress port, and each is mapped to
the model frame that its plan entry names. Every grid and ray beat is compared with that model frame.

Checks
------

These checks apply in every run.

=========================================  ==================================================================
Item                                       Rule
=========================================  ==================================================================
``s_axis_tready``, ``m_axis_tvalid``       low in reset, from the third ``clk_core`` edge after ``rst_core_n``
                                           falls until the reset ends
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

The sign-off runs are listed in ``design.json``. Each finishes in under three seconds in Verilator, and all twelve
take about 11 seconds.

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
``ahb``                 Register reset values, unused addresses, field widths, the write data bypass, byte and
                        halfword lanes, a four-beat burst, unselected and idle transfers, COMMIT only from bit 0
                        of byte lane 0, and COMMIT while busy (ignored, STATUS[2], transfer bank kept).
``workload``            The workload scenario, six frames at 3 degrees of yaw with no cell occupied, so that every
                        ray runs to the edge. The run prints ``FIGURE frame_cycles``, the mean interval between
                        frame starts, which the sign-off command records as ``bench_frame_cycles``.
``xcheck``              Not a sign-off run. 700 beats and a reset of each domain, for the four-state run in
                        Icarus.
======================  =====================================================================================

Plusargs are ``+test``, ``+seed`` (random patterns and, in ``reset_both``, the ``hclk`` offset), ``+period_ns``
and ``+frames`` (frames of ``reset_ahb``, 10 by default).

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
