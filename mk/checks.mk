# PROJECT CHECKS
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
OPENROAD ?= openroad
STA ?= sta
export FLOW_HOME

CHECK_WORK ?= build/checks_work
CHECK_TOP ?= dre_top
CHECK_PARTITIONS ?= dre_lane dre_record
CHECK_LEVELS = $(CHECK_TOP) $(CHECK_PARTITIONS)
CHECK_CORNERS = slow fast typical

check_results = build/flow/$(1)/results/asap7/$(1)/base
check_signoff = build/signoff/$(1)

# Each level's files, unless set on the command line. The final netlist and parasitics are
# signoff's own where its run is newer than the flow's final database, else the flow's. The
# flow extracts with the kit's one RC set, so its SPEF serves every corner.
check_corner_slow = SS WC slow
check_corner_fast = FF BC fast
check_corner_typical = TT TC typical
check_newer = $(firstword $(foreach file,$(wildcard $(1)),$(shell test $(file) -nt $(2) && echo $(file))))
check_pick = $(or $(call check_newer,$(1),$(2)),$(3))
$(foreach level,$(CHECK_LEVELS),\
  $(eval CHECK_ODB_$(level) ?= $(call check_results,$(level))/6_final.odb)\
  $(eval CHECK_PLACED_$(level) ?= $(call check_results,$(level))/3_place.odb)\
  $(eval CHECK_NETLIST_$(level) ?= $$(call check_pick,$(call check_signoff,$(level))/layout/final.v,$$(CHECK_ODB_$(level)),$(call check_results,$(level))/6_final.v))\
  $(foreach corner,$(CHECK_CORNERS),\
    $(eval CHECK_SPEF_$(level)_$(corner) ?= $$(call check_pick,$(foreach name,$(check_corner_$(corner)),$(call check_signoff,$(level))/parasitics/$(name).spef),$$(CHECK_ODB_$(level)),$(call check_results,$(level))/6_final.spef))))
CHECK_SDC_func ?= constraints/$(CHECK_TOP)_func.sdc
CHECK_SDC_shift ?= constraints/$(CHECK_TOP)_shift.sdc
CHECK_BENCH ?= tb/dre_tb.sv
CHECK_WORKLOAD ?= +test=workload
CHECK_RTL_ROOT ?= .

# The flat sessions read these from the environment.
flat_env = CHECK_LEVELS='$(CHECK_LEVELS)' \
	$(foreach level,$(CHECK_LEVELS),CHECK_NETLIST_$(level)=$(CHECK_NETLIST_$(level)) \
	$(foreach corner,$(CHECK_CORNERS),CHECK_SPEF_$(level)_$(corner)=$(CHECK_SPEF_$(level)_$(corner)))) \
	CHECK_SDC_func=$(CHECK_SDC_func) CHECK_SDC_shift=$(CHECK_SDC_shift)
all_netlists = $(foreach level,$(CHECK_LEVELS),--netlist $(CHECK_NETLIST_$(level)))

.PHONY: check-scripts check-fourstate check-scan check-flat-timing check-clock-tree check-area \
	check-idle-power check-scripts-fail $(addprefix check-scan-,$(CHECK_LEVELS)) \
	$(addprefix check-area-,$(CHECK_LEVELS))

check-scripts: check-fourstate check-scan check-flat-timing check-clock-tree check-area check-idle-power

# FOUR-STATE SIMULATION
check-fourstate:
	scripts/fourstate.sh --work $(CHECK_WORK)/fourstate

# SCAN SHIFT
check-scan: $(addprefix check-scan-,$(CHECK_LEVELS))

check-scan-$(CHECK_TOP):
	$(PYTHON) scripts/scan_shift.py --level $(CHECK_TOP) $(all_netlists) --work $(CHECK_WORK)/scan/$(CHECK_TOP)

$(addprefix check-scan-,$(CHECK_PARTITIONS)): check-scan-%:
	$(PYTHON) scripts/scan_shift.py --level $* --netlist $(CHECK_NETLIST_$*) --work $(CHECK_WORK)/scan/$*

