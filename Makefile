BUILD ?= build
CI_TESTS :=
FULL_TESTS :=
TEST_PREPARE :=
TEST_BACKGROUND :=
TEST_AFTER_BACKGROUND :=

.PHONY: all test full

all: test

include $(sort $(wildcard mk/*.mk))

# Shared builds first, so that parallel tests do not build them at once. The builds of
# TEST_BACKGROUND run beside the tests, and the tests of TEST_AFTER_BACKGROUND wait for them.
TEST_ENVIRONMENT = TEST_BACKGROUND="$(TEST_BACKGROUND)" TEST_AFTER_BACKGROUND="$(TEST_AFTER_BACKGROUND)"

test:
	$(if $(TEST_PREPARE),-$(MAKE) --no-print-directory -k $(TEST_PREPARE))
	$(TEST_ENVIRONMENT) python3 tests/run_tests.py $(CI_TESTS)

# the longest runs start first; the thirty-block run takes hours, so no test is cut at 15 min
FULL_FIRST := top-full-rate top-full-block release-flow top-coverage

full:
	$(if $(TEST_PREPARE),-$(MAKE) --no-print-directory -k $(TEST_PREPARE))
	TEST_TIMEOUT=$${TEST_TIMEOUT:-43200} $(TEST_ENVIRONMENT) python3 tests/run_tests.py $(filter $(FULL_FIRST),$(FULL_TESTS)) \
	  $(filter-out $(FULL_FIRST),$(FULL_TESTS))
