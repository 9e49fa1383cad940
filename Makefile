BUILD ?= build
CI_TESTS :=
FULL_TESTS :=
TEST_PREPARE :=
TEST_BACKGROUND :=
TEST_AFTER_BACKGROUND :=
FULL_PREPARE :=
FULL_BACKGROUND :=

.PHONY: all test full full-shared

all: test

include $(sort $(wildcard mk/*.mk))

# builds that several full tests of other fragments share
FULL_PREPARE += synth $(SEQUENCER_SIM) $(SEQUENCER_CONTROLLER_SIM) $(SEQUENCER_PLANTED_SIM) \
  $(CONTROL_BUILD)/zeroize/Vzeroize_tb

# Shared builds first, so that parallel tests do not build them at once. The builds of
# TEST_BACKGROUND run beside the tests, and the tests of TEST_AFTER_BACKGROUND wait for them.
TEST_ENVIRONMENT = TEST_BACKGROUND="$(TEST_BACKGROUND)" TEST_AFTER_BACKGROUND="$(TEST_AFTER_BACKGROUND)"

test:
	$(if $(TEST_PREPARE),-$(MAKE) --no-print-directory -k $(TEST_PREPARE))
	$(TEST_ENVIRONMENT) python3 tests/run_tests.py $(CI_TESTS)

# the longest runs start first; the thirty-block run takes hours, so no test is cut at 15 min
FULL_FIRST := top-full-rate top-full-block release-flow top-coverage

# A full run also makes FULL_PREPARE before the tests and FULL_BACKGROUND beside them, with
# the tests of TEST_AFTER_BACKGROUND waiting for both background lists.
FULL_ENVIRONMENT = TEST_BACKGROUND="$(TEST_BACKGROUND) $(FULL_BACKGROUND)" \
  TEST_AFTER_BACKGROUND="$(TEST_AFTER_BACKGROUND)"

full: full-shared
	$(if $(TEST_PREPARE)$(FULL_PREPARE),-$(MAKE) --no-print-directory -k $(TEST_PREPARE) $(FULL_PREPARE))
	TEST_TIMEOUT=$${TEST_TIMEOUT:-43200} $(FULL_ENVIRONMENT) python3 tests/run_tests.py $(filter $(FULL_FIRST),$(FULL_TESTS)) \
	  $(filter-out $(FULL_FIRST),$(FULL_TESTS))

# Two makes of one target at once write the same files, so a target that two full tests
# would make must be made before them (FULL_PREPARE), or by the background build with both
# tests waiting for it. The same holds for a target of a background build and a full test
# that does not wait. A dry run of each test lists the targets that it would make.
FULL_DRY = $(BUILD)/full_dry

full-dry = $(MAKE) --no-print-directory -n --trace $(1) > $(FULL_DRY)/$(2).log 2>&1 || \
  { tail -5 $(FULL_DRY)/$(2).log >&2; echo "full-shared: failed (dry run of $(2))" >&2; exit 1; }; \
  sed -n "s/.*update target '\([^']*\)'.*/\1/p" $(FULL_DRY)/$(2).log | sort -u > $(FULL_DRY)/$(2).txt

full-shared:
	@rm -rf $(FULL_DRY) && mkdir -p $(FULL_DRY)/tests
	@$(call full-dry,$(TEST_PREPARE) $(FULL_PREPARE),prepare)
	@$(call full-dry,$(TEST_BACKGROUND) $(FULL_BACKGROUND),background)
	@for test in $(FULL_TESTS); do \
	  $(call full-dry,$$test,tests/$$test); \
	  awk -v test=$$test '$$1 != test {print $$1, test}' $(FULL_DRY)/tests/$$test.txt; \
	done > $(FULL_DRY)/tests.txt
	@awk -v after=" $(TEST_AFTER_BACKGROUND) " ' \
	  FILENAME ~ /prepare.txt$$/ {prepared[$$1] = 1; next} \
	  FILENAME ~ /background.txt$$/ {background[$$1] = 1; next} \
	  !($$1 in prepared) {users[$$1] = users[$$1] " " $$2; count[$$1]++; \
	    if (index(after, " " $$2 " ") == 0) early[$$1] = 1} \
	  END {for (target in count) if ((target in background) ? (target in early) : count[target] > 1) \
	    {print target ":" users[target]; missing++} \
	    exit missing > 0}' $(FULL_DRY)/prepare.txt $(FULL_DRY)/background.txt $(FULL_DRY)/tests.txt \
	  > $(FULL_DRY)/unshared.txt; status=$$?; sort $(FULL_DRY)/unshared.txt; \
	  if [ $$status -eq 0 ]; then echo "full-shared: passed"; \
	  else echo "full-shared: failed ($$(wc -l < $(FULL_DRY)/unshared.txt) targets made by more than one test at once)"; exit 1; fi
