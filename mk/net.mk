NET := $(BUILD)/net
NET_COMMON := rtl/card_pkg.sv rtl/crc32.sv rtl/cdc_sync.sv rtl/cdc_fifo_flush.sv \
  rtl/cdc_async_fifo.sv rtl/cdc_pulse.sv rtl/reset_sync.sv
NET_RGMII := $(NET_COMMON) rtl/rgmii_rx.sv rtl/rgmii_tx.sv rtl/key_frame_rx.sv \
  rtl/frame_serializer.sv rtl/key_frame_tx.sv
NET_USB := $(NET_COMMON) rtl/usb_fifo_phy.sv rtl/command_parser.sv rtl/response_builder.sv \
  rtl/mdio_master.sv rtl/lutram_fifo.sv rtl/command_executor.sv rtl/usb_bridge.sv
NET_VERILATOR := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style

# the shared models come last, so that their timescale does not carry into the testbenches
NET_MODELS := tests/unit/rgmii/ecp5_io_models.sv tests/sim/ecp5_models.sv

# each planted fault must make the testbench fail
RGMII_PLANTS := stage wire payload fcs counter report zeroize residue grant incomplete epoch
USB_PLANTS := crc seed resync abort pause drop-address

# the chip model changes its outputs 7 ns after each edge, and 9 ns with +plant=late,
# which the rising-edge capture must also read
USB_CHIP_DELAYS := late

.PHONY: unit-rgmii unit-usb net-timing

# the generation fields and the frames received while zeroized
RGMII_PLANTS += tag generation header_only zeroized_words fill overlap

# Faults in the held frame ends, planted in copies of key_frame_rx. Each must fail one of
# the held-end cases. The raised error limit lets a run go past key_frame_rx's own check
# of held_waiting, which the first plant trips in every clock, so that the testbench's
# checks decide. Only the first ten of those messages are logged.
RGMII_HELD_PLANTS := waiting fcs_kind
RGMII_HELD_waiting := s/held_waiting\[k\] <= held_count\[k\] != HELD_WIDTH'(1);/held_waiting[k] <= 1'b0;/
RGMII_HELD_fcs_kind := s/STATUS_FCS: held_kind_in = 3'd2;/STATUS_FCS: held_kind_in = 3'd1;/

$(NET)/rgmii/obj/tb_rgmii: $(NET_RGMII) tests/unit/rgmii/tb_rgmii.sv $(NET_MODELS)
	@mkdir -p $(NET)/rgmii
	$(NET_VERILATOR) --timescale 1ns/1fs --top-module tb_rgmii -Mdir $(NET)/rgmii/obj -o tb_rgmii $^

.PRECIOUS: $(NET)/rgmii/held_%/key_frame_rx.sv

$(NET)/rgmii/held_%/key_frame_rx.sv: rtl/key_frame_rx.sv mk/net.mk
	@mkdir -p $(@D)
	sed -e "$(RGMII_HELD_$*)" $< > $@
	@! cmp -s $< $@ || { rm -f $@; echo "unit-rgmii: failed (plant held_$* does not apply)"; exit 1; }

$(NET)/rgmii/held_%/obj/tb_rgmii: $(subst rtl/key_frame_rx.sv,$(NET)/rgmii/held_%/key_frame_rx.sv,$(NET_RGMII)) \
    tests/unit/rgmii/tb_rgmii.sv $(NET_MODELS)
	$(NET_VERILATOR) --timescale 1ns/1fs --top-module tb_rgmii -Mdir $(@D) -o tb_rgmii $^

