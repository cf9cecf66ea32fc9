# Four-state reset check
.PHONY: check-xprop check-xprop-selftest
check-xprop:
	python3 tests/xcheck.py --out build/xcheck

# Each bad input in tests/cases/xcheck_*.sv must fail the check
check-xprop-selftest:
	python3 tests/xcheck.py --selftest --out build/xcheck

# Metal spacing deck on its bad and clean layouts
.PHONY: check-drc-spacing-selftest
check-drc-spacing-selftest:
	python3 tests/drc_spacing_selftest.py
