# Stages of one level, run as: make -f flow/stages.mk LEVEL=poe_slice place
# A stage is redone when the hash of its inputs' contents and settings changes.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

ifeq ($(LEVEL),)
$(error LEVEL is not set)
endif

export FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
export NUM_CORES
export LEVEL
export DESIGN := $(LEVEL)
OUT := build/$(LEVEL)

# Kit: synthesis maps to LVT, and every stage that sizes or repairs may also
# take SLVT twins
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
corner_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(2)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(2)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(2)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(2)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(2)_$(1)_nldm_220123.lib
export SS_LIB_FILES := $(call corner_libs,SS,LVT) $(call corner_libs,SS,SLVT)
export TT_LIB_FILES := $(call corner_libs,TT,LVT) $(call corner_libs,TT,SLVT)
export FF_LIB_FILES := $(call corner_libs,FF,LVT) $(call corner_libs,FF,SLVT)
export DFF_LIB_FILE := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export TAP_CELL := TAPCELL_ASAP7_75t_L
export SITE := asap7sc7p5t

include flow/$(LEVEL)/config.mk

# Speed grade whose constraints a level's layout closes to (FLOW_SPEED_GRADE in
# its config: 900 or 1000 MHz)
ifeq ($(filter 900 1000,$(FLOW_SPEED_GRADE)),)
$(error FLOW_SPEED_GRADE of $(LEVEL) is '$(FLOW_SPEED_GRADE)', not 900 or 1000)
endif
override export SPEED_GRADE := $(FLOW_SPEED_GRADE)

export MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(BLOCK_LEFS)
BLOCK_VIEWS := $(foreach corner,SS FF,$(subst _SS.lib,_$(corner).lib,$(BLOCK_LIB_FILES)))
export MACRO_LIB_FILES := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
export BLOCK_LIB_FILES
RTL_FILES := $(shell grep -v -e '^\s*\(//\|#\|$$\)' $(RTL_LIST) | sed 's/\s*\/\/.*//')
export RTL_FILES

# Stamp of a stage: $(1) name, $(2) input files, $(3) settings (the speed grade
# too, since the constraint files read it)
define stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' $(foreach var,SPEED_GRADE $(3),'$(var)=$($(var))'); sha256sum $(2) | cut -c1-64; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(1): inputs changed"; fi
endef

.PHONY: synth floorplan place cts route eco eco2 eco3 rename final views check-floorplan check-layout clock-report FORCE

# Synthesis
export LIB_FILES := $(call corner_libs,SS,LVT)
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_L DFFLQx4_ASAP7_75t_L
export CLOCK_GATE_CELL := ICGx1_ASAP7_75t_L
export CLOCK_GATE_MIN_FLOPS ?= 4
export ABC_SCRIPT ?= $(FLOW_HOME)/scripts/abc_area.script
export ABC_DRIVER_CELL := BUFx2_ASAP7_75t_L
export ABC_LOAD_IN_FF := 3.898
export TIEHI_CELL_AND_PORT := TIEHIx1_ASAP7_75t_L H
export TIELO_CELL_AND_PORT := TIELOx1_ASAP7_75t_L L
export MIN_BUF_CELL_AND_PORTS := BUFx2_ASAP7_75t_L A Y
export CLOCK_PERIOD_PS := $(if $(filter 1000,$(SPEED_GRADE)),1000,1111)
SYNTH_SETTINGS := DESIGN LIB_FILES DFF_LIB_FILE MACRO_LIB_FILES DONT_USE_CELLS CLOCK_GATE_CELL CLOCK_GATE_MIN_FLOPS \
	ABC_SCRIPT ABC_DRIVER_CELL ABC_LOAD_IN_FF TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT MIN_BUF_CELL_AND_PORTS \
	CLOCK_PERIOD_PS SYNTH_BLACKBOXES BLOCK_PARAMETERS RTL_FILES

synth: $(OUT)/synth/1_synth.v

$(OUT)/synth/inputs.hash: $(RTL_FILES) $(RTL_LIST) flow/common/synth.tcl flow/common/synth_libs.tcl FORCE
	$(call stamp,synth,$(filter-out FORCE,$^) $(ABC_SCRIPT),$(SYNTH_SETTINGS))

$(OUT)/synth/1_synth.v: $(OUT)/synth/inputs.hash
	STAGE_DIR=$(@D) yosys -q -l $(@D)/synth.log -c flow/common/synth.tcl > /dev/null
	@python3 flow/common/cell_count.py $(@D)/synth_stat.txt | tee $(@D)/cells.txt

