# bih: back-invalidate handler block, and bih64, its 64-entry derivative

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.SECONDEXPANSION:
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

FLOW_HOME ?= /opt/orfs/flow

# The design that the targets build: bih, or bih64 (make DESIGN=bih64 ...).
# Each has a build folder of its own under build/.
DESIGN ?= bih
DESIGNS := bih bih64
export DESIGN
ifeq ($(filter $(DESIGN),$(DESIGNS)),)
$(error DESIGN must be one of $(DESIGNS))
endif
BUILD := build/$(DESIGN)
DESIGN_JSON := $(if $(filter bih,$(DESIGN)),design.json,designs/$(DESIGN).json)
from_design = $(shell python3 -c 'import json, sys; design = json.load(sys.stdin); print(*$(1))' < $(DESIGN_JSON))
TOP := $(call from_design,[design["top"]])
RTL := $(call from_design,design["files"])
CLOCK_PORTS := $(call from_design,[clock["port"] for clock in design["clocks"]])
SDC_FUNC := constraints/bih_func.sdc
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_LIMITS := signoff/$(DESIGN).limits.toml

# The platform's list, and the flops that have no scan twin (DFFHQx4, and the
# one with asynchronous set and reset). Scan flops and clock gates come only
# from the scan step and the RTL.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFASRHQNx1_ASAP7*
export DONT_USE_CELLS

# content stamps: $(call stamp,NAME,WORDS,FILES) names a file that changes only with the contents
stamp = $(shell scripts/content_stamp.sh $(BUILD)/stamps/$(1) "$(2)" $(3))

include tools/tools.mk

# platform copy without the withdrawn SRAM shape, shared by both designs
PLATFORM_DIR := $(abspath build)/platform/asap7
export PLATFORM_DIR
PLATFORM_DONE := $(PLATFORM_DIR).done
LIBERTY_DIR = $(realpath $(PLATFORM_DIR))/lib/NLDM
MACROS := fakeram7_256x32 fakeram7_128x64 fakeregfile_32x46

.PHONY: platform
platform: $(PLATFORM_DONE)

$(PLATFORM_DONE): $$(shell scripts/content_stamp.sh build/stamps/platform "" scripts/setup_platform.sh $(FLOW_HOME)/platforms/asap7)
	mkdir -p build/platform
	scripts/setup_platform.sh $(FLOW_HOME)/platforms/asap7 $(PLATFORM_DIR) > build/platform/setup.log
	cp $< $@

# synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_INPUTS = $(RTL) $(SDC_FUNC) tools/synth.tcl
# Synthesis and the equivalence reference read one copy of the RTL, taken
# when synthesis starts. The results replace the old ones only when whole.
SYNTH_RTL = $(addprefix $(SYNTH_DIR)/source/,$(RTL))

.PHONY: synth
synth: $(SYNTH_NETLIST) $(SYNTH_DIR)/cells.txt

$(SYNTH_NETLIST): $$(call stamp,synth,$(call synth_run,,,) $(RTL),$(SYNTH_INPUTS)) $(PLATFORM_DONE)
	rm -rf $(SYNTH_DIR).new
	mkdir -p $(SYNTH_DIR).new/source
	cp --parents $(RTL) $(SYNTH_DIR).new/source
	$(call synth_run,$(SYNTH_DIR).new,$(SDC_FUNC),$(addprefix $(SYNTH_DIR).new/source/,$(RTL))) \
	    > $(SYNTH_DIR).new/synth.log 2>&1 || { tail -20 $(SYNTH_DIR).new/synth.log; exit 1; }
	rm -rf $(SYNTH_DIR) && mv $(SYNTH_DIR).new $(SYNTH_DIR)
	grep -E 'FLOW-04[0-2]|Warning' $(SYNTH_DIR)/synth.log || true

$(SYNTH_DIR)/cells.txt: $(SYNTH_NETLIST)
	scripts/netlist_cells.py $< > $@
	scripts/netlist_cells.py --modules $(SYNTH_DIR)/reports/$(TOP)_modules.v | sed -n '/^module/,$$p' >> $@
	cat $@

# layout stages, which give PLACED_DEF and PLACED_NETLIST
-include flow/flow.mk

# reference model
.PHONY: model
model:
	$(MAKE) -C model

# testbench on the RTL
.PHONY: bench
bench:
	signoff run $(SIGNOFF_CONFIG) --only design,bench --out $(BUILD)/signoff-bench

