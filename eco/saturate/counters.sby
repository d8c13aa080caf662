# Saturating counter proofs

[tasks]
saturate patched
reach patched cover
released old
unchanged old
grade_saturate grade
grade_reach grade cover

[options]
~cover: mode prove
cover: mode cover
depth 4

[engines]
smtbmc z3

[script]
unchanged: read_slang -D UNCHANGED_ONLY --top gdr_counters_props gdr_pkg.sv gdr_clock_gate.sv gdr_counters.sv counters_props.sv
~unchanged: read_slang --top gdr_counters_props gdr_pkg.sv gdr_clock_gate.sv gdr_counters.sv counters_props.sv
prep -top gdr_counters_props
flatten

# Turn every flop behind a clock gate into a flop on clk with the gate's enable, and stop if a gate
# was not recognised
formalff -declockgate
opt_clean
select -assert-none t:$dlatch

[files]
counters_props.sv
patched: ../../build/eco/saturate/src/rtl/gdr_pkg.sv
patched: ../../build/eco/saturate/src/rtl/gdr_clock_gate.sv
patched: ../../build/eco/saturate/src/rtl/gdr_counters.sv
old: ../../rtl/gdr_pkg.sv
old: ../../rtl/gdr_clock_gate.sv
old: ../../rtl/gdr_counters.sv
grade: ../../build/grade100/src/rtl/gdr_pkg.sv
grade: ../../build/grade100/src/rtl/gdr_clock_gate.sv
grade: ../../build/grade100/src/rtl/gdr_counters.sv
