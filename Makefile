TOP := pwfr
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

SDC_FUNC := constraints/pwfr_func.sdc
SDC_SHIFT := constraints/pwfr_shift.sdc

# release level
# Empty ECO and GRADE build release 1.0 from rtl/ and tb/. ECO=eco1 takes the patched copy of
# both, synthesizes it and builds the ECO on the routed release 1.0 layout, in build/eco1.
# ECO=eco2 takes ECO 1's and ECO 2's patches and builds its ECO on the routed release 1.1
# layout, in build/eco2. Releases 1.4 to 1.6 build two grades from synthesis, each in its own
# build/GRADE: GRADE=std takes the copy patched by ECO 1, ECO 2 and the repairs in repair/ and
# implements it with release 1.0's flow, constraints and clocks, and GRADE=fast adds the
# grade's own patches and implements it at the 1.25 GHz grade's clocks. A grade's own
# constraints and flow settings, where it has them, replace the release's. RELEASE=1.4 and
# RELEASE=1.5 build those releases' grades (see the grades below).
ECO ?=
GRADE ?=
BUILD ?= build
FLOW_CONFIG := flow/config.mk
FLOW_BACKEND_CONFIG := flow/backend.mk
ifneq ($(GRADE),)
ifneq ($(ECO),)
$(error ECO and GRADE name two levels)
endif
LEVEL := $(TOP)_$(GRADE)
OUT := $(BUILD)/$(GRADE)
FLOW_DIR := $(OUT)/flow
STAGE_DIR := $(OUT)
TB := $(OUT)/src/tb
RTL_FILES := $(patsubst rtl/%,$(OUT)/src/rtl/%,$(sort $(wildcard rtl/*.v)))
STAMPS := $(OUT)/stamps
FLOW_VARIANT := $(GRADE)
SDC_FUNC := $(firstword $(wildcard constraints/$(TOP)_$(GRADE)_func.sdc) $(SDC_FUNC))
FLOW_CONFIG := $(firstword $(wildcard flow/$(GRADE)_config.mk) $(FLOW_CONFIG))
FLOW_BACKEND_CONFIG := $(firstword $(wildcard flow/$(GRADE)_backend.mk) $(FLOW_BACKEND_CONFIG))
else ifeq ($(ECO),)
LEVEL := $(TOP)
OUT := $(BUILD)
FLOW_DIR := $(BUILD)/flow
STAGE_DIR := $(BUILD)
TB := tb
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
STAMPS := $(FLOW_DIR)/stamps
FLOW_VARIANT := base
else
LEVEL := $(TOP)_$(ECO)
OUT := $(BUILD)/$(ECO)
FLOW_DIR := $(BUILD)/flow
STAGE_DIR := $(BUILD)
TB := $(OUT)/src/tb
RTL_FILES := $(patsubst rtl/%,$(OUT)/src/rtl/%,$(sort $(wildcard rtl/*.v)))
STAMPS := $(OUT)/stamps
FLOW_VARIANT := $(ECO)
endif
ORFS_DIR := $(FLOW_DIR)/orfs
ECO1_DIR := $(BUILD)/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO2_DIR := $(BUILD)/eco2
ECO2_SRC := $(ECO2_DIR)/src
# the patched copy of the chosen ECO level
ECO_SRC := $(if $(ECO),$(BUILD)/$(ECO)/src)
SYNTH_DIR := $(OUT)/synth
RESULTS := $(ORFS_DIR)/results/asap7/$(TOP)/$(FLOW_VARIANT)
PLACE_DIR := $(STAGE_DIR)/place
CTS_DIR := $(STAGE_DIR)/cts
GRT_DIR := $(STAGE_DIR)/global_route
ROUTE_DIR := $(OUT)/route

# views of a routed layout
# VIEW_VARIANT names the ORFS flow variant whose 6_final.odb and 6_final.spef the view
# sessions read, VIEW_ROUTE the folder with that layout's copies and figures.txt as the route
# stage leaves them, and VIEWS_DIR the views. Each level's views go beside its route folder.
VIEW_VARIANT := $(FLOW_VARIANT)
VIEW_STEM := $(if $(filter base,$(VIEW_VARIANT)),views,views_$(VIEW_VARIANT))
VIEW_ROUTE := $(ROUTE_DIR)
VIEWS_DIR := $(OUT)/views
VIEW_WORK := $(FLOW_DIR)/$(VIEW_STEM)
# A grade's views carry its constraints under the release's names, so that the chip top
# swaps the files alone.
VIEW_SDC_FUNC := $(VIEWS_DIR)/$(TOP)_func.sdc
VIEW_SDC_SHIFT := $(VIEWS_DIR)/$(TOP)_shift.sdc

# kit files
PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT_LIBS := $(PLATFORM)/lib/NLDM
VT_TAGS := L R
TECH_LEF := $(PLATFORM)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_TAGS),$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SLOW_LIBS := $(foreach vt,$(VT_TAGS),$(foreach group,AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib,$(KIT_LIBS)/asap7sc7p5t_$(group)))
SLVT_SLOW_LIBS := $(foreach group,AO_SLVT_SS_nldm_211120.lib.gz INVBUF_SLVT_SS_nldm_220122.lib.gz OA_SLVT_SS_nldm_211120.lib.gz SIMPLE_SLVT_SS_nldm_211120.lib.gz SEQ_SLVT_SS_nldm_220123.lib,$(KIT_LIBS)/asap7sc7p5t_$(group))
MACROS := fakeram_256x128 fakeram7_256x32 fakeregfile_64x64 fakeram_256x64 fakeram7_64x28
MACRO_LIBS := $(MACROS:%=$(KIT_LIBS)/%.lib)
MACRO_LEFS := $(MACROS:%=$(PLATFORM)/lef/%.lef)

# barred cells
# DFFHQx4 and the falling-edge and set-reset flops have no scan twin of the same kind, and
# scan flops and clock gates are placed by the flow, not by synthesis.
BARRED := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*
SYNTH_DONT_USE := $(BARRED)

# SLVT in the clock trees
# The flow reads the SLVT library for the tree's buffers, and every other SLVT cell is
# barred by name. Timing repair's threshold swaps still take some (1.1% of the cells of the
# routed layout, tree included), so the placed netlist's checks read the SLVT library too.
SLVT_LEF := $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
SLVT_CLOCK_BUFFERS := BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
SLVT_BARRED := $(filter-out $(SLVT_CLOCK_BUFFERS),$(shell sed -n 's/^MACRO \(.*_SL\) *$$/\1/p' $(SLVT_LEF)))
FLOW_DONT_USE := $(BARRED) $(SLVT_BARRED)

# SLVT in the grade's setup repair
# The grade lets the back end's setup repair take the barred SLVT cells (at most 10% of the
# cells, which layout-targets checks). Every other step, hold repair included, keeps them
# barred.
SETUP_ONLY_CELLS := $(if $(filter fast,$(GRADE)),$(SLVT_BARRED))
GRADE_SLVT_LIMIT := 0.10

-include model/murphi/model.mk
comma := ,
empty :=
space := $(empty) $(empty)
include tools/tools.mk
include tools/sim.mk
POWER_SPEF := $(ROUTE_DIR)/$(TOP).spef
POWER_PERIOD := $(if $(filter fast,$(GRADE)),+period_ns=0.799)
include tools/power.mk

.PHONY: ci ci-bench ci-eco1 ci-eco2 ci-std ci-fast all synth floorplan place equivalence equivalence-synth picture maps early check-floorplan check-floorplan-faults check-sdc ci-flow clean-flow FORCE
all: place

# content stamps
# A stamp is rewritten only when the hash of its inputs and settings changes, so a step
# reruns after a real edit and not after a checkout or a touch.
squote := '
stamp = mkdir -p $(@D); { sha256sum $(1) | sed 's/ .*//'; echo '$(subst $(squote),$(squote)\$(squote)$(squote),$(2))'; } > $@.new; \
	if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "changed: $(@F)"; fi

$(STAMPS)/synth.stamp: FORCE $(if $(ECO),$(ECO_SRC)/patched) $(if $(GRADE),$(OUT)/src/patched)
	@$(call stamp,$(RTL_FILES) $(SDC_FUNC) $(SYNTH_TOOL_FILES),$(SYNTH_SETTINGS) $(RTL_FILES))

# a grade's own settings and hooks count for every stage of its flow, its back-end settings
# from the clock tree on
GRADE_ROUTE_ECO := $(wildcard flow/$(GRADE)_route_eco.tcl)
GRADE_FLOW_FILES := $(if $(GRADE),$(FLOW_CONFIG) $(filter-out $(GRADE_ROUTE_ECO),$(sort $(wildcard flow/$(GRADE)_*.tcl))))
GRADE_BACKEND_FILES := $(if $(GRADE),$(GRADE_FLOW_FILES) $(FLOW_BACKEND_CONFIG))
FLOORPLAN_INPUTS := flow/config.mk flow/floorplan.cfg $(wildcard flow/pins/*.txt) flow/settings.tcl \
	flow/outline.tcl flow/pins.tcl flow/scan_swap.tcl flow/scan_exclude.txt flow/macros.tcl flow/pdn.tcl \
	$(SDC_FUNC) $(GRADE_FLOW_FILES)
PLACE_INPUTS := flow/config.mk flow/clock_roots.tcl flow/scan_stitch.tcl $(GRADE_FLOW_FILES)

$(STAMPS)/floorplan.stamp: FORCE
	@$(call stamp,$(FLOORPLAN_INPUTS),$(FLOW_TOOL_SETTINGS))

$(STAMPS)/place.stamp: FORCE
	@$(call stamp,$(PLACE_INPUTS),$(FLOW_TOOL_SETTINGS))

synth: $(SYNTH_DIR)/$(TOP).v
floorplan: $(FLOW_DIR)/floorplan/figures.txt
place: $(PLACE_DIR)/$(TOP).def

equivalence: $(FLOW_DIR)/eq/pass
equivalence-synth: $(SYNTH_DIR)/eq/pass

ORFS_REPORTS := $(ORFS_DIR)/reports/asap7/$(TOP)/$(FLOW_VARIANT)
FAULTS := pin-south macro-turned macro-west-edge macro-overlap chain-short outline layers cell-in-halo
CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --def $(PLACE_DIR)/$(TOP).def \
	--outline $(ORFS_REPORTS)/outline.txt --floorplan-figures $(FLOW_DIR)/floorplan/figures.txt

check-floorplan: $(PLACE_DIR)/$(TOP).def $(FLOW_DIR)/floorplan/figures.txt
	$(CHECK_FLOORPLAN)

# each spoiled input must make the check fail
check-floorplan-faults: $(PLACE_DIR)/$(TOP).def $(FLOW_DIR)/floorplan/figures.txt
	@for fault in $(FAULTS); do \
		if $(CHECK_FLOORPLAN) --fault $$fault > $(FLOW_DIR)/fault-$$fault.txt; then \
			echo "check-floorplan passed with fault $$fault"; exit 1; \
		else echo "check-floorplan fails with fault $$fault: $$(grep -m1 FAIL $(FLOW_DIR)/fault-$$fault.txt)"; fi; \
	done

# layout picture
# `make picture` draws the routed layout (cells, macros and pins, without wires) and copies
# it to doc/layout.png, the one generated file that is committed. OpenROAD leaves out cells
# narrower than a few pixels, so the picture is drawn three times as large and averaged down.
PICTURE_LEFS = $(TECH_LEF) $(CELL_LEFS) $(SLVT_LEF) $(MACRO_LEFS)
OPENROAD ?= openroad

$(ROUTE_DIR)/layout.png: $(ROUTE_DIR)/figures.txt flow/picture.tcl scripts/shrink_picture.py
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(ROUTE_DIR)/$(TOP).def PICTURE_PNG=$(abspath $(ROUTE_DIR))/layout.ppm PICTURE_WIDTH=2100 \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(ROUTE_DIR)/picture.log 2>&1 \
		|| { tail -20 $(ROUTE_DIR)/picture.log; exit 1; }
	$(PYTHON) scripts/shrink_picture.py --factor 3 $(ROUTE_DIR)/layout.ppm $@
	rm -f $(ROUTE_DIR)/layout.ppm

doc/layout.png: $(ROUTE_DIR)/layout.png
	cp $< $@

picture: doc/layout.png

# density and routing-demand maps
# `make maps` draws the routed layout's placement density, its routing demand estimated from
# the placed nets, and the registers of each unit in its own colour (in the order of
# MAPS_UNITS), into build/route/maps-*.png, a third of the drawing's size to keep them small.
MAPS_UNITS := u_ac_rx.* u_ac_tx.* u_fragmenter.* u_buffer_manager.* u_reassembly.* u_psn_rx.* u_psn_tx.*
$(ROUTE_DIR)/maps-units.png: $(ROUTE_DIR)/figures.txt flow/maps.tcl scripts/shrink_picture.py
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(ROUTE_DIR)/$(TOP).def MAPS_PREFIX=$(abspath $(ROUTE_DIR))/maps- \
	PICTURE_WIDTH=1200 MAPS_UNITS="$(MAPS_UNITS)" \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/maps.tcl > $(ROUTE_DIR)/maps.log 2>&1 \
		|| { tail -20 $(ROUTE_DIR)/maps.log; exit 1; }
	for map in density rudy units; do \
		$(PYTHON) scripts/shrink_picture.py --factor 3 $(ROUTE_DIR)/maps-$$map.ppm $(ROUTE_DIR)/maps-$$map.png || exit 1; \
		rm -f $(ROUTE_DIR)/maps-$$map.ppm; \
	done

maps: $(ROUTE_DIR)/maps-units.png

ci-flow: place check-sdc check-floorplan check-floorplan-faults equivalence early
	@cat $(FLOW_DIR)/floorplan/figures.txt $(PLACE_DIR)/figures.txt

# sign-off's early checks on the placed layout
early: $(PLACE_DIR)/$(TOP).def
	signoff run signoff/$(LEVEL).toml --early $(PLACE_DIR)/$(TOP).def

clean-flow:
	rm -rf $(FLOW_DIR)/orfs $(STAMPS) $(SYNTH_DIR) $(PLACE_DIR)

# continuous integration
# The sign-off command's lock, design, bench, coverage and mutant checks, then the flow through
# placement with its own checks and the early sign-off run on the placed layout.
ci: ci-std ci-fast

ci-bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j $(THREADS)

# the ECO level: its patched copy through the same checks, and its synthesized netlist
# proved equal to the patched RTL and held to the constraints' limits
ci-eco1: eco1-sources
	signoff run signoff/$(TOP)_eco1.toml --only lock,design,bench,coverage,mutants -j $(THREADS)
	$(MAKE) --no-print-directory ECO=eco1 equivalence-synth
	signoff run signoff/$(TOP)_eco1.toml --early $(ECO1_DIR)/synth/$(TOP).v -j $(THREADS)

# ECO 2 likewise, with the spoiled copies of its system and buffer unit testbenches, each of
# which must fail
ci-eco2: eco2-sources
	signoff run signoff/$(TOP)_eco2.toml --only lock,design,bench,coverage,mutants -j $(THREADS)
	$(MAKE) --no-print-directory ECO=eco2 equivalence-synth
	signoff run signoff/$(TOP)_eco2.toml --early $(ECO2_DIR)/synth/$(TOP).v -j $(THREADS)
	$(MAKE) --no-print-directory ECO=eco2 eco2-bench-faults
	$(MAKE) --no-print-directory ECO=eco2 buffer-unit-faults

# release 1.5's grades: each patched copy through the same sign-off checks, and each grade's
# flow through placement with release 1.0's own checks and the early sign-off run; the
# 1.25 GHz grade adds the ager's unit bench
ci-std:
	$(MAKE) --no-print-directory GRADE=std grade-sources
	signoff run signoff/$(TOP)_std.toml --only lock,design,bench,coverage,mutants -j $(THREADS)
	$(MAKE) --no-print-directory GRADE=std ci-flow

ci-fast:
	$(MAKE) --no-print-directory GRADE=fast grade-sources
	signoff run signoff/$(TOP)_fast.toml --only lock,design,bench,coverage,mutants -j $(THREADS)
	$(MAKE) --no-print-directory ager-unit
	$(MAKE) --no-print-directory ager-unit-faults
	$(MAKE) --no-print-directory GRADE=fast ci-flow

# back end
# Clock tree, global route, detailed route and the GDS. Each stage's figures and reports are
# copied out of the flow, and the routed layout goes where the sign-off configuration reads it.
BACKEND_INPUTS := flow/backend.mk flow/cts_setup.tcl flow/cts_repair.tcl flow/stage_figures.tcl $(SDC_FUNC) $(SDC_SHIFT) \
	$(GRADE_BACKEND_FILES)
ROUTE_INPUTS := flow/backend.mk flow/route_setup.tcl flow/route_figures.tcl flow/stage_figures.tcl $(GRADE_BACKEND_FILES)

$(STAMPS)/cts.stamp: FORCE
	@$(call stamp,$(BACKEND_INPUTS),$(BACKEND_TOOL_SETTINGS))

$(STAMPS)/global_route.stamp: FORCE
	@$(call stamp,$(ROUTE_INPUTS),$(BACKEND_TOOL_SETTINGS))

ECO_INPUTS := flow/backend.mk flow/route_eco.tcl flow/layer_rc.tcl tools/routed_repair.tcl $(SDC_FUNC) $(SDC_SHIFT) \
	$(GRADE_BACKEND_FILES) $(if $(GRADE),$(GRADE_ROUTE_ECO))

$(STAMPS)/route_eco.stamp: FORCE
	@$(call stamp,$(ECO_INPUTS),$(BACKEND_TOOL_SETTINGS))


.PHONY: cts global-route route
cts: $(CTS_DIR)/figures.txt
global-route: $(GRT_DIR)/figures.txt
route: $(ROUTE_DIR)/figures.txt

$(CTS_DIR)/figures.txt: $(RESULTS)/4_cts.odb
	mkdir -p $(@D)
	cp $(ORFS_REPORTS)/4_cts_built_figures.txt $(@D)/built_figures.txt
	cp $(ORFS_REPORTS)/4_cts_clocks.txt $(ORFS_REPORTS)/4_cts_built_clocks.txt $(ORFS_REPORTS)/4_cts_paths.txt \
		$(ORFS_REPORTS)/4_cts_tree.txt $(ORFS_REPORTS)/4_memory_clocks.txt $(@D)/
	cp $(ORFS_REPORTS)/4_cts_figures.txt $@
	cat $@

$(GRT_DIR)/figures.txt: $(RESULTS)/5_1_grt.odb
	mkdir -p $(@D)
	cp $(ORFS_REPORTS)/5_1_grt_clocks.txt $(ORFS_REPORTS)/5_1_grt_paths.txt $(ORFS_REPORTS)/congestion.rpt \
		$(ORFS_REPORTS)/congestion_post_recover_power.rpt $(@D)/
	{ cat $(ORFS_REPORTS)/5_1_grt_figures.txt; \
	  echo "overflow_edges_first_route $$(grep -c 'violation type' $(ORFS_REPORTS)/congestion.rpt)"; \
	  echo "overflow_edges $$(grep -c 'violation type' $(ORFS_REPORTS)/congestion_post_recover_power.rpt)"; } > $@
	cat $@

$(ROUTE_DIR)/figures.txt: $(ORFS_REPORTS)/6_final_figures.txt
	mkdir -p $(@D)
	cp $(ORFS_REPORTS)/6_final_clocks.txt $(ORFS_REPORTS)/6_final_paths.txt $(ORFS_REPORTS)/5_route_drc.rpt $(@D)/
	cp $(RESULTS)/6_final.def $(@D)/$(TOP).def
	cp $(RESULTS)/6_final.gds $(@D)/$(TOP).gds
	cp $(RESULTS)/6_final.v $(@D)/$(TOP).v
	cp $(RESULTS)/6_final.spef $(@D)/$(TOP).spef
	{ cat $<; echo "router_violations $$(grep -c violation $(ORFS_REPORTS)/5_route_drc.rpt)"; } > $@
	cat $@

# own checks of the routed layout
# Vt mix, outline, utilization and scan chains, and the clock trees' insertion and skew at
# each corner, which the sign-off command does not measure. Each spoiled input must fail.
LAYOUT_FAULTS := slvt outline utilization chain-broken chain-unbalanced chain-orphan chain-sync-end
CLOCK_TREE_FAULTS := late-leaf no-spef
LAYOUT_TARGETS = $(PYTHON) scripts/layout_targets.py --def $(ROUTE_DIR)/$(TOP).def --netlist $(ROUTE_DIR)/$(TOP).v \
	$(if $(filter fast,$(GRADE)),--slvt-limit $(GRADE_SLVT_LIMIT))
CLOCK_TREE = $(PYTHON) scripts/clock_tree.py --def $(ROUTE_DIR)/$(TOP).def --spef $(ROUTE_DIR)/$(TOP).spef

.PHONY: layout-targets layout-targets-faults clock-tree clock-tree-faults
layout-targets: $(ROUTE_DIR)/figures.txt
	$(LAYOUT_TARGETS)

layout-targets-faults: $(ROUTE_DIR)/figures.txt
	@for fault in $(LAYOUT_FAULTS); do \
		if $(LAYOUT_TARGETS) --fault $$fault > $(OUT)/layout-fault-$$fault.txt; then \
			echo "layout-targets passed with fault $$fault"; exit 1; \
		else echo "layout-targets fails with fault $$fault: $$(grep -m1 FAIL $(OUT)/layout-fault-$$fault.txt)"; fi; \
	done

clock-tree: $(ROUTE_DIR)/figures.txt
	$(CLOCK_TREE) --work $(OUT)/clock_tree --threads $(THREADS)

clock-tree-faults: $(ROUTE_DIR)/figures.txt
	@for fault in $(CLOCK_TREE_FAULTS); do \
		if $(CLOCK_TREE) --work $(OUT)/clock_tree_$$fault --corners SS --threads $(THREADS) --fault $$fault > $(OUT)/clock-fault-$$fault.txt; then \
			echo "clock-tree passed with fault $$fault"; exit 1; \
		else echo "clock-tree fails with fault $$fault: $$(grep -m1 FAIL $(OUT)/clock-fault-$$fault.txt)"; fi; \
	done

# hand-off views
# The routed layout with its abstract, both corners' timing models of each mode, the
# constraints of both modes as read on the layout, and the pin order, for the chip top that
# places it as a block.
VIEW_COPIES := $(addprefix $(VIEWS_DIR)/,$(TOP).gds $(TOP).def $(TOP).v $(TOP).spef)
VIEW_SDCS := $(VIEW_SDC_FUNC) $(VIEW_SDC_SHIFT)
PIN_FILES := $(sort $(wildcard flow/pins/*.txt))
VIEW_PINS := $(PIN_FILES:flow/pins/%=$(VIEWS_DIR)/pins/%)
VIEW_MODELS := $(addprefix $(VIEWS_DIR)/$(TOP)_,ss.lib ff.lib shift_ss.lib shift_ff.lib)
VIEWS := $(VIEW_COPIES) $(VIEWS_DIR)/$(TOP).lef $(VIEW_MODELS) $(VIEW_SDCS) $(VIEW_PINS)

$(VIEW_COPIES): $(VIEWS_DIR)/%: $(VIEW_ROUTE)/figures.txt
	mkdir -p $(@D)
	cp $(VIEW_ROUTE)/$* $@

$(VIEW_PINS): $(VIEWS_DIR)/pins/%: flow/pins/%
	mkdir -p $(@D)
	cp $< $@

# own check of the views
# Ports of the abstract, the four models and the netlist, clock arcs, the corners' delays,
# and each mode's constraints read in OpenSTA with the view netlist, the view SPEF and the
# SS libraries alone. Each spoiled input must fail.
STA ?= sta
VIEW_FAULTS := lef-missing-bit lef-direction lib-width netlist-extra-port no-hclk-arcs slow-delays-in-ff \
	slow-period-in-ff library-name missing-file garbled-lib shift-lib-width shift-slow-delays-in-ff shift-missing \
	sdc-missing-source sdc-unknown-proc sdc-unknown-pin sdc-constraints-copy \
	$(if $(ECO)$(GRADE),abstract-moved-pin pin-order-swapped)
VIEW_CONSTRAINTS := $(OUT)/constraints
VIEWS_CHECK = $(PYTHON) scripts/views_check.py --views $(VIEWS_DIR) --top $(TOP) --constraints $(VIEW_CONSTRAINTS) --pins flow/pins \
	--liberty "$(SLOW_LIBS) $(SLVT_SLOW_LIBS) $(MACRO_LIBS)" --sta $(STA) --threads $(VIEWS_THREADS) --work $(BUILD)/$(VIEW_STEM)_check \
	$(if $(ECO)$(GRADE),--release-views $(BUILD)/views)

.PHONY: views views-check views-check-faults
views: $(VIEWS)

views-check: $(VIEWS) $(if $(ECO)$(GRADE),$(BUILD)/views/$(TOP).lef) $(OUT)/constraints/stamp
	$(VIEWS_CHECK)

# An ECO level or a grade keeps the release's abstract and pin order, so its check reads the
# release's views. Each level's constraints are compared under the release's names, from a
# folder that holds that level's two modes alone: constraints/ holds the grade's as well.
ifneq ($(ECO)$(GRADE),)
$(BUILD)/views/$(TOP).lef:
	$(MAKE) --no-print-directory ECO= GRADE= views
endif

$(OUT)/constraints/stamp: $(SDC_FUNC) $(SDC_SHIFT)
	mkdir -p $(@D)
	cp $(SDC_FUNC) $(@D)/$(TOP)_func.sdc
	cp $(SDC_SHIFT) $(@D)/$(TOP)_shift.sdc
	touch $@

views-check-faults: $(VIEWS) $(if $(ECO)$(GRADE),$(BUILD)/views/$(TOP).lef) $(OUT)/constraints/stamp
	@for fault in $(VIEW_FAULTS); do \
		if $(VIEWS_CHECK) --fault $$fault > $(OUT)/views-fault-$$fault.txt; then \
			echo "views-check passed with fault $$fault"; exit 1; \
		else echo "views-check fails with fault $$fault: $$(grep -m1 FAIL $(OUT)/views-fault-$$fault.txt)"; fi; \
	done

# sign-off
# Rebuilds each level of LEVELS from the sources (by default release 1.5's two grades from
# synthesis), runs the whole sign-off and the project's own checks of the targets that the
# command does not measure on each, and fails if any of them fails. Only SIGNOFF PASS counts:
# an open item on the pending list fails it too. LEVELS=fast runs the 1.25 GHz grade alone.
# The levels release, eco1 and eco2 are releases 1.0, 1.1 and 1.3's, signed off at their own
# commits. The own checks read only the routed layout, so they run beside the command, whose
# timing audits leave most cores idle; each check's log is own-CHECK.log in the level's folder.
SIGNOFF_THREADS ?= 4
SIGNOFF_ARGS ?= --release
OWN_CHECKS := layout-targets layout-targets-faults clock-tree clock-tree-faults scan-sim scan-sim-faults xcheck \
	idle-power idle-power-faults views-check views-check-faults

.PHONY: signoff signoff-level
LEVELS ?= std fast

signoff:
	@failed=""; \
	for level in $(LEVELS); do \
		case $$level in \
			release) level_args="ECO= GRADE=";; \
			eco1) level_args="ECO=eco1 GRADE=";; \
			eco2) level_args="ECO=eco2 GRADE=";; \
			std) level_args="ECO= GRADE=std";; \
			fast) level_args="ECO= GRADE=fast";; \
			*) echo "unknown level $$level"; exit 1;; \
		esac; \
		$(MAKE) --no-print-directory signoff-level $$level_args || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff failed at:$$failed"; exit 1; fi

signoff-level: route
	@failed=""; \
	( for check in $(OWN_CHECKS); do \
		if $(MAKE) --no-print-directory ECO=$(ECO) GRADE=$(GRADE) $$check > $(OUT)/own-$$check.log 2>&1; \
		then result=pass; else result=FAIL; fi; \
		echo "own check $(LEVEL) $$check $$result: $$(tail -1 $(OUT)/own-$$check.log)"; \
	done ) > $(OUT)/own-checks.txt 2>&1 & own=$$!; \
	signoff run signoff/$(LEVEL).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) | tee $(OUT)/signoff.log; \
	tail -1 $(OUT)/signoff.log | grep -q "^SIGNOFF PASS" || failed="signoff"; \
	wait $$own || failed="$$failed own-checks"; \
	cat $(OUT)/own-checks.txt; \
	for check in $(OWN_CHECKS); do \
		grep -q "^own check $(LEVEL) $$check pass: " $(OUT)/own-checks.txt || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "$(LEVEL) failed: $$failed"; exit 1; fi


# release 1.1: ECO 1
# The released RTL and testbench stay as they are. The ECO's changes stand as patches in
# eco/, which are applied to a copy of rtl/ and tb/ under build/eco1/src.
ECO1_PATCHES := $(sort $(wildcard eco/eco1_*.patch))
ECO1_ORIGINALS := $(sort $(wildcard rtl/*.v) $(shell find tb -type f))

$(ECO1_DIR)/stamps/sources.stamp: FORCE
	@$(call stamp,$(ECO1_ORIGINALS) $(ECO1_PATCHES),$(ECO1_PATCHES))

$(ECO1_SRC)/patched: $(ECO1_DIR)/stamps/sources.stamp
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
		patch -d $(ECO1_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(ECO1_SRC) && find rtl tb -type f | sort | xargs sha256sum > patched

.PHONY: eco1-sources
eco1-sources: $(ECO1_SRC)/patched

# release 1.3: ECO 2
# ECO 2's patches follow ECO 1's on a copy of rtl/ and tb/ under build/eco2/src, so that
# release 1.1's testbench with ECO 2's additions judges it.
ECO2_PATCHES := $(ECO1_PATCHES) $(sort $(wildcard eco/eco2_*.patch))

$(ECO2_DIR)/stamps/sources.stamp: FORCE
	@$(call stamp,$(ECO1_ORIGINALS) $(ECO2_PATCHES),$(ECO2_PATCHES))

$(ECO2_SRC)/patched: $(ECO2_DIR)/stamps/sources.stamp
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cp -r rtl tb $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do \
		patch -d $(ECO2_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(ECO2_SRC) && find rtl tb -type f | sort | xargs sha256sum > patched

.PHONY: eco2-sources
eco2-sources: $(ECO2_SRC)/patched

# ECO stage
# The registers whose next state the patch changes. Their cones in the synthesized
# patched RTL replace the old ones in the routed release 1.0 database.
ECO1_REGISTERS := u_buffer_manager.slot[0] u_buffer_manager.slot[1]

ifneq ($(ECO),)
ifeq ($(ECO),eco1)
ECO_BASE := base
ECO_QUERY := $(OUT)/cone.tcl

$(OUT)/cone.tcl: $(SYNTH_DIR)/$(TOP).v scripts/eco_cone.py
	$(PYTHON) scripts/eco_cone.py $< --registers $(foreach register,$(ECO1_REGISTERS),'$(register)') --out $@
else
# ECO 2 starts from release 1.1's routed layout. The next-pair select is found in its netlist
# by its function over the registers below, and rebuilt from the reader's ownership net.
ECO_BASE := eco1
ECO_QUERY := $(OUT)/select.tcl
ECO2_REGISTERS := head_first=u_buffer_manager.u_writer.head_first cur_pair=u_buffer_manager.u_writer.cur_cell[8] \
	slot_pair=u_buffer_manager.slot[1] \
	$(foreach pair,0 1,$(foreach bit,0 1 2,count$(pair)_$(bit)=u_buffer_manager.g_pair[$(pair)].g_used.u_cache.count[$(bit)]) \
		list_empty$(pair)=u_buffer_manager.g_pair[$(pair)].g_used.u_cache.list_empty)

$(OUT)/select.tcl: $(ORFS_DIR)/results/asap7/$(TOP)/$(ECO_BASE)/6_final.odb scripts/eco_select.py scripts/eco_cone.py
	mkdir -p $(@D)
	$(PYTHON) scripts/eco_select.py $(ORFS_DIR)/results/asap7/$(TOP)/$(ECO_BASE)/6_final.v --liberty $(SLOW_LIBS) \
		--register $(foreach register,$(ECO2_REGISTERS),'$(register)') --out $@
endif

$(STAMPS)/eco_edit.stamp: FORCE $(ECO_QUERY) $(ORFS_DIR)/results/asap7/$(TOP)/$(ECO_BASE)/6_final.odb
	@$(call stamp,$(ORFS_DIR)/results/asap7/$(TOP)/$(ECO_BASE)/6_final.odb $(ECO_QUERY) flow/$(ECO)_edit.tcl flow/backend.mk flow/config.mk,$(BACKEND_TOOL_SETTINGS))

# the released layout, if it is missing, is built first at its own level
# It is not remade from here when it exists: the thread count is part of its stages'
# settings, so a call with other THREADS would rebuild it.
$(ORFS_DIR)/results/asap7/$(TOP)/base/6_final.odb:
	$(MAKE) --no-print-directory ECO= route

$(ORFS_DIR)/results/asap7/$(TOP)/eco1/6_final.odb:
	$(MAKE) --no-print-directory ECO=eco1 route

$(STAMPS)/eco_finish.stamp: FORCE
	@$(call stamp,flow/$(ECO)_finish.tcl flow/layer_rc.tcl tools/routed_repair.tcl flow/backend.mk $(SDC_FUNC) $(SDC_SHIFT),$(BACKEND_TOOL_SETTINGS))
endif


# releases 1.4 to 1.6: the grades
# The repairs stand as patches in repair/ and the 1.25 GHz grade's own changes in grade/.
# Both are applied after ECO 1's and ECO 2's patches to a copy of rtl/ and tb/ under
# build/GRADE/src, the repairs in the order of their releases. RELEASE=1.4 and RELEASE=1.5
# leave out the later releases' patches; give such a build a folder of its own
# (BUILD=build/release-1.5).
RELEASE ?= 1.6
REPAIRS_1.4 := repair/repair_rtl.patch repair/repair_tb.patch
REPAIRS_1.5 := $(REPAIRS_1.4) repair/window_rtl.patch repair/window_tb.patch
REPAIRS_1.6 := $(REPAIRS_1.5) repair/closing_rtl.patch repair/closing_tb.patch
ifeq ($(REPAIRS_$(RELEASE)),)
$(error RELEASE=$(RELEASE) names no release with grades: 1.4, 1.5 or 1.6)
endif
REPAIR_PATCHES := $(ECO2_PATCHES) $(REPAIRS_$(RELEASE))

ifneq ($(GRADE),)
GRADE_PATCHES := $(REPAIR_PATCHES) $(sort $(wildcard grade/$(GRADE)_*.patch))

$(STAMPS)/sources.stamp: FORCE
	@$(call stamp,$(ECO1_ORIGINALS) $(GRADE_PATCHES),$(GRADE_PATCHES))

$(OUT)/src/patched: $(STAMPS)/sources.stamp
	rm -rf $(OUT)/src && mkdir -p $(OUT)/src
	cp -r rtl tb $(OUT)/src/
	for patch in $(GRADE_PATCHES); do \
		patch -d $(OUT)/src -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(OUT)/src && find rtl tb -type f | sort | xargs sha256sum > patched
endif

.PHONY: grade-sources
grade-sources: $(if $(GRADE),$(OUT)/src/patched)