# equivalence of the flow's last netlist with the RTL
EQ_DIR := $(BUILD)/eq
EQ_NETLIST ?= $(or $(PLACED_NETLIST),$(SYNTH_NETLIST))
EQUIVALENCE_DROPPED_PORTS := scan_out
EQUIVALENCE_BOX_LIBS = $(LIBERTY_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	$(foreach macro,$(MACROS),$(LIBERTY_DIR)/$(macro).lib)
EQUIVALENCE_LIBS = $(foreach vt,RVT LVT SLVT,$(addprefix $(LIBERTY_DIR)/,\
	asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)) $(foreach macro,$(MACROS),$(LIBERTY_DIR)/$(macro).lib)

.PHONY: equivalence
equivalence: $(EQ_DIR)/pass

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level down.
$(EQ_DIR)/pass: $(EQ_NETLIST) $(SYNTH_NETLIST) $$(call stamp,eq,$(EQ_NETLIST),$(EQUIVALENCE_JOB) scripts/drop_output_port.py)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(call reference_run,$(EQ_DIR)/in/reference.v,$(SYNTH_RTL)) > $(EQ_DIR)/reference.log 2>&1 \
	    || { tail -20 $(EQ_DIR)/reference.log; exit 1; }
	scripts/drop_output_port.py $(EQ_NETLIST) $(EQ_DIR)/in/netlist.v --top $(TOP) \
	    $(addprefix --port ,$(EQUIVALENCE_DROPPED_PORTS))
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	$(call equivalence_job,$(EQUIVALENCE_JOB),$(EQ_DIR)/job.yaml)
	$(call equivalence_run,$(EQ_DIR)) > $(abspath $(EQ_DIR))/run.log 2>&1 \
	    || { tail -5 $(abspath $(EQ_DIR))/run.log; exit 1; }
	grep -h 'Verdict' $(EQ_DIR)/run.log
	touch $@

# own checks on every netlist and placed design
PLACED_ODB = $(PLACED_DEF:.def=.odb)
LAYOUT_OUTPUTS = $(wildcard $(foreach folder,$(BUILD)/flow/results $(FINAL_RESULTS),\
    $(folder)/*.v $(folder)/*.def $(folder)/*.odb))
NETLISTS = $(SYNTH_NETLIST) $(filter %.v,$(LAYOUT_OUTPUTS))

# scan shift and four-state reset simulations of the netlists
-include scripts/own_checks.mk


.PHONY: checks check-withdrawn check-vt
checks: check-withdrawn check-vt own-checks clock-gating

check-withdrawn: $(SYNTH_NETLIST)
	scripts/check_withdrawn.py $(SYNTH_NETLIST) $(LAYOUT_OUTPUTS)
	! ls $(PLATFORM_DIR)/*/*fakeram_256x64* $(PLATFORM_DIR)/*/*/*fakeram_256x64* 2>/dev/null

check-vt: $(SYNTH_NETLIST)
	scripts/check_vt_share.py --max-percent 25 $(NETLISTS)

# Each own check must fail on a deliberately bad copy.
.PHONY: checks-fail
checks-fail: $(SYNTH_NETLIST)
	mkdir -p $(BUILD)/checks-bad
	sed 's/^  fakeram7_256x32 /  fakeram_256x64 /' $(SYNTH_NETLIST) > $(BUILD)/checks-bad/withdrawn.v
	sed 's/_ASAP7_75t_[LR] /_ASAP7_75t_SL /' $(SYNTH_NETLIST) > $(BUILD)/checks-bad/slvt.v
	! scripts/check_withdrawn.py $(BUILD)/checks-bad/withdrawn.v
	! scripts/check_vt_share.py $(BUILD)/checks-bad/slvt.v
	$(if $(wildcard $(PLACED_DEF)),sed 's/ fakeram7_256x32 / fakeram_256x64 /' $(PLACED_DEF) \
	    > $(BUILD)/checks-bad/withdrawn.def && ! scripts/check_withdrawn.py $(BUILD)/checks-bad/withdrawn.def)
	$(if $(wildcard $(PLACED_ODB)),python3 -c 'import sys; data = open(sys.argv[1], "rb").read(); \
	    open(sys.argv[2], "wb").write(data.replace(b"fakeram7_256x32", b"fakeram_256x64_", 1))' \
	    $(PLACED_ODB) $(BUILD)/checks-bad/withdrawn.odb && ! scripts/check_withdrawn.py $(BUILD)/checks-bad/withdrawn.odb)

# The negative forms of the checks that need the final layout, the views or
# a whole sign-off run
.PHONY: layout-checks-fail
layout-checks-fail: clock-gating-fail cell-breakdown-fails bump-sources-fails views-check-fails \
  reports-fails lef-pins-fails unloaded-cells-fails

# Clock-gating coverage, of the newest layout netlist unless another is named
CLOCK_GATING_NETLIST ?= $(OWN_LAYOUT_NETLIST)
CLOCK_GATING_DIR := $(BUILD)/clock_gating
CLOCK_GATING_SCOPE := $(if $(filter bih,$(DESIGN)),,u_bih.)
CLOCK_GATING = scripts/clock_gating.py $(1) --liberty $(EQUIVALENCE_LIBS) $(if $(CLOCK_GATING_SCOPE),--scope $(CLOCK_GATING_SCOPE))

.PHONY: clock-gating clock-gating-fail
clock-gating:
	mkdir -p $(CLOCK_GATING_DIR)
	$(call CLOCK_GATING,$(CLOCK_GATING_NETLIST)) --report $(CLOCK_GATING_DIR)/report.txt

# The count must fail on a statement it can't read, a cell that no Liberty
# file holds, and an ungated group without a reason.
clock-gating-fail:
	mkdir -p $(CLOCK_GATING_DIR)/bad
	sed '0,/^ *wire /s//  reg spare_flag;\n&/' $(CLOCK_GATING_NETLIST) > $(CLOCK_GATING_DIR)/bad/unparsed.v
	! $(call CLOCK_GATING,$(CLOCK_GATING_DIR)/bad/unparsed.v) > $(CLOCK_GATING_DIR)/bad/unparsed.log
	grep -q 'FAIL .*unparsed statement: reg spare_flag' $(CLOCK_GATING_DIR)/bad/unparsed.log
	sed '0,/ICGx1_ASAP7_75t_R /s//ICGx9_ASAP7_75t_R /' $(CLOCK_GATING_NETLIST) > $(CLOCK_GATING_DIR)/bad/unknown.v
	! $(call CLOCK_GATING,$(CLOCK_GATING_DIR)/bad/unknown.v) > $(CLOCK_GATING_DIR)/bad/unknown.log
	grep -q 'FAIL .*cells not in the Liberty files: ICGx9_ASAP7_75t_R (1)' $(CLOCK_GATING_DIR)/bad/unknown.log
	sed 's/u_ingress\.host_in\[/u_ingress.host_copy[/' $(CLOCK_GATING_NETLIST) > $(CLOCK_GATING_DIR)/bad/reason.v
	! $(call CLOCK_GATING,$(CLOCK_GATING_DIR)/bad/reason.v) > $(CLOCK_GATING_DIR)/bad/reason.log
	grep -q 'FAIL ungated group u_ingress.host_copy (78 bits) has no recorded reason' $(CLOCK_GATING_DIR)/bad/reason.log
	grep -q 'FAIL reason for u_ingress.host_in matches no ungated group' $(CLOCK_GATING_DIR)/bad/reason.log

# Placed cells by kind in the final layout
# and their area, from the sizes in the kit's and the SRAMs' LEF files
CELL_DEF ?= $(FINAL_RESULTS)/6_final.def
CELL_LEFS = $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_*.lef) \
  $(foreach master,fakeram7_256x32 fakeram7_128x64 fakeregfile_32x46,$(PLATFORM_DIR)/lef/$(master).lef)

.PHONY: cell-breakdown cell-breakdown-fails
cell-breakdown: $(CELL_DEF) $(SYNTH_NETLIST)
	scripts/cell_breakdown.py $(CELL_DEF) --netlist $(SYNTH_NETLIST) --lef $(CELL_LEFS)

# The breakdown must reject a cell that no rule names.
cell-breakdown-fails: $(CELL_DEF) $(SYNTH_NETLIST)
	mkdir -p $(BUILD)/checks-bad
	sed '0,/^ *- hold[0-9]* /s/- hold\([0-9]*\) /- stray\1 /' $(CELL_DEF) > $(BUILD)/checks-bad/stray_cell.def
	! scripts/cell_breakdown.py $(BUILD)/checks-bad/stray_cell.def --netlist $(SYNTH_NETLIST) \
	    2> $(BUILD)/checks-bad/stray_cell.log
	grep "no rule for stray" $(BUILD)/checks-bad/stray_cell.log

# Cells of the final netlist that serve no path: none may be left
UNLOADED_NETLIST ?= $(FINAL_RESULTS)/6_final.v
.PHONY: unloaded-cells unloaded-cells-fails
unloaded-cells: $(UNLOADED_NETLIST)
	scripts/unloaded_cells.py $< --lef $(CELL_LEFS)

# The search must find a buffer that drives nothing and the buffer that
# drives only it.
unloaded-cells-fails: $(UNLOADED_NETLIST)
	mkdir -p $(BUILD)/checks-bad
	sed 's/^endmodule/ wire stray_net_a;\n wire stray_net_b;\n BUFx2_ASAP7_75t_R stray_a (.A(scan_en), .Y(stray_net_a));\n BUFx2_ASAP7_75t_R stray_b (.A(stray_net_a), .Y(stray_net_b));\nendmodule/' \
	    $< > $(BUILD)/checks-bad/unloaded.v
	! scripts/unloaded_cells.py $(BUILD)/checks-bad/unloaded.v > $(BUILD)/checks-bad/unloaded.log
	grep -q '^  stray_a ' $(BUILD)/checks-bad/unloaded.log
	grep -q '^  stray_b ' $(BUILD)/checks-bad/unloaded.log

# what CI runs on every landing
# bih64 gets its bench, synthesis, the flow to global placement with the
# floorplan check, the equivalence check and the early run. Its coverage,
# mutants and own checks run in make signoff.
CI_SIGNOFF.bih := lock,design,bench,coverage,mutants
CI_SIGNOFF.bih64 := design,bench
CI_SIGNOFF := $(CI_SIGNOFF.$(DESIGN))
CI_STEPS := signoff-rtl flow-ci equivalence signoff-early checks \
  bih64-signoff-rtl bih64-flow-ci bih64-equivalence bih64-signoff-early

.PHONY: ci signoff-rtl signoff-early
ci:
	scripts/ci_steps.sh $(MAKE) $(CI_STEPS)

# A target of the other design: make bih64-TARGET
bih64-%:
	$(MAKE) DESIGN=bih64 $*

signoff-rtl:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF) --out $(BUILD)/signoff-ci

signoff-early: $$(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff-early

# Supply sources of the sign-off drop
# The chip's bump map is not known to the block, so sign-off feeds the M9
# straps at an assumed array of pads, set at the worst alignment found over
# its period (runs/bump_alignment.rst). The sources follow the layout's
# straps, and the generator refuses a layout whose die is not BUMP_DIE,
# the frozen core with its margin.
# The outline is read from the design's settings, not included, so that the
# other settings there stay out of the environment of a make for bih64.
CORE_SIZE := $(shell awk '/^export CORE_SIZE/ { print $$4, $$5 }' flow/$(DESIGN).mk)
BUMP_SOURCES := signoff/$(DESIGN).bumps.toml
BUMP_DIE := $(shell python3 -c 'import sys; print(*(f"{float(side) + 4.32:g}" for side in sys.argv[1:]))' $(CORE_SIZE))
BUMP_OFFSET.bih := 20.16 13.8
BUMP_OFFSET.bih64 := 20.16 22.44
BUMP_ARRAY := --pad 16 --pitch 54 --offset $(BUMP_OFFSET.$(DESIGN)) --stagger 29.2 27 --points 3 --point-step 6
BUMP_ODB = $(FINAL_RESULTS)/6_final.odb
BUMP_LAYOUT = $(BUMP_ODB:.odb=.def)
bump_sources = scripts/bump_sources.py --def $(1) --die $(BUMP_DIE) $(BUMP_ARRAY)

.PHONY: bump-sources check-bump-sources bump-sources-fails bump-sweep
bump-sources: $$(BUMP_ODB)
	$(call bump_sources,$(BUMP_LAYOUT)) -o $(BUMP_SOURCES)

# The committed sources must be those of the layout.
check-bump-sources: $$(BUMP_ODB)
	$(call bump_sources,$(BUMP_LAYOUT)) -o $(BUILD)/bumps.toml
	diff $(BUMP_SOURCES) $(BUILD)/bumps.toml

# The generator must refuse a die one placement site wider.
bump-sources-fails: $$(BUMP_ODB)
	mkdir -p $(BUILD)/checks-bad
	awk '/^DIEAREA/ { $$7 += 432 } { print } /^END SPECIALNETS/ { exit }' $(BUMP_LAYOUT) \
	    > $(BUILD)/checks-bad/wide_die.def
	! $(call bump_sources,$(BUILD)/checks-bad/wide_die.def) > $(BUILD)/checks-bad/wide_die.log 2>&1
	grep "array is made for" $(BUILD)/checks-bad/wide_die.log

# Drop estimate at every shift of the array over its period, in the steps
# below, or within BUMP_SWEEP_SPAN of the offset, with the instance power of
# a sign-off run's power check. Its figures only rank alignments, and
# sign-off's own run decides.
BUMP_SWEEP := $(BUILD)/bump-sweep
BUMP_SWEEP_STEPS ?= 2.7 3
BUMP_SWEEP_SPAN ?=
BUMP_SWEEP_POWER ?= $(BUILD)/so-ir/power/instances.tsv
BUMP_MACRO_W = $(shell python3 -c 'import sys, tomllib; power = tomllib.load(open(sys.argv[1], "rb"))["power"]; \
    print(*(f"{name} {watts / 1000}" for name, watts in power["macro_mw"].items()))' $(SIGNOFF_LIMITS))

bump-sweep: $$(BUMP_ODB) $(BUMP_SWEEP_POWER)
	rm -rf $(BUMP_SWEEP) && mkdir -p $(BUMP_SWEEP)
	$(call bump_sources,$(BUMP_LAYOUT)) --sweep $(BUMP_SWEEP_STEPS) $(if $(BUMP_SWEEP_SPAN),--span $(BUMP_SWEEP_SPAN)) \
	    -o $(BUMP_SWEEP)
	$(ORFS_RUN)=$(abspath scripts/ir_estimate.tcl) RUN_LOG_NAME_STEM=bump_sweep \
	  IR_ODB=$(abspath $(BUMP_ODB)) IR_POWER=$(abspath $(BUMP_SWEEP_POWER)) \
	  IR_MACRO_W="$(BUMP_MACRO_W)" IR_LIBERTY=$(LIBERTY_DIR)/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz \
	  IR_SOURCES="$$(ls $(abspath $(BUMP_SWEEP))/*.toml)" IR_REPORT=$(abspath $(BUMP_SWEEP))/drop.txt
	sort -k5 -n -r $(BUMP_SWEEP)/drop.txt > $(BUMP_SWEEP)/worst.txt
	head -8 $(BUMP_SWEEP)/worst.txt

# Power by group and unit of a sign-off run's power check, and of the same
# check on another bench run, here the conflicts run, in a folder of its own
POWER_RUN ?= build/signoff/$(DESIGN)
POWER_BENCH_RUN ?= test=conflicts
POWER_OTHER := $(BUILD)/power-$(subst test=,,$(POWER_BENCH_RUN))
power_breakdown = scripts/power_breakdown.py $(1)/power/instances.tsv $(1)/layout/final.v --report $(1)/report.json \
  $(if $(CLOCK_GATING_SCOPE),--scope $(CLOCK_GATING_SCOPE))

.PHONY: power-breakdown power-other
power-breakdown:
	$(call power_breakdown,$(POWER_RUN))

power-other: $$(CELL_DEF)
	signoff run $(SIGNOFF_CONFIG) --only power -D workload="$(POWER_BENCH_RUN)" --out $(POWER_OTHER)
	$(call power_breakdown,$(POWER_OTHER)) > $(POWER_OTHER)/breakdown.txt
	cat $(POWER_OTHER)/breakdown.txt

# Full rebuild of both designs to GDS and the hand-off views, and their
# whole sign-off runs
# The builds take turns at the flow's 8 threads. The sign-off runs go side
# by side, each on SIGNOFF_CORES cores, and each design's log goes to
# build/DESIGN/signoff.log. Two runs on 7 cores each ran out of the
# machine's 47 GB in their first minutes, so each takes 4. With
# SIGNOFF_SIDE_BY_SIDE=1 they take turns. SIGNOFF_ARGS passes options such
# as --release and --record.
SIGNOFF_ARGS ?=
SIGNOFF_CORES ?= 4
SIGNOFF_SIDE_BY_SIDE ?= 2

.PHONY: signoff design-build design-signoff
signoff:
	$(MAKE) DESIGN=bih design-build
	$(MAKE) DESIGN=bih64 design-build
	$(MAKE) -j $(SIGNOFF_SIDE_BY_SIDE) -O signoff-bih signoff-bih64

signoff-bih signoff-bih64: signoff-%:
	$(MAKE) DESIGN=$* design-signoff > build/$*/signoff.log 2>&1 || status=$$?; \
	    grep -E '^SIGNOFF|FAIL|PASS:' build/$*/signoff.log | tail -20; exit $${status:-0}

design-build: synth flow-gds views

design-signoff: design-build
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=$$?; \
	    $(MAKE) checks check-bump-sources cell-breakdown flow-hold-report lef-pins unloaded-cells \
	    OWN_LAYOUT_NETLIST=$(abspath $(FINAL_RESULTS))/6_final.v; exit $${status:-0}

# Pins against release 1.3's abstract of each design (commit a59b42e), on
# the same outline: every shape stays.
PINS_RELEASE := a59b42e:views/$(DESIGN).lef
PINS_REFERENCE := $(BUILD)/pins-reference.lef
PINS_COMPARE = scripts/compare_lef_pins.py $(PINS_REFERENCE)

.PHONY: lef-pins lef-pins-fails
lef-pins: $(VIEW_DIR)/$(DESIGN).lef
	git show $(PINS_RELEASE) > $(PINS_REFERENCE)
	$(PINS_COMPARE) $<

# The comparison must fail on a pin moved to another layer, on two pins that
# swap places, and on a west pin that changes between M4 and M6.
lef-pins-fails: $(VIEW_DIR)/$(DESIGN).lef
	git show $(PINS_RELEASE) > $(PINS_REFERENCE)
	mkdir -p $(BUILD)/checks-bad
	sed '/^  PIN clk_core$$/,/^  END clk_core$$/s/LAYER M5 ;/LAYER M4 ;/' $< > $(BUILD)/checks-bad/pin_layer.lef
	! $(PINS_COMPARE) $(BUILD)/checks-bad/pin_layer.lef
	tests/cases/swap_lef_pins.py $< $(BUILD)/checks-bad/pin_swap.lef 'reg_addr[0]' 'reg_addr[5]'
	! $(PINS_COMPARE) $(BUILD)/checks-bad/pin_swap.lef
	sed '/^  PIN dp_s2m_in\[0\]$$/,/^  END dp_s2m_in\[0\]$$/{s/LAYER M4 ;/LAYER M6 ;/;t;s/LAYER M6 ;/LAYER M4 ;/}' $< \
	    > $(BUILD)/checks-bad/pin_other_layer.lef
	! cmp -s $< $(BUILD)/checks-bad/pin_other_layer.lef
	! $(PINS_COMPARE) $(BUILD)/checks-bad/pin_other_layer.lef

# Readable excerpts of the last whole sign-off run, naming the run and the
# commit it was made from
REPORTS_RUN ?=
REPORTS_COMMIT ?= HEAD
REPORTS_DIR := reports$(if $(filter bih,$(DESIGN)),,/$(DESIGN))

.PHONY: reports reports-fails
reports:
	test -n "$(REPORTS_RUN)" || { echo "name the run: make reports REPORTS_RUN=NAME [REPORTS_COMMIT=REV]"; exit 1; }
	scripts/handoff_reports.py build/signoff/$(DESIGN) --run $(REPORTS_RUN) --commit $(REPORTS_COMMIT) \
	    --config $(SIGNOFF_CONFIG) --limits $(SIGNOFF_LIMITS) --out $(REPORTS_DIR)

# The excerpts must refuse a run that lacks a section, here the drop.
reports-fails:
	rm -rf $(BUILD)/reports-bad && mkdir -p $(BUILD)/reports-bad/$(DESIGN)
	for part in build/signoff/$(DESIGN)/*; do \
	  case $$part in */ir) ;; *) ln -s "$$(realpath $$part)" $(BUILD)/reports-bad/$(DESIGN)/ ;; esac; \
	done
	! scripts/handoff_reports.py $(BUILD)/reports-bad/$(DESIGN) --run bad --config $(SIGNOFF_CONFIG) \
	    --limits $(SIGNOFF_LIMITS) --out $(BUILD)/reports-bad/out
	test ! -e $(BUILD)/reports-bad/out

.PHONY: clean
clean:
	rm -rf $(BUILD)/synth $(BUILD)/eq $(BUILD)/stamps $(BUILD)/checks-bad
