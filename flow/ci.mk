# CONTINUOUS INTEGRATION
# Every landing runs the model's own checks, the four-state reset run, the clock gate check on every
# bench run, sign-off's function checks at the top (bench, coverage, mutants and planted faults), the
# flow of the shared partition through global placement with its gate and that gate's bad inputs,
# the floorplan check on that placed database, and sign-off's early constraint check at every level.
# Levels run side by side, four threads each, and the flow gate's bad inputs run beside the shared
# partition's own placement once synthesis is done. The top is synthesised here but not placed, since
# its early check reads the netlist and its placement would add about ten minutes.
CI_CORES ?= 4

.PHONY: ci ci-model ci-function ci-flow-shared ci-synth-lane ci-synth-top ci-early ci-floorplan ci-fourstate \
	ci-clock-gates
ci: ci-model ci-fourstate ci-clock-gates ci-function ci-flow-shared ci-early ci-floorplan
	@echo "CI PASS"

ci-model:
	python3 model/gen_cases.py --check
	python3 model/check_model.py

ci-function:
	signoff run signoff/aec_top.toml --only lock,design,bench,coverage,mutants,faults --out $(BUILD)/signoff/ci_function

ci-fourstate:
	bash tests/fourstate/run.sh

# Sign-off's bench may not reach inside the design, so the checker that watches the clock gates is
# bound in by a build of its own (tests/clock_gates/run.sh), which runs every bench run and the bad
# inputs under tests/cases/clock_gate_*.
ci-clock-gates:
	bash tests/clock_gates/run.sh

ci-flow-shared:
	$(MAKE) NUM_CORES=$(CI_CORES) synth-aec_shared
	$(MAKE) -j5 NUM_CORES=$(CI_CORES) ci-place-aec_shared test-flow-gate

ci-synth-lane:
	$(MAKE) NUM_CORES=$(CI_CORES) synth-aec_lane

ci-synth-top:
	$(MAKE) NUM_CORES=$(CI_CORES) synth-aec_top

# A floorplan item that fails must stand in signoff/pending as floorplan-LEVEL-ITEM, and a listed
# item must fail, so a new miss or a mended one both stop CI.
ci-floorplan: ci-flow-shared
	python3 tools/floorplan_open.py aec_shared -- openroad -python -exit scripts/check_floorplan.py \
	  --level aec_shared --db $(BUILD)/aec_shared/results/3_3_place_gp.odb --config designs/aec_shared/config.mk \
	  --global-placement

ci-early: ci-flow-shared ci-synth-lane ci-synth-top
	signoff run signoff/aec_lane.toml --early $(BUILD)/aec_lane/results/1_2_yosys.v
	signoff run signoff/aec_shared.toml --early $(BUILD)/aec_shared/results/3_3_place_gp.odb
	signoff run signoff/aec_top.toml --early $(BUILD)/aec_top/results/1_2_yosys.v \
	  -D lane_views=$(BUILD)/aec_top/views -D shared_views=$(BUILD)/aec_top/views
