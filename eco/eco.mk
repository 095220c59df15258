# Release 1.1 by functional ECO

# The thin-wall count is added to the routed release 1.0 top. The RTL and
# testbench changes are patches, applied here to a copy of the sources.
ECO_BUILD := build/karlo_tfm_eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL := $(sort $(wildcard rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv))

.PHONY: eco-src eco-bench eco-coverage eco-mutants

# Patch a copy of the RTL and testbench
eco-src: $(ECO_SRC)/patched
$(ECO_BUILD)/src.hash: FORCE
	@scripts/stamp.sh $@ $(ECO_RTL) tb/karlo_tfm_tb.sv $(ECO_PATCHES)

$(ECO_SRC)/patched: $(ECO_BUILD)/src.hash
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@touch $@

# Function checks of the ECO top
eco-bench: eco-src
	$(SIGNOFF) run signoff/karlo_tfm_eco.toml -j $(JOBS) --only lock,design,bench --out build/signoff/eco-bench

eco-coverage: eco-src
	$(SIGNOFF) run signoff/karlo_tfm_eco.toml -j $(JOBS) --only coverage --out build/signoff/eco-coverage

eco-mutants: eco-src
	$(SIGNOFF) run signoff/karlo_tfm_eco.toml -j $(JOBS) --only mutants --out build/signoff/eco-mutants

-include eco/checks.mk
