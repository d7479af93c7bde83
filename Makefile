TOP := pwfr
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

RTL_FILES ?= $(sort $(wildcard rtl/*.v))
SDC_FUNC := constraints/pwfr_func.sdc

BUILD ?= build
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
ORFS_DIR := $(FLOW_DIR)/orfs
STAMPS := $(FLOW_DIR)/stamps
RESULTS := $(ORFS_DIR)/results/asap7/$(TOP)/base
PLACE_DIR := $(BUILD)/place

# kit files
PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT_LIBS := $(PLATFORM)/lib/NLDM
VT_TAGS := L R
TECH_LEF := $(PLATFORM)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_TAGS),$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SLOW_LIBS := $(foreach vt,$(VT_TAGS),$(foreach group,AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib,$(KIT_LIBS)/asap7sc7p5t_$(group)))
MACROS := fakeram_256x128 fakeram7_256x32 fakeregfile_64x64 fakeram_256x64 fakeram7_64x28
MACRO_LIBS := $(MACROS:%=$(KIT_LIBS)/%.lib)
MACRO_LEFS := $(MACROS:%=$(PLATFORM)/lef/%.lef)

# barred cells
# DFFHQx4 and the falling-edge and set-reset flops have no scan twin of the same kind, and
# scan flops and clock gates are placed by the flow, not by synthesis.
BARRED := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*
SYNTH_DONT_USE := $(BARRED)
FLOW_DONT_USE := $(BARRED)

-include model/murphi/model.mk
comma := ,
empty :=
space := $(empty) $(empty)
include tools/tools.mk

.PHONY: ci ci-bench all synth floorplan place equivalence equivalence-synth picture early check-floorplan check-floorplan-faults check-sdc ci-flow clean-flow FORCE
all: place

# content stamps
# A stamp is rewritten only when the hash of its inputs and settings changes, so a step
# reruns after a real edit and not after a checkout or a touch.
stamp = mkdir -p $(@D); { sha256sum $(1) | sed 's/ .*//'; echo '$(2)'; } > $@.new; \
	if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "changed: $(@F)"; fi

$(STAMPS)/synth.stamp: FORCE
	@$(call stamp,$(RTL_FILES) $(SDC_FUNC) $(TOOL_FILES),$(SYNTH_SETTINGS) $(RTL_FILES))

FLOORPLAN_INPUTS := flow/config.mk flow/floorplan.cfg $(wildcard flow/pins/*.txt) flow/settings.tcl \
	flow/outline.tcl flow/pins.tcl flow/scan_swap.tcl flow/scan_exclude.txt flow/macros.tcl flow/pdn.tcl \
	$(SDC_FUNC) $(TOOL_FILES)
PLACE_INPUTS := flow/config.mk flow/scan_stitch.tcl $(TOOL_FILES)

$(STAMPS)/floorplan.stamp: FORCE
	@$(call stamp,$(FLOORPLAN_INPUTS),$(FLOW_DONT_USE) $(THREADS))

$(STAMPS)/place.stamp: FORCE
	@$(call stamp,$(PLACE_INPUTS),$(FLOW_DONT_USE) $(THREADS))

synth: $(SYNTH_DIR)/$(TOP).v
floorplan: $(FLOW_DIR)/floorplan/figures.txt
place: $(PLACE_DIR)/$(TOP).def

equivalence: $(FLOW_DIR)/eq/pass
equivalence-synth: $(SYNTH_DIR)/eq/pass

ORFS_REPORTS := $(ORFS_DIR)/reports/asap7/$(TOP)/base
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
# `make picture` draws the placed layout and copies it to doc/layout.png, the one generated
# file that is committed. OpenROAD leaves out cells narrower than a few pixels, so the
# picture is drawn three times as large and averaged down.
PICTURE_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
OPENROAD ?= openroad

$(PLACE_DIR)/layout.png: $(PLACE_DIR)/$(TOP).def flow/picture.tcl scripts/shrink_picture.py
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$< PICTURE_PNG=$(abspath $(PLACE_DIR))/layout.ppm PICTURE_WIDTH=2700 \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1 \
		|| { tail -20 $(PLACE_DIR)/picture.log; exit 1; }
	$(PYTHON) scripts/shrink_picture.py --factor 3 $(PLACE_DIR)/layout.ppm $@
	rm -f $(PLACE_DIR)/layout.ppm

doc/layout.png: $(PLACE_DIR)/layout.png
	cp $< $@

picture: doc/layout.png

ci-flow: place check-sdc check-floorplan check-floorplan-faults equivalence early
	@cat $(FLOW_DIR)/floorplan/figures.txt $(PLACE_DIR)/figures.txt

# sign-off's early checks on the placed layout
early: $(PLACE_DIR)/$(TOP).def
	signoff run signoff/$(TOP).toml --early $(PLACE_DIR)/$(TOP).def

clean-flow:
	rm -rf $(FLOW_DIR)/orfs $(STAMPS) $(SYNTH_DIR) $(PLACE_DIR)

# continuous integration
# The sign-off command's lock, design, bench and mutant checks, then the flow through
# placement with its own checks and the early sign-off run on the placed layout.
ci: ci-bench ci-flow

ci-bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants -j $(THREADS)

# back end
# Clock tree, global route, detailed route and the GDS. Each stage's figures and reports are
# copied out of the flow, and the routed layout goes where the sign-off configuration reads it.
BACKEND_INPUTS := flow/backend.mk flow/cts_setup.tcl flow/cts_repair.tcl flow/stage_figures.tcl $(SDC_FUNC) $(TOOL_FILES)
ROUTE_INPUTS := flow/backend.mk flow/route_setup.tcl flow/route_figures.tcl flow/stage_figures.tcl $(TOOL_FILES)

$(STAMPS)/cts.stamp: FORCE
	@$(call stamp,$(BACKEND_INPUTS),$(FLOW_DONT_USE) $(THREADS))

$(STAMPS)/global_route.stamp: FORCE
	@$(call stamp,$(ROUTE_INPUTS),$(FLOW_DONT_USE) $(THREADS))

CTS_DIR := $(BUILD)/cts
GRT_DIR := $(BUILD)/global_route
ROUTE_DIR := $(BUILD)/route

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
	{ cat $<; echo "router_violations $$(grep -c violation $(ORFS_REPORTS)/5_route_drc.rpt)"; } > $@
	cat $@
