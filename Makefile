# Build and check targets for polar_part and polar_top

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD ?= build/flow
NUM_CORES ?= 8
PYTHON_EXE ?= python3

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# Stages rerun when the content of their inputs or recipe changes, not when
# only dates do, because build/ outlives the checkout.
STAMPS = $(PYTHON_EXE) scripts/content_stamps.py --literal NUM_CORES --literal ROUTE_CORES --literal STAMPS
STAMPS_RESTORE := $(shell $(STAMPS) restore)
ifneq ($(.SHELLSTATUS),0)
$(error content stamps restore failed)
endif

PART := $(BUILD)/polar_part
TOP := $(BUILD)/polar_top
PART_RTL ?= $(wildcard rtl/common/*.sv) $(wildcard rtl/part/*.sv)
TOP_RTL ?= $(wildcard rtl/common/*.sv) $(wildcard rtl/top/*.sv)

# DFFHQx4 has no scan twin, and the platform resets this list unless it
# comes from make's command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) -C $(FLOW_HOME) PROJECT_ROOT=$(CURDIR) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'
# Each stage adds its wall time and peak memory to $(BUILD)/stage_times.csv.
STAGE_TIME = $(PYTHON_EXE) scripts/stage_time.py --table $(BUILD)/stage_times.csv
STAGE = PLATFORM_DIR=$(PLATFORM_DIR) PROJECT_ROOT=$(CURDIR) $(STAGE_TIME) openroad -threads $(NUM_CORES) -no_init -exit
ROUTE_CORES ?= 12
ROUTE_STAGE = PLATFORM_DIR=$(PLATFORM_DIR) PROJECT_ROOT=$(CURDIR) $(STAGE_TIME) openroad -threads $(ROUTE_CORES) -no_init -exit

.PHONY: synth-part floorplan-part place-part global-place-part part-views \
	synth-top floorplan-top place-top \
	image-part ci ci-flow early-part early-top check-floorplan check-floorplan-top check-floorplan-top-faults clean-part clean-top bump-sources

# partition
synth-part: $(PART)/1_synth.v
floorplan-part: $(PART)/2_4_power.odb
global-place-part: $(PART)/3_1_global.odb
place-part: $(PART)/3_place.odb

$(PART)/1_synth.v: $(PART_RTL) flow/part/synth.mk sdc/polar_part.sdc
	mkdir -p $(PART)/reports $(PART)/logs
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/part/synth.mk WORK_HOME=$(CURDIR)/$(PART)/orfs \
		PART_RTL="$(abspath $(PART_RTL))" synth
	cp $(PART)/orfs/results/asap7/polar_part/base/1_2_yosys.v $@
	cp $(PART)/orfs/reports/asap7/polar_part/base/synth_stat.txt $(PART)/reports/synth_stat.txt
	$(STAMPS) record $@

$(PART)/2_1_floorplan.odb: $(PART)/1_synth.v flow/setup.tcl flow/part/floorplan.tcl sdc/polar_part.sdc
	FLOW_BUILD=$(PART) $(STAGE) flow/part/floorplan.tcl 2>&1 | tee $(PART)/logs/2_1_floorplan.log
	$(STAMPS) record $@

$(PART)/2_2_macros.odb: $(PART)/2_1_floorplan.odb flow/part/macros.tcl
	FLOW_BUILD=$(PART) $(STAGE) flow/part/macros.tcl 2>&1 | tee $(PART)/logs/2_2_macros.log
	$(STAMPS) record $@

$(PART)/2_3_pins.odb: $(PART)/2_2_macros.odb flow/part/pins.tcl
	FLOW_BUILD=$(PART) $(STAGE) flow/part/pins.tcl 2>&1 | tee $(PART)/logs/2_3_pins.log
	$(STAMPS) record $@

$(PART)/2_4_power.odb: $(PART)/2_3_pins.odb flow/part/power.tcl
	FLOW_BUILD=$(PART) $(STAGE) flow/part/power.tcl 2>&1 | tee $(PART)/logs/2_4_power.log
	$(STAMPS) record $@

$(PART)/3_1_global.odb: $(PART)/2_4_power.odb flow/part/global_place.tcl
	FLOW_BUILD=$(PART) $(STAGE) flow/part/global_place.tcl 2>&1 | tee $(PART)/logs/3_1_global.log
	$(STAMPS) record $@

$(PART)/3_place.odb: $(PART)/3_1_global.odb flow/part/place.tcl
	FLOW_BUILD=$(PART) $(STAGE) flow/part/place.tcl 2>&1 | tee $(PART)/logs/3_place.log
	$(STAMPS) record $@

image-part: $(PART)/layout.png

$(PART)/layout.png: $(PART)/3_place.odb flow/layout_boxes.tcl flow/layout_image.py
	DATABASE=$< BOXES=$(PART)/layout_boxes.txt openroad -threads 1 -no_init -exit flow/layout_boxes.tcl
	$(PYTHON_EXE) flow/layout_image.py $(PART)/layout_boxes.txt $@ --size 500
	$(STAMPS) record $@

clean-part:
	rm -rf $(PART)

# continuous integration
# scripts/ci.sh runs the checks in three parallel groups. The top's early
# check there takes the partition's views from its globally placed
# database (PART_SOURCE=3_1_global) to stay within CI's time.
ci:
	bash scripts/ci.sh

ci-flow: $(PART)/3_1_global.odb
	FLOW_BUILD=$(PART) $(STAGE) flow/part/check.tcl 2>&1 | tee $(PART)/logs/check.log

early-part: $(PART)/3_1_global.odb
	signoff run signoff/polar_part.toml --early $(PART)/3_1_global.odb

check-floorplan: $(PART)/3_1_global.odb
	DATABASE=$(PART)/3_1_global.odb openroad -threads 1 -no_init -exit scripts/check_floorplan.tcl

# Partition array, channels, spine and routing layers of the final top
check-floorplan-top: $(TOP)/6_final.odb
	DATABASE=$(TOP)/6_final.odb openroad -threads 1 -no_init -exit scripts/check_top_floorplan.tcl

# The same check on the placed top, and on two bad copies of it: the global
# router's setting left in the database, and a signal wire on M8
check-floorplan-top-faults: $(TOP)/3_place.odb $(TOP)/5_1_global_route.odb
	mkdir -p $(TOP)/checks
	DATABASE=$(TOP)/3_place.odb openroad -threads 1 -no_init -exit scripts/check_top_floorplan.tcl
	! DATABASE=$(TOP)/5_1_global_route.odb openroad -threads 1 -no_init -exit scripts/check_top_floorplan.tcl \
		>$(TOP)/checks/floorplan_router_layers.log 2>&1
	grep -q 'FAIL signals may route up to M8' $(TOP)/checks/floorplan_router_layers.log
	DATABASE=$(TOP)/3_place.odb OUTPUT=$(TOP)/checks/signal_on_m8.odb openroad -threads 1 -no_init -exit \
		tests/cases/checks/top_signal_on_m8.tcl
	! DATABASE=$(TOP)/checks/signal_on_m8.odb openroad -threads 1 -no_init -exit scripts/check_top_floorplan.tcl \
		>$(TOP)/checks/floorplan_signal_on_m8.log 2>&1
	grep -q 'FAIL 1 signal wire shapes above M7' $(TOP)/checks/floorplan_signal_on_m8.log

# partition views for the top
PART_SOURCE ?= 3_place
part-views: $(PART)/polar_part_slow.lib

# The abstract's LEF comes with its slow view.
$(PART)/polar_part.lef: $(PART)/polar_part_slow.lib ;

$(PART)/polar_part_slow.lib: $(PART)/$(PART_SOURCE).odb flow/part/abstract.tcl
	for corner in slow fast typical; do \
		FLOW_BUILD=$(PART) FLOW_CORNER=$$corner FLOW_SOURCE=$(PART_SOURCE) \
			$(STAGE) flow/part/abstract.tcl 2>&1 | tee $(PART)/logs/abstract_$$corner.log || exit 1; \
	done
	$(STAMPS) record $@

# top
# The top takes the routed partition's views, written one corner a session.
PART_VIEWS ?= $(PART)/views
synth-top: $(TOP)/1_synth.v
floorplan-top: $(TOP)/2_floorplan.odb
place-top: $(TOP)/3_place.odb

$(TOP)/1_synth.v: $(TOP_RTL) flow/top/synth.mk sdc/polar_top.sdc $(PART_VIEWS)/polar_part.lef
	mkdir -p $(TOP)/reports $(TOP)/logs
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/top/synth.mk WORK_HOME=$(CURDIR)/$(TOP)/orfs \
		TOP_RTL="$(abspath $(TOP_RTL))" PART_VIEWS=$(abspath $(PART_VIEWS)) synth
	cp $(TOP)/orfs/results/asap7/polar_top/base/1_2_yosys.v $@
	cp $(TOP)/orfs/reports/asap7/polar_top/base/synth_stat.txt $(TOP)/reports/synth_stat.txt
	$(STAMPS) record $@

$(TOP)/2_floorplan.odb: $(TOP)/1_synth.v flow/setup.tcl flow/top/floorplan.tcl flow/top/flow.sdc sdc/polar_top.sdc
	FLOW_BUILD=$(TOP) PART_VIEWS=$(PART_VIEWS) $(STAGE) flow/top/floorplan.tcl 2>&1 | tee $(TOP)/logs/2_floorplan.log
	$(STAMPS) record $@

$(TOP)/3_place.odb: $(TOP)/2_floorplan.odb flow/top/place.tcl
	FLOW_BUILD=$(TOP) PART_VIEWS=$(PART_VIEWS) $(STAGE) flow/top/place.tcl 2>&1 | tee $(TOP)/logs/3_place.log
	$(STAMPS) record $@

early-top: $(TOP)/1_synth.v
	signoff run signoff/polar_top.toml --early $(TOP)/1_synth.v -D views=$(PART_VIEWS)

# The top's bump source points in signoff/polar_top.toml follow its M9 fingers.
bump-sources: $(TOP)/2_floorplan.odb
	DATABASE=$< PROJECT_ROOT=$(CURDIR) openroad -threads 1 -no_init -exit scripts/bump_sources.tcl

clean-top:
	rm -rf $(TOP)

# partition clock tree, routing, GDS, views and sign-off
PART_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
	$(PLATFORM_DIR)/lef/fakeram7_256x32.lef
PART_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

.PHONY: cts-part route-part gds-part views-part signoff-part

cts-part: $(PART)/4_cts.odb
route-part: $(PART)/5_route.odb
gds-part: $(PART)/6_final.gds
views-part: $(PART)/views/polar_part.lef

$(PART)/4_cts.odb: $(PART)/3_place.odb flow/part/cts.tcl
	FLOW_BUILD=$(PART) $(STAGE) flow/part/cts.tcl 2>&1 | tee $(PART)/logs/4_cts.log
	$(STAMPS) record $@

$(PART)/5_route.odb: $(PART)/4_cts.odb flow/part/route.tcl
	FLOW_BUILD=$(PART) $(STAGE) flow/part/route.tcl 2>&1 | tee $(PART)/logs/5_route.log
	$(STAMPS) record $@

# Repair on extracted parasitics, rerouting only the nets it touches. The
# router is started again in a new session if it stops on a pin without an
# access point, and after two such stops every net is routed again.
$(PART)/5_2_eco_repair.odb: $(PART)/5_route.odb flow/part/eco.tcl
	FLOW_BUILD=$(PART) $(STAGE) flow/part/eco.tcl 2>&1 | tee $(PART)/logs/5_2_eco_repair.log
	$(STAMPS) record $@

$(PART)/5_eco.odb: $(PART)/5_2_eco_repair.odb flow/part/eco_route.tcl flow/eco_unroute.tcl scripts/eco_route.sh
	FLOW_BUILD=$(PART) scripts/eco_route.sh $(PART)/logs/5_eco.log 2 env $(STAGE) flow/part/eco_route.tcl
	$(STAMPS) record $@

$(PART)/5_4_eco2_repair.odb: $(PART)/5_eco.odb flow/part/eco.tcl
	FLOW_BUILD=$(PART) ECO_SOURCE=5_eco ECO_REPAIR=5_4_eco2_repair $(STAGE) flow/part/eco.tcl 2>&1 | \
		tee $(PART)/logs/5_4_eco2_repair.log
	$(STAMPS) record $@

$(PART)/5_eco2.odb: $(PART)/5_4_eco2_repair.odb flow/part/eco_route.tcl flow/eco_unroute.tcl scripts/eco_route.sh
	FLOW_BUILD=$(PART) ECO_REPAIR=5_4_eco2_repair ECO_OUTPUT=5_eco2 scripts/eco_route.sh $(PART)/logs/5_eco2.log 2 \
		env $(STAGE) flow/part/eco_route.tcl
	$(STAMPS) record $@

$(PART)/6_final.odb: $(PART)/5_eco2.odb flow/part/finish.tcl
	FLOW_BUILD=$(PART) $(STAGE) flow/part/finish.tcl 2>&1 | tee $(PART)/logs/6_final.log
	$(STAMPS) record $@

# The stream takes the platform's KLayout technology with LEF paths
# relative to the DEF, or the GDS loses its vias with only a warning. The
# SRAMs have no layout in the kit and stay empty cells.
$(PART)/6_final.gds: $(PART)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(PART)/klayout.lyt --lef-files $(PART_LEFS) --reference-dir $(PART)
	GDS_ALLOW_EMPTY='fakeram7_.*' klayout -zz -rd design_name=polar_part -rd in_def=$(PART)/6_final.def \
		-rd in_files="$(PART_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(PART)/klayout.lyt \
		-rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(PART)/logs/6_gds.log
	$(STAMPS) record $@

# Each corner in a session of its own; the slow one writes the LEF last.
$(PART)/views/polar_part.lef: $(PART)/6_final.odb flow/part/views.tcl
	for corner in fast typical slow; do \
		FLOW_BUILD=$(PART) FLOW_CORNER=$$corner $(STAGE) flow/part/views.tcl \
			2>&1 | tee $(PART)/logs/views_$$corner.log || exit 1; \
	done
	$(STAMPS) record $@

SIGNOFF_OUT ?= build/signoff/polar_part
signoff-part: $(PART)/6_final.gds
	signoff run signoff/polar_part.toml -j $(NUM_CORES) --out $(SIGNOFF_OUT)

# top clock tree, routing and GDS
.PHONY: cts-top route-top eco-top gds-top signoff-top
TOP_FINAL_SOURCE ?= 5_trim
TOP_TRIM_SOURCE ?= 5_eco4
TOP_TRIM_REPORT ?= eco4_drc.rpt

cts-top: $(TOP)/4_cts.odb
route-top: $(TOP)/5_route.odb
eco-top: $(TOP)/5_trim.odb
gds-top: $(TOP)/6_final.gds

$(TOP)/4_cts.odb: $(TOP)/3_place.odb flow/top/cts.tcl flow/top/exceptions.tcl flow/top/scan_order.tcl \
		scripts/hold_classes.tcl
	FLOW_BUILD=$(TOP) PART_VIEWS=$(PART_VIEWS) $(STAGE) flow/top/cts.tcl 2>&1 | tee $(TOP)/logs/4_cts.log
	$(STAMPS) record $@

$(TOP)/5_1_global_route.odb: $(TOP)/4_cts.odb flow/top/global_route.tcl flow/top/layers.tcl flow/top/exceptions.tcl \
		scripts/hold_classes.tcl
	FLOW_BUILD=$(TOP) PART_VIEWS=$(PART_VIEWS) $(STAGE) flow/top/global_route.tcl 2>&1 | tee $(TOP)/logs/5_1_global_route.log
	$(STAMPS) record $@

# Detailed routing runs alone. Routes 8 and 9 held 13 to 19 GB up to the
# router's first stubborn-tiles pass, which then needed about 74 GB.
$(TOP)/5_route.odb: $(TOP)/5_1_global_route.odb flow/top/route.tcl flow/top/layers.tcl flow/top/exceptions.tcl
	FLOW_BUILD=$(TOP) PART_VIEWS=$(PART_VIEWS) $(ROUTE_STAGE) flow/top/route.tcl 2>&1 | tee $(TOP)/logs/5_route.log
	$(STAMPS) record $@

# The ECO's repair and guides, then its detailed route, which restarts
# from them
$(TOP)/5_2_eco_repair.odb: $(TOP)/5_route.odb flow/top/eco.tcl flow/top/layers.tcl flow/top/exceptions.tcl
	FLOW_BUILD=$(TOP) PART_VIEWS=$(PART_VIEWS) $(STAGE) flow/top/eco.tcl 2>&1 | tee $(TOP)/logs/5_2_eco_repair.log
	$(STAMPS) record $@

$(TOP)/5_eco.odb: $(TOP)/5_2_eco_repair.odb flow/top/eco_route.tcl flow/top/layers.tcl flow/top/exceptions.tcl flow/eco_unroute.tcl \
		flow/eco_pin_splits.tcl scripts/eco_route.sh
	FLOW_BUILD=$(TOP) PART_VIEWS=$(PART_VIEWS) scripts/eco_route.sh $(TOP)/logs/5_eco.log 0 \
		env $(ROUTE_STAGE) flow/top/eco_route.tcl
	$(STAMPS) record $@

# The second round repairs on the first round's extracted wires and routes
# the nets of the faults that its router left. It also removes the supply
# stacks that the first router left against signal wires, puts repeaters on
# routed detours and sizes up drivers whose own output is near the slew
# limit.
$(TOP)/5_4_eco2_repair.odb: $(TOP)/5_eco.odb flow/top/eco.tcl flow/top/layers.tcl flow/top/exceptions.tcl flow/eco_supply_trim.tcl \
		flow/eco_path_repeaters.tcl flow/eco_upsize.tcl
	FLOW_BUILD=$(TOP) PART_VIEWS=$(PART_VIEWS) ECO_ROUND=2 $(STAGE) flow/top/eco.tcl 2>&1 | \
		tee $(TOP)/logs/5_4_eco2_repair.log
	$(STAMPS) record $@

$(TOP)/5_eco2.odb: $(TOP)/5_4_eco2_repair.odb flow/top/eco_route.tcl flow/top/layers.tcl flow/top/exceptions.tcl flow/eco_unroute.tcl \
		flow/eco_pin_splits.tcl scripts/eco_route.sh
	FLOW_BUILD=$(TOP) PART_VIEWS=$(PART_VIEWS) ECO_ROUND=2 scripts/eco_route.sh $(TOP)/logs/5_eco2.log 0 \
		env $(ROUTE_STAGE) flow/top/eco_route.tcl
	$(STAMPS) record $@

# The third round routes again the nets that the second round's router left
# shorted against a partition, with M7 blocked where they came down into the
# partition's edge strip (flow/eco_edge_landing.tcl). With no such fault it
# passes the second round's database on without routing.
$(TOP)/5_6_eco3_repair.odb: $(TOP)/5_eco2.odb flow/top/eco3.tcl flow/eco_edge_landing.tcl flow/top/layers.tcl
	FLOW_BUILD=$(TOP) PART_VIEWS=$(PART_VIEWS) $(STAGE) flow/top/eco3.tcl 2>&1 | tee $(TOP)/logs/5_6_eco3_repair.log
	$(STAMPS) record $@

$(TOP)/5_eco3.odb: $(TOP)/5_6_eco3_repair.odb flow/top/eco_route.tcl flow/top/layers.tcl flow/top/exceptions.tcl \
		flow/eco_unroute.tcl flow/eco_pin_splits.tcl flow/eco_edge_landing.tcl scripts/eco_route.sh
	FLOW_BUILD=$(TOP) PART_VIEWS=$(PART_VIEWS) ECO_ROUND=3 scripts/eco_route.sh $(TOP)/logs/5_eco3.log 0 \
		env $(ROUTE_STAGE) flow/top/eco_route.tcl
	$(STAMPS) record $@

# The fourth round acts on what the third left for sign-off: an edge-strip
# short, blocked along the whole edge; two-pin nets over the slew limit
# without a detour, repeated at the middle of their wire; clock leaf
# buffers far from their registers, moved towards them; and three buffers
# on tms for the TAP's hold in flat timing (flow/top/eco4.tcl).
$(TOP)/5_8_eco4_repair.odb: $(TOP)/5_eco3.odb flow/top/eco4.tcl flow/eco_edge_landing.tcl flow/eco_path_repeaters.tcl \
		flow/eco_clock_leaves.tcl flow/top/layers.tcl flow/top/exceptions.tcl
	FLOW_BUILD=$(TOP) PART_VIEWS=$(PART_VIEWS) $(STAGE) flow/top/eco4.tcl 2>&1 | tee $(TOP)/logs/5_8_eco4_repair.log
	$(STAMPS) record $@

$(TOP)/5_eco4.odb: $(TOP)/5_8_eco4_repair.odb flow/top/eco_route.tcl flow/top/layers.tcl flow/top/exceptions.tcl \
		flow/eco_unroute.tcl flow/eco_pin_splits.tcl flow/eco_edge_landing.tcl scripts/eco_route.sh
	FLOW_BUILD=$(TOP) PART_VIEWS=$(PART_VIEWS) ECO_ROUND=4 scripts/eco_route.sh $(TOP)/logs/5_eco4.log 0 \
		env $(ROUTE_STAGE) flow/top/eco_route.tcl
	$(STAMPS) record $@

# Supply stacks that the last round's router left against signal wires
$(TOP)/5_trim.odb: $(TOP)/$(TOP_TRIM_SOURCE).odb flow/top/trim.tcl flow/eco_supply_trim.tcl
	FLOW_BUILD=$(TOP) TRIM_SOURCE=$(TOP_TRIM_SOURCE) TRIM_REPORT=$(TOP_TRIM_REPORT) $(STAGE) flow/top/trim.tcl 2>&1 | \
		tee $(TOP)/logs/5_trim.log
	$(STAMPS) record $@

$(TOP)/6_final.odb: $(TOP)/$(TOP_FINAL_SOURCE).odb flow/top/finish.tcl
	FLOW_BUILD=$(TOP) FINAL_SOURCE=$(TOP_FINAL_SOURCE) $(STAGE) flow/top/finish.tcl 2>&1 | tee $(TOP)/logs/6_final.log
	$(STAMPS) record $@

# The partitions enter the stream from their own GDS.
$(TOP)/6_final.gds: $(TOP)/6_final.odb $(PART)/6_final.gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(TOP)/klayout.lyt --lef-files $(PART_LEFS) $(PART_VIEWS)/polar_part.lef --reference-dir $(TOP)
	GDS_ALLOW_EMPTY='fakeram7_.*' klayout -zz -rd design_name=polar_top -rd in_def=$(TOP)/6_final.def \
		-rd in_files="$(PART_GDS) $(PART)/6_final.gds" -rd seal_file= -rd out_file=$@ -rd tech_file=$(TOP)/klayout.lyt \
		-rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP)/logs/6_gds.log
	$(STAMPS) record $@

SIGNOFF_TOP_OUT ?= build/signoff/polar_top
signoff-top: $(TOP)/6_final.gds
	signoff run signoff/polar_top.toml -j $(NUM_CORES) --out $(SIGNOFF_TOP_OUT)

# hand-off views of both levels, read back by scripts/check_handoff.py
HANDOFF ?= build/handoff
HANDOFF_MODES := func shift mbist
.PHONY: handoff
handoff: $(HANDOFF)/polar_part/polar_part.lef $(HANDOFF)/polar_top/polar_top.lef
	$(PYTHON_EXE) scripts/check_handoff.py --work $(HANDOFF)/check $(HANDOFF)/polar_part $(HANDOFF)/polar_top

# The partition's views stage gives its netlist, Liberty and SPEF, and each
# mode's SDC is written here against its final layout.
$(HANDOFF)/polar_part/polar_part.lef: $(PART)/6_final.odb $(PART)/6_final.gds $(PART)/views/polar_part.lef \
		flow/handoff.tcl sdc/polar_part.sdc $(foreach mode,$(HANDOFF_MODES),sdc/polar_part_$(mode).sdc)
	rm -rf $(@D)
	mkdir -p $(@D)/logs
	cp $(PART)/6_final.gds $(@D)/polar_part.gds
	cp $(PART)/views/polar_part.v $(PART)/views/polar_part_*.lib $(PART)/views/polar_part_*.spef $(@D)/
	for mode in $(HANDOFF_MODES); do \
		FLOW_BUILD=$(PART) FLOW_CORNER="slow typical fast" HANDOFF_DESIGN=polar_part HANDOFF_MODE=$$mode \
			HANDOFF_DIR=$(@D) $(STAGE) flow/handoff.tcl 2>&1 | tee $(@D)/logs/sdc_$$mode.log || exit 1; \
	done
	cp $(PART)/views/polar_part.lef $@
	$(STAMPS) record $@

# The top's SPEF is its final stage's extraction, the same at every corner.
$(HANDOFF)/polar_top/polar_top.lef: $(TOP)/6_final.odb $(TOP)/6_final.gds $(PART_VIEWS)/polar_part.lef \
		flow/top/handoff.tcl flow/handoff.tcl sdc/polar_top.sdc $(foreach mode,$(HANDOFF_MODES),sdc/polar_top_$(mode).sdc)
	rm -rf $(@D)
	mkdir -p $(@D)/logs
	cp $(TOP)/6_final.gds $(@D)/polar_top.gds
	for corner in slow typical fast; do cp $(TOP)/6_final_typical.spef $(@D)/polar_top_$$corner.spef; done
	for mode in $(HANDOFF_MODES); do \
		FLOW_BUILD=$(TOP) FLOW_CORNER="slow typical fast" PART_VIEWS=$(PART_VIEWS) HANDOFF_DESIGN=polar_top \
			HANDOFF_MODE=$$mode HANDOFF_DIR=$(@D) $(STAGE) flow/handoff.tcl 2>&1 | tee $(@D)/logs/sdc_$$mode.log || exit 1; \
	done
	for corner in fast typical slow; do \
		FLOW_BUILD=$(TOP) FLOW_CORNER=$$corner PART_VIEWS=$(PART_VIEWS) HANDOFF_DIR=$(@D) \
			$(STAGE) flow/top/handoff.tcl 2>&1 | tee $(@D)/logs/views_$$corner.log || exit 1; \
	done
	$(STAMPS) record $@

# Flat timing across the hierarchy in sta, every mode and corner
.PHONY: flat-timing-part flat-timing
flat-timing-part: $(PART)/6_final.odb $(PART)/views/polar_part.lef
	scripts/flat_timing.sh --level part --out build/flat/part

flat-timing: $(TOP)/6_final.odb $(PART)/views/polar_part.lef
	scripts/flat_timing.sh --level top --out build/flat/top

# Gate-level checks on the final netlists: scan shift through every chain,
# the BIST through the TAP (passing, and failing on a faulty macro), power
# ratios, clock gating and Vt mix
.PHONY: gatelevel-part gatelevel
gatelevel-part: $(PART)/6_final.odb
	bash scripts/gatelevel.sh $(PART)/6_final.v

gatelevel: $(PART)/6_final.odb $(TOP)/6_final.odb
	bash scripts/gatelevel.sh --top-spef $(TOP)/6_final_typical.spef $(PART)/6_final.v $(TOP)/6_final.v

# Idle, partial-load and full-load power of the final top with its
# partitions, and the macros' power at the estimates weighted by their
# enable duty; reuses the gate-level activity of make gatelevel
.PHONY: power-reports
power-reports: $(PART)/6_final.odb $(TOP)/6_final.odb
	$(PYTHON_EXE) scripts/power_reports.py --work build/power_reports --activity build/gatelevel/power \
		--bench-work build/gatelevel/top_bench --top-spef $(TOP)/6_final_typical.spef \
		--part-spef $(PART)/views/polar_part_typical.spef $(TOP)/6_final.v $(PART)/6_final.v

# Every level from the sources to GDS, sign-off of each, then the own
# checks on the final netlists. They hang on the final databases and views
# alone, so make -j runs them side by side, the longest first.
.PHONY: signoff
signoff:
	$(MAKE) views-part signoff-top gatelevel signoff-part flat-timing flat-timing-part check-floorplan-top check-floorplan-top-faults
