# Synthesis to ASAP7 cells
yosys -import
source flow/asap7.tcl
source $::env(SETTINGS)

set out_dir $::env(OUT_DIR)
set report_dir $::env(REPORT_DIR)
set rtl_files $::env(RTL_FILES)
set cell_libs [liberty_files $synth_corner]

# Cells and macros as black boxes
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib -overwrite $lib
}

# RTL
set include_args {}
foreach dir $::env(RTL_INCLUDES) { lappend include_args -I $dir }
read_slang -D SYNTHESIS --ignore-assertions --top $design {*}$include_args {*}$rtl_files
hierarchy -check -top $design

# Word-level optimization, flattened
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
puts $handle "set_driving_cell [lindex $small_buffer 0]"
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
insbuf -buf {*}$small_buffer

# Reports and netlist
tee -o $report_dir/synth_check.txt check
set stat_args $liberty_args
foreach lib $macro_libs { lappend stat_args -liberty $lib }
tee -o $report_dir/synth_stat.txt stat {*}$stat_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.out.v
