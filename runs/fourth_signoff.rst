Fourth whole sign-off run
=========================

The third run (``third_signoff.rst``) left setup and hold misses that global route had not shown, one clock pin
and one output over their limits, two SRAMs outside their clock window, and an ECO stage that did nothing. This
run carries a fix for each, judged first on the third layout where that was possible.

Correlation of global route with the extracted layout
-----------------------------------------------------

``scripts/slack_correlation.tcl`` timed the 20 worst setup and the 20 worst hold endpoints of the third
run's sign-off (SS) twice: on that run's global-route database with the flow's estimates, and on its final
database with sign-off's SS parasitics. Slacks and clock arrivals at the slow corner, in ps:

=====  =====================================  ===========================  ======  ======  ======  =========  ==========  ==========  ===========
Check  Endpoint                               Start                        GR      Ext     Diff    Launch GR  Launch ext  Capture GR  Capture ext
=====  =====================================  ===========================  ======  ======  ======  =========  ==========  ==========  ===========
setup  u_egress.skid_data[29]                 m_axis_tready                18.4    -18.4   -36.8   -          -           215.3       190.0
setup  u_egress.skid_data[12]                 m_axis_tready                27.3    -13.1   -40.4   -          -           214.9       189.7
setup  u_egress.skid_data[14]                 m_axis_tready                27.6    -11.2   -38.8   -          -           215.9       190.6
setup  u_egress.skid_data[23]                 m_axis_tready                29.2    -9.7    -38.9   -          -           216.6       190.9
setup  u_egress.skid_data[16]                 m_axis_tready                28.2    -8.7    -36.9   -          -           215.1       189.9
setup  u_egress.skid_data[13]                 m_axis_tready                30.2    -7.6    -37.8   -          -           216.2       190.3
setup  u_egress.skid_data[28]                 m_axis_tready                30.1    -7.0    -37.1   -          -           215.6       189.9
setup  u_egress.skid_data[27]                 m_axis_tready                27.4    -6.7    -34.1   -          -           215.1       189.9
setup  u_egress.skid_data[24]                 m_axis_tready                27.4    -4.4    -31.8   -          -           215.3       190.0
setup  u_egress.skid_data[25]                 m_axis_tready                29.1    -1.9    -31.0   -          -           214.7       189.6
setup  u_egress.skid_data[21]                 m_axis_tready                27.9    -0.8    -28.7   -          -           214.0       189.1
setup  u_egress.skid_data[15]                 m_axis_tready                27.4    1.1     -26.3   -          -           214.4       189.4
setup  u_egress.skid_data[19]                 m_axis_tready                27.5    1.7     -25.8   -          -           213.9       189.1
setup  u_egress.skid_data[20]                 m_axis_tready                28.1    6.7     -21.4   -          -           214.2       189.4
setup  u_egress.skid_data[7]                  m_axis_tready                54.1    7.9     -46.2   -          -           214.6       190.5
setup  u_egress.skid_data[22]                 m_axis_tready                30.6    7.9     -22.7   -          -           214.2       189.4
setup  u_egress.skid_data[31]                 m_axis_tready                32.8    8.2     -24.6   -          -           214.6       190.6
setup  u_egress.skid_data[26]                 m_axis_tready                31.6    9.0     -22.6   -          -           214.8       191.4
setup  u_egress.skid_data[3]                  m_axis_tready                31.9    9.2     -22.7   -          -           213.0       187.6
setup  u_egress.skid_data[30]                 m_axis_tready                30.6    9.7     -20.9   -          -           216.7       191.0
hold   u_slice3.cache[1006]                   u_slice3.buffer[1]           22.6    -24.8   -47.4   441.1      383.9       412.7       405.6
hold   u_slice3.cache[830]                    u_interp1.class_heights[1]   25.9    -21.4   -47.3   446.4      389.3       412.5       406.1
hold   u_slice3.cache[736]                    u_interp1.class_heights[2]   27.8    -17.3   -45.1   445.9      387.8       410.5       399.0
hold   u_slice3.cache[990]                    u_slice3.buffer[25]          32.6    -16.2   -48.8   446.1      388.9       412.3       406.1
hold   u_slice3.cache[752]                    u_interp1.class_heights[0]   28.5    -13.4   -41.9   447.3      389.4       410.3       398.7
hold   u_slice2.cache[363]                    u_slice2.select_slot_q[6]    19.2    -10.5   -29.7   426.0      372.5       458.8       426.8
hold   u_slice2.cache[448]                    u_slice3.buffer[212]         15.7    -9.7    -25.4   442.8      386.3       456.0       427.4
hold   u_slice3.cache[574]                    u_interp0.class_heights[1]   34.5    -9.7    -44.2   446.4      389.4       411.7       400.5
hold   u_slice3.cache[638]                    u_slice3.buffer[10]          33.7    -9.3    -43.0   446.5      388.9       410.7       399.2
hold   u_slice2.cache[368]                    u_slice3.buffer[233]         17.2    -8.4    -25.6   443.7      387.2       456.3       427.6
hold   u_slice2.cache[281]                    u_slice2.buffer[19]          14.7    -8.1    -22.8   457.1      404.7       459.9       432.3
hold   u_slice2.cache[353]                    u_slice3.buffer[226]         20.7    -7.3    -28.0   444.0      386.7       456.6       427.7
hold   u_slice2.cache[441]                    u_slice2.buffer[17]          13.9    -7.3    -21.2   457.2      404.8       459.8       432.1
hold   u_slice3.cache[240]                    u_interp1.class_heights[6]   23.5    -7.0    -30.5   446.5      388.5       413.2       388.7
hold   u_slice2.cache[369]                    u_slice3.buffer[220]         19.1    -6.8    -25.9   444.0      387.4       456.5       427.6
hold   u_ray.gen_walker[2].u_walker.slope[6]  u_slice3.ram_addr[3]         26.9    -6.6    -33.5   439.7      383.4       445.5       412.6
hold   u_slice2.cache[313]                    u_slice2.buffer[11]          16.1    -6.5    -22.6   456.0      404.9       458.6       431.1
hold   u_slice3.cache[750]                    u_interp0.class_heights[3]   37.8    -5.4    -43.2   440.7      383.5       411.7       400.6
hold   u_slice2.cache[336]                    u_slice3.buffer[224]         22.7    -4.7    -27.4   443.7      387.2       454.7       426.0
hold   u_slice2.cache[288]                    u_slice3.buffer[210]         22.5    -3.5    -26.0   443.5      387.4       455.2       426.5
=====  =====================================  ===========================  ======  ======  ======  =========  ==========  ==========  ===========

