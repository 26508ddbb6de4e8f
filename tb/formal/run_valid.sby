[tasks]
environment default
free

[options]
mode prove
timeout 120

[engines]
abc pdr

[script]
environment: read_slang --top time_normalizer_miter -G FIRST_MARKER_ADVANCES=1 tia_pkg.sv time_normalizer.sv time_normalizer_mutant.sv time_normalizer_miter.sv
free: read_slang --top time_normalizer_miter tia_pkg.sv time_normalizer.sv time_normalizer_mutant.sv time_normalizer_miter.sv
prep -top time_normalizer_miter
# Identical registers of the two copies are merged here, so that they start
# alike and the engine sees only the logic that differs.
opt_dff -keepdc
opt_merge
opt_clean

[files]
rtl/tia_pkg.sv
rtl/time_normalizer.sv
time_normalizer_mutant.sv $FORMAL_MUTANT
tb/formal/time_normalizer_miter.sv
