# gunsan-ogd

gunsan-ogd is the bird's-eye-view occupancy and freespace decoder of an automotive perception SoC. It takes the
NPU's 128 x 128 detection grid on a 256-bit AXI4-Stream, decodes class, height and measurement log-odds for each
cell, fuses them with the previous grid warped by the ego motion (bilinear, vertical pass then horizontal), stores
the new grid in eight 256x256 SRAMs, and returns the fused grid and 360 ray records on a 128-bit AXI4-Stream. A
32-bit AHB-Lite slave carries pose, decay, limits and thresholds. The block is one flat level, `gunsan_ogd`, on
ASAP7 with routing on M1 to M7 only, at 1.0 GHz (`clk_core`) and 500 MHz (`hclk`).

![layout](doc/images/layout.png)

Routed database of the latest whole run, fill and taps left out: the grid SRAMs in two groups against the north
edge with the bank slices in their channels, the bitmap SRAM cluster, stream pins on the south edge and AHB,
clock and scan pins on the north edge. Flip-flops are coloured by unit (blue: warp path, orange: ray path,
purple: registers and crossings); gates, buffers and clock cells that flat synthesis and repair name freely are
green with the stream path. Drawn by `scripts/picture_dump.tcl` and `scripts/picture.py`; the placement picture
of the trial netlist is `doc/images/placement.png`.

**The block is not signed off.** The last whole `signoff run` ends in SIGNOFF FAIL; every miss stands in
`signoff/pending` with its figure, and the runs are recorded in `runs/`.

## RTL freeze

The RTL is frozen at commit 02fd6a0, the last commit that changed `rtl/`. After freeze an RTL change needs a
reason from a report, a review or a failing test. From the frozen RTL's synthesized cell area (9,557.6 um2 with
equal registers of different instances kept apart, `flow/synth.tcl`) and the twelve SRAMs (23,788.6 um2), the
outline at 52% utilization and 1.6 : 1 with the long edge south is a core of 320.54 x 200.88 um (51.8%) and a
die of 324.86 x 205.20 um, **66,662 um2** (`flow/floorplan.tcl` computes it from the netlist on every run).

## Targets and results

Figures of the third whole sign-off run (commit 69c825c, `runs/third_signoff.rst`) unless another run is named.

| Target | Specification | Measured | Source |
|---|---|---|---|
| clk_core | 1.0 GHz at SS, 0.63 V, 100 C | setup -26.2 ps on 14 paths (m_axis_tready into the egress skid buffer); hold -24.8 ps on 31 scan-input paths; open | `signoff run`, slack |
| clk_core, second run | same | setup +0.3 ps, hold -6.4 ps at FF on 3 paths | `runs/second_signoff.rst` |
| hclk | 500 MHz, asynchronous | met in both modes and all corners | `signoff run`, slack |
| Port skew | 5% of the period (50 ps) on ASAP7 | passes at SS, TT and FF (23.6 ps, signoff figure port_skew_ns); 21.4 ps in the clock report | `signoff run`, clocks; `scripts/clock_report.tcl` |
| Clock slew | 60 ps at TT | 65.0 ps on one clock pin of 14,600; open | `signoff run`, clocks |
| SRAM clock offset | 40 to 80 ps ahead of the launching registers | 10 of 12 inside; slice 2's copies 17.5 and 0.1 ps; open | `scripts/clock_report.tcl` |
| Frame interval | 10,000 cycles at 3 degrees of yaw | 8,473 mean over six frames, 8,655 steady state (`bench_frame_cycles`) | bench `+test=workload` |
| Instances | about 50,000 (estimate) | 69,406 cells after synthesis, 81,539 placed (fill and taps aside) | `signoff run`, size and placement |
| Outline | 1.6 : 1 at 52% starting utilization | core 320.54 x 200.88 um at 51.8%; die 66,662 um2 | RTL freeze, below |
| Layers | M1 to M7, nothing above | no shape on V7, M8, V8, M9 or V9 in the GDS | `scripts/gds_layers.py` |
| Strap share | at most 20% of M6 and M7 tracks | M6 18.5%, M7 18.5% (every layer M1 to M7 reported) | `scripts/check_strap_share.tcl` |
| Static drop | 2% per rail (14 mV) | 9.7 mV (1.39%), passes | `signoff run`, ir |
| Power | SRAMs as the plan (R10) | 83.8 mW in all; grid SRAMs 6.02 to 6.03 mW, bitmap SRAMs 2.82 mW | `signoff run`, power; `scripts/sram_power.py` |
| SLVT share | at most 25% of instances | 0.60% | `scripts/slvt_share.tcl` |
| DRC, LVS, routing | clean | drc, lvs, routing pass; 0 router violations | `signoff run` |
| Equivalence | final netlist against synthesis and RTL | equiv 6 of 6, rtl 7 of 7, gatesim 24 of 24 | `signoff run` |

