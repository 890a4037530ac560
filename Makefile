FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
NUM_CORES ?= 8
DESIGN_JSON ?= design.json
FLOW_DIR ?= build/flow

WORK_HOME := $(abspath $(FLOW_DIR))
PLATFORM_COPY := $(WORK_HOME)/platform/asap7
FLOW_VARIANT ?= base
CLOCK_DISTRIBUTION ?= 0
RESULTS := $(WORK_HOME)/results/asap7/cimbalom_mud/$(FLOW_VARIANT)
LOGS := $(WORK_HOME)/logs/asap7/cimbalom_mud/$(FLOW_VARIANT)

# The platform's config.mk overwrites DONT_USE_CELLS, so it is given here.
# DFFHQx4 has no scan twin, and SDF and ICG cells are placed by our own scripts.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(WORK_HOME) \
	PLATFORM_DIR=$(PLATFORM_COPY) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	DESIGN_JSON=$(abspath $(DESIGN_JSON)) \
	NUM_CORES=$(NUM_CORES) \
	CLOCK_DISTRIBUTION=$(CLOCK_DISTRIBUTION) \
	DONT_USE_CELLS="$(DONT_USE)"

OPENROAD_CHECK = $(ORFS) run RUN_LOG_NAME_STEM

# Detailed routing holds a quarter of the die's routing workers at a time.
# With the C library's allocator their freed memory stayed with the process
# and a route of this design grew past 47 GB in its second iteration; with
# jemalloc it is returned after each batch and the peak stayed under it.
ROUTE_MALLOC ?= /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
ORFS_ROUTE = @test -f $(ROUTE_MALLOC) || { echo "$(ROUTE_MALLOC) is missing: install libjemalloc2 or set ROUTE_MALLOC"; exit 1; }; \
	LD_PRELOAD=$(ROUTE_MALLOC) $(ORFS)

.PHONY: ci platform synth floorplan place cts grt route finish eco eco-route eco-final eco-last eco-close feed-points report-product-rules report-vt report-clocks report-selftest report-domains report-hold-cells report-trunk-layers plot-placement stage-gds metal-rules metal-rules-selftest compliance-report compliance-report-selftest power-ratio power-selftest handoff handoff-check views views-selftest scan-sim scan-sim-selftest mutant-proofs mutant-proofs-selftest signoff ci-flow check-flow check-floorplan check-floorplan-selftest check-flow-selftest report-timing clean-flow

# PLATFORM COPY WITH THE PRODUCT RULES
platform: $(PLATFORM_COPY)/config.mk

$(PLATFORM_COPY)/config.mk: flow/product_rules.py flow/product_rules.tcl
	$(PYTHON) flow/product_rules.py --out $(PLATFORM_COPY)

# STAGES
synth: platform
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

# The placement checks run once for each placement (3_6_place_checks.done).
place: floorplan
	$(ORFS) place
	@if [ ! -f $(RESULTS)/3_6_place_checks.done ] || [ $(RESULTS)/3_place.odb -nt $(RESULTS)/3_6_place_checks.done ]; then \
		$(MAKE) --no-print-directory check-floorplan CHECK_STAGE=3_5_place_dp && \
		$(MAKE) --no-print-directory report-timing CHECK_STAGE=3_5_place_dp REPORT_MODE=func && \
		touch $(RESULTS)/3_6_place_checks.done; \
	fi

# The tree's branches and SRAM clocks are balanced again on a global route of
# the tree, in a session of its own, which rewrites 4_cts.odb. It runs once
# for each tree: 4_2_clock_balance.done marks a balanced 4_cts.odb.
cts: place
	$(ORFS) cts
	@if [ ! -f $(RESULTS)/4_2_clock_balance.done ] || [ $(RESULTS)/4_1_cts.odb -nt $(RESULTS)/4_2_clock_balance.done ]; then \
		$(ORFS) run RUN_SCRIPT=$(abspath flow/clock_balance.tcl) RUN_LOG_NAME_STEM=4_2_clock_balance && \
		touch $(RESULTS)/4_2_clock_balance.done && \
		$(MAKE) --no-print-directory report-timing CHECK_STAGE=4_1_cts REPORT_MODE=func; \
	fi