unit-rgmii: $(NET)/rgmii/obj/tb_rgmii $(foreach plant,$(RGMII_HELD_PLANTS),$(NET)/rgmii/held_$(plant)/obj/tb_rgmii)
	timeout 300 $< > $(NET)/rgmii/run.log
	@grep -x 'unit-rgmii: passed' $(NET)/rgmii/run.log
	@for plant in $(RGMII_PLANTS); do \
	  timeout 300 $< +plant=$$plant > $(NET)/rgmii/plant_$$plant.log; \
	  grep -q '^unit-rgmii: failed' $(NET)/rgmii/plant_$$plant.log \
	    || { echo "unit-rgmii: failed (planted fault $$plant not caught)"; exit 1; }; \
	done
	@for plant in $(RGMII_HELD_PLANTS); do \
	  timeout 300 $(NET)/rgmii/held_$$plant/obj/tb_rgmii +verilator+error+limit+1000000 2>&1 \
	    | awk '!/Assertion failed|stop, ignored/ || ++shown <= 10' > $(NET)/rgmii/plant_held_$$plant.log; \
	  grep -q '^unit-rgmii: failed' $(NET)/rgmii/plant_held_$$plant.log \
	    && grep -q 'error: held ends' $(NET)/rgmii/plant_held_$$plant.log \
	    || { echo "unit-rgmii: failed (planted fault held_$$plant not caught by the held-end cases)"; exit 1; }; \
	  grep -m 3 'error: held ends' $(NET)/rgmii/plant_held_$$plant.log; \
	done
	@echo "unit-rgmii: planted faults caught: $(RGMII_PLANTS) $(addprefix held_,$(RGMII_HELD_PLANTS))"

CI_TESTS += unit-rgmii

# key_frame_rx into key_control while zeroized; the run without the delivery must fail
.PHONY: unit-port-a-zeroized

$(NET)/zeroized/obj/tb_port_a_zeroized: $(NET_COMMON) rtl/lutram_fifo.sv rtl/key_frame_rx.sv rtl/key_control.sv \
    tests/unit/rgmii/tb_port_a_zeroized.sv
	@mkdir -p $(NET)/zeroized
	$(NET_VERILATOR) --timescale 1ns/1ps --top-module tb_port_a_zeroized -Mdir $(NET)/zeroized/obj -o tb_port_a_zeroized $^

unit-port-a-zeroized: $(NET)/zeroized/obj/tb_port_a_zeroized
	timeout 300 $< > $(NET)/zeroized/run.log
	@grep -x 'unit-port-a-zeroized: passed' $(NET)/zeroized/run.log
	@timeout 300 $< +plant=drop > $(NET)/zeroized/plant_drop.log; \
	  grep -q '^unit-port-a-zeroized: failed' $(NET)/zeroized/plant_drop.log \
	    || { echo "unit-port-a-zeroized: failed (planted fault drop not caught)"; exit 1; }
	@echo "unit-port-a-zeroized: planted fault caught: drop"

CI_TESTS += unit-port-a-zeroized

$(NET)/usb/obj/tb_usb_bridge: $(NET_USB) tests/unit/usb_bridge/tb_usb_bridge.sv $(NET_MODELS)
	@mkdir -p $(NET)/usb
	$(NET_VERILATOR) --timescale 1ns/1ps --top-module tb_usb_bridge -Mdir $(NET)/usb/obj -o tb_usb_bridge $^

unit-usb: $(NET)/usb/obj/tb_usb_bridge
	timeout 300 $< > $(NET)/usb/run.log
	@grep -x 'unit-usb: passed' $(NET)/usb/run.log
	@for delay in $(USB_CHIP_DELAYS); do \
	  timeout 300 $< +plant=$$delay > $(NET)/usb/chip_$$delay.log; \
	  grep -qx 'unit-usb: passed' $(NET)/usb/chip_$$delay.log \
	    || { echo "unit-usb: failed (chip outputs at the $$delay delay not read)"; exit 1; }; \
	done
	@for plant in $(USB_PLANTS); do \
	  timeout 300 $< +plant=$$plant > $(NET)/usb/plant_$$plant.log; \
	  grep -q '^unit-usb: failed' $(NET)/usb/plant_$$plant.log \
	    || { echo "unit-usb: failed (planted fault $$plant not caught)"; exit 1; }; \
	done
	@echo "unit-usb: passed with the chip delays $(USB_CHIP_DELAYS), planted faults caught: $(USB_PLANTS)"

CI_TESTS += unit-usb

