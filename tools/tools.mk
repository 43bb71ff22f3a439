# synthesis: gatesyn, run on its own Tcl script
GATESYN ?= gatesyn
SYNTH_THREADS := 4
SYNTH_SCRIPT := tools/synth.tcl
SYNTHESIZE = SYNTH_THREADS=$(SYNTH_THREADS) $(GATESYN) $(SYNTH_SCRIPT)

# place and route: laypnr, which runs the flow's OpenROAD scripts and sources the hooks
LAYPNR ?= laypnr
PNR_THREADS := 8
PNR_HOOKS := tools/hooks
PLACE_AND_ROUTE = FLOW_HOOKS=$(PNR_HOOKS) $(LAYPNR) -threads $(PNR_THREADS) -no_splash -exit

TOOL_FILES := tools/tools.mk $(SYNTH_SCRIPT) $(wildcard $(PNR_HOOKS)/*.tcl)

# switching activity of a testbench run on a netlist, for the power checks
POPPY ?= poppy
SIMULATE_ACTIVITY = $(POPPY) sim --threads 4 -nospecify --top bcr_tb $(BENCH_FILES) $(RAM_MODELS) $(ACTIVITY_NETLIST) \
    $(CELL_MODELS) +$(ACTIVITY_RUN) --activity $(ACTIVITY_FILE) --activity-scope $(ACTIVITY_SCOPE)
