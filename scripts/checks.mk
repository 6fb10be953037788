include tools/simulate.mk

# keep the default goal of the makefile that includes this one
checks_default_goal := $(.DEFAULT_GOAL)

VARIANT ?= base
HALF_WIDTH ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# netlist of the scan shift and Vt checks, to become final.v once the flow
# writes it
CHECK_NETLIST ?= build/$(VARIANT)/4_detail_place.v
CHECK_RESULTS = $(CHECK_BUILD)/$(VARIANT)

# release 1.1 and the 1.25 GHz grade check the patched rtl and keep their
# results apart; the patched copy's list is read once it exists (a check
# that runs before then finds no rtl and fails)
# the errata levels keep theirs in a folder of their own
ERRATA_FOLDER = $(if $(filter 1,$(ERRATA)),/errata)
design_files = $(if $(wildcard $(1)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)))
ifeq ($(DERIVATIVE),hw10)
CHECK_BUILD = build/hw10$(ERRATA_FOLDER)/checks
CHECK_RTL = $(addprefix build/hw10$(ERRATA_FOLDER)/source/,$(RTL_FILES))
else ifeq ($(DERIVATIVE),m8)
CHECK_BUILD = build/1g25/m8$(ERRATA_FOLDER)/checks
CHECK_DESIGN = build/1g25/m8$(ERRATA_FOLDER)/design.json
CHECK_RTL = $(call design_files,$(CHECK_DESIGN))
else ifeq ($(LOWPOWER),1)
CHECK_BUILD = build/1g25/lp$(ERRATA_FOLDER)/checks
CHECK_DESIGN = build/1g25/lp$(ERRATA_FOLDER)/design.json
CHECK_RTL = $(call design_files,$(CHECK_DESIGN))
else ifeq ($(GRADE)/$(RELEASE)/$(ERRATA),1g25/1.2/1)
CHECK_BUILD = build/1g25/errata/checks
CHECK_RTL = $(call design_files,build/1g25/errata/design.json)
else ifeq ($(GRADE)/$(RELEASE),1g25/1.2)
CHECK_BUILD = build/1g25/metal/checks
CHECK_RTL = $(if $(wildcard build/1g25/metal/design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("build/1g25/metal/design.json"))["files"]))'))
else ifeq ($(GRADE)/$(SPARES),1g25/1)
CHECK_BUILD = build/1g25/spare/checks
CHECK_RTL = $(if $(wildcard build/eco/design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("build/eco/design.json"))["files"]))'))
else ifeq ($(GRADE),1g25)
CHECK_BUILD = build/1g25/checks
CHECK_RTL = $(if $(wildcard build/eco/design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("build/eco/design.json"))["files"]))'))
else ifeq ($(RELEASE),1.1)
CHECK_BUILD = build/eco/checks
CHECK_RTL = $(if $(wildcard build/eco/design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("build/eco/design.json"))["files"]))'))
else
CHECK_BUILD = build/checks
CHECK_RTL = $(RTL_FILES)
endif

# the specification's Vt mix
SLVT_LIMIT = 25

.PHONY: scan-shift scan-shift-broken four-state four-state-broken check-vt check-vt-broken candidates-broken

# cell models of the kit, which has them for RVT alone, so the LVT and SLVT
# cells take renamed copies. The row memory takes the testbench model.
CELL_MODEL_DIR = $(PLATFORM_DIR)/verilog/stdcell
KIT_MODELS = $(addprefix $(CELL_MODEL_DIR)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
	OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)
CELL_MODELS = $(KIT_MODELS) $(CHECK_BUILD)/cells/cells_L.v $(CHECK_BUILD)/cells/cells_SL.v
MEMORY_MODEL = $(if $(filter m8,$(DERIVATIVE)),build/1g25/m8$(ERRATA_FOLDER)/source/tb/fakeram7_256x256.v,tb/fakeram_256x128.v)

$(CHECK_BUILD)/cells/cells_%.v: $(KIT_MODELS)
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(KIT_MODELS) > $@.tmp
	mv $@.tmp $@

