# four-state reset check in Icarus
.PHONY: xcheck
xcheck:
	python3 tests/xcheck/xcheck.py --work build/xcheck