# Floorplan: scan flops, outline, macros, taps, pins and grid
export SDC_FUNC := constraints/$(LEVEL)_func.sdc
FLOORPLAN_SETTINGS := SC_LEF MACRO_LEFS UTILIZATION ASPECT CORE_MARGIN MACRO_HALO SCAN_CHAINS \
	MAX_ROUTING_LAYER $(LEVEL_FLOORPLAN_SETTINGS)
FLOORPLAN_SCRIPTS := flow/common/open.tcl flow/common/scan.tcl $(wildcard flow/$(LEVEL)/*.tcl) $(wildcard flow/$(LEVEL)/*.tsv)

floorplan: $(OUT)/floorplan/2_floorplan.odb

$(OUT)/floorplan/inputs.hash: $(OUT)/synth/1_synth.v $(SDC_FUNC) $(FLOORPLAN_SCRIPTS) $(BLOCK_LEFS) FORCE
	$(call stamp,floorplan,$(filter-out FORCE,$^),$(FLOORPLAN_SETTINGS))

$(OUT)/floorplan/2_floorplan.odb: $(OUT)/floorplan/inputs.hash
	STAGE_DIR=$(@D) openroad -exit -no_init -no_splash -threads $(NUM_CORES) \
		-log $(@D)/floorplan.log flow/$(LEVEL)/floorplan.tcl > /dev/null

# Placement, scan stitching and the placement checks
PLACE_SETTINGS := PLACE_DENSITY MAX_ROUTING_LAYER SCAN_CHAINS HOLD_BUFFER_STRIP PLACE_REPAIR_TNS
PLACE_SCRIPTS := flow/common/open.tcl flow/common/scan.tcl flow/common/place.tcl flow/common/checks.tcl flow/$(LEVEL)/pins.tcl \
	$(wildcard flow/$(LEVEL)/*.tsv)

place: $(OUT)/place/3_place.odb

$(OUT)/place/inputs.hash: $(OUT)/floorplan/2_floorplan.odb $(SDC_FUNC) $(BLOCK_VIEWS) $(PLACE_SCRIPTS) FORCE
	$(call stamp,place,$(filter-out FORCE,$^),$(PLACE_SETTINGS))

$(OUT)/place/3_place.odb: $(OUT)/place/inputs.hash
	STAGE_DIR=$(@D) openroad -exit -no_init -no_splash -threads $(NUM_CORES) \
		-log $(@D)/place.log flow/common/place.tcl > /dev/null

# Clock tree, and repair against the propagated clock
# Clock gates are split so that each drives at most CTS_GATE_SINKS registers
# within a square of CTS_GATE_SPAN um (flow/common/clock_gates.tcl); 0 leaves them whole
export CTS_GATE_SINKS ?= 16
export CTS_GATE_SPAN ?= 16
# A free-running register leaf whose registers span more than CTS_LEAF_SPAN um
# (half perimeter) is split in two; empty leaves the builder's leaves as they are
export CTS_LEAF_SPAN ?=
# fresh: the stage's repair runs in a session of its own on the tree's database
export CTS_REPAIR_SESSION ?=
# Clock latency (ps) of the hardened blocks that the tree balances the
# registers against; empty takes the views' own clock tree paths
export CTS_BLOCK_LATENCY ?=
CTS_SETTINGS := CTS_BUFFERS CTS_ROOT_BUFFER CTS_REPAIR_TNS HOLD_MARGIN MAX_ROUTING_LAYER SCAN_CHAINS SCAN_FIRST_BIT \
	CTS_GATE_SINKS CTS_GATE_SPAN MACRO_HALO CTS_LEAF_SPAN CTS_REPAIR_SESSION CTS_BLOCK_LATENCY
LAYOUT_SCRIPTS := flow/common/open.tcl flow/common/checks.tcl flow/common/layout.tcl

# The tree stage's hold repair may aim above the later stages' margin, so that
# the repair on the global route's wires adds few cells
export CTS_HOLD_MARGIN ?= $(HOLD_MARGIN)
$(OUT)/cts/inputs.hash $(OUT)/cts/4_cts.odb: private HOLD_MARGIN := $(CTS_HOLD_MARGIN)

cts: $(OUT)/cts/4_cts.odb

$(OUT)/cts/inputs.hash: $(OUT)/place/3_place.odb $(SDC_FUNC) $(BLOCK_VIEWS) $(LAYOUT_SCRIPTS) flow/common/cts.tcl flow/common/cts_repair.tcl \
		flow/common/clock_gates.tcl flow/common/restitch.tcl flow/common/scan.tcl FORCE
	$(call stamp,cts,$(filter-out FORCE,$^),$(CTS_SETTINGS))

$(OUT)/cts/4_cts.odb: $(OUT)/cts/inputs.hash
	STAGE_DIR=$(@D) openroad -exit -no_init -no_splash -threads $(NUM_CORES) \
		-log $(@D)/cts.log flow/common/cts.tcl > /dev/null
	$(if $(filter fresh,$(CTS_REPAIR_SESSION)),STAGE_DIR=$(@D) openroad -exit -no_init -no_splash -threads $(NUM_CORES) \
		-log $(@D)/cts_repair.log flow/common/cts_repair.tcl > /dev/null)

# Global and detailed routing
ROUTE_SETTINGS := MAX_ROUTING_LAYER HOLD_MARGIN ROUTE_LAYER_ADJUSTMENT

route: $(OUT)/route/5_route.odb

$(OUT)/route/inputs.hash: $(OUT)/cts/4_cts.odb $(SDC_FUNC) $(BLOCK_VIEWS) $(LAYOUT_SCRIPTS) flow/common/route.tcl FORCE
	$(call stamp,route,$(filter-out FORCE,$^),$(ROUTE_SETTINGS))

$(OUT)/route/5_route.odb: $(OUT)/route/inputs.hash
	STAGE_DIR=$(@D) openroad -exit -no_init -no_splash -threads $(NUM_CORES) \
		-log $(@D)/route.log flow/common/route.tcl > /dev/null

# The routing session extracts the wires after writing the database
$(OUT)/route/5_route.spef: $(OUT)/route/5_route.odb
	@test -f $@

# Timing ECO on the routed level
# ECO_SETUP_MARGIN (ps) is the setup slack that a round's repair aims at, to
# cover what the reroute of the opened nets then costs
export ECO_SETUP_MARGIN ?= 0
ECO_SETTINGS := $(ROUTE_SETTINGS) ECO_SETUP_MARGIN

eco: $(OUT)/eco/5_eco.odb
eco2: $(OUT)/eco2/5_eco.odb
eco3: $(OUT)/eco3/5_eco.odb

# A round: $(1) its folder, $(2) its source (database and wires, no suffix)
# The detailed router can stop on a pin with no access point (DRT-1231) that
# other nets' wires cover. The pin goes into the stage's list, and the next
# attempt opens the nets around it as well. The third and last attempt routes
# every net again on the kept guides (ECO_REROUTE = all).
define eco_round
$$(OUT)/$(1)/inputs.hash: $$(OUT)/$(2).odb $$(OUT)/$(2).spef $$(SDC_FUNC) $$(BLOCK_VIEWS) $$(LAYOUT_SCRIPTS) flow/common/eco.tcl FORCE
	$$(call stamp,$(1),$$(filter-out FORCE,$$^),$$(ECO_SETTINGS))

$$(OUT)/$(1)/5_eco.odb: $$(OUT)/$(1)/inputs.hash
	rm -f $$(@D)/no_access.txt $$(@D)/no_route_tree.txt
	for attempt in 1 2 3; do \
		reroute=changed; if [ $$$$attempt = 3 ]; then reroute=all; fi; \
		STAGE_DIR=$$(@D) ECO_SOURCE=$(2) ECO_REROUTE=$$$$reroute openroad -exit -no_init -no_splash -threads $$(NUM_CORES) \
			-log $$(@D)/eco.log flow/common/eco.tcl > /dev/null && exit 0; \
		cp $$(@D)/eco.log $$(@D)/eco.$$$$attempt.log; \
		pins=$$$$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$(@D)/eco.log); \
		nets=$$$$(sed -n "s/.*\[ERROR RSZ-0074\] .* and net '\([^']*\)'.*/\1/p" $$(@D)/eco.log); \
		if [ -n "$$$$pins" ]; then \
			echo "$$$$pins" >> $$(@D)/no_access.txt; \
			echo "$(1): attempt $$$$attempt stopped on DRT-1231 at $$$$pins"; \
		elif [ -n "$$$$nets" ]; then \
			echo "$$$$nets" >> $$(@D)/no_route_tree.txt; \
			echo "$(1): attempt $$$$attempt stopped on RSZ-0074 at $$$$nets"; \
		else \
			echo "$(1): attempt $$$$attempt failed, not on DRT-1231 or RSZ-0074"; exit 1; \
		fi; \
	done; exit 1

$$(OUT)/$(1)/5_eco.spef: $$(OUT)/$(1)/5_eco.odb
	@test -f $$@
endef

# The first round starts from the routed level, a second from the first, on
# the wires that the first one's detailed route made
$(eval $(call eco_round,eco,route/5_route))
$(eval $(call eco_round,eco2,eco/5_eco))
$(eval $(call eco_round,eco3,eco2/5_eco))

# The second round mends only what the first left below zero. With the top's
# margin it rebuffered on the first round's guides, which had lost the via at
# a driver's pin, and stopped (RSZ-0074, run t17-e2a).
export ECO2_SETUP_MARGIN ?= 0
export ECO2_HOLD_MARGIN ?= $(HOLD_MARGIN)
$(OUT)/eco2/inputs.hash $(OUT)/eco2/5_eco.odb: private ECO_SETUP_MARGIN := $(ECO2_SETUP_MARGIN)
$(OUT)/eco2/inputs.hash $(OUT)/eco2/5_eco.odb: private HOLD_MARGIN := $(ECO2_HOLD_MARGIN)

# A third round repairs setup on the second one's wires, where that round's
# hold buffers and reroute left it below zero, with hold repaired to zero only
export ECO3_SETUP_MARGIN ?= 0
export ECO3_HOLD_MARGIN ?= 0
$(OUT)/eco3/inputs.hash $(OUT)/eco3/5_eco.odb: private ECO_SETUP_MARGIN := $(ECO3_SETUP_MARGIN)
$(OUT)/eco3/inputs.hash $(OUT)/eco3/5_eco.odb: private HOLD_MARGIN := $(ECO3_HOLD_MARGIN)

# Nets that share an instance's name are renamed on the last round's
# database, and its wires extracted again
export RENAME_SOURCE ?= eco2/5_eco
RENAME_SETTINGS := RENAME_SOURCE

rename: $(OUT)/rename/5_eco.odb

$(OUT)/rename/inputs.hash: $(OUT)/$(RENAME_SOURCE).odb $(SDC_FUNC) $(BLOCK_VIEWS) $(LAYOUT_SCRIPTS) flow/common/rename.tcl FORCE
	$(call stamp,rename,$(filter-out FORCE,$^),$(RENAME_SETTINGS))

$(OUT)/rename/5_eco.odb: $(OUT)/rename/inputs.hash
	STAGE_DIR=$(@D) openroad -exit -no_init -no_splash -threads $(NUM_CORES) \
		-log $(@D)/rename.log flow/common/rename.tcl > /dev/null

$(OUT)/rename/5_eco.spef: $(OUT)/rename/5_eco.odb
	@test -f $@

# Fill, final database and the merged GDS. The register files have no layout
# of their own, so the merge takes their cells empty.
export FILL_CELLS := FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
export GDS_ALLOW_EMPTY := fakeregfile.*
GDS_FILES := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds $(BLOCK_GDS)
# FINAL_SOURCE: route (the routed database without an ECO), eco (one round),
# eco2 (two rounds), eco3 (three) or rename (RENAME_SOURCE with its nets renamed)
export FINAL_SOURCE ?= eco
# The source's database and wires, without their suffix; final.tcl reads it
export FINAL_DB := $(OUT)/$(if $(filter route,$(FINAL_SOURCE)),route/5_route,$(FINAL_SOURCE)/5_eco)
FINAL_INPUTS := $(FINAL_DB).odb $(FINAL_DB).spef
FINAL_SETTINGS := FILL_CELLS GDS_ALLOW_EMPTY FINAL_SOURCE

final: $(OUT)/final/6_final.gds

$(OUT)/final/inputs.hash: $(FINAL_INPUTS) $(SDC_FUNC) $(LAYOUT_SCRIPTS) flow/common/final.tcl $(GDS_FILES) FORCE
	$(call stamp,final,$(filter-out FORCE,$^),$(FINAL_SETTINGS))

# Fill adds no net, so the source's extracted wires serve the final database
$(OUT)/final/6_final.odb: $(OUT)/final/inputs.hash
	STAGE_DIR=$(@D) openroad -exit -no_init -no_splash -threads $(NUM_CORES) \
		-log $(@D)/final.log flow/common/final.tcl > /dev/null
	cp $(FINAL_DB).spef $(@D)/6_final.spef

$(OUT)/final/6_final.spef: $(OUT)/final/6_final.odb
	@test -f $@

# The blocks' cells are left empty by the kit's merge and filled after it
BLOCK_NAMES := $(basename $(notdir $(BLOCK_LEFS)))
$(OUT)/final/6_final.gds: $(OUT)/final/6_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(@D)/klayout.lyt --lef-files $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) --reference-dir $(@D)
	GDS_ALLOW_EMPTY='$(subst $(eval) ,|,$(strip $(GDS_ALLOW_EMPTY) $(BLOCK_NAMES)))' \
	klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(@D)/6_final.def -rd in_files="$(filter-out $(BLOCK_GDS),$(GDS_FILES))" \
		-rd seal_file="" -rd out_file=$(@D)/kit.gds -rd tech_file=$(@D)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	$(if $(BLOCK_GDS),klayout -zz -rd gds=$(@D)/kit.gds -rd blocks="$(BLOCK_GDS)" -r flow/common/gds_blocks.py >> $(@D)/gds.log 2>&1 \
		|| { tail -5 $(@D)/gds.log; exit 1; })
	mv $(@D)/kit.gds $@