# scan shift: $(call scan_build,NETLIST,FOLDER) traces the chains of NETLIST
# and lists the files of the run, and $(call scan_run,FOLDER) shifts a
# pattern through every chain
define scan_build
	mkdir -p $(2)
	tclsh scripts/trace_scan_chains.tcl $(1) $(2)/chains.txt > $(2)/chains.log 2>&1 \
		|| { cat $(2)/chains.log; exit 1; }
	printf '%s\n' tests/scan_shift/scan_shift_tb.v $(CELL_MODELS) $(MEMORY_MODEL) $(1) > $(2)/files.f
endef

scan_run = $(call simulate_netlist,scan_shift_tb,$(1),+chains=$(1)/chains.txt) > $(1)/shift.log 2>&1

SCAN_RESULTS = $(CHECK_RESULTS)/scan_shift
SCAN_BROKEN = $(CHECK_RESULTS)/scan_shift_broken

scan-shift: $(CHECK_NETLIST) $(CELL_MODELS)
	$(call scan_build,$(CHECK_NETLIST),$(SCAN_RESULTS))
	$(call scan_run,$(SCAN_RESULTS)) || { grep -h "^FAIL\|scan shift:" $(SCAN_RESULTS)/shift.log; exit 1; }
	tail -1 $(SCAN_RESULTS)/chains.log
	grep -h "^scan shift" $(SCAN_RESULTS)/shift.log

# the check must fail on chains 0 and 1 with their scan inputs swapped
scan-shift-broken: $(CHECK_NETLIST) $(CELL_MODELS)
	mkdir -p $(SCAN_BROKEN)
	sed -e 's/(scan_in\[0\])/(scan_in_swapped)/g' -e 's/(scan_in\[1\])/(scan_in[0])/g' \
		-e 's/(scan_in_swapped)/(scan_in[1])/g' $(CHECK_NETLIST) > $(SCAN_BROKEN)/swapped.v
	if cmp -s $(CHECK_NETLIST) $(SCAN_BROKEN)/swapped.v; then \
		echo "scan-shift-broken: no connection of scan_in[0] or scan_in[1] found" >&2; exit 1; fi
	$(call scan_build,$(SCAN_BROKEN)/swapped.v,$(SCAN_BROKEN))
	if $(call scan_run,$(SCAN_BROKEN)); then \
		echo "scan-shift passed a netlist with swapped scan inputs" >&2; exit 1; fi
	grep -q "^FAIL chain 0:" $(SCAN_BROKEN)/shift.log
	grep -q "^FAIL chain 1:" $(SCAN_BROKEN)/shift.log
	grep -h "^FAIL\|scan shift:" $(SCAN_BROKEN)/shift.log

# four-state rtl run from an unknown start
FOUR_STATE_RESULTS = $(CHECK_BUILD)/four_state
FOUR_STATE_BROKEN = $(CHECK_BUILD)/four_state_broken

four-state: $(CHECK_RTL) $(CELL_MODELS) $(MEMORY_MODEL) tests/four_state/four_state_tb.sv
	mkdir -p $(FOUR_STATE_RESULTS)
	printf '%s\n' tests/four_state/four_state_tb.sv $(CELL_MODELS) $(MEMORY_MODEL) $(CHECK_RTL) > $(FOUR_STATE_RESULTS)/files.f
	$(call simulate,four_state_tb,$(FOUR_STATE_RESULTS),HALF_WIDTH=$(HALF_WIDTH)) \
		> $(FOUR_STATE_RESULTS)/run.log 2>&1 || { grep -h "four-state:" $(FOUR_STATE_RESULTS)/run.log; exit 1; }
	grep -h "^four-state" $(FOUR_STATE_RESULTS)/run.log

# the check must name color_tready in a copy of the rtl without its reset
four-state-broken: $(CHECK_RTL) $(CELL_MODELS) $(MEMORY_MODEL) tests/four_state/four_state_tb.sv
	rm -rf $(FOUR_STATE_BROKEN)
	mkdir -p $(FOUR_STATE_BROKEN)/rtl
	cp $(CHECK_RTL) $(FOUR_STATE_BROKEN)/rtl/
	sed -i '/^ *color_tready <= 1.b0;$$/d' $(FOUR_STATE_BROKEN)/rtl/dea_input.v
	if cmp -s $(filter %/dea_input.v,$(CHECK_RTL)) $(FOUR_STATE_BROKEN)/rtl/dea_input.v; then \
		echo "four-state-broken: no reset of color_tready found" >&2; exit 1; fi
	printf '%s\n' tests/four_state/four_state_tb.sv $(CELL_MODELS) $(MEMORY_MODEL) \
		$(addprefix $(FOUR_STATE_BROKEN)/rtl/,$(notdir $(CHECK_RTL))) > $(FOUR_STATE_BROKEN)/files.f
	if $(call simulate,four_state_tb,$(FOUR_STATE_BROKEN),HALF_WIDTH=$(HALF_WIDTH)) \
		> $(FOUR_STATE_BROKEN)/run.log 2>&1; then \
		echo "four-state passed an rtl without the reset of color_tready" >&2; exit 1; fi
	grep -h "four-state: color_tready is unknown" $(FOUR_STATE_BROKEN)/run.log

