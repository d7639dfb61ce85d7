Release 1.2 run
===============

Release 1.2 is release 1.1's function, laid out again by the flow from the RTL, with three repairs of the RTL and
a power grid that meets the static drop from one feed point a bump. Releases 1.0 and 1.1 carry the three RTL
faults below, and their drop figures rest on a pad model.

Faults and repairs
------------------

STATUS[1] read straight after an accepted COMMIT read 0. ``read_value`` in ``rtl/ogd_regs.sv`` took commit busy
as it stood before the edge that ends the read's address phase, without the COMMIT in its data phase, while
every other field took its next value. It now takes ``commit_busy || commit_accept``.

A reset of ``clk_core`` changed ``s_axis_tready`` between clock edges, since the reset synchroniser cleared its
flip-flops asynchronously and ``s_axis_tready`` was gated with its output. The same reset was the synchronous
reset of the ``m_axis`` output registers, whose inputs therefore also changed between edges. The reset
synchroniser is now an ``ogd_sync`` of ``rst_core_n``, so the domain's reset is a register output that rises
right after the second edge after ``rst_core_n`` falls and falls right after the second edge at which it is
high. ``m_axis_tvalid``, ``tlast``, ``tid`` and ``tuser`` are gated with it as ``s_axis_tready`` is, so each port
is low in the cycle before the reset clears the logic behind it. A release that only one edge sees now ends
the reset for one cycle (interface document, Resets).

A reset of ``clk_core`` cleared the frame number's Gray code in one edge, so an ``hclk`` edge among the skewed
arrivals of its bits could take a number that was never the frame count. ``rtl/ogd_cdc.sv`` now raises
``frame_hold`` four cycles before it clears the code and drops it at least three cycles after, and FRAME reads
0 while ``hclk`` sees it.

Each fault has a test that fails on the RTL before the repair (commit afa5517) and passes after it, run with
Icarus:

==================================  =================================================================  ==========
Test (run)                          Before the repair                                                  After
==================================  =================================================================  ==========
``commit_readback`` (commit)        ``STATUS read in the data phase of an accepted COMMIT: expected    BENCH PASS
                                    00000002, got 00000000``
``reset_edges`` (reset_core)        ``clk_core outputs changed 0.300 ns after a rising edge of         BENCH PASS
                                    clk_core: s_axis_tready 0``
``frame_crossing`` (make probes)    ``round 0, read 6 of FRAME in consecutive hclk cycles: 00001000,   BENCH PASS
                                    expected 00001555 or 0``
==================================  =================================================================  ==========

``frame_crossing`` reaches into the design to delay each bit of ``frame_gray`` by its own amount, so it runs
only in the RTL build of ``make probes``. The testbench's model of the ``clk_core`` reset had expected the ports
low before the second edge after ``rst_core_n`` falls, which only an asynchronous assertion gives, and one of
its resets was shorter than the minimum length. Both were corrected to the interface document
(``doc/bench.rst``).

Power grid
----------

With one feed point a bump, the release grid dropped 16.82 mV (VDD) and 15.96 mV (VSS) at the floorplan, over
the 14 mV limit. The grid now runs its M6 and M7 straps in pairs, places each rail's bump lattice on crossings of
its own straps and adds three landing straps beside each strap through a bump, which brought the floorplan drop
to 11.94 and 11.83 mV with the straps on 19.27% of the M6 tracks and 19.05% of M7 (``power_grid_drop.rst``).

The flow
--------

``make final views`` ran from a clean checkout of commit 3c9117a with an empty build folder, from 15:54 to
18:02, at four threads (six in detailed route). Its views, pin table, insertion delays and track share were
committed in aeb650d. Stage by stage, from its logs:

=================================  ======  ======  ============================================
Stage                              Setup   Hold    Note
=================================  ======  ======  ============================================
floorplan                          -       -       52.0% utilization of the frozen core
clock tree (placement RC)          +10.0   +9.9
global route (global-route RC)     +14.8   +9.9    no overflow; M2 26.3%, M3 25.3% of resources
detailed route                     -       -       0 violations in 37.9 minutes
ECO round 1, extracted, before     +30.3   -7.3    0 router violations
ECO round 1, after repair          +30.3   +8.0    231 cells added or resized, 0 moved, 462 nets
                                                   rerouted; the first route stopped on DRT-1231
                                                   (``u_decode1.s1_height[17]_reg/SE``), the
                                                   second, with that net, ended at 0 violations
                                                   in 11.1 minutes
