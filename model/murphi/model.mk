MODEL_SRC := model/murphi
MODEL_OUT := $(BUILD)/murphi
MODEL_THREADS := 2
MODEL_CC := cc -O2 -mcx16

# configuration: model file and constants set for the run
MODEL_RUNS := messages_one_pw messages_two_pw messages_lap pipeline_context pipeline_buffer
MODEL_NAIVE := naive_nobuf_wait gap_closer_drop naive_window_drop naive_context_forward \
               naive_row1_slot

messages_one_pw_FILE := reassembly_messages
messages_one_pw_SET := NPW=1 NCTX=1
messages_two_pw_FILE := reassembly_messages
messages_two_pw_SET := MAXFRAG=2 MAXLEN=1 NCELL=3 RESERVE=1 ERRORS=false RUNTS=false FRAG_PWS=1 \
                       GAP_CLOSER_CHECK=true
messages_lap_FILE := reassembly_messages
messages_lap_SET := $(messages_one_pw_SET) LAP_BOUND=false
pipeline_context_FILE := buffer_pipeline
pipeline_context_SET := BUFFER_PART=false
pipeline_buffer_FILE := buffer_pipeline
pipeline_buffer_SET := CONTEXT_PART=false NCTX=1

naive_nobuf_wait_FILE := reassembly_messages
naive_nobuf_wait_SET := $(messages_one_pw_SET) RESERVE=0 NOBUF_DROP=false
gap_closer_drop_FILE := reassembly_messages
gap_closer_drop_SET := $(messages_two_pw_SET) FRAGMENT_RESERVE=false
naive_window_drop_FILE := reassembly_messages
naive_window_drop_SET := $(messages_lap_SET) FAR_ENDS_CONTEXT=false
naive_context_forward_FILE := buffer_pipeline
naive_context_forward_SET := $(pipeline_context_SET) FORWARD_WRITE_AT_READ=false
naive_row1_slot_FILE := buffer_pipeline
naive_row1_slot_SET := $(pipeline_buffer_SET) ROW1_IN_OWN_SLOT=false

.PHONY: model model-naive model-tool

model-tool:
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur not found (install it with .ci/install-model.sh)" >&2; exit 1; }

# every setting must change the model, so a renamed constant cannot slip by
define model_variant
$(MODEL_OUT)/$(1).m: $(MODEL_SRC)/$($(1)_FILE).m $(MODEL_SRC)/model.mk
	@mkdir -p $(MODEL_OUT)
	cp $$< $$@
	@for kv in $($(1)_SET); do \
	  name=$$$${kv%%=*}; value=$$$${kv#*=}; \
	  cp $$@ $$@.prev; \
	  sed -i "s/^  $$$$name: .*;/  $$$$name: $$$$value;/" $$@; \
	  if cmp -s $$@ $$@.prev; then echo "model: setting $$$$kv does not apply" >&2; exit 1; fi; \
	done; rm -f $$@.prev

$(MODEL_OUT)/$(1): $(MODEL_OUT)/$(1).m | model-tool
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $$@.c $$<
	$(MODEL_CC) -o $$@ $$@.c -lpthread
endef

$(foreach run,$(MODEL_RUNS) $(MODEL_NAIVE),$(eval $(call model_variant,$(run))))

model: $(addprefix $(MODEL_OUT)/,$(MODEL_RUNS))
	@for run in $(MODEL_RUNS); do \
	  echo "model: $$run"; \
	  start=$$(date +%s); \
	  $(MODEL_OUT)/$$run > $(MODEL_OUT)/$$run.log 2>&1; \
	  status=$$?; \
	  grep -E "states, .* rules fired" $(MODEL_OUT)/$$run.log; \
	  echo "model: $$run $$(( $$(date +%s) - start )) s wall"; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_OUT)/$$run.log; then \
	    echo "model: $$run FAILED, see $(MODEL_OUT)/$$run.log" >&2; exit 1; \
	  fi; \
	done

# each naive variant must fail, which shows that the checks bite
model-naive: $(addprefix $(MODEL_OUT)/,$(MODEL_NAIVE))
	@for run in $(MODEL_NAIVE); do \
	  echo "model: $$run"; \
	  $(MODEL_OUT)/$$run > $(MODEL_OUT)/$$run.log 2>&1; \
	  grep -A2 "error trace for the error" $(MODEL_OUT)/$$run.log | sed -n 3p; \
	  if grep -q "No error found" $(MODEL_OUT)/$$run.log; then \
	    echo "model: $$run passed but must fail" >&2; exit 1; \
	  fi; \
	done
