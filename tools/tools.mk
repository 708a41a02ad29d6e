# Tools of the flow and their command lines

SYNTHESIS := gatesyn
ROUTER := /usr/local/bin/laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# The flow runs the router in place of OpenROAD.
export OPENROAD_EXE := $(ROUTER)

# Hold repair aims at the margin alone. Otherwise the router also pads
# every end that meets hold narrowly (1,278 cells on the global routes, for
# 27 ends that missed).
export HOLD_REPAIR_ARGS := -hold_missed_only

SYNTH_THREADS ?= 8
EQUIVALENCE_THREADS ?= 4
EQUIVALENCE_BUDGET_S ?= 1800

# synthesis: $(call synth_run,OUT,SDC,SOURCES)
synth_run = $(SYNTHESIS) --run-record $(1)/run.json tools/synth.tcl \
	$(TOP) $(PLATFORM_DIR) $(1) $(2) $(SYNTH_THREADS) "$(DONT_USE_CELLS)" $(3)

# reference of the RTL for the equivalence check: $(call reference_run,FILE,SOURCES)
reference_run = $(SYNTHESIS) ref --top $(TOP) \
	$(foreach lib,$(EQUIVALENCE_BOX_LIBS),--lib $(lib)) \
	$(foreach port,$(EQUIVALENCE_DROPPED_PORTS),--remove-port $(port)) \
	--findings $(1).findings -o $(1) $(2)

# job file of the equivalence check: $(call equivalence_job,TEMPLATE,JOB)
equivalence_job = sed -e "s|@TOP@|$(TOP)|" \
	-e "s|@LIBERTY@|$(foreach lib,$(EQUIVALENCE_LIBS),'$(lib)',)|; s|,\]|]|" \
	-e "s|@CLOCKS@|$(foreach clock,$(CLOCK_PORTS),'$(clock)',)|; s|,\]|]|" \
	-e "s|@THREADS@|$(EQUIVALENCE_THREADS)|" \
	-e "s|@BUDGET@|$(EQUIVALENCE_BUDGET_S)|" $(1) > $(2)

# equivalence check, run inside its own folder: $(call equivalence_run,FOLDER)
equivalence_run = cd "$$(realpath $(1))" && $(EQUIVALENCE) --config job.yaml

# The router opens each file it writes with a stamp of its own. The committed
# views open with a plain line instead: $(call view_stamp,FILE,COMMENT_START,COMMENT_END)
view_stamp = sed -i -E -e '1s@^(\#|/\*) generated-by: .*@$(2) $(DESIGN) hand-off view, written by make views from the final database; tools/README.rst names the tools$(3)@' $(1) \
	&& ! head -1 $(1) | grep -q 'generated-by:'

# job file of the equivalence check
EQUIVALENCE_JOB := tools/eqcheck_job.yaml
