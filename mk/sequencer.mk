SEQUENCER := $(BUILD)/sequencer
SEQUENCER_RTL := rtl/card_pkg.sv rtl/sequencer_fifo.sv rtl/sram_arbiter.sv rtl/read_stream.sv \
  rtl/point_sweep.sv rtl/bit_unpack.sv rtl/transpose_buffer.sv rtl/output_repack.sv rtl/pass_sequencer.sv
SEQUENCER_PARTNERS := rtl/arith_pkg.sv rtl/bank_map_pkg.sv rtl/mod_add.sv rtl/mod_sub.sv rtl/mont_mul.sv \
  rtl/butterfly_lane.sv rtl/bank_map.sv rtl/bank_crossbar.sv rtl/lane_twiddle.sv rtl/segment_buffer.sv \
  rtl/ntt_engine.sv rtl/lutram_fifo.sv rtl/drain_multiplier.sv rtl/output_stage.sv
SEQUENCER_TB := tests/unit/pass_sequencer/sram_core_model.sv tests/unit/pass_sequencer/pass_sequencer_tb.sv
SEQUENCER_CPP := tests/unit/pass_sequencer/sequencer_dpi.cpp model/cases.cpp model/field.cpp model/toeplitz_ref.cpp
SEQUENCER_SIM := $(SEQUENCER)/sim/pass_sequencer_tb
SEQUENCER_CONTROLLER := rtl/cdc_async_fifo.sv rtl/cdc_fifo_flush.sv rtl/cdc_sync.sv rtl/cdc_pulse.sv rtl/reset_sync.sv \
  rtl/sram_dq_pin.sv rtl/sram_pins.sv rtl/sram_port.sv rtl/sram_wipe.sv rtl/sram_controller.sv \
  tests/unit/sram_controller/sram_model_pkg.sv tests/unit/sram_controller/ecp5_io_models.sv \
  tests/unit/sram_controller/pipelined_sram.sv tests/unit/pass_sequencer/sram_device.sv
SEQUENCER_CONTROLLER_SIM := $(SEQUENCER)/controller_sim/pass_sequencer_tb

.PHONY: unit-sequencer unit-sequencer-controller unit-sequencer-full unit-sequencer-controller-full \
  unit-sequencer-scrub-fault sequencer-lint sequencer-ooc unit-sequencer-abort-sweep unit-sequencer-abort \
  unit-sequencer-abort-three-step unit-sequencer-parity-sweep unit-sequencer-abort-planted \
  unit-sequencer-abort-last-beat unit-sequencer-abort-four-step

CI_TESTS += sequencer-lint unit-sequencer unit-sequencer-controller unit-sequencer-scrub-fault unit-sequencer-abort
FULL_TESTS += unit-sequencer-full unit-sequencer-controller-full sequencer-ooc unit-sequencer-abort-sweep \
  unit-sequencer-abort-three-step unit-sequencer-parity-sweep unit-sequencer-abort-planted \
  unit-sequencer-abort-last-beat unit-sequencer-abort-four-step

# Package constants are shared, so an unused one is no finding. Read words carry 25-bit
# residues in 32 bits, the unpack uses only the parity of the segment count, and the
# multiplicand needs word addresses only.
sequencer-lint:
	@mkdir -p $(SEQUENCER)
	@printf '`verilator_config\nlint_off -rule UNUSEDPARAM -file "*_pkg.sv"\n' > $(SEQUENCER)/lint.vlt
	@printf 'lint_off -rule UNUSEDSIGNAL -file "*pass_sequencer.sv" -match "*[31:25]*"\n' >> $(SEQUENCER)/lint.vlt
	@printf 'lint_off -rule UNUSEDSIGNAL -file "*pass_sequencer.sv" -match "*source_segment*"\n' >> $(SEQUENCER)/lint.vlt
	@printf 'lint_off -rule UNUSEDSIGNAL -file "*pass_sequencer.sv" -match "*multiplicand_point1*"\n' >> $(SEQUENCER)/lint.vlt
	verilator --lint-only -Wall -Wno-PINCONNECTEMPTY $(SEQUENCER)/lint.vlt $(SEQUENCER_RTL) --top-module pass_sequencer
	verilator --lint-only -Wall $(SEQUENCER)/lint.vlt rtl/output_stage.sv --top-module output_stage
	TMPDIR=/tmp yosys -q -l $(SEQUENCER)/slang.log -p "read_slang $(SEQUENCER_RTL) rtl/output_stage.sv"
	@grep -q 'Build succeeded: 0 errors, 0 warnings' $(SEQUENCER)/slang.log || \
	  { grep -iE 'warning|error' $(SEQUENCER)/slang.log; echo "sequencer-lint: failed (read_slang)"; exit 1; }
	@echo "sequencer-lint: passed"

