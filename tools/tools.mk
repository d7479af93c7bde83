# synthesis: gatesyn; place and route: laypnr in the ORFS flow; equivalence: eqcheck

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck

# stage stamps: the synthesis script, and each stage's full command line
SYNTH_TOOL_FILES := tools/synth.tcl
FLOW_TOOL_SETTINGS = $(ORFS)
BACKEND_TOOL_SETTINGS = $(ORFS_BACKEND)

# synthesis
SYNTH_EFFORT ?= 2
SYNTH_CLOCK_GATING ?= 0
SYNTH_SETTINGS = $(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(SYNTH_CLOCK_GATING) $(TOP)

$(SYNTH_DIR)/$(TOP).v: $(STAMPS)/synth.stamp
	@mkdir -p $(SYNTH_DIR)/reports
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_THREADS=$(THREADS) SYNTH_TOP=$(TOP) SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(SDC_FUNC) \
	SYNTH_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_CLOCK_GATING=$(SYNTH_CLOCK_GATING) \
	SYNTH_STAGES=$(SYNTH_DIR)/stages SYNTH_NETLIST=$@.new SYNTH_REPORTS=$(SYNTH_DIR)/reports \
	$(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	mv $@.new $@

# layout: the ORFS flow run by laypnr
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(abspath $(ORFS_DIR)) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(SYNTH_DIR)/$(TOP).v) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"$(if $(GRADE), FLOW_VARIANT=$(FLOW_VARIANT))

ORFS_LOG = $(FLOW_DIR)/logs
orfs_step = mkdir -p $(ORFS_LOG); $(ORFS) $(1) > $(ORFS_LOG)/$(2).log 2>&1 || { tail -40 $(ORFS_LOG)/$(2).log; exit 1; }

$(RESULTS)/2_floorplan.odb: $(SYNTH_DIR)/$(TOP).v $(STAMPS)/floorplan.stamp
	mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/$(TOP).v $(RESULTS)/1_2_yosys.v
	cp $(SDC_FUNC) $(RESULTS)/1_2_yosys.sdc
	$(call orfs_step,do-1_synth do-floorplan,floorplan)

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.stamp
	$(call orfs_step,do-place,place)

$(FLOW_DIR)/floorplan/figures.txt: $(RESULTS)/2_floorplan.odb flow/export.tcl
	$(call orfs_step,run RUN_SCRIPT=$(CURDIR)/flow/export.tcl EXPORT_STAGE=2_floorplan EXPORT_DIR=$(abspath $(@D)) RUN_LOG_NAME_STEM=export_floorplan,export_floorplan)

$(PLACE_DIR)/$(TOP).def $(PLACE_DIR)/figures.txt &: $(RESULTS)/3_place.odb flow/export.tcl
	$(call orfs_step,run RUN_SCRIPT=$(CURDIR)/flow/export.tcl EXPORT_STAGE=3_place EXPORT_DIR=$(abspath $(PLACE_DIR)) RUN_LOG_NAME_STEM=export_place,export_place)

# equivalence with the RTL
# eqcheck refuses paths through links and inputs in its own folder, so each job runs in
# the real build folder with its inputs one level down.
EQ_LIBS = $(SLOW_LIBS) $(SLVT_SLOW_LIBS) $(MACRO_LIBS)
EQ_BUDGET ?= 600
EQ_RESET_CYCLES ?= 32
EQ_RESET := {rst_core_n: 0, rst_psn_n: 0, rst_ac_n: 0, hresetn: 0}

# golden_x: free proves the netlist for every value of an x of the RTL. A read past the
# end of an array (SV-276) leaves such an x in states that only a power-up reaches, and no
# netlist can match all its values, so with such reads the job falls back to dont_care and
# says so. EQ_GOLDEN_X=free or dont_care overrides the choice.
EQ_GOLDEN_X ?= auto

# $(1) work folder, $(2) netlist, $(3) options of the reference
define eq_job
	rm -rf $(1) && mkdir -p $(1)/in
	$(GATESYN) ref --top $(TOP) $(foreach lib,$(EQ_LIBS),--lib $(lib)) $(3) --threads $(THREADS) \
		-o $(1)/in/ref.v --findings $(1)/in/ref.findings $(RTL_FILES) > $(1)/ref.log 2>&1 \
		|| { tail -20 $(1)/ref.log; exit 1; }
	cp $(2) $(1)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(1)/in/stages
	@golden_x=$(EQ_GOLDEN_X); \
	if [ $$golden_x = auto ]; then \
		if grep -q "SV-276" $(1)/ref.log; then golden_x=dont_care; else golden_x=free; fi; \
	fi; \
	if [ $$golden_x = dont_care ]; then \
		echo "WARNING: x of the RTL taken as don't care (golden_x: dont_care); reads past an end:"; \
		grep "SV-276" $(1)/ref.log | sed 's/^Warning: \[SV-276\] /  /; s/: this read of \([^ ]*\) can pass the end of \(\[[^]]*\]\).*/: \1 of \2/'; \
	fi; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: $(TOP)"; \
	  echo "verilog_design2_top: $(TOP)"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQ_LIBS)))]"; \
	  echo "mode: reset"; \
	  echo "reset: $(EQ_RESET)"; \
	  echo "reset_cycles: $(EQ_RESET_CYCLES)"; \
	  echo "golden_x: $$golden_x"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk_core, hclk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQ_BUDGET)"; \
	  echo "report_json: eq.json"; \
	  echo "log_file: eq.log"; } > $(1)/job.yaml
	@cd $(1) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
		grep -v "search is at work" run.log | tail -4 | cut -c1-2000; \
		if [ $$status -ne 0 ]; then echo "equivalence check failed with exit $$status"; exit 1; fi
	grep -h "Verdict" $(1)/run.log | sed 's/.*Verdict: //' > $(1)/pass
