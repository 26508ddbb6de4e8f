[tasks]
environment default
free

[options]
mode prove
timeout 120

[engines]
abc pdr

[script]
environment: read_slang --top group_regs_miter -G REQUEST_LOW_IN_RESET=1 tia_pkg.sv sync_bit.sv group_regs.sv group_regs_mutant.sv group_regs_miter.sv
free: read_slang --top group_regs_miter tia_pkg.sv sync_bit.sv group_regs.sv group_regs_mutant.sv group_regs_miter.sv
prep -top group_regs_miter
# Identical registers of the two copies are merged here, so that they start
# alike and the engine sees only the logic that differs.
opt_dff -keepdc
opt_merge
opt_clean

[files]
rtl/tia_pkg.sv
rtl/sync_bit.sv
rtl/group_regs.sv
group_regs_mutant.sv $FORMAL_MUTANT
tb/formal/group_regs_miter.sv