# Hardened-block views, one corner a session, of the routed level (or of the
# clock tree or placement stage with VIEW_STAGE=cts or place, to start the top
# early)
VIEW_CORNERS := SS TT FF
export VIEW_STAGE ?= final
VIEW_INPUTS_place := $(OUT)/place/3_place.odb
VIEW_INPUTS_cts := $(OUT)/cts/4_cts.odb
VIEW_INPUTS_final := $(OUT)/final/6_final.odb $(OUT)/final/6_final.spef
VIEW_INPUTS := $(VIEW_INPUTS_$(VIEW_STAGE))
# The top's views carry the slices' abstract and their timing at each corner
VIEW_BLOCKS := $(BLOCK_LEFS) $(foreach corner,$(VIEW_CORNERS),$(subst _SS.lib,_$(corner).lib,$(BLOCK_LIB_FILES)))

views: $(foreach corner,$(VIEW_CORNERS),$(OUT)/views/$(LEVEL)_$(corner).lib) $(OUT)/views/$(LEVEL).lef

$(OUT)/views/inputs.hash: $(VIEW_INPUTS) $(SDC_FUNC) flow/common/open.tcl flow/common/views.tcl $(VIEW_BLOCKS) FORCE
	$(call stamp,views,$(filter-out FORCE,$^),VIEW_STAGE)

