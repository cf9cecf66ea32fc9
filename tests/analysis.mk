# Analysis across the levels

ANALYSIS = build/analysis
ANALYSIS_TOP_RUN ?= build/signoff/brt_top
ANALYSIS_PART_RUN ?= build/signoff/brt_part
ANALYSIS_MODES ?= func shift
ANALYSIS_CORNERS ?= slow fast
ANALYSIS_POWER ?= $(ANALYSIS)/power
ANALYSIS_LOADS = full idle partial
FLAT_TIMING = FLAT_WORK=$(ANALYSIS)/flat sta -no_init -no_splash -threads 4 -exit tests/flat_timing.tcl

.PHONY: check-flat-timing check-clock-latency power-runs check-power-ratios check-ir check-analysis-selftest

# One sta session of a flat report for each mode and corner
# $(1) report, $(2) log lines to show, $(3) line that a finished log holds,
# $(4) what that line is
define flat_sessions
mkdir -p $(ANALYSIS)/$(1); \
failed=0; \
for mode in $(ANALYSIS_MODES); do \
  for corner in $(ANALYSIS_CORNERS); do \
    log=$(ANALYSIS)/$(1)/$$mode-$$corner.log; \
    echo "$(1): $$mode at $$corner, log in $$log"; \
    FLAT_REPORT=$(1) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_TOP_RUN=$(ANALYSIS_TOP_RUN) \
      FLAT_PART_RUN=$(ANALYSIS_PART_RUN) $(FLAT_TIMING) > $$log 2>&1 || failed=1; \
    grep -E '$(2)' $$log; \
    grep -Eq '$(3)' $$log || { echo "$(1): $$mode at $$corner gave no $(4)"; failed=1; }; \
  done; \
done; \
if [ $$failed -ne 0 ]; then echo "$(1): FAIL"; exit 1; fi; \
echo "$(1): PASS in every mode and corner"
endef

# Flat timing
check-flat-timing:
	@$(call flat_sessions,flat,^(FAIL|RESULT|flat .*: (setup|hold) WNS|  +-?[0-9.]+ ps ),^RESULT,result)

# Clock insertion delay and skew of each level and of both together
check-clock-latency:
	@$(call flat_sessions,latency,^(FAIL|RESULT|latency .*: (insertion|arrival)|  ),^  clock +level +registers,table)

# Power of both levels under each load, from signoff's own power check
# The three loads of a level run side by side. The partition goes first.
# Each top run names the partition's run of its own load; the power check
# counts no partition power from such a report, so every top run gives the
# top's own cells and RAMs, and the ratios and the hand-off table add the
# four partitions' runs of the same load. The sign-off run's report, the
# default, would put the partitions' workload power into every load.
power-runs:
	@mkdir -p $(ANALYSIS_POWER)
	@failed=0; \
	for level in part top; do \
	  for load in $(ANALYSIS_LOADS); do \
	    out=$(ANALYSIS_POWER)/$$level-$$load; \
	    extra=""; \
	    if [ $$level = top ]; then extra="-D part_report=$(ANALYSIS_POWER)/part-$$load/report.json"; fi; \
	    echo "power: brt_$$level at $$load load into $$out"; \
	    signoff run signoff/brt_$${level}_power.toml -D load=$$load $$extra --only power --out $$out \
	      > $$out.log 2>&1 & \
	  done; \
	  wait; \
	  for load in $(ANALYSIS_LOADS); do \
	    out=$(ANALYSIS_POWER)/$$level-$$load; \
	    grep -E '^(SIGNOFF|figures|(PASS|FAIL|ERROR) +power)' $$out.log || { echo "power: no verdict, see $$out.log"; failed=1; }; \
	    grep -q '^SIGNOFF PARTIAL' $$out.log || { echo "power: brt_$$level at $$load load did not finish, see $$out.log"; failed=1; }; \
	  done; \
	done; \
	exit $$failed

check-power-ratios:
	python3 tests/power_ratios.py $(ANALYSIS_POWER)

