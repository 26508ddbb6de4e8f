[tasks]
partition default
every

[options]
mode prove
timeout 120

[engines]
abc scorr; pdr

[script]
partition: read_slang --top anchor_reset_miter tia_pkg.sv time_normalizer.sv time_normalizer_mutant.sv anchor_reset_miter.sv
every: read_slang --top anchor_reset_miter -G EVERY_CYCLE=1 tia_pkg.sv time_normalizer.sv time_normalizer_mutant.sv anchor_reset_miter.sv
prep -top anchor_reset_miter
flatten
async2sync
opt_clean

# shared front end
# Every register outside the anchor's path is merged with its twin.
# equiv_simple -seq 1 shows that the listed pairs, equal in one cycle, are
# equal in the next for any input, and the first cycle starts them equal
# (resets low, the others assumed alike), so the run stops if any pair is left
# unproven. The anchor's path is anchor_fixed, the product stage, time_value,
# last_edge_time, latest and pin_bound, which the engine compares.
cd anchor_reset_miter
equiv_add u_original.based u_mutant.based
equiv_add u_original.count_fine u_mutant.count_fine
equiv_add u_original.count_kind u_mutant.count_kind
equiv_add u_original.count_polarity u_mutant.count_polarity
equiv_add u_original.count_reached u_mutant.count_reached
equiv_add u_original.count_value u_mutant.count_value
equiv_add u_original.difference_fine u_mutant.difference_fine
equiv_add u_original.difference_kind u_mutant.difference_kind
equiv_add u_original.difference_polarity u_mutant.difference_polarity
equiv_add u_original.difference_rebase u_mutant.difference_rebase
equiv_add u_original.difference_value u_mutant.difference_value
equiv_add u_original.edge_normalized u_mutant.edge_normalized
equiv_add u_original.last_edge_valid u_mutant.last_edge_valid
equiv_add u_original.marker_base u_mutant.marker_base
equiv_add u_original.marker_period u_mutant.marker_period
equiv_add u_original.period_in_use u_mutant.period_in_use
equiv_add u_original.product_kind u_mutant.product_kind
equiv_add u_original.product_polarity u_mutant.product_polarity
equiv_add u_original.product_rebase u_mutant.product_rebase
equiv_add u_original.rebase_pending u_mutant.rebase_pending
equiv_add u_original.run_valid u_mutant.run_valid
equiv_add u_original.taken_proposal u_mutant.taken_proposal
equiv_add u_original.time_kind u_mutant.time_kind
equiv_add u_original.time_polarity u_mutant.time_polarity
equiv_simple -seq 1
equiv_status -assert
equiv_remove
opt_clean
cd

[files]
rtl/tia_pkg.sv
rtl/time_normalizer.sv
time_normalizer_mutant.sv $FORMAL_MUTANT
tb/formal/anchor_reset_miter.sv