The flow and bench figures rest on the typical-only fakeram views, which the SDC derates by 10%.

## Status

Closed: specification, interface document and design review; reference model and vectors; the RTL of every unit,
frozen; the self-checking bench (twelve runs); mutants (27 of 30 over all modules, 18 of 20 in control logic);
coverage (100% of lines, 99.5% of branches, in CI); the seven-layer technology; constraints for both modes;
floorplan, power grid, placement with sixteen scan chains, clock trees, routing to GDS and the whole sign-off run
in both modes; the project's checks (utilization and floorplan, SLVT share, strap share on M1 to M7, GDS layers,
clock report, SRAM power, scan shift), each with a fault that it catches; `make signoff` and `make views`.

Open, each in `signoff/pending` with its figure:

- Timing at SS: setup -26.2 ps and hold -24.8 ps in the third run. Both were met at global route with margin
  (+13.1 ps and +10.0 ps) and were lost in detailed routing. The scripted ECO stage (`flow/eco.tcl`) that
  repairs them on the routed wires put in 190 hold buffers on the second layout. The detailed router then
  routed every net again, so the stage was stopped, and it now carries the database forward unchanged.
- One clock pin at 65 ps of slew (limit 60), and one logic output at 23.4 fF (limit 23.04).
- SRAM clock offsets: slice 2's two copies are late after three tap designs. The fault for the clock report
  (`sram_clock_late`) cannot catch anything until the clean layout passes, so `faults` fails.
- The crossing entry named a register that the third netlist no longer merges. It was fixed after the run, and
  `signoff run --only crossings` on that layout passes.
- Weaknesses seen and not yet answered: repair built a chain of over 32 BUFx24 buffers on `scan_en`; the port
  register balance moves registers to nets up to 60 um away, which is where the clock slew misses come from.
  `make views` wrote every hand-off view from the third layout (`build/views`).

## Using the repository

Tools needed: Yosys (with the built-in `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout with its Python
module, Python 3, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and the installed `signoff` command, which
is the project's sign-off. Only its SIGNOFF PASS counts as signed off.

The test command, which CI runs through `.ci/run`, is

    make test

It runs the model's self-test, the four-state run, `signoff run --only lock,design,bench,coverage,mutants`, the
flow through global placement, `signoff run --early` on the placed database and the floorplan check. `.ci/run` on a
clean clone of commit 5cd9806 with an empty HOME passed in 18 minutes 11 seconds on this machine, while a flow
run shared its cores.

Other targets: `make place`, `make cts`, `make route-global`, `make route`, `make eco`, `make final` (flow
stages, each saving a database under `build/flow/`), `make signoff` (the flow to GDS, the bump sources, the
signoff command and the project's checks, about two and a half hours on this machine), `make views` (hand-off
views in `build/views/`: GDS, LEF abstract, Liberty at the slow, typical and fast corners, each written in a
session of its own, netlist, SPEF and the SDC of each mode), `make cases` (regenerates `tests/cases/` from the
model), `make sram-power-fixture` (renews the SRAM rows kept for the power fault), `make lint`, `make drop`,
`make check-straps`, `make check-floorplan ODB=...`, `make picture`. `SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, testbench, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level bench; `tb/models/` behavioural models of the SRAMs and the ICG cell; `tb/scan/` scan shift bench |
| `model/` | reference model, vector generator, model self-test |
| `tests/cases/` | vectors written by `model/gen_cases.py` |
| `constraints/` | SDC of the functional and shift modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `flow.mk` |
| `scripts/` | technology derivation, floorplan and power checks, project sign-off scripts |
| `signoff/` | sign-off configuration, locked limits, bump sources, pending list |
| `runs/` | run table and records |
