Third whole sign-off run
========================

``make signoff SIGNOFF_FLAGS=--record`` on the flow of commit 69c825c: equal registers kept apart in
synthesis (293bc7d, 69,406 cells), the repeater SRAM taps and port register balance (d0c08e7), the restored
shift-mode crossing bounds (ec6dc08), and the ECO stage carrying the routed database forward unchanged.
Synthesis to GDS and then ``signoff run`` in both modes and all corners. Detailed routing reached zero
violations. The tool's lines of this run::

    PASS  lock, rebuilt, size, structure, design, bench, equiv, coverage, lvs, grid, placement, power,
          parasitics, corners, gatesim, rtl (7 of 7), exceptions (3 of 3), constrained, sdc, ir, macros, drc,
          routing, mutants, goals
    FAIL  crossings    fail synchroniser/frame_number[1]_reg: frame_number[1]_reg: matches no crossing that an
                       earlier entry has not taken
    FAIL  electrical   fail capacitance/func/SS: 1 pins over; worst _079035_/Y 23.26 fF (at most 23.04)
                       (TT 23.3 fF, FF 23.37 fF; shift alike)
    FAIL  slack        fail setup/func/SS: -0.026154 ns (at least 0), m_axis_tready to
                            u_egress.skid_data[29]_reg/D; 14 of 31642 endpoints miss, by 0.1888 ns in all
                       fail hold/func/SS: -0.024752 ns (at least 0), u_warp.u_slice3.buffer[1]_reg/QN to
                            u_warp.u_slice3.cache[1006]_reg/SI; 31 of 31620 endpoints miss, by 0.2262 ns in all
                       fail hold/func/TT: -0.018458 ns; 36 endpoints.  fail hold/func/FF: -0.014333 ns; 51 endpoints
                       (shift alike)
    FAIL  clocks       fail slew/func/TT: 65.041 ps (at most 60), u_warp.u_addr.gen_bank[1].tag_valid[0]_reg/CLK;
                            1 of 14600 pins over (shift alike)
    ERROR faults       error sram_clock_late: the command fails without the fault: clock_report: FAIL SRAM clock
                            offset outside 40.0 to 80.0 ps ... u_warp.u_slice2.u_copy0.u_ram 16.9,
                            u_warp.u_slice2.u_copy1.u_ram -12.0
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_frame_cycles=8473 synth_cells=69406 die_area_um2=66662 core_area_um2=64391
             cell_area_um2=11856 wire_length_um=5.7927e+05 power_mw=83.792 period_ns=1
             setup_slack_ns=-0.026154 hold_slack_ns=-0.024752 timed_endpoints=63634 exceptions=16
    SIGNOFF FAIL gunsan_ogd (not signed off): 25 passed; failed: crossings, slack, clocks, electrical, faults;
    not applicable: frozen, antenna, levels, record

Compared with the second run
----------------------------

- ``rtl`` passes (7 of 7 items): every flip-flop pairs with its RTL register.
- ``exceptions`` passes with the crossing bounds back in shift mode, and the 413 shift-mode hold misses at the
  D pins are gone.
- ``crossings`` failed on one stale name: the first run's Gray counter register had been merged with
  ``frame_number[1]``, and with registers kept apart that name no longer crosses. The name is taken out of the
  entry after the run; ``signoff run --only crossings`` on the same layout then passes (below).
- Port skew passes again; one clock pin has 65 ps of slew at TT (limit 60).
- Setup misses by 26.2 ps at SS on 14 ``m_axis_tready`` paths into the egress skid buffer, and hold by up to
  24.8 ps on 31 scan-input paths in slice 3 (SS), where the second run missed by 0.3 ps and 6.4 ps. The flow's
  repair margins were met at global route (+13.1 ps setup, +10.0 ps hold), so the loss is in detailed routing
  and extraction; the ECO stage that would repair it on the routed wires is not working yet.
- One logic output drives 23.4 fF against 23.04 fF.

After the run
-------------

``signoff run signoff/gunsan_ogd.toml -j 4 --only crossings --out build/signoff/crossings`` with the stale name
taken out of the synchroniser entry, on the same layout::

    PASS  crossings    5 of 5 items passed, 66 s

Project checks of ``make signoff`` on the same layout: slvt_share pass (0.60% of 81,539 instances), gds_layers
pass, sram_power pass (grid SRAMs 6.02 to 6.03 mW, bitmap SRAMs 2.82 to 2.83 mW), and the clock report, on the
routed SPEF::

    clk_core   registers        13660    319.5    368.1    433.6       65.5
    clk_core   port_registers     539    346.7    361.6    379.5       21.4  limit 50
    hclk       port_registers     473    201.6    206.1    217.9        8.8  limit 50
    u_warp.u_slice2.u_copy0.u_ram            clk_core    384.4       402.0     17.5       266  outside
    u_warp.u_slice2.u_copy1.u_ram            clk_core    402.0       402.1      0.1       266  outside
    clock_report: FAIL SRAM clock offset outside 40.0 to 80.0 ps ahead of the launching registers on 2 SRAMs

Ten of twelve SRAMs are inside the window at the routed parasitics (six of twelve in the second run). The two
copies of slice 2 stay late with their taps walked up the tree: their repeater chains from the tree's centre to
the east group are the longest, and the next attempt is a tap from the east half of the trunk, or a trunk
branch of its own for the east SRAM group. The scan-shift, floorplan and strap checks of this list ran after
the record was written and are in the make log of the run.

``make views`` ran on this layout after the run and on the second one before it. Each time it wrote
``build/views``: the GDS, the LEF abstract, Liberty at slow, typical and fast (one session each), the
netlist, SPEF and the SDC of both modes.