$(SEQUENCER_SIM): $(SEQUENCER_RTL) $(SEQUENCER_PARTNERS) $(SEQUENCER_TB) $(SEQUENCER_CPP) model/cases.hpp model/toeplitz_ref.hpp
	@mkdir -p $(SEQUENCER)/sim
	verilator --binary --timing -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style --top-module pass_sequencer_tb -Itests/unit/pass_sequencer \
	  -Mdir $(SEQUENCER)/sim -o pass_sequencer_tb $(SEQUENCER_RTL) $(SEQUENCER_PARTNERS) $(SEQUENCER_TB) \
	  $(addprefix $(CURDIR)/,$(SEQUENCER_CPP)) -CFLAGS "-I$(CURDIR)/model -O2 -std=c++17" -LDFLAGS -pthread \
	  > $(SEQUENCER)/sim_build.log 2>&1 || { tail -30 $(SEQUENCER)/sim_build.log; exit 1; }

# The planted run flips one key bit at ingest, and every block must then differ from the model.
unit-sequencer: $(SEQUENCER_SIM)
	$(SEQUENCER_SIM) +suite=ci +verilator+seed+1 | tee $(SEQUENCER)/ci.log
	$(SEQUENCER_SIM) +suite=ci +verilator+seed+2 +sram_stall=30 +ingest_gap=0 | tee $(SEQUENCER)/ci_stall.log
	$(SEQUENCER_SIM) +suite=short +plant_key_flip=1 > $(SEQUENCER)/planted.log 2>&1 || true
	$(SEQUENCER_SIM) +suite=power_up +plant_unwritten=1 > $(SEQUENCER)/planted_unwritten.log 2>&1 || true
	@grep -q '^unit-sequencer: passed' $(SEQUENCER)/ci.log || { echo "unit-sequencer: failed (see ci.log)"; exit 1; }
	@grep -q '^unit-sequencer: passed' $(SEQUENCER)/ci_stall.log || { echo "unit-sequencer: failed (see ci_stall.log)"; exit 1; }
	@grep -q '^unit-sequencer: failed (3 of 3 cases' $(SEQUENCER)/planted.log || \
	  { cat $(SEQUENCER)/planted.log; echo "unit-sequencer: failed (the planted key bit went unseen)"; exit 1; }
	@grep -q '^unit-sequencer: failed (3 of 3 cases' $(SEQUENCER)/planted_unwritten.log || \
	  { cat $(SEQUENCER)/planted_unwritten.log; echo "unit-sequencer: failed (the planted unwritten read went unseen)"; exit 1; }
	@echo "unit-sequencer: passed"

# the same testbench with two sram_controller instances and their SRAM models
$(SEQUENCER_CONTROLLER_SIM): $(SEQUENCER_RTL) $(SEQUENCER_PARTNERS) $(SEQUENCER_CONTROLLER) $(SEQUENCER_TB) \
    $(SEQUENCER_CPP) model/cases.hpp model/toeplitz_ref.hpp
	@mkdir -p $(SEQUENCER)/controller_sim
	verilator --binary --timing -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -DCONTROLLER_RTL \
	  --top-module pass_sequencer_tb -Itests/unit/pass_sequencer -Mdir $(SEQUENCER)/controller_sim -o pass_sequencer_tb $(SEQUENCER_RTL) \
	  $(SEQUENCER_PARTNERS) $(SEQUENCER_CONTROLLER) tests/unit/pass_sequencer/pass_sequencer_tb.sv \
	  $(addprefix $(CURDIR)/,$(SEQUENCER_CPP)) -CFLAGS "-I$(CURDIR)/model -O2 -std=c++17" -LDFLAGS -pthread \
	  > $(SEQUENCER)/controller_sim_build.log 2>&1 || { tail -30 $(SEQUENCER)/controller_sim_build.log; exit 1; }

unit-sequencer-controller: $(SEQUENCER_CONTROLLER_SIM)
	$(SEQUENCER_CONTROLLER_SIM) +suite=controller | tee $(SEQUENCER)/controller.log
	@grep -q '^unit-sequencer: passed' $(SEQUENCER)/controller.log || { echo "unit-sequencer-controller: failed"; exit 1; }
	@echo "unit-sequencer-controller: passed"

# The same testbench on a sequencer that clears two of the engine's three buffers on
# zeroization, which the zeroize case and the zeroize abort cases must report.
SEQUENCER_SCRUB_FAULT_SIM := $(SEQUENCER)/scrub_fault_sim/pass_sequencer_tb

