.PHONY: docs-check

CI_TESTS += docs-check

# every document parses without a docutils warning, and a malformed table is refused
docs-check:
	@python3 scripts/check_docs.py tests/cases/docs/bad_table.rst > /dev/null 2>&1 && \
	  { echo "docs-check: failed (malformed table not refused)"; exit 1; } || true
	@python3 scripts/check_docs.py doc/*.rst > $(BUILD)/docs-check.log 2>&1; status=$$?; \
	  cat $(BUILD)/docs-check.log; \
	  [ $$status -eq 0 ] && echo "docs-check: passed" || { echo "docs-check: failed"; exit 1; }
