First whole sign-off run
========================

``make signoff`` on the flow of commit dff9ef3 (the GDS streamed with the name fix of 9ea64b2): the routed
layout of that commit, then ``signoff run signoff/gunsan_ogd.toml -j 6 --out build/signoff/full`` in both
modes and all three corners. The run took 35 minutes. Its verdict::

    SIGNOFF FAIL gunsan_ogd (not signed off): 24 passed; failed: rtl, structure, crossings, slack, clocks,
    exceptions, record; not applicable: frozen, antenna, levels

The project's own checks did not run after it, because the recipe stopped at the failing command (fixed in
``flow/flow.mk``); they were run by hand on the same ``final.odb`` and ``final.gds`` (table below).

What passed
-----------

lock, rebuilt, size, design, bench, equiv, placement, coverage, lvs, grid, power, gatesim, electrical,
parasitics, corners, ir, macros, constrained, sdc, routing, drc, mutants, goals and the six faults of that
commit. Figures of the run::

    die_area_um2=66485 core_area_um2=64217 cell_area_um2=11202 placed_cells=76992 utilisation_pct=54.8
    wire_length_um=594230 vias=855954 router_violations=0 drc_violations=0
    power_mw=82.56 (macro 59.50, clock 5.53, leakage 1.66) ir_drop_mv=9.66 ir_drop_pct=1.38
    clock_latency_ns=0.318 clock_skew_ns=0.131 port_skew_ns=0.070 clock_slew_ps=50.1
    setup_slack_func_SS_ns=-0.0218 TT=+0.0884 FF=+0.1453; hold_slack_func_SS_ns=-0.0028 TT=+0.0037 FF=-0.0014

What failed, with the tool's lines
----------------------------------

structure::

    fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": hreadyout, hresp
    fail unread_input: 9 unread inputs not listed under [[allow]] what = "unread_input": hburst[0], hburst[1],
         hburst[2], hmastlock, hprot[0] and 4 more

crossings::

    fail unlisted/func: 464 crossings with no [[crossing]] entry: frame_number[1]_reg (clk_core) to
         u_ctrl.u_cdc.u_frame_sync.meta[0]_reg (hclk), rst_core_n (asynchronous) to u_rst_sync.release_n_reg
         (clk_core), u_ctrl.bank_clamp[7]_reg (hclk) to set_clamp_min[7]_reg (clk_core) and 15 more.

slack::

    fail setup/func/SS: -0.021787 ns (at least 0), m_axis_tready to u_egress.skid_data[83]_reg/D;
         34 of 30740 endpoints miss, by 0.4827 ns in all
    fail hold/func/SS: -0.002838 ns (at least 0), scan_in[4] to u_warp.u_slice1.select_slot_q[16]_reg/SI;
         1 of 30718 endpoints miss
    fail hold/func/FF: -0.001364 ns (at least 0), u_ray.gen_walker[1].u_walker.slot_data[94]_reg/QN to
         u_warp.u_slice2.cache[809]_reg/SI; 4 of 30718 endpoints miss
    fail removal/shift/SS: -0.075392 ns (at least 0), rst_core_n to u_rst_sync.meta_n_reg/RESETN;
         2 of 2 endpoints miss (TT -0.0622, FF -0.0544)
    fail hold/shift/SS and FF: the same two hold paths as in func

clocks::

    fail port_skew/func/SS/clk_core: 0.070083 ns (at most 0.05), u_warp.u_slice3.buffer[27]_reg/CLK at 0.3883,
         mean 0.3182; 3 of 553 port registers over
    fail port_skew/func/TT/clk_core: 0.060194 ns; 2 of 553 over
    fail port_skew/func/FF/clk_core: 0.054395 ns; 2 of 553 over

exceptions::

    fail reasons: 1 of 14 exceptions have no reason: set_false_path at constraints/shift.sdc:64
    fail paths: 4 of 18 exceptions match no path in any mode: set_max_delay at constraints/shift.sdc:61, 62,
         set_false_path at constraints/shift.sdc:64, 65

