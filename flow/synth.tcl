# Synthesis at the slow corner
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

# We drop init attributes, because slang leaves them on flops without a reset and dfflibmap refuses them.
setattr -unset init
hierarchy -check -top $::env(DESIGN)

# We keep a cell for each bit of the registers in SYNTH_KEEP_REGISTERS, because synthesis merged the top's eight
# per-port reset registers and the reorder buffer's err_ready (all load the synchronised reset) into one flop whose
# wire crossed the die to every partition.
if {[info exists ::env(SYNTH_KEEP_REGISTERS)]} {
  foreach name $::env(SYNTH_KEEP_REGISTERS) {
    select -assert-min 1 w:$name %ci1:+\[Q\] t:\$*dff* %i
    simplemap w:$name %ci1:+\[Q\] t:\$*dff* %i
    setattr -set keep 1 w:$name %ci1:+\[Q\] t:\$_*DFF* %i
    select -assert-min 1 w:$name %ci1:+\[Q\] t:\$_*DFF* %i a:keep %i
  }
}

# generic synthesis, no early ABC or adder map
synth -top $::env(DESIGN) -flatten -noabc
opt -purge

# register cell names
splitnets
yosys rename -wire -suffix _reg {t:$_*FF*}

# flops, first threshold only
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

# ties and pass-through buffers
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

# We drop the parameter lists that slang puts on black box instances, because the timer cannot read them and
# the partition has no override.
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
