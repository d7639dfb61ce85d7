Fifth whole sign-off run
========================

The fourth run failed equivalence, the RTL comparison and the gate-level runs through a scan restitch fault, and
left four SRAMs below the 40 ps floor of their clock window. This run carries the fix of the first (commit
5723b0c) and a new aim for the SRAM taps (commit 226a644). It ends in SIGNOFF FAIL on a single router violation,
with every other check and every project check passing.

SRAM clock window
-----------------

In the fourth run every SRAM led its launching registers by 13 to 22 ps less on the routed parasitics than at
the placement estimate of the tree stage (51.0 to 69.1 ps estimated, 32.9 to 53.1 ps routed). The offset has
one sign on all twelve, so it is a property of the estimate, not of single taps: the estimate gives clock wires
about 0.165 fF/um against about 0.11 fF/um extracted, and the register tree holds far more clock wire than an
SRAM's repeater chain, so the registers gain more once routed. The taps now aim at 65 to 85 ps ahead at the
estimate in place of 50 to 70 ps. The sram_clock_late fault and the clock report both read the routed SPEF.

=================================  ==================  ==================  ==================
SRAM                               Tree estimate       Routed, fourth run  Routed, this run
=================================  ==================  ==================  ==================
``u_ray.u_bmbank0``                58.8                above 40            44.4
``u_ray.u_bmbank1``                78.6                38.7                62.6
``u_ray.u_bmbank2``                68.7                32.9                55.6
``u_ray.u_bmbank3``                69.5                above 40            49.7
``u_warp.u_slice0.u_copy0``        65.9                above 40            52.4
``u_warp.u_slice0.u_copy1``        75.5                above 40            57.6
``u_warp.u_slice1.u_copy0``        68.4                above 40            51.5
``u_warp.u_slice1.u_copy1``        72.9                36.7                54.7
``u_warp.u_slice2.u_copy0``        78.3                49.9                63.6
``u_warp.u_slice2.u_copy1``        70.8                43.4                57.4
``u_warp.u_slice3.u_copy0``        74.0                above 40            66.9
``u_warp.u_slice3.u_copy1``        83.0                39.4                69.6
=================================  ==================  ==================  ==================

Leads in ps at SS, late arrival; the tree estimate column is this run's. The fourth run's record gave only the
SRAMs outside the window and slice 2's copies. All twelve are now inside, 44.4 to 69.6 ps, and the routed lead
fell 7.1 to 19.8 ps below this run's estimate.

The whole run
-------------

``make signoff SIGNOFF_FLAGS=--record`` on commit 226a644 in a clean worktree. Synthesis gave 69,635 cells. The
tree stage ended at +10.6 ps setup and +10.0 ps hold, global route at +14.3 ps and +9.8 ps after 158 buffers and
420 hold buffers, with no overflow::

    M2             1108830        291769           26.31%             0 /  0 /  0
    M3             1418792        349782           24.65%             0 /  0 /  0
    M4             1135000        169441           14.93%             0 /  0 /  0
    M6             1040400         71021            6.83%             0 /  0 /  0
    M7             1039984          1493            0.14%             0 /  0 /  0

Detailed routing ended with one violation. The ECO stage's first round read +13.6 ps setup and -1.0 ps hold on
the extracted wires, put in 23 hold buffers and one repair buffer, stopped once on a scan-enable pin without an
access point (``u_warp.u_slice3.cache\[736\]_reg/SE``) and routed the 48 nets again in 10.9 minutes, with the
one violation still there. The second round found nothing to repair (+13.6 ps, +8.0 ps). The tool's lines::

    PASS  lock, rebuilt, size, structure, bench, design, equiv, crossings, coverage, grid, lvs, power,
          gatesim (24 of 24), placement, ir, electrical, parasitics, slack (39 of 39), corners, macros, rtl,
          drc, mutants, clocks, constrained, exceptions, sdc, goals, faults (8 of 8)
    FAIL  routing      6 of 7 items passed
            fail rules/Metal_Spacing/M2: 1 in .../routing/violations.txt: inst:u_ray.u_bmbank3.u_sram.u_ram
            and net5207 at 170.526 136.080 um
    figures: synth_cells=69635 die_area_um2=66662 core_area_um2=64391 cell_area_um2=11194
             wire_length_um=5.5711e+05 power_mw=83.623 setup_slack_ns=0.01365 hold_slack_ns=0.00803
    SIGNOFF FAIL gunsan_ogd (not signed off): 29 passed; failed: routing; not applicable: frozen, antenna,
    levels, record

Worst paths::

    setup/func/SS   +13.7 ps  u_warp.u_addr.gen_bank[2].ref_word[12]_reg/QN to u_warp.u_slice2.ram_addr[11]_reg/D
    hold/func/SS    +24.9 ps  u_warp.u_slice3.cache[804]_reg/QN to u_warp.u_slice3.cache[676]_reg/SI
    hold/func/TT    +15.2 ps  u_ctrl.u_regs.settings[429]_reg/QN to u_ctrl.bank_target_frame[13]_reg/D
    hold/func/FF     +8.0 ps  the same path
    port_skew/func/SS/clk_core  31.8 ps (at most 50); slew/func/TT 43.1 ps (at most 60)
    drop/VDD 9.61 mV (1.37%), drop/VSS 9.53 mV (1.36%) at u_ray.u_bmbank3

Equivalence, the RTL comparison and all 24 gate-level runs pass, which closes the restitch fault. The project's
checks all passed: SLVT share 0.33%, GDS layers, SRAM power, the clock report (every SRAM clock 40 to 80 ps
ahead), the scan shift through all 16 chains, the floorplan, the strap share and the four-state run.

Router violation
----------------

The violation is M2 spacing between ``net5207`` and the obstruction of bitmap SRAM 3, left by the detailed route
stage. The ECO route could not mend it, because its incremental passes only route nets that have lost their
wires, and ``net5207`` was not among them. The ECO stage now reads the last route's violation report, removes the
wires of every net that it names along with the nets of the repaired cells, and counts a violation as a miss,
so a round without timing misses still routes them (commit 62b16e4).

The stage was run again at that commit on this run's routed database, in a build folder of its own. Its first
round read the one violation, added ``net5207`` to the 48 nets of the 24 new and resized cells, stopped once on
the same scan-enable pin, and routed 49 nets to zero violations in 10.3 minutes. The second round found no
timing miss and no violation (+13.6 ps setup, +8.0 ps hold). Sign-off was not run on that database; the next
whole run is its check.

=====================  ========================  ========================
Figure                 Fourth run (66ff09f)      Fifth run (226a644)
=====================  ========================  ========================
Setup, SS              +19.7 ps                  +13.7 ps
Hold, SS / TT / FF     +23.7 / +15.5 / +7.5      +24.9 / +15.2 / +8.0
SRAMs in window        8 of 12                   12 of 12
equiv, rtl, gatesim    fail (restitch fault)     pass
Router violations      0                         1
Cell area              11,212 um2                11,194 um2
Wire length            558 mm                    557 mm
Power                  83.7 mW                   83.6 mW
=====================  ========================  ========================

The hand-off views of this layout (LEF abstract and the three timing models) were written by ``flow/views.tcl``
at commit 5bd95f6 and were committed in ``views/``, then replaced by those of the release layout
(``release.rst``). On them the views check passed 12 checks and the integration
timing check read setup +109.4, +207.3 and +263.7 ps and hold +57.2, +36.7 and +25.6 ps at SS, TT and FF.
