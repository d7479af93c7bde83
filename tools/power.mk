# idle-power ratio: poppy runs the bench, OpenSTA computes power at TT

TOP ?= pwfr
BUILD ?= build
THREADS ?= 8
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
PLATFORM ?= $(FLOW_HOME)/platforms/asap7
KIT_LIBS ?= $(PLATFORM)/lib/NLDM
VT_TAGS ?= L R
MACROS ?= fakeram_256x128 fakeram7_256x32 fakeregfile_64x64 fakeram_256x64 fakeram7_64x28
SDC_FUNC ?= constraints/pwfr_func.sdc

POPPY ?= poppy
STA ?= sta

POWER_NETLIST ?= $(ROUTE_DIR)/$(TOP).v
POWER_SPEF ?= $(ROUTE_DIR)/$(TOP)_tt.spef
POWER_DIR := $(OUT)/power
POWER_SEED ?= 1
POWER_LIMIT ?= 0.15
POWER_MIN_ANNOTATED ?= 0.9

# cell models
# The kit ships behavioural models of the R cells only. The other flavours are the same
# functions, so their models are the R files with the cell names changed. SL is always
# included, for the clock-tree buffers.
POWER_VTS := $(sort $(VT_TAGS) SL)
KIT_MODELS := $(sort $(wildcard $(PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
POWER_COPIES := $(foreach vt,$(filter-out R,$(POWER_VTS)),$(patsubst %.v,$(POWER_DIR)/cells/%_$(vt).v,$(notdir $(KIT_MODELS))))
POWER_MODELS := $(KIT_MODELS) $(POWER_COPIES)

$(POWER_COPIES) &: $(KIT_MODELS)
	@mkdir -p $(POWER_DIR)/cells
	for vt in $(filter-out R,$(POWER_VTS)); do \
		for model in $(KIT_MODELS); do \
			sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(POWER_DIR)/cells/$$(basename $$model .v)_$$vt.v; \
		done; \
	done

# bench runs
# Both runs start the design from a random two-state power-up. From X, the RTL stalled
# before its first command and the netlist offered unknown beats during reset.
# Both levels take the released testbench's idle and workload runs. The ECO level's patched
# workload sends 40 phase moves ahead of the same steady window, and at gate level it had
# reached 45 of its 112 us after 40 minutes; the moves add nothing to the idle or full-load
# activity.
POWER_BENCH := tb/power/pwfr_power_tb.sv tb/pwfr_tb.sv $(sort $(wildcard tb/sram/*.v))
POWER_SIM = $(POPPY) sim -nospecify --threads $(THREADS) --build-threads $(THREADS) \
	--two-state=random:$(POWER_SEED) --two-state-module $(TOP) --top pwfr_power_tb $(POWER_PERIOD)

# The first netlist run goes through the whole test and gives the window. An RTL run
# cannot stand in for it, because from its own random start it reached the idle window
# 32 ns later than the netlist.
$(POWER_DIR)/%_full.log: $(POWER_NETLIST) $(POWER_BENCH) $(POWER_MODELS) tests/cases/%.hex
	@mkdir -p $(@D)
	$(POWER_SIM) $(POWER_BENCH) $(POWER_NETLIST) $(POWER_MODELS) +test=$* > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	mv $@.new $@

$(POWER_DIR)/%.window: $(POWER_DIR)/%_full.log scripts/idle_power.py
	$(PYTHON) scripts/idle_power.py window --test $* $< > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

# the second run records net activity from the window start and is cut at its end
$(POWER_DIR)/%.saif $(POWER_DIR)/%_net.log: $(POWER_DIR)/%.window $(POWER_NETLIST) $(POWER_BENCH) $(POWER_MODELS)
	read from_ps cut_ns < $<; \
	$(POWER_SIM) $(POWER_BENCH) $(POWER_NETLIST) $(POWER_MODELS) +test=$* +window_to_ns=$$cut_ns \
		--activity $(POWER_DIR)/$*.saif --activity-scope pwfr_power_tb.bench.dut --activity-from $$from_ps \
		> $(POWER_DIR)/$*_net.log 2>&1 || { tail -20 $(POWER_DIR)/$*_net.log; exit 1; }

$(POWER_DIR)/%_pins.saif: $(POWER_DIR)/%.saif $(POWER_NETLIST) scripts/idle_power.py
	$(PYTHON) scripts/idle_power.py pins --netlist $(POWER_NETLIST) --top $(TOP) --saif $< \
		--scope pwfr_power_tb/bench/dut --out $@

# power at TT
TYPICAL_LIBS := $(foreach vt,$(POWER_VTS),$(foreach group,AO_$(vt)VT_TT_nldm_211120.lib.gz INVBUF_$(vt)VT_TT_nldm_220122.lib.gz OA_$(vt)VT_TT_nldm_211120.lib.gz SIMPLE_$(vt)VT_TT_nldm_211120.lib.gz SEQ_$(vt)VT_TT_nldm_220123.lib,$(KIT_LIBS)/asap7sc7p5t_$(group)))
TYPICAL_LIBS += $(MACROS:%=$(KIT_LIBS)/%.lib)

$(POWER_DIR)/%_power.txt: $(POWER_DIR)/%_pins.saif $(POWER_NETLIST) $(POWER_SPEF) $(SDC_FUNC) scripts/idle_power.tcl
	POWER_LIBS="$(TYPICAL_LIBS)" POWER_NETLIST=$(POWER_NETLIST) POWER_TOP=$(TOP) POWER_SDC=$(SDC_FUNC) \
	POWER_SPEF=$(POWER_SPEF) POWER_SCOPE=$(TOP) POWER_ACTIVITY=$< POWER_REPORT=$@.new \
	$(STA) -no_splash -exit scripts/idle_power.tcl > $(POWER_DIR)/$*_sta.log 2>&1 || { tail -20 $(POWER_DIR)/$*_sta.log; exit 1; }
	mv $@.new $@

.PHONY: idle-power idle-power-faults
.SECONDARY: $(foreach run,idle workload,$(POWER_DIR)/$(run).window $(POWER_DIR)/$(run)_pins.saif) $(POWER_COPIES)

POWER_RESULTS := $(foreach run,idle workload,$(POWER_DIR)/$(run)_full.log $(POWER_DIR)/$(run)_net.log $(POWER_DIR)/$(run).saif $(POWER_DIR)/$(run)_power.txt)

idle-power: $(POWER_RESULTS)
	@$(PYTHON) scripts/idle_power.py judge $(POWER_DIR) --limit $(POWER_LIMIT) --min-annotated $(POWER_MIN_ANNOTATED) \
		> $(POWER_DIR)/ratio.txt; status=$$?; cat $(POWER_DIR)/ratio.txt; exit $$status

# faults
# Each spoiled result folder must make the judge fail: the two runs swapped, only the
# activity and power swapped, and the idle power report missing.
POWER_FAULTS := runs activity missing

idle-power-faults: $(POWER_RESULTS)
	@for fault in $(POWER_FAULTS); do \
		dir=$(POWER_DIR)/fault-$$fault; rm -rf $$dir; mkdir -p $$dir; \
		for file in $(notdir $(POWER_RESULTS)); do \
			case $$fault/$$file in \
				runs/idle*|activity/idle.saif|activity/idle_power.txt) source=workload$${file#idle};; \
				runs/workload*|activity/workload.saif|activity/workload_power.txt) source=idle$${file#workload};; \
				missing/idle_power.txt) continue;; \
				*) source=$$file;; \
			esac; \
			ln -s $(abspath $(POWER_DIR))/$$source $$dir/$$file; \
		done; \
		if $(PYTHON) scripts/idle_power.py judge $$dir --limit $(POWER_LIMIT) > $$dir/judge.txt; then \
			echo "idle-power passed with fault $$fault"; exit 1; \
		else echo "idle-power fails with fault $$fault: $$(grep -m1 FAIL $$dir/judge.txt)"; fi; \
	done