# Combined IR drop and the maps of both levels
check-ir:
	python3 tests/ir_combined.py --top $(ANALYSIS_TOP_RUN) --part $(ANALYSIS_PART_RUN) --out $(ANALYSIS)

# Each bad input in tests/cases/analysis_* must fail its check
# A case either damages linked copies of the real inputs (a Python script
# given the copies' folder) or is constraints of its own (an SDC). It counts
# as detected when its check fails for the stated reason and the real
# inputs do not fail for that reason.
SELFTEST = $(ANALYSIS)/selftest

# $(1) a run folder, $(2) the folder that gets its linked copy
define analysis_mirror
mkdir -p $(2); \
for entry in report.json layout parasitics power activity ir; do \
  if [ -e $(abspath $(1))/$$entry ]; then cp -rs $(abspath $(1))/$$entry $(2)/; fi; \
done
endef

# $(1) check, $(2) work folder, $(3) SDC
define analysis_check
case $(1) in \
  flat|latency) FLAT_REPORT=$(1) FLAT_MODE=func FLAT_CORNER=slow FLAT_TOP_RUN=$(2)/top FLAT_PART_RUN=$(2)/part FLAT_SDC=$(3) $(FLAT_TIMING) ;; \
  power) python3 tests/power_ratios.py $(2)/power ;; \
  ir) python3 tests/ir_combined.py --top $(2)/top --part $(2)/part --out $(2) ;; \
  bus) BUS_ODB=$(2)/top/layout/final.odb $(BUS_CHECK) ;; \
esac
endef

check-analysis-selftest:
	@rm -rf $(SELFTEST); mkdir -p $(SELFTEST)
	@failed=0; \
	for check in flat latency power ir bus; do \
	  base=$(SELFTEST)/$$check.base; \
	  echo "selftest: $$check on the real inputs"; \
	  $(call analysis_mirror,$(ANALYSIS_TOP_RUN),$$base/top); \
	  $(call analysis_mirror,$(ANALYSIS_PART_RUN),$$base/part); \
	  if [ $$check = power ]; then cp -rs $(abspath $(ANALYSIS_POWER)) $$base/power; fi; \
	  $(call analysis_check,$$check,$$base,flow/constraints/brt_top.sdc) > $$base.log 2>&1; \
	  echo "selftest: $$check base exits $$?, $$(grep -c '^FAIL' $$base.log) failures: $$(grep -m1 '^RESULT' $$base.log)"; \
	done; \
	for case in tests/cases/analysis_*; do \
	  name=$$(basename $$case); name=$${name%.*}; \
	  check=$$(echo $$name | cut -d_ -f2); \
	  expected=$$(sed -n 's/^# Expected failure: //p' $$case); \
	  work=$(SELFTEST)/$$name; \
	  echo "selftest: $$name"; \
	  $(call analysis_mirror,$(ANALYSIS_TOP_RUN),$$work/top); \
	  $(call analysis_mirror,$(ANALYSIS_PART_RUN),$$work/part); \
	  if [ $$check = power ]; then cp -rs $(abspath $(ANALYSIS_POWER)) $$work/power; fi; \
	  sdc=flow/constraints/brt_top.sdc; \
	  case $$case in \
	    *.py) python3 $$case $$work > $$work.prepare.log 2>&1 \
	            || { echo "selftest: $$name could not be prepared, see $$work.prepare.log"; failed=1; continue; } ;; \
	    *.sdc) sdc=$$case ;; \
	  esac; \
	  $(call analysis_check,$$check,$$work,$$sdc) > $$work.log 2>&1; \
	  status=$$?; \
	  if [ -z "$$expected" ]; then \
	    echo "selftest: $$name names no expected failure"; failed=1; \
	  elif [ $$status -eq 0 ] || ! grep -q "^FAIL $$expected" $$work.log; then \
	    echo "selftest: $$name NOT detected (exit $$status)"; failed=1; \
	  elif grep -q "^FAIL $$expected" $(SELFTEST)/$$check.base.log; then \
	    echo "selftest: $$name not told apart, the real inputs fail with $$expected as well"; failed=1; \
	  else \
	    echo "selftest: $$name detected: $$(grep -m1 "^FAIL $$expected" $$work.log)"; \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "selftest: FAIL"; exit 1; fi; \
	echo "selftest: every bad input detected"

