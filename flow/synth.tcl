# Synthesis at the slow corner, run as yosys -c flow/synth.tcl with the level's settings in the environment
yosys -import

set period $::env(CLOCK_PERIOD_PS)
set reports $::env(LEVEL_DIR)/reports
file mkdir $reports

# cell libraries
foreach lib $::env(SYNTH_LIBERTY) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach lib $::env(MACRO_LIBERTY) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# design
set slang_args [list --threads 1 -D SYNTHESIS --ignore-assertions --top $::env(DESIGN)]
foreach name $::env(SYNTH_BLACKBOXES) {
  lappend slang_args --blackboxed-module $name
}
foreach {key value} $::env(SYNTH_PARAMETERS) {
  lappend slang_args -G $key=$value
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)

# Slang leaves init attributes on flops without a reset, which dfflibmap would refuse.
setattr -unset init
hierarchy -check -top $::env(DESIGN)

# Registers named in SYNTH_KEEP_REGISTERS keep a cell for each bit, since synthesis merges equal registers: the
# top's eight per-port reset registers and the reorder buffer's err_ready all load the synchronised reset, and became
# one flop whose wire crossed the die to every partition.
if {[info exists ::env(SYNTH_KEEP_REGISTERS)]} {
  foreach name $::env(SYNTH_KEEP_REGISTERS) {
    select -assert-min 1 w:$name %ci1:+\[Q\] t:\$*dff* %i
    simplemap w:$name %ci1:+\[Q\] t:\$*dff* %i
    setattr -set keep 1 w:$name %ci1:+\[Q\] t:\$_*DFF* %i
    select -assert-min 1 w:$name %ci1:+\[Q\] t:\$_*DFF* %i a:keep %i
  }
}

# generic synthesis, no early ABC and no adder map
synth -top $::env(DESIGN) -flatten -noabc
opt -purge

# Register cells take the names of the registers that they drive, which dfflibmap keeps.
splitnets
yosys rename -wire -suffix _reg {t:$_*FF*}

# flops from the first threshold voltage only
set dont_use_args {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $::env(FLOP_LIBERTY) {*}$dont_use_args
opt
setundef -zero

# mapping for delay
set constraints $::env(LEVEL_DIR)/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(ABC_DRIVER)"
puts $handle "set_load $::env(ABC_LOAD_FF)"
close $handle
set liberty_args {}
foreach lib $::env(SYNTH_LIBERTY) {
  lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args -constr $constraints -D $period

# clean-up, ties and pass-through buffers
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
insbuf -buf {*}$::env(PASS_BUFFER)

tee -o $reports/synth_check.txt check
foreach lib $::env(MACRO_LIBERTY) {
  lappend liberty_args -liberty $lib
}
tee -o $reports/synth_stat.txt stat {*}$liberty_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $::env(LEVEL_DIR)/1_synth.v.new

# Slang puts every parameter of a black box on its instances, which the timer cannot read. The
# partition is instantiated with no override, so the parameter lists are dropped.
set handle [open $::env(LEVEL_DIR)/1_synth.v.new]
set netlist [read $handle]
close $handle
foreach name $::env(SYNTH_BLACKBOXES) {
  regsub -all "(\n  $name) #\\(.*?\n  \\) " $netlist {\1 } netlist
}
set handle [open $::env(LEVEL_DIR)/1_synth.v w]
puts -nonewline $handle $netlist
close $handle
file delete $::env(LEVEL_DIR)/1_synth.v.new