$(SEQUENCER_SCRUB_FAULT_SIM): $(SEQUENCER_RTL) $(SEQUENCER_PARTNERS) $(SEQUENCER_TB) $(SEQUENCER_CPP) \
    model/cases.hpp model/toeplitz_ref.hpp
	@mkdir -p $(SEQUENCER)/scrub_fault_sim
	verilator --binary --timing -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style -GENGINE_BUFFERS=2 \
	  --top-module pass_sequencer_tb -Itests/unit/pass_sequencer -Mdir $(SEQUENCER)/scrub_fault_sim -o pass_sequencer_tb $(SEQUENCER_RTL) \
	  $(SEQUENCER_PARTNERS) $(SEQUENCER_TB) \
	  $(addprefix $(CURDIR)/,$(SEQUENCER_CPP)) -CFLAGS "-I$(CURDIR)/model -O2 -std=c++17" -LDFLAGS -pthread \
	  > $(SEQUENCER)/scrub_fault_sim_build.log 2>&1 || { tail -30 $(SEQUENCER)/scrub_fault_sim_build.log; exit 1; }

unit-sequencer-scrub-fault: $(SEQUENCER_SCRUB_FAULT_SIM)
	$(SEQUENCER_SCRUB_FAULT_SIM) +suite=zeroize > $(SEQUENCER)/scrub_fault.log 2>&1 || true
	@cat $(SEQUENCER)/scrub_fault.log
	@grep -q '^unit-sequencer: failed (1 of 3 cases, zeroize in pass 4: [1-9][0-9]* bank rows' $(SEQUENCER)/scrub_fault.log || \
	  { echo "unit-sequencer-scrub-fault: failed (the buffer left uncleared went unseen)"; exit 1; }
	$(SEQUENCER_SCRUB_FAULT_SIM) +suite=abort_planted > $(SEQUENCER)/scrub_fault_abort.log 2>&1 || true
	@grep -q '^unit-sequencer: failed (2 of 3 cases, .*after the scrub 0 sequencer words, [1-9][0-9]* bank rows' \
	  $(SEQUENCER)/scrub_fault_abort.log || \
	  { tail -5 $(SEQUENCER)/scrub_fault_abort.log; echo "unit-sequencer-scrub-fault: failed (the abort cases missed the buffer left uncleared)"; exit 1; }
	@echo "unit-sequencer-scrub-fault: passed"

# zeroize 0 to 3,000 clocks into each pass of a four-step job and as the key turn ends,
# each followed by a block that must finish and match the model
unit-sequencer-abort-sweep: $(SEQUENCER_SIM)
	$(SEQUENCER_SIM) +suite=abort_sweep > $(SEQUENCER)/abort_sweep.log 2>&1 || true
	@grep -v '^- ' $(SEQUENCER)/abort_sweep.log | grep -v 'clocks, busy' | tail -20
	@grep -q '^unit-sequencer: passed (73 cases)' $(SEQUENCER)/abort_sweep.log || \
	  { echo "unit-sequencer-abort-sweep: failed"; exit 1; }
	@echo "unit-sequencer-abort-sweep: passed"

# Zeroize at each state of the three steps of N = 16 and N = 2^11 blocks, and parity errors
# on the first and last slot and array A reads of the unpack passes, each followed by a
# block that must match the model. The planted runs arm the read fault of their parity
# case on an empty range and on array A, which pass 1 does not read, lower the abort bound
# to 100 clocks and leave out the output stage clear, and each must be reported.
ABORT_CASES := 118
ABORT_THREE_STEP_CASES := 1270
PARITY_SWEEP_CASES := 127
ABORT_LAST_BEAT_CASES := 23
ABORT_FOUR_STEP_CASES := 127