# FLAT TIMING AND CLOCK TREE
check-flat-timing:
	$(flat_env) CHECK_WORK=$(CHECK_WORK)/flat_timing $(STA) -no_splash -exit scripts/flat_timing.tcl

check-clock-tree:
	$(flat_env) CHECK_WORK=$(CHECK_WORK)/clock_tree $(STA) -no_splash -exit scripts/clock_tree.tcl

# AREA, OUTLINE, THRESHOLDS AND CLOCK GATES
check-area: $(addprefix check-area-,$(CHECK_LEVELS))

check-area-$(CHECK_TOP):
	timeout 1800 $(OPENROAD) -no_init -no_splash -exit -python scripts/area_checks.py --level $(CHECK_TOP) \
		--odb $(CHECK_ODB_$(CHECK_TOP)) --placed $(CHECK_PLACED_$(CHECK_TOP)) \
		$(foreach level,$(CHECK_PARTITIONS),--partition $(level)=$(CHECK_ODB_$(level)))

$(addprefix check-area-,$(CHECK_PARTITIONS)): check-area-%:
	timeout 1800 $(OPENROAD) -no_init -no_splash -exit -python scripts/area_checks.py --level $* \
		--odb $(CHECK_ODB_$*) --placed $(CHECK_PLACED_$*)

# IDLE POWER
POWER = $(CHECK_WORK)/power

$(POWER)/windows.txt: $(foreach level,$(CHECK_LEVELS),$(CHECK_NETLIST_$(level))) $(CHECK_BENCH) tb/dre_power_tb.sv
	$(PYTHON) scripts/power_activity.py --top $(CHECK_TOP) $(all_netlists) --bench $(CHECK_BENCH) \
		--run '$(CHECK_WORKLOAD)' --work $(POWER)

check-idle-power: $(POWER)/windows.txt
	$(flat_env) CHECK_SAIF_load=$(POWER)/load.saif CHECK_SAIF_idle=$(POWER)/idle.saif \
		CHECK_WORK=$(POWER) $(STA) -no_splash -exit scripts/idle_power.tcl

# EACH CHECK ON A BAD INPUT
# Every check must fail here, each for the reason that its bad input plants. 'make -k' shows
# them all.
FAULTS = $(CHECK_WORK)/faults
LANE = $(firstword $(CHECK_PARTITIONS))
SCRIPT_FAULTS = fourstate scan-hold scan-cut scan-clock flat-timing-fast-clock flat-timing-no-clock \
	flat-timing-no-parasitics clock-tree-late-source area-slvt area-utilization idle-power-busy-idle

.PHONY: $(addprefix fault-,$(SCRIPT_FAULTS))
check-scripts-fail: $(addprefix fault-,$(SCRIPT_FAULTS))
	@echo "every check failed on its bad input"

$(FAULTS):
	mkdir -p $@

fault-fourstate: | $(FAULTS)
	rm -rf $(FAULTS)/fourstate && mkdir -p $(FAULTS)/fourstate
	cp -r $(CHECK_RTL_ROOT)/rtl $(CHECK_RTL_ROOT)/models $(FAULTS)/fourstate/
	patch -s -d $(FAULTS)/fourstate -p1 < tests/faults/fourstate_reset_stuck.patch
	scripts/expect_fail.sh $@ 'unknown samples' \
		scripts/fourstate.sh --root $(FAULTS)/fourstate --work $(FAULTS)/fourstate_work

fault-scan-hold fault-scan-cut: fault-scan-%: | $(FAULTS)
	$(PYTHON) tests/faults/scan_fault.py $* $(CHECK_NETLIST_$(LANE)) $(FAULTS)/scan_$*.v
	scripts/expect_fail.sh $@ '$(if $(filter hold,$*),lose the pattern,is broken)' \
		$(PYTHON) scripts/scan_shift.py --level $(LANE) --netlist $(FAULTS)/scan_$*.v --work $(FAULTS)/scan_$*