rtl::

    fail registers: 5228 of 14162 registers' next states differ from the RTL: u_warp.u_slice0.fill_valid, ...
    fail macros: 4 of 2432 macro inputs differ from the RTL: u_warp.u_slice3.u_copy1.u_ram/we_in, ...
    note: 695 registers of the RTL have no partner: u_warp.u_queue.count[1], ..., u_warp.u_addr.win_nearest[1][2] ...
    note: 290 registers of the final netlist have no partner: _118008_, _118009_, ..., u_join.meas_read[0] ...

record::

    error run: runs/signoff.csv has no row for gunsan_ogd: run once with --record, and commit it

Causes and answers
------------------

=============  ==============================================================================================
Check          Cause read from the run, and the answer
=============  ==============================================================================================
structure      The AHB-Lite outputs and inputs that the interface document fixes or ignores. Listed under
               ``[[allow]]`` with the document's reasons.
crossings      The design's 14 crossing groups had no entries. Entered as synchronisers (commit request,
               acknowledge, frame counter in Gray code, status pulses), the reset synchroniser of ``rst_core_n``,
               and the settings bank as qualified data (``signoff/gunsan_ogd.toml``).
exceptions     In shift mode every flip-flop takes its scan input and no chain crosses clocks, so the four
               crossing bounds match nothing there. Removed from ``constraints/shift.sdc``.
slack, shift   ``rst_core_n`` is an input with a 0 ps minimum delay in shift mode, and the reset synchroniser is
               bypassed, so its removal check at the synchroniser missed. Both resets are now held inactive
               by case analysis in shift mode, which is how the chains are shifted.
rtl            Memories were mapped inside Yosys ``synth``: the address window's shift registers merged into
               wide words (``win_weight_y[0][18]`` for the RTL's ``win_weight_y[1][0]``) and FIFO words lost
               their names (``_118008_``), so 695 RTL registers had no partner and everything they feed read as
               different. ``flow/synth.tcl`` now maps memories first, and every flip-flop keeps the array's
               name with word and bit (same cell area, 68,209 cells). Not yet confirmed by a run.
clocks         Port registers on slow leaves of the tree. The SRAM clock taps had hung wires of up to 204 um
               on level-2 and level-3 nets of the register tree, which slowed whole subtrees by 40 to 80 ps.
               The taps are rebuilt with repeaters (``flow/cts.tcl``), and port registers are moved to within
               18 ps of the mean arrival (``flow/balance_ports.tcl``).
slack, func    The setup misses are all ``m_axis_tready`` paths to late egress registers, which the port
               register balance moves; the hold misses are 3 ps or less on scan inputs. The repair margins at
               the clock tree and global route are raised to 10 ps of hold and 15 ps of setup.
record         No ``runs/signoff.csv`` yet; it is written with ``--record`` once a run is clean enough to keep.
=============  ==============================================================================================

Project checks on the same layout
---------------------------------

Run by hand on ``build/flow/final.odb``, ``final.spef``, ``final.gds`` and the run's ``power/instances.tsv``:

==========================================  ========  ===========================================================
Check                                       Verdict   Figure
==========================================  ========  ===========================================================
scripts/slvt_share.tcl                      pass      SLVT on 0.54% of 76,992 instances (limit 25%)
scripts/gds_layers.py                       pass      no shape on V7, M8, V8, M9 or V9
scripts/sram_power.py                       pass      grid SRAMs 6.02 to 6.03 mW (6 mW +-5%), bitmap 2.82 mW
scripts/clock_report.tcl (routed SPEF)      fail      5 of 12 SRAMs outside 40 to 80 ps: u_ray.u_bmbank0 10.2,
                                                      u_bmbank2 28.2, u_warp.u_slice0.u_copy0 25.1,
                                                      u_slice1.u_copy0 39.8, u_slice1.u_copy1 40.0 ps
scripts/scan_shift.sh                       pass      16 chains, 256 bits each after their length
scripts/check_floorplan.tcl                 pass      every item
scripts/check_strap_share.tcl               pass      M6 18.53%, M7 18.50%; M1 11.48%, M2 8.21%, M5 14.39%
==========================================  ========  ===========================================================

The SRAM offsets moved by up to 20 ps between the clock-tree estimate and the routed parasitics, which is why
the rebuilt taps aim at 50 to 70 ps, inside the 40 to 80 ps window.
