# Overflow status proofs

[tasks]
prove patched
reach patched cover
kept_by_clear broken

# The proof starts in the core reset and leaves the reset, scan enable and
# every other input free afterwards. A task passes only on a full proof by
# induction, so a time-out or an unknown result fails.
[options]
~cover: mode prove
~cover: depth 4
cover: mode cover
cover: depth 8
timeout 300

[engines]
smtbmc z3

[script]
read_slang --top gdr_status_props gdr_pkg.sv gate_cell.sv gdr_clock_gate.sv gdr_counters.sv status_props.sv
prep -top gdr_status_props
flatten

# Turn every flop behind a clock gate into a flop on clk with the gate's enable, and stop if a gate
# was not recognised
formalff -declockgate
opt_clean
select -assert-none t:$dlatch

[files]
status_props.sv
../../grades/100_lp/gate_cell.sv
../../build/grade100_mo/src/rtl/gdr_pkg.sv
../../build/grade100_mo/src/rtl/gdr_clock_gate.sv
patched: ../../build/grade100_mo/src/rtl/gdr_counters.sv
broken: ../../build/grade100_mo/formal/broken/gdr_counters.sv