ECO round 2, extracted             +30.3   +2.1    nothing to repair
=================================  ======  ======  ============================================

Slacks are in ps, the worst of SS, TT and FF for hold. The ECO stage repairs hold to its 8 ps margin, and the
rerouting of the repaired nets took 5.9 ps of it back, which the second round, repairing only misses, left.

A trial of the same flow on release 1.1's function before the repairs, with the release 1.0 grid (commit
afa5517), read +10.0 and +9.9 ps after the tree, +12.6 and +9.8 ps at global route and +28.5 and +5.2 ps after
the ECO stage, so the footprint logic costs the flow no timing.

Sign-off
--------

``signoff run --record`` on that build at aeb650d (the same layout inputs, with the views committed) gave the
result below. Before it, a make started from another checkout with that build folder as its ``FLOW_DIR`` had
rebuilt the stages from the floorplan to the tree in it and was stopped. Sign-off read only ``synth.v``, the
final database, GDS and views and the feed points, which that make left unchanged (``synth.v`` it wrote again
equal byte for byte)::

    SIGNOFF FAIL gunsan_ogd (not signed off): 27 passed; failed: gatesim, clocks, faults

* ``gatesim``: every netlist run failed at the first edges. The testbench kept the ``clk_core`` reset's history
  as unknown until two edges had passed, but the netlist runs are two-state, so the history read low and the
  ports were checked while the synchroniser still held its power-on state. The model now counts the first two
  edges (92e4bff), and ``signoff run --only gatesim`` on the same build then passed 24 of 24 runs.
* ``clocks``: ``slew/func/TT: 76.38 ps (at most 60), u_warp.u_slice2.u_copy0.we_reg/CLK; 3 of 14695 pins
  over``. The tree stage had hung three registers of slice 2's SRAMs on ``clknet_5_30__leaf_clk_core_regs``, a
  level-5 net whose BUFx12 at (229.2, 147.7) drives a wire of about 110 um to them at (267.6 to 286.0, 196.6 to
  201.2).
* ``faults``: the clean run of ``scripts/clock_report.tcl`` failed, because bitmap SRAM 0 was clocked 27.7 ps
  ahead of its launching registers, under the window of 40 to 80 ps. The tree stage had put it 55.8 ps ahead at
  the placement estimate, with two delay buffers (about 20 ps each at SS) behind a tap two levels up.

Every other check passed, among them ``slack`` (setup +30.3 ps at SS, hold +15.9, +14.3 and +2.1 ps at SS, TT
and FF), ``ir`` (VDD 11.8 mV, 1.68%, at bitmap SRAM 1; VSS 11.6 mV, 1.66%, at bitmap SRAM 3, with 83.9 mW of
workload power), ``drc``, ``lvs``, ``routing``, ``equiv`` and ``rebuilt``.

The ECO stage now repairs both (8b3e56a). In each round ``flow/eco_clock.tcl`` lists the clock pins over 55 ps
at the typical corner, in a session with that corner alone because sign-off's limit applies there, and
``scripts/clock_report.tcl`` lists the SRAMs clocked less than 40 ps ahead. A group of such pins on one net gets a
BUFx8 of its own at their centroid, and such an SRAM loses the last delay buffer ahead of its clock buffer. On
the routed database of that build (``route.odb``, equal to the one the clean checkout built), the stage read:

=================================  ======  ======  ============================================
ECO round                          Setup   Hold    Note
=================================  ======  ======  ============================================
1, extracted, before               +30.3   -7.3    3 clock pins at 75.7 to 75.9 ps; bitmap SRAM 0
                                                   27.6 ps ahead
1, after repair                    +30.4   +8.0    one clock buffer, ``sram_clock_delay_1``
                                                   removed; 185 cells added or resized, 0 moved,
                                                   367 nets rerouted; the route ran again on
                                                   DRT-1231 and took 10.6 minutes
2, extracted                       +30.3   +4.4    no clock pin over 55 ps, every SRAM inside the
                                                   window; nothing to repair
