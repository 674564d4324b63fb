# rel_top synthesis to ASAP7 cells, the partitions as black boxes
yosys -import
source flow/asap7.tcl
source $::env(SETTINGS)

set out_dir $::env(OUT_DIR)
set report_dir $::env(REPORT_DIR)
set cell_libs [liberty_files $synth_corner]

# Cells and macros as black boxes
# The macros sit inside the partition; the partition's RTL still names them.
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib -overwrite $lib
}

# RTL
# The partition's RTL is parsed for its ports only; its layout comes as a LEF abstract.
read_slang -D SYNTHESIS --ignore-assertions --top $design --blackboxed-module $slice_design {*}$::env(RTL_FILES)
hierarchy -check -top $design
select -assert-count $slice_count t:$slice_design

# yosys-slang hangs a generate variable of the partition's RTL on its black boxes as a
# parameter; the partition has none.
setparam -unset b t:$slice_design
select -assert-none t:$slice_design r:* %i

# Every register keeps its own cells. Equal registers of the two half rows would
# otherwise merge into one that drives all eight partitions.
setattr -set keep 1 t:$*dff*

# Word-level optimization, flattened around the partitions
synth -top $design -flatten -run :fine
opt -purge

# Gate level, no internal mapping before ABC
synth -top $design -run fine: -noabc
opt_clean -purge

# Registers keep the names of the signals they drive
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Flops
set dont_use_args {}
foreach cell $dont_use_cells { lappend dont_use_args -dont_use $cell }
dfflibmap -liberty [lsearch -inline -glob $cell_libs *SEQ_RVT*] {*}$dont_use_args
opt

# Logic, mapped for delay across every Vt flavour
set constraint_file $out_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_R"
puts $handle "set_load 3.9"
close $handle
set liberty_args {}
foreach lib $cell_libs { lappend liberty_args -liberty $lib }
setundef -zero
abc -script flow/abc.script {*}$liberty_args {*}$dont_use_args -constr $constraint_file -D $synth_period_ps
splitnets
opt_clean -purge

# Constants and feedthroughs
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_R A Y

# Reports and netlist
tee -o $report_dir/synth_check.txt check
tee -o $report_dir/synth_stat.txt stat {*}$liberty_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.out.v
