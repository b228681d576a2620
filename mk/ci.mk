# CONTINUOUS INTEGRATION
# The bench, its coverage and the lock on RTL, the main partition's flow through global placement,
# the early sign-off of every level, and the floorplan and scan targets on the placed lane.
CI_OUT = build/ci

.PHONY: ci ci-function ci-place ci-early ci-floorplan

ci: ci-function ci-place ci-early ci-floorplan

ci-function:
	signoff run signoff/dre_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function
	$(PYTHON) model/test_model.py

# The flow's own placement check stops it on an unconstrained endpoint, a constraint that
# matches nothing, an unfixed macro or a supply fault.
ci-place:
	$(MAKE) place-dre_lane

ci-early: ci-place
	signoff run signoff/dre_lane.toml --early build/flow/dre_lane/results/asap7/dre_lane/base/3_place.odb --out $(CI_OUT)/early_lane
	$(MAKE) views-dre_lane
	$(MAKE) floorplan-dre_record views-dre_record VIEW_SOURCE=2_floorplan
	# The record is judged on its floorplan, where its flops are scan flops: the functional
	# mode's scan-port exceptions match no path in the synthesized netlist.
	signoff run signoff/dre_record.toml --early build/flow/dre_record/results/asap7/dre_record/base/2_floorplan.odb --out $(CI_OUT)/early_record
	$(MAKE) netlist-dre_top
	signoff run signoff/dre_top.toml --early build/flow/dre_top/results/asap7/dre_top/base/1_2_yosys.v --out $(CI_OUT)/early_top

ci-floorplan: ci-place
	$(MAKE) check-floorplan-dre_lane
	$(MAKE) check-floorplan-faults-dre_lane