# Through-bus layers, from the top's detailed routes or its guides
BUS_ODB ?= $(ANALYSIS_TOP_RUN)/layout/final.odb
BUS_WORK = $(ANALYSIS)/bus
BUS_CHECK = timeout 1800 openroad -no_init -no_splash -threads 4 -exit tests/bus_layers.tcl

.PHONY: check-bus-layers
check-bus-layers:
	@mkdir -p $(BUS_WORK)
	@log=$(BUS_WORK)/check.log; \
	echo "bus: checking $(BUS_ODB), log in $$log"; \
	BUS_ODB=$(BUS_ODB) $(BUS_CHECK) > $$log 2>&1; \
	status=$$?; \
	grep -v '^\[INFO' $$log; \
	if ! grep -q '^RESULT' $$log; then echo "bus: no result (exit $$status)"; exit 1; fi; \
	exit $$status

# Cells and power by class and by unit
CLASSES_PART_NETLIST ?= build/part-eco/results/asap7/brt_part/base/6_final.v
CLASSES_TOP_NETLIST ?= build/top-eco/results/asap7/brt_top/base/6_final.v
CLASSES_WORK ?= $(ANALYSIS)/classes
CLASSES_REPORT = python3 tests/classes.py --part $(CLASSES_PART_NETLIST) --top $(CLASSES_TOP_NETLIST)

.PHONY: report-classes check-classes-selftest
report-classes:
	$(CLASSES_REPORT) --power $(ANALYSIS_POWER)

# Each bad input in tests/cases/classes_* must fail the report
# A case damages linked copies of the six power tables in the folder it is
# given. It counts as detected when the report fails for the stated reason
# and the real inputs do not fail for that reason.
check-classes-selftest:
	@rm -rf $(CLASSES_WORK); mkdir -p $(CLASSES_WORK)
	@base=$(CLASSES_WORK)/base.log; \
	echo "classes selftest: the real inputs, log in $$base"; \
	$(CLASSES_REPORT) --power $(ANALYSIS_POWER) > $$base 2>&1; \
	echo "classes selftest: real inputs exit $$?: $$(grep -m1 '^RESULT' $$base)"; \
	failed=0; \
	for case in tests/cases/classes_*.py; do \
	  name=$$(basename $$case .py); \
	  expected=$$(sed -n 's/^# Expected failure: //p' $$case); \
	  work=$(CLASSES_WORK)/$$name; \
	  echo "classes selftest: $$name"; \
	  for level in part top; do \
	    for load in $(ANALYSIS_LOADS); do \
	      mkdir -p $$work/power/$$level-$$load/power; \
	      ln -s $(abspath $(ANALYSIS_POWER))/$$level-$$load/power/instances.tsv $$work/power/$$level-$$load/power/; \
	    done; \
	  done; \
	  python3 $$case $$work > $$work.prepare.log 2>&1 \
	    || { echo "classes selftest: $$name could not be prepared, see $$work.prepare.log"; failed=1; continue; }; \
	  $(CLASSES_REPORT) --power $$work/power > $$work.log 2>&1; \
	  status=$$?; \
	  if [ -z "$$expected" ]; then \
	    echo "classes selftest: $$name names no expected failure"; failed=1; \
	  elif [ $$status -eq 0 ] || ! grep -q "^FAIL $$expected" $$work.log; then \
	    echo "classes selftest: $$name NOT detected (exit $$status)"; failed=1; \
	  elif grep -q "^FAIL $$expected" $$base; then \
	    echo "classes selftest: $$name not told apart, the real inputs fail with $$expected as well"; failed=1; \
	  else \
	    echo "classes selftest: $$name detected: $$(grep -m1 "^FAIL $$expected" $$work.log)"; \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "classes selftest: FAIL"; exit 1; fi; \
	echo "classes selftest: every bad input detected"
