# unit benches
# Each bench is built and run by tb/unit/run_bench.sh on two threads, each in
# its own build folder, so make -j runs them side by side. unit-bad runs them
# on changed copies of their modules, where each run must fail.
UNIT_BENCHES := pulse_width_checker group_sequencer ddr_event_rx time_normalizer period_trim tia_group
export UNIT_THREADS := 2

.PHONY: unit unit-bad $(addprefix unit-,$(UNIT_BENCHES))

unit: $(addprefix unit-,$(UNIT_BENCHES))

$(addprefix unit-,$(UNIT_BENCHES)): unit-%:
	tb/unit/run_bench.sh $*

# bad cases: name, bench, changed file and script, runs
UNIT_BAD_CASES :=
UNIT_BAD_CASES += width_expiry_ignored
unit_bad_width_expiry_ignored := pulse_width_checker rtl/pulse_width_checker.sv=tests/cases/unit/width_expiry_ignored.sed
UNIT_BAD_CASES += last_release_expiry_ignored
unit_bad_last_release_expiry_ignored := group_sequencer rtl/group_sequencer.sv=tests/cases/unit/last_release_expiry_ignored.sed +run=stops
UNIT_BAD_CASES += bound_valid_ignored
unit_bad_bound_valid_ignored := group_sequencer rtl/group_sequencer.sv=tests/cases/unit/bound_valid_ignored.sed +run=stops
UNIT_BAD_CASES += capture_reset_held_to_start
unit_bad_capture_reset_held_to_start := group_sequencer rtl/group_sequencer.sv=tests/cases/unit/capture_reset_held_to_start.sed +run=starts
UNIT_BAD_CASES += number_before_late_marker
unit_bad_number_before_late_marker := group_sequencer rtl/group_sequencer.sv=tests/cases/unit/number_before_late_marker.sed +run=late_marker_lag
UNIT_BAD_CASES += anchor_head_newest
unit_bad_anchor_head_newest := group_sequencer rtl/group_sequencer.sv=tests/cases/unit/anchor_head_newest.sed +run=drain
UNIT_BAD_CASES += orphan_entry_kept
unit_bad_orphan_entry_kept := group_sequencer rtl/group_sequencer.sv=tests/cases/unit/orphan_entry_kept.sed +run=short
UNIT_BAD_CASES += push_before_take
unit_bad_push_before_take := group_sequencer rtl/group_sequencer.sv=tests/cases/unit/push_before_take.sed +run=meet
UNIT_BAD_CASES += fourth_entry_takes_proposal
unit_bad_fourth_entry_takes_proposal := group_sequencer rtl/group_sequencer.sv=tests/cases/unit/fourth_entry_takes_proposal.sed +run=queue_full_decision
UNIT_BAD_CASES += overrun_not_flagged
unit_bad_overrun_not_flagged := group_sequencer rtl/group_sequencer.sv=tests/cases/unit/overrun_not_flagged.sed +run=full
UNIT_BAD_CASES += queue_cleared_until_start
unit_bad_queue_cleared_until_start := group_sequencer rtl/group_sequencer.sv=tests/cases/unit/queue_cleared_until_start.sed +run=reenable
UNIT_BAD_CASES += enable_start_without_marker
unit_bad_enable_start_without_marker := group_sequencer rtl/group_sequencer.sv=tests/cases/unit/enable_start_without_marker.sed +run=align
UNIT_BAD_CASES += marker_number_at_request
unit_bad_marker_number_at_request := group_sequencer rtl/group_sequencer.sv=tests/cases/unit/marker_number_at_request.sed +run=late
UNIT_BAD_CASES += head_from_push_number
unit_bad_head_from_push_number := group_sequencer rtl/group_sequencer.sv=tests/cases/unit/head_from_push_number.sed +run=enable
UNIT_BAD_CASES += disabled_marker_without_proposal
unit_bad_disabled_marker_without_proposal := group_sequencer rtl/group_sequencer.sv=tests/cases/unit/disabled_marker_without_proposal.sed +run=orphan
UNIT_BAD_CASES += bound_stale_until_push
unit_bad_bound_stale_until_push := group_sequencer rtl/group_sequencer.sv=tests/cases/unit/bound_stale_until_push.sed +run=stops
UNIT_BAD_CASES += floor_after_gating
unit_bad_floor_after_gating := tia_group rtl/restart_anchor.sv=tests/cases/unit/floor_after_gating.sed
UNIT_BAD_CASES += decision_ignores_number
unit_bad_decision_ignores_number := tia_group rtl/restart_anchor.sv=tests/cases/unit/decision_ignores_number.sed
UNIT_BAD_CASES += wrap_behind_high_bit
unit_bad_wrap_behind_high_bit := time_normalizer rtl/time_normalizer.sv=tests/cases/unit/wrap_behind_high_bit.sed
UNIT_BAD_CASES += difference_top_bit
unit_bad_difference_top_bit := time_normalizer rtl/time_normalizer.sv=tests/cases/unit/difference_top_bit.sed
UNIT_BAD_CASES += busy_without_product_edge
unit_bad_busy_without_product_edge := time_normalizer rtl/time_normalizer.sv=tests/cases/unit/busy_without_product_edge.sed
UNIT_BAD_CASES += rebase_at_word_count
unit_bad_rebase_at_word_count := period_trim rtl/time_normalizer.sv=tests/cases/unit/rebase_at_word_count.sed
UNIT_BAD_CASES += rebase_fraction_dropped
unit_bad_rebase_fraction_dropped := period_trim rtl/time_normalizer.sv=tests/cases/unit/rebase_fraction_dropped.sed
UNIT_BAD_CASES += rebase_steps_back
unit_bad_rebase_steps_back := period_trim rtl/time_normalizer.sv=tests/cases/unit/rebase_steps_back.sed
UNIT_BAD_CASES += rebase_fine_kept
unit_bad_rebase_fine_kept := period_trim rtl/time_normalizer.sv=tests/cases/unit/rebase_fine_kept.sed
UNIT_BAD_CASES += rebase_token_new_period
unit_bad_rebase_token_new_period := period_trim rtl/time_normalizer.sv=tests/cases/unit/rebase_token_new_period.sed
UNIT_BAD_CASES += bound_without_rebase
unit_bad_bound_without_rebase := period_trim rtl/time_normalizer.sv=tests/cases/unit/bound_without_rebase.sed
UNIT_BAD_CASES += marker_keeps_change
unit_bad_marker_keeps_change := period_trim rtl/time_normalizer.sv=tests/cases/unit/marker_keeps_change.sed
UNIT_BAD_CASES += second_period_write_taken
unit_bad_second_period_write_taken := period_trim rtl/group_regs.sv=tests/cases/unit/second_period_write_taken.sed
UNIT_BAD_CASES += period_pending_not_shown
unit_bad_period_pending_not_shown := period_trim rtl/group_regs.sv=tests/cases/unit/period_pending_not_shown.sed
UNIT_BAD_CASES += snapshot_without_input_register
unit_bad_snapshot_without_input_register := period_trim rtl/group_regs.sv=tests/cases/unit/snapshot_without_input_register.sed
UNIT_BAD_CASES += coarse_count_short
unit_bad_coarse_count_short := ddr_event_rx rtl/ddr_event_rx.sv=tests/cases/unit/coarse_count_short.sed +run=count
UNIT_BAD_CASES += count_sync_bit_stuck
unit_bad_count_sync_bit_stuck := ddr_event_rx rtl/ddr_event_rx.sv=tests/cases/unit/count_sync_bit_stuck.sed +run=count
UNIT_BAD_CASES += words_past_limit
unit_bad_words_past_limit := ddr_event_rx rtl/ddr_event_rx.sv=tests/cases/unit/words_past_limit.sed +run=count
UNIT_BAD_CASES += toggle_after_capture_chip_reset
unit_bad_toggle_after_capture_chip_reset := ddr_event_rx rtl/ddr_event_rx.sv=tests/cases/unit/toggle_after_capture_chip_reset.sed +run=count
UNIT_BAD_CASES += marker_pending_takes_request
unit_bad_marker_pending_takes_request := ddr_event_rx rtl/ddr_event_rx.sv=tests/cases/unit/marker_pending_takes_request.sed +run=disable

.PHONY: unit-bad-ci $(addprefix unit-bad-,$(UNIT_BAD_CASES))

unit-bad: $(addprefix unit-bad-,$(UNIT_BAD_CASES))

# CI takes every case of the small benches and one of each bench whose build takes minutes (the
# partition and the normalizer); make signoff runs them all.
UNIT_BAD_SLOW := $(foreach case,$(UNIT_BAD_CASES),$(if $(filter tia_group time_normalizer period_trim,$(firstword $(unit_bad_$(case)))),$(case)))
UNIT_BAD_CI := $(filter-out $(UNIT_BAD_SLOW),$(UNIT_BAD_CASES)) decision_ignores_number wrap_behind_high_bit rebase_fraction_dropped
unit-bad-ci: $(addprefix unit-bad-,$(UNIT_BAD_CI))

$(addprefix unit-bad-,$(UNIT_BAD_CASES)): unit-bad-%:
	tb/unit/run_bench.sh $(unit_bad_$*)
