Release 1.0 run
===============

The layout of release 1.0 was built by ``make signoff`` from a clean worktree of commit 62b16e4, the flow of the
fifth run with the ECO stage that also reroutes the nets of router violations. Its views were then committed
(dba62fd), and sign-off ran on that layout with the release bars and, in a run of its own, with ``--record``.

The flow
--------

Synthesis, floorplan, placement, the clock tree and global route repeated the fifth run exactly (their logs
differ only in times; global route +14.3 ps setup and +9.8 ps hold, no overflow). Detailed routing did not: its
track assignment placed 48,295 vertical and 80,672 horizontal wires against 48,372 and 80,782 in the fifth run,
and it ended at zero violations where the fifth run had one. On the extracted wires the ECO stage then read
+10.7 ps setup and +0.4 ps hold, found no miss and no router violation, and left the layout as routed::

    eco before:
    worst slack max 10.7
    worst slack min 0.4
    eco: 0 router violations in build/flow/route_drc.rpt, on 0 nets
    eco: nothing to repair

Because detailed routing does not repeat from one whole run to the next, the timing models of the fifth layout,
committed in 5bd95f6, differ from these by up to 19.5 ps (the setup constraint of ``scan_in[9]``, where the fifth
layout had ECO hold buffers). The views of this layout were committed in dba62fd before it was signed off.

The sign-off runs
-----------------

``make signoff SIGNOFF_FLAGS="--record --release"`` built the layout and views, then stopped in the sign-off
command (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``).
The project's checks that followed all passed except ``sram_power``, which found no power report. Sign-off was
then run on the same build folder twice, at dba62fd: ``signoff run --release`` and ``signoff run --record``. Both
passed 29 or 30 checks and failed ``faults``: in a project over 3 GB sign-off copies built files over 1 MB into a
fault's copy only when they are named, and three faults (``straps_over_share``, ``sram_clock_late``,
``model_output_late``) read the merged cell libraries in ``build/flow/lib`` without naming them, so their clean
command could not run::

    ERROR faults       7 of 10 items passed, 368 s
            error sram_clock_late: the command fails without the fault: Error: clock_report.tcl, 5 no files
            matched glob pattern "build/flow/lib/asap7sc7p5t_AO_LVT_SS_nldm_*.lib"

Commit 2ee14b4 names the 30 libraries among those faults' needs, and ``make release-run`` ran the release bars
again at that commit on the same layout.

The release bars passed on the release layout::

    make release-run   (signoff run signoff/gunsan_ogd.toml -j 8 --out build/signoff/release --release, at 2ee14b4)
    PASS  lock, rebuilt (5 of 5), size, structure, bench (16 of 16), design, equiv, crossings, coverage, grid,
          lvs, placement, power, gatesim (24 of 24), macros, electrical, parasitics, slack (39 of 39), corners,
          ir, rtl, drc, mutants, routing (7 of 7), constrained, clocks, exceptions, sdc, goals,
          faults (10 of 10), record (16 of 16)
    SIGNOFF PASS gunsan_ogd: 31 passed; not applicable: frozen, antenna, levels

The project's checks on the same layout passed: ``slvt_share`` (0.33% of 73,806 instances), ``gds_layers``,
``clock_report`` (every SRAM 40 to 80 ps ahead), the scan shift through all 16 chains, ``check_floorplan``,
``check_strap_share``, the four-state run, ``check_views`` (12 checks) and ``integration_sta`` (setup +111.8,
+209.4 and +265.5 ps, hold +45.6, +31.9 and +21.6 ps at SS, TT and FF), all from the ``make signoff`` run at
62b16e4, and ``sram_power`` on the release run's power report (8 grid SRAMs at 6 mW within 5%, 4 bitmap SRAMs
at 2.82 mW).

Figures
-------

Figures of the release layout at sign-off (``--record`` run at dba62fd; ``runs/signoff.csv``):

==============================  ===============================================================
Figure                          Release layout
==============================  ===============================================================
Setup, SS                       +10.7 ps (``u_warp.u_addr.gen_bank[2].ref_word[12]_reg`` to ``u_warp.u_slice2.ram_addr[11]_reg``)
Hold, SS / TT / FF              +9.4 / +7.4 / +0.4 ps (FF: ``u_warp.u_slice1.ram_addr[1]_reg`` to ``u_warp.u_slice0.cache[290]_reg/SI``)
Port skew, clk_core SS          31.6 ps (limit 50)
Clock slew, TT                  42.8 ps (limit 60)
Worst slew, capacitance         305 ps (limit 320), 17.3 fF (limit 23.04)
SRAM clock leads                44.5 to 69.6 ps, all twelve inside 40 to 80 ps
Static drop                     VDD 9.61 mV (1.37%), VSS 9.53 mV (1.36%)
Power                           83.6 mW (workload, TT)
Cell area, wire                 11,192 um2, 557 mm
Router violations, DRC, LVS     0, pass, pass
==============================  ===============================================================

The FF hold slack of +0.4 ps passes but leaves no margin. The ECO stage repairs only on a miss, so its 8 ps hold
margin applied nowhere in this run, and the global-route margin of 10 ps shrank to 0.4 ps once routed. That gap
(item 1 of the fourth record) stays the main weakness of the flow.
