FLOW := $(BUILD)/flow
RTL_PACKAGES := $(sort $(wildcard rtl/*_pkg.sv))
RTL_SOURCES := rtl/card_pkg.sv $(filter-out rtl/card_pkg.sv,$(RTL_PACKAGES)) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv)))
LPF := constraints/card.lpf
ECP5_CELLS := $(shell yosys-config --datdir)/ecp5/cells_bb.v
ECP5_DEVICE := --85k --package CABGA381 --speed 8
SEED ?= 1
RELEASE_SEEDS := 1 2 3 4

.PHONY: synth pack-check pnr pnr-seeds bitstream release-timing floorplan release-flow

# yosys only warns when an ABC process dies, and keeps the unmapped logic
synth:
	@mkdir -p $(FLOW)
	python3 scripts/stage.py $(FLOW)/synth.stamp --in $(RTL_SOURCES) --out $(FLOW)/card_top.json -- \
	  yosys -q -l $(FLOW)/synth.log -p "read_slang -v $(ECP5_CELLS) -v flow/ecp5_io_cells.v \
	    $(RTL_SOURCES) --top card_top; \
	    synth_ecp5 -nowidelut -top card_top -json $(FLOW)/card_top.json; \
	    tee -q -o $(FLOW)/utilization.txt stat"
	@! grep -n "ABC: execution of command.*failed" $(FLOW)/synth.log || \
	  { echo "synth: failed (an ABC run crashed, and yosys went on without its mapping)"; exit 1; }

pack-check: synth
	nextpnr-ecp5 $(ECP5_DEVICE) --json $(FLOW)/card_top.json --lpf $(LPF) --pack-only \
	  --log $(FLOW)/pack.log
	python3 flow/check_pack.py $(FLOW)/pack.log $(FLOW)/card_top.json
	@python3 -c "import json, sys; d = json.load(open(sys.argv[1])); n = d['modules']['card_top']['netnames']; \
	  n['sram1.port.zeroize_mem_sync.stage']['bits'] = n['sram0.port.zeroize_mem_sync.stage']['bits']; \
	  json.dump(d, open(sys.argv[2], 'w'))" $(FLOW)/card_top.json $(FLOW)/card_top_merged.json
	@! python3 flow/check_pack.py $(FLOW)/pack.log $(FLOW)/card_top_merged.json > $(FLOW)/pack_merged.log || \
	  { echo "pack-check: failed (a merged zeroize_mem synchronizer passed)"; exit 1; }
	@grep -q "shares a flip-flop" $(FLOW)/pack_merged.log || { echo "pack-check: failed (merged synchronizer not named)"; exit 1; }
	@echo "pack-check: planted merged synchronizer rejected"

# A seed that has not placed and routed within PNR_LIMIT seconds is stopped and fails, so
# that a congested placement ends the flow rather than holding it for hours.
PNR_LIMIT ?= 3600

pnr: synth
	python3 scripts/stage.py $(FLOW)/pnr_$(SEED).stamp --in $(FLOW)/card_top.json $(LPF) \
	  --out $(FLOW)/card_$(SEED).config $(FLOW)/report_$(SEED).json -- \
	  timeout $(PNR_LIMIT) nextpnr-ecp5 $(ECP5_DEVICE) --json $(FLOW)/card_top.json --lpf $(LPF) --placer static --seed $(SEED) \
	    --textcfg $(FLOW)/card_$(SEED).config --sdf $(FLOW)/card_$(SEED).sdf --report $(FLOW)/report_$(SEED).json --detailed-timing-report \
	    --write $(FLOW)/routed_$(SEED).json --log $(FLOW)/pnr_$(SEED).log

# nextpnr ends with an error when a clock misses, after writing its report, SDF and
# routed netlist. A miss on a seed other than the committed one is allowed, so every seed
# runs to its end and check_timing judges the reports; a seed without a report fails it.
pnr-seeds: synth
	-$(MAKE) --no-print-directory -k -j4 $(addprefix pnr-seed-,$(RELEASE_SEEDS))

pnr-seed-%:
	$(MAKE) --no-print-directory pnr SEED=$*

release-timing: pnr-seeds
	python3 flow/check_timing.py flow/clocks.csv $(foreach s,$(RELEASE_SEEDS),$(FLOW)/report_$(s).json)
	python3 flow/check_hold_seeds.py $(foreach s,$(RELEASE_SEEDS),$(FLOW)/card_$(s).sdf:$(FLOW)/routed_$(s).json)
	$(MAKE) --no-print-directory crossings-release
	$(MAKE) --no-print-directory io-paths-release
	$(MAKE) --no-print-directory usb-pll-release

# where each unit was placed, and the placement picture, of one routed seed
floorplan:
	python3 flow/floorplan_report.py $(FLOW)/routed_$(SEED).json | tee $(FLOW)/floorplan_$(SEED).txt
	python3 flow/placement_png.py $(FLOW)/routed_$(SEED).json $(FLOW)/placement_$(SEED).png

bitstream: pnr
	ecppack --compress $(FLOW)/card_$(SEED).config $(FLOW)/card_$(SEED).bit

CI_TESTS += pack-check
FULL_TESTS += release-flow

# the release's place and route in one target: four seeds with every check, then the
# committed seed's bitstream and floorplan, which are made even when a check fails
release-flow:
	$(MAKE) --no-print-directory release-timing; status=$$?; \
	  $(MAKE) --no-print-directory bitstream SEED=1 || status=1; \
	  $(MAKE) --no-print-directory floorplan SEED=1 || status=1; \
	  exit $$status

FLOW_CASES := tests/cases/flow

flow-checks:
	python3 flow/check_hold.py $(FLOW_CASES)/hold_good.sdf
	! python3 flow/check_hold.py $(FLOW_CASES)/hold_bad.sdf
	python3 flow/check_timing.py flow/clocks.csv $(FLOW_CASES)/report_met.json $(FLOW_CASES)/report_missed.json $(FLOW_CASES)/report_met.json
	! python3 flow/check_timing.py flow/clocks.csv $(FLOW_CASES)/report_missed.json $(FLOW_CASES)/report_met.json
	! python3 flow/check_timing.py flow/clocks.csv $(FLOW_CASES)/report_no_usb.json $(FLOW_CASES)/report_met.json
	! python3 flow/check_pack.py $(FLOW_CASES)/pack_bad.log
	python3 flow/check_clocks.py
	@mkdir -p $(FLOW)
	sed 's/CLKFB_DIV       (18)/CLKFB_DIV       (19)/' rtl/clock_reset.sv > $(FLOW)/clock_reset_bad.sv
	! python3 flow/check_clocks.py --rtl $(FLOW)/clock_reset_bad.sv
	sed 's/"usb_clk" 60 MHZ/"usb_clk" 30 MHZ/' $(LPF) > $(FLOW)/card_bad_frequency.lpf
	! python3 flow/check_clocks.py --lpf $(FLOW)/card_bad_frequency.lpf
	sed 's/^clk_core,clk_core\$$,90$$/clk_core,clk_core$$,85/' flow/clocks.csv > $(FLOW)/clocks_bad.csv
	! python3 flow/check_clocks.py --targets $(FLOW)/clocks_bad.csv
	python3 flow/floorplan_report.py $(FLOW_CASES)/placed_netlist.json | grep -q "^SRAM controller 0 .* 4-4 "
	! python3 flow/floorplan_report.py $(FLOW_CASES)/unplaced_netlist.json

CI_TESTS += flow-checks

CROSSINGS := $(BUILD)/crossings
CROSSING_CASES := tests/cases/crossings
CROSSING_SOURCES := $(CROSSING_CASES)/crossing_top.sv rtl/clock_reset.sv rtl/reset_sync.sv rtl/cdc_sync.sv \
  rtl/cdc_pulse.sv rtl/cdc_async_fifo.sv rtl/cdc_fifo_flush.sv rtl/output_stage.sv
CROSSING_DEFINES_bad := -D UNSYNCHRONIZED
CROSSING_CHECK := python3 flow/check_crossings.py --domains flow/clock_domains.csv --table doc/clock_reset.rst

crossing_routed = --sdf $(CROSSINGS)/$(1)/routed.sdf --routed $(CROSSINGS)/$(1)/routed.json \
  --netlist $(CROSSINGS)/$(1)/netlist.json --hierarchy $(CROSSINGS)/$(1)/hierarchy.json
crossing_tiny = --sdf $(CROSSING_CASES)/$(1).sdf --routed $(CROSSING_CASES)/tiny_netlist.json \
  --netlist $(CROSSING_CASES)/tiny_netlist.json --hierarchy $(CROSSING_CASES)/tiny_hierarchy.json
hierarchy_json = TMPDIR=/tmp yosys -q -p "read_slang --keep-hierarchy $(3) -v $(ECP5_CELLS) $(1) --top $(2); \
  hierarchy -top $(2); select i:* c:* t:\$$* %d %u; write_json -selected $(4)"

.PHONY: crossings-checks crossings-release

crossings-case-%:
	@mkdir -p $(CROSSINGS)/$*
	$(call hierarchy_json,$(CROSSING_SOURCES),crossing_top,$(CROSSING_DEFINES_$*),$(CROSSINGS)/$*/hierarchy.json)
	TMPDIR=/tmp python3 scripts/stage.py $(CROSSINGS)/$*/synth.stamp --in $(CROSSING_SOURCES) --out $(CROSSINGS)/$*/netlist.json -- \
	  yosys -q -l $(CROSSINGS)/$*/synth.log -p "read_slang $(CROSSING_DEFINES_$*) -v $(ECP5_CELLS) $(CROSSING_SOURCES) \
	    --top crossing_top; synth_ecp5 -nowidelut -top crossing_top -json $(CROSSINGS)/$*/netlist.json"
	python3 scripts/stage.py $(CROSSINGS)/$*/pnr.stamp --in $(CROSSINGS)/$*/netlist.json $(CROSSING_CASES)/crossing.lpf \
	  --out $(CROSSINGS)/$*/routed.json $(CROSSINGS)/$*/routed.sdf -- \
	  nextpnr-ecp5 $(ECP5_DEVICE) --json $(CROSSINGS)/$*/netlist.json --lpf $(CROSSING_CASES)/crossing.lpf --placer static \
	    --seed 1 --sdf $(CROSSINGS)/$*/routed.sdf --write $(CROSSINGS)/$*/routed.json --log $(CROSSINGS)/$*/pnr.log --quiet

# every bad case must fail for its own reason, so each is matched against the message it should give
crossings-checks:
	$(MAKE) --no-print-directory -j2 crossings-case-good crossings-case-bad
	$(CROSSING_CHECK) $(call crossing_routed,good) > $(CROSSINGS)/good.txt
	cat $(CROSSINGS)/good.txt
	grep "^clk_" $(CROSSINGS)/good.txt | awk '{print $$1, $$2, $$3}' | diff - $(CROSSING_CASES)/good_groups.txt
	$(CROSSING_CHECK) $(call crossing_tiny,tiny_good)
	! $(CROSSING_CHECK) $(call crossing_routed,bad) --detail 20 > $(CROSSINGS)/bad.txt
	cat $(CROSSINGS)/bad.txt
	grep -E "/(DI|M)  \(checksum_mem" $(CROSSINGS)/bad.txt
	grep -E "/LSR  \(.*crossing_top.sv" $(CROSSINGS)/bad.txt
	! $(CROSSING_CHECK) $(call crossing_tiny,tiny_slow) > $(CROSSINGS)/slow.txt
	grep "over bound$$" $(CROSSINGS)/slow.txt
	! $(CROSSING_CHECK) $(call crossing_tiny,tiny_one_clock) > $(CROSSINGS)/one_clock.txt
	grep "no clock crossing was found" $(CROSSINGS)/one_clock.txt
	! $(CROSSING_CHECK) $(call crossing_tiny,tiny_two_roots) > $(CROSSINGS)/two_roots.txt
	grep "is reached from 2 roots" $(CROSSINGS)/two_roots.txt
	! $(CROSSING_CHECK) $(call crossing_tiny,tiny_loop) > $(CROSSINGS)/loop.txt
	grep "combinational loop" $(CROSSINGS)/loop.txt
	grep -v "^clk_usb," flow/clock_domains.csv > $(CROSSINGS)/domains_no_usb.csv
	! $(CROSSING_CHECK) $(call crossing_routed,good) --domains $(CROSSINGS)/domains_no_usb.csv > $(CROSSINGS)/no_usb.txt
	grep "usb_pll/CLKOP.* maps to no single domain" $(CROSSINGS)/no_usb.txt
	grep -v -E "^(host command bytes|responses and reports to the host) " doc/clock_reset.rst > $(CROSSINGS)/unlisted.rst
	! $(CROSSING_CHECK) $(call crossing_routed,good) --table $(CROSSINGS)/unlisted.rst > $(CROSSINGS)/unlisted.txt
	grep "command_fifo (cdc_async_fifo).*unlisted$$" $(CROSSINGS)/unlisted.txt
	sed '0,/(TIMINGCHECK/s//(TIMINGCHECK\n      (RECREM (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))/' \
	  $(CROSSINGS)/good/routed.sdf > $(CROSSINGS)/unparsed.sdf
	! $(CROSSING_CHECK) $(call crossing_routed,good) --sdf $(CROSSINGS)/unparsed.sdf > $(CROSSINGS)/unparsed.txt
	grep "unparsed SDF entry: (RECREM" $(CROSSINGS)/unparsed.txt
	! $(CROSSING_CHECK) $(call crossing_routed,good) --netlist $(CROSSINGS)/good/missing.json > $(CROSSINGS)/missing.txt
	grep "cannot read" $(CROSSINGS)/missing.txt
	python3 -c "import json, sys; n = json.load(open(sys.argv[1])); \
	  [m['netnames'].pop(sys.argv[3], None) for m in n['modules'].values()]; json.dump(n, open(sys.argv[2], 'w'))" \
	  $(CROSSINGS)/good/netlist.json $(CROSSINGS)/good/no_storage_clear.json key_fifo.clearable.storage_held
	! $(CROSSING_CHECK) $(call crossing_routed,good) --netlist $(CROSSINGS)/good/no_storage_clear.json > $(CROSSINGS)/no_storage_clear.txt
	grep "clk_rx_a to clk_core through none: unsynchronized" $(CROSSINGS)/no_storage_clear.txt
	@echo "crossings-checks: passed"

CI_TESTS += crossings-checks

crossings-release:
	@mkdir -p $(FLOW)
	$(call hierarchy_json,$(RTL_SOURCES),card_top,$(addprefix -v ,$(wildcard flow/ecp5_io_cells.v)),$(FLOW)/hierarchy.json)
	status=0; for seed in $(RELEASE_SEEDS); do echo "seed $$seed:"; \
	  $(CROSSING_CHECK) --sdf $(FLOW)/card_$$seed.sdf --routed $(FLOW)/routed_$$seed.json \
	    --netlist $(FLOW)/card_top.json --hierarchy $(FLOW)/hierarchy.json || status=1; done; exit $$status
