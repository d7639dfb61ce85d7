Second whole sign-off run
=========================

``make signoff SIGNOFF_FLAGS=--record`` on the flow of commit d0c08e7 (memories mapped before synthesis, SRAM
clock taps with repeaters, port registers balanced after the tree) with the net renaming of 7177281: synthesis,
placement, clock trees, global and detailed route (zero violations after 31.4 minutes on 6 threads), finishing,
then ``signoff run`` in both modes and all corners (42 minutes). Its verdict::

    SIGNOFF FAIL gunsan_ogd (not signed off): 25 passed; failed: rtl, slack, clocks, electrical, faults;
    not applicable: frozen, antenna, levels, record
    figures: synth_cells=68209 die_area_um2=66485 core_area_um2=64217 cell_area_um2=11477 wire_length_um=617404
             power_mw=82.97 setup_slack_ns=0.000346 hold_slack_ns=-0.11423

Compared with the first run, structure, crossings, equiv and exceptions now pass, port skew passes in every
corner (the clock report reads the port registers within 27.1 ps of the register mean, the whole clk_core
tree from 307.6 to 394.5 ps, against 286.9 to 426.7 ps before), and setup is met at SS by 0.3 ps.

What failed, with the tool's lines
----------------------------------

::

    FAIL  electrical   fail slew/func/TT: 6 pins over; worst _112293_/A2 0.3234 ns (at most 0.32)
                       fail slew/func/FF: 16 pins over; worst _112293_/A2 0.3419 ns (at most 0.32)
                       (shift alike)
    FAIL  slack        fail hold/func/SS: -0.000213 ns, u_warp.u_slice3.buffer[103]_reg/QN to
                            u_ray.gen_walker[1].u_walker.slope[10]_reg/SI; 1 of 30708 endpoints miss
                       fail hold/func/TT: -0.001429 ns, scan_in[11] to u_warp.u_slice0.cache[572]_reg/SI
                       fail hold/func/FF: -0.00638 ns, scan_in[11] to u_warp.u_slice0.cache[572]_reg/SI; 3 miss
                       fail hold/shift/SS: -0.11423 ns, u_ctrl.commit_request_reg/QN to
                            u_ctrl.u_cdc.u_request_sync.meta_reg/D; 413 of 30716 endpoints miss
    FAIL  clocks       fail slew/func/TT: 101.03 ps (at most 60), u_warp.u_slice1.cache[530]_reg/CLK;
                            5 of 14144 pins over
    FAIL  rtl          fail registers: 4211 of 14432 registers' next states differ from the RTL
                       note: 413 registers of the RTL have no partner: u_fuse1.s0_meas[7], u_fuse1.decay[6], ...
    ERROR faults       error floorplan_damaged: the command fails without the fault: check_floorplan: 5 items failed
                       error sram_clock_late: the command fails without the fault: clock_report: FAIL SRAM clock
                            offset outside 40.0 to 80.0 ps ... u_warp.u_slice2.u_copy0.u_ram 19.1, u_copy1 -9.8

Causes and answers
------------------

===========  ================================================================================================
Check        Cause read from the run, and the answer
===========  ================================================================================================
rtl          Yosys merged equal registers across instances (the second decoder's table copy, the second
             fusion unit's settings, the odd slices' write enables), and what they feed read as different.
             ``flow/synth.tcl`` keeps them apart (commit after this run); ``signoff run --only rtl`` on that
             synthesized netlist passes, 6 of 6 items, for 456 more flip-flops.
slack, shift Removing the crossing bounds from shift mode (after the first run) let 413 hold checks at the
             scan flip-flops' D pins between the clocks be timed. The bounds are back in
             ``constraints/shift.sdc``.
slack, func  Hold misses of 0.2 to 6.4 ps on scan inputs. A scripted ECO on the routed database
             (``flow/eco.tcl``) repaired them with 190 hold buffers and one slew buffer, but the detailed
             router then routed every net again (1,097,074 violations at 30% of its first pass) and was
             stopped; the stage carries the database forward unchanged until the changed nets can be routed
             alone.
electrical   16 logic input pins 3 to 22 ps over the 320 ps limit at FF and TT; the same ECO answers them.
clocks       Five clock pins of slice 1's cache with 101 ps of slew at TT: registers that the port balance
             moved to a net of their branch up to 60 um away. Open.
faults       ``check_floorplan.tcl`` traced scan_en through at most 32 buffers, and repair had built a chain of
             more than 32 on it: the check now follows up to 1,024. The SRAM clock report fails on the clean
             layout (below), so its fault cannot catch anything yet.
===========  ================================================================================================

Project checks on the same layout
---------------------------------

``make -k project-checks`` after the run: slvt_share pass (0.31% of 78,348 instances), gds_layers pass,
sram_power pass (grid 6.02 to 6.03 mW, bitmap 2.82 mW), scan_shift pass (16 chains), and the clock report fails
on six SRAMs::

    u_warp.u_slice0.u_copy1.u_ram  37.7   u_warp.u_slice1.u_copy0.u_ram  36.0   u_warp.u_slice1.u_copy1.u_ram  39.1
    u_warp.u_slice2.u_copy0.u_ram  14.9   u_warp.u_slice2.u_copy1.u_ram   3.0   u_warp.u_slice3.u_copy0.u_ram  38.5

At the clock tree's estimate ten of twelve were inside 40 to 80 ps; the routed parasitics move them by 5 to
25 ps. The two copies of slice 2 stayed late even with the tap moved up the tree: their repeater chains are the
longest, from the tree's centre to the east group.
