# tool commands
SYNTH = gatesyn
ROUTER = laypnr -no_init -no_splash -threads $(THREADS) -exit
VIEWER = openroad -no_init -no_splash -exit
EQUIV = eqcheck

SYNTHESIZE = $(SYNTH) tools/synth.tcl

# the summary line of a synthesis log: cells, registers, area and the
# estimated margin on the clock
SYNTH_SUMMARY = grep -h "FLOW-040"

# libraries of the equivalence check: the slow corner and the row memory
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(wildcard $(foreach kind,AO INVBUF OA SIMPLE,$(LIB_DIR)/asap7sc7p5t_$(kind)_$(vt)_SS_nldm_*.lib.gz)) \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) $(LIB_DIR)/$(MEMORY_CELL).lib

# the checker refuses links and inputs in its own folder, so it runs in the
# real build folder with its inputs one level down; scan_out is compared
# nowhere, since the rtl ties it low
EQUIV_NETLIST ?= $(RESULTS)/4_detail_place.v
EQUIV_DIR = $(realpath $(BUILD))/$(VARIANT)/equivalence
comma = ,

.PHONY: equivalence eqcheck
equivalence: eqcheck

eqcheck: $(EQUIV_NETLIST) $(RELEASE_SYNTH)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top dea -G HALF_WIDTH=$(HALF_WIDTH) $(addprefix --lib ,$(EQUIV_LIBS)) \
		--remove-port scan_out --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/reference.v \
		$(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1
	tclsh tools/drop_port.tcl $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v scan_out
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/reference.v', 'in/reference.v.boxes']" \
		"  - ['in/netlist.v', 'in/reference.v.boxes']" \
		"verilog_design1_top: 'dea'" \
		"verilog_design2_top: 'dea'" \
		"liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]" \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: ['clk', 's_axi_aclk']" \
		"control_rule: off" \
		"constants: {scan_en: 0}" \
		"hints: ['in/stages']" \
		"threads: $(THREADS)" \
		"budget_wall_s: 1800" \
		"report_json: 'report.json'" \
		> $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml > check.log 2>&1 || { tail -20 check.log; exit 1; }
	grep Verdict $(EQUIV_DIR)/check.log

# each revision's final netlist against its release's synthesized netlist
# (in release 1.0 the frozen netlist), with scan_out taken off both and
# scan_en held at 0; registers keep their names through the scan swap and
# the ECO, so they are paired one to one
FROZEN_DIR = $(realpath $(BUILD))/$(RESULTS:$(BUILD)/%=%)/frozen_equivalence
FROZEN_BROKEN_DIR = $(realpath $(BUILD))/$(RESULTS:$(BUILD)/%=%)/frozen_equivalence_broken

# $(call frozen_job,FOLDER,NETLIST) writes the inputs and the job file
define frozen_job
	rm -rf $(1)
	mkdir -p $(1)/in
	tclsh tools/drop_port.tcl $(RELEASE_SYNTH) $(1)/in/frozen.v scan_out
	tclsh tools/drop_port.tcl $(2) $(1)/in/final.v scan_out
	$(call unused_spare_flops,$(1)/in/final.v,$(1))
	printf '%s\n' \
		"input_paths: ['in/frozen.v', 'in/final.v']" \
		"verilog_design1_top: 'dea'" \
		"verilog_design2_top: 'dea'" \
		"liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]" \
		"registers: paired" \
		"clock: ['clk', 's_axi_aclk']" \
		"control_rule: off" \
		"constants: {scan_en: 0}" \
		"threads: $(THREADS)" \
		"budget_wall_s: 1800" \
		"report_json: 'report.json'" \
		> $(1)/job.yaml
endef

.PHONY: frozen-equivalence frozen-equivalence-broken
frozen-equivalence: $(RESULTS)/final.v $(RELEASE_SYNTH)
	$(call frozen_job,$(FROZEN_DIR),$(RESULTS)/final.v)
	cd $(FROZEN_DIR) && $(EQUIV) --config job.yaml > check.log 2>&1 || { tail -20 check.log; exit 1; }
	grep Verdict $(FROZEN_DIR)/check.log

# the proof must fail on a final netlist with two color inputs swapped,
# with exit 1, not equivalent
frozen-equivalence-broken: $(RESULTS)/final.v $(RELEASE_SYNTH)
	sed -e 's/(color_tdata\[0\])/(swapped)/' -e 's/(color_tdata\[1\])/(color_tdata[0])/' \
		-e 's/(swapped)/(color_tdata[1])/' $(RESULTS)/final.v > $(RESULTS)/swapped_final.v
	if cmp -s $(RESULTS)/final.v $(RESULTS)/swapped_final.v; then \
		echo "frozen-equivalence-broken: no connection of color_tdata[0] found" >&2; exit 1; fi
	$(call frozen_job,$(FROZEN_BROKEN_DIR),$(RESULTS)/swapped_final.v)
	cd $(FROZEN_BROKEN_DIR) && $(EQUIV) --config job.yaml > check.log 2>&1; \
		status=$$?; grep Verdict check.log; \
		if [ $$status -ne 1 ]; then echo "the frozen-netlist proof gave exit $$status on swapped inputs" >&2; exit 1; fi

# the new logic of a metal ECO mapped onto the spare gates: every cell of the
# low threshold libraries but theirs is barred
SPARE_MAP_LIBS = $(wildcard $(foreach kind,AO INVBUF OA SIMPLE,$(LIB_DIR)/asap7sc7p5t_$(kind)_RVT_SS_nldm_*.lib.gz))
SPARE_MAP = $(SYNTH) --top eco_patch $(addprefix --lib ,$(SPARE_MAP_LIBS)) \
	$$(sed 's/^/--dont-use /' $(PATCH_DIR)/dont_use.txt) -o $(PATCH_DIR)/mapped.v $(PATCH_DIR)/patch_logic.v
