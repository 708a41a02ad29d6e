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
# the ECO's own run must fail. The run stops at its first failed check, the
# ID, so a second copy of the frozen RTL with only the ID changed shows the
# quiet-time cases failing too.
.PHONY: eco1-bench eco1-bench-fails
eco1-bench: $(ECO1_SOURCES)
	signoff run $(ECO1_CONFIG) --only design,bench --out $(BUILD)/signoff-eco1-bench

ECO1_ID_ONLY := $(ECO1_DIR)/id_only

eco1-bench-fails: $(ECO1_SOURCES)
	sed 's|"build/eco1/src/rtl/|"rtl/|' eco/bih_eco1.json > $(ECO1_DIR)/frozen_rtl.json
	signoff run $(ECO1_CONFIG) --only bench -D design=$(ECO1_DIR)/frozen_rtl.json \
	    --out $(BUILD)/signoff-eco1-bench-fails > $(ECO1_DIR)/bench_fails.log 2>&1 || true
	scripts/eco_bench_fails.py $(BUILD)/signoff-eco1-bench-fails/report.json --says "read of 0000 gave b1c00100"
	rm -rf $(ECO1_ID_ONLY) && mkdir -p $(ECO1_ID_ONLY)
	cp -r rtl $(ECO1_ID_ONLY)/
	sed -i "s/32'hB1C0_0100/32'hB1C0_0101/" $(ECO1_ID_ONLY)/rtl/bih_regs.sv
	sed 's|"build/eco1/src/rtl/|"$(ECO1_ID_ONLY)/rtl/|' eco/bih_eco1.json > $(ECO1_ID_ONLY).json
	signoff run $(ECO1_CONFIG) --only bench -D design=$(ECO1_ID_ONLY).json \
	    --out $(BUILD)/signoff-eco1-bench-fails-id > $(ECO1_DIR)/bench_fails_id.log 2>&1 || true
	scripts/eco_bench_fails.py $(BUILD)/signoff-eco1-bench-fails-id/report.json --says "snoop issued during the quiet time"

# Resynthesis of the patched RTL, the reference of the equivalence checks
ECO1_SYNTH_DIR := $(ECO1_DIR)/synth
ECO1_SYNTH_NETLIST := $(ECO1_SYNTH_DIR)/bih.v

.PHONY: eco1-synth
eco1-synth: $(ECO1_SYNTH_NETLIST)

$(ECO1_SYNTH_NETLIST): $(ECO1_SOURCES) $(SDC_FUNC) tools/synth.tcl $(PLATFORM_DONE)
	rm -rf $(ECO1_SYNTH_DIR).new
	mkdir -p $(ECO1_SYNTH_DIR).new/source
	cd $(ECO1_SRC) && cp --parents $(RTL) $(abspath $(ECO1_SYNTH_DIR)).new/source
	$(call synth_run,$(ECO1_SYNTH_DIR).new,$(SDC_FUNC),$(addprefix $(ECO1_SYNTH_DIR).new/source/,$(RTL))) \
	    > $(ECO1_SYNTH_DIR).new/synth.log 2>&1 || { tail -20 $(ECO1_SYNTH_DIR).new/synth.log; exit 1; }
	rm -rf $(ECO1_SYNTH_DIR) && mv $(ECO1_SYNTH_DIR).new $(ECO1_SYNTH_DIR)

# The ECO on release 1.0's final database, after its timing ECO
# It writes the fill stage of a flow folder of its own, from which the
# flow's final report and GDS stages run, as for the timing ECO.
ECO1_FLOW := $(abspath $(ECO1_DIR))/flow
ECO1_RESULTS := $(ECO1_FLOW)/results
ORFS_ECO1 = $(call orfs_in,$(ECO1_FLOW))

