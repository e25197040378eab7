# FLAT_SOURCE = signoff times the sign-off runs' layouts and extractions in place of the layout flows' results
FLAT_SOURCE ?= flow
FLAT_ROOT = build/mqe8/flat
FLAT_OUT = $(FLAT_ROOT)/$(FLAT_SOURCE)
FLAT_TIMER ?= sta
FLAT_THREADS ?= 4
FLAT_MODES = func shift
FLAT_CORNERS = SS TT FF
FLAT_LANES = 0 1 2 3 4 5 6 7
FLAT_BLOCK_INSTANCES = $(foreach lane,$(FLAT_LANES),g_lane[$(lane)].u_chain)

# In a parasitics path, % stands for the corner. The layout flows extract once for every corner.
ifeq ($(FLAT_SOURCE),flow)
FLAT_TOP_NETLIST ?= $(TOP8_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(TOP8_RESULTS)/6_final.spef
FLAT_BLOCK_NETLIST ?= $(BLOCK_RESULTS)/6_final.v
FLAT_BLOCK_SPEF ?= $(BLOCK_RESULTS)/6_final.spef
else ifeq ($(FLAT_SOURCE),signoff)
FLAT_TOP_NETLIST ?= $(SIGNOFF_OUT)/mqe8/layout/final.v
FLAT_TOP_SPEF ?= $(SIGNOFF_OUT)/mqe8/parasitics/%.spef
FLAT_BLOCK_NETLIST ?= $(SIGNOFF_OUT)/mqe_chain_walker/layout/final.v
FLAT_BLOCK_SPEF ?= $(SIGNOFF_OUT)/mqe_chain_walker/parasitics/%.spef
else
$(error FLAT_SOURCE is flow or signoff, not $(FLAT_SOURCE))
endif

# register libraries without the clock gates' condition on the arc from CLK to GCLK
# Under that condition OpenSTA passes no edge through a gate whose ENA or SE is held at 1, and leaves its
# registers untimed in shift mode. The copy must have found and removed it.
FLAT_SEQ_DIR = $(FLAT_ROOT)/liberty
FLAT_SEQ_LIBS = $(patsubst $(PLATFORM_DIR)/lib/NLDM/%,$(FLAT_SEQ_DIR)/%, \
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_*LVT_*_nldm_2*.lib))
FLAT_GATE_CONDITION = when : "(ENA) + (!ENA \* SE)";