The whole gap is in the clock tree. On the setup paths the egress registers' clock arrives 25 ps earlier on
the extracted wires, and on the hold paths the ungated registers that launch are 56 ps earlier on average while
the gated cache registers that capture are only 21 ps earlier. The data paths differ by a few ps. The clock
nets explain it. ``report_wire_length`` gives the leaf net ``clknet_5_28__leaf_clk_core_regs`` 121 um at
global route and 111 um routed, on M5 and M6 in both, but its wire capacitance is 20.0 fF estimated and 12.4 fF
extracted, about 0.11 fF/um on the routed clock wires against 0.165 in the estimate. Each tree level of the
ungated trunk (nine buffers deep) is so a few ps slower in the estimate than in the layout, and the gated
branches, which are shallower below their gates, gain less.

Per-layer values fitted to the whole extracted layout (``scripts/layer_rc_fit.py``, least squares over 50,477
signal nets) lowered the M2 to M7 capacitance by 1 to 23% and the M2 resistance by a third. They did not help:
with them the estimate read the setup gap as 47 to 67 ps and the hold gap as 28 to 52 ps, since the signal
nets that dominate the fit sit among neighbours that the sparse clock wires on M5 and M6 do not have, while the
gated branches got faster than the ungated trunk. The estimate gives clock nets no values of their own at
global route (``set_wire_rc -clock`` serves only placement), so the flow keeps the platform values, repairs
hold at global route with 20 ps of margin instead of 10, and leaves what the extracted wires still show to the
ECO stage, which repairs on sign-off's own extraction.

Changes, and what each gave before the whole run
------------------------------------------------

Setup on ``m_axis_tready``.
    The skid entry of ``ogd_egress`` loaded only when a beat was offered while the output register was full,
    so ``m_axis_tready`` decided the enable of 131 skid registers as well as the output register's. It now
    loads every beat offered while it is empty, which its content allows, since it counts only once
    ``skid_valid`` rises. The behaviour at the ports is unchanged. On the RTL, ``signoff run --only
    lock,design,bench,coverage,mutants`` passed (bench 16 of 16, coverage 3 of 3, mutants 27 of 30 and 18 of
    20 with the same five survivors as before). The worst setup path of the routed layout no longer starts at
    the port.

