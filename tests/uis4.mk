# Partition bench at CHECK_UIS 4
# Sign-off builds the partition with its default parameters, so this bench
# runs beside it. It fails unless every case prints its pass line.
UIS4_BUILD = build/uis4
UIS4_SOURCES = rtl/models/fakeram7_64x256.sv $(PART_RTL) tb/brt_part_uis4_tb.sv
UIS4_CASES = full:+col_every=1 alternate:+col_every=2

.PHONY: check-uis4
check-uis4:
	@mkdir -p $(UIS4_BUILD)
	@echo "uis4: building the bench in $(UIS4_BUILD)"
	@verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-TIMESCALEMOD \
	  --top-module brt_part_uis4_tb -Mdir $(UIS4_BUILD) -o brt_part_uis4_tb $(UIS4_SOURCES) \
	  > $(UIS4_BUILD)/build.log 2>&1 || { echo "uis4: build failed, see $(UIS4_BUILD)/build.log"; exit 1; }
	@failed=0; \
	for case in $(UIS4_CASES); do \
	  name=$${case%%:*}; \
	  echo "uis4: running $$name ($${case#*:})"; \
	  $(UIS4_BUILD)/brt_part_uis4_tb $${case#*:} > $(UIS4_BUILD)/$$name.log 2>&1; \
	  if grep -q '^BENCH PASS' $(UIS4_BUILD)/$$name.log; then \
	    echo "uis4: $$name passed"; \
	  else \
	    echo "uis4: $$name FAILED, see $(UIS4_BUILD)/$$name.log"; \
	    grep '^FAIL' $(UIS4_BUILD)/$$name.log | head -5; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