endef

$(FLOW_DIR)/eq/pass: $(PLACE_DIR)/$(TOP).def $(SYNTH_DIR)/$(TOP).v
	$(call eq_job,$(realpath $(FLOW_DIR))/eq,$(PLACE_DIR)/$(TOP)_functional.v,--remove-port scan_out)

$(SYNTH_DIR)/eq/pass: $(SYNTH_DIR)/$(TOP).v
	$(call eq_job,$(realpath $(SYNTH_DIR))/eq,$(SYNTH_DIR)/$(TOP).v,)

# constraints that match nothing
# gatesyn (SDC-002) and the timer of the flow (STA warnings) both name an SDC object that
# they cannot find.
check-sdc: $(RESULTS)/2_floorplan.odb
	@if grep -E "SDC-002|STA-[0-9]+\].*(not found|no match)" $(SYNTH_DIR)/synth.log $(ORFS_DIR)/logs/asap7/$(TOP)/$(FLOW_VARIANT)/1_synth.log; then \
		echo "constraints name objects that do not exist"; exit 1; fi

# back end: clock tree, global and detailed route, GDS
# The stages after placement take the settings of flow/backend.mk, which adds the tree,
# the repair hooks and the routing settings to those of the placement. The routed figures
# come from a session of their own on the extracted wires.
# laypnr's tree builder spends skew on timing unless -max_skew bounds it. BUFx12 leaves
# with BUFx16f and BUFx24 above them, and leaves aimed at 50 ps of slew, gave 36 ps less
# insertion at the slow corner than a tree of BUFx12 at the libraries' slew (37.5 ps).
# The same tree in LVT left clk_core at 364 ps of insertion at the slow corner, over its
# 350 ps, so the buffers are SLVT.
CTS_ARGS = -buf_list {$(SLVT_CLOCK_BUFFERS)} -root_buf BUFx24_ASAP7_75t_SL -max_skew 50 -max_slew 50
ORFS_BACKEND = $(subst $(CURDIR)/$(FLOW_CONFIG),$(CURDIR)/$(FLOW_BACKEND_CONFIG),$(ORFS)) CTS_ARGS='$(CTS_ARGS)'$(if $(SETUP_ONLY_CELLS), SETUP_ONLY_CELLS="$(SETUP_ONLY_CELLS)")
backend_step = mkdir -p $(ORFS_LOG); $(ORFS_BACKEND) $(1) > $(ORFS_LOG)/$(2).log 2>&1 || { tail -40 $(ORFS_LOG)/$(2).log; exit 1; }

