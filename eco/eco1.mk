# First functional ECO on release 1.0: the quiet time of 1,024 cycles and ID
# 0xB1C0_0101, made in metal from the spare cells

ECO1_DIR := $(BUILD)/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := eco/rtl.patch eco/bench.patch
ECO1_CONFIG := signoff/bih_eco1.toml

# Patched sources
# A copy of the frozen RTL and bench with the ECO's patches applied. The
# frozen files themselves stay as release 1.0 has them.
ECO1_SOURCES := $(ECO1_SRC)/done

.PHONY: eco1-src
eco1-src: $(ECO1_SOURCES)

$(ECO1_SOURCES): $$(call stamp,eco1-src,,rtl tb $(ECO1_PATCHES))
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SRC) < $$patch; done
	cp $< $@

# Bench on the patched RTL, and the patched bench on the frozen RTL, where
# the ECO's own cases must fail
.PHONY: eco1-bench eco1-bench-fails
eco1-bench: $(ECO1_SOURCES)
	signoff run $(ECO1_CONFIG) --only design,bench --out $(BUILD)/signoff-eco1-bench

eco1-bench-fails: $(ECO1_SOURCES)
	sed 's|"build/eco1/src/rtl/|"rtl/|' eco/bih_eco1.json > $(ECO1_DIR)/frozen_rtl.json
	signoff run $(ECO1_CONFIG) --only bench -D design=$(ECO1_DIR)/frozen_rtl.json \
	    --out $(BUILD)/signoff-eco1-bench-fails > $(ECO1_DIR)/bench_fails.log 2>&1 || true
	scripts/eco_bench_fails.py $(BUILD)/signoff-eco1-bench-fails/report.json
