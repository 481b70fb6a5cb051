# ============================================================================
# model.mk : protocol model checks with rumur
# ============================================================================

MODEL_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD   ?= build/model
MODEL_NAMES   := llr_link llr_link_restart llr_tx_pipe
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300
MODEL_KBYTES  ?= 8000000
RUMUR         ?= rumur
MODEL_CC      ?= cc

# llr_link_restart is llr_link with a second reset and a data flit from end
# 1, on channels that hold one flit each way. Both together exceed the run
# limits at the full sizes.
RESTART_SIZES := s/^\(  CHAN_DEPTH   : \)2;/\11;/;s/^\(  MAX_RESETS   : \)1;/\12;/;s/^\(  RETURN_FLITS : \)0;/\11;/

.PHONY: model model-original model-counterexamples

# ------------------------------------------------------------- check loop --
# $(1) is the suffix of the generated files, $(2) a sed script applied to
# each model. A verifier passes only when it exits 0 and prints its own
# "No error found" line, so a crash, a time-out or a truncated log fails.
# The address-space limit keeps a runaway state space within the machine's memory.

define model_check
	@mkdir -p $(MODEL_BUILD)
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  base=$(MODEL_BUILD)/$${name}$(1); \
	  source=$$name; sizes=; \
	  if [ $$name = llr_link_restart ]; then source=llr_link; sizes='$(RESTART_SIZES)'; fi; \
	  sed -e "$$sizes" -e '$(2)' $(MODEL_DIR)/$$source.m > $$base.m \
	  && { [ -z "$$sizes" ] || [ $$(grep -c -E '^  (CHAN_DEPTH   : 1|MAX_RESETS   : 2|RETURN_FLITS : 1);' $$base.m) -eq 3 ]; } \
	  && $(RUMUR) --quiet --threads $(MODEL_THREADS) --output $$base.c $$base.m \
	  && $(MODEL_CC) -O2 -mcx16 -o $$base $$base.c -lpthread; \
	  if [ $$? -ne 0 ]; then \
	    echo "MODEL $${name}$(1): FAIL (sizes, generation or compile)"; status=1; continue; \
	  fi; \
	  ( ulimit -v $(MODEL_KBYTES); timeout $(MODEL_SECONDS) $$base ) > $$base.log 2>&1; \
	  rc=$$?; \
	  summary=$$(grep -E '[0-9]+ states, [0-9]+ rules fired' $$base.log | tail -1 | sed 's/^[[:space:]]*//'); \
	  if [ $$rc -eq 0 ] && grep -q 'No error found' $$base.log; then \
	    echo "MODEL $${name}$(1): PASS $$summary"; \
	  else \
	    if [ $$rc -eq 124 ]; then why="did not finish in $(MODEL_SECONDS) s"; \
	    else why=$$(grep -m1 -A2 'error trace for' $$base.log | tail -1 | sed 's/^[[:space:]]*//'); \
	      [ -n "$$why" ] || why=$$(grep -m1 -E 'violated|not hit' $$base.log | sed 's/^[[:space:]]*//'); fi; \
	    echo "MODEL $${name}$(1): FAIL $$why $$summary (log $$base.log)"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
endef

# ---------------------------------------------------------------- targets --
# model checks the rules as the specification states them. model-original
# switches every rule option off, which gives the earlier rules, and is
# expected to fail with their counterexamples.

model:
	$(call model_check,,)

model-original:
	$(call model_check,_original,s/^\(  [A-Z_]* *: *\)true;$$/\1false;/)

# -------------------------------------------------------- counterexamples --
# Each case switches one rule option off in the one model that reaches its
# counterexample, and passes only when that verifier stops on an invariant,
# an assertion or a liveness property. A pass, a deadlock, a crash, a
# time-out or a failed build fails the case.

COUNTER_CASES := RESET_GUARD:llr_link \
                 RESTART_WITHDRAWS_READY:llr_link_restart \
                 INIT_QUIET_WITHDRAWS_READY:llr_link_restart \
                 HOLD_REPLAY_DATA:llr_tx_pipe \
                 END_AT_FRAMER:llr_tx_pipe

model-counterexamples:
	@mkdir -p $(MODEL_BUILD)
	@status=0; \
	for case in $(COUNTER_CASES); do \
	  option=$${case%%:*}; name=$${case#*:}; \
	  base=$(MODEL_BUILD)/$${name}_without_$$option; \
	  source=$$name; sizes=; \
	  if [ $$name = llr_link_restart ]; then source=llr_link; sizes='$(RESTART_SIZES)'; fi; \
	  [ $$(grep -c -E "^  $$option *: *true;$$" $(MODEL_DIR)/$$source.m) -eq 1 ] \
	  && sed -e "$$sizes" -e "s/^\(  $$option *: *\)true;$$/\1false;/" $(MODEL_DIR)/$$source.m > $$base.m \
	  && [ $$(grep -c -E "^  $$option *: *false;$$" $$base.m) -eq 1 ] \
	  && { [ -z "$$sizes" ] || [ $$(grep -c -E '^  (CHAN_DEPTH   : 1|MAX_RESETS   : 2|RETURN_FLITS : 1);' $$base.m) -eq 3 ]; } \
	  && $(RUMUR) --quiet --threads $(MODEL_THREADS) --output $$base.c $$base.m \
	  && $(MODEL_CC) -O2 -mcx16 -o $$base $$base.c -lpthread; \
	  if [ $$? -ne 0 ]; then \
	    echo "COUNTEREXAMPLE $$option off, $$name: FAIL (option, sizes, generation or compile)"; status=1; continue; \
	  fi; \
	  ( ulimit -v $(MODEL_KBYTES); timeout $(MODEL_SECONDS) $$base ) > $$base.log 2>&1; \
	  rc=$$?; \
	  states=$$(grep -E '[0-9]+ states, [0-9]+ rules fired' $$base.log | tail -1 | sed 's/^[[:space:]]*\([0-9]*\) states.*/\1/'); \
	  property=$$(grep -m1 -E '^[[:space:]]*(invariant ".*" failed|Assertion failed: |liveness property ".*" violated)' $$base.log \
	    | sed -e 's/^[[:space:]]*//' -e 's/^Assertion failed: [^ ]*: \(.*\)$$/assertion "\1" failed/' -e 's/:$$//'); \
	  if [ $$rc -ne 0 ] && [ $$rc -ne 124 ] && [ -n "$$property" ] && grep -q 'error(s) found' $$base.log; then \
	    echo "COUNTEREXAMPLE $$option off, $$name: $$property after $$states states"; \
	  else \
	    if [ $$rc -eq 0 ]; then why="no error found"; \
	    elif [ $$rc -eq 124 ]; then why="did not finish in $(MODEL_SECONDS) s"; \
	    else why="stopped without a failed property, exit status $$rc"; fi; \
	    echo "COUNTEREXAMPLE $$option off, $$name: FAIL $$why (log $$base.log)"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
