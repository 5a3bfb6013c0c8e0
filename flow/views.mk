# ============================================================================
# views.mk : hand-off views and their checks
# ============================================================================

VIEWS_DB       ?= build/flow/6_final.odb
VIEWS_GDS      ?= $(VIEWS_DB:.odb=.gds)
VIEWS_DIR      ?= build/flow/views
VIEWS_ESTIMATE ?=
VIEWS_LOG       = $(VIEWS_DIR)/logs
VIEW            = $(VIEWS_DIR)/xfmr_engine

VIEWS_ENV = VIEWS_DB=$(abspath $(VIEWS_DB)) VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
            $(if $(VIEWS_ESTIMATE),VIEWS_ESTIMATE=$(VIEWS_ESTIMATE))

LAYOUT_VIEWS     = $(VIEW).v $(VIEW)_pg.v $(VIEW)_pin_order.txt $(VIEW).lef \
                   $(VIEW)_slow.spef $(VIEW)_fast.spef
CONSTRAINT_VIEWS = $(VIEW)_func.sdc $(VIEW)_shift.sdc
TIMING_VIEWS     = $(VIEW)_slow.lib $(VIEW)_fast.lib

VIEWS_SETTINGS = flow/settings.tcl flow/scripts/load.tcl

.PHONY: views check-views check-views-selftest check-abstract check-abstract-selftest abstract-cases

views: $(VIEW).gds $(LAYOUT_VIEWS) $(CONSTRAINT_VIEWS) $(TIMING_VIEWS)
	@ls -l $^

# The default database is written by the final stage. Make reads its date
# again after the stage, so the views follow only a real change.
ifeq ($(VIEWS_DB),build/flow/6_final.odb)
$(VIEWS_DB) $(VIEWS_GDS): final ;
endif

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

$(VIEW).gds: $(VIEWS_GDS)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# ----------------------------------------------------------------------------
# Netlists, pin order, abstract and parasitics
# ----------------------------------------------------------------------------

$(LAYOUT_VIEWS) &: $(VIEWS_DB) flow/scripts/views_layout.tcl $(VIEWS_SETTINGS)
	mkdir -p $(VIEWS_LOG)
	$(VIEWS_ENV) $(RUN_OPENROAD) -log $(VIEWS_LOG)/views_layout.log flow/scripts/views_layout.tcl

# ----------------------------------------------------------------------------
# Constraints, one session a mode
# ----------------------------------------------------------------------------

$(CONSTRAINT_VIEWS): $(VIEW)_%.sdc: constraints/xfmr_engine_%.sdc $(VIEW)_slow.spef $(VIEW)_fast.spef \
                                    flow/scripts/views_timing.tcl $(VIEWS_SETTINGS)
	mkdir -p $(VIEWS_LOG)
	$(VIEWS_ENV) VIEWS_MODE=$* $(RUN_OPENROAD) -log $(VIEWS_LOG)/views_sdc_$*.log flow/scripts/views_timing.tcl

# ----------------------------------------------------------------------------
# Liberty models, one session a corner
# ----------------------------------------------------------------------------

$(TIMING_VIEWS): $(VIEW)_%.lib: $(VIEW)_%.spef $(VIEW)_func.sdc flow/scripts/views_timing.tcl $(VIEWS_SETTINGS)
	mkdir -p $(VIEWS_LOG)
	$(VIEWS_ENV) VIEWS_CORNER=$* $(RUN_OPENROAD) -log $(VIEWS_LOG)/views_timing_$*.log flow/scripts/views_timing.tcl

# ----------------------------------------------------------------------------
# Liberty check
# ----------------------------------------------------------------------------

# Both models against the netlist's ports, and the slow model's link-port
# figures against a timing run of the database at the slow corner
check-views: $(TIMING_VIEWS) $(VIEW).v $(VIEW)_slow.spef $(VIEW)_func.sdc
	LIBERTY_SLOW=$(abspath $(VIEW)_slow.lib) LIBERTY_FAST=$(abspath $(VIEW)_fast.lib) \
	LIBERTY_NETLIST=$(abspath $(VIEW).v) LIBERTY_DB=$(abspath $(VIEWS_DB)) \
	LIBERTY_SPEF=$(abspath $(VIEW)_slow.spef) LIBERTY_SDC=$(abspath $(VIEW)_func.sdc) \
	LIBERTY_REFERENCE=$(abspath $(VIEWS_LOG))/liberty_reference.txt \
	  $(RUN_OPENROAD) -log $(VIEWS_LOG)/check_liberty.log flow/check_liberty.tcl

