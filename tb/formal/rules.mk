# miter proofs of mutants
# Each proof runs on one thread, one after the other. proofs-bad runs every
# proof on a changed copy that differs at the outputs, the three proofs that
# rest on an environment assumption also without it, and anchor_reset with its
# outputs compared in every cycle, where each must fail.
.PHONY: proofs proofs-bad

proofs:
	@status=0; \
	tb/formal/run_proof.sh request_valid rtl/group_regs.sv=tests/cases/formal/request_valid_never_reset.sed || status=1; \
	tb/formal/run_proof.sh ring_performed rtl/group_regs.sv=tests/cases/formal/ring_performed_toggles.sed || status=1; \
	tb/formal/run_proof.sh run_valid rtl/time_normalizer.sv=tests/cases/formal/run_valid_set_in_stall.sed || status=1; \
	tb/formal/run_proof.sh anchor_reset rtl/time_normalizer.sv=tests/cases/formal/anchor_fixed_never_reset.sed || status=1; \
	tb/formal/run_proof.sh entry_kind rtl/time_normalizer.sv=tests/cases/formal/entry_kind_marker_bit.sed || status=1; \
	exit $$status

proofs-bad:
	@status=0; \
	tb/formal/run_proof.sh --must-fail request_valid rtl/group_regs.sv=tests/cases/formal/request_valid_reset_high.sed || status=1; \
	tb/formal/run_proof.sh --must-fail ring_performed rtl/group_regs.sv=tests/cases/formal/ring_performed_load_inverted.sed || status=1; \
	tb/formal/run_proof.sh --must-fail run_valid rtl/time_normalizer.sv=tests/cases/formal/marker_taken_in_stall.sed || status=1; \
	tb/formal/run_proof.sh --must-fail --task free request_valid rtl/group_regs.sv=tests/cases/formal/request_valid_never_reset.sed || status=1; \
	tb/formal/run_proof.sh --must-fail --task free run_valid rtl/time_normalizer.sv=tests/cases/formal/run_valid_set_in_stall.sed || status=1; \
	tb/formal/run_proof.sh --must-fail anchor_reset rtl/time_normalizer.sv=tests/cases/formal/anchor_fixed_late_load.sed || status=1; \
	tb/formal/run_proof.sh --must-fail --task every anchor_reset rtl/time_normalizer.sv=tests/cases/formal/anchor_fixed_never_reset.sed || status=1; \
	tb/formal/run_proof.sh --must-fail --task free entry_kind rtl/time_normalizer.sv=tests/cases/formal/entry_kind_marker_bit.sed || status=1; \
	tb/formal/run_proof.sh --must-fail --task plain entry_kind rtl/time_normalizer.sv=tests/cases/formal/entry_kind_marker_ignored.sed || status=1; \
	exit $$status
