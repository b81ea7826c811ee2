# Generic synthesis at the slow corner; run as yosys -c with DESIGN_SETUP naming the design's setup.tcl
yosys -import
source flow/common/platform.tcl
source $::env(DESIGN_SETUP)

file mkdir $build_dir

# A merged library left in the shared cache by a failed run is read again, so merge afresh
libcache -scl -disable

# ABC's liberty merge reads no gzip, so the compressed kit files are expanded under build/
proc plain_liberty {lib} {
  if {[file extension $lib] ne ".gz"} {
    return $lib
  }
  set dir build/liberty
  file mkdir $dir
  set plain $dir/[file rootname [file tail $lib]]
  if {![file exists $plain]} {
    exec gzip -dc $lib > $plain.[pid]
    file rename -force $plain.[pid] $plain
  }
  return $plain
}

set cell_libs {}
foreach lib [corner_libs SS $vt_list] {
  lappend cell_libs [plain_liberty $lib]
}
set slow_libs [concat $cell_libs $synth_extra_libs]
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}

# Kit cells and hardened views as black boxes
foreach lib $slow_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Elaboration. Concurrent assertions are for simulation, and slang cannot elaborate them.
set slang_args [list -D SYNTHESIS --ignore-assertions --top $top]
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$rtl_files
hierarchy -check -top $top

# Immediate assertions too
chformal -remove
delete t:\$print

# Coarse and fine generic synthesis
synth -top $top -flatten -run :check {*}$synth_options

# Registers keep their RTL names: one cell per bit, named after the bit it drives
splitnets
yosys rename -wire -suffix _reg t:*DFF*
yosys cd $top
foreach flop [split [tee -q -s result.string select -list t:*DFF*] \n] {
  set name [lindex [split $flop /] end]
  if {[regexp {^(.*)(\[[0-9]+\])_reg$} $name match base index]} {
    yosys rename $name ${base}_reg$index
  }
}
yosys cd
opt -purge

# Synchronous resets kept in front of their flops, so that ABC cannot fold them into feedback
techmap -map flow/common/reset_last.v
opt_clean

# Flops, then logic, against the slow corner
set seq_lib [lsearch -inline $cell_libs *_SEQ_[lindex $vt_list 0]_*]
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

set constraints $build_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_[vt_tag [lindex $vt_list 0]]"
puts $file "set_load $synth_load_ff"
close $file

set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
set abc_args [list -D $synth_period_ps -constr $constraints {*}$liberty_args {*}$dont_use_args]
if {$synth_abc_script ne ""} {
  lappend abc_args -script $synth_abc_script
}
abc {*}$abc_args

# Netlist clean-up
setundef -zero
splitnets
opt_clean -purge
lassign [tie_cells [lindex $vt_list 0]] high_cell high_port low_cell low_port
hilomap -singleton -hicell $high_cell $high_port -locell $low_cell $low_port
insbuf -buf BUFx2_ASAP7_75t_[vt_tag [lindex $vt_list 0]] A Y

# Reports and netlist
set stat_args {}
foreach lib $slow_libs {
  lappend stat_args -liberty $lib
}
tee -o $build_dir/synth_check.txt check -mapped
tee -o $build_dir/synth_stat.txt stat {*}$stat_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
