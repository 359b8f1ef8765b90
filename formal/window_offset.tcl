# Equivalence of the window table with its reference, register for register (Yosys equiv_make, equiv_simple,
# equiv_induct). The reference and the design under proof come from the environment: WINDOW_REFERENCE is a file
# whose module is rmg_window_reference, WINDOW_DESIGN one whose module is rmg_window. The clock gates are the
# formal model of the kit's cell, with their latches made synchronous in both.
proc read_window {file top name} {
  yosys read_slang --top $top -D SYNTHESIS --ignore-assertions $file rtl/rmg_clock_gate.sv formal/icg.sv
  yosys hierarchy -top $top
  yosys proc
  yosys flatten
  yosys async2sync
  yosys opt_clean
  yosys rename $top $name
  yosys design -stash $name
}

read_window $::env(WINDOW_REFERENCE) rmg_window_reference gold
read_window $::env(WINDOW_DESIGN) rmg_window gate
yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate
yosys equiv_make gold gate equiv
yosys hierarchy -top equiv
yosys equiv_simple -seq 0
yosys equiv_induct
yosys equiv_status -assert