unit-sequencer-abort: $(SEQUENCER_SIM)
	$(SEQUENCER_SIM) +suite=abort > $(SEQUENCER)/abort.log 2>&1 || true
	$(SEQUENCER_SIM) +suite=abort_planted +plant_empty_range=1 > $(SEQUENCER)/abort_planted_range.log 2>&1 || true
	@grep -q '^unit-sequencer: failed (1 of 3 cases, .*armed read fault was taken 0 times' \
	  $(SEQUENCER)/abort_planted_range.log || \
	  { tail -5 $(SEQUENCER)/abort_planted_range.log; echo "unit-sequencer-abort: failed (the empty fault range went unseen)"; exit 1; }
	$(SEQUENCER_SIM) +suite=abort_planted +plant_empty_range=2 > $(SEQUENCER)/abort_planted_pass.log 2>&1 || true
	@grep -q '^unit-sequencer: failed (1 of 3 cases, .*arrived in PASS_RUN of pass 2, not in the stream of pass 1' \
	  $(SEQUENCER)/abort_planted_pass.log || \
	  { tail -5 $(SEQUENCER)/abort_planted_pass.log; echo "unit-sequencer-abort: failed (the fault in another pass went unseen)"; exit 1; }
	$(SEQUENCER_SIM) +suite=abort_planted +abort_limit=100 > $(SEQUENCER)/abort_planted_limit.log 2>&1 || true
	@grep -q '^unit-sequencer: failed (2 of 3 cases, .*the abort took' $(SEQUENCER)/abort_planted_limit.log || \
	  { tail -5 $(SEQUENCER)/abort_planted_limit.log; echo "unit-sequencer-abort: failed (the long abort went unseen)"; exit 1; }
	$(SEQUENCER_SIM) +suite=abort_planted +plant_no_output_clear=1 > $(SEQUENCER)/abort_planted_clear.log 2>&1 || true
	@grep -q '^unit-sequencer: failed (1 of 3 cases, .*output window not zero after the clear' \
	  $(SEQUENCER)/abort_planted_clear.log || \
	  { tail -5 $(SEQUENCER)/abort_planted_clear.log; echo "unit-sequencer-abort: failed (the output stage left uncleared went unseen)"; exit 1; }
	@grep -v '^- ' $(SEQUENCER)/abort.log | tail -8
	@grep -q '^unit-sequencer: passed ($(ABORT_CASES) cases)' $(SEQUENCER)/abort.log || \
	  { echo "unit-sequencer-abort: failed (see abort.log)"; exit 1; }
	@echo "unit-sequencer-abort: passed"

# zeroize at every clock of blocks of N = 1, 2 and 16 and at 21 points of each step of
# N = 128 and 2^11, and parity errors spread over the unpack reads
unit-sequencer-abort-three-step: $(SEQUENCER_SIM)
	$(SEQUENCER_SIM) +suite=abort_three_step > $(SEQUENCER)/abort_three_step.log 2>&1 || true
	@grep -v '^- ' $(SEQUENCER)/abort_three_step.log | tail -8
	@grep -q '^unit-sequencer: passed ($(ABORT_THREE_STEP_CASES) cases)' $(SEQUENCER)/abort_three_step.log || \
	  { echo "unit-sequencer-abort-three-step: failed (see abort_three_step.log)"; exit 1; }
	@echo "unit-sequencer-abort-three-step: passed"

# zeroize in the clock in which the sink takes the last beat of each pass
unit-sequencer-abort-last-beat: $(SEQUENCER_SIM)
	$(SEQUENCER_SIM) +suite=abort_last_beat +verbose=1 > $(SEQUENCER)/abort_last_beat.log 2>&1 || true
	@grep -v '^- ' $(SEQUENCER)/abort_last_beat.log | tail -8
	@grep -q '^unit-sequencer: passed ($(ABORT_LAST_BEAT_CASES) cases)' $(SEQUENCER)/abort_last_beat.log || \
	  { echo "unit-sequencer-abort-last-beat: failed (see abort_last_beat.log)"; exit 1; }
	@echo "unit-sequencer-abort-last-beat: passed"

# zeroize at each state of a four-step block, 14 points of each slot turn and 12 points of
# each pass
unit-sequencer-abort-four-step: $(SEQUENCER_SIM)
	$(SEQUENCER_SIM) +suite=abort_four_step > $(SEQUENCER)/abort_four_step.log 2>&1 || true
	@grep -v '^- ' $(SEQUENCER)/abort_four_step.log | tail -8
	@grep -q '^unit-sequencer: passed ($(ABORT_FOUR_STEP_CASES) cases)' $(SEQUENCER)/abort_four_step.log || \
	  { echo "unit-sequencer-abort-four-step: failed (see abort_four_step.log)"; exit 1; }
	@echo "unit-sequencer-abort-four-step: passed"

# parity errors spread over the unpack and array A reads of four-step blocks
unit-sequencer-parity-sweep: $(SEQUENCER_SIM)
	$(SEQUENCER_SIM) +suite=parity_sweep > $(SEQUENCER)/parity_sweep.log 2>&1 || true
	@grep -v '^- ' $(SEQUENCER)/parity_sweep.log | tail -8
	@grep -q '^unit-sequencer: passed ($(PARITY_SWEEP_CASES) cases)' $(SEQUENCER)/parity_sweep.log || \
	  { echo "unit-sequencer-parity-sweep: failed (see parity_sweep.log)"; exit 1; }
	@echo "unit-sequencer-parity-sweep: passed"

# Copies of the sequencer and the unpack with four abort faults, each switched on by a
# plusarg: the unpack keeps its counts, the abort ends before the units are quiet, the sink
# writes during the abort, and the abort's done carries no error. Each must be reported by
# its own check of the abort cases. The segment assertions would stop the run first, so
# their error limit is raised.
SEQUENCER_PLANTED := $(SEQUENCER)/planted_rtl
SEQUENCER_PLANTED_SIM := $(SEQUENCER_PLANTED)/sim/pass_sequencer_tb

