SRAM_BUILD := $(BUILD)/sram
SRAM_TESTS := tests/unit/sram_controller
SRAM_CELLS := $(shell yosys-config --datdir)/ecp5/cells_bb.v
SRAM_RTL := rtl/cdc_sync.sv rtl/cdc_fifo_flush.sv rtl/cdc_async_fifo.sv rtl/reset_sync.sv \
  rtl/sram_wipe.sv rtl/sram_port.sv
SRAM_PIN_RTL := rtl/sram_dq_pin.sv rtl/sram_pins.sv rtl/sram_controller.sv
SRAM_PART := --85k --package CABGA381 --speed 8

.PHONY: unit-cdc unit-sram unit-sram-mutants sram-pack sram-ooc sram-place

CI_TESTS += unit-cdc unit-sram sram-pack
FULL_TESTS += unit-sram-mutants sram-ooc sram-place

unit-cdc:
	tests/unit/cdc/run.sh $(SRAM_BUILD)/unit-cdc

unit-sram:
	$(SRAM_TESTS)/run.sh $(SRAM_BUILD)/unit-sram

unit-sram-mutants:
	$(SRAM_TESTS)/mutants.sh $(SRAM_BUILD)/mutants

# torn commands and responses at the zeroization clear and at resets, 150 trials a clock
# ratio, 2,000 in the long run, and a run for each planted fault that a check must catch
.PHONY: unit-sram-tear unit-sram-tear-long unit-sram-tear-planted

CI_TESTS += unit-sram-tear
FULL_TESTS += unit-sram-tear-long unit-sram-tear-planted

unit-sram-tear:
	$(SRAM_TESTS)/tear.sh $(SRAM_BUILD)/unit-sram-tear ci

unit-sram-tear-long:
	$(SRAM_TESTS)/tear.sh $(SRAM_BUILD)/unit-sram-tear-long long

unit-sram-tear-planted:
	$(SRAM_TESTS)/tear.sh $(SRAM_BUILD)/unit-sram-tear-planted planted

# The pins of SRAM0 are taken from the board constraints, with the clocks at the unit
# targets. A copy whose read capture runs on the falling edge and one whose capture
# bypasses the input delay must be rejected.
$(SRAM_BUILD)/pack/pack.lpf: constraints/card.lpf
	@mkdir -p $(@D)
	grep -E '"(sram0_[a-z_]+(\[[0-9]+\])?|rgmii_a_rxc|usb_clk|clk_ref|usb_rxf_n|usb_txe_n|led\[[0-3]\])"' $< | \
	  grep -v FREQUENCY > $@
	printf 'FREQUENCY PORT "rgmii_a_rxc" 166.7 MHZ;\nFREQUENCY PORT "usb_clk" 120 MHZ;\nFREQUENCY PORT "clk_ref" 25 MHZ;\n' >> $@

# synthesis and packing with the DQ pin module of $(2), into $(1)
define sram_pack
	@mkdir -p $(1)
	TMPDIR=/tmp yosys -q -l $(1)/synth.log -p "read_slang -v $(SRAM_CELLS) $(SRAM_TESTS)/bb_blackbox.sv \
	  $(SRAM_RTL) $(2) $(filter-out rtl/sram_dq_pin.sv,$(SRAM_PIN_RTL)) $(SRAM_TESTS)/pack_top.sv --top sram_pack_top; \
	  synth_ecp5 -nowidelut -top sram_pack_top -json $(1)/pack_top.json"
	nextpnr-ecp5 $(SRAM_PART) --json $(1)/pack_top.json --lpf $(SRAM_BUILD)/pack/pack.lpf --pack-only \
	  --write $(1)/packed.json --log $(1)/pack.log > /dev/null 2>&1
endef

SRAM_PACK_FALLING := 's/always_ff @(posedge clk or posedge reset)\n    if (reset)\n      capture_register/always_ff @(negedge clk or posedge reset)\n    if (reset)\n      capture_register/'
SRAM_PACK_UNDELAYED := 's/capture_register <= pad_delayed;/capture_register <= pad_in;/'

