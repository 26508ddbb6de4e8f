# unit benches
# Each bench is built and run by tb/unit/run_bench.sh, one at a time, on two
# threads. unit-bad runs them on changed copies of their modules, where each
# run must fail.
UNIT_BENCHES := pulse_width_checker group_sequencer ddr_event_rx time_normalizer period_trim tia_group
export UNIT_THREADS := 2

.PHONY: unit unit-bad $(addprefix unit-,$(UNIT_BENCHES))

unit:
	@status=0; \
	for bench in $(UNIT_BENCHES); do \
	    tb/unit/run_bench.sh $$bench || status=1; \
	done; \
	exit $$status

$(addprefix unit-,$(UNIT_BENCHES)): unit-%:
	tb/unit/run_bench.sh $*

unit-bad:
	tb/unit/run_bench.sh pulse_width_checker rtl/pulse_width_checker.sv=tests/cases/unit/width_expiry_ignored.sed
	tb/unit/run_bench.sh group_sequencer rtl/group_sequencer.sv=tests/cases/unit/last_release_expiry_ignored.sed +run=stops
	tb/unit/run_bench.sh group_sequencer rtl/group_sequencer.sv=tests/cases/unit/bound_valid_ignored.sed +run=stops
	tb/unit/run_bench.sh group_sequencer rtl/group_sequencer.sv=tests/cases/unit/capture_reset_held_to_start.sed +run=starts
	tb/unit/run_bench.sh group_sequencer rtl/group_sequencer.sv=tests/cases/unit/anchor_head_newest.sed +run=drain
	tb/unit/run_bench.sh group_sequencer rtl/group_sequencer.sv=tests/cases/unit/orphan_entry_kept.sed +run=short
	tb/unit/run_bench.sh group_sequencer rtl/group_sequencer.sv=tests/cases/unit/push_before_take.sed +run=meet
	tb/unit/run_bench.sh group_sequencer rtl/group_sequencer.sv=tests/cases/unit/overrun_not_flagged.sed +run=full
	tb/unit/run_bench.sh group_sequencer rtl/group_sequencer.sv=tests/cases/unit/queue_cleared_until_start.sed +run=reenable
	tb/unit/run_bench.sh tia_group rtl/restart_anchor.sv=tests/cases/unit/floor_after_gating.sed
	tb/unit/run_bench.sh tia_group rtl/restart_anchor.sv=tests/cases/unit/decision_ignores_number.sed
	tb/unit/run_bench.sh time_normalizer rtl/time_normalizer.sv=tests/cases/unit/wrap_behind_high_bit.sed
	tb/unit/run_bench.sh time_normalizer rtl/time_normalizer.sv=tests/cases/unit/difference_top_bit.sed
	tb/unit/run_bench.sh time_normalizer rtl/time_normalizer.sv=tests/cases/unit/busy_without_product_edge.sed
	tb/unit/run_bench.sh period_trim rtl/time_normalizer.sv=tests/cases/unit/rebase_at_word_count.sed
	tb/unit/run_bench.sh period_trim rtl/time_normalizer.sv=tests/cases/unit/rebase_fraction_dropped.sed
	tb/unit/run_bench.sh period_trim rtl/time_normalizer.sv=tests/cases/unit/rebase_steps_back.sed
	tb/unit/run_bench.sh period_trim rtl/time_normalizer.sv=tests/cases/unit/rebase_fine_kept.sed
	tb/unit/run_bench.sh period_trim rtl/time_normalizer.sv=tests/cases/unit/rebase_token_new_period.sed
	tb/unit/run_bench.sh period_trim rtl/time_normalizer.sv=tests/cases/unit/bound_without_rebase.sed
	tb/unit/run_bench.sh period_trim rtl/time_normalizer.sv=tests/cases/unit/marker_keeps_change.sed
	tb/unit/run_bench.sh period_trim rtl/group_regs.sv=tests/cases/unit/second_period_write_taken.sed
	tb/unit/run_bench.sh period_trim rtl/group_regs.sv=tests/cases/unit/period_pending_not_shown.sed
	tb/unit/run_bench.sh period_trim rtl/group_regs.sv=tests/cases/unit/snapshot_without_input_register.sed
	tb/unit/run_bench.sh ddr_event_rx rtl/ddr_event_rx.sv=tests/cases/unit/coarse_count_short.sed
	tb/unit/run_bench.sh ddr_event_rx rtl/ddr_event_rx.sv=tests/cases/unit/count_sync_bit_stuck.sed