$(SEQUENCER_PLANTED_SIM): $(SEQUENCER_RTL) $(SEQUENCER_PARTNERS) $(SEQUENCER_TB) $(SEQUENCER_CPP) \
    model/cases.hpp model/toeplitz_ref.hpp
	@mkdir -p $(SEQUENCER_PLANTED)/sim
	sed -e '/if (reset || start || abort) begin/s/abort)/(abort \&\& !$$test$$plusargs("plant_unpack_counts")))/' \
	  rtl/bit_unpack.sv > $(SEQUENCER_PLANTED)/bit_unpack.sv
	sed -e 's/^            if (quiet) begin/            if (quiet || $$test$$plusargs("plant_abort_quiet")) begin/' \
	  -e 's/drain_out_ready && !discarding;/drain_out_ready \&\& (!discarding || $$test$$plusargs("plant_abort_sink"));/' \
	  -e "s/^              done_error <= 1'b1;/              done_error <= !\$$test\$$plusargs(\"plant_abort_error\");/" \
	  rtl/pass_sequencer.sv > $(SEQUENCER_PLANTED)/pass_sequencer.sv
	@test $$(grep -c 'plant_' $(SEQUENCER_PLANTED)/bit_unpack.sv) = 1 && \
	  test $$(grep -c 'plant_' $(SEQUENCER_PLANTED)/pass_sequencer.sv) = 3 || \
	  { echo "unit-sequencer-abort-planted: failed (a planted fault found no line)"; exit 1; }
	verilator --binary --timing -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style --top-module pass_sequencer_tb -Itests/unit/pass_sequencer \
	  -Mdir $(SEQUENCER_PLANTED)/sim -o pass_sequencer_tb \
	  $(filter-out rtl/bit_unpack.sv rtl/pass_sequencer.sv,$(SEQUENCER_RTL)) $(SEQUENCER_PLANTED)/bit_unpack.sv \
	  $(SEQUENCER_PLANTED)/pass_sequencer.sv $(SEQUENCER_PARTNERS) $(SEQUENCER_TB) \
	  $(addprefix $(CURDIR)/,$(SEQUENCER_CPP)) -CFLAGS "-I$(CURDIR)/model -O2 -std=c++17" -LDFLAGS -pthread \
	  > $(SEQUENCER_PLANTED)/sim_build.log 2>&1 || { tail -30 $(SEQUENCER_PLANTED)/sim_build.log; exit 1; }

# read fault of both SRAM models
$(SEQUENCER_SIM) $(SEQUENCER_CONTROLLER_SIM) $(SEQUENCER_SCRUB_FAULT_SIM) $(SEQUENCER_PLANTED_SIM): \
    tests/unit/pass_sequencer/read_fault.svh