# the candidates run must fail with a model whose outer candidates take their
# color gradient from the pair inside, because such a model never chooses them
BENCH_MODELS = tb/ICGx1_ASAP7_75t_L.v tb/fakeram_256x128.v
BENCH_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
CANDIDATES_BROKEN = $(CHECK_BUILD)/candidates_broken

candidates-broken: $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES) tb/dea_tb_tests.svh
	rm -rf $(CANDIDATES_BROKEN)
	mkdir -p $(CANDIDATES_BROKEN)/model
	sed 's/if (magnitude(k) == half_width) begin/if (0) begin/' model/dea_model_pkg.sv \
		> $(CANDIDATES_BROKEN)/model/dea_model_pkg.sv
	if cmp -s model/dea_model_pkg.sv $(CANDIDATES_BROKEN)/model/dea_model_pkg.sv; then \
		echo "candidates-broken: no end rule found in the model" >&2; exit 1; fi
	printf '%s\n' +incdir+tb $(CANDIDATES_BROKEN)/model/dea_model_pkg.sv $(filter-out model/%,$(BENCH_FILES)) \
		$(BENCH_MODELS) $(RTL_FILES) > $(CANDIDATES_BROKEN)/files.f
	if $(call simulate,dea_tb,$(CANDIDATES_BROKEN)) +test=candidates +seed=9 \
		> $(CANDIDATES_BROKEN)/run.log 2>&1; then \
		echo "the candidates run passed a model that never chooses the outer candidates" >&2; exit 1; fi
	grep -h "offsets never chosen" $(CANDIDATES_BROKEN)/run.log

# the errata tests must fail on release 1.2 as released: the errata copy's
# bench run on the rtl and model of the uncorrected copy. The bench ends a
# failed run with its verdict line, not always with a failed exit status
ERRATA_BROKEN = $(CHECK_BUILD)/errata_broken
UNCORRECTED_COPY = build/1g25/metal/source
ERRATA_TESTS = "+test=edge_distances +seed=12" "+test=lost_first_line +seed=13"

.PHONY: errata-broken
errata-broken:
	@[ "$(ERRATA)/$(GRADE)/$(RELEASE)/$(LOWPOWER)" = 1/1g25/1.2/0 ] || { echo "errata-broken is of GRADE=1g25 RELEASE=1.2 ERRATA=1" >&2; exit 1; }
	$(MAKE) metal-source GRADE=1g25 RELEASE=1.2 ERRATA=0
	$(MAKE) metal-source GRADE=1g25 RELEASE=1.2 ERRATA=1
	rm -rf $(ERRATA_BROKEN)
	mkdir -p $(ERRATA_BROKEN)
	printf '%s\n' +incdir+build/1g25/errata/source/tb $(UNCORRECTED_COPY)/model/dea_model_pkg.sv \
		build/1g25/errata/source/tb/dea_scene_pkg.sv build/1g25/errata/source/tb/dea_tb.sv $(BENCH_MODELS) \
		$(addprefix $(UNCORRECTED_COPY)/,$(RTL_FILES)) > $(ERRATA_BROKEN)/files.f
	for test in $(ERRATA_TESTS); do \
		name=$$(echo $$test | sed 's/+test=\([a-z_]*\).*/\1/'); \
		$(call simulate,dea_tb,$(ERRATA_BROKEN)) $$test > $(ERRATA_BROKEN)/$$name.log 2>&1; \
		if grep -q "^BENCH PASS" $(ERRATA_BROKEN)/$$name.log; then \
			echo "the $$name run passed release 1.2 as released" >&2; exit 1; fi; \
		grep -h "^check .*failed *[1-9]" $(ERRATA_BROKEN)/$$name.log \
			|| { echo "the $$name run failed without a failed check" >&2; tail -5 $(ERRATA_BROKEN)/$$name.log; exit 1; }; \
	done

