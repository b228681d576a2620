FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
OPENROAD ?= openroad

export FLOW_HOME

PARTITIONS = dre_lane dre_record
LEVELS = $(PARTITIONS) dre_top

# The platform config overwrites DONT_USE_CELLS, so the list goes on make's command line. It
# adds DFFHQx4, which has no scan twin, to the platform's list. The HB delay cells stay barred
# here and are freed only for hold repair, in the flow's hooks.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDFL* DFFL* DHL* DLL*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/build/flow/$(1) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

RESULTS = build/flow/$(1)/results/asap7/$(1)/base

.PHONY: all synth floorplan place cts route eco final abstract ci-flow check-floorplan check-floorplan-faults clean-flow
all: final-dre_top

synth: $(addprefix synth-,$(LEVELS))
floorplan: $(addprefix floorplan-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))
cts: $(addprefix cts-,$(LEVELS))
route: $(addprefix route-,$(LEVELS))
eco: $(addprefix eco-,$(LEVELS))
final: $(addprefix final-,$(LEVELS))
abstract: $(addprefix abstract-,$(PARTITIONS))

# STAGES
synth-%:
	$(call ORFS,$*) synth

floorplan-%:
	$(call ORFS,$*) floorplan

place-%:
	$(call ORFS,$*) place

cts-%:
	$(call ORFS,$*) cts

route-%:
	$(call ORFS,$*) route

# The ECO round repairs the routed layout (flow/scripts/eco.tcl) after an extraction in a session
# of its own (flow/scripts/eco_extract.tcl). It starts from the routed database with its fill
# cells, so it runs again whenever routing does, and hands 5_route.odb to the finishing stage. A
# round with wires is routed in sessions of its own (flow/scripts/eco_route.tcl), up to three,
# since each pin without access stops one.
# A level in ECO_SECOND_ROUND takes a second round from the first one's routed database, whose
# own extraction shows what the first round's new wires did: on top run 18 the net from a flop to
# an inverter that the first round had upsized read 322.3 ps once routed, over the 320 ps limit,
# and the lane's first round with wires left setup at -21.8 ps behind a rerouted bank read net.
# The early registers moved in the first round stay where they are.
ECO_SECOND_ROUND = dre_lane dre_top
# A level in ECO_THIRD_ROUND takes a third round of threshold swaps alone, which change no wire, on
# the second round's routed database and its own extraction: top run 19's second round moved
# wires near u_lane2/drain_valid's path into u_drain_chain.west_data[284], which its own timing
# read above 15 ps and the finished layout's extraction at -0.8 ps, the same as sign-off's.
ECO_THIRD_ROUND = dre_top
# A level in ECO_SLVT_ROUND takes a second round of threshold swaps alone, SLVT among them, on the
# first round's routed database and its own extraction, and is finished and viewed with SLVT loaded
# (SLVT where timing needs it, as the specification allows). In record run 12 the first round left
# setup at -53.6 ps on the word_bad registers, whose row gates clock them about 115 ps before the
# registers' mean while drain_data's budget counts from the mean; repair_timing stopped there.
ECO_SLVT_ROUND = dre_record
SLVT = $(if $(filter $(1),$(ECO_SLVT_ROUND)),ASAP7_USE_VT='LVT RVT SLVT')
# A level in ECO_LATE_ROUND takes a round with wires on the SLVT round's routed database that
# clocks the registers in its ECO_LATE_REGISTERS_5_6_eco3 later (flow/scripts/eco.tcl): on record
# run 12 the SLVT round left -27.6 ps at SS on the twelve word_bad registers of word 5, where the
# first round's repair_timing had stopped at -53.6 ps.
# The record leaves this round from record run 13 on (the flow of commit 1ef707e ran it): its tree
# stage balances the port registers to one level (clock_util::balance_ports), the twelve registers
# are port registers, and 40 ps more on their clocks would take them past the port skew window.
ECO_LATE_ROUND =

define eco_round
	if ! [ $(call RESULTS,$(1))/$(4).odb -nt $(call RESULTS,$(1))/$(2) ]; then \
		$(call ORFS,$(1)) ECO_INPUT=$(2) ECO_INPUT_SDC=$(3) ECO_NAME=$(4) $(5) \
			RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=$(4)_extract run && \
		$(call ORFS,$(1)) ECO_INPUT=$(2) ECO_INPUT_SDC=$(3) ECO_NAME=$(4) $(5) \
			RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=$(4) run && \
		for attempt in 1 2 3; do \
			[ $(call RESULTS,$(1))/$(4).odb -nt $(call RESULTS,$(1))/$(2) ] || \
				$(call ORFS,$(1)) ECO_INPUT=$(2) ECO_INPUT_SDC=$(3) ECO_NAME=$(4) $(5) \
				RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=$(4)_route run || true; \
		done; \
		[ $(call RESULTS,$(1))/$(4).odb -nt $(call RESULTS,$(1))/$(2) ]; fi
endef
eco-%: route-%
	$(call eco_round,$*,5_3_fillcell.odb,5_1_grt.sdc,5_4_eco)
	$(if $(filter $*,$(ECO_SECOND_ROUND)),$(call eco_round,$*,5_4_eco.odb,5_4_eco.sdc,5_5_eco2,ECO_EARLY_REGISTERS=))
	$(if $(filter $*,$(ECO_THIRD_ROUND)),$(call eco_round,$*,5_5_eco2.odb,5_5_eco2.sdc,5_6_eco3,ECO_EARLY_REGISTERS= ECO_ROUTE=0))
	$(if $(filter $*,$(ECO_SLVT_ROUND)),$(call eco_round,$*,5_4_eco.odb,5_4_eco.sdc,5_5_eco2,ECO_EARLY_REGISTERS= ECO_ROUTE=0 $(call SLVT,$*)))
	$(if $(filter $*,$(ECO_LATE_ROUND)),$(call eco_round,$*,5_5_eco2.odb,5_5_eco2.sdc,5_6_eco3,ECO_EARLY_REGISTERS= $(call SLVT,$*)))

