yosys -import
source [file dirname [info script]]/settings.tcl

set rtl_files $::env(FLOW_RTL)
set include_dirs {}
foreach dir [split [string trim $::env(FLOW_RTL_INCLUDE)]] {
  if {$dir ne ""} {
    lappend include_dirs -I$dir
  }
}
set libraries [liberty_files SS $synth_vt_list]
set liberty_args {}
foreach file $libraries {
  lappend liberty_args -liberty $file
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$libraries

read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --keep-hierarchy --top $design_top \
  {*}$include_dirs {*}$rtl_files
setattr -unset init

# a withdrawn macro or an unknown module stops here
hierarchy -check -top $design_top
if {[llength [tee -q -s result.string select -list t:$withdrawn_macro]] > 0} {
  error "synth: $withdrawn_macro is referenced but was withdrawn from the memory release"
}

synth -top $design_top -flatten -run :fine
synth -top $design_top -run fine: -noabc
opt -purge

# keep register names for equivalence and scan
splitnets
yosys rename -wire t:*DFF*

# reset gates at the flops' D
# Each synchronous reset is applied by a kit AND or OR cell just before the flop's D pin, and ABC
# keeps that cell as a black box. A reset that ABC folds into the next-state logic can keep Q
# unknown through reset in a four-state simulation. First, dfflegalize turns a reset that acts
# only with the enable into one that wins over it, with the enable in the reset term, and makes
# every reset active-high.
dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFF_P??_} 01 -cell {$_DFFE_P?_} 01 \
  -cell {$_SDFF_PP?_} 01 -cell {$_SDFFE_PP?P_} 01
techmap -map [file dirname [info script]]/reset_map.v \
  -D RESET_AND=AND2x2_ASAP7_75t_$primary_suffix -D RESET_OR=OR2x2_ASAP7_75t_$primary_suffix
select -assert-none {t:$_SDFF*}

dfflibmap {*}$liberty_args {*}$dont_use_args
opt

setundef -zero

# ABC maps for delay and sizes against the clock. The kit's adder map is left out on
# purpose, because its full-adder cells are slow at the SS corner.
set constraint_file $build/synth_abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$primary_suffix"
puts $handle "set_load 3.898"
close $handle
abc -D $clock_period_ps -script $::env(FLOW_HOME)/scripts/abc_area.script \
  {*}$liberty_args {*}$dont_use_args -constr $constraint_file

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell

# reports
tee -o $build/reports/synth_check.txt check -assert
tee -o $build/reports/synth_stat.txt stat {*}$liberty_args
check -assert -mapped

set cell_count [llength [tee -q -s result.string select -list t:*]]
set flop_count [llength [tee -q -s result.string select -list t:DFF* t:SDF*]]
set reset_gate_count [llength [tee -q -s result.string select -list */*.reset_gate]]
set gate_count [llength [tee -q -s result.string select -list t:ICG*]]
set macro_count [llength [tee -q -s result.string select -list t:fakeram*]]
set handle [open $build/reports/synth_stat.txt r]
regexp {Chip area for module '[^']*': ([0-9.]+)} [read $handle] -> chip_area
close $handle
set summary [format "synth: %d cells, %d flops, %d reset gates, %d clock gates, %d macros, %.1f um2 with macros" \
  $cell_count $flop_count $reset_gate_count $gate_count $macro_count $chip_area]
puts $summary
set handle [open $build/reports/synth_summary.txt w]
puts $handle $summary
close $handle

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
