ECO_SOURCE = build/eco/source
ECO_PATCHES = eco/rtl.patch eco/tb.patch
ECO_COPIED = rtl sram tb
ECO_CASES = tests/cases/eco

.PHONY: eco-source eco-cases

# the copy is made again when a patch or a base file changes in content, never for a touched date
$(ECO_SOURCE)/inputs.sha: FORCE
	@mkdir -p $(ECO_SOURCE)
	@sha256sum $(ECO_PATCHES) $(sort $(wildcard $(addsuffix /*,$(ECO_COPIED)))) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(ECO_SOURCE)/patched.sha: $(ECO_SOURCE)/inputs.sha
	rm -rf $(addprefix $(ECO_SOURCE)/,$(ECO_COPIED)) $@
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SOURCE) -p1 --batch --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cp $< $@

eco-source: $(ECO_SOURCE)/patched.sha

# base cases under the ECO's end-of-list rule, and the ECO's own
eco-cases:
	python3 model/mqe_cases.py --eco --out $(ECO_CASES)

# metal and via layers whose wiring the ECO changed, against the routed base
.PHONY: eco-layers
eco-layers:
	mkdir -p $(ECO_CHECKS)
	python3 scripts/eco_layers.py --base $(FLOW_RESULTS)/6_final.def --eco $(ECO_RESULTS)/6_final.def \
	  > $(ECO_CHECKS)/layers.txt
	cat $(ECO_CHECKS)/layers.txt