Hold on the scan inputs.
    The misses were scan-input paths between an ungated register and a gated cache register, and the gated
    branches came 70 ps after their ungated neighbours at SS. Two causes were fixed. The RTL's ICGx1 gates, whose
    output slew behind a 10 fF branch reached 126 ps at SS, are sized to ICGx4 before the tree is built
    (24 gates). After the tree, every chain is restitched in clock-leaf order (``flow/scan_restitch.tcl``):
    its flops are grouped by the net on their clock pins and the groups follow the former bands. On the third
    run's tree the leaf changes along the chains fell from 9,781 to 948 and the hold TNS at placement from
    -25.6 to -8.4 ns. On this run's tree they fell from 9,861 to 983, and the tree stage inserted 3,424 hold
    buffers where the third run had inserted 11,211.

scan_en and test_mode.
    Both nets are held out of the placer's timing-driven repair and built after global placement as trees by
    region from their north pins (``flow/fanout_tree.tcl``). ``scan_en`` reaches 14,601 loads through six
    levels (512, 128, 32, 8 and 2 buffers and a root), ``test_mode`` its 26 loads through one buffer and a root.

SRAM clock window.
    The walk of a late SRAM's tap up the tree had kept the last level it tried and stopped at the register
    tree's root. It now follows any buffer up to the clock port, keeps the level nearest the 50 to 70 ps aim
    (a lead too large counts only beyond what six delay buffers can take off), and walks again after
    legalization. Three clock tree runs were stopped on the way: the first left slice 0's copy 0 at 32 ps, the
    second took three bitmap SRAMs to 93 to 125 ps and slice 3's copy 1 to 35 ps. On the third all twelve
    SRAMs were 51.0 to 69.1 ps ahead of their launching registers at the placement estimate.

Clock slew.
    A port register moves to another leaf net only within 25 um of its pin (60 um before). The largest port
    register offset after the tree is +25.5 ps (limit 50).

Frozen outline.
    ``flow/floorplan.tcl`` holds the core (320.544 x 200.88 um) and die (324.864 x 205.2 um) as given and
    reports 51.8% for the present netlist (9,567.8 um2 of cells and 23,788.6 um2 of SRAM).

Global-route hold margin.
    A run with 20 ps of hold margin at global route put 8,813 endpoints under repair and had not finished
    after 20 minutes; it was stopped, and the margin stays at 10 ps.

ECO stage
---------

``flow/eco.sh`` extracts the routed layout in a session of its own (extraction drops the router's patches,
which is why the first version saw 1,097,074 violations), repairs on that SPEF at SS, TT and FF (hold by
buffers with 8 ps of margin, slew and capacitance by buffers and sizing, setup by sizing), legalizes the new
and resized cells with every other cell locked, removes the wires of the changed nets only, and routes them by
an incremental global route and the detailed router's incremental passes. It repeats until a round finds
nothing to repair, three rounds at most. A pin that the router reports without an access point (DRT-1231)
adds its net to those routed again, and the route runs once more.

On the third layout, before this run:

=======================  ===========  ===========  ==========  ===========  ==========  ============
Round                    Setup (SS)   Hold         New cells   Nets routed  Router      Violations
=======================  ===========  ===========  ==========  ===========  ==========  ============
before                   -18.4        -24.8        -           -            -           0
after round 1            -5.0         -21.0        392         758          16.0 min    0
after round 2            -2.4         +8.0         5           9            15.4 min    0
=======================  ===========  ===========  ==========  ===========  ==========  ============

The setup figure left after round 2 is one ``m_axis_tready`` path, which sizing could not mend and the RTL
change removes. Most of each route's time is the router's pin access and track assignment over the whole block,
whatever the number of nets.

The whole run
-------------

