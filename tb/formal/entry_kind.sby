[tasks]
written default
plain
free

[options]
mode prove
timeout 120

[engines]
abc scorr; pdr

[script]
written: read_slang --top time_normalizer_miter -G WRITTEN_WORDS=1 tia_pkg.sv time_normalizer.sv time_normalizer_mutant.sv time_normalizer_miter.sv
plain: read_slang --top time_normalizer_miter -G WRITTEN_WORDS=1 tia_pkg.sv time_normalizer.sv time_normalizer_mutant.sv time_normalizer_miter.sv
free: read_slang --top time_normalizer_miter tia_pkg.sv time_normalizer.sv time_normalizer_mutant.sv time_normalizer_miter.sv
prep -top time_normalizer_miter
flatten
async2sync
opt_clean

# shared front end
# Every register is merged with its twin. equiv_simple -seq 1 shows that the
# pairs, equal in one cycle, are equal in the next for any input that the
# miter lets through, and the first cycle starts them equal (resets low, the
# others assumed alike), so the run stops if any pair is left unproven. The
# other tasks leave it out, so that a copy that differs ends in a
# counterexample.
written: cd time_normalizer_miter
written: equiv_add u_original.anchor_fixed u_mutant.anchor_fixed
written: equiv_add u_original.based u_mutant.based
written: equiv_add u_original.count_fine u_mutant.count_fine
written: equiv_add u_original.count_kind u_mutant.count_kind
written: equiv_add u_original.count_polarity u_mutant.count_polarity
written: equiv_add u_original.count_reached u_mutant.count_reached
written: equiv_add u_original.count_value u_mutant.count_value
written: equiv_add u_original.difference_fine u_mutant.difference_fine
written: equiv_add u_original.difference_kind u_mutant.difference_kind
written: equiv_add u_original.difference_polarity u_mutant.difference_polarity
written: equiv_add u_original.difference_rebase u_mutant.difference_rebase
written: equiv_add u_original.difference_value u_mutant.difference_value
written: equiv_add u_original.edge_normalized u_mutant.edge_normalized
written: equiv_add u_original.last_edge_time u_mutant.last_edge_time
written: equiv_add u_original.last_edge_valid u_mutant.last_edge_valid
written: equiv_add u_original.latest u_mutant.latest
written: equiv_add u_original.marker_base u_mutant.marker_base
written: equiv_add u_original.marker_period u_mutant.marker_period
written: equiv_add u_original.period_in_use u_mutant.period_in_use
written: equiv_add u_original.pin_bound u_mutant.pin_bound
written: equiv_add u_original.product_carry u_mutant.product_carry
written: equiv_add u_original.product_kind u_mutant.product_kind
written: equiv_add u_original.product_polarity u_mutant.product_polarity
written: equiv_add u_original.product_rebase u_mutant.product_rebase
written: equiv_add u_original.product_sum u_mutant.product_sum
written: equiv_add u_original.rebase_pending u_mutant.rebase_pending
written: equiv_add u_original.run_valid u_mutant.run_valid
written: equiv_add u_original.taken_proposal u_mutant.taken_proposal
written: equiv_add u_original.time_kind u_mutant.time_kind
written: equiv_add u_original.time_polarity u_mutant.time_polarity
written: equiv_add u_original.time_value u_mutant.time_value
written: equiv_simple -seq 1
written: equiv_status -assert
written: equiv_remove
written: opt_clean
written: cd

[files]
rtl/tia_pkg.sv
rtl/time_normalizer.sv
time_normalizer_mutant.sv $FORMAL_MUTANT
tb/formal/time_normalizer_miter.sv