=================================  ======  ======  ============================================

The release run
---------------

The release run is the build folder of a clean checkout of aeb650d, made from empty from 18:34. Its route
database equalled that of the first build byte for byte (``route.odb`` md5 9a25d299), which shows the flow
repeating from a clean checkout once more. Its first ECO round was stopped, the checkout was moved to 8b3e56a,
whose changes to the testbench and the ECO stage are no input of the stages before it, and
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` started again at 19:47. Make redid the ECO stage and
what follows it and kept the earlier stages. During the ECO stage the checkout was moved to 8121683, which only
commits the views and tables of the ECO trial above. The run built the same ``final.def`` (md5 09a09b1b) and
views as that trial, so ``rebuilt`` compared equal files, and it gave::

    SIGNOFF PASS gunsan_ogd: 30 passed; not applicable: frozen, antenna, levels, record

with setup +30.3 ps at SS, hold +15.9, +14.3 and +4.4 ps at SS, TT and FF, clock slew 50.1 ps at TT (0 of 14,695
pins over 60), port skew 40.3 ps (``clk_core``) and 11.6 ps (``hclk``) at SS, static drop VDD 11.8 mV (1.68%) and
VSS 11.6 mV (1.66%) from one feed point a bump, and 83.9 mW. Every project check passed, among them
``clock_report`` (every SRAM 42.7 to 75.3 ps ahead), ``slvt_share`` (0.49% of 75,922 instances),
``check_strap_share`` (M6 19.27%, M7 19.05%), ``scan_shift`` and ``integration_sta`` (slow setup +99.0 ps and
hold +49.9 ps, fast hold +22.4 ps). ``runs/signoff.csv`` holds its figures.

The whole run from a clean checkout
-----------------------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` ran on a clean clone of commit 65a03ee, whose layout
inputs are those of 8121683, with an empty build folder, from 21:55 to 00:36 (2 h 41 min): synthesis to the
floorplan by 21:57, placement by 22:11, the clock tree by 22:27, global route by 22:34, detailed route by 23:12,
the ECO stage by 23:42, the GDS and views by 23:47, the signoff command by 00:22 and the project checks after
it. Each stage's database equalled that of the release run above byte for byte (``place.odb``, ``cts.odb``,
``route_global.odb``, ``route.odb`` md5 9a25d299, ``final.def`` md5 09a09b1b), the ECO stage's log read the same
rounds (one clock buffer, ``sram_clock_delay_1`` removed, 185 cells, 367 nets, the route again on DRT-1231), and
the LEF and the three timing models equalled those committed in ``views/``. It gave::

    SIGNOFF PASS gunsan_ogd: 30 passed; not applicable: frozen, antenna, levels, record

with the figures of the release run above: setup +30.3 ps at SS, hold +15.9, +14.3 and +4.4 ps at SS, TT and
FF, clock slew 50.1 ps at TT, port skew 40.3 ps (``clk_core``) and 11.6 ps (``hclk``), static drop VDD 11.8 mV
(1.68%) and VSS 11.6 mV (1.66%) from one feed point a bump, 83.9 mW, 70,609 cells after synthesis and 75,922
instances. ``--record`` wrote ``runs/signoff.csv`` again with the same content. Every project check passed:
``slvt_share``, ``gds_layers``, ``sram_power``, ``clock_report`` (every SRAM 40 to 80 ps ahead), ``scan_shift``
(16 chains), ``check_floorplan``, ``check_strap_share``, ``xcheck``, ``check_views`` (12 checks) and
``integration_sta`` (slow setup +99.0 ps and hold +49.9 ps, typical +179.7 and +33.9 ps, fast +218.8 and
+22.4 ps). ``doc/pins.rst``, ``doc/insertion_delay.rst`` and ``doc/track_share.rst`` were generated again from
its ``final.odb`` and differ from the earlier ones only in the run that they name.

``make release-run SIGNOFF_JOBS=8`` (``signoff run signoff/gunsan_ogd.toml --release``) then ran on the same
build folder, from 00:37 to 01:17, and compared its figures with that ``runs/signoff.csv``::

    SIGNOFF PASS gunsan_ogd: 31 passed; not applicable: frozen, antenna, levels