sram-pack: $(SRAM_BUILD)/pack/pack.lpf
	$(call sram_pack,$(SRAM_BUILD)/pack,rtl/sram_dq_pin.sv)
	python3 $(SRAM_TESTS)/check_io_packing.py $(SRAM_BUILD)/pack/packed.json
	@mkdir -p $(SRAM_BUILD)/pack/falling $(SRAM_BUILD)/pack/undelayed
	sed -z $(SRAM_PACK_FALLING) rtl/sram_dq_pin.sv > $(SRAM_BUILD)/pack/falling/sram_dq_pin.sv
	! cmp -s rtl/sram_dq_pin.sv $(SRAM_BUILD)/pack/falling/sram_dq_pin.sv
	$(call sram_pack,$(SRAM_BUILD)/pack/falling,$(SRAM_BUILD)/pack/falling/sram_dq_pin.sv)
	! python3 $(SRAM_TESTS)/check_io_packing.py $(SRAM_BUILD)/pack/falling/packed.json > $(SRAM_BUILD)/pack/falling/check.log
	grep -m 1 -E "^sram0_dq\[[0-9]+\]: CLKIMUX is INV, not CLK$$" $(SRAM_BUILD)/pack/falling/check.log
	sed $(SRAM_PACK_UNDELAYED) rtl/sram_dq_pin.sv > $(SRAM_BUILD)/pack/undelayed/sram_dq_pin.sv
	! cmp -s rtl/sram_dq_pin.sv $(SRAM_BUILD)/pack/undelayed/sram_dq_pin.sv
	$(call sram_pack,$(SRAM_BUILD)/pack/undelayed,$(SRAM_BUILD)/pack/undelayed/sram_dq_pin.sv)
	! python3 $(SRAM_TESTS)/check_io_packing.py $(SRAM_BUILD)/pack/undelayed/packed.json > $(SRAM_BUILD)/pack/undelayed/check.log
	grep -m 1 -E "^sram0_dq\[[0-9]+\]: DELAY.DEL_VALUE is .*, not 85$$" $(SRAM_BUILD)/pack/undelayed/check.log
	@echo "sram-pack: passed"

# out of context, seeds side by side on two cores, both clocks at 166.7 MHz
SRAM_OOC_SEEDS := 1 2 3 4

sram-ooc:
	@mkdir -p $(SRAM_BUILD)/ooc
	TMPDIR=/tmp yosys -q -l $(SRAM_BUILD)/ooc/synth.log -p "read_slang $(SRAM_RTL) --top sram_port; \
	  synth_ecp5 -nowidelut -top sram_port -json $(SRAM_BUILD)/ooc/sram_port.json; \
	  tee -q -o $(SRAM_BUILD)/ooc/utilization.txt stat"
	printf '%s\n' $(SRAM_OOC_SEEDS) | xargs -P 2 -I{} sh -c 'nextpnr-ecp5 $(SRAM_PART) --out-of-context \
	  --placer static --threads 1 --freq 166.7 --seed {} --json $(SRAM_BUILD)/ooc/sram_port.json \
	  --report $(SRAM_BUILD)/ooc/report_{}.json --log $(SRAM_BUILD)/ooc/pnr_{}.log > /dev/null 2>&1; true'
	python3 $(SRAM_TESTS)/timing_summary.py --clock clk_mem=166.7 --clock clk_core=120 \
	  $(foreach s,$(SRAM_OOC_SEEDS),$(SRAM_BUILD)/ooc/report_$(s).json)

# placed on the SRAM0 pins, clk_mem at 166.7 MHz, to time the paths into the I/O cells
sram-place: $(SRAM_BUILD)/pack/pack.lpf
	TMPDIR=/tmp yosys -q -l $(SRAM_BUILD)/pack/place_synth.log -p "read_slang -v $(SRAM_CELLS) \
	  $(SRAM_TESTS)/bb_blackbox.sv $(SRAM_RTL) $(SRAM_PIN_RTL) $(SRAM_TESTS)/pack_top.sv --top sram_pack_top; \
	  synth_ecp5 -nowidelut -top sram_pack_top -json $(SRAM_BUILD)/pack/place_top.json"
	printf '%s\n' 1 2 | xargs -P 2 -I{} sh -c 'nextpnr-ecp5 $(SRAM_PART) --placer static --threads 1 --seed {} \
	  --json $(SRAM_BUILD)/pack/place_top.json --lpf $< --report $(SRAM_BUILD)/pack/place_{}.json \
	  --log $(SRAM_BUILD)/pack/place_{}.log > /dev/null 2>&1; true'
	python3 $(SRAM_TESTS)/timing_summary.py --clock '$$glbnet$$rgmii_a_rxc$$TRELLIS_IO_IN=166.7' --clock '$$glbnet$$usb_clk$$TRELLIS_IO_IN=120' \
	  $(SRAM_BUILD)/pack/place_1.json $(SRAM_BUILD)/pack/place_2.json