# Every reset net of the bridge drives either asynchronous or synchronous resets, never
# both (SYNCASYNCNET). The planted copy builds the report queue with its synchronous reset
# again and must be rejected. The cell models are waived rule by rule, because a waiver
# of every rule in a model file also hid SYNCASYNCNET on the bridge's reset.
USB_LINT := verilator --lint-only -Wall --timescale 1ns/1ps
USB_LINT_PLANT := $(NET)/lint/command_executor.sv

.PHONY: usb-lint

usb-lint:
	@mkdir -p $(NET)/lint
	@printf '`verilator_config\n' > $(NET)/lint/lint.vlt
	@printf 'lint_off -rule UNUSEDPARAM -file "*_pkg.sv"\n' >> $(NET)/lint/lint.vlt
	@for rule in DECLFILENAME UNUSEDPARAM UNUSEDSIGNAL; do \
	  printf 'lint_off -rule %s -file "*/ecp5_%s"\n' $$rule io_models.sv $$rule models.sv >> $(NET)/lint/lint.vlt; \
	done
	@printf 'lint_off -rule PROCASSINIT -file "*/command_parser.sv" -match "*epoch_count*"\n' >> $(NET)/lint/lint.vlt
	@printf 'lint_off -rule UNUSEDSIGNAL -file "*/command_parser.sv" -match "*first_word*"\n' >> $(NET)/lint/lint.vlt
	@printf 'lint_off -rule UNUSEDSIGNAL -file "*/command_parser.sv" -match "*word_shift*"\n' >> $(NET)/lint/lint.vlt
	@printf 'lint_off -rule UNUSEDSIGNAL -file "*/command_executor.sv" -match "*product_low*"\n' >> $(NET)/lint/lint.vlt
	@printf 'lint_off -rule UNUSEDSIGNAL -file "*/response_builder.sv" -match "*message_data*"\n' >> $(NET)/lint/lint.vlt
	@printf 'lint_off -rule VARHIDDEN -file "*/mdio_master.sv" -match "*mdio*"\n' >> $(NET)/lint/lint.vlt
	$(USB_LINT) $(NET)/lint/lint.vlt $(NET_USB) $(NET_MODELS) --top-module usb_bridge > $(NET)/lint/lint.log 2>&1 || \
	  { cat $(NET)/lint/lint.log; echo "usb-lint: failed (verilator)"; exit 1; }
	@TMPDIR=/tmp yosys -q -l $(NET)/lint/slang.log -p "read_slang -v $(NET_CELLS) -v flow/ecp5_io_cells.v \
	  $(NET_USB) --top usb_bridge" > /dev/null || { echo "usb-lint: failed (read_slang)"; exit 1; }
	@grep -q 'Build succeeded: 0 errors, 0 warnings' $(NET)/lint/slang.log || \
	  { grep -iE 'warning|error' $(NET)/lint/slang.log; echo "usb-lint: failed (read_slang warnings)"; exit 1; }
	@sed 's/, \.ASYNC_RESET(1.b1))/)/' rtl/command_executor.sv > $(USB_LINT_PLANT)
	@! cmp -s rtl/command_executor.sv $(USB_LINT_PLANT) || { echo "usb-lint: failed (plant does not apply)"; exit 1; }
	@if $(USB_LINT) $(NET)/lint/lint.vlt $(filter-out rtl/command_executor.sv,$(NET_USB)) $(USB_LINT_PLANT) \
	    $(NET_MODELS) --top-module usb_bridge > $(NET)/lint/plant.log 2>&1; then \
	  echo "usb-lint: failed (synchronous report queue reset not caught)"; exit 1; fi
	@grep -q "Warning-SYNCASYNCNET: .*'reset'" $(NET)/lint/plant.log || \
	  { cat $(NET)/lint/plant.log; echo "usb-lint: failed (planted copy rejected without SYNCASYNCNET)"; exit 1; }
	@echo "usb-lint: passed, planted synchronous report queue reset rejected with SYNCASYNCNET"

CI_TESTS += usb-lint