# Each stage needs the one before it, so that make signoff on a clean
# checkout builds every stage in order; ORFS skips what is up to date.
grt: cts
	$(ORFS) grt

route: grt
	$(ORFS_ROUTE) route

finish: eco-close
	$(ORFS_ROUTE) finish

# Timing ECO on the routed and filled database; 5_route.odb becomes its
# result. flow/eco.tcl chooses the swaps on an extracted copy, and
# flow/eco_apply.tcl applies them to the database as routed, patches
# included. It runs again whenever detailed routing or fill is newer.
eco: route
	@if [ ! -f $(RESULTS)/5_4_eco.odb ] || [ $(RESULTS)/5_3_fillcell.odb -nt $(RESULTS)/5_4_eco.odb ]; then \
		LD_PRELOAD=$(ROUTE_MALLOC) $(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco && \
		LD_PRELOAD=$(ROUTE_MALLOC) $(ORFS) run RUN_SCRIPT=$(abspath flow/eco_apply.tcl) RUN_LOG_NAME_STEM=5_5_eco_apply && \
		cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb && \
		cp $(RESULTS)/5_4_eco.sdc $(RESULTS)/5_route.sdc; \
	fi

# Routed ECO that inserts buffers for slew and hold and splits wide clock
# leaves, then routes the changed nets again; 5_route.odb becomes its
# result. The repair and the route run in sessions of their own. The route
# holds the whole die's routing workers in its first iteration (43.9 GB at
# six threads on route-10), so it runs alone at ECO_ROUTE_CORES threads.
# When the router stops on a pin without access (DRT-1231), the nets of
# that pin's cell are released and the route runs again, at most
# ECO_ROUTE_TRIES times; each try's log is kept. It runs again whenever
# the timing ECO is newer.
# ECO_TRUNK_GUIDES = 1 moves the clock trunk's guides out of the M6 supply
# bands in the repair step (flow/trunk_guides.tcl); it is off until a whole
# sign-off run has passed on a layout made with it (trial route-12).
ECO_ROUTE_CORES ?= 6
ECO_ROUTE_TRIES ?= 6
ECO_TRUNK_GUIDES ?= 0
ECO_ROUTE_RUN = LD_PRELOAD=$(ROUTE_MALLOC) $(ORFS) NUM_CORES=$(ECO_ROUTE_CORES) ECO_TRUNK_GUIDES=$(ECO_TRUNK_GUIDES) \
	run RUN_SCRIPT=$(abspath flow/eco_route.tcl)

# The detailed route of a routed ECO, with its tries: $(1) is the stem of
# its files (5_6_eco for the routed ECO, 5_10_eco for the last one), $(2)
# the name of its route logs, $(3) the arguments of every step.
define ECO_ROUTE_TRIES_LOOP
	try=1; \
	until $(ECO_ROUTE_RUN) RUN_LOG_NAME_STEM=$(2) ECO_ROUTE_STEP=route $(3); do \
		cp $(LOGS)/$(2).log $(LOGS)/$(2)_try$$try.log; \
		sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' \
			$(LOGS)/$(2).log > $(RESULTS)/$(1)_release.txt; \
		if [ ! -s $(RESULTS)/$(1)_release.txt ] || [ $$try -ge $(ECO_ROUTE_TRIES) ]; then \
			echo "The detailed route of $(1) failed on try $$try (log $(LOGS)/$(2)_try$$try.log)"; exit 1; \
		fi; \
		echo "Try $$try stopped on a pin without access: $$(cat $(RESULTS)/$(1)_release.txt)"; \
		$(ECO_ROUTE_RUN) RUN_LOG_NAME_STEM=$(2)_release_try$$try ECO_ROUTE_STEP=release $(3) || exit 1; \
		try=$$((try + 1)); \
	done
endef

eco-route: eco
	@if [ ! -f $(RESULTS)/5_6_eco_route.odb ] || [ $(RESULTS)/5_4_eco.odb -nt $(RESULTS)/5_6_eco_route.odb ]; then \
		rm -f $(RESULTS)/5_6_eco_route.odb $(RESULTS)/5_6_eco_release.txt && \
		$(ECO_ROUTE_RUN) RUN_LOG_NAME_STEM=5_6_eco_repair ECO_ROUTE_STEP=repair || exit 1; \
		$(call ECO_ROUTE_TRIES_LOOP,5_6_eco,5_7_eco_route,); \
		cp $(RESULTS)/5_6_eco_route.odb $(RESULTS)/5_route.odb && \
		cp $(RESULTS)/5_6_eco_route.sdc $(RESULTS)/5_route.sdc; \
	fi

# Threshold-voltage swaps again on the routed ECO's result, with its wires
# extracted: hold on registers whose clock leaf the routed ECO split was
# judged there on estimated leaf wires. 5_route.odb becomes its result.
# Its hold margin: on route-11 sign-off read -4.2 ps at FF on registers
# behind split leaves where the routed ECO had +10.0 ps.
ECO_FINAL_HOLD_MARGIN ?= 10
eco-final: eco-route
	@if [ ! -f $(RESULTS)/5_8_eco.odb ] || [ $(RESULTS)/5_6_eco_route.odb -nt $(RESULTS)/5_8_eco.odb ]; then \
		LD_PRELOAD=$(ROUTE_MALLOC) $(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_8_eco \
			ECO_INPUT_ODB=5_6_eco_route.odb ECO_INPUT_SDC=5_6_eco_route.sdc ECO_STEM=5_8_eco \
			ECO_HOLD_MARGIN=$(ECO_FINAL_HOLD_MARGIN) && \
		LD_PRELOAD=$(ROUTE_MALLOC) $(ORFS) run RUN_SCRIPT=$(abspath flow/eco_apply.tcl) RUN_LOG_NAME_STEM=5_9_eco_apply \
			ECO_INPUT_ODB=5_6_eco_route.odb ECO_INPUT_SDC=5_6_eco_route.sdc ECO_STEM=5_8_eco && \
		cp $(RESULTS)/5_8_eco.odb $(RESULTS)/5_route.odb && \
		cp $(RESULTS)/5_8_eco.sdc $(RESULTS)/5_route.sdc; \
	fi

# Last routed ECO on the second swap ECO's result (5_8_eco): a buffer for
# each output port that meets logic, and hold buffers on endpoints under
# ECO_LAST_HOLD_MARGIN by the extracted wires, then the same detailed route
# with its tries (flow/eco_route.tcl, ECO_ROUTE_REPAIR=last). With nothing to
# change, the route step keeps the routing and only fills again.
# 5_route.odb becomes its result. It runs again whenever the second swap ECO
# is newer.
ECO_LAST_ARGS = ECO_ROUTE_REPAIR=last ECO_ROUTE_INPUT=5_8_eco ECO_ROUTE_STEM=5_10_eco
eco-last: eco-final
	@if [ ! -f $(RESULTS)/5_10_eco_route.odb ] || [ $(RESULTS)/5_8_eco.odb -nt $(RESULTS)/5_10_eco_route.odb ]; then \
		rm -f $(RESULTS)/5_10_eco_route.odb $(RESULTS)/5_10_eco_release.txt && \
		$(ECO_ROUTE_RUN) RUN_LOG_NAME_STEM=5_10_eco_repair ECO_ROUTE_STEP=repair $(ECO_LAST_ARGS) || exit 1; \
		$(call ECO_ROUTE_TRIES_LOOP,5_10_eco,5_11_eco_route,$(ECO_LAST_ARGS)); \
		cp $(RESULTS)/5_10_eco_route.odb $(RESULTS)/5_route.odb && \
		cp $(RESULTS)/5_10_eco_route.sdc $(RESULTS)/5_route.sdc; \
	fi

# Threshold-voltage swaps on the last routed ECO's result (5_10_eco_route),
# with its wires extracted: the setup and hold misses that its route leaves
# (route-16: -9.7 ps of setup at SS and -0.5 ps of hold at FF by sign-off).
# Swaps keep footprint and pins, so nothing is routed again. 5_route.odb
# becomes its result. It runs again whenever the last routed ECO is newer.
eco-close: eco-last
	@if [ ! -f $(RESULTS)/5_12_eco.odb ] || [ $(RESULTS)/5_10_eco_route.odb -nt $(RESULTS)/5_12_eco.odb ]; then \
		LD_PRELOAD=$(ROUTE_MALLOC) $(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_12_eco \
			ECO_INPUT_ODB=5_10_eco_route.odb ECO_INPUT_SDC=5_10_eco_route.sdc ECO_STEM=5_12_eco \
			ECO_HOLD_MARGIN=$(ECO_FINAL_HOLD_MARGIN) && \
		LD_PRELOAD=$(ROUTE_MALLOC) $(ORFS) run RUN_SCRIPT=$(abspath flow/eco_apply.tcl) RUN_LOG_NAME_STEM=5_13_eco_apply \
			ECO_INPUT_ODB=5_10_eco_route.odb ECO_INPUT_SDC=5_10_eco_route.sdc ECO_STEM=5_12_eco && \
		cp $(RESULTS)/5_12_eco.odb $(RESULTS)/5_route.odb && \
		cp $(RESULTS)/5_12_eco.sdc $(RESULTS)/5_route.sdc; \
	fi

# One ORFS target without its dependencies, to restart from a saved stage
# (for example orfs-do-cts or orfs-do-5_2_route)
orfs-%: platform
	$(ORFS_ROUTE) $*

# Feed points of the static drop, committed as signoff/cimbalom_mud.sources.toml
FEED_DB ?= $(RESULTS)/6_final.odb
feed-points:
	FEED_DB=$(FEED_DB) FEED_OUT=signoff/cimbalom_mud.sources.toml openroad -no_splash -exit -threads 1 flow/feed_points.tcl

# PROJECT REPORTS ON THE ROUTED DATABASE
REPORT_STAGE ?= 6_final
REPORT_CORNER ?= slow
report-product-rules:
	REPORT_DB=$(RESULTS)/$(REPORT_STAGE).odb openroad -threads 2 -no_splash -exit flow/report_product_rules.tcl

report-vt:
	REPORT_DB=$(RESULTS)/$(REPORT_STAGE).odb openroad -threads 2 -no_splash -exit flow/report_vt.tcl

report-clocks: platform
	$(ORFS) CORNERS=$(REPORT_CORNER) run RUN_SCRIPT=$(abspath flow/report_clocks.tcl) \
		RUN_LOG_NAME_STEM=clocks_$(REPORT_STAGE)_$(REPORT_CORNER) REPORT_DB=$(RESULTS)/$(REPORT_STAGE).odb

report-selftest:
	PLATFORM_DIR=$(PLATFORM_COPY) bash tests/physical/selftest.sh $(RESULTS)/$(REPORT_STAGE).odb build/reports-selftest

# Logs go beside the results given, so another run's RESULTS keeps its own logs
REPORT_LOGS = $(subst /results/,/logs/,$(RESULTS))
report-domains:
	mkdir -p $(REPORT_LOGS)
	REPORT_DB=$(RESULTS)/$(REPORT_STAGE).odb openroad -threads 2 -no_splash -exit \
		-log $(REPORT_LOGS)/domains_$(REPORT_STAGE).log flow/report_domains.tcl

report-hold-cells:
	mkdir -p $(REPORT_LOGS)
	REPORT_DB=$(RESULTS)/$(REPORT_STAGE).odb openroad -threads 2 -no_splash -exit \
		-log $(REPORT_LOGS)/hold_cells_$(REPORT_STAGE).log flow/report_hold_cells.tcl

# Trunk wiring below the trunk layers, by net and by segment of the tree
report-trunk-layers:
	mkdir -p $(REPORT_LOGS)
	REPORT_DB=$(RESULTS)/$(REPORT_STAGE).odb openroad -threads 2 -no_splash -exit \
		-log $(REPORT_LOGS)/trunk_layers_$(REPORT_STAGE).log flow/report_trunk_layers.tcl

# Units coloured, macros named, and the clock trunk's wires once routed
PLOT_PNG ?= build/pictures/$(REPORT_STAGE).png
plot-placement:
	mkdir -p build/pictures $(dir $(PLOT_PNG))
	PLOT_DB=$(RESULTS)/$(REPORT_STAGE).odb PLOT_TEXT=build/pictures/$(REPORT_STAGE).txt \
		openroad -threads 2 -no_splash -exit flow/dump_placement.tcl
	QT_QPA_PLATFORM=offscreen $(or $(PYTHON_EXE),python3) flow/plot_placement.py \
		build/pictures/$(REPORT_STAGE).txt $(PLOT_PNG) --title "cimbalom_mud $(REPORT_STAGE)"

# Metal rules over the whole die that the sign-off deck reads in windows or
# passes (flow/metal_rules.py), and their self-test on drawn layouts
METAL_GDS ?= $(RESULTS)/6_final.gds
metal-rules: platform
	$(or $(PYTHON_EXE),python3) flow/metal_rules.py $(METAL_GDS) --macro-lef $(PLATFORM_COPY)/lef/fakeram*.lef

metal-rules-selftest:
	$(or $(PYTHON_EXE),python3) tests/physical/metal_rules_selftest.py build/metal-rules-selftest

# GDS of a stage's database before the final stage, streamed by the flow's
# own GDS step in the variant stage-gds: for the metal rules (make
# metal-rules METAL_GDS=...) and the sign-off deck while the chain goes on.
GDS_STAGE ?= 5_route
STAGE_GDS_RESULTS := $(WORK_HOME)/results/asap7/cimbalom_mud/stage-gds
stage-gds: platform
	mkdir -p $(STAGE_GDS_RESULTS) $(WORK_HOME)/logs/asap7/cimbalom_mud/stage-gds
	cp $(RESULTS)/$(GDS_STAGE).odb $(STAGE_GDS_RESULTS)/6_final.odb
	STAGE_DB=$(STAGE_GDS_RESULTS)/6_final.odb STAGE_DEF=$(STAGE_GDS_RESULTS)/6_final.def \
		openroad -no_splash -exit -threads 2 flow/write_def.tcl
	$(ORFS) FLOW_VARIANT=stage-gds do-gds
	@echo "stage-gds: $(STAGE_GDS_RESULTS)/6_final.gds from $(GDS_STAGE).odb"

# Product-rule compliance report, committed as doc/compliance.rst
RUN_NAME ?=
compliance-report:
	$(PYTHON) flow/compliance_report.py --db $(RESULTS)/$(REPORT_STAGE).odb --run "$(RUN_NAME)" \
		--stock $(FLOW_HOME)/platforms/asap7 --log build/compliance/$(RUN_NAME).log --out doc/compliance.rst \
		--command "make compliance-report RUN_NAME=$(RUN_NAME) REPORT_STAGE=$(REPORT_STAGE)"

compliance-report-selftest:
	bash tests/physical/compliance_selftest.sh $(RESULTS)/$(REPORT_STAGE).odb build/compliance-selftest

# IDLE AGAINST FULL-LOAD POWER ON THE FINAL NETLIST
power-ratio:
	POWER_OUT=build/power bash tests/power/run.sh

power-selftest:
	POWER_OUT=build/power bash tests/power/selftest.sh

# HAND-OFF VIEWS
# VIEW_RUN names the run of the database, for the manifest.
VIEW_DIR ?= build/views
VIEW_DB ?= $(RESULTS)/6_final.odb
VIEW_GDS ?= $(RESULTS)/6_final.gds
VIEW_RUN ?=
handoff:
	FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(PLATFORM_COPY) VIEW_RUN="$(VIEW_RUN)" VIEW_DB=$(abspath $(VIEW_DB)) \
		VIEW_GDS=$(abspath $(VIEW_GDS)) VIEW_DIR=$(abspath $(VIEW_DIR)) bash flow/views.sh

handoff-check:
	PLATFORM_DIR=$(PLATFORM_COPY) bash flow/views.sh --check $(abspath $(VIEW_DIR))

views: handoff

views-selftest:
	FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(PLATFORM_COPY) VIEW_DB=$(abspath $(VIEW_DB)) \
		bash flow/views_selftest.sh $(abspath $(VIEW_DIR))

# PROOFS THAT FOUR MUTATION SURVIVORS ARE UNOBSERVABLE
mutant-proofs:
	bash tests/mutants/run.sh build/mutants-proofs

mutant-proofs-selftest:
	bash tests/mutants/selftest.sh build/mutants-proofs/selftest

# SCAN SHIFT SIMULATION ON THE FINAL NETLIST
scan-sim:
	bash tests/scan/run.sh $(RESULTS)/6_final.v build/scan

scan-sim-selftest:
	bash tests/scan/selftest.sh $(RESULTS)/6_final.v build/scan-selftest

# SIGN-OFF: every stage from the sources to GDS, the sign-off command and the
# project's own checks
signoff: finish
	bash tests/run_signoff.sh

# CI runs through global placement and fails on any check.
ci-flow: floorplan
	$(ORFS) 3_3_place_gp
	for mode in flow func shift; do \
		$(MAKE) --no-print-directory check-flow CHECK_STAGE=3_3_place_gp CHECK_MODE=$$mode || exit 1; \
	done
	$(MAKE) --no-print-directory check-floorplan CHECK_STAGE=3_3_place_gp

# CHECKS
CHECK_STAGE ?= 3_5_place_dp
CHECK_MODE ?= flow

check-flow:
	$(ORFS) run RUN_SCRIPT=$(abspath flow/check_flow.tcl) RUN_LOG_NAME_STEM=check_flow_$(CHECK_STAGE)_$(CHECK_MODE) \
		CHECK_DB=$(RESULTS)/$(CHECK_STAGE).odb CHECK_MODE=$(CHECK_MODE)

check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(abspath flow/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_floorplan_$(CHECK_STAGE) \
		CHECK_DB=$(RESULTS)/$(CHECK_STAGE).odb

# Timing of a stage's database in a sign-off mode (func or shift)
REPORT_MODE ?= func
report-timing:
	$(ORFS) run RUN_SCRIPT=$(abspath flow/report_timing.tcl) RUN_LOG_NAME_STEM=timing_$(CHECK_STAGE)_$(REPORT_MODE) \
		CHECK_DB=$(RESULTS)/$(CHECK_STAGE).odb REPORT_MODE=$(REPORT_MODE) REPORT_NAME=$(CHECK_STAGE)_timing

# The check must reject a copy of the placed database with one macro flipped
# and one chain cut.
check-floorplan-selftest:
	$(ORFS) run RUN_SCRIPT=$(abspath flow/flip_macro.tcl) RUN_LOG_NAME_STEM=selftest_flip \
		CHECK_DB=$(RESULTS)/$(CHECK_STAGE).odb FLIPPED_DB=$(WORK_HOME)/selftest/flipped.odb
	@if $(ORFS) run RUN_SCRIPT=$(abspath flow/check_floorplan.tcl) RUN_LOG_NAME_STEM=selftest_check \
		CHECK_DB=$(WORK_HOME)/selftest/flipped.odb; then \
		echo "check-floorplan-selftest: FAIL, the flipped macro was not caught"; exit 1; \
	elif grep -q "FAIL orientation" $(LOGS)/selftest_check.log && grep -q "FAIL chains" $(LOGS)/selftest_check.log; then \
		echo "check-floorplan-selftest: PASS, the flipped macro and the cut chain were caught"; \
	else \
		echo "check-floorplan-selftest: FAIL, the check stopped for another reason"; exit 1; \
	fi

# The flow check must reject an overlapping macro, a cut supply pin, an SDC
# query that matches nothing and an unconstrained output.
check-flow-selftest:
	$(ORFS) run RUN_SCRIPT=$(abspath flow/break_flow.tcl) RUN_LOG_NAME_STEM=selftest_break \
		CHECK_DB=$(RESULTS)/$(CHECK_STAGE).odb BROKEN_DB=$(WORK_HOME)/selftest/broken.odb \
		BROKEN_SDC=$(WORK_HOME)/selftest/broken.sdc
	@if $(ORFS) run RUN_SCRIPT=$(abspath flow/check_flow.tcl) RUN_LOG_NAME_STEM=selftest_check_flow \
		CHECK_DB=$(WORK_HOME)/selftest/broken.odb FLOW_SDC_FILE=$(WORK_HOME)/selftest/broken.sdc; then \
		echo "check-flow-selftest: FAIL, the broken inputs were not caught"; exit 1; \
	fi
	@for expected in "overlap" "has no net" "matches nothing" "unconstrained endpoints"; do \
		grep -q "FAIL.*$$expected" $(LOGS)/selftest_check_flow.log || \
			{ echo "check-flow-selftest: FAIL, no failure for $$expected"; exit 1; }; \
	done
	@echo "check-flow-selftest: PASS, all four faults were caught"

clean-flow:
	rm -rf $(WORK_HOME)

# CI: model tests, signoff's function checks, the flow through global
# placement with its checks, and the early signoff run on the placed design.
ci:
	bash tests/run_ci.sh