# The slow corner's session writes the abstract too
$(OUT)/views/$(LEVEL).lef: $(OUT)/views/$(LEVEL)_SS.lib
	@test -f $@

$(OUT)/views/$(LEVEL)_%.lib: $(OUT)/views/inputs.hash
	STAGE_DIR=$(@D) VIEW_CORNER=$* openroad -exit -no_init -no_splash -threads $(NUM_CORES) \
		-log $(@D)/lib_$*.log flow/common/views.tcl > /dev/null

# Floorplan and scan targets on the placed level
check-floorplan: $(OUT)/place/3_place.odb
	FLOORPLAN_DB=$< FLOORPLAN_SETTINGS=flow/$(LEVEL)/config.mk openroad -exit -no_init -no_splash -threads 1 \
		scripts/check_floorplan.tcl 2>&1 | grep -E '^(PASS|FAIL|check_floorplan)'

# Layout targets of the routed level
check-layout: $(OUT)/final/6_final.odb
	LAYOUT_DB=$< LAYOUT_LEVEL=$(LEVEL) openroad -exit -no_init -no_splash -threads 1 \
		scripts/check_layout.tcl 2>&1 | grep -E '^(PASS|FAIL|MISS|INFO|check_layout)' | tee $(OUT)/final/check_layout.txt

