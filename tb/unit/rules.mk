# unit benches
# Each bench is built and run by tb/unit/run_bench.sh, one at a time, on two
# threads. unit-bad runs them on changed copies of their modules, where each
# run must fail.
UNIT_BENCHES := pulse_width_checker group_sequencer ddr_event_rx time_normalizer tia_group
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
	tb/unit/run_bench.sh tia_group rtl/restart_anchor.sv=tests/cases/unit/floor_after_gating.sed
	tb/unit/run_bench.sh time_normalizer rtl/time_normalizer.sv=tests/cases/unit/wrap_behind_high_bit.sed
	tb/unit/run_bench.sh time_normalizer rtl/time_normalizer.sv=tests/cases/unit/difference_top_bit.sed
	tb/unit/run_bench.sh time_normalizer rtl/time_normalizer.sv=tests/cases/unit/busy_without_product_edge.sed
	tb/unit/run_bench.sh ddr_event_rx rtl/ddr_event_rx.sv=tests/cases/unit/coarse_count_short.sed
	tb/unit/run_bench.sh ddr_event_rx rtl/ddr_event_rx.sv=tests/cases/unit/count_sync_bit_stuck.sed