$(ECO1_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_final.odb eco/eco1.tcl
	mkdir -p $(ECO1_RESULTS)
	$(ORFS_ECO1) run RUN_SCRIPT=$(abspath eco/eco1.tcl) RUN_LOG_NAME_STEM=eco1 ECO_SOURCE_DIR=$(ECO_RESULTS)
	grep -h "FLW-09[67][09]" $(ECO1_FLOW)/logs/eco1.log

$(ECO1_RESULTS)/6_final.odb: $(ECO1_RESULTS)/6_1_fill.odb
	cp $(ECO1_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_final.sdc
	$(ORFS_ECO1) do-6_report

$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/6_final.odb
	$(ORFS_ECO1) do-gds

.PHONY: eco1
eco1: $(ECO1_RESULTS)/6_final.gds $(ECO1_SYNTH_NETLIST)

# Equivalence of the ECO's netlist with the patched RTL
# The checker's copy of the netlist gives the spare flop the name of the
# register that it now is. Without that, the search found no partner for it
# and ended without an answer after 26 minutes; with it, the proof took two.
ECO1_EQ_DIR := $(ECO1_DIR)/eq
ECO1_NEW_REGISTER := u_snoop.quiet_count[9]$$_SDFF_PP0_

.PHONY: eco1-eqcheck
eco1-eqcheck: $(ECO1_EQ_DIR)/pass

$(ECO1_EQ_DIR)/pass: $(ECO1_RESULTS)/6_final.odb $(ECO1_SYNTH_NETLIST) tools/eqcheck_job.yaml
	rm -rf $(ECO1_EQ_DIR) && mkdir -p $(ECO1_EQ_DIR)/in
	$(call reference_run,$(ECO1_EQ_DIR)/in/reference.v,$(addprefix $(ECO1_SYNTH_DIR)/source/,$(RTL))) \
	    > $(ECO1_EQ_DIR)/reference.log 2>&1 || { tail -20 $(ECO1_EQ_DIR)/reference.log; exit 1; }
	scripts/drop_output_port.py $(ECO1_RESULTS)/6_final.v $(ECO1_EQ_DIR)/in/netlist.v --top $(TOP) \
	    $(addprefix --port ,$(EQUIVALENCE_DROPPED_PORTS))
	python3 -c 'import sys; path, old, new = sys.argv[1:]; text = open(path).read(); \
	    assert text.count(f" {old} (") == 1, f"no instance {old}"; \
	    open(path, "w").write(text.replace(f" {old} (", f" \\{new} ("))' $(ECO1_EQ_DIR)/in/netlist.v \
	    $$(awk '$$2 ~ /_sdfhx1_/ { print $$2 }' $(ECO1_FLOW)/reports/eco1_spares.txt) '$(ECO1_NEW_REGISTER)'
	cp -r $(ECO1_SYNTH_DIR)/stages $(ECO1_EQ_DIR)/in/stages
	$(call equivalence_job,tools/eqcheck_job.yaml,$(ECO1_EQ_DIR)/job.yaml)
	$(call equivalence_run,$(ECO1_EQ_DIR)) > $(abspath $(ECO1_EQ_DIR))/run.log 2>&1 \
	    || { tail -5 $(abspath $(ECO1_EQ_DIR))/run.log; exit 1; }
	grep -h 'Verdict' $(ECO1_EQ_DIR)/run.log
	touch $@

# Hand-off views of the ECO, written by the release's own view rules from
# the ECO's final database. No pin or obstruction changes, so the LEF must
# equal release 1.0's committed one.
ECO1_VIEW_DIR := $(abspath $(ECO1_DIR))/views

.PHONY: eco1-views eco1-views-update
eco1-views: $(ECO1_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory views FINAL_RESULTS=$(ECO1_RESULTS) VIEW_DIR=$(ECO1_VIEW_DIR)
	cmp views/bih.lef $(ECO1_VIEW_DIR)/bih.lef

eco1-views-update: eco1-views
	mkdir -p views/eco1
	cp $(ECO1_VIEW_DIR)/bih.lef $(ECO1_VIEW_DIR)/bih_*.lib $(ECO1_VIEW_DIR)/bih_*.sdc views/eco1/
	rm -f views/eco1/bad_*

# Own checks on the ECO's netlist and layout
ECO1_NETLIST := $(ECO1_RESULTS)/6_final.v
ECO1_CHECKS_DIR := $(ECO1_DIR)/checks

.PHONY: eco1-checks
eco1-checks: $(ECO1_RESULTS)/6_final.gds $(ECO1_SYNTH_NETLIST)
	mkdir -p $(ECO1_CHECKS_DIR)
	scripts/check_withdrawn.py $(ECO1_SYNTH_NETLIST) $(ECO1_NETLIST) $(ECO1_RESULTS)/6_final.def \
	    $(ECO1_RESULTS)/6_final.odb
	! ls $(PLATFORM_DIR)/*/*fakeram_256x64* $(PLATFORM_DIR)/*/*/*fakeram_256x64* 2>/dev/null
	scripts/check_vt_share.py --max-percent 25 $(ECO1_SYNTH_NETLIST) $(ECO1_NETLIST)
	scripts/scan_shift.py $(ECO1_NETLIST) --report $(ECO1_FLOW)/reports/scan_chains.txt \
	    --simulator $(GATE_SIM) --out $(ECO1_CHECKS_DIR)/scan_shift
	scripts/reset_x.py $(ECO1_SYNTH_NETLIST) $(ECO1_NETLIST) --simulator $(GATE_SIM) \
	    --out $(ECO1_CHECKS_DIR)/reset_x
	$(call CLOCK_GATING,$(ECO1_NETLIST)) --report $(ECO1_CHECKS_DIR)/clock_gating.txt
	$(call bump_sources,$(ECO1_RESULTS)/6_final.def) -o $(ECO1_CHECKS_DIR)/bumps.toml
	diff $(BUMP_SOURCES) $(ECO1_CHECKS_DIR)/bumps.toml

# Whole sign-off of the ECO, then the own checks
.PHONY: eco1-signoff
eco1-signoff: eco1 eco1-views
	signoff run $(ECO1_CONFIG) $(SIGNOFF_ARGS) || status=$$?; \
	    $(MAKE) eco1-checks; exit $${status:-0}

# What CI runs of the ECO: the lock, and the patched bench on the patched RTL
.PHONY: eco1-ci
eco1-ci: $(ECO1_SOURCES)
	signoff run $(ECO1_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-eco1-ci
