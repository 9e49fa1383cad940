BUILD ?= build
CI_TESTS :=
FULL_TESTS :=
TEST_PREPARE :=

.PHONY: all test full

all: test

include $(sort $(wildcard mk/*.mk))

# shared builds first, so that parallel tests do not build them at once
test:
	$(if $(TEST_PREPARE),-$(MAKE) --no-print-directory -k $(TEST_PREPARE))
	python3 tests/run_tests.py $(CI_TESTS)

# the longest runs start first; the thirty-block run takes hours, so no test is cut at 15 min
FULL_FIRST := top-full-rate top-full-block release-flow top-coverage

full:
	$(if $(TEST_PREPARE),-$(MAKE) --no-print-directory -k $(TEST_PREPARE))
	TEST_TIMEOUT=$${TEST_TIMEOUT:-43200} python3 tests/run_tests.py $(filter $(FULL_FIRST),$(FULL_TESTS)) \
	  $(filter-out $(FULL_FIRST),$(FULL_TESTS))