unit-sequencer-abort-planted: $(SEQUENCER_PLANTED_SIM)
	$(SEQUENCER_PLANTED_SIM) +suite=abort_planted > $(SEQUENCER_PLANTED)/none.log 2>&1 || true
	@grep -q '^unit-sequencer: passed (3 cases)' $(SEQUENCER_PLANTED)/none.log || \
	  { tail -5 $(SEQUENCER_PLANTED)/none.log; echo "unit-sequencer-abort-planted: failed (the copies fail unplanted)"; exit 1; }
	@for plant in 'unpack_counts:not idle at done:.*unpack' 'abort_quiet:not idle at done' \
	    'abort_sink:output stage writes during the abort' 'abort_error:done without done_error'; do \
	  name=$${plant%%:*}; note=$${plant#*:}; \
	  $(SEQUENCER_PLANTED_SIM) +suite=abort_planted +plant_$$name +verilator+error+limit+100000 \
	    > $(SEQUENCER_PLANTED)/$$name.log 2>&1; \
	  grep '^unit-sequencer: ' $(SEQUENCER_PLANTED)/$$name.log; \
	  { grep -q '^unit-sequencer: failed (' $(SEQUENCER_PLANTED)/$$name.log && \
	    grep -q "^  N = .*$$note" $(SEQUENCER_PLANTED)/$$name.log; } || \
	    { echo "unit-sequencer-abort-planted: failed (plant_$$name went unseen)"; exit 1; }; \
	done
	@echo "unit-sequencer-abort-planted: passed"

unit-sequencer-controller-full: $(SEQUENCER_CONTROLLER_SIM)
	$(SEQUENCER_CONTROLLER_SIM) +suite=controller_full | tee $(SEQUENCER)/controller_full.log
	@grep -q '^unit-sequencer: passed' $(SEQUENCER)/controller_full.log || { echo "unit-sequencer-controller-full: failed"; exit 1; }
	@echo "unit-sequencer-controller-full: passed"

unit-sequencer-full: $(SEQUENCER_SIM)
	$(SEQUENCER_SIM) +suite=full | tee $(SEQUENCER)/full.log
	@grep -q '^unit-sequencer: passed' $(SEQUENCER)/full.log || { echo "unit-sequencer-full: failed"; exit 1; }
	@echo "unit-sequencer-full: passed"

# out of context, 120 MHz for clk_core and 166 MHz for clk_mem, a third above 90 and 125 MHz
sequencer-ooc:
	@mkdir -p $(SEQUENCER)/ooc
	TMPDIR=/tmp yosys -q -l $(SEQUENCER)/ooc/pass_sequencer_synth.log -p "read_slang $(SEQUENCER_RTL) --top pass_sequencer; \
	  synth_ecp5 -nowidelut -top pass_sequencer -json $(SEQUENCER)/ooc/pass_sequencer.json"
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --seed 1 --freq 120 \
	  --json $(SEQUENCER)/ooc/pass_sequencer.json --log $(SEQUENCER)/ooc/pass_sequencer_pnr.log
	TMPDIR=/tmp yosys -q -l $(SEQUENCER)/ooc/output_stage_synth.log -p "read_slang rtl/output_stage.sv --top output_stage; \
	  synth_ecp5 -nowidelut -top output_stage -json $(SEQUENCER)/ooc/output_stage.json"
	printf 'ctx.addClock("clk_core", 120)\nctx.addClock("clk_mem", 166)\n' > $(SEQUENCER)/ooc/output_clocks.py
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --seed 1 \
	  --pre-pack $(SEQUENCER)/ooc/output_clocks.py \
	  --json $(SEQUENCER)/ooc/output_stage.json --log $(SEQUENCER)/ooc/output_stage_pnr.log
	@grep "Max frequency" $(SEQUENCER)/ooc/pass_sequencer_pnr.log $(SEQUENCER)/ooc/output_stage_pnr.log | tail -3
	@echo "sequencer-ooc: passed"

# Aborts met by a clk_core reset, by a zeroize during a parity abort and by the next
# block's ingest, each at the start, the middle and the last clock of five aborts (zeroize
# in pass 1, in the key turn and in pass 4, parity errors on a key read and on an array A
# read of pass 2). Each is followed by the engine clear and scrub where zeroize is high
# and by a block that must match the model and read no word it has not written. The
# planted runs hold the ingest back to the abort's end, lower the scrub bound to 100
# clocks, mark the arrays anew in the next block's second pass and flip a key bit at
# ingest, and each must be reported.
.PHONY: unit-sequencer-abort-events unit-sequencer-parity-sources unit-sequencer-abort-events-sweep \
  unit-sequencer-parity-sources-sweep unit-sequencer-controller-abort-events unit-sequencer-abort-events-planted

CI_TESTS += unit-sequencer-abort-events unit-sequencer-parity-sources
FULL_TESTS += unit-sequencer-abort-events-sweep unit-sequencer-parity-sources-sweep \
  unit-sequencer-controller-abort-events unit-sequencer-abort-events-planted

ABORT_EVENT_CASES := 41
ABORT_EVENT_SWEEP_CASES := 454
PARITY_SOURCE_CASES := 30
PARITY_SOURCE_SWEEP_CASES := 342
CONTROLLER_ABORT_EVENT_CASES := 33

unit-sequencer-abort-events: $(SEQUENCER_SIM)
	$(SEQUENCER_SIM) +suite=abort_events > $(SEQUENCER)/abort_events.log 2>&1 || true
	@for plant in 'plant_late_ingest=1:no ingest word was taken during the abort' \
	    'scrub_limit=100:scrubbed [0-9]* clocks after zeroize' \
	    'plant_stale=1:reads of words it had not written' \
	    'plant_key_flip=1:next block: [0-9]* of [0-9]* output bits differ'; do \
	  arg=$${plant%%:*}; note=$${plant#*:}; log=$(SEQUENCER)/abort_events_$${arg%%=*}.log; \
	  $(SEQUENCER_SIM) +suite=abort_events_planted +$$arg > $$log 2>&1; \
	  grep '^unit-sequencer: ' $$log; \
	  grep -q "^unit-sequencer: failed (.*$$note" $$log || \
	    { echo "unit-sequencer-abort-events: failed (+$$arg went unseen)"; exit 1; }; \
	done
	@grep -v '^- ' $(SEQUENCER)/abort_events.log | tail -3
	@grep -q '^unit-sequencer: passed ($(ABORT_EVENT_CASES) cases)' $(SEQUENCER)/abort_events.log || \
	  { echo "unit-sequencer-abort-events: failed (see abort_events.log)"; exit 1; }
	@echo "unit-sequencer-abort-events: passed"

# Parity errors on the first and last reads of each device in the key and seed turns and
# in the array reads of the sources of passes 2, 4, 5 and 6 (N = 2^13) and of pass 3
# (N = 2^11). The planted runs arm the faults on an empty range and on array A, and each
# must be reported.
unit-sequencer-parity-sources: $(SEQUENCER_SIM)
	$(SEQUENCER_SIM) +suite=parity_sources > $(SEQUENCER)/parity_sources.log 2>&1 || true
	$(SEQUENCER_SIM) +suite=parity_sources_planted +plant_empty_range=1 > $(SEQUENCER)/parity_sources_range.log 2>&1 || true
	@grep -q '^unit-sequencer: failed (2 of 2 cases, .*armed read fault was taken 0 times' \
	  $(SEQUENCER)/parity_sources_range.log || \
	  { tail -5 $(SEQUENCER)/parity_sources_range.log; echo "unit-sequencer-parity-sources: failed (the empty fault range went unseen)"; exit 1; }
	$(SEQUENCER_SIM) +suite=parity_sources_planted +plant_empty_range=2 > $(SEQUENCER)/parity_sources_pass.log 2>&1 || true
	@grep -q '^unit-sequencer: failed ([1-9][0-9]* of 2 cases, .*arrived in PASS_RUN of pass 2, not in the turn of the key slot' \
	  $(SEQUENCER)/parity_sources_pass.log || \
	  { tail -5 $(SEQUENCER)/parity_sources_pass.log; echo "unit-sequencer-parity-sources: failed (the fault outside the turn went unseen)"; exit 1; }
	@grep -v '^- ' $(SEQUENCER)/parity_sources.log | tail -3
	@grep -q '^unit-sequencer: passed ($(PARITY_SOURCE_CASES) cases)' $(SEQUENCER)/parity_sources.log || \
	  { echo "unit-sequencer-parity-sources: failed (see parity_sources.log)"; exit 1; }
	@echo "unit-sequencer-parity-sources: passed"

# the same events at fourteen points of sixteen aborts
unit-sequencer-abort-events-sweep: $(SEQUENCER_SIM)
	$(SEQUENCER_SIM) +suite=abort_events_sweep > $(SEQUENCER)/abort_events_sweep.log 2>&1 || true
	@grep -v '^- ' $(SEQUENCER)/abort_events_sweep.log | tail -3
	@grep -q '^unit-sequencer: passed ($(ABORT_EVENT_SWEEP_CASES) cases)' $(SEQUENCER)/abort_events_sweep.log || \
	  { echo "unit-sequencer-abort-events-sweep: failed (see abort_events_sweep.log)"; exit 1; }
	@echo "unit-sequencer-abort-events-sweep: passed"

# parity errors spread over the turn and array source reads of blocks of N = 128 to 2^17,
# some followed by a zeroize
unit-sequencer-parity-sources-sweep: $(SEQUENCER_SIM)
	$(SEQUENCER_SIM) +suite=parity_sources_sweep > $(SEQUENCER)/parity_sources_sweep.log 2>&1 || true
	@grep -v '^- ' $(SEQUENCER)/parity_sources_sweep.log | tail -3
	@grep -q '^unit-sequencer: passed ($(PARITY_SOURCE_SWEEP_CASES) cases)' $(SEQUENCER)/parity_sources_sweep.log || \
	  { echo "unit-sequencer-parity-sources-sweep: failed (see parity_sources_sweep.log)"; exit 1; }
	@echo "unit-sequencer-parity-sources-sweep: passed"

# With the controller RTL: parity errors on the middle read of each device in each turn and
# array source, and a reset, a zeroize and the next ingest in two aborts. The planted run
# moves the turn's fault to array A.
unit-sequencer-controller-abort-events: $(SEQUENCER_CONTROLLER_SIM)
	$(SEQUENCER_CONTROLLER_SIM) +suite=controller_abort_events > $(SEQUENCER)/controller_abort_events.log 2>&1 || true
	$(SEQUENCER_CONTROLLER_SIM) +suite=parity_sources_planted +plant_empty_range=2 \
	  > $(SEQUENCER)/controller_parity_planted.log 2>&1 || true
	@grep -q '^unit-sequencer: failed ([1-9][0-9]* of 2 cases, .*arrived in PASS_RUN of pass 2, not in the turn of the key slot' \
	  $(SEQUENCER)/controller_parity_planted.log || \
	  { tail -5 $(SEQUENCER)/controller_parity_planted.log; echo "unit-sequencer-controller-abort-events: failed (the fault outside the turn went unseen)"; exit 1; }
	@grep -v '^- ' $(SEQUENCER)/controller_abort_events.log | tail -3
	@grep -q '^unit-sequencer: passed ($(CONTROLLER_ABORT_EVENT_CASES) cases)' $(SEQUENCER)/controller_abort_events.log || \
	  { echo "unit-sequencer-controller-abort-events: failed (see controller_abort_events.log)"; exit 1; }
	@echo "unit-sequencer-controller-abort-events: passed"

# The event cases on the sequencer that clears two of the engine's three buffers, where the
# six cases with zeroize must fail, and on the copies with abort faults, where each fault
# must be reported by its own check. The aborts in pass 3 of a one-segment job write the
# output stage when the sink is planted. Then the faults of the stimulus and the SRAM
# models chosen by +plant_event (pass_sequencer_tb.sv), each of which must be the first
# failure of its run and be reported by its own check.
SEQUENCER_EVENT_PLANTS := 'abort_events_planted:abort_withheld:no abort began' \
  'abort_events_planted:event_hung:no done within [0-9]* clocks of the event' \
  'abort_events_planted:reset_withheld:1 done pulses for the aborted job' \
  'abort_events_planted:zeroize_dropped:scrubbed not raised' \
  'abort_events_planted:zeroize_early:job_ready while zeroize is asserted' \
  'abort_events_planted:zeroize_held:the next job was not taken' \
  'abort_events_planted:scrub_ingest:not idle after the scrub' \
  'abort_events_planted:early_job:busy before the next job' \
  'abort_events_planted:window_ingest:[1-9][0-9]* SRAM commands, .* before the next job' \
  'abort_events_planted:next_hung:the next block did not finish' \
  'abort_planted:scrub_ingest:not idle after the scrub' \
  'abort_planted:next_hung:the next block did not finish'

unit-sequencer-abort-events-planted: $(SEQUENCER_SCRUB_FAULT_SIM) $(SEQUENCER_PLANTED_SIM) $(SEQUENCER_SIM)
	$(SEQUENCER_SCRUB_FAULT_SIM) +suite=abort_events_planted > $(SEQUENCER)/abort_events_scrub_fault.log 2>&1 || true
	@grep '^unit-sequencer: ' $(SEQUENCER)/abort_events_scrub_fault.log
	@grep -q '^unit-sequencer: failed (6 of 7 cases, .*after the scrub 0 sequencer words, [1-9][0-9]* bank rows' \
	  $(SEQUENCER)/abort_events_scrub_fault.log || \
	  { echo "unit-sequencer-abort-events-planted: failed (the buffer left uncleared went unseen)"; exit 1; }
	@for plant in 'abort_error:done without done_error' 'abort_sink:SRAM writes of the sink during the abort' \
	    'abort_sink:output stage writes during the abort' 'abort_quiet:not idle at done'; do \
	  name=$${plant%%:*}; note=$${plant#*:}; log=$(SEQUENCER_PLANTED)/events_$$name.log; \
	  $(SEQUENCER_PLANTED_SIM) +suite=abort_events_planted +plant_$$name +verilator+error+limit+100000 > $$log 2>&1; \
	  grep '^unit-sequencer: ' $$log; \
	  { grep -q '^unit-sequencer: failed (' $$log && grep -q "^  N = .*$$note" $$log; } || \
	    { echo "unit-sequencer-abort-events-planted: failed (plant_$$name went unseen)"; exit 1; }; \
	done
	@for suite in abort_events_planted:7 abort_planted:3; do \
	  $(SEQUENCER_SIM) +suite=$${suite%%:*} > $(SEQUENCER)/$${suite%%:*}_none.log 2>&1; \
	  grep -q "^unit-sequencer: passed ($${suite#*:} cases)" $(SEQUENCER)/$${suite%%:*}_none.log || \
	    { tail -5 $(SEQUENCER)/$${suite%%:*}_none.log; echo "unit-sequencer-abort-events-planted: failed ($${suite%%:*} fails unplanted)"; exit 1; }; \
	done
	@for plant in $(SEQUENCER_EVENT_PLANTS); do \
	  suite=$${plant%%:*}; rest=$${plant#*:}; name=$${rest%%:*}; note=$${rest#*:}; \
	  log=$(SEQUENCER)/$${suite}_$$name.log; \
	  $(SEQUENCER_SIM) +suite=$$suite +plant_event=$$name > $$log 2>&1; \
	  grep '^unit-sequencer: ' $$log; \
	  grep -q "^unit-sequencer: failed ([0-9]* of [0-9]* cases, N = [^:]*: $$note" $$log || \
	    { echo "unit-sequencer-abort-events-planted: failed (+plant_event=$$name went unseen)"; exit 1; }; \
	done
	@echo "unit-sequencer-abort-events-planted: passed"
