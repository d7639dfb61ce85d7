# gunsan-ogd

gunsan-ogd is the bird's-eye-view occupancy and freespace decoder of an automotive perception SoC. It takes the
NPU's 128 x 128 detection grid on a 256-bit AXI4-Stream, decodes class, height and measurement log-odds for each
cell, fuses them with the previous grid warped by the ego motion (bilinear, vertical pass then horizontal), stores
the new grid in eight 256x256 SRAMs, and returns the fused grid and 360 ray records on a 128-bit AXI4-Stream. A
32-bit AHB-Lite slave carries pose, decay, limits and thresholds. The block is one flat level, `gunsan_ogd`, on
ASAP7 with routing on M1 to M7 only, at 1.0 GHz (`clk_core`) and 500 MHz (`hclk`).

![layout](doc/images/layout.png)

Routed database of release 1.2 (the run at 8121683, whose `final.def` the whole run at 65a03ee built again,
`runs/release_1_2.rst`), fill and taps left out: the grid SRAMs in two groups against the east and west edges with
the bank slices in their channels, the bitmap SRAM cluster, stream pins on the south edge and AHB, clock and scan
pins on the north edge. Flip-flops are coloured by unit (blue: warp path, orange: ray path, purple: registers and
crossings); gates, buffers and clock cells that flat synthesis and repair name freely are green with the stream
path. Drawn by `make layout-picture` (`scripts/picture_dump.tcl` and `scripts/picture.py`); the placement picture
of the trial netlist is `doc/images/placement.png`.

Three releases stand in this repository:

- **Release 1.2** (commit 65a03ee) is release 1.1's function, laid out again by the flow in `flow/` from the RTL
  in `rtl/`, with three repairs of the RTL and a power grid that meets the static drop from one feed point a bump
  (`runs/release_1_2.rst`). **It is signed off.** `make signoff SIGNOFF_FLAGS=--record` on a clean clone of
  65a03ee with an empty build folder gave SIGNOFF PASS (30 passed) with every project check passing, and
  `make release-run` on that build then passed the release bars (SIGNOFF PASS, 31 passed). It built the same
  databases and views as the first release 1.2 run at 8121683, whose layout inputs are the same, and the views in
  `views/` equal them byte for byte.
- **Release 1.0** (commit 4625d62) is the block as first specified, and **release 1.1** (commit 2a6c4c9) adds
  the ego footprint (EGO_BOX at 0x03C) as a functional ECO on release 1.0's routed database. Both were signed
  off at their commits (`runs/release.rst`, `runs/footprint_eco.rst`), and both carry three RTL faults that
  release 1.2 repairs. A read of STATUS straight after an accepted COMMIT shows STATUS[1] low. A reset of
  `clk_core` changes `s_axis_tready` between clock edges, and the `m_axis` output registers take the
  asynchronously asserted reset. FRAME can read a number that was never the frame count when a reset of
  `clk_core` clears its Gray code. Their static drop figures (VDD 9.61 mV, VSS 9.53 mV) were measured with each
  bump feeding every strap crossing under a 16 um pad, not from one feed point a bump. Release 1.1's ECO
  scripts, patches and sign-off configuration (`eco/footprint/`, `signoff/gunsan_ogd_footprint.toml`) run at
  commit 2a6c4c9. Since `rtl/` now holds release 1.1's function, they are outside the build and CI at later
  commits.

## RTL freeze

