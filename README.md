# gunsan-ogd

gunsan-ogd is the bird's-eye-view occupancy and freespace decoder of an automotive perception SoC. It takes the
NPU's 128 x 128 detection grid on a 256-bit AXI4-Stream, decodes class, height and measurement log-odds for each
cell, fuses them with the previous grid warped by the ego motion (bilinear, vertical pass then horizontal), stores
the new grid in eight 256x256 SRAMs, and returns the fused grid and 360 ray records on a 128-bit AXI4-Stream. A
32-bit AHB-Lite slave carries pose, decay, limits and thresholds. The block is one flat level, `gunsan_ogd`, on
ASAP7 with routing on M1 to M7 only, at 1.0 GHz (`clk_core`) and 500 MHz (`hclk`).

![layout](doc/images/layout.png)

Routed database of the release layout (built by `make signoff` at commit 4625d62), fill and taps left out: the
grid SRAMs in two
groups against the east and west edges with the bank slices in their channels, the bitmap SRAM cluster, stream
pins on the south edge and AHB, clock and scan pins on the north edge. Flip-flops are coloured by unit (blue:
warp path, orange: ray path, purple: registers and crossings); gates, buffers and clock cells that flat
synthesis and repair name freely are green with the stream path. Drawn by `scripts/picture_dump.tcl` and
`scripts/picture.py`; the placement picture of the trial netlist is `doc/images/placement.png`.

Two releases stand in this repository:

- **Release 1.0** (commit 4625d62) is the block as specified, built by the flow in `flow/` from the RTL in `rtl/`.
  **It is signed off.** One `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of 4625d62 gave SIGNOFF
  PASS (30 checks passed; `record` does not apply in a run that renews it), every project check passed, and
  `make release-run` on the same build gave SIGNOFF PASS with the release bars (`runs/release.rst`). On this
  machine two later runs from empty build folders, the last at 627bf6e (`runs/footprint_eco.rst`, the
  clean-checkout run), built the same layout and views again and gave SIGNOFF PASS with every project check
  passing.
- **Release 1.1** (commit 2a6c4c9) adds the ego footprint (EGO_BOX at 0x03C, `doc/spec.rst`, Ray casting) as a
  functional ECO on the routed release 1.0 database (`eco/footprint/`, `signoff/gunsan_ogd_footprint.toml`).
  The patch is routed with release 1.0's wiring held as special wires, in rounds that the router's checker
  steers, and a net whose pin stops the router (DRT-1231) is routed again without its wires
  (`runs/footprint_eco.rst`, fifth attempt). **It is signed off.** One `make signoff SIGNOFF_FLAGS=--record`
  from a clean checkout of 2a6c4c9 with an empty build folder (23:27 to 04:18) rebuilt release 1.0 byte for
  byte with SIGNOFF PASS (30 passed) and then built the ECO and gave SIGNOFF PASS for
  `signoff/gunsan_ogd_footprint.toml` (31 passed), with 1,339 nets rerouted against the bound of 1,412, and
  every project check of both releases passed; `runs/signoff.csv` holds its figures. `make
  footprint-release-run` on the same ECO database (equal `final.def`) gave SIGNOFF PASS with the release bars
  (32 passed). Four earlier route attempts missed the goal `nets_rerouted` (1,500 unheld; the others broke the
  layout or stopped), as `runs/footprint_eco.rst` describes.

No item is pending. What stays weak is under Status.

## RTL freeze

The RTL was frozen at commit 02fd6a0. After freeze an RTL change needs a reason from a report or a failing
test. One such change followed: the egress skid entry loads independent of `m_axis_tready` (commit 30020d6),
because the third sign-off run missed setup on the paths from that port into it; the port behaviour is
unchanged, and bench, coverage and mutants ran again on it. From the frozen RTL's synthesized cell area (9,557.6 um2 with
equal registers of different instances kept apart, `flow/synth.tcl`) and the twelve SRAMs (23,788.6 um2), the
outline at 52% utilization and 1.6 : 1 with the long edge south is a core of 320.54 x 200.88 um (51.8%) and a
die of 324.86 x 205.20 um, **66,662 um2**. `flow/floorplan.tcl` holds these numbers as given and reports the
utilization that the present netlist reaches in them (51.8% in the fourth run).

## Targets and results

Figures of the release layout, from the `make signoff` run at commit 4625d62 (`runs/release.rst`), unless
another run is named.

| Target | Specification | Measured | Source |
|---|---|---|---|
| clk_core | 1.0 GHz at SS, 0.63 V, 100 C | setup +14.5 ps at SS; hold +23.3 ps (SS), +15.5 ps (TT), +8.1 ps (FF); met | `signoff run`, slack |
| hclk | 500 MHz, asynchronous | met in both modes and all corners | `signoff run`, slack |
| Port skew | 5% of the period (50 ps) on ASAP7 | 31.2 ps (clk_core) and 11.9 ps (hclk) at SS | `signoff run`, clocks |
| Clock slew | 60 ps at TT | 42.6 ps | `signoff run`, clocks |
| SRAM clock offset | 40 to 80 ps ahead of the launching registers | all 12 inside, 45.1 to 71.7 ps | `scripts/clock_report.tcl` |
| Frame interval | 10,000 cycles at 3 degrees of yaw | 8,473 mean over six frames, 8,655 steady state (`bench_frame_cycles`) | bench `+test=workload` |
| Instances | about 50,000 (estimate) | 69,635 cells after synthesis, 73,832 instances in the final database | `signoff run`, size; `scripts/slvt_share.tcl` |
| Outline | 1.6 : 1 at 52% starting utilization | core 320.54 x 200.88 um at 51.8%; die 66,662 um2 | RTL freeze, below |
| Layers | M1 to M7, nothing above | no shape on V7, M8, V8, M9 or V9 in the GDS | `scripts/gds_layers.py` |
| Strap share | at most 20% of M6 and M7 tracks | M6 18.5%, M7 18.5% (every layer in `doc/track_share.rst`) | `scripts/check_strap_share.tcl` |
| Static drop | 2% per rail (14 mV) | VDD 9.61 mV (1.37%), VSS 9.53 mV (1.36%) | `signoff run`, ir |
| Power | SRAMs as the plan (R10) | 83.6 mW in all; grid SRAMs 6.02 to 6.03 mW, bitmap SRAMs 2.82 mW | `signoff run`, power; `scripts/sram_power.py` |
| SLVT share | at most 25% of instances | 0.34% | `scripts/slvt_share.tcl` |
| DRC, LVS, routing | clean | pass; 0 router violations | `signoff run` |
| Equivalence | final netlist against synthesis and RTL | pass; 24 of 24 gate-level runs pass | `signoff run` |

The flow and bench figures rest on the typical-only fakeram views, which the SDC derates by 10%.

Release 1.1 against the same targets, from the clean-checkout `make signoff` at 2a6c4c9 and the release bars on its database (`runs/footprint_eco.rst`):

| Target | Specification | Measured | Source |
|---|---|---|---|
| clk_core | 1.0 GHz at SS, 0.63 V, 100 C | setup +13.5 ps at SS; hold +23.3 ps (SS), +14.8 ps (TT), +6.3 ps (FF); met | `signoff run`, slack |
| hclk, port skew, clock slew | as release 1.0 | met in both modes and all corners | `signoff run`, slack and clocks |
| SRAM clock offset | 40 to 80 ps ahead of the launching registers | all 12 inside, 46.2 to 71.7 ps | `scripts/clock_report.tcl` |
| Frame interval | 10,000 cycles at 3 degrees of yaw | 8,473 mean over six frames (`bench_frame_cycles`) | bench `+test=workload` |
| Instances | about 50,000 (estimate) | 70,475 cells after synthesis, 74,710 instances in the ECO database | `signoff run`, size; `scripts/slvt_share.tcl` |
| Layers, straps, drop | as release 1.0 | no shape above M7; M6 and M7 within 20%; `ir` passed | `scripts/gds_layers.py`, `scripts/check_strap_share.tcl`, `signoff run` |
| Power | SRAMs as the plan (R10) | 83.7 mW | `signoff run`, power; `scripts/sram_power.py` |
| SLVT share | at most 25% of instances | 0.33% | `scripts/slvt_share.tcl` |
| DRC, LVS, routing | clean | pass; 0 router violations | `signoff run` |
| Equivalence | ECO netlist against the patched synthesis and RTL | pass; 24 of 24 gate-level runs pass | `signoff run` |
| ECO goals | no start cell moved; cells and nets within the patch and repair allowance | 0 moved; 878 cells added (at most 1,013); 1,339 nets rerouted (at most 1,412); met | `signoff run`, frozen and goals |

## Status

Closed: specification, interface document and design review; reference model and vectors; the RTL of every unit;
the self-checking testbench (twelve runs, `doc/bench.rst`); mutants (27 of 30 over all modules, 19 of 20 in
control logic, each survivor named in `doc/bench.rst`); coverage (100% of lines, 99.5% of branches, in CI); the
seven-layer technology; constraints for both modes; floorplan on the frozen outline, power grid, placement with
sixteen scan chains, planned `scan_en` and `test_mode` trees, clock trees with SRAM taps, routing to GDS; the ECO
stage on the routed database (`flow/eco.sh`), which repairs timing on the extracted wires and reroutes the
changed nets and those of any router violation; the hand-off views with their consistency and integration timing
checks; the integration notes (`doc/integration.rst`); the project's checks, each with a fault that it catches.

Open or weak:

- Release 1.1's route holds release 1.0's wiring as special wires, which the router reads as fixed, and
  the router does not report a violation between two fixed shapes; the stage therefore runs the router's
  checker over the whole die between routes and frees the nets that it names. Its last round left 15
  checker violations on nets that it had already freed (end-of-line and spacing items on one net each, one
  corner spacing on M4), of kinds that the checker also reads in release 1.0's own layout; sign-off's `drc`,
  `routing` and `lvs` passed (`runs/footprint_eco.rst`).
- The ECO's cut rests on a simulation check of 4,096 random states in `eco/footprint/cut.py`; the proof is
  sign-off's `equiv`, which passed. `eco/footprint/eco.sh` and `repair.tcl` are changed copies of
  `flow/eco.sh` and `flow/eco.tcl`, which stay as release 1.0 has them, and the retry on DRT-1231 in
  `eco/footprint/patch_route.sh` repeats the shape of theirs; `held_check.tcl` and `held_route.tcl` read
  their net lists with the same lines. They were left so because a change to them renews the stages of the
  signed-off ECO database.
- Release 1.1 hold is +6.3 ps at its worst corner (FF), under release 1.0's +8.1 ps, since the ECO repairs
  hold only under 4 ps.
- In the release 1.1 bench the five new runs share sign-off runs with release 1.0 runs (twelve at most);
  mutant survivors in release 1.0 logic of the changed modules are listed in `doc/bench.rst`.
- FF hold is +8.1 ps, the ECO stage's 8 ps margin. Global route still reads hold about 10 ps better than the
  extracted layout (+9.8 ps against -0.8 ps before the ECO in the release run), so the margin is made by the
  ECO stage on the routed database, not by the estimate (`runs/fourth_signoff.rst`, `runs/release.rst`).
- The layout repeats exactly on this machine with these tools (`runs/repeat.rst`); another OpenROAD build or C
  library may route otherwise, and the committed views would then need renewing from that run.
- Survivor 97 of the mutants (`ogd_warp_addr.sv:280`) is not killed; `doc/bench.rst` gives the reason.

## Using the repository

Tools needed: Yosys (with the built-in `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout with its Python
module, Python 3, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and the installed `signoff` command, which
is the project's sign-off. Only its SIGNOFF PASS counts as signed off.

