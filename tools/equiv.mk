# equivalence: gatesyn writes the RTL as a reference, eqcheck proves a layout's netlist against it
EQCHECK ?= eqcheck
EQUIV_THREADS := 4
EQUIV_BUDGET_S := 1200
EQUIV_DIR := $(BUILD_DIR)/equiv
EQUIV_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach ram,$(RAM_MASTERS),$(SRAM_DIR)/lib/$(ram)_slow_1p08V_125C.lib)

# the placed layout by default; give EQUIV_LAYOUT for another DEF, or EQUIV_NETLIST for a netlist as it stands
EQUIV_LAYOUT ?= $(BUILD_DIR)/place/$(TOP).def
EQUIV_NETLIST ?= $(EQUIV_DIR)/layout.v

# Scan outputs are rewired after synthesis and tied low in the RTL, so they leave both designs. The netlist keeps
# them as inner wires.
EQUIV_SCAN_OUTPUTS := scan_out
DROP_SCAN_OUTPUTS := sed -e '/^ *$(EQUIV_SCAN_OUTPUTS),$$/d' \
    -e 's/^ output \(\[[0-9:]*\] \)\{0,1\}$(EQUIV_SCAN_OUTPUTS);$$/ wire \1$(EQUIV_SCAN_OUTPUTS);/'

# A register of the RTL that a metal-only change keeps in a spare flop has the spare's name in the layout, and for
# it eqcheck found no partner within its budget (release 1.3, INCONCLUSIVE after 1,108 s). EQUIV_REGISTER_MAP names
# such flops, one a line as INSTANCE<TAB>REGISTER, and the copy of the netlist gives each the name of its register,
# by which eqcheck pairs the others. A name changes no logic, so the proof still covers the whole netlist.
EQUIV_REGISTER_MAP ?=
EQUIV_RENAME = awk 'FNR == NR {if (split($$0, field, "\t") != 2) {print "equiv: line " FNR " of the register map is not INSTANCE<TAB>REGISTER"; failed = 1; exit 1} register[field[1]] = field[2]; next} \
    $$2 in register && $$3 ~ /^\(/ {name = $$2; at = index($$0, " " name " "); renamed[name] = 1; \
        $$0 = substr($$0, 1, at) "\\" register[name] " " substr($$0, at + length(name) + 1)} \
    {print} \
    END {if (failed) exit 1; for (name in register) if (!(name in renamed)) {print "equiv: " name " of the register map is no cell of the netlist"; exit 1}}'

# eqcheck refuses paths through the build link, so the job names real paths
EQUIV_REAL = $(realpath $(EQUIV_DIR))
EQUIV_COMMA := ,
EQUIV_LIB_LIST = $(subst ' ','$(EQUIV_COMMA) ',$(foreach lib,$(EQUIV_LIBS),'$(lib)'))

# The job starts from all three resets, with two cycles for the TAP's falling-edge registers. golden_x is
# dont_care because the match FIFO's read past its last slot is x in the RTL, and the netlist may hold any value
# there. control_rule is off as the three clocks are asynchronous, which leaves glitches to the crossing check.
.PHONY: equiv
equiv: $(EQUIV_NETLIST) | $(EQUIV_DIR)/in
	@test -d $(SYNTH_DIR)/stages || (echo "equiv: $(SYNTH_DIR)/stages is missing, synthesize again"; false)
	$(GATESYN) ref --top $(TOP) -G NPRED=$(NPRED) $(addprefix --lib ,$(EQUIV_LIBS)) \
	    --remove-port $(EQUIV_SCAN_OUTPUTS) --threads $(EQUIV_THREADS) --findings $(EQUIV_DIR)/in/findings.txt \
	    -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 || (tail -n 30 $(EQUIV_DIR)/ref.log; false)
	$(DROP_SCAN_OUTPUTS) $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/net.v
	$(if $(EQUIV_REGISTER_MAP),$(EQUIV_RENAME) $(EQUIV_REGISTER_MAP) $(EQUIV_DIR)/in/net.v > $(EQUIV_DIR)/in/renamed.v \
	    && mv $(EQUIV_DIR)/in/renamed.v $(EQUIV_DIR)/in/net.v || { tail -n 1 $(EQUIV_DIR)/in/renamed.v; false; })
	@grep -q '^ wire .*$(EQUIV_SCAN_OUTPUTS);$$' $(EQUIV_DIR)/in/net.v \
	    || (echo "equiv: $(EQUIV_SCAN_OUTPUTS) is still a port of $(EQUIV_NETLIST)"; false)
	@printf '%s\n' \
	    "input_paths:" \
	    "  - ['$(EQUIV_REAL)/in/ref.v', '$(EQUIV_REAL)/in/ref.v.boxes']" \
	    "  - ['$(EQUIV_REAL)/in/net.v', '$(EQUIV_REAL)/in/ref.v.boxes']" \
	    "verilog_design1_top: '$(TOP)'" \
	    "verilog_design2_top: '$(TOP)'" \
	    "liberty_files: [$(EQUIV_LIB_LIST)]" \
	    "mode: replace" \
	    "reset: {rst_core_n: 0, hresetn: 0, trst_n: 0}" \
	    "reset_cycles: 2" \
	    "golden_x: dont_care" \
	    "coarse_cells: true" \
	    "clock: [clk_core, hclk, tck]" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "hints: ['$(realpath $(SYNTH_DIR)/stages)']" \
	    "threads: $(EQUIV_THREADS)" \
	    "budget_wall_s: $(EQUIV_BUDGET_S)" \
	    "report_json: report.json" \
	    "log_file: eqcheck.log" \
	    > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_REAL) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 \
	    || (grep -v 'at work' eqcheck.out | tail -n 20; false)
	@grep 'Verdict' $(EQUIV_DIR)/eqcheck.out | sed 's/.*Verdict/Verdict/' | cut -c 1-160

$(EQUIV_DIR)/layout.v: $(EQUIV_LAYOUT) FORCE | $(EQUIV_DIR)/in
	LAYOUT_DEF=$< LAYOUT_NETLIST=$@ $(LAYPNR) -threads $(EQUIV_THREADS) -no_splash -exit scripts/layout_netlist.tcl \
	    > $(EQUIV_DIR)/layout.log 2>&1 || (tail -n 30 $(EQUIV_DIR)/layout.log; rm -f $@; false)

$(EQUIV_DIR)/in:
	mkdir -p $@