# a grade may carry its own routed ECO script, which starts from the release's
ROUTE_ECO_SCRIPT = $(firstword $(wildcard flow/$(GRADE)_route_eco.tcl) flow/route_eco.tcl)

ifeq ($(ECO),)
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.stamp
	$(call backend_step,do-cts,cts)

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/global_route.stamp
	$(call backend_step,do-grt,global_route)

$(RESULTS)/5_2_route.odb: $(RESULTS)/5_1_grt.odb
	$(call backend_step,do-5_2_route,route)

# the routed ECO writes the filled database that the flow's copy step takes on
$(RESULTS)/5_route.odb: $(RESULTS)/5_2_route.odb $(STAMPS)/route_eco.stamp
	$(call backend_step,run RUN_SCRIPT=$(CURDIR)/$(ROUTE_ECO_SCRIPT) RUN_LOG_NAME_STEM=5_3_route_eco do-5_route do-5_route.sdc,route_eco)

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb
	$(call backend_step,do-finish do-gds,final)

$(ORFS_DIR)/reports/asap7/$(TOP)/$(FLOW_VARIANT)/6_final_figures.txt: $(RESULTS)/6_final.gds flow/routed_figures.tcl flow/stage_figures.tcl
	$(call backend_step,run RUN_SCRIPT=$(CURDIR)/flow/routed_figures.tcl RUN_LOG_NAME_STEM=routed_figures,routed_figures)
else
# ECO stages on the routed release 1.0 database, in the flow variant of the ECO
# The edit, placement and routing run in one session, because the router's incremental
# update follows the edits it has seen; each step still leaves its database.
BASE_RESULTS = $(ORFS_DIR)/results/asap7/$(TOP)/$(ECO_BASE)
ECO_ORFS = $(ORFS_BACKEND) FLOW_VARIANT=$(ECO)
eco_step = mkdir -p $(ORFS_LOG); $(ECO_ORFS) $(1) > $(ORFS_LOG)/$(ECO)_$(2).log 2>&1 || { tail -40 $(ORFS_LOG)/$(ECO)_$(2).log; exit 1; }

$(RESULTS)/7_4_route.odb: $(STAMPS)/eco_edit.stamp
	mkdir -p $(RESULTS)
	cp $(BASE_RESULTS)/6_final.odb $(RESULTS)/7_0_start.odb
	cp $(BASE_RESULTS)/6_final.sdc $(RESULTS)/7_0_start.sdc
	$(call eco_step,run RUN_SCRIPT=$(CURDIR)/flow/$(ECO)_edit.tcl RUN_LOG_NAME_STEM=7_edit $(if $(filter eco1,$(ECO)),ECO_CONE,ECO_SELECT)=$(abspath $(ECO_QUERY)),edit)

# the finish writes the filled database under the name that the flow's final stage takes
$(RESULTS)/5_route.odb: $(RESULTS)/7_4_route.odb $(STAMPS)/eco_finish.stamp
	$(call eco_step,run RUN_SCRIPT=$(CURDIR)/flow/$(ECO)_finish.tcl RUN_LOG_NAME_STEM=7_finish,finish)
	cp $(RESULTS)/7_6_fill.odb $(RESULTS)/5_route.odb
	cp $(RESULTS)/7_0_start.sdc $(RESULTS)/5_route.sdc

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb
	$(call eco_step,do-finish do-gds,final)

$(ORFS_DIR)/reports/asap7/$(TOP)/$(ECO)/6_final_figures.txt: $(RESULTS)/6_final.gds flow/routed_figures.tcl flow/stage_figures.tcl
	$(call eco_step,run RUN_SCRIPT=$(CURDIR)/flow/routed_figures.tcl RUN_LOG_NAME_STEM=routed_figures,routed_figures)
endif

