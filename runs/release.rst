Release 1.0 run
===============

Release 1.0 is the layout that ``make signoff SIGNOFF_FLAGS=--record`` built from a clean worktree of commit
4625d62, with an empty build folder, followed by ``make release-run`` on the same build folder.

Before it
---------

The earlier release attempt (layout built at 62b16e4, sign-off at 2ee14b4) gave SIGNOFF PASS in steps, but its
detailed route did not repeat the fifth run's, so views committed from one whole run failed ``rebuilt`` in the
next. ``runs/repeat.rst`` gives the cause (the scan restitch removed nets in the order of their addresses) and
the fix (fc26aa4): nets removed in name order, and the layout stages run in a fixed directory and environment
with address-space randomization off. Two ``make views`` runs at fc26aa4, from two worktrees at once, then
built equal databases, DEF, netlist, LEF and timing models. That layout's LEF and models were committed in
4625d62, with the pin table, insertion delays, track share and picture read from it.

The flow
--------

Stage by stage, from the logs of the run at 4625d62:

=================================  ======  ======  ============================================
Stage                              Setup   Hold    Note
=================================  ======  ======  ============================================
clock tree (placement RC)          +10.6   +10.0   every SRAM tap 40 to 80 ps at the estimate
global route (global-route RC)     +14.3   +9.8    no overflow; M2 26.3%, M3 24.7% of resources
detailed route                     -       -       0 violations
ECO round 1, extracted, before     +4.6    -0.8    0 router violations; 27 cells added or resized
ECO round 1, after repair          +13.2   +8.1    57 nets rerouted; the first route stopped on
                                                   DRT-1231 (``u_ctrl.bank_table[70]_reg/SE``), the
                                                   second, with that net, ended at 0 violations in
                                                   13.9 minutes
ECO round 2, extracted             +14.5   +8.1    nothing to repair
=================================  ======  ======  ============================================

Slacks are in ps, the worst of SS, TT and FF for hold. The routed hold miss of -0.8 ps (worst of the three corners) is the
global-route-to-extracted gap again (+9.8 ps at global route); this time the ECO stage met it and repaired it
with its 8 ps margin.

The sign-off
------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14`` ran from 21:22 to 00:00 (9,454 s) on this machine. Its
layout is the one of the two runs at fc26aa4, byte for byte: the stage databases from floorplan to final, the
DEF, the netlist, the LEF and the three timing models have the same md5 as in ``runs/repeat.rst``. The
sign-off command's lines::

    PASS  lock, rebuilt (5 of 5), size, structure, bench (16 of 16), design, equiv, crossings, coverage,
          placement, lvs, grid, gatesim (24 of 24), mutants, power, rtl, drc, macros, parasitics,
          electrical (13 of 13), slack (39 of 39), corners, ir, exceptions, constrained, clocks (16 of 16), sdc,
          routing (7 of 7), goals, faults (10 of 10)
    SIGNOFF PASS gunsan_ogd: 30 passed; not applicable: frozen, antenna, levels, record

(``record`` does not apply in a ``--record`` run, which renews ``runs/signoff.csv`` instead.) The project's
checks that followed all passed::

    slvt_share: PASS SLVT on 0.34% of 73832 instances, limit 25%
    gds_layers: PASS no shape on V7, M8, V8, M9 or V9
    sram_power: PASS 8 grid SRAMs at 6 mW within 5%, 4 bitmap SRAMs at 1.5 mW or more
    clock_report: PASS every SRAM clock 40.0 to 80.0 ps ahead of its launching registers
    SCAN SHIFT PASS: 16 chains, 256 bits each after their length
    check_floorplan: every item passed
    check_strap_share: M6 and M7 within 20%
    XCHECK PASS
    check_views: PASS 12 checks
    integration_sta: PASS mode func, slow setup +108.9 ps, hold +57.0 ps; typical setup +207.2 ps, hold +36.7 ps;
                     fast setup +263.6 ps, hold +25.5 ps

The release bars
----------------

``make release-run SIGNOFF_JOBS=10`` (``signoff run signoff/gunsan_ogd.toml --out build/signoff/release
--release``) ran on the same build folder once the sign-off command of the run had ended, in the worktree at
4625d62 with ``runs/signoff.csv`` as that run had renewed it (the file committed in 7cfbb21). It took 2,203 s::

    PASS  lock, rebuilt (5 of 5), size, structure, design, bench, equiv, coverage, placement, lvs, crossings,
          grid, gatesim, power, rtl, mutants, drc, electrical, parasitics, slack, corners, macros, ir,
          constrained, clocks, exceptions, sdc, routing, goals, faults (10 of 10), record (16 of 16)
    SIGNOFF PASS gunsan_ogd: 31 passed; not applicable: frozen, antenna, levels

Figures
-------

From ``signoff run`` in the ``make signoff`` run at 4625d62 (``runs/signoff.csv``):

==============================  ===============================================================
Figure                          Release layout
==============================  ===============================================================
Setup, SS                       +14.5 ps (``u_warp.u_addr.gen_bank[2].ref_word[12]_reg`` to ``u_warp.u_slice2.ram_addr[11]_reg``)
Hold, SS / TT / FF              +23.3 / +15.5 / +8.1 ps (TT and FF: ``u_warp.u_slice2.select_slot_q[0]_reg`` to ``u_ray.gen_walker[0].u_walker.slot_data[30]_reg/SI``)
Port skew, clk_core SS          31.2 ps (limit 50); hclk 11.9 ps (limit 100)
Clock slew, TT                  42.6 ps (limit 60)
Worst slew, capacitance         272 ps (limit 320), 17.55 fF (limit 23.04)
SRAM clock leads                45.1 to 71.7 ps, all twelve inside 40 to 80 ps
Static drop                     VDD 9.61 mV (1.37%), VSS 9.53 mV (1.36%)
Power                           83.6 mW (workload, TT)
Cell area, wire                 11,194 um2, 557 mm; 73,832 placed instances
Router violations, DRC, LVS     0, pass, pass
==============================  ===============================================================

What stays weak
---------------

- FF hold is +8.1 ps, the ECO stage's margin, but global route still reads hold about 10 ps better than the
  extracted layout, so the margin comes from the ECO stage, not from the estimate (item 1 of
  ``fourth_signoff.rst``).
- The layout repeats on this machine with these tools. Another OpenROAD build, or another C library, can
  allocate differently and route otherwise; the committed views then need renewing from that run.