# the pairing tests must fail on the errata without the pairing patch: the
# errata copy's bench run on the rtl and model of a copy of release 1.2 with
# the errata patch alone. The model run reads the errata copy's model cases
PAIRING_BROKEN = $(CHECK_BUILD)/pairing_broken
PAIRING_TESTS = "+test=extra_frame_ends +seed=14" "+test=lost_first_line +seed=13" \
	"+test=model +cases=build/1g25/errata/source/tests/cases/model_cases.txt"

.PHONY: pairing-broken
pairing-broken:
	@[ "$(ERRATA)/$(GRADE)/$(RELEASE)/$(LOWPOWER)" = 1/1g25/1.2/0 ] || { echo "pairing-broken is of GRADE=1g25 RELEASE=1.2 ERRATA=1" >&2; exit 1; }
	$(MAKE) metal-source GRADE=1g25 RELEASE=1.2 ERRATA=0
	$(MAKE) metal-source GRADE=1g25 RELEASE=1.2 ERRATA=1
	rm -rf $(PAIRING_BROKEN)
	mkdir -p $(PAIRING_BROKEN)
	cp -r $(UNCORRECTED_COPY) $(PAIRING_BROKEN)/source
	cp doc/microarchitecture.rst $(PAIRING_BROKEN)/source/doc/
	patch -p1 -d $(PAIRING_BROKEN)/source --no-backup-if-mismatch --forward --quiet < eco/release_1.2_errata.patch
	if cmp -s $(PAIRING_BROKEN)/source/rtl/dea_input.v build/1g25/errata/source/rtl/dea_input.v; then \
		echo "pairing-broken: the input unit without the pairing patch is the errata copy's" >&2; exit 1; fi
	printf '%s\n' +incdir+build/1g25/errata/source/tb $(PAIRING_BROKEN)/source/model/dea_model_pkg.sv \
		build/1g25/errata/source/tb/dea_scene_pkg.sv build/1g25/errata/source/tb/dea_tb.sv $(BENCH_MODELS) \
		$(addprefix $(PAIRING_BROKEN)/source/,$(RTL_FILES)) > $(PAIRING_BROKEN)/files.f
	for test in $(PAIRING_TESTS); do \
		name=$$(echo $$test | sed 's/+test=\([a-z_]*\).*/\1/'); \
		$(call simulate,dea_tb,$(PAIRING_BROKEN)) $$test > $(PAIRING_BROKEN)/$$name.log 2>&1; \
		if grep -q "^BENCH PASS" $(PAIRING_BROKEN)/$$name.log; then \
			echo "the $$name run passed the errata without the pairing patch" >&2; exit 1; fi; \
		grep -h "^check .*failed *[1-9]" $(PAIRING_BROKEN)/$$name.log \
			|| { echo "the $$name run failed without a failed check" >&2; tail -5 $(PAIRING_BROKEN)/$$name.log; exit 1; }; \
	done

# share of SLVT cells
check-vt: $(CHECK_NETLIST)
	tclsh scripts/check_vt.tcl $(CHECK_NETLIST) $(SLVT_LIMIT)

# the check must fail on a netlist with every RVT cell turned into SLVT
check-vt-broken: $(CHECK_NETLIST)
	mkdir -p $(CHECK_RESULTS)
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(CHECK_NETLIST) > $(CHECK_RESULTS)/slvt.v
	if tclsh scripts/check_vt.tcl $(CHECK_RESULTS)/slvt.v $(SLVT_LIMIT) > $(CHECK_RESULTS)/check_vt_broken.log; then \
		cat $(CHECK_RESULTS)/check_vt_broken.log; echo "check-vt passed a netlist of mostly SLVT cells" >&2; exit 1; fi
	cat $(CHECK_RESULTS)/check_vt_broken.log