The RTL was frozen at commit 02fd6a0. After freeze an RTL change needs a reason from a report or a failing
test. The egress skid entry loads independent of `m_axis_tready` (commit 30020d6), because the third sign-off
run missed setup on the paths from that port into it, and the port behaviour is unchanged. Release 1.2 takes
release 1.1's footprint into `rtl/` and `tb/` (commit afa5517) and repairs the three faults above, each found
by a test that fails on the RTL before the repair (`runs/release_1_2.rst`). Bench, coverage and mutants ran
again on each change. From the frozen RTL's synthesized cell area (9,557.6 um2 with
equal registers of different instances kept apart, `flow/synth.tcl`) and the twelve SRAMs (23,788.6 um2), the
outline at 52% utilization and 1.6 : 1 with the long edge south is a core of 320.54 x 200.88 um (51.8%) and a
die of 324.86 x 205.20 um, **66,662 um2**. `flow/floorplan.tcl` holds these numbers as given and reports the
utilization that the present netlist reaches in them (52.0% in release 1.2's run).

## Targets and results

Figures of release 1.2, from the whole `make signoff` run on a clean clone of 65a03ee (`runs/release_1_2.rst`), unless another
run is named. The first run at 8121683 gave the same figures.

| Target | Specification | Measured | Source |
|---|---|---|---|
| clk_core | 1.0 GHz at SS, 0.63 V, 100 C | setup +30.3 ps at SS; hold +15.9 ps (SS), +14.3 ps (TT), +4.4 ps (FF); met | `signoff run`, slack |
| hclk | 500 MHz, asynchronous | met in both modes and all corners | `signoff run`, slack |
| Port skew | 5% of the period (50 ps for clk_core, 100 ps for hclk) | 40.3 ps (clk_core) and 11.6 ps (hclk) at SS | `signoff run`, clocks |
| Clock slew | 60 ps at TT | 50.1 ps | `signoff run`, clocks |
| SRAM clock offset | 40 to 80 ps ahead of the launching registers | all 12 inside, 42.7 to 75.3 ps | `scripts/clock_report.tcl` |
| Frame interval | 10,000 cycles at 3 degrees of yaw | 8,473 mean over six frames (`bench_frame_cycles`) | bench `+test=workload` |
| Instances | about 50,000 (estimate) | 70,609 cells after synthesis, 75,922 instances in the final database | `signoff run`, size; `scripts/slvt_share.tcl` |
| Outline | 1.6 : 1 at 52% starting utilization | core 320.54 x 200.88 um at 52.0%; die 66,662 um2 | RTL freeze, below |
| Layers | M1 to M7, nothing above | no shape on V7, M8, V8, M9 or V9 in the GDS | `scripts/gds_layers.py` |
| Strap share | at most 20% of M6 and M7 tracks | M6 19.27%, M7 19.05% (every layer in `doc/track_share.rst`) | `scripts/check_strap_share.tcl` |
| Static drop | 2% per rail (14 mV), fed from one point a bump on M7, each rail's bumps at a 50 um pitch | VDD 11.8 mV (1.68%), VSS 11.6 mV (1.66%) | `signoff run`, ir |
| Power | SRAMs as the plan (R10) | 83.9 mW in all, 59.5 mW of it in the SRAMs | `signoff run`, power; `scripts/sram_power.py` |
| SLVT share | at most 25% of instances | 0.49% | `scripts/slvt_share.tcl` |
| DRC, LVS, routing | clean | pass; 0 router violations | `signoff run` |
| Equivalence | final netlist against synthesis and RTL | pass; 24 of 24 gate-level runs pass | `signoff run` |

The flow and bench figures rest on the typical-only fakeram views, which the SDC derates by 10%. The figures of
releases 1.0 and 1.1 are in `runs/release.rst` and `runs/footprint_eco.rst`.

## Status

Closed: specification, interface document and design review; reference model and vectors; the RTL of every unit;
the self-checking testbench (twelve runs, and the RTL-only runs of `make probes`, `doc/bench.rst`); mutants (28
of 30 over all modules, 19 of 20 in control logic, each survivor named in `doc/bench.rst`); coverage (100% of
lines, 99.6% of branches, in CI); the seven-layer technology; constraints for both modes; floorplan on the frozen
outline, power grid with landing straps at the bumps, placement with sixteen scan chains, planned `scan_en` and
`test_mode` trees, clock trees with SRAM taps, routing to GDS; the ECO stage on the routed database
(`flow/eco.sh`), which repairs timing, clock slew and late SRAM clocks on the extracted wires and reroutes the changed nets and those of any
router violation; the hand-off views with their consistency and integration timing checks; the integration
notes (`doc/integration.rst`); the project's checks, each with a fault that it catches.

Open or weak:

- FF hold is +4.4 ps. The ECO stage repairs hold to 8 ps, and the rerouting of the repaired nets takes some of
  that back, which its last round, repairing only misses, leaves.
- A release of `rst_core_n` that only one `clk_core` edge sees ends the reset for one cycle, since both edges of
  the reset now pass the same two-stage synchroniser. The interface document states it. A COMMIT whose set is
  discarded in that cycle can go without STATUS[4], as any event in the last cycles before a reset can.
- `frame_crossing` and the check that no beat is taken while ingress or egress applies its reset reach inside
  the design, so they run only in the RTL build of `make probes` (Icarus), not in sign-off's runs on the
  netlists. The port timing check of every run needs no such reach and runs in all of them.
- The drop budget is split 11.2 mV above M5 and 2.8 mV below, where the design review had 10 and 4, because
  the one-point feed adds drop only above M5. At the floorplan, with estimated loads, the margins are 0.38 mV
  and 0.30 mV of the split and about 2 mV of the 14 mV limit (`runs/power_grid_drop.rst`).
- The landing straps take the M6 and M7 shares to 19.27% and 19.05% of the tracks, close to the limit of 20%.
- Global route reads hold about 10 ps better than the extracted layout, so the hold margin is made by the ECO
  stage on the routed database, not by the estimate.
- The layout repeats exactly on this machine with these tools (`runs/repeat.rst`); another OpenROAD build or C
  library may route otherwise, and the committed views would then need renewing from that run.
- Survivor 97 of the mutants (`ogd_warp_addr.sv:280`) is not killed; `doc/bench.rst` gives the reason.
- `flow/eco.tcl` reads its list of clock pins and its list of SRAMs with the same lines. They were left so,
  because a change to the script renews the ECO stage of the signed-off build.
- The testbench repeats some stretches of set-up between the release 1.0 runs and the EGO_BOX runs that release
  1.1 added (for example `test_reset_core` and the EGO_BOX reset run).

## Using the repository

Tools needed: Yosys (with the built-in `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout with its Python
module, Python 3, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and the installed `signoff` command, which
is the project's sign-off. Only its SIGNOFF PASS counts as signed off.

The test command, which CI runs through `.ci/run`, is

    make test

It runs the model's self-test, the four-state run, the RTL-only runs (`make probes`), `signoff run --only
lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed
database and the floorplan check. `.ci/run` on a clean clone of commit 699e7e2 with an empty HOME passed in
1,477 s (25 minutes) on this machine.

Other targets: `make place`, `make cts`, `make route-global`, `make route`, `make eco`, `make final` (flow
stages, each saving a database under `build/flow/`), `make signoff` (the flow to GDS, the bump sources, the
hand-off views, the signoff command and the project's checks, 2 h 41 min from an empty build folder in the run at 65a03ee), `make release-run`
(the signoff command with the release bars, on the layout in `build/`), `make views` (hand-off views in
`build/views/`: GDS, LEF abstract, Liberty at the slow, typical and fast corners, each written in a session of
its own, netlist, SPEF and the SDC of each mode), `make views-check` and `make integration-sta` (the views
against each other and the timing models against the port budgets), `make pin-table`, `make insertion-delay`
and `make track-share` (the generated tables of the integration notes and the specification), `make cases`
(regenerates `tests/cases/` and `tests/cases_footprint/` from the model), `make sram-power-fixture` (renews the
SRAM rows kept for the power fault), `make lint`, `make drop`, `make check-straps`, `make check-floorplan
ODB=...`, `make picture` and `make layout-picture`. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`; it
cannot be combined with `--release`.

The layout stages and the views run through `flow/fixed_env.sh`, in a directory of fixed path length, with a
fixed environment and with address-space randomization off (`setarch -R`), and the scan restitch removes nets
in name order. Two whole runs from two checkouts then built equal databases, LEF and timing models
(`runs/repeat.rst`), so the committed views in `views/` are those that a whole run from a clean checkout
builds again on this machine.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, testbench, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level bench; `tb/models/` behavioural models of the SRAMs and the ICG cell; `tb/scan/` scan shift bench |
| `model/` | reference model, vector generator, model self-test |
| `tests/cases/` | vectors written by `model/gen_cases.py`; `tests/cases_footprint/` those of the EGO_BOX runs |
| `constraints/` | SDC of the functional and shift modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `flow.mk` |
| `scripts/` | technology derivation, floorplan and power checks, project sign-off scripts |
| `signoff/` | sign-off configuration, locked limits, bump sources |
| `views/` | committed LEF abstract and timing models of the signed-off layout, generated by `make views` |
| `eco/footprint/` | release 1.1's ECO on release 1.0 (RTL and bench patches, scripts, design description, views), run at commit 2a6c4c9 and outside the build since |
| `runs/` | run table and records |
