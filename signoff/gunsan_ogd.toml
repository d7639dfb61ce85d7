include = ["signoff/gunsan_ogd.limits.toml", "signoff/gunsan_ogd.sources.toml"]
design = "design.json"

# seven-layer technology first, then the cells of both flavours in use
[platform]
lef = [
    "build/tech/asap7_tech_7m.lef",
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# AHB-Lite slave (interface document, AHB-Lite slave): no wait states and always OKAY
[[allow]]
what = "constant_output"
names = ["hreadyout", "hresp"]
reason = "the slave inserts no wait states and answers every transfer OKAY, so both outputs are registered constants"

[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "hmastlock", "htrans[0]"]
reason = "hburst, hprot and hmastlock are ignored (bursts are taken as single transfers); NONSEQ and SEQ are both taken, so htrans[0] does not decide a transfer"

# clock crossings (specification, Settings and commit; Status)
[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.commit_request_reg", "u_ctrl.u_cdc.acknowledge_reg", "u_ctrl.u_cdc.frame_gray[*]_reg", "u_ctrl.u_cdc.frame_hold_reg", "u_ctrl.u_cdc.gen_status[*].pulse_reg"]
reason = "commit request and acknowledge levels, the frame counter in Gray code, the hold that covers its clear at a reset of clk_core, and the status pulses, each into a two-stage synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n"]
to = ["u_rst_sync.u_sync.meta_reg"]
reason = "rst_core_n is asserted and released with no relation to clk_core, and both edges go through the two-stage synchroniser of the clk_core reset, whose output is the synchronous reset of the domain"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.bank_target_frame[*]_reg", "u_ctrl.bank_table[*]_reg", "u_ctrl.bank_clear_prev_reg", "u_ctrl.bank_pose_ty[*]_reg", "u_ctrl.bank_pose_tx[*]_reg", "u_ctrl.bank_pose_e[*]_reg", "u_ctrl.bank_pose_d[*]_reg", "u_ctrl.bank_pose_b[*]_reg", "u_ctrl.bank_pose_a[*]_reg", "u_ctrl.bank_occ_threshold[*]_reg", "u_ctrl.bank_decay[*]_reg", "u_ctrl.bank_clamp[*]_reg", "u_ctrl.bank_ego_box[*]_reg"]
reason = "the settings bank of hclk is held from the commit request until its acknowledge; clk_core reads it only under the synchronised commit request (target match) and takes it at a frame start"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted after global placement"

[[rebuilt]]
committed = "signoff/gunsan_ogd.sources.toml"
built = "build/flow/gunsan_ogd.sources.toml"

[[rebuilt]]
committed = "views/gunsan_ogd.lef"
built = "build/views/gunsan_ogd.lef"

[[rebuilt]]
committed = "views/gunsan_ogd_*.lib"
built = "build/views/gunsan_ogd_*.lib"

[[fault]]
name = "floorplan_damaged"
build = "env DAMAGE=floorplan openroad -exit -no_init scripts/fp_damage.tcl"
command = "openroad -exit -no_init scripts/check_floorplan.tcl"
says = "items failed"
needs = ["build/flow/place.odb", "build/flow/floorplan.odb"]

[[fault]]
name = "straps_over_share"
build = "env DAMAGE=straps openroad -exit -no_init scripts/fp_damage.tcl"
command = "openroad -exit -no_init scripts/check_strap_share.tcl"
says = "straps over 20% of the tracks"
needs = [
    "build/flow/pdn.odb",
    "build/flow/lib/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib",
    "build/flow/lib/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib",
    "build/flow/lib/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib",
    "build/flow/lib/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib",
    "build/flow/lib/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib",
    "build/flow/lib/asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib",
    "build/flow/lib/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib",
    "build/flow/lib/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib",
    "build/flow/lib/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib",
    "build/flow/lib/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib",
    "build/flow/lib/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib",
    "build/flow/lib/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib",
    "build/flow/lib/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib",
    "build/flow/lib/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib",
    "build/flow/lib/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib",
    "build/flow/lib/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib",
    "build/flow/lib/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib",
    "build/flow/lib/asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib",
    "build/flow/lib/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib",
    "build/flow/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
    "build/flow/lib/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib",
    "build/flow/lib/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib",
    "build/flow/lib/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib",
    "build/flow/lib/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib",
    "build/flow/lib/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib",
    "build/flow/lib/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib",
    "build/flow/lib/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib",
    "build/flow/lib/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib",
    "build/flow/lib/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib",
    "build/flow/lib/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib",
]

[[fault]]
name = "scan_chain_empty"
build = "env FAULT_DB=build/flow/final.odb openroad -exit -no_init tests/faults/scan_empty_chain.tcl"
command = "scripts/scan_shift.sh build/flow/final.odb"
says = "SCAN SHIFT FAIL"
needs = ["build/flow/final.odb"]

[[fault]]
name = "scan_enable_tied"
build = "env FAULT_DB=build/flow/final.odb openroad -exit -no_init tests/faults/scan_se_tied.tcl"
command = "scripts/scan_shift.sh build/flow/final.odb"
says = "SCAN SHIFT FAIL"
needs = ["build/flow/final.odb"]

[[fault]]
name = "slvt_over_share"
build = "env FAULT_DB=build/flow/final.odb openroad -exit -no_init tests/faults/slvt_swap.tcl"
command = "env SLVT_INPUT=build/flow/final.odb openroad -exit -no_init scripts/slvt_share.tcl"
says = "slvt_share: FAIL"
needs = ["build/flow/final.odb"]

[[fault]]
name = "gds_above_m7"
build = "python3 tests/faults/gds_m8.py build/flow/final.gds"
command = "python3 scripts/gds_layers.py build/flow/final.gds"
says = "gds_layers: FAIL"
needs = ["build/flow/final.gds"]

[[fault]]
name = "sram_power_low"
build = "python3 tests/faults/sram_power_low.py tests/faults/sram_power_report.tsv"
command = "python3 scripts/sram_power.py tests/faults/sram_power_report.tsv"
says = "sram_power: FAIL"

[[fault]]
name = "sram_clock_late"
build = "env FAULT_DB=build/flow/final.odb openroad -exit -no_init tests/faults/clock_sram_late.tcl"
command = "env CLOCK_DB=build/flow/final.odb CLOCK_SPEF=build/flow/final.spef openroad -exit -no_init scripts/clock_report.tcl"
says = "clock_report: FAIL"
needs = [
    "build/flow/final.odb",
    "build/flow/final.spef",
    "build/flow/lib/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib",
    "build/flow/lib/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib",
    "build/flow/lib/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib",
    "build/flow/lib/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib",
    "build/flow/lib/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib",
    "build/flow/lib/asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib",
    "build/flow/lib/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib",
    "build/flow/lib/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib",
    "build/flow/lib/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib",
    "build/flow/lib/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib",
    "build/flow/lib/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib",
    "build/flow/lib/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib",
    "build/flow/lib/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib",
    "build/flow/lib/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib",
    "build/flow/lib/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib",
    "build/flow/lib/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib",
    "build/flow/lib/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib",
    "build/flow/lib/asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib",
    "build/flow/lib/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib",
    "build/flow/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
    "build/flow/lib/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib",
    "build/flow/lib/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib",
    "build/flow/lib/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib",
    "build/flow/lib/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib",
    "build/flow/lib/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib",
    "build/flow/lib/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib",
    "build/flow/lib/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib",
    "build/flow/lib/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib",
    "build/flow/lib/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib",
    "build/flow/lib/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib",
]

[[fault]]
name = "lef_above_m7"
build = "python3 tests/faults/lef_m8.py build/views/gunsan_ogd.lef"
command = "python3 scripts/check_views.py build/views"
says = "check_views: FAIL layers: M8"
needs = ["build/views/gunsan_ogd.lef", "build/views/gunsan_ogd.v", "build/views/gunsan_ogd_slow.lib", "build/views/gunsan_ogd_typical.lib", "build/views/gunsan_ogd_fast.lib"]

[[fault]]
name = "model_output_late"
build = "python3 tests/faults/liberty_long_arc.py build/views/gunsan_ogd_slow.lib"
command = "sta -no_init -no_splash -exit scripts/integration_sta.tcl"
says = "integration_sta: FAIL slow: m_axis_* out setup slack"
needs = [
    "build/views/gunsan_ogd_slow.lib",
    "build/views/gunsan_ogd_typical.lib",
    "build/views/gunsan_ogd_fast.lib",
    "build/views/gunsan_ogd_slow.arrival",
    "build/views/gunsan_ogd_typical.arrival",
    "build/views/gunsan_ogd_fast.arrival",
    "build/flow/lib/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib",
    "build/flow/lib/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib",
    "build/flow/lib/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib",
    "build/flow/lib/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib",
    "build/flow/lib/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib",
    "build/flow/lib/asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib",
    "build/flow/lib/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib",
    "build/flow/lib/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib",
    "build/flow/lib/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib",
    "build/flow/lib/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib",
    "build/flow/lib/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib",
    "build/flow/lib/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib",
    "build/flow/lib/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib",
    "build/flow/lib/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib",
    "build/flow/lib/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib",
    "build/flow/lib/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib",
    "build/flow/lib/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib",
    "build/flow/lib/asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib",
    "build/flow/lib/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib",
    "build/flow/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
    "build/flow/lib/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib",
    "build/flow/lib/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib",
    "build/flow/lib/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib",
    "build/flow/lib/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib",
    "build/flow/lib/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib",
    "build/flow/lib/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib",
    "build/flow/lib/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib",
    "build/flow/lib/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib",
    "build/flow/lib/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib",
    "build/flow/lib/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib",
]