final-%: eco-%
	$(call ORFS,$*) $(call SLVT,$*) finish

# Each corner's view is written in a session of its own, since a session with several corners
# gives every view the slow clock-to-output. The views come from a copy of the database under an
# SDC without driving cells: the top drives the clock pin from its own tree, and a driving cell
# there would count into every arc.
VIEWS = $(call RESULTS,$(1))/$(firstword $(subst _, ,$(2)))_views
define write_views
	cp $(call RESULTS,$(1))/$(2).odb $(call VIEWS,$(1),$(2)).odb
	if [ -f $(call RESULTS,$(1))/$(2).spef ]; then cp $(call RESULTS,$(1))/$(2).spef $(call VIEWS,$(1),$(2)).spef; fi
	grep -v '^set_driving_cell' $(call RESULTS,$(1))/$(2).sdc > $(call VIEWS,$(1),$(2)).sdc
	$(call ORFS,$(1)) $(call SLVT,$(1)) ABSTRACT_SOURCE=$(notdir $(call VIEWS,$(1),$(2))) CORNERS=slow do-generate_abstract
	$(call ORFS,$(1)) $(call SLVT,$(1)) ABSTRACT_SOURCE=$(notdir $(call VIEWS,$(1),$(2))) CORNERS=fast do-generate_abstract
	$(call ORFS,$(1)) $(call SLVT,$(1)) ABSTRACT_SOURCE=$(notdir $(call VIEWS,$(1),$(2))) CORNERS=typical do-generate_abstract
endef

abstract-%: final-%
	$(call write_views,$*,6_final)

# Early views of a partition from an earlier stage (VIEW_SOURCE, a placed or clocked database),
# so that the top can start before the partitions are finished.
VIEW_SOURCE ?= 3_place
views-%:
	$(call write_views,$*,$(VIEW_SOURCE))

# The top places the partitions' abstracts. Its netlist alone needs none of their views.
synth-dre_top: $(addprefix abstract-,$(PARTITIONS))

netlist-%:
	$(call ORFS,$*) $(CURDIR)/$(call RESULTS,$*)/1_2_yosys.v

# REVISION B
# A 1.0 GHz partition starts from a copy of revision A's final partition, whose extraction it
# reads, and is finished and written to GDS in a variant of its own (flow/<level>_revb/config.mk).
# The top's revision B is not built yet.
REVB = build/flow/$(1)/results/asap7/$(1)/revb
ORFS_REVB = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)_revb/config.mk \
	WORK_HOME=$(CURDIR)/build/flow/$(1) FLOW_VARIANT=revb \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

.PHONY: revb
revb: $(addprefix revb-,$(PARTITIONS))

revb-%: final-%
	mkdir -p $(call REVB,$*)
	cp $(call RESULTS,$*)/6_final.odb $(call REVB,$*)/5_3_fillcell.odb
	cp $(call RESULTS,$*)/6_final.sdc $(call REVB,$*)/5_1_grt.sdc
	$(call ORFS_REVB,$*) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract run
	$(call ORFS_REVB,$*) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	$(call ORFS_REVB,$*) do-finish
	$(call ORFS_REVB,$*) do-gds

# CHECKS
# CI takes the main partition through placement and holds it to the floorplan and scan targets.
ci-flow: place-dre_lane check-floorplan-dre_lane check-floorplan-faults-dre_lane

check-floorplan: check-floorplan-dre_lane

check-floorplan-%:
	$(OPENROAD) -python -no_init -no_splash -exit scripts/check_floorplan.py \
		--level $* --odb $(call RESULTS,$*)/3_place.odb

# Each fault damages a copy of the placed database in memory. The named item must pass on the
# clean database and fail on the damaged one.
FLOORPLAN_FAULTS = macro_orientation:macro_pins_inward pin_side:pin_sides chain_break:chain utilization:utilization

check-floorplan-faults: check-floorplan-faults-dre_lane

check-floorplan-faults-%:
	@mkdir -p build/flow_checks
	-@$(OPENROAD) -python -no_init -no_splash -exit scripts/check_floorplan.py --level $* \
		--odb $(call RESULTS,$*)/3_place.odb > build/flow_checks/$*_clean.log
	@for fault in $(FLOORPLAN_FAULTS); do \
		name=$${fault%%:*}; item=$${fault##*:}; \
		if grep -q "^FAIL $$item" build/flow_checks/$*_clean.log; then \
			echo "check_floorplan: $$item fails on the clean database, so fault $$name proves nothing"; exit 1; fi; \
		if $(OPENROAD) -python -no_init -no_splash -exit scripts/check_floorplan.py --level $* \
			--odb $(call RESULTS,$*)/3_place.odb --fault $$name > build/flow_checks/$*_$$name.log; then \
			echo "check_floorplan: passed with fault $$name"; exit 1; fi; \
		grep -q "^FAIL $$item" build/flow_checks/$*_$$name.log || { \
			echo "check_floorplan: fault $$name did not fail $$item"; exit 1; }; \
		echo "check_floorplan: fault $$name fails $$item as it must"; \
	done

# ORFS tracks the RTL and the config but not the hooks, so a changed hook needs a clean level.
clean-%:
	$(call ORFS,$*) clean_all

clean-flow:
	rm -rf build/flow

include mk/checks.mk mk/ci.mk
include mk/signoff.mk