# hand-off timing models, abstract and constraints
# Each corner's model of each mode is written in a laypnr session of its own. With both
# corners loaded, the fast model took the slow corner's minimum period of clk_core (907 ps
# for 566). The constraints of each mode are written in one more session at the slow corner.
# It reads them with their drivers, as sign-off does, because the model sessions leave the
# drivers out.
VIEWS_THREADS ?= 4
ORFS_VIEWS = $(subst NUM_CORES=$(THREADS),NUM_CORES=$(VIEWS_THREADS),$(ORFS)) FLOW_VARIANT=$(VIEW_VARIANT) \
	run RUN_SCRIPT=$(CURDIR)/flow/views.tcl VIEW_WORK=$(abspath $(VIEW_WORK))
# $(1) corner, $(2) mode, $(3) SDC, $(4) session name, $(5) outputs
views_step = mkdir -p $(ORFS_LOG) $(@D); $(ORFS_VIEWS) VIEW_CORNER=$(1) VIEW_MODE=$(2) VIEW_SDC=$(abspath $(3)) \
	RUN_LOG_NAME_STEM=views_$(4) $(5) > $(ORFS_LOG)/$(VIEW_STEM)_$(4).log 2>&1 \
	|| { tail -40 $(ORFS_LOG)/$(VIEW_STEM)_$(4).log; exit 1; }

$(VIEWS_DIR)/$(TOP)_ss.lib $(VIEWS_DIR)/$(TOP).lef &: $(VIEW_ROUTE)/figures.txt flow/views.tcl $(SDC_FUNC)
	$(call views_step,slow,func,$(SDC_FUNC),func_slow,VIEW_LIB=$(abspath $(VIEWS_DIR)/$(TOP)_ss.lib) VIEW_LEF=$(abspath $(VIEWS_DIR)/$(TOP).lef))

$(VIEWS_DIR)/$(TOP)_ff.lib: $(VIEW_ROUTE)/figures.txt flow/views.tcl $(SDC_FUNC)
	$(call views_step,fast,func,$(SDC_FUNC),func_fast,VIEW_LIB=$(abspath $@))

$(VIEWS_DIR)/$(TOP)_shift_ss.lib: $(VIEW_ROUTE)/figures.txt flow/views.tcl $(SDC_SHIFT)
	$(call views_step,slow,shift,$(SDC_SHIFT),shift_slow,VIEW_LIB=$(abspath $@))

$(VIEWS_DIR)/$(TOP)_shift_ff.lib: $(VIEW_ROUTE)/figures.txt flow/views.tcl $(SDC_SHIFT)
	$(call views_step,fast,shift,$(SDC_SHIFT),shift_fast,VIEW_LIB=$(abspath $@))

$(VIEW_SDC_FUNC): $(VIEW_ROUTE)/figures.txt flow/views.tcl $(SDC_FUNC)
	$(call views_step,slow,func,$(SDC_FUNC),func_sdc,VIEW_CONSTRAINTS=$(abspath $@))

$(VIEW_SDC_SHIFT): $(VIEW_ROUTE)/figures.txt flow/views.tcl $(SDC_SHIFT)
	$(call views_step,slow,shift,$(SDC_SHIFT),shift_sdc,VIEW_CONSTRAINTS=$(abspath $@))

# failing setup paths of a saved stage by class (STAGE=3_place, 4_cts, 5_1_grt)
STAGE ?= 3_place
.PHONY: path-classes
path-classes:
	$(call orfs_step,run RUN_SCRIPT=$(CURDIR)/flow/path_classes.tcl PATHS_STAGE=$(STAGE) PATHS_OUT=$(abspath $(OUT))/paths-$(STAGE).txt RUN_LOG_NAME_STEM=paths_$(STAGE),paths_$(STAGE))
	head -60 $(OUT)/paths-$(STAGE).txt

# the two loops of a saved stage, with their launch and capture latencies
.PHONY: loop-paths
loop-paths:
	$(call orfs_step,run RUN_SCRIPT=$(CURDIR)/flow/loop_paths.tcl PATHS_STAGE=$(STAGE) PATHS_OUT=$(abspath $(OUT))/loops-$(STAGE).txt RUN_LOG_NAME_STEM=loops_$(STAGE),loops_$(STAGE))
	grep -E "Startpoint|Endpoint|slack|data arrival|clock pins" $(OUT)/loops-$(STAGE).txt
