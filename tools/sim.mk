# simulation: poppy

POPPY ?= poppy
SIM_DIR := $(OUT)/sims
SIM_NETLIST ?= $(ROUTE_DIR)/$(TOP).v
SIM_THREADS ?= 2
SIM_SEED ?= 1
SIM_CELLS := $(sort $(wildcard $(PLATFORM)/verilog/stdcell/asap7sc7p5t_*.v))
SIM_MEMORIES := $(sort $(wildcard $(TB)/sram/*.v))
POPPY_SIM = $(POPPY) sim --seed $(SIM_SEED) -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

.PHONY: scan-sim scan-sim-faults xcheck xcheck-rtl xcheck-netlist

# kit cell models
# The kit ships models of its RVT cells only. The netlist's LVT and SLVT cells are renamed to
# their RVT twins, which have the same function, and the RTL's few LVT cells get a
# renamed copy of the models.
$(SIM_DIR)/netlist.v: $(SIM_NETLIST)
	mkdir -p $(@D)
	sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $< > $@

$(SIM_DIR)/cells/stamp: $(SIM_CELLS)
	mkdir -p $(@D)
	for file in $(SIM_CELLS); do sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$file > $(@D)/$$(basename $$file); done
	touch $@

# $(1) run folder, $(2) top, $(3) sources, $(4) line that a passing run prints
define poppy_run
	mkdir -p $(1)
	printf '%s\n' $(3) > $(1)/files.f
	start=$$(date +%s); \
	$(POPPY_SIM) -f $(1)/files.f --top $(2) > $(1)/run.log 2>&1; status=$$?; \
	echo "run time $$(( $$(date +%s) - start )) s" >> $(1)/run.log; \
	grep -E "^(ERROR|chain |scan shift|four-state|resets|core_ready|run time)" $(1)/run.log | grep -v "Time:"; \
	if [ $$status -ne 0 ]; then echo "simulation failed with exit $$status, see $(1)/run.log"; exit 1; fi; \
	if ! grep -Eq "$(4)" $(1)/run.log; then echo "no passing summary in $(1)/run.log"; exit 1; fi
endef

# scan shift through every chain
SCAN_SOURCES = $(abspath $(SIM_CELLS) $(SIM_MEMORIES) $(TB)/scan/scan_tb.sv)
SCAN_PASSED := ^scan shift: 16 chains, [0-9]+ shifts, 0 failed$$
$(SIM_DIR)/scan/chains.svh: $(SIM_DIR)/netlist.v $(TB)/scan/scan_chains.py
	mkdir -p $(@D)
	$(PYTHON) $(TB)/scan/scan_chains.py $< --include $@ --report $(SIM_DIR)/scan/chains.txt

scan-sim: $(SIM_DIR)/scan/chains.svh
	$(call poppy_run,$(SIM_DIR)/scan,scan_tb,$(SCAN_SOURCES) $(abspath $(SIM_DIR)/netlist.v) +incdir+$(abspath $(SIM_DIR)/scan),$(SCAN_PASSED))

# each spoiled netlist must fail the chain trace or the simulation
SCAN_FAULTS := bypass scan-enable

scan-sim-faults: $(SIM_DIR)/netlist.v
	@for fault in $(SCAN_FAULTS); do \
		dir=$(SIM_DIR)/fault-$$fault; mkdir -p $$dir; \
		$(PYTHON) $(TB)/scan/spoil_netlist.py $< $$dir/netlist.v --fault $$fault > $$dir/fault.txt || exit 1; \
		if ! $(PYTHON) $(TB)/scan/scan_chains.py $$dir/netlist.v --include $$dir/chains.svh --report $$dir/chains.txt > /dev/null; then \
			echo "scan-sim fails with fault $$fault in the chain trace: $$(grep -m1 FAIL $$dir/chains.txt)"; continue; fi; \
		printf '%s\n' $(SCAN_SOURCES) $(CURDIR)/$$dir/netlist.v +incdir+$(CURDIR)/$$dir > $$dir/files.f; \
		if $(POPPY_SIM) -f $$dir/files.f --top scan_tb > $$dir/run.log 2>&1; then \
			echo "scan-sim passed with fault $$fault"; exit 1; fi; \
		echo "scan-sim fails with fault $$fault in the simulation: $$(grep -m1 ERROR $$dir/run.log)"; \
	done

# no control output unknown after reset
XCHECK_PASSED := ^four-state check: .*, 0 errors$$
xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl: $(SIM_DIR)/cells/stamp
	$(call poppy_run,$(SIM_DIR)/xcheck-rtl,xcheck_tb,$(abspath $(wildcard $(SIM_DIR)/cells/*.v) $(SIM_MEMORIES) $(RTL_FILES) $(TB)/xcheck/xcheck_tb.sv),$(XCHECK_PASSED))

xcheck-netlist: $(SIM_DIR)/netlist.v
	$(call poppy_run,$(SIM_DIR)/xcheck-netlist,xcheck_tb,$(abspath $(SIM_CELLS) $(SIM_MEMORIES) $(SIM_DIR)/netlist.v $(TB)/xcheck/xcheck_tb.sv),$(XCHECK_PASSED))

# buffer unit bench of the patched copy on a chosen RTL folder
# The bench reads the RTL as a library, so BUFFER_RTL=rtl runs the same cases on the release.
# ECO=eco2 takes ECO 2's bench and RTL and GRADE=... a grade's; any other level keeps ECO 1's,
# so that release 1.1's listed misses still reproduce.
BUFFER_LEVEL := $(if $(GRADE),$(GRADE),$(if $(filter eco2,$(ECO)),eco2,eco1))
BUFFER_SRC := $(BUILD)/$(BUFFER_LEVEL)/src
BUFFER_RTL ?= $(BUFFER_SRC)/rtl
BUFFER_TEST ?= moves
BUFFER_BANKS ?= 4
BUFFER_DIR = $(BUILD)/unit/$(if $(filter-out eco1,$(BUFFER_LEVEL)),$(BUFFER_LEVEL)-bench-)$(BUFFER_TEST)-$(subst /,_,$(patsubst $(BUILD)/%,%,$(BUFFER_RTL)))-b$(BUFFER_BANKS)-s$(SIM_SEED)
BUFFER_SIM = $(POPPY) sim --seed $(SIM_SEED) --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	+libext+.v --top buffer_tb +seed=$(SIM_SEED)
BUFFER_LINES := ^(CASE|  miss|slot cases|random moves|port checks|reader slot check|WAIT|cache check|conservation|PASS|FATAL)

.PHONY: buffer-unit buffer-unit-faults
buffer-unit: $(BUFFER_SRC)/patched $(if $(filter $(ECO1_SRC)/%,$(BUFFER_RTL)),$(ECO1_SRC)/patched)
	mkdir -p $(BUFFER_DIR)
	cd $(BUFFER_DIR) && $(BUFFER_SIM) -F $(abspath $(BUFFER_SRC)/tb/unit/buffer_bench.f) -y $(abspath $(BUFFER_RTL)) -GNUM_BANKS=$(BUFFER_BANKS) +test=$(BUFFER_TEST) > run.log 2>&1; \
	status=$$?; grep -E "$(BUFFER_LINES)" run.log; \
	if [ $$status -ne 0 ] || ! grep -q "^PASS$$" run.log; then echo "buffer-unit failed, see $(BUFFER_DIR)/run.log"; exit 1; fi

# each spoiled copy of ECO 2's RTL must fail, and in the check that its case names
BUFFER_FAULTS := $(sort $(wildcard eco/faults/buffer_*.patch))
BUFFER_FAULT_reader_back_to_back := ^reader slot check: .* [1-9][0-9]* failed$$
BUFFER_FAULT_idle_order_reversed := ^WAIT link write: .* [1-9][0-9]* over$$
BUFFER_FAULT_spill_uncounted := ^conservation: [0-9]+ cycles on each pair, [1-9][0-9]* failed
BUFFER_FAULT_refill_full_cache := ^cache check: [0-9]+ refills, [1-9][0-9]* into a full cache
BUFFER_FAULT_walk_after_empty := ^WAIT reclaim step, fixed bound [0-9]+ cycles: longest [0-9]+, [1-9][0-9]* over$$
BUFFER_FAULT_refill_list_inverted := ^WAIT refill, fixed bound [0-9]+ cycles: longest [0-9]+, [1-9][0-9]* over$$
BUFFER_FAULT_next_in_beat_pair := ^CASE exhausted pair: .*: MISS$$

buffer-unit-faults: $(ECO2_SRC)/patched
	@test -n "$(BUFFER_FAULTS)" || { echo "no fault patches in eco/faults"; exit 1; }
	@for patch in $(BUFFER_FAULTS); do \
		name=$$(basename $$patch .patch); name=$${name#buffer_}; dir=$(BUILD)/unit/buffer-fault-$$name; \
		head -1 $$patch | grep -q "deliberate test bug" || { echo "$$patch does not begin with deliberate test bug"; exit 1; }; \
		case $$name in \
			reader_back_to_back) expect='$(BUFFER_FAULT_reader_back_to_back)';; \
			idle_order_reversed) expect='$(BUFFER_FAULT_idle_order_reversed)';; \
			spill_uncounted) expect='$(BUFFER_FAULT_spill_uncounted)';; \
			refill_full_cache) expect='$(BUFFER_FAULT_refill_full_cache)';; \
			walk_after_empty) expect='$(BUFFER_FAULT_walk_after_empty)';; \
			refill_list_inverted) expect='$(BUFFER_FAULT_refill_list_inverted)';; \
			next_in_beat_pair) expect='$(BUFFER_FAULT_next_in_beat_pair)';; \
			*) echo "no expected failure for fault $$name"; exit 1;; \
		esac; \
		rm -rf $$dir && mkdir -p $$dir && cp -r $(ECO2_SRC)/rtl $$dir/; \
		patch -d $$dir -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; \
		(cd $$dir && $(BUFFER_SIM) -F $(abspath $(ECO2_SRC)/tb/unit/buffer_bench.f) -y $(CURDIR)/$$dir/rtl -GNUM_BANKS=4 +test=moves > run.log 2>&1); \
		if grep -q "^PASS$$" $$dir/run.log; then echo "buffer-unit passed with fault $$name"; exit 1; fi; \
		if ! grep -Eq "$$expect" $$dir/run.log; then echo "buffer-unit did not fail its check with fault $$name, see $$dir/run.log"; exit 1; fi; \
		echo "buffer-unit fails with fault $$name: $$(grep -E "$$expect" $$dir/run.log)"; \
		grep -m1 "^FATAL" $$dir/run.log | sed 's/^/  /'; \
	done

# ager unit bench on the grade's ager and on the release's
# The release presents an expiry in the cycle that it expires and the grade's registered pick
# one cycle later, so each run gives the bench its pick latency.
AGER_BENCH := $(abspath grade/unit/ager_tb.sv)
AGER_RUNS := fast:$(BUILD)/fast/src/rtl:1 release:rtl:0
AGER_FAULTS := $(sort $(wildcard grade/unit/faults/ager_*.patch))
AGER_SIM = $(POPPY) sim --seed $(SIM_SEED) --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	--top ager_tb +seed=$(SIM_SEED)

.PHONY: ager-unit ager-unit-faults
ager-unit:
	$(MAKE) --no-print-directory ECO= GRADE=fast grade-sources
	@failed=""; \
	for run in $(AGER_RUNS); do \
		name=$$(echo $$run | cut -d: -f1); source=$$(realpath $$(echo $$run | cut -d: -f2)/pwfr_ager.v); \
		latency=$$(echo $$run | cut -d: -f3); dir=$(BUILD)/unit/ager-$$name; mkdir -p $$dir; \
		echo "ager-unit on $$name ($$source), latency $$latency"; \
		(cd $$dir && $(AGER_SIM) $$source $(AGER_BENCH) +latency=$$latency > run.log 2>&1); status=$$?; \
		grep -E "^(CASE|ERROR|PASS|FAIL)" $$dir/run.log; \
		if [ $$status -ne 0 ] || ! grep -q "^PASS$$" $$dir/run.log; then failed="$$failed $$name"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "ager-unit failed on:$$failed, see $(BUILD)/unit/ager-*/run.log"; exit 1; fi

# each spoiled copy of the grade's ager must fail the bench
ager-unit-faults:
	$(MAKE) --no-print-directory ECO= GRADE=fast grade-sources
	@test -n "$(AGER_FAULTS)" || { echo "no fault patches in grade/unit/faults"; exit 1; }
	@for patch in $(AGER_FAULTS); do \
		name=$$(basename $$patch .patch); name=$${name#ager_}; dir=$(BUILD)/unit/ager-fault-$$name; \
		head -1 $$patch | grep -q "deliberate test bug" || { echo "$$patch does not begin with deliberate test bug"; exit 1; }; \
		rm -rf $$dir && mkdir -p $$dir/rtl && cp $(BUILD)/fast/src/rtl/pwfr_ager.v $$dir/rtl/; \
		patch -d $$dir -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; \
		(cd $$dir && $(AGER_SIM) rtl/pwfr_ager.v $(AGER_BENCH) +latency=1 > run.log 2>&1); \
		if grep -q "^PASS$$" $$dir/run.log; then echo "ager-unit passed with fault $$name"; exit 1; fi; \
		if ! grep -q "^FAIL" $$dir/run.log; then echo "ager-unit did not run with fault $$name, see $$dir/run.log"; exit 1; fi; \
		echo "ager-unit fails with fault $$name: $$(grep '^FAIL' $$dir/run.log)"; \
		grep -E "^CASE .*: FAIL" $$dir/run.log | sed 's/^/  /'; \
		grep -m1 "^ERROR" $$dir/run.log | sed 's/^/  first /'; \
	done

# system bench of the ECO 2 copy on a chosen RTL folder and clk_core period
# ECO2_BENCH_RTL=$(ECO1_SRC)/rtl runs the same bench on release 1.1's writer.
ECO2_BENCH_RTL ?= $(ECO2_SRC)/rtl
ECO2_BENCH_PERIOD ?= 0.941
ECO2_BENCH_TESTS ?= workload resets
ECO2_BENCH_DIR = $(BUILD)/bench/$(subst /,_,$(patsubst $(BUILD)/%,%,$(ECO2_BENCH_RTL)))-$(ECO2_BENCH_PERIOD)
ECO2_BENCH_MODELS = $(abspath $(wildcard $(SIM_DIR)/cells/*.v) $(wildcard $(ECO2_SRC)/tb/sram/*.v))
POPPY_BENCH = $(POPPY) sim --seed $(SIM_SEED) -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS) \
	--build-threads $(SIM_THREADS) --top pwfr_tb

.PHONY: eco2-bench eco2-bench-faults
eco2-bench: $(ECO2_SRC)/patched $(SIM_DIR)/cells/stamp
	@failed=""; \
	for test in $(ECO2_BENCH_TESTS); do \
		dir=$(ECO2_BENCH_DIR)/$$test; mkdir -p $$dir; \
		start=$$(date +%s); \
		$(POPPY_BENCH) $(ECO2_BENCH_MODELS) $(abspath $(wildcard $(ECO2_BENCH_RTL)/*.v) $(ECO2_SRC)/tb/pwfr_tb.sv) \
			+test=$$test +period_ns=$(ECO2_BENCH_PERIOD) > $$dir/run.log 2>&1; \
		echo "$$test at $(ECO2_BENCH_PERIOD) ns on $(ECO2_BENCH_RTL), $$(( $$(date +%s) - start )) s: $$(grep -E '^BENCH' $$dir/run.log)"; \
		grep -E "^(ERROR|gap case|gap windows|FIGURE psn_rx_refused)" $$dir/run.log | sed 's/^/  /'; \
		grep -q "^BENCH PASS" $$dir/run.log || failed="$$failed $$test"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco2-bench failed:$$failed, see $(ECO2_BENCH_DIR)"; exit 1; fi

# each spoiled copy of the patched bench must fail the resets run
ECO2_BENCH_FAULTS := $(sort $(wildcard eco/faults/eco2_tb_*.patch))

eco2-bench-faults: $(ECO2_SRC)/patched $(SIM_DIR)/cells/stamp
	@test -n "$(ECO2_BENCH_FAULTS)" || { echo "no fault patches in eco/faults"; exit 1; }
	@for patch in $(ECO2_BENCH_FAULTS); do \
		name=$$(basename $$patch .patch); dir=$(BUILD)/bench/fault-$$name; \
		head -1 $$patch | grep -q "deliberate test bug" || { echo "$$patch does not begin with deliberate test bug"; exit 1; }; \
		rm -rf $$dir && mkdir -p $$dir/tb && cp $(ECO2_SRC)/tb/pwfr_tb.sv $$dir/tb/; \
		patch -d $$dir -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; \
		$(POPPY_BENCH) $(ECO2_BENCH_MODELS) $(abspath $(wildcard $(ECO2_SRC)/rtl/*.v) $$dir/tb/pwfr_tb.sv) \
			+test=resets +period_ns=$(ECO2_BENCH_PERIOD) > $$dir/run.log 2>&1; \
		if grep -q "^BENCH PASS" $$dir/run.log; then echo "resets run passed with fault $$name"; exit 1; fi; \
		if ! grep -q "^BENCH FAIL" $$dir/run.log; then echo "resets run did not finish with fault $$name, see $$dir/run.log"; exit 1; fi; \
		echo "resets run fails with fault $$name: $$(grep -m1 '^ERROR' $$dir/run.log)"; \
	done

# workload run of the ECO 2 bench with the slot monitor, on a chosen RTL folder and period
# The monitor reads the buffer writer's registers, so it runs on RTL folders only.
ECO2_MONITOR := $(ECO2_SRC)/tb/eco2_slot_monitor.sv
ECO2_MONITOR_DIR = $(ECO2_BENCH_DIR)/monitor
ECO2_MONITOR_LINES := ^(slot monitor|SLOT MONITOR|BENCH|ERROR)
POPPY_MONITOR = $(POPPY_BENCH) --top eco2_slot_monitor

.PHONY: eco2-bench-monitor eco2-bench-monitor-faults
eco2-bench-monitor: $(ECO2_SRC)/patched $(SIM_DIR)/cells/stamp
	@mkdir -p $(ECO2_MONITOR_DIR)
	@start=$$(date +%s); \
	$(POPPY_MONITOR) $(ECO2_BENCH_MODELS) $(abspath $(wildcard $(ECO2_BENCH_RTL)/*.v) $(ECO2_SRC)/tb/pwfr_tb.sv $(ECO2_MONITOR)) \
		+test=workload +period_ns=$(ECO2_BENCH_PERIOD) > $(ECO2_MONITOR_DIR)/run.log 2>&1; status=$$?; \
	echo "workload with the slot monitor at $(ECO2_BENCH_PERIOD) ns on $(ECO2_BENCH_RTL), $$(( $$(date +%s) - start )) s, exit $$status"; \
	grep -E "$(ECO2_MONITOR_LINES)" $(ECO2_MONITOR_DIR)/run.log | sed 's/^/  /'; \
	if [ $$status -ne 0 ] || ! grep -q "^SLOT MONITOR PASS$$" $(ECO2_MONITOR_DIR)/run.log; then \
		echo "eco2-bench-monitor failed, see $(ECO2_MONITOR_DIR)/run.log"; exit 1; fi

# each spoiled copy of the bench's slot model must give a printed slot that the monitor rejects
ECO2_MONITOR_FAULTS := $(sort $(wildcard eco/faults/slot_model_*.patch))

eco2-bench-monitor-faults: $(ECO2_SRC)/patched $(SIM_DIR)/cells/stamp
	@test -n "$(ECO2_MONITOR_FAULTS)" || { echo "no slot model fault patches in eco/faults"; exit 1; }
	@for patch in $(ECO2_MONITOR_FAULTS); do \
		name=$$(basename $$patch .patch); dir=$(BUILD)/bench/fault-$$name; \
		head -1 $$patch | grep -q "deliberate test bug" || { echo "$$patch does not begin with deliberate test bug"; exit 1; }; \
		rm -rf $$dir && mkdir -p $$dir/tb && cp $(ECO2_SRC)/tb/pwfr_tb.sv $(ECO2_MONITOR) $$dir/tb/; \
		patch -d $$dir -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; \
		$(POPPY_MONITOR) $(ECO2_BENCH_MODELS) $(abspath $(wildcard $(ECO2_BENCH_RTL)/*.v) $$dir/tb/pwfr_tb.sv $$dir/tb/eco2_slot_monitor.sv) \
			+test=workload +period_ns=$(ECO2_BENCH_PERIOD) > $$dir/run.log 2>&1; \
		if grep -q "^SLOT MONITOR PASS$$" $$dir/run.log; then echo "slot monitor passed with fault $$name"; exit 1; fi; \
		if ! grep -q "MISMATCH$$" $$dir/run.log; then echo "slot monitor found no printed slot off with fault $$name, see $$dir/run.log"; exit 1; fi; \
		echo "slot monitor fails with fault $$name: $$(grep -c 'MISMATCH$$' $$dir/run.log) printed slots off, $$(grep -m1 '^BENCH' $$dir/run.log)"; \
		grep -m1 "MISMATCH$$" $$dir/run.log | sed 's/^/  first /'; \
		grep "^slot monitor: [0-9]* of" $$dir/run.log | sed 's/^/  /'; \
	done

# unit benches of a grade's patched copy
# Each bench reads the grade's RTL as a library and must print its passing line. The buffer
# bench runs its link-order case and its random traffic here; its slot cases are listed in
# signoff/pending.
UNIT_SRC = $(OUT)/src
UNIT_DIR = $(OUT)/unit
UNIT_RUNS := reassembly_tb:^ALL.PASS$$ rx_buffer_tb:^PASS.fill$$ fragmenter_tb:^PASS.fragmenter_tb \
	fragmenter_chain_tb:^PASS.fragmenter_chain_tb ports_tb:^PASS.ports_tb$$
UNIT_SIM = $(POPPY) sim --seed $(SIM_SEED) --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	+libext+.v +libext+.sv -y $(abspath $(UNIT_SRC)/rtl) -y $(abspath $(UNIT_SRC)/tb/unit) +incdir+$(abspath $(UNIT_SRC)/tb/unit) \
	$(abspath $(wildcard $(UNIT_SRC)/tb/sram/*.v))

.PHONY: unit-benches
unit-benches: $(if $(GRADE),$(OUT)/src/patched)
	@test -n "$(GRADE)" || { echo "unit-benches needs GRADE"; exit 1; }
	@failed=""; \
	for run in $(UNIT_RUNS); do \
		top=$${run%%:*}; expect=$${run#*:}; dir=$(UNIT_DIR)/$$top; mkdir -p $$dir; \
		(cd $$dir && $(UNIT_SIM) --top $$top $(abspath $(UNIT_SRC)/tb/unit)/$$top.sv > run.log 2>&1); \
		echo "$$top: $$(grep -E "$$expect" $$dir/run.log || echo "no passing line, see $$dir/run.log")"; \
		grep -Eq "$$expect" $$dir/run.log || failed="$$failed $$top"; \
	done; \
	for test in link_ahead random; do \
		dir=$(UNIT_DIR)/buffer_tb-$$test; mkdir -p $$dir; \
		(cd $$dir && $(BUFFER_SIM) -F $(abspath $(UNIT_SRC)/tb/unit/buffer_bench.f) -y $(abspath $(UNIT_SRC)/rtl) -GNUM_BANKS=4 +test=$$test > run.log 2>&1); \
		echo "buffer_tb +test=$$test: $$(grep -E '^PASS$$' $$dir/run.log || grep -m1 -E '^(FATAL|ERROR|  miss)' $$dir/run.log || echo "no passing line, see $$dir/run.log")"; \
		grep -q "^PASS$$" $$dir/run.log || failed="$$failed buffer_tb-$$test"; \
	done; \
	AHB_BUILD=$(abspath $(UNIT_DIR)/ahb) sh $(UNIT_SRC)/tb/unit/ahb_run.sh 1 2 || failed="$$failed ahb_tb"; \
	if [ -n "$$failed" ]; then echo "unit-benches failed:$$failed"; exit 1; fi

# the system bench's chain-order case with the monitor of the chain unit's port order
# The monitor reads the chain unit's ports, so it runs on the RTL only.
CHAIN_MONITOR_DIR = $(OUT)/bench/chain-order
chain-order: $(if $(GRADE),$(OUT)/src/patched) $(SIM_DIR)/cells/stamp
	@test -n "$(GRADE)" || { echo "chain-order needs GRADE"; exit 1; }
	@mkdir -p $(CHAIN_MONITOR_DIR)
	@$(POPPY_BENCH) --top chain_order_monitor $(abspath $(wildcard $(SIM_DIR)/cells/*.v) $(wildcard $(UNIT_SRC)/tb/sram/*.v) \
		$(wildcard $(UNIT_SRC)/rtl/*.v) $(UNIT_SRC)/tb/pwfr_tb.sv $(UNIT_SRC)/tb/chain_order_monitor.sv) \
		+test=reclaim_after_links $(POWER_PERIOD) > $(CHAIN_MONITOR_DIR)/run.log 2>&1; status=$$?; \
	grep -E "^(CHAIN ORDER|BENCH)" $(CHAIN_MONITOR_DIR)/run.log; \
	if [ $$status -ne 0 ] || ! grep -q "^CHAIN ORDER PASS" $(CHAIN_MONITOR_DIR)/run.log; then \
		echo "chain-order failed, see $(CHAIN_MONITOR_DIR)/run.log"; exit 1; fi
