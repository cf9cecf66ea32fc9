# Layout targets of both levels

TARGETS_PART_ODB ?= build/part-eco/results/asap7/brt_part/base/6_final.odb
TARGETS_TOP_ODB ?= build/top-eco/results/asap7/brt_top/base/6_final.odb
TARGETS_WORK ?= build/targets
TARGETS_SELFTEST_LEVELS ?= part top
TARGETS_CHECK = openroad -exit -no_init -no_splash -threads 4 tests/targets.tcl

.PHONY: check-targets-part check-targets-top check-targets-selftest
check-targets-part:
	TARGETS_LEVEL=part TARGETS_ODB=$(TARGETS_PART_ODB) $(TARGETS_CHECK)

check-targets-top:
	TARGETS_LEVEL=top TARGETS_ODB=$(TARGETS_TOP_ODB) $(TARGETS_CHECK)

# Each case spoils a level's database in one way. It counts as detected when
# the check misses the expected target on the spoiled copy but not on the
# database itself, so that a base which already misses a target shows up.
check-targets-selftest:
	@mkdir -p $(TARGETS_WORK)/selftest
	@failed=0; \
	for level in $(TARGETS_SELFTEST_LEVELS); do \
	  case $$level in \
	    part) odb=$(TARGETS_PART_ODB) ;; \
	    top) odb=$(TARGETS_TOP_ODB) ;; \
	    *) echo "selftest: unknown level $$level"; failed=1; continue ;; \
	  esac; \
	  if [ ! -f "$$odb" ]; then \
	    echo "selftest: $$level database $$odb is missing"; failed=1; continue; \
	  fi; \
	  base=$(TARGETS_WORK)/selftest/$$level.base.log; \
	  echo "selftest: measuring $$odb"; \
	  TARGETS_LEVEL=$$level TARGETS_ODB=$$odb $(TARGETS_CHECK) > $$base 2>&1; \
	  echo "selftest: $$level base has $$(grep -c '^MISS' $$base) misses"; \
	  cases=$$(ls tests/cases/targets_$${level}_*.tcl 2>/dev/null); \
	  if [ -z "$$cases" ]; then \
	    echo "selftest: no cases for $$level"; failed=1; continue; \
	  fi; \
	  for case in $$cases; do \
	    name=$$(basename $$case .tcl); \
	    log=$(TARGETS_WORK)/selftest/$$name.log; \
	    spoiled=$(TARGETS_WORK)/selftest/$$name.odb; \
	    expected=$$(sed -n 's/^# Expected miss: //p' $$case); \
	    echo "selftest: $$name"; \
	    PART_ODB=$$odb PART_CASE=$$case PART_CASE_ODB=$$spoiled \
	      openroad -exit -no_init -no_splash tests/spoil.tcl > $$log.spoil 2>&1 \
	      || { echo "selftest: $$name could not be prepared, see $$log.spoil"; failed=1; rm -f $$spoiled; continue; }; \
	    TARGETS_LEVEL=$$level TARGETS_ODB=$$spoiled $(TARGETS_CHECK) > $$log 2>&1; \
	    status=$$?; \
	    rm -f $$spoiled; \
	    if [ -z "$$expected" ]; then \
	      echo "selftest: $$name names no expected miss"; failed=1; \
	    elif [ $$status -eq 0 ] || ! grep -q "^MISS $$expected" $$log; then \
	      echo "selftest: $$name NOT detected (exit $$status)"; failed=1; \
	    elif grep -q "^MISS $$expected" $$base; then \
	      echo "selftest: $$name not told apart, the base misses $$expected as well"; failed=1; \
	    else \
	      echo "selftest: $$name detected ($$expected)"; \
	    fi; \
	  done; \
	done; \
	exit $$failed