# row memory clocks of the low-power build and of the derivative with eight
# memories. The bench's workload runs on the netlist beside a monitor that
# counts the rising edges at each memory's clk pin against the clocks with
# its ce_in high
CHECK_DESIGN ?= design.json
SRAM_CLOCK_RESULTS = $(CHECK_RESULTS)/sram_clock
SRAM_CLOCK_BROKEN = $(CHECK_RESULTS)/sram_clock_broken
SRAM_CLOCK_BENCH = $(if $(wildcard $(CHECK_DESIGN)),$(shell python3 -c 'import json, sys; bench = json.load(open(sys.argv[1]))["bench"]; \
	print(" ".join(["+incdir+" + path for path in bench["inc"]] + bench["files"]))' $(CHECK_DESIGN)))
SRAM_CLOCK_PERIOD = $(if $(wildcard $(CHECK_DESIGN)),$(shell python3 -c 'import json, sys; \
	print([clock for clock in json.load(open(sys.argv[1]))["clocks"] if clock["port"] == "clk"][0]["period_ns"])' $(CHECK_DESIGN)))
SRAM_CLOCK_TEST = +test=workload +seed=1 +period_ns=$(SRAM_CLOCK_PERIOD)

# $(call sram_clock_build,NETLIST,FOLDER) writes the monitor's probes of the
# gated memories of NETLIST and the file list, and $(call sram_clock_run,FOLDER)
# runs the workload
define sram_clock_build
	mkdir -p $(2)
	python3 scripts/sram_clock_monitor.py --memory-cell $(MEMORY_CELL) $(1) $(2)/sram_clock_probes.sv
	@[ -n "$(SRAM_CLOCK_PERIOD)" ] || { echo "no bench or clk period in $(CHECK_DESIGN)" >&2; exit 1; }
	printf '%s\n' $(SRAM_CLOCK_BENCH) tests/sram_clock/sram_clock_monitor.sv $(2)/sram_clock_probes.sv \
		$(CELL_MODELS) $(MEMORY_MODEL) $(1) > $(2)/files.f
endef

sram_clock_run = $(call simulate_netlist,dea_tb sram_clock_probes,$(1),$(SRAM_CLOCK_TEST)) > $(1)/run.log 2>&1

.PHONY: sram-clock sram-clock-broken
sram-clock: $(CHECK_NETLIST) $(CELL_MODELS) $(MEMORY_MODEL) tests/sram_clock/sram_clock_monitor.sv
	$(call sram_clock_build,$(CHECK_NETLIST),$(SRAM_CLOCK_RESULTS))
	$(call sram_clock_run,$(SRAM_CLOCK_RESULTS)) \
		|| { grep -h "^FAIL\|^sram clock\|^BENCH\|^ERROR" $(SRAM_CLOCK_RESULTS)/run.log; exit 1; }
	grep -h "^sram clock:\|^BENCH" $(SRAM_CLOCK_RESULTS)/run.log
	grep -q "^BENCH PASS" $(SRAM_CLOCK_RESULTS)/run.log || { echo "sram-clock: the bench failed on $(CHECK_NETLIST)" >&2; exit 1; }

# the check must fail on a copy with the clock gate of memory 0 held open,
# and on that memory alone
sram-clock-broken: $(CHECK_NETLIST) $(CELL_MODELS) $(MEMORY_MODEL) tests/sram_clock/sram_clock_monitor.sv
	mkdir -p $(SRAM_CLOCK_BROKEN)
	python3 scripts/sram_clock_monitor.py --memory-cell $(MEMORY_CELL) --bypass 0 $(CHECK_NETLIST) \
		$(SRAM_CLOCK_BROKEN)/bypassed.v
	$(call sram_clock_build,$(SRAM_CLOCK_BROKEN)/bypassed.v,$(SRAM_CLOCK_BROKEN))
	if $(call sram_clock_run,$(SRAM_CLOCK_BROKEN)); then \
		echo "sram-clock passed a netlist with the clock gate of memory 0 bypassed" >&2; exit 1; fi
	grep -h "^FAIL sram clock\|^sram clock: .* memories pass\|^BENCH" $(SRAM_CLOCK_BROKEN)/run.log
	grep -q "^FAIL sram clock 0: .* edges with ce_in not high" $(SRAM_CLOCK_BROKEN)/run.log
	[ "$$(grep -c '^FAIL sram clock [0-9]*:' $(SRAM_CLOCK_BROKEN)/run.log)" -eq 1 ]

.DEFAULT_GOAL := $(checks_default_goal)