# The same rule over the whole card. Every file of rtl/ is read and no top is named, so a
# module that card_top does not reach is a second top (MULTITOP) and fails the lint. The
# two plants put back a synchronous reset on reset_core (drain multiplier) and the
# synchronous read of source_reset in cdc_pulse (reset_usb and port B's reset_local), and each
# must be rejected with SYNCASYNCNET on those nets. sram_port's zeroize_core and card_top's
# zeroize_ref, levels and not domain resets, are the nets whose findings are waived in
# their sources.
CARD_LINT_RTL = rtl/card_pkg.sv $(filter-out rtl/card_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv))) \
  $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CARD_LINT_WORK := $(NET)/card_lint
CARD_LINT := verilator --lint-only -Wall --timescale 1ns/1ps $(CARD_LINT_WORK)/lint.vlt
CARD_LINT_WAIVED := rtl/card_top.sv rtl/sram_port.sv
CARD_LINT_DRAIN := $(CARD_LINT_WORK)/drain/drain_multiplier.sv
CARD_LINT_PULSE := $(CARD_LINT_WORK)/pulse/cdc_pulse.sv

# $(1) plant name, $(2) log; passes only if every net of $(3) is reported
card-lint-caught = for net in $(3); do grep -q "Warning-SYNCASYNCNET: .*'card_top.$$net'" $(2) || \
  { cat $(2); echo "card-lint: failed (plant $(1) not rejected with SYNCASYNCNET on $$net)"; exit 1; }; done

.PHONY: card-lint

card-lint:
	@mkdir -p $(CARD_LINT_WORK)/drain $(CARD_LINT_WORK)/pulse
	@printf '`verilator_config\n' > $(CARD_LINT_WORK)/lint.vlt
	@for rule in PINCONNECTEMPTY PROCASSINIT UNUSEDPARAM UNUSEDSIGNAL; do \
	  printf 'lint_off -rule %s\n' $$rule >> $(CARD_LINT_WORK)/lint.vlt; \
	done
	@for rule in BLKSEQ DECLFILENAME ZERODLY; do \
	  printf 'lint_off -rule %s -file "*/ecp5_%s"\n' $$rule io_models.sv $$rule models.sv >> $(CARD_LINT_WORK)/lint.vlt; \
	done
	@printf 'lint_off -rule PINMISSING -file "*/clock_reset.sv"\n' >> $(CARD_LINT_WORK)/lint.vlt
	@printf 'lint_off -rule PINMISSING -file "*/card_top.sv" -match "*emit_busy*"\n' >> $(CARD_LINT_WORK)/lint.vlt
	@printf 'lint_off -rule WIDTHTRUNC -file "*/card_top.sv" -match "*_dropped*"\n' >> $(CARD_LINT_WORK)/lint.vlt
	@printf 'lint_off -rule VARHIDDEN -file "*/mdio_master.sv" -match "*mdio*"\n' >> $(CARD_LINT_WORK)/lint.vlt
	@waived=$$(grep -l 'lint_off SYNCASYNCNET' $(CARD_LINT_RTL) | tr '\n' ' '); \
	  [ "$$waived" = "$(CARD_LINT_WAIVED) " ] || \
	  { echo "card-lint: failed (SYNCASYNCNET waived in $${waived:-no file}, expected $(CARD_LINT_WAIVED))"; exit 1; }
	@$(CARD_LINT) $(CARD_LINT_RTL) $(NET_MODELS) > $(CARD_LINT_WORK)/lint.log 2>&1 || \
	  { cat $(CARD_LINT_WORK)/lint.log; echo "card-lint: failed (verilator)"; exit 1; }
	@grep -q 'Verilator: Built from' $(CARD_LINT_WORK)/lint.log || \
	  { cat $(CARD_LINT_WORK)/lint.log; echo "card-lint: failed (no verilator report)"; exit 1; }
	@perl -0pe 's/posedge clk or posedge reset\)(\n    if \(reset\)\n      result_credit)/posedge clk)$$1/' \
	  rtl/drain_multiplier.sv > $(CARD_LINT_DRAIN)
	@sed 's/^    if (source_pulse && source_open)$$/    if (source_pulse \&\& !source_reset)/' rtl/cdc_pulse.sv > $(CARD_LINT_PULSE)
	@! cmp -s rtl/drain_multiplier.sv $(CARD_LINT_DRAIN) || { echo "card-lint: failed (plant drain does not apply)"; exit 1; }
	@! cmp -s rtl/cdc_pulse.sv $(CARD_LINT_PULSE) || { echo "card-lint: failed (plant pulse does not apply)"; exit 1; }
	@! $(CARD_LINT) $(subst rtl/drain_multiplier.sv,$(CARD_LINT_DRAIN),$(CARD_LINT_RTL)) $(NET_MODELS) \
	  > $(CARD_LINT_WORK)/plant_drain.log 2>&1 || { echo "card-lint: failed (plant drain not caught)"; exit 1; }
	@$(call card-lint-caught,drain,$(CARD_LINT_WORK)/plant_drain.log,reset_core)
	@! $(CARD_LINT) $(subst rtl/cdc_pulse.sv,$(CARD_LINT_PULSE),$(CARD_LINT_RTL)) $(NET_MODELS) \
	  > $(CARD_LINT_WORK)/plant_pulse.log 2>&1 || { echo "card-lint: failed (plant pulse not caught)"; exit 1; }
	@$(call card-lint-caught,pulse,$(CARD_LINT_WORK)/plant_pulse.log,reset_usb key_sender.reset_local)
	@echo "card-lint: passed, planted synchronous resets rejected with SYNCASYNCNET on reset_core, reset_usb and key_sender.reset_local"

