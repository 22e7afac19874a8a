# Murphi models of the order table and the slice pipeline, run by make model outside CI

MODEL_RUN := model/run_model.sh run
MODEL_REPLAY := model/run_model.sh replay
MODEL_CASES := tests/cases

# replayed cases run at the design's own BOOK_DEPTH
MODEL_BOOK_DEPTH := $(shell sed -n 's/^ *localparam int BOOK_DEPTH = \([0-9]*\);.*/\1/p' rtl/obe_pkg.sv)
MODEL_REPLAY_SIZE := TICKS=12 BOOK_DEPTH=$(MODEL_BOOK_DEPTH) COUNT_MAX=5

# reserve, victim register and read scheme of each replay
MODEL_REPLAY_CONFIGS := "0 0 false" "0 1 false" "1 1 false" "2 1 false" "3 1 false" "0 0 true"

.PHONY: model model-order-table model-slice-pipe model-cases

model: model-order-table model-slice-pipe model-cases
	@echo "model: every run gave its expected result (build/model/summary.txt)"

# Each break below moves one design choice away from the plan and names the
# check that must then fail.
model-order-table:
	@mkdir -p build/model
	@rm -f build/model/summary.txt
	@$(MODEL_RUN) order_table order_table pass
	@$(MODEL_RUN) order_table_window_2 order_table "read and write on one bank in one cycle" BANK_WINDOW=2
	@$(MODEL_RUN) order_table_window_1 order_table "read of an entry with its write-back pending" BANK_WINDOW=1
	@$(MODEL_RUN) order_table_execute_below_zero order_table "result differs from sequential semantics" EXECUTE_REMOVES_AT_ZERO=false
	@$(MODEL_RUN) order_table_mark_on_request order_table "feed word held longer than the bank rule allows" MARK_ON_ISSUE=false
	@$(MODEL_RUN) order_table_modify_not_written order_table "table equals sequential semantics" MODIFY_WRITES_BACK=false

model-slice-pipe: model-order-table
	@$(MODEL_RUN) slice_pipe slice_pipe pass
	@$(MODEL_RUN) slice_pipe_victim slice_pipe pass VICTIM=1
	@$(MODEL_RUN) slice_pipe_reserve_victim slice_pipe pass RESERVE=1 VICTIM=1
	@$(MODEL_RUN) slice_pipe_own_read slice_pipe pass READ_OWN_LEVEL=true
	@$(MODEL_RUN) slice_pipe_count_state slice_pipe pass TICKS=4 COUNT_MAX=4
	@$(MODEL_RUN) slice_pipe_own_read_count_state slice_pipe pass TICKS=4 COUNT_MAX=4 READ_OWN_LEVEL=true
	@$(MODEL_RUN) slice_pipe_quantity slice_pipe pass TICKS=4 COUNT_MAX=1 QTY_MOD=3
	@$(MODEL_RUN) slice_pipe_own_read_quantity slice_pipe pass TICKS=4 COUNT_MAX=1 QTY_MOD=3 READ_OWN_LEVEL=true
	@$(MODEL_RUN) slice_pipe_case_1 slice_pipe "visible levels differ from the exact book" EXACT_OCCUPANCY=false
	@$(MODEL_RUN) slice_pipe_case_3 slice_pipe "held level has no source at accumulate" PREFETCH_SOURCE=false
	@$(MODEL_RUN) slice_pipe_no_writeback_forward slice_pipe "stored level differs from the exact ladder" WRITEBACK_FORWARD=false
	@$(MODEL_RUN) slice_pipe_count_state_2 slice_pipe "visible levels differ from the exact book" TICKS=4 COUNT_MAX=4 COUNT_STATE_MAX=2
	@$(MODEL_RUN) slice_pipe_own_read_count_state_2 slice_pipe "visible levels differ from the exact book" TICKS=4 COUNT_MAX=4 COUNT_STATE_MAX=2 READ_OWN_LEVEL=true

# The testbench cases, replayed at full depth: the refined pipeline passes
# each, and taking out the fix that a case is written for fails it. Replays
# run on one thread each, four at a time.
model-cases: model-slice-pipe
	@launched=0; \
	slot() { while [ $$(jobs -rp | wc -l) -ge 4 ]; do wait -n; done; launched=$$((launched + 1)); }; \
	for config in $(MODEL_REPLAY_CONFIGS); do \
	  set -- $$config; \
	  tag=$$1_$$2; [ $$3 = true ] && tag=own_read_$$tag; \
	  settings="$(MODEL_REPLAY_SIZE) RESERVE=$$1 VICTIM=$$2 READ_OWN_LEVEL=$$3"; \
	  for case in stale_occupancy prefetch_source writeback_forward count_state; do \
	    slot; $(MODEL_REPLAY) replay_$${case}_$$tag $(MODEL_CASES)/model_cex_$$case.txt pass $$settings & \
	  done; \
	  slot; $(MODEL_REPLAY) replay_stale_occupancy_$${tag}_case_1 $(MODEL_CASES)/model_cex_stale_occupancy.txt \
	    "differs from the exact book" $$settings EXACT_OCCUPANCY=false & \
	  if [ $$3 = false ]; then \
	    slot; $(MODEL_REPLAY) replay_prefetch_source_$${tag}_case_3 $(MODEL_CASES)/model_cex_prefetch_source.txt \
	      "differs from the exact book" $$settings PREFETCH_SOURCE=false & \
	  fi; \
	  slot; $(MODEL_REPLAY) replay_writeback_forward_$${tag}_no_forward $(MODEL_CASES)/model_cex_writeback_forward.txt \
	    "differs from the exact book" $$settings WRITEBACK_FORWARD=false & \
	  slot; $(MODEL_REPLAY) replay_count_state_$${tag}_state_2 $(MODEL_CASES)/model_cex_count_state.txt \
	    "differs from the exact book" $$settings COUNT_STATE_MAX=2 & \
	done; \
	wait; \
	finished=$$(grep -c '^replay' build/model/summary.txt); \
	if [ $$finished -ne $$launched ] || grep -q '^replay.*FAIL' build/model/summary.txt; then \
	  echo "model: a replay failed or did not run"; exit 1; \
	fi