# The first scan flop of the netlist is clocked from scan_en.
fault-scan-clock: | $(FAULTS)
	sed -E '0,/^ SDF.*\(\.CLK\(/s/\(\.CLK\([^)]*\)/(.CLK(scan_en)/' $(CHECK_NETLIST_$(LANE)) > $(FAULTS)/scan_clock.v
	grep -q 'CLK(scan_en)' $(FAULTS)/scan_clock.v
	scripts/expect_fail.sh $@ 'not on one clock port' \
		$(PYTHON) scripts/scan_shift.py --level $(LANE) --netlist $(FAULTS)/scan_clock.v --work $(FAULTS)/scan_clock

fault-flat-timing-fast-clock: | $(FAULTS)
	sed 's/^create_clock -name core_clk -period [0-9.]*/create_clock -name core_clk -period 100/' \
		$(CHECK_SDC_func) > $(FAULTS)/fast_clock.sdc
	scripts/expect_fail.sh $@ 'negative slack' env $(flat_env) CHECK_SDC_func=$(FAULTS)/fast_clock.sdc \
		CHECK_WORK=$(FAULTS)/flat_timing $(STA) -no_splash -exit scripts/flat_timing.tcl

# The first scan flop of the lane loses its clock.
fault-flat-timing-no-clock: | $(FAULTS)
	sed -E '0,/^ SDF.*\(\.CLK\(/s/\(\.CLK\([^)]*\)/(.CLK()/' $(CHECK_NETLIST_$(LANE)) > $(FAULTS)/no_clock.v
	grep -q 'CLK()' $(FAULTS)/no_clock.v
	scripts/expect_fail.sh $@ 'unclocked' env $(flat_env) CHECK_NETLIST_$(LANE)=$(FAULTS)/no_clock.v \
		CHECK_WORK=$(FAULTS)/flat_no_clock $(STA) -no_splash -exit scripts/flat_timing.tcl

fault-flat-timing-no-parasitics: | $(FAULTS)
	scripts/expect_fail.sh $@ 'did not run' env $(flat_env) CHECK_SPEF_$(LANE)_fast=$(FAULTS)/missing.spef \
		CHECK_WORK=$(FAULTS)/flat_missing $(STA) -no_splash -exit scripts/flat_timing.tcl

fault-clock-tree-late-source: | $(FAULTS)
	cp $(CHECK_SDC_func) $(FAULTS)/late_source.sdc
	echo 'set_clock_latency -source 700 [get_clocks core_clk]' >> $(FAULTS)/late_source.sdc
	scripts/expect_fail.sh $@ 'over the limit' env $(flat_env) CHECK_SDC_func=$(FAULTS)/late_source.sdc \
		CHECK_WORK=$(FAULTS)/clock_tree $(STA) -no_splash -exit scripts/clock_tree.tcl

fault-area-slvt: | $(FAULTS)
	$(OPENROAD) -no_init -no_splash -exit -python tests/faults/slvt_swap.py $(CHECK_ODB_$(LANE)) $(FAULTS)/slvt.odb
	scripts/expect_fail.sh $@ 'SLVT .* over' $(OPENROAD) -no_init -no_splash -exit -python \
		scripts/area_checks.py --level $(LANE) --odb $(FAULTS)/slvt.odb --placed $(CHECK_PLACED_$(LANE))

# The lane's utilization is taken from the top's placed database, where the partitions count as macros.
fault-area-utilization:
	scripts/expect_fail.sh $@ 'utilization .* off the' $(OPENROAD) -no_init -no_splash -exit -python \
		scripts/area_checks.py --level $(LANE) --odb $(CHECK_ODB_$(LANE)) --placed $(CHECK_PLACED_$(CHECK_TOP))

# The idle window is given the load window's activity.
fault-idle-power-busy-idle: $(POWER)/windows.txt | $(FAULTS)
	scripts/expect_fail.sh $@ 'over 15' env $(flat_env) \
		CHECK_SAIF_load=$(POWER)/load.saif CHECK_SAIF_idle=$(POWER)/load.saif \
		CHECK_WORK=$(FAULTS)/idle_power $(STA) -no_splash -exit scripts/idle_power.tcl