CI_TESTS += card-lint

# Out-of-context timing of each unit. An I/O cell register or input delay can only be
# placed next to its pin, so the attribute is dropped here, the input delays are
# bypassed and the registers go to the fabric.
NET_OOC := $(NET)/ooc
NET_CELLS = $(shell yosys-config --datdir)/ecp5/cells_bb.v
NET_SEED ?= 1
NET_NEXTPNR := nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --seed $(NET_SEED)

define net_ooc
	@mkdir -p $(NET_OOC)
	printf '%s\n' $(foreach c,$(4),'ctx.addClock("$(word 1,$(subst :, ,$(c)))", $(word 2,$(subst :, ,$(c))))') > $(NET_OOC)/$(1).py
	TMPDIR=/tmp yosys -q -l $(NET_OOC)/$(1)_synth.log -p "read_slang -v $(NET_CELLS) -v flow/ecp5_io_cells.v \
	  $(2) --top $(3); synth_ecp5 -nowidelut -top $(word 1,$(3)); techmap -map flow/ooc_delay_bypass.v; \
	  setattr -unset syn_useioff; opt_clean; \
	  write_json $(NET_OOC)/$(1).json"
	$(NET_NEXTPNR) --json $(NET_OOC)/$(1).json --pre-pack $(NET_OOC)/$(1).py \
	  --report $(NET_OOC)/$(1)_report.json --log $(NET_OOC)/$(1)_pnr.log > /dev/null 2>&1 || true
	@for c in $(4); do \
	  clock=$${c%%:*}; target=$${c##*:}; \
	  found=$$(grep "Max frequency for clock *'$$clock'" $(NET_OOC)/$(1)_pnr.log | tail -1 \
	    | sed -E 's/.*: ([0-9.]+) MHz.*/\1/'); \
	  if [ -z "$$found" ]; then echo "$(1) $$clock: no figure in the log"; exit 1; fi; \
	  echo "$(1) $$clock: $$found MHz (target $$target MHz)"; \
	  awk -v f=$$found -v t=$$target 'BEGIN { exit !(f >= t) }' || exit 1; \
	done
endef

net-timing:
	$(call net_ooc,key_frame_rx,$(NET_COMMON) rtl/key_frame_rx.sv,key_frame_rx,clk_rx:166 clk:120)
	$(call net_ooc,key_frame_tx_reports,$(NET_COMMON) rtl/frame_serializer.sv rtl/key_frame_tx.sv,key_frame_tx -G MODE=0,clk:166 clk_core:120)
	$(call net_ooc,key_frame_tx_emitter,$(NET_COMMON) rtl/frame_serializer.sv rtl/key_frame_tx.sv,key_frame_tx -G MODE=1,clk:166 clk_core:120)
	$(call net_ooc,usb_bridge,$(NET_USB),usb_bridge,usb_clk:80 clk:120)

FULL_TESTS += net-timing

# The key ports, the USB bridge and both SRAM controllers on their card pins. Every pin
# register must be in its I/O cell. Each bad case edits the synthesized netlist with its
# yosys script or the LPF with its sed script, and must be rejected with every message
# of its expect file.
NETIO := $(BUILD)/netio
NETIO_CASES := tests/cases/netio
NETIO_SOURCES := $(NET_COMMON) rtl/clock_reset.sv rtl/rgmii_rx.sv rtl/rgmii_tx.sv rtl/usb_fifo_phy.sv \
  rtl/command_parser.sv rtl/response_builder.sv rtl/mdio_master.sv rtl/lutram_fifo.sv rtl/command_executor.sv \
  rtl/usb_bridge.sv rtl/sram_wipe.sv rtl/sram_port.sv rtl/sram_dq_pin.sv rtl/sram_pins.sv \
  rtl/sram_controller.sv $(NETIO_CASES)/net_io_top.sv
NETIO_BAD := $(sort $(patsubst %/expect,%,$(wildcard $(NETIO_CASES)/*/expect)))
NETIO_LPF := constraints/card.lpf
NETIO_NEXTPNR := nextpnr-ecp5 --85k --package CABGA381 --speed 8

.PHONY: net-io-packing net-io-routed

$(NETIO)/net_io_top.json: $(NETIO_SOURCES) flow/ecp5_io_cells.v
	@mkdir -p $(NETIO)
	TMPDIR=/tmp yosys -q -l $(NETIO)/synth.log -p "read_slang -v $(NET_CELLS) -v flow/ecp5_io_cells.v \
	  $(NETIO_SOURCES) --top net_io_top; synth_ecp5 -nowidelut -top net_io_top -json $@"

net-io-packing: $(NETIO)/net_io_top.json
	@rm -rf $(NETIO)/packed.json $(NETIO)/cases; mkdir -p $(NETIO)/cases; status=0; \
	$(NETIO_NEXTPNR) --json $< --lpf $(NETIO_LPF) --pack-only --write $(NETIO)/packed.json \
	  --log $(NETIO)/pack.log > /dev/null 2>&1; \
	python3 $(NETIO_CASES)/check_io_cells.py $(NETIO)/packed.json $(NETIO)/pack.log --name net_io_top || status=1; \
	for case in $(NETIO_BAD); do \
	  name=$$(basename $$case); work=$(NETIO)/cases/$$name; mkdir -p $$work; \
	  cp $< $$work/bad.json; cp $(NETIO_LPF) $$work/card.lpf; \
	  if [ -f $$case/edit.ys ] && ! TMPDIR=/tmp yosys -q -l $$work/edit.log \
	      -p "read_json $<; script $$case/edit.ys; write_json $$work/bad.json" > /dev/null 2>&1; then \
	    tail -n 3 $$work/edit.log; echo "$$name: edit does not apply"; status=1; continue; \
	  fi; \
	  if [ -f $$case/edit.py ] && ! python3 $$case/edit.py $< $$work/bad.json > $$work/edit.log 2>&1; then \
	    tail -n 3 $$work/edit.log; echo "$$name: edit does not apply"; status=1; continue; \
	  fi; \
	  if [ -f $$case/card.lpf.sed ]; then \
	    sed -f $$case/card.lpf.sed $(NETIO_LPF) > $$work/card.lpf; \
	    if cmp -s $(NETIO_LPF) $$work/card.lpf; then echo "$$name: card.lpf.sed changes nothing"; status=1; continue; fi; \
	  fi; \
	  $(NETIO_NEXTPNR) --json $$work/bad.json --lpf $$work/card.lpf --pack-only --write $$work/packed.json \
	    --log $$work/pack.log > /dev/null 2>&1; \
	  if python3 $(NETIO_CASES)/check_io_cells.py $$work/packed.json $$work/pack.log --name $$name > $$work/check.log; then \
	    echo "$$name: not caught"; status=1; continue; \
	  fi; \
	  while read -r message; do \
	    if grep -qF -- "$$message" $$work/check.log; then echo "$$name: rejected, $$message"; \
	    else cat $$work/check.log; echo "$$name: rejected without the message: $$message"; status=1; fi; \
	  done < $$case/expect; \
	done; \
	if [ $$status = 0 ]; then echo "net-io-packing: passed"; else echo "net-io-packing: failed (see above)"; fi; \
	exit $$status

CI_TESTS += net-io-packing

# the same check on the routed netlist, with the route from each capture register to
# the fabric, which nextpnr does not time
net-io-routed: $(NETIO)/net_io_top.json
	@rm -f $(NETIO)/routed.json; status=0; \
	$(NETIO_NEXTPNR) --json $< --lpf $(NETIO_LPF) --placer static --seed 1 --write $(NETIO)/routed.json \
	  --report $(NETIO)/report.json \
	  --post-route $(NETIO_CASES)/route_probe.py --log $(NETIO)/pnr.log > $(NETIO)/probe.txt 2>&1; \
	grep -E "Max frequency" $(NETIO)/pnr.log | tail -n 6; \
	python3 $(NETIO_CASES)/check_io_cells.py $(NETIO)/routed.json $(NETIO)/pnr.log --probe $(NETIO)/probe.txt \
	  --name routed || status=1; \
	sed '/^capture A10 /s/: [0-9.]* ns$$/: 15.000 ns/' $(NETIO)/probe.txt > $(NETIO)/probe_slow.txt; \
	if python3 $(NETIO_CASES)/check_io_cells.py $(NETIO)/routed.json $(NETIO)/pnr.log --probe $(NETIO)/probe_slow.txt \
	    --name slow_capture > $(NETIO)/slow_capture.log; then echo "slow_capture: not caught"; status=1; \
	elif grep -F "usb_data[0]: 15.000 ns from the capture register" $(NETIO)/slow_capture.log; then :; \
	else cat $(NETIO)/slow_capture.log; echo "slow_capture: rejected without the expected message"; status=1; fi; \
	if [ $$status = 0 ]; then echo "net-io-routed: passed"; else echo "net-io-routed: failed (see above)"; fi; \
	exit $$status

FULL_TESTS += net-io-routed

# Every path between an I/O register and the fabric on the routed card, against the
# bounds of the pin plan, with every SRAM DQ input register on a full-period path. The
# excerpts hold a few I/O cells of a routed card with their paths, io_excerpt_over one
# SRAM1 read capture on the falling edge that the route left over its bound. That one
# and each bad copy of the good excerpt must be rejected with its message. Both were
# written from seed 1 of the card by tests/cases/flow/make_io_excerpt.py <sdf> <routed>
# <name>, io_excerpt with the ports sram0_dq[0] sram1_address[0] rgmii_a_rxd[0] phy_mdc
# from the card with usb_pll, and io_excerpt_over with sram1_dq[23]
# from the card before it.
IO_PATHS := python3 flow/check_io_paths.py --domains flow/clock_domains.csv --budget doc/pin_plan.rst \
  --expect 'sram[01]_dq\[[0-9]+\]=clk_mem full period'
IO_EXCERPT := tests/cases/flow/io_excerpt
IO_WORK := $(NET)/io_paths

.PHONY: io-paths-checks io-paths-release

io-paths-checks:
	@rm -rf $(IO_WORK); mkdir -p $(IO_WORK)
	$(IO_PATHS) --sdf $(IO_EXCERPT).sdf --routed $(IO_EXCERPT).json --all > $(IO_WORK)/good.txt \
	  || { cat $(IO_WORK)/good.txt; exit 1; }
	cat $(IO_WORK)/good.txt
	grep -E "^sram0_dq\[0\] +in INFF +clk_mem full period" $(IO_WORK)/good.txt
	sed -E '/IOL\/INFF sram0\.port\./s/\([0-9:]+\) \([0-9:]+\)\)$$/(7500:7500:7500) (7500:7500:7500))/' \
	  $(IO_EXCERPT).sdf > $(IO_WORK)/slow.sdf
	! cmp -s $(IO_EXCERPT).sdf $(IO_WORK)/slow.sdf
	! $(IO_PATHS) --sdf $(IO_WORK)/slow.sdf --routed $(IO_EXCERPT).json > $(IO_WORK)/slow.txt
	grep -E "^sram0_dq\[0\] +in INFF +clk_mem full period .*over bound$$" $(IO_WORK)/slow.txt
	python3 -c "import json, sys; d = json.load(open(sys.argv[1])); m = next(iter(d['modules'].values())); \
	  [c['parameters'].update(CLKIMUX='INV') for n, c in m['cells'].items() if c['type'] == 'IOLOGIC' and 'dq[0]' in n]; \
	  json.dump(d, open(sys.argv[2], 'w'))" $(IO_EXCERPT).json $(IO_WORK)/falling.json
	! cmp -s $(IO_EXCERPT).json $(IO_WORK)/falling.json
	! $(IO_PATHS) --sdf $(IO_EXCERPT).sdf --routed $(IO_WORK)/falling.json > $(IO_WORK)/falling.txt
	grep -E "^check_io_paths: sram0_dq\[0\] in INFF: clk_mem half period, expected clk_mem full period$$" $(IO_WORK)/falling.txt
	! $(IO_PATHS) --sdf $(IO_EXCERPT).sdf --routed $(IO_EXCERPT).json --expect 'sram2_dq.*=clk_mem full period' \
	  > $(IO_WORK)/unmatched.txt
	grep "expectation sram2_dq.\*=clk_mem full period: no input register path matches" $(IO_WORK)/unmatched.txt
	sed '0,/(TIMINGCHECK/s//(TIMINGCHECK\n      (RECREM (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))/' \
	  $(IO_EXCERPT).sdf > $(IO_WORK)/unparsed.sdf
	! $(IO_PATHS) --sdf $(IO_WORK)/unparsed.sdf --routed $(IO_EXCERPT).json > $(IO_WORK)/unparsed.txt
	grep "unparsed SDF entry: (RECREM" $(IO_WORK)/unparsed.txt
	! $(IO_PATHS) --sdf $(IO_EXCERPT)_over.sdf --routed $(IO_EXCERPT)_over.json > $(IO_WORK)/over.txt
	cat $(IO_WORK)/over.txt
	grep -E "^sram1_dq\[23\] +in INFF +clk_mem half period .*over bound$$" $(IO_WORK)/over.txt
	! $(IO_PATHS) --sdf $(IO_EXCERPT).sdf --routed $(IO_WORK)/missing.json > $(IO_WORK)/missing.txt
	grep "cannot read" $(IO_WORK)/missing.txt
	grep -v "^clk_mem  " doc/pin_plan.rst > $(IO_WORK)/no_mem.rst
	! $(IO_PATHS) --sdf $(IO_EXCERPT).sdf --routed $(IO_EXCERPT).json --budget $(IO_WORK)/no_mem.rst > $(IO_WORK)/no_mem.txt
	grep "clk_mem has no row" $(IO_WORK)/no_mem.txt
	@echo "io-paths-checks: passed"

CI_TESTS += io-paths-checks

# the release rule of the clocks: the committed seed (the first) and one other must pass
io-paths-release:
	@met=""; for seed in $(RELEASE_SEEDS); do echo "seed $$seed:"; \
	  if $(IO_PATHS) --sdf $(FLOW)/card_$$seed.sdf --routed $(FLOW)/routed_$$seed.json --all > $(FLOW)/io_paths_$$seed.txt; \
	  then met="$$met $$seed"; fi; head -n 11 $(FLOW)/io_paths_$$seed.txt; tail -n 8 $(FLOW)/io_paths_$$seed.txt; done; \
	first=$(firstword $(RELEASE_SEEDS)); others=$$(echo $$met | tr ' ' '\n' | grep -cvx "$$first"); \
	echo "I/O register paths met on seeds:$${met:- none}"; \
	case " $$met " in *" $$first "*) [ $$others -ge 1 ] && echo "io-paths-release: passed" && exit 0;; esac; \
	echo "io-paths-release: failed (the committed seed $$first and one other must meet)"; exit 1
