FLOW_HOME ?= /opt/orfs/flow
SPURS ?= 3
VARIANT ?= $(if $(filter 3,$(SPURS)),base,spurs$(SPURS))
BUILD := build/flow
WORK := $(CURDIR)/$(BUILD)
RESULTS := $(BUILD)/results/asap7/spc/$(VARIANT)

# Runs repeat exactly only at a fixed thread count.
THREADS ?= 8

# The platform sets DONT_USE_CELLS itself, so it is given here. DFFHQx4 has no
# scan twin, and scan flops stay usable for sizing.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK) \
	FLOW_VARIANT=$(VARIANT) \
	SPURS=$(SPURS) \
	NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="$(DONT_USE)"

.PHONY: all synth floorplan place cts grt route finish eco signoff signoff-timing model \
	check-floorplan check-floorplan-fails check-flow-fails paths images early ci clean

all: place

# Each stage starts from the saved database of the stage before, and builds
# that stage first only when its database is missing.
synth:
	mkdir -p $(BUILD)
	$(ORFS) clean_synth
	$(ORFS) synth

floorplan:
	test -f $(RESULTS)/1_synth.odb || $(MAKE) synth
	$(ORFS) do-floorplan

place:
	test -f $(RESULTS)/2_floorplan.odb || $(MAKE) floorplan
	$(ORFS) do-place
	ln -sf results/asap7/spc/$(VARIANT)/3_place.odb $(BUILD)/placed.odb

cts:
	test -f $(RESULTS)/3_place.odb || $(MAKE) place
	$(ORFS) do-cts

grt:
	test -f $(RESULTS)/4_cts.odb || $(MAKE) cts
	$(ORFS) do-5_1_grt

route:
	test -f $(RESULTS)/5_1_grt.odb || $(MAKE) grt
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

finish:
	test -f $(RESULTS)/5_route.odb || $(MAKE) route
	$(ORFS) do-finish do-gds
	ln -sf results/asap7/spc/$(VARIANT)/6_final.odb $(BUILD)/final.odb
	ln -sf results/asap7/spc/$(VARIANT)/6_final.gds $(BUILD)/final.gds

# The timing ECO reads the finished database and writes its own variant,
# whose final report and GDS the flow then makes as for any other.
ECO_VARIANT := $(VARIANT)_eco
ECO_RESULTS := $(BUILD)/results/asap7/spc/$(ECO_VARIANT)
eco:
	test -f $(RESULTS)/6_final.odb || $(MAKE) finish
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
		ECO_SOURCE=../$(VARIANT) RUN_LOG_NAME_STEM=6_0_eco
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds
	ln -sf results/asap7/spc/$(ECO_VARIANT)/6_final.odb $(BUILD)/final.odb
	ln -sf results/asap7/spc/$(ECO_VARIANT)/6_final.gds $(BUILD)/final.gds

# every stage again from synthesis, then the sign-off and the project's own checks
signoff:
	$(MAKE) synth
	$(MAKE) floorplan
	$(MAKE) place
	$(MAKE) cts
	$(MAKE) grt
	$(MAKE) route
	$(MAKE) finish
	$(MAKE) eco
	signoff run signoff/spc.toml -j $(THREADS); status=$$?; $(MAKE) own-checks || status=1; exit $$status

# setup and hold of the routed design in both modes, while working
signoff-timing:
	signoff run signoff/spc.toml -j $(THREADS) --only timing --out build/signoff_timing

model:
	model/run_model.sh

# floorplan and scan targets on the placed design
CHECK = FLOORPLAN_DB=$(RESULTS)/2_1_floorplan.odb SPURS=$(SPURS) \
	openroad -no_init -no_splash -exit -threads 8 scripts/check_floorplan.tcl

check-floorplan:
	PLACED_DB=$(RESULTS)/3_place.odb $(CHECK)

# the check must fail on a placed design with planted faults
check-floorplan-fails:
	FAULTS_IN=$(RESULTS)/3_place.odb FAULTS_OUT=$(BUILD)/floorplan_faults.odb \
		openroad -no_init -no_splash -exit tests/cases/floorplan_faults.tcl
	if PLACED_DB=$(BUILD)/floorplan_faults.odb $(CHECK) > $(BUILD)/floorplan_faults.log 2>&1; then \
		echo "check_floorplan passed a design with faults"; exit 1; fi
	for item in macros sample_pins pin_sides chains; do \
		grep -q "^MISS $$item:" $(BUILD)/floorplan_faults.log || { echo "no miss for $$item"; exit 1; }; done
	grep "^MISS" $(BUILD)/floorplan_faults.log

# the flow's own checks must stop on planted faults
check-flow-fails:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/flow_check_faults.tcl PROJECT_CASES=$(CURDIR)/tests/cases

# worst setup paths of the placed design at the slow corner
paths:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/worst_paths.tcl PATHS_FILE=$(WORK)/placed_paths_$(VARIANT).csv

# layout and estimated routing demand of the placed design, for runs/
PYTHON ?= $(or $(PYTHON_EXE),python3)
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
images:
	PLACED_DB=$(RESULTS)/3_place.odb MAPS_DIR=$(BUILD)/maps \
		openroad -no_init -no_splash -exit scripts/placement_maps.tcl
	$(PYTHON) scripts/layout_images.py --maps $(BUILD)/maps \
		$(foreach lef,asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x128 fakeram7_64x256 fakeram7_256x32,--lef $(KIT_LEF)/$(lef).lef) \
		--layout runs/placed_layout.png --congestion runs/placed_congestion.png

early:
	signoff run signoff/spc.toml --early $(RESULTS)/3_place.odb

ci: place check-floorplan check-floorplan-fails check-flow-fails early
	signoff run signoff/spc.toml --only lock,design,bench,mutants

clean:
	rm -rf $(BUILD)