# Clock figures of the routed level, or of the top's clock tree with CLOCK_DB,
# CLOCK_SPEF and CLOCK_REPORT set
CLOCK_DB ?= $(OUT)/final/6_final.odb
CLOCK_SPEF ?= $(OUT)/final/6_final.spef
CLOCK_REPORT ?= $(OUT)/final/clock_report.txt

clock-report: $(CLOCK_SPEF)
	LAYOUT_DB=$(CLOCK_DB) LAYOUT_LEVEL=$(LEVEL) SPEF=$< openroad -exit -no_init -no_splash \
		-threads $(NUM_CORES) scripts/clock_report.tcl 2>&1 | grep -v '^\[WARNING STA-1' | tee $(CLOCK_REPORT)

# Synthesis with the hierarchy kept, for the area table by unit and kind
# (outside the flow: no stage reads it)
area: $(OUT)/area/area.txt

$(OUT)/area/inputs.hash: $(RTL_FILES) $(RTL_LIST) flow/common/area.tcl flow/common/synth_libs.tcl scripts/area_kinds.py FORCE
	$(call stamp,area,$(filter-out FORCE,$^) $(ABC_SCRIPT),$(SYNTH_SETTINGS))

$(OUT)/area/area.txt: $(OUT)/area/inputs.hash
	STAGE_DIR=$(@D) yosys -q -l $(@D)/area.log -c flow/common/area.tcl > /dev/null
	python3 scripts/area_kinds.py $(LEVEL) $(@D)/area.json $(@D)/area_stat.txt > $@.new && mv $@.new $@
