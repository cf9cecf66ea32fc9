# Scan-shift simulation

SCAN_SHIFT = python3 tests/scan_shift.py
SCAN_SHIFT_WORK ?= build/scan_shift

# Netlists and the stitch reports of the runs that wrote them
SCAN_PART_NETLIST ?= build/part-eco/results/asap7/brt_part/base/6_final.v
SCAN_TOP_NETLIST ?= build/top-eco/results/asap7/brt_top/base/6_final.v
SCAN_PART_STITCH_LOG ?= build/part/logs/asap7/brt_part/base/3_3_place_gp.log
SCAN_TOP_STITCH_LOG ?= build/top/logs/asap7/brt_top/base/3_3_place_gp.log

# Database that the bad inputs spoil
SCAN_SELFTEST_ODB ?= build/part-eco/results/asap7/brt_part/base/6_final.odb

.PHONY: check-scan-part check-scan-top check-scan-selftest
check-scan-part:
	$(SCAN_SHIFT) check --level part --netlist $(SCAN_PART_NETLIST) \
	  --stitch-log $(SCAN_PART_STITCH_LOG) --work $(SCAN_SHIFT_WORK)/part

# The partition is a macro in the top's netlist, so its own netlist is read with it
check-scan-top:
	$(SCAN_SHIFT) check --level top --netlist $(SCAN_TOP_NETLIST) --part-netlist $(SCAN_PART_NETLIST) \
	  --stitch-log $(SCAN_TOP_STITCH_LOG) --part-stitch-log $(SCAN_PART_STITCH_LOG) --work $(SCAN_SHIFT_WORK)/top

check-scan-selftest:
	$(SCAN_SHIFT) selftest --odb $(SCAN_SELFTEST_ODB) --stitch-log $(SCAN_PART_STITCH_LOG) \
	  --work $(SCAN_SHIFT_WORK)/selftest
