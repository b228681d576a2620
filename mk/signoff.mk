# SIGN-OFF
# The partitions are judged before the top, whose own run reads their verdicts.
SIGNOFF ?= signoff
SIGNOFF_OUT ?= build/signoff
SIGNOFF_FLAGS ?=
SIGNOFF_CHECKS = fourstate $(addprefix scan_shift_,$(CHECK_LEVELS)) flat_timing clock_tree \
	$(addprefix area_,$(CHECK_LEVELS)) idle_power

.PHONY: signoff signoff-checks $(addprefix signoff-,$(LEVELS))

# SIGNOFF PASS needs a PASS at every level and from every own check. An own check that fails
# under a row of signoff/pending leaves the result OPEN and exits 0, as signoff does, and any
# other miss, or a level or check that gave no result, fails.
signoff: $(addprefix signoff-,$(LEVELS)) signoff-checks
	$(PYTHON) scripts/signoff_summary.py --out $(SIGNOFF_OUT) --checks-log $(SIGNOFF_OUT)/checks.log \
		$(addprefix --check ,$(SIGNOFF_CHECKS)) $(LEVELS)

# signoff run exits 0 on SIGNOFF OPEN and 1 on FAIL. A FAIL is kept for the summary, so that
# the other levels and the checks still run, and only a run that gives no verdict stops here.
signoff_run = mkdir -p $(SIGNOFF_OUT) && \
	$(SIGNOFF) run signoff/$(1).toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(1) > $(SIGNOFF_OUT)/$(1).log 2>&1; \
	tail -1 $(SIGNOFF_OUT)/$(1).log; \
	tail -1 $(SIGNOFF_OUT)/$(1).log | grep -q -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL)' || \
	{ echo "signoff gave no verdict on $(1), see $(SIGNOFF_OUT)/$(1).log"; exit 1; }

$(addprefix signoff-,$(PARTITIONS)): signoff-%: abstract-%
	$(call signoff_run,$*)

# final-dre_top runs only here, after the partitions' abstracts, since its own rule does not
# wait for them.
signoff-dre_top: $(addprefix signoff-,$(PARTITIONS))
	$(MAKE) --no-print-directory final-dre_top
	$(call signoff_run,dre_top)

# The checks read the netlists and parasitics that the levels' runs have just written.
signoff-checks: $(addprefix signoff-,$(LEVELS))
	mkdir -p $(SIGNOFF_OUT)
	-$(MAKE) --no-print-directory -k check-scripts > $(SIGNOFF_OUT)/checks.log 2>&1
	grep '^CHECK ' $(SIGNOFF_OUT)/checks.log || true