The test command, which CI runs through `.ci/run`, is

    make test

It runs the model's self-test, the four-state run on both releases' RTL, `signoff run --only
lock,design,bench,coverage,mutants` on both configurations, the flow through global placement, `signoff run --early` on the placed database and the floorplan check. `.ci/run` on a clean clone of commit 2a6c4c9 with an empty HOME passed in 1,623 s (27 minutes) on this
machine, with a sign-off run and a layout run beside it.

Other targets: `make place`, `make cts`, `make route-global`, `make route`, `make eco`, `make final` (flow
stages, each saving a database under `build/flow/`), `make signoff` (the flow to GDS, the bump sources, the
hand-off views, the signoff command and the project's checks, about two hours on this machine), `make
release-run` (the signoff command with the release bars, on the layout in `build/`), `make views` (hand-off
views in `build/views/`: GDS, LEF abstract, Liberty at the slow, typical and fast corners, each written in a
session of its own, netlist, SPEF and the SDC of each mode), `make views-check` and `make integration-sta` (the
views against each other and the timing models against the port budgets), `make pin-table`, `make
insertion-delay` and `make track-share` (the generated tables of the integration notes and the specification),
`make footprint-views` (the release 1.1 ECO on `build/flow/final.odb`, through `footprint-synth`,
`footprint-cut`, `footprint-patch`, `footprint-eco` and `footprint-final`, into `build/footprint/`), `make
footprint-signoff` (the signoff command on `signoff/gunsan_ogd_footprint.toml` and the project's checks on the ECO
database; `make signoff` runs it after release 1.0's checks), `make footprint-release-run`, `make
footprint-picture`, `make cases` (regenerates `tests/cases/` and `tests/cases_footprint/` from the model), `make sram-power-fixture` (renews the SRAM rows kept
for the power fault), `make lint`, `make drop`, `make check-straps`, `make check-floorplan ODB=...`, `make
picture`. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`; it cannot be combined with `--release`.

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
| `tests/cases/` | vectors written by `model/gen_cases.py`; `tests/cases_footprint/` those of release 1.1 |
| `constraints/` | SDC of the functional and shift modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `flow.mk` |
| `scripts/` | technology derivation, floorplan and power checks, project sign-off scripts |
| `signoff/` | sign-off configuration, locked limits, bump sources |
| `views/` | committed LEF abstract and timing models of the signed-off layout, generated by `make views` |
| `eco/footprint/` | release 1.1: RTL and bench patches, the ECO scripts, its design description and its views |
| `runs/` | run table and records |