``make signoff SIGNOFF_FLAGS=--record`` on commit 66ff09f (the flow of this record, with the ECO stage's pin
names read on white space), synthesis to GDS in the release worktree. Synthesis gave 69,635 cells, the
floorplan 51.8%. The tree stage ended at +8.8 ps setup and +10.0 ps hold, global route (no overflow, M2 at
26.4% and M3 at 24.7% of their resources, M7 at 0.15%) at +14.3 ps and +10.0 ps after 150 setup buffers and 510
hold buffers, and detailed routing at zero violations. On the routed wires the ECO stage's first round read
+19.7 ps setup and -1.2 ps hold (one endpoint). It put in 108 hold buffers and rerouted 216 nets; the router
stopped twice on a scan-enable pin without an access point (``u_warp.u_slice1.cache\[58\]_reg/SE``, then
``cache\[239\]_reg/SE``), and with the wires of those two ``scan_en`` leaf nets removed as well it ended at zero
violations in 11.8 minutes. The second round found nothing to repair (+19.7 ps, +7.5 ps). The tool's lines::

    PASS  lock, rebuilt, size, structure, bench, design, crossings, coverage, lvs, parasitics, corners, power,
          grid, placement, macros, drc, mutants, ir, constrained, exceptions, sdc, routing, goals
    FAIL  equiv        fail registers: 14 of 14600 registers' next states differ from the synthesised netlist:
                       u_warp.u_addr.row_x[20]_reg ... ; fail macros: 4 of 2432 macro inputs differ:
                       u_ray.u_bmbank3.u_sram.u_ram/addr_in[0] ...
    FAIL  rtl          the same 14 registers and 4 SRAM inputs against the RTL
    FAIL  gatesim      13 of 24 items passed: rays frame 0 beat 25: expected 33bfb13f..., got 33f13822...
    FAIL  slack, clocks, electrical, faults
                       fail pending/*: nothing fails under the pending row ...: remove the row
    figures: synth_cells=69635 die_area_um2=66662 core_area_um2=64391 cell_area_um2=11212
             wire_length_um=5.5813e+05 power_mw=83.682 setup_slack_ns=0.019674 hold_slack_ns=0.007504
    SIGNOFF FAIL gunsan_ogd (not signed off): 23 passed; failed: gatesim, equiv, rtl, slack, clocks,
    electrical, faults

Timing, clock slew and port skew, capacitance and the faults now pass at every corner in both modes; they fail
only because their pending rows stood, and the rows are taken out after the run. Worst paths at SS::

    setup  +19.7 ps  u_warp.u_addr.gen_bank[2].ref_word[10]_reg/QN to u_warp.u_slice2.ram_addr[11]_reg/D
    hold   +23.7 ps  u_warp.u_slice3.cache[804]_reg/QN to u_warp.u_slice3.cache[676]_reg/SI
    hold at TT +15.5 ps (u_egress.grid_entry[0][7]_reg/SI), at FF +7.5 ps (u_warp.u_slice3.u_copy1.u_ram/wd_in[230])

The equivalence, rtl and gatesim failures have one cause, in the scan restitch. To reconnect a chain's
``scan_out`` to its new last flop, it moved the first load on the path from the old last flop to the port. Where
that load was a repair buffer that also fed functional logic, the logic moved with it, so 14 registers and four
SRAM address bits took another flop's output. Commit 5723b0c moves only the port itself or the input of the
buffer that drives the port. It has not been through a layout yet, so these three checks stay pending.

The clock report on the routed SPEF (SS, late arrival in ps)::

    clk_core   registers        13660    291.9    371.6    434.1       79.7
    clk_core   port_registers     408    338.9    388.5    408.9       37.4  limit 50
    hclk       port_registers     473    192.4    204.2    212.5       14.0  limit 50
    u_ray.u_bmbank1.u_sram.u_ram             clk_core    311.2       349.9     38.7       100  outside
    u_ray.u_bmbank2.u_sram.u_ram             clk_core    316.9       349.8     32.9       100  outside
    u_warp.u_slice1.u_copy1.u_ram            clk_core    350.1       386.9     36.7       266  outside
    u_warp.u_slice3.u_copy1.u_ram            clk_core    369.9       409.3     39.4       266  outside
    clock_report: FAIL SRAM clock offset outside 40.0 to 80.0 ps ahead of the launching registers on 4 SRAMs

Slice 2's copies are now inside (49.9 and 43.4 ps), but four others fell 15 to 20 ps below their placement
estimate once routed, on the taps that the walk took high up the trunk with long repeater chains. That is the
fourth tap design to miss the window; the clock report stays pending with the third run's 10 of 12 as its best.
The other project checks passed: floorplan and scan chains, SLVT share (0.31%), strap share (M6 18.48%, M7
18.45%), GDS layers, SRAM power (grid 6 mW within 5%, bitmap 2.82 mW), the scan shift through all 16 chains and
the four-state run.

=====================  ========================  ========================
Figure                 Third run (69c825c)       Fourth run (66ff09f)
=====================  ========================  ========================
Setup, SS              -26.2 ps                  +19.7 ps
Hold, SS / TT / FF     -24.8 / -18.5 / -14.3     +23.7 / +15.5 / +7.5
Clock pin slew, TT     65.0 ps (limit 60)        passes
Worst capacitance      23.37 fF (limit 23.04)    passes
SRAMs in window        10 of 12                  8 of 12
Hold buffers, tree     11,211                    3,424
Cell area              11,856 um2                11,212 um2
Wire length            579 mm                    558 mm
Power                  83.8 mW                   83.7 mW
equiv, rtl, gatesim    pass                      fail (restitch fault)
=====================  ========================  ========================
