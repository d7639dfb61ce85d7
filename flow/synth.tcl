yosys -import
source flow/setup.tcl

set design_files $::env(DESIGN_FILES)
set map_libs [concat [corner_libs LVT SS] $macro_libs]
set dont_use_args [concat {*}[lmap cell $dont_use_cells { list -dont_use $cell }]]
set liberty_args [concat {*}[lmap lib $map_libs { list -liberty $lib }]]

# cells and macros as black boxes
foreach lib $map_libs {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# elaborate
read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $design_top {*}$design_files
hierarchy -check -top $design_top

# Memories become registers first, one a word and bit under the array's own name, as the
# RTL reads. Mapped later, inside synth, the window shift registers merged into wide
# words and a FIFO's words lost their names, so the final netlist's registers no longer
# paired with the RTL's in the register-by-register comparison.
yosys proc -norom
opt_clean
memory_collect
memory_map
opt_clean
# Equal registers of different instances stay apart (the decoders' table copies, the
# fusion units' settings, the slices' write enables): each copy serves its own
# instance's place, and every register then pairs with its RTL register by name.
setattr -set keep 1 {t:$dff} {t:$adff} {t:$dffe} {t:$adffe} {t:$sdff} {t:$sdffe} {t:$sdffce} {t:$dffsr} {t:$aldff}

# synchroniser flops for the scan stitcher, listed before flattening drops the module names
setattr -set ogd_sync 1 ogd_sync*/t:*

# coarse and fine synthesis, flat, no adder cells
synth -top $design_top -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
opt -purge

# register names follow their RTL signals for equivalence
splitnets
yosys rename -wire -suffix _reg t:*DFF*
tee -q -o $sync_list select -list a:ogd_sync t:*DFF* %i

# flip-flops
dfflibmap -liberty [lindex [corner_libs LVT SS] end] {*}$dont_use_args
opt

# logic, mapped for delay at the clk_core period
setundef -zero
set constraints $build_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args -constr $constraints -D 1000

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y

# reports and netlist
tee -o $build_dir/synth_check.txt check
tee -o $build_dir/synth_stat.txt stat {*}$liberty_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $synth_netlist