$(FLAT_SEQ_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	mkdir -p $(dir $@)
	grep -q '$(FLAT_GATE_CONDITION)' $<
	sed 's/$(FLAT_GATE_CONDITION)//' $< > $@.part
	! grep -q '$(FLAT_GATE_CONDITION)' $@.part
	mv $@.part $@

# one session: flat_session MODE,CORNER,OUT,INSTANCES
flat_session = PLATFORM_DIR=$(PLATFORM_DIR) MQE_GRADE=standard FLAT_MODE=$(1) FLAT_CORNER=$(2) \
	FLAT_SDC=constraints/mqe_$(1).sdc FLAT_SEQ_DIR=$(FLAT_SEQ_DIR) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(subst %,$(2),$(FLAT_TOP_SPEF)) \
	FLAT_BLOCK_NETLIST=$(FLAT_BLOCK_NETLIST) FLAT_BLOCK_SPEF=$(subst %,$(2),$(FLAT_BLOCK_SPEF)) \
	FLAT_BLOCK_INSTANCES="$(4)" FLAT_SUMMARY=$(3)/flat_$(1)_$(2).txt \
	$(FLAT_TIMER) -no_splash -threads $(FLAT_THREADS) -exit flow/flat_timing.tcl > $(3)/flat_$(1)_$(2).log 2>&1
flat_check = python3 scripts/check_flat_timing.py --summaries $(1) --pending $(2) --design mqe8 \
	--block-instances $(words $(FLAT_LANES))

.PHONY: flat-timing flat-timing-bad

# A session that stops leaves no summary, which the check then fails, so every session runs.
flat-timing: $(FLAT_SEQ_LIBS)
	mkdir -p $(FLAT_OUT)
	rm -f $(FLAT_OUT)/flat_*
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    $(call flat_session,$${mode},$${corner},$(FLAT_OUT),$(FLAT_BLOCK_INSTANCES)) \
	      || tail -n 5 $(FLAT_OUT)/flat_$${mode}_$${corner}.log; \
	  done; \
	done
	status=0; $(call flat_check,$(FLAT_OUT),signoff/pending) > $(FLAT_OUT)/check.txt || status=1; \
	cat $(FLAT_OUT)/check.txt; exit $$status

FLAT_BAD = $(FLAT_ROOT)/bad

# the top with the first instance's parasitics left out, and a summary with negative setup slack
flat-timing-bad: $(FLAT_SEQ_LIBS)
	rm -rf $(FLAT_BAD)
	mkdir -p $(FLAT_BAD)/missing $(FLAT_BAD)/slack
	! $(call flat_session,func,SS,$(FLAT_BAD)/missing,$(wordlist 2,$(words $(FLAT_LANES)),$(FLAT_BLOCK_INSTANCES)))
	grep -q "g_lane\[0\].u_chain is an instance of mqe_chain_walker and has no parasitics" \
	  $(FLAT_BAD)/missing/flat_func_SS.log
	! $(call flat_check,$(FLAT_BAD)/missing,signoff/pending) > $(FLAT_BAD)/missing/check.txt
	grep -q "^FAIL flat timing, func at SS: no summary" $(FLAT_BAD)/missing/check.txt
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    { echo "FLAT corner $$corner"; echo "FLAT mode $$mode"; echo "FLAT block_instances $(words $(FLAT_LANES))"; \
	      echo "FLAT unannotated_drivers 0"; echo "FLAT partially_annotated_drivers 0"; \
	      echo "FLAT unconstrained_endpoints 0"; \
	      for kind in setup hold; do \
	        echo "FLAT $${kind}_worst_ps 12.0 u_a/q_reg/QN u_b/d_reg/D"; echo "FLAT $${kind}_tns_ps 0.0"; \
	        echo "FLAT $${kind}_into_block_ps 20.0 u_a/q_reg/QN g_lane[0].u_chain/d_reg/D"; \
	        echo "FLAT $${kind}_out_of_block_ps 30.0 g_lane[0].u_chain/q_reg/QN u_b/d_reg/D"; \
	      done; } > $(FLAT_BAD)/slack/flat_$${mode}_$$corner.txt; \
	  done; \
	done
	sed -i -e 's|^FLAT setup_worst_ps .*|FLAT setup_worst_ps -14.5 u_a/q_reg/QN u_b/d_reg/D|' \
	  -e 's|^FLAT setup_tns_ps .*|FLAT setup_tns_ps -14.5|' $(FLAT_BAD)/slack/flat_shift_SS.txt
	touch $(FLAT_BAD)/slack/pending
	! $(call flat_check,$(FLAT_BAD)/slack,$(FLAT_BAD)/slack/pending) > $(FLAT_BAD)/slack/check.txt
	grep -q "^FAIL setup slack, worst path, shift at SS: -14.5 ps" $(FLAT_BAD)/slack/check.txt
	test $$(grep -c "^FAIL" $(FLAT_BAD)/slack/check.txt) -eq 2
	echo "mqe8_flat_setup_shift -14.5 ps" > $(FLAT_BAD)/slack/pending
	$(call flat_check,$(FLAT_BAD)/slack,$(FLAT_BAD)/slack/pending) > $(FLAT_BAD)/slack/check_pending.txt
	grep -q "^PENDING setup slack, worst path, shift at SS: -14.5 ps" $(FLAT_BAD)/slack/check_pending.txt