# As for the abstract, the good case must pass and the faulty one must fail
# with exactly the failures listed in its header. Both compare against the
# typed-in figures of the case instead of a timing run.
LIBERTY_CASE = tests/cases/liberty
LIBERTY_CASE_ENV = LIBERTY_NETLIST=$(CURDIR)/$(LIBERTY_CASE)/netlist.v \
                   LIBERTY_REFERENCE=$(CURDIR)/$(LIBERTY_CASE)/reference.txt \
                   LIBERTY_FAST=$(CURDIR)/$(LIBERTY_CASE)/good_fast.lib

check-views-selftest:
	mkdir -p $(VIEWS_LOG)
	$(LIBERTY_CASE_ENV) LIBERTY_SLOW=$(CURDIR)/$(LIBERTY_CASE)/good_slow.lib \
	  $(RUN_OPENROAD) -log $(VIEWS_LOG)/liberty_good.log flow/check_liberty.tcl
	grep -qx "check_liberty: passed" $(VIEWS_LOG)/liberty_good.log
	if $(LIBERTY_CASE_ENV) LIBERTY_SLOW=$(CURDIR)/$(LIBERTY_CASE)/bad_slow.lib \
	  $(RUN_OPENROAD) -log $(VIEWS_LOG)/liberty_bad.log flow/check_liberty.tcl; then \
	  echo "check-views-selftest: the faulty model passed"; exit 1; \
	fi
	@sed -n 's/^expect: //p' $(LIBERTY_CASE)/bad_slow.lib | sort > $(VIEWS_LOG)/liberty_bad.expected
	@sed -n 's/^FAIL //p' $(VIEWS_LOG)/liberty_bad.log | sort > $(VIEWS_LOG)/liberty_bad.found
	@grep -q "check_liberty: [0-9]* failures" $(VIEWS_LOG)/liberty_bad.log
	@if diff $(VIEWS_LOG)/liberty_bad.expected $(VIEWS_LOG)/liberty_bad.found; then \
	  echo "check-views-selftest: passed, the faulty model failed with its $$(wc -l < $(VIEWS_LOG)/liberty_bad.expected) planted faults"; \
	else \
	  echo "check-views-selftest: the failures differ from the planted faults"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Abstract check
# ----------------------------------------------------------------------------

check-abstract: $(VIEW).lef
	ABSTRACT_LEF=$(abspath $<) $(RUN_OPENROAD) -log $(VIEWS_LOG)/check_abstract.log flow/check_abstract.tcl

# The check must pass the good case and fail the faulty one with exactly
# the failures listed in its header. A crash leaves no verdict line, so it
# counts as a failed self-test.
ABSTRACT_CASE = ABSTRACT_PIN_ORDER=$(CURDIR)/tests/cases/abstract/pin_order.txt

check-abstract-selftest:
	mkdir -p $(VIEWS_LOG)
	$(ABSTRACT_CASE) ABSTRACT_LEF=$(CURDIR)/tests/cases/abstract/good.lef \
	  $(RUN_OPENROAD) -log $(VIEWS_LOG)/abstract_good.log flow/check_abstract.tcl
	grep -qx "check_abstract: passed" $(VIEWS_LOG)/abstract_good.log
	if $(ABSTRACT_CASE) ABSTRACT_LEF=$(CURDIR)/tests/cases/abstract/bad.lef \
	  $(RUN_OPENROAD) -log $(VIEWS_LOG)/abstract_bad.log flow/check_abstract.tcl; then \
	  echo "check-abstract-selftest: the faulty abstract passed"; exit 1; \
	fi
	@sed -n 's/^# expect: //p' tests/cases/abstract/bad.lef > $(VIEWS_LOG)/abstract_bad.expected
	@sed -n 's/^FAIL //p' $(VIEWS_LOG)/abstract_bad.log | sort > $(VIEWS_LOG)/abstract_bad.found
	@grep -q "check_abstract: [0-9]* failures" $(VIEWS_LOG)/abstract_bad.log
	@if sort $(VIEWS_LOG)/abstract_bad.expected | diff - $(VIEWS_LOG)/abstract_bad.found; then \
	  echo "check-abstract-selftest: passed, the faulty abstract failed with its $$(wc -l < $(VIEWS_LOG)/abstract_bad.expected) planted faults"; \
	else \
	  echo "check-abstract-selftest: the failures differ from the planted faults"; exit 1; \
	fi

abstract-cases:
	tclsh tests/cases/abstract/cases.tcl
