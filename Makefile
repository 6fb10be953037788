VARIANT ?= base

# the derivative at half-width 10 (DERIVATIVE=hw10) is release 1.2's
# function at the 1.125 GHz part's clocks with twenty row memories, in an
# outline of its own; every target of it runs at half-width 10
DERIVATIVE ?= none
ifeq ($(filter none hw10 m8,$(DERIVATIVE)),)
$(error DERIVATIVE must be none, hw10 or m8)
endif
HW10_HALF_WIDTH = 10
ifeq ($(DERIVATIVE),hw10)
ifneq ($(filter command line environment,$(origin HALF_WIDTH)),)
ifneq ($(HALF_WIDTH),$(HW10_HALF_WIDTH))
$(error the hw10 derivative is built at HALF_WIDTH $(HW10_HALF_WIDTH), not $(HALF_WIDTH))
endif
endif
override HALF_WIDTH := $(HW10_HALF_WIDTH)
RELEASE ?= 1.2
ifneq ($(RELEASE)/$(VARIANT),1.2/base)
$(error the hw10 derivative is release 1.2 in one outline: give no RELEASE or VARIANT)
endif
endif

# the derivative with eight 256 x 256 row memories (DERIVATIVE=m8) is the
# low-power build of the 1.25 GHz grade with two rows in each memory word,
# in both revisions of release 1.1's outlines
ifeq ($(DERIVATIVE),m8)
ifneq ($(filter-out 1g25,$(GRADE))$(filter-out 1.2,$(RELEASE))$(filter-out 1,$(LOWPOWER))$(filter-out 0,$(SPARES)),)
$(error the m8 derivative is the low-power build of the 1g25 grade: give no GRADE, RELEASE, LOWPOWER or SPARES)
endif
override GRADE := 1g25
override RELEASE := 1.2
override LOWPOWER := 1
endif
HALF_WIDTH ?= 8
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

ifeq ($(filter base narrow,$(VARIANT)),)
$(error VARIANT must be base or narrow)
endif

# release 1.0 is the frozen netlist's layout; release 1.1 is the functional
# ECO on it, from the patched rtl, in a folder of its own
RELEASE ?= 1.0
ifeq ($(filter 1.0 1.1 1.2,$(RELEASE)),)
$(error RELEASE must be 1.0, 1.1 or 1.2)
endif

BUILD = build
SYNTH_DIR = $(BUILD)/synth
STAMPS = $(BUILD)/stamps
ECO_BUILD = $(BUILD)/eco
ECO_SYNTH_DIR = $(ECO_BUILD)/synth
FIRST_RESULTS = $(BUILD)/$(VARIANT)

ifeq ($(RELEASE),1.1)
RESULTS = $(ECO_BUILD)/$(VARIANT)
RELEASE_SYNTH = $(ECO_SYNTH_DIR)/dea.v
ROUTED = 8_functional_eco
else
RESULTS = $(FIRST_RESULTS)
RELEASE_SYNTH = $(SYNTH_DIR)/dea.v
ROUTED = 6_eco
endif

# speed grade: 1g125 is the 1.125 GHz part of releases 1.0 and 1.1; 1g25 is
# release 1.1's function at 1.25 GHz, synthesized again into a frozen netlist
# of its own and laid out afresh in release 1.1's outlines. Its periods and
# port budgets are the variables of its sign-off mode, which the synthesis
# and the flow get in their environment
GRADE ?= 1g125
ifeq ($(filter 1g125 1g25,$(GRADE)),)
$(error GRADE must be 1g125 or 1g25)
endif
GRADE_BUILD = $(BUILD)/1g25
GRADE_SYNTH_DIR = $(GRADE_BUILD)/synth
GRADE_MODES = signoff/dea_1g25.modes.toml
GRADE_FROZEN_SUM = flow/frozen_netlist_1g25.sha256
GRADE_VARS := $(shell python3 -c 'import sys, tomllib; modes = tomllib.load(open(sys.argv[1], "rb"))["mode"]; \
	print(" ".join(f"{k}={v}" for k, v in [m for m in modes if m["name"] == "func"][0]["vars"].items()))' $(GRADE_MODES))
ifeq ($(GRADE_VARS),)
$(error no variables of the func mode in $(GRADE_MODES))
endif
# the grade's spare base (SPARES=1) is its frozen netlist laid out afresh
# with spare cells, and release 1.2 the metal-only ECO on that layout
SPARES ?= 0
ifeq ($(filter 0 1,$(SPARES)),)
$(error SPARES must be 0 or 1)
endif
SPARE_BUILD = $(GRADE_BUILD)/spare
METAL_BUILD = $(GRADE_BUILD)/metal
METAL_SYNTH_DIR = $(METAL_BUILD)/synth
ifeq ($(GRADE),1g25)
ifeq ($(filter 1.1 1.2,$(RELEASE)),)
$(error the 1g25 grade is release 1.1 or 1.2: give RELEASE=1.1 or RELEASE=1.2)
endif
RESULTS = $(GRADE_BUILD)/$(VARIANT)
RELEASE_SYNTH = $(GRADE_SYNTH_DIR)/dea.v
ROUTED = 6_eco
FROZEN_SUM = $(GRADE_FROZEN_SUM)
GRADE_ENV = $(GRADE_VARS)
ifeq ($(SPARES),1)
RESULTS = $(SPARE_BUILD)/$(VARIANT)
GRADE_ENV = $(GRADE_VARS) SPARES=1
endif
ifeq ($(RELEASE),1.2)
RESULTS = $(METAL_BUILD)/$(VARIANT)
RELEASE_SYNTH = $(METAL_SYNTH_DIR)/dea.v
ROUTED = 8_metal_eco
endif
# the outline of each revision is its release 1.1 layout's
OUTLINE_LAYOUTS = $(ECO_BUILD)/base/final.def $(ECO_BUILD)/narrow/final.def
else
ifeq ($(RELEASE)/$(DERIVATIVE),1.2/none)
$(error release 1.2 is of the 1g25 grade: give GRADE=1g25)
endif
# both revisions of releases 1.0 and 1.1 start from the frozen netlist alone
FROZEN_SUM = flow/frozen_netlist.sha256
GRADE_ENV =
OUTLINE_LAYOUTS =
endif

HW10_BUILD = $(BUILD)/hw10
HW10_SYNTH_DIR = $(HW10_BUILD)/synth
ifeq ($(DERIVATIVE),hw10)
ifneq ($(GRADE)/$(SPARES),1g125/0)
$(error the hw10 derivative is of the 1.125 GHz part and has its spares from the first layout: give no GRADE or SPARES)
endif
RESULTS = $(HW10_BUILD)/$(VARIANT)
RELEASE_SYNTH = $(HW10_SYNTH_DIR)/dea.v
ROUTED = 6_eco
FROZEN_SUM = flow/frozen_netlist_hw10.sha256
GRADE_ENV = SPARES=1 DERIVATIVE=hw10
FLOOR_CONFIG = flow/config_hw10.tcl
endif

# the grade's low-power build (LOWPOWER=1) is release 1.2's function with
# gated row memory clocks and window words loaded once a word period: the
# low-power patch applied after the 1.1 and 1.2 patches, synthesized into a
# frozen netlist of its own and laid out afresh in release 1.1's outlines,
# with spares as in the spare base
LOWPOWER ?= 0
ifeq ($(filter 0 1,$(LOWPOWER)),)
$(error LOWPOWER must be 0 or 1)
endif
LP_BUILD = $(GRADE_BUILD)/lp
LP_SYNTH_DIR = $(LP_BUILD)/synth

# the flow reads these switches from its environment, which gets them from
# each level's settings alone, never from make's command line: a sub-make
# that builds another level would otherwise hand them on
unexport SPARES LOWPOWER DERIVATIVE
ifeq ($(LOWPOWER),1)
ifeq ($(filter 1g25/1.2/0/none 1g25/1.2/0/m8,$(GRADE)/$(RELEASE)/$(SPARES)/$(DERIVATIVE)),)
$(error the low-power build is release 1.2 of the 1g25 grade with its own spares: give GRADE=1g25 RELEASE=1.2 and no SPARES or DERIVATIVE)
endif
RESULTS = $(LP_BUILD)/$(VARIANT)
RELEASE_SYNTH = $(LP_SYNTH_DIR)/dea.v
ROUTED = 6_eco
FROZEN_SUM = flow/frozen_netlist_1g25_lp.sha256
GRADE_ENV = $(GRADE_VARS) SPARES=1 LOWPOWER=1
endif
M8_BUILD = $(GRADE_BUILD)/m8
M8_SYNTH_DIR = $(M8_BUILD)/synth
ifeq ($(DERIVATIVE),m8)
RESULTS = $(M8_BUILD)/$(VARIANT)
RELEASE_SYNTH = $(M8_SYNTH_DIR)/dea.v
FROZEN_SUM = flow/frozen_netlist_1g25_m8.sha256
GRADE_ENV = $(GRADE_VARS) SPARES=1 LOWPOWER=1 DERIVATIVE=m8
endif

# the errata of release 1.2 (ERRATA=1): each candidate's color gradient is
# taken across the boundary that its own snap makes, and a first line lost
# from one stream after a normal frame end costs one frame only, while a last
# line sent twice or stray pixels between frames cost none. The errata patch
# and then the pairing patch are applied after a level's own patches, and
# every level that carries release 1.2's function is synthesized into a
# frozen netlist of its own and laid out afresh in a folder of its own. The
# grade's release 1.2 is then a new layout with spare groups, as the spare
# base, instead of a metal ECO
ERRATA ?= 0
unexport ERRATA
ifeq ($(filter 0 1,$(ERRATA)),)
$(error ERRATA must be 0 or 1)
endif
ifeq ($(ERRATA),1)
ifneq ($(RELEASE)/$(SPARES),1.2/0)
$(error the errata are of release 1.2's levels: give RELEASE=1.2 GRADE=1g25, LOWPOWER=1 or a DERIVATIVE, and no SPARES)
endif
ERRATA_PATCH = eco/release_1.2_errata.patch eco/release_1.2_errata_pairing.patch
ERRATA_COPIED = doc/microarchitecture.rst
METAL_BUILD = $(GRADE_BUILD)/errata
HW10_BUILD = $(BUILD)/hw10/errata
LP_BUILD = $(GRADE_BUILD)/lp/errata
M8_BUILD = $(GRADE_BUILD)/m8/errata
ifeq ($(DERIVATIVE),hw10)
FROZEN_SUM = flow/frozen_netlist_hw10_errata.sha256
else ifeq ($(DERIVATIVE),m8)
FROZEN_SUM = flow/frozen_netlist_1g25_m8_errata.sha256
else ifeq ($(LOWPOWER),1)
FROZEN_SUM = flow/frozen_netlist_1g25_lp_errata.sha256
# a slew repair buffer of the scan enable on the west core edge of the base
# revision came out 48 um from the nearest spare group, so the spare groups
# cover the whole free core, as in the eight-SRAM derivative
GRADE_ENV += SPARE_COVER_CORE=1
else
FROZEN_SUM = flow/frozen_netlist_1g25_errata.sha256
ROUTED = 6_eco
GRADE_ENV = $(GRADE_VARS) SPARES=1
endif
else
ERRATA_PATCH =
ERRATA_COPIED =
endif

# the model cases that an errata copy's bench reads are its own
errata_cases = $(if $(ERRATA_PATCH),sed -i 's|+cases=[^ "]*|+cases=$(1)/tests/cases/model_cases.txt|' $(1)/design.json)

# the row memory cell, named once in the flow's settings
MEMORY_CELL := $(shell echo 'source flow/config.tcl; puts $$memory_cell' | DERIVATIVE=$(DERIVATIVE) tclsh)
ifeq ($(MEMORY_CELL),)
$(error no memory cell in flow/config.tcl)
endif

# layouts with spare groups: the grade's spare base, the derivative and the
# low-power build
WITH_SPARES = $(if $(filter hw10,$(DERIVATIVE))$(filter 1g25/1,$(GRADE)/$(SPARES))$(filter 1,$(LOWPOWER) $(ERRATA)),1,0)

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

include tools/tools.mk
include scripts/checks.mk

.PHONY: all synth floorplan global-place place early check-floorplan check-floorplan-test check-scan-balance-test \
	picture ci clock-tree route eco final views check-views-broken signoff FORCE
.DELETE_ON_ERROR:

all: place

# content stamps: a stamp changes only when its file's content does, so a
# stage runs again only when one of its inputs really changed
stamp = $(patsubst %,$(STAMPS)/%.md5,$(1))

$(STAMPS)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

# settings that are not in a file
$(SYNTH_DIR)/settings: FORCE
	@[ "$(DERIVATIVE)" = none ] || { echo "the part's synthesis settings are not written for the derivative" >&2; exit 1; }
	@mkdir -p $(@D)
	@echo "HALF_WIDTH=$(HALF_WIDTH)" | cmp -s - $@ || echo "HALF_WIDTH=$(HALF_WIDTH)" > $@

$(RESULTS)/settings: FORCE
	@mkdir -p $(@D)
	@echo "VARIANT=$(VARIANT) $(GRADE_ENV)" | cmp -s - $@ || echo "VARIANT=$(VARIANT) $(GRADE_ENV)" > $@

$(GRADE_SYNTH_DIR)/settings: FORCE
	@mkdir -p $(@D)
	@echo "HALF_WIDTH=$(HALF_WIDTH) $(GRADE_VARS)" | cmp -s - $@ || echo "HALF_WIDTH=$(HALF_WIDTH) $(GRADE_VARS)" > $@

# synthesis
synth: $(SYNTH_DIR)/dea.v

$(SYNTH_DIR)/rtl.f: $(call stamp,design.json)
	@mkdir -p $(@D)
	printf '%s\n' $(RTL_FILES) > $@

$(SYNTH_DIR)/dea.v: $(call stamp,$(RTL_FILES) $(SYNTH_DIR)/rtl.f tools/synth.tcl constraints/func.sdc) \
		$(SYNTH_DIR)/settings
	@[ "$(DERIVATIVE)" = none ] || { echo "the part's netlist is not built at the derivative's half-width" >&2; exit 1; }
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(SYNTH_DIR) HALF_WIDTH=$(HALF_WIDTH) THREADS=$(THREADS) \
		RTL_LIST=$(SYNTH_DIR)/rtl.f $(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(SYNTH_DIR)/synth.log

# release 1.1: the patch of eco/ applied to a copy of the release 1.0 rtl,
# model and bench, and its synthesis with the same script and settings
ECO_COPY = $(ECO_BUILD)/source
ECO_PATCH = eco/release_1.1.patch
ECO_COPIED := $(sort $(shell find rtl model tb tests -type f)) design.json

.PHONY: eco-source eco-synth
eco-source: $(ECO_BUILD)/design.json
eco-synth: $(ECO_SYNTH_DIR)/dea.v

$(ECO_BUILD)/design.json: $(call stamp,$(ECO_PATCH) $(ECO_COPIED) scripts/eco_design.py)
	rm -rf $(ECO_COPY)
	mkdir -p $(ECO_COPY)
	cp -r --parents $(ECO_COPIED) $(ECO_COPY)/
	patch -p1 -d $(ECO_COPY) --no-backup-if-mismatch --forward --quiet < $(ECO_PATCH)
	python3 scripts/eco_design.py $(ECO_COPY) $@

$(ECO_SYNTH_DIR)/rtl.f: $(call stamp,$(ECO_BUILD)/design.json)
	@mkdir -p $(@D)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_BUILD)/design.json > $@

# the patched rtl files come with the copy, and their content decides
# whether the patched design is synthesized again
ECO_RTL_FILES = $(addprefix $(ECO_COPY)/,$(RTL_FILES))
$(ECO_RTL_FILES): $(ECO_BUILD)/design.json ;

$(ECO_SYNTH_DIR)/dea.v: $(call stamp,$(ECO_RTL_FILES) $(ECO_SYNTH_DIR)/rtl.f tools/synth.tcl constraints/func.sdc) \
		$(SYNTH_DIR)/settings
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(ECO_SYNTH_DIR) HALF_WIDTH=$(HALF_WIDTH) THREADS=$(THREADS) \
		RTL_LIST=$(ECO_SYNTH_DIR)/rtl.f $(SYNTHESIZE) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(ECO_SYNTH_DIR)/synth.log

# the 1.25 GHz grade: the patched rtl of release 1.1 synthesized with the
# grade's periods and budgets, and its design description, the patched
# copy's with only the two clocks changed
.PHONY: grade-source grade-synth
grade-source: $(GRADE_BUILD)/design.json
grade-synth: $(GRADE_SYNTH_DIR)/dea.v

$(GRADE_BUILD)/design.json: $(call stamp,$(ECO_BUILD)/design.json scripts/grade_design.py $(GRADE_MODES))
	@mkdir -p $(@D)
	python3 scripts/grade_design.py $(ECO_BUILD)/design.json $(GRADE_MODES) $@

$(GRADE_SYNTH_DIR)/dea.v: $(call stamp,$(ECO_RTL_FILES) $(ECO_SYNTH_DIR)/rtl.f tools/synth.tcl constraints/func.sdc) \
		$(GRADE_SYNTH_DIR)/settings
	$(GRADE_VARS) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(GRADE_SYNTH_DIR) HALF_WIDTH=$(HALF_WIDTH) THREADS=$(THREADS) \
		RTL_LIST=$(ECO_SYNTH_DIR)/rtl.f $(SYNTHESIZE) > $(GRADE_SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(GRADE_SYNTH_DIR)/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(GRADE_SYNTH_DIR)/synth.log

# release 1.2 of the grade: both patches applied to a copy, in order, and
# the copy's description with the grade's clocks; its synthesis at 0.8 ns
METAL_COPY = $(METAL_BUILD)/source
METAL_PATCH = eco/release_1.2.patch
METAL_COPIED = $(ECO_COPIED) doc/interface.rst $(ERRATA_COPIED)

.PHONY: metal-source metal-synth
metal-source: $(METAL_BUILD)/design.json
metal-synth: $(METAL_SYNTH_DIR)/dea.v

$(METAL_BUILD)/design.json: $(call stamp,$(ECO_PATCH) $(METAL_PATCH) $(ERRATA_PATCH) $(METAL_COPIED) scripts/eco_design.py \
		scripts/grade_design.py $(GRADE_MODES))
	rm -rf $(METAL_COPY)
	mkdir -p $(METAL_COPY)
	cp -r --parents $(METAL_COPIED) $(METAL_COPY)/
	for patch in $(ECO_PATCH) $(METAL_PATCH) $(ERRATA_PATCH); do \
		patch -p1 -d $(METAL_COPY) --no-backup-if-mismatch --forward --quiet < $$patch || exit 1; done
	$(call errata_cases,$(METAL_COPY))
	python3 scripts/eco_design.py $(METAL_COPY) $(METAL_BUILD)/patched.json
	python3 scripts/grade_design.py $(METAL_BUILD)/patched.json $(GRADE_MODES) $@

$(METAL_SYNTH_DIR)/rtl.f: $(call stamp,$(METAL_BUILD)/design.json)
	@mkdir -p $(@D)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(METAL_BUILD)/design.json > $@

METAL_RTL_FILES = $(addprefix $(METAL_COPY)/,$(RTL_FILES))
$(METAL_RTL_FILES): $(METAL_BUILD)/design.json ;

$(METAL_SYNTH_DIR)/dea.v: $(call stamp,$(METAL_RTL_FILES) $(METAL_SYNTH_DIR)/rtl.f tools/synth.tcl constraints/func.sdc) \
		$(GRADE_SYNTH_DIR)/settings
	@mkdir -p $(@D)
	$(GRADE_VARS) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(METAL_SYNTH_DIR) HALF_WIDTH=$(HALF_WIDTH) THREADS=$(THREADS) \
		RTL_LIST=$(METAL_SYNTH_DIR)/rtl.f $(SYNTHESIZE) > $(METAL_SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(METAL_SYNTH_DIR)/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(METAL_SYNTH_DIR)/synth.log

# the derivative: both patches and the derivative's own, which sets the
# top's half-width to 10, applied to a copy in order; its description keeps
# the part's clocks
HW10_COPY = $(HW10_BUILD)/source
HW10_PATCH = eco/dea_hw10.patch
# with the errata, the derivative's own changes are carried onto the errata
# copy and applied after it, with its hand-worked candidate costs worked
# again under the corrected gradient rule
HW10_PATCHES = $(if $(ERRATA_PATCH),$(ERRATA_PATCH) eco/dea_hw10_errata.patch,$(HW10_PATCH))

.PHONY: hw10-source hw10-synth
hw10-source: $(HW10_BUILD)/design.json
hw10-synth: $(HW10_SYNTH_DIR)/dea.v

$(HW10_BUILD)/design.json: $(call stamp,$(ECO_PATCH) $(METAL_PATCH) $(HW10_PATCHES) $(METAL_COPIED) scripts/eco_design.py)
	rm -rf $(HW10_COPY)
	mkdir -p $(HW10_COPY)
	cp -r --parents $(METAL_COPIED) $(HW10_COPY)/
	for patch in $(ECO_PATCH) $(METAL_PATCH) $(HW10_PATCHES); do \
		patch -p1 -d $(HW10_COPY) --no-backup-if-mismatch --forward --quiet < $$patch || exit 1; done
	$(call errata_cases,$(HW10_COPY))
	python3 scripts/eco_design.py $(HW10_COPY) $@

$(HW10_SYNTH_DIR)/rtl.f: $(call stamp,$(HW10_BUILD)/design.json)
	@mkdir -p $(@D)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(HW10_BUILD)/design.json > $@

HW10_RTL_FILES = $(addprefix $(HW10_COPY)/,$(RTL_FILES))
$(HW10_RTL_FILES): $(HW10_BUILD)/design.json ;

$(HW10_SYNTH_DIR)/settings: FORCE
	@mkdir -p $(@D)
	@echo "HALF_WIDTH=$(HW10_HALF_WIDTH)" | cmp -s - $@ || echo "HALF_WIDTH=$(HW10_HALF_WIDTH)" > $@

$(HW10_SYNTH_DIR)/dea.v: $(call stamp,$(HW10_RTL_FILES) $(HW10_SYNTH_DIR)/rtl.f tools/synth.tcl constraints/func.sdc) \
		$(HW10_SYNTH_DIR)/settings
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(HW10_SYNTH_DIR) HALF_WIDTH=$(HW10_HALF_WIDTH) THREADS=$(THREADS) \
		RTL_LIST=$(HW10_SYNTH_DIR)/rtl.f $(SYNTHESIZE) > $(HW10_SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(HW10_SYNTH_DIR)/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(HW10_SYNTH_DIR)/synth.log

# the low-power build: the 1.1, 1.2 and low-power patches applied to a
# copy in order, with the documents that describe its clocking and power;
# its description is release 1.2's, with the grade's clocks
LP_COPY = $(LP_BUILD)/source
LP_PATCH = eco/dea_1g25_lp.patch
LP_COPIED = $(METAL_COPIED) doc/microarchitecture.rst doc/plan.rst doc/power.rst

.PHONY: lp-source lp-synth
lp-source: $(LP_BUILD)/design.json
lp-synth: $(LP_SYNTH_DIR)/dea.v

$(LP_BUILD)/design.json: $(call stamp,$(ECO_PATCH) $(METAL_PATCH) $(LP_PATCH) $(ERRATA_PATCH) $(LP_COPIED) \
		scripts/eco_design.py scripts/grade_design.py scripts/lp_patch_files.py $(GRADE_MODES))
	rm -rf $(LP_COPY)
	mkdir -p $(LP_COPY)
	python3 scripts/lp_patch_files.py $(LP_PATCH)
	cp -r --parents $(LP_COPIED) $(LP_COPY)/
	for patch in $(ECO_PATCH) $(METAL_PATCH) $(LP_PATCH) $(ERRATA_PATCH); do \
		patch -p1 -d $(LP_COPY) --no-backup-if-mismatch --forward --quiet < $$patch || exit 1; done
	$(call errata_cases,$(LP_COPY))
	python3 scripts/eco_design.py $(LP_COPY) $(LP_BUILD)/patched.json
	python3 scripts/grade_design.py $(LP_BUILD)/patched.json $(GRADE_MODES) $@

$(LP_SYNTH_DIR)/rtl.f: $(call stamp,$(LP_BUILD)/design.json)
	@mkdir -p $(@D)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(LP_BUILD)/design.json > $@

LP_RTL_FILES = $(addprefix $(LP_COPY)/,$(RTL_FILES))
$(LP_RTL_FILES): $(LP_BUILD)/design.json ;

$(LP_SYNTH_DIR)/dea.v: $(call stamp,$(LP_RTL_FILES) $(LP_SYNTH_DIR)/rtl.f tools/synth.tcl constraints/func.sdc) \
		$(GRADE_SYNTH_DIR)/settings
	@mkdir -p $(@D)
	$(GRADE_VARS) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(LP_SYNTH_DIR) HALF_WIDTH=$(HALF_WIDTH) THREADS=$(THREADS) \
		RTL_LIST=$(LP_SYNTH_DIR)/rtl.f $(SYNTHESIZE) > $(LP_SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(LP_SYNTH_DIR)/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(LP_SYNTH_DIR)/synth.log

# the low-power patch may touch the rtl and the documents of its clocking
# and power, and no file of the bench, the model, the bench data or the
# design description; the check must refuse a patch that touches the bench
.PHONY: lp-patch-broken
lp-patch-broken:
	@mkdir -p $(LP_BUILD)
	{ cat $(LP_PATCH); printf '%s\n' 'diff -ru a/tb/dea_tb.sv b/tb/dea_tb.sv' '--- a/tb/dea_tb.sv' '+++ b/tb/dea_tb.sv' \
		'@@ -1,1 +1,1 @@' '-x' '+y'; } > $(LP_BUILD)/bench_patch.patch
	if python3 scripts/lp_patch_files.py $(LP_BUILD)/bench_patch.patch > $(LP_BUILD)/lp_patch_broken.log 2>&1; then \
		echo "the patch check passed a low-power patch that touches the bench" >&2; exit 1; fi
	grep -h "^FAIL" $(LP_BUILD)/lp_patch_broken.log

# the derivative with eight 256 x 256 row memories: the 1.1, 1.2,
# low-power and memory patches applied to a copy in order; its description
# is the low-power build's with the new memory as its macro
M8_COPY = $(M8_BUILD)/source
M8_PATCH = eco/dea_1g25_m8.patch

.PHONY: m8-source m8-synth m8-patch-broken
m8-source: $(M8_BUILD)/design.json
m8-synth: $(M8_SYNTH_DIR)/dea.v

$(M8_BUILD)/design.json: $(call stamp,$(ECO_PATCH) $(METAL_PATCH) $(LP_PATCH) $(M8_PATCH) $(ERRATA_PATCH) $(LP_COPIED) \
		scripts/eco_design.py scripts/grade_design.py scripts/lp_patch_files.py scripts/m8_patch_files.py \
		flow/config.tcl flow/config_m8.tcl $(GRADE_MODES))
	rm -rf $(M8_COPY)
	mkdir -p $(M8_COPY)
	python3 scripts/lp_patch_files.py $(LP_PATCH)
	python3 scripts/m8_patch_files.py $(M8_PATCH)
	cp -r --parents $(LP_COPIED) $(M8_COPY)/
	for patch in $(ECO_PATCH) $(METAL_PATCH) $(LP_PATCH) $(M8_PATCH) $(ERRATA_PATCH); do \
		patch -p1 -d $(M8_COPY) --no-backup-if-mismatch --forward --quiet < $$patch || exit 1; done
	$(call errata_cases,$(M8_COPY))
	python3 scripts/eco_design.py $(M8_COPY) $(M8_BUILD)/patched.json
	python3 scripts/grade_design.py $(M8_BUILD)/patched.json $(GRADE_MODES) $@ $(MEMORY_CELL)

$(M8_SYNTH_DIR)/rtl.f: $(call stamp,$(M8_BUILD)/design.json)
	@mkdir -p $(@D)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(M8_BUILD)/design.json > $@

M8_RTL_FILES = $(addprefix $(M8_COPY)/,$(RTL_FILES))
$(M8_RTL_FILES): $(M8_BUILD)/design.json ;

$(M8_SYNTH_DIR)/dea.v: $(call stamp,$(M8_RTL_FILES) $(M8_SYNTH_DIR)/rtl.f tools/synth.tcl constraints/func.sdc) \
		$(GRADE_SYNTH_DIR)/settings
	@mkdir -p $(@D)
	$(GRADE_VARS) DERIVATIVE=m8 PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(M8_SYNTH_DIR) HALF_WIDTH=$(HALF_WIDTH) \
		THREADS=$(THREADS) RTL_LIST=$(M8_SYNTH_DIR)/rtl.f $(SYNTHESIZE) > $(M8_SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(M8_SYNTH_DIR)/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(M8_SYNTH_DIR)/synth.log

# the memory patch may change the row memory wrapper, the row buffer and
# the row memory documents and add the memory's bench model; the check must
# refuse a patch that touches another bench file
m8-patch-broken:
	@mkdir -p $(M8_BUILD)
	{ cat $(M8_PATCH); printf '%s\n' 'diff -ru a/tb/dea_tb.sv b/tb/dea_tb.sv' '--- a/tb/dea_tb.sv' '+++ b/tb/dea_tb.sv' \
		'@@ -1,1 +1,1 @@' '-x' '+y'; } > $(M8_BUILD)/bench_patch.patch
	if python3 scripts/m8_patch_files.py $(M8_BUILD)/bench_patch.patch > $(M8_BUILD)/m8_patch_broken.log 2>&1; then \
		echo "the patch check passed a memory patch that touches the bench" >&2; exit 1; fi
	grep -h "^FAIL" $(M8_BUILD)/m8_patch_broken.log

# layout stages, each from the database of the one before
FLOW_ENV = $(GRADE_ENV) OUTLINE="$(OUTLINE_LAYOUTS)" PLATFORM_DIR=$(PLATFORM_DIR) RESULTS=$(RESULTS) VARIANT=$(VARIANT) THREADS=$(THREADS) \
	NETLIST=$(RELEASE_SYNTH) ROUTED=$(ROUTED)
# a derivative's own settings count as an input of every stage
DERIVATIVE_CONFIG = $(if $(filter none,$(DERIVATIVE)),,flow/config_$(DERIVATIVE).tcl)
FLOW_COMMON = flow/common.tcl flow/config.tcl constraints/func.sdc $(DERIVATIVE_CONFIG)

define run_stage
	@mkdir -p $(RESULTS)/logs
	$(FLOW_ENV) $(ROUTER) flow/$(1).tcl > $(RESULTS)/logs/$(1).log 2>&1 \
		|| { tail -40 $(RESULTS)/logs/$(1).log; exit 1; }
endef

floorplan: $(RESULTS)/1_floorplan.odb
global-place: $(RESULTS)/2_global_place.odb
place: $(RESULTS)/4_detail_place.odb

$(RESULTS)/1_floorplan.odb: $(call stamp,flow/1_floorplan.tcl $(FLOW_COMMON) $(FLOOR_CONFIG) $(RELEASE_SYNTH) $(FROZEN_SUM) \
		$(OUTLINE_LAYOUTS)) $(RESULTS)/settings
	@echo "$$(cat $(FROZEN_SUM))  $(RELEASE_SYNTH)" | sha256sum --check --status \
		|| { echo "$(RELEASE_SYNTH) is not the frozen netlist of $(FROZEN_SUM)" >&2; exit 1; }
	$(call run_stage,1_floorplan)
	grep -h "^outline\|^banks\|^bands\|^scan\|^utilization" $(RESULTS)/logs/1_floorplan.log

$(RESULTS)/2_global_place.odb: $(call stamp,flow/2_global_place.tcl $(FLOW_COMMON) $(RESULTS)/1_floorplan.odb)
	$(call run_stage,2_global_place)

# the spare base takes its spare groups after global placement, so that the
# chains are stitched through the spare flops
ifeq ($(WITH_SPARES),1)
SCAN_START = $(RESULTS)/2_spares.odb
else
SCAN_START = $(RESULTS)/2_global_place.odb
endif

$(RESULTS)/2_spares.odb: $(call stamp,flow/2_spares.tcl flow/spare_groups.py $(FLOW_COMMON) $(RESULTS)/2_global_place.odb)
	$(call run_stage,2_spares)
	grep -h "^spare" $(RESULTS)/logs/2_spares.log

$(RESULTS)/3_scan_chains.odb: $(call stamp,flow/3_scan_chains.tcl $(FLOW_COMMON) $(SCAN_START))
	$(call run_stage,3_scan_chains)
	grep -h "^scan" $(RESULTS)/logs/3_scan_chains.log

$(RESULTS)/4_detail_place.odb: $(call stamp,flow/4_detail_place.tcl $(FLOW_COMMON) $(RESULTS)/3_scan_chains.odb)
	$(call run_stage,4_detail_place)
	grep -h "^worst slack\|^tns" $(RESULTS)/logs/4_detail_place.log

clock-tree: $(RESULTS)/5_clock_tree.odb
route: $(RESULTS)/6_route.odb
final: $(RESULTS)/final.gds $(RESULTS)/routed.png

$(RESULTS)/5_clock_tree.odb: $(call stamp,flow/5_clock_tree.tcl $(FLOW_COMMON) $(RESULTS)/4_detail_place.odb)
	$(call run_stage,5_clock_tree)
	grep -h "^clock tree\|^worst slack\|^tns" $(RESULTS)/logs/5_clock_tree.log

$(RESULTS)/6_route.odb: $(call stamp,flow/6_route.tcl $(FLOW_COMMON) $(RESULTS)/5_clock_tree.odb)
	$(call run_stage,6_route)
	grep -h "^global routes\|^extracted\|^route:\|^worst slack\|^tns\|^Design area" $(RESULTS)/logs/6_route.log

# setup recovery of layouts with spares, ahead of their hold ECO
ifeq ($(WITH_SPARES),1)
HOLD_START = $(RESULTS)/6_recover.odb
else
HOLD_START = $(RESULTS)/6_route.odb
endif

$(RESULTS)/6_recover.odb: $(call stamp,flow/6_recover.tcl $(FLOW_COMMON) $(RESULTS)/6_route.odb)
	$(call run_stage,6_recover)
	grep -h "^recover\|^extracted\|^worst slack\|^tns" $(RESULTS)/logs/6_recover.log

# hold ECO on the extracted wires of the routed layout
eco: $(RESULTS)/6_eco.odb

$(RESULTS)/6_eco.odb: $(call stamp,flow/6_eco.tcl $(FLOW_COMMON) $(HOLD_START))
	$(call run_stage,6_eco)
	grep -h "^extracted\|^hold ECO\|^route:\|^worst slack\|^tns" $(RESULTS)/logs/6_eco.log

# functional ECO of release 1.1 on the routed database of release 1.0:
# the logic difference of the two syntheses against the layout's netlist,
# then the stage that applies it
ifneq ($(filter 1.1/1g125 1.2/1g25,$(RELEASE)/$(GRADE)),)
ECO_LIBRARIES = $(wildcard $(foreach kind,AO INVBUF OA SIMPLE,$(LIB_DIR)/asap7sc7p5t_$(kind)_LVT_SS_nldm_*.lib.gz)) \
	$(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
ECO_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/$(MEMORY_CELL).lef
endif

ifeq ($(RELEASE)/$(GRADE),1.1/1g125)
ECO_LIBRARIES = $(wildcard $(foreach kind,AO INVBUF OA SIMPLE,$(LIB_DIR)/asap7sc7p5t_$(kind)_LVT_SS_nldm_*.lib.gz)) \
	$(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
ECO_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/$(MEMORY_CELL).lef

.PHONY: eco-patch functional-eco
eco-patch: $(RESULTS)/patch.tcl
functional-eco: $(RESULTS)/8_functional_eco.odb

$(FIRST_RESULTS)/final.def $(FIRST_RESULTS)/6_eco.odb:
	$(MAKE) final VARIANT=$(VARIANT) RELEASE=1.0 ERRATA=0

$(RESULTS)/patch.tcl: $(call stamp,scripts/eco_diff.py $(SYNTH_DIR)/dea.v $(ECO_SYNTH_DIR)/dea.v) \
		$(FIRST_RESULTS)/final.def
	@mkdir -p $(RESULTS)/logs
	printf '%s\n' $(ECO_LIBRARIES) > $(RESULTS)/libraries.txt
	PYTHONHASHSEED=0 python3 scripts/eco_diff.py $(SYNTH_DIR)/dea.v $(ECO_SYNTH_DIR)/dea.v $(FIRST_RESULTS)/final.v \
		$@ $(RESULTS)/patch.txt $(RESULTS)/libraries.txt $(ECO_LEFS)

# the stage must stop on a patch whose predicted removals leave out one of
# the gates that the layout query finds without a load
ECO_BROKEN = $(RESULTS)/functional_eco_broken

.PHONY: functional-eco-broken
functional-eco-broken: $(RESULTS)/patch.tcl $(FIRST_RESULTS)/6_eco.odb
	rm -rf $(ECO_BROKEN)
	mkdir -p $(ECO_BROKEN)/logs
	awk '/^set eco_expected_removed/ { print; getline; next } { print }' $(RESULTS)/patch.tcl > $(ECO_BROKEN)/patch.tcl
	if cmp -s $(RESULTS)/patch.tcl $(ECO_BROKEN)/patch.tcl; then \
		echo "functional-eco-broken: no predicted removal found" >&2; exit 1; fi
	if $(FLOW_ENV) RESULTS=$(ECO_BROKEN) START=$(FIRST_RESULTS) PATCH=$(ECO_BROKEN)/patch.tcl \
		$(ROUTER) flow/8_functional_eco.tcl > $(ECO_BROKEN)/logs/8_functional_eco.log 2>&1; then \
		echo "the functional ECO ran on a patch with a removal left out" >&2; exit 1; fi
	grep -h "^Error: .*the layout query removed" $(ECO_BROKEN)/logs/8_functional_eco.log | cut -c1-160

$(RESULTS)/8_functional_eco.odb: FLOW_ENV += START=$(FIRST_RESULTS) PATCH=$(RESULTS)/patch.tcl
$(RESULTS)/8_functional_eco.odb: $(call stamp,flow/8_functional_eco.tcl $(FLOW_COMMON) $(RESULTS)/patch.tcl \
		$(FIRST_RESULTS)/6_eco.odb)
	$(call run_stage,8_functional_eco)
	grep -h "^functional ECO\|^route:\|^worst slack\|^tns" $(RESULTS)/logs/8_functional_eco.log
endif

# release 1.2: the metal-only ECO on the routed spare base of the same
# revision. The logic difference gives the new logic as a module, which
# synthesis maps onto the spare gates alone, and the patch ties the mapped
# gates to the layout; the stage then takes spares for them
ifeq ($(RELEASE)/$(GRADE)/$(LOWPOWER),1.2/1g25/0)
SPARE_RESULTS = $(SPARE_BUILD)/$(VARIANT)
PATCH_DIR = $(RESULTS)/patch
SPARE_GATE_TYPES := $(shell echo 'source flow/config.tcl; puts [lsort -unique $$spare_gates]' | tclsh)
# a type that runs out near the change is left out of the mapping by
# METAL_MAP_EXCLUDE, which composes its function from the other spares
METAL_MAP_EXCLUDE ?=
MAPPED_TYPES = $(filter-out HB% $(METAL_MAP_EXCLUDE),$(SPARE_GATE_TYPES))

.PHONY: metal-patch metal-eco metal-eco-broken
metal-patch: $(RESULTS)/patch.tcl
metal-eco: $(RESULTS)/8_metal_eco.odb

$(SPARE_RESULTS)/final.def $(SPARE_RESULTS)/6_eco.odb:
	$(MAKE) final VARIANT=$(VARIANT) RELEASE=1.1 GRADE=1g25 SPARES=1 ERRATA=0

# of several nets with one function the difference takes the first it
# meets, and its search walks sets, so the hash seed is fixed for the same
# patch in every run
$(PATCH_DIR)/settings: FORCE
	@mkdir -p $(@D)
	@echo "MAPPED_TYPES=$(MAPPED_TYPES)" | cmp -s - $@ || echo "MAPPED_TYPES=$(MAPPED_TYPES)" > $@

$(RESULTS)/patch.tcl: $(call stamp,scripts/metal_diff.py scripts/metal_patch.py scripts/eco_diff.py flow/config.tcl \
		$(GRADE_SYNTH_DIR)/dea.v $(METAL_SYNTH_DIR)/dea.v $(SPARE_RESULTS)/final.def) $(PATCH_DIR)/settings
	@mkdir -p $(RESULTS)/logs $(PATCH_DIR)
	printf '%s\n' $(ECO_LIBRARIES) > $(PATCH_DIR)/libraries.txt
	PYTHONHASHSEED=0 python3 scripts/metal_diff.py $(GRADE_SYNTH_DIR)/dea.v $(METAL_SYNTH_DIR)/dea.v $(SPARE_RESULTS)/final.v \
		$(PATCH_DIR) $(PATCH_DIR)/libraries.txt "$(MAPPED_TYPES)" $(ECO_LEFS)
	$(SPARE_MAP) > $(PATCH_DIR)/map.log 2>&1 || { tail -20 $(PATCH_DIR)/map.log; exit 1; }
	PYTHONHASHSEED=0 python3 scripts/metal_patch.py $(PATCH_DIR)/patch_frame.json $(PATCH_DIR)/mapped.v $@ $(ECO_LEFS)

# what release 1.2 changed against its spare base, from the two DEFs: cells
# by type and place, nets rerouted and the mask layers touched; the supply
# masks above the signal stack must be untouched
.PHONY: metal-changes
metal-changes: $(RESULTS)/final.def $(SPARE_RESULTS)/final.def
	python3 scripts/def_changes.py $(SPARE_RESULTS)/final.def $(RESULTS)/final.def $(RESULTS)/changes.txt \
		| tee $(RESULTS)/logs/changes.log
	grep -q "^cells: .* 0 added, 0 removed" $(RESULTS)/logs/changes.log
	grep -q "^layers unchanged: .*V7, M8, V8, M9$$" $(RESULTS)/logs/changes.log

# the stage must stop on a gate that no free spare can take, and on an
# endpoint that no spare hold buffer can reach, each with the name
METAL_BROKEN = $(RESULTS)/metal_eco_broken

metal-eco-broken: $(RESULTS)/patch.tcl $(SPARE_RESULTS)/6_eco.odb
	rm -rf $(METAL_BROKEN)
	mkdir -p $(METAL_BROKEN)/gate/logs $(METAL_BROKEN)/hold/logs
	sed '/^set metal_cells/{n;s/ [A-Za-z0-9]*_ASAP7_75t_R / FAx1_ASAP7_75t_R /;}' $(RESULTS)/patch.tcl > $(METAL_BROKEN)/gate/patch.tcl
	if cmp -s $(RESULTS)/patch.tcl $(METAL_BROKEN)/gate/patch.tcl; then \
		echo "metal-eco-broken: no gate found in the patch" >&2; exit 1; fi
	{ cat $(RESULTS)/patch.tcl; echo "set metal_hold_buffer HB1xp67_ASAP7_75t_R"; } > $(METAL_BROKEN)/hold/patch.tcl
	for case in gate hold; do \
		if $(FLOW_ENV) RESULTS=$(METAL_BROKEN)/$$case START=$(SPARE_RESULTS) PATCH=$(METAL_BROKEN)/$$case/patch.tcl \
			$(ROUTER) flow/8_metal_eco.tcl > $(METAL_BROKEN)/$$case/logs/8_metal_eco.log 2>&1; then \
			echo "the metal ECO ran on the broken $$case patch" >&2; exit 1; fi; done
	grep -h "^Error: .*no free spare FAx1_ASAP7_75t_R within .* of gate 0" $(METAL_BROKEN)/gate/logs/8_metal_eco.log | cut -c1-160
	grep -h "^Error: .*runs out of hold delay" $(METAL_BROKEN)/hold/logs/8_metal_eco.log | cut -c1-200

$(RESULTS)/8_metal_eco.odb: FLOW_ENV += START=$(SPARE_RESULTS) PATCH=$(RESULTS)/patch.tcl
$(RESULTS)/8_metal_eco.odb: $(call stamp,flow/8_metal_eco.tcl $(FLOW_COMMON) $(RESULTS)/patch.tcl \
		$(SPARE_RESULTS)/6_eco.odb $(SPARE_RESULTS)/6_eco.spef)
	$(call run_stage,8_metal_eco)
	grep -h "^metal ECO\|^route:\|^worst slack\|^tns" $(RESULTS)/logs/8_metal_eco.log
endif

# the grade's outlines come from release 1.1's layouts
# the outlines are built without the low-power build's switch, which a
# sub-make would otherwise take from the command line
ifeq ($(GRADE),1g25)
$(OUTLINE_LAYOUTS):
	$(MAKE) final VARIANT=$(notdir $(@D)) RELEASE=1.1 GRADE=1g125 LOWPOWER=0 ERRATA=0
endif

# hand-off views: netlist and DEF by the router, the GDS by KLayout from the
# DEF with the cells' own layouts, and a picture
$(RESULTS)/final.def: $(call stamp,flow/7_final.tcl $(FLOW_COMMON) $(RESULTS)/$(ROUTED).odb)
	$(call run_stage,7_final)

$(RESULTS)/final.gds: $(call stamp,flow/stream.py $(RESULTS)/final.def)
	PLATFORM_DIR=$(PLATFORM_DIR) klayout -zz -r flow/stream.py -rd def_file=$(RESULTS)/final.def -rd gds_file=$@ -rd memory_cell=$(MEMORY_CELL) \
		> $(RESULTS)/logs/stream.log 2>&1 || { tail -20 $(RESULTS)/logs/stream.log; exit 1; }

$(RESULTS)/routed.png: $(RESULTS)/final.def flow/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) DERIVATIVE=$(DERIVATIVE) LAYOUT=$(RESULTS)/final.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
		$(if $(filter 8_metal_eco,$(ROUTED)),METAL_ECO_LOG=$(RESULTS)/logs/8_metal_eco.log) \
		$(VIEWER) flow/picture.tcl > $(RESULTS)/logs/routed_picture.log 2>&1

# views for the soc, from the routed database
VIEWS = $(RESULTS)/views
VIEW_CORNERS = slow typical fast
VIEW_MODES = func shift
VIEW_FILES = $(addprefix $(VIEWS)/,dea.gds dea.lef dea.v dea_pin_order.txt \
	$(foreach corner,$(VIEW_CORNERS),dea_$(corner).lib dea_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),dea_$(mode).sdc))

# the narrow revision's pins against the base layout are judged by the
# sign-off command's frozen table of its configuration
CHECK_VIEWS = PLATFORM_DIR=$(PLATFORM_DIR) tclsh scripts/check_views.tcl

views: $(VIEW_FILES)
	$(CHECK_VIEWS) $(VIEWS) $(RESULTS)/final.def $(RESULTS)/final.gds

$(VIEWS)/dea.gds: $(RESULTS)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/dea.v: $(RESULTS)/final.def
	@mkdir -p $(@D)
	cp $(RESULTS)/final.v $@

$(VIEWS)/dea_pin_order.txt: $(RESULTS)/final.def flow/pin_order.tcl
	@mkdir -p $(@D)
	tclsh flow/pin_order.tcl $< $@

$(VIEWS)/dea.lef: $(call stamp,flow/abstract.tcl $(FLOW_COMMON) $(RESULTS)/$(ROUTED).odb)
	$(call run_stage,abstract)
	grep -h "^abstract" $(RESULTS)/logs/abstract.log

# one session for each corner
$(VIEWS)/dea_%.lib $(VIEWS)/dea_%.spef: $(call stamp,flow/timing_model.tcl $(FLOW_COMMON) $(RESULTS)/$(ROUTED).odb)
	@mkdir -p $(RESULTS)/logs
	CORNER=$* $(FLOW_ENV) $(ROUTER) flow/timing_model.tcl > $(RESULTS)/logs/timing_model_$*.log 2>&1 \
		|| { tail -40 $(RESULTS)/logs/timing_model_$*.log; exit 1; }

$(VIEWS)/dea_%.sdc: $(call stamp,flow/constraints.tcl $(FLOW_COMMON) constraints/shift.sdc $(RESULTS)/$(ROUTED).odb) \
		$(VIEWS)/dea_slow.spef
	@mkdir -p $(RESULTS)/logs
	MODE=$* $(FLOW_ENV) $(ROUTER) flow/constraints.tcl > $(RESULTS)/logs/constraints_$*.log 2>&1 \
		|| { tail -40 $(RESULTS)/logs/constraints_$*.log; exit 1; }

# mean insertion delay of each clock at its registers, for the integration
# notes, one session a corner
.PHONY: insertion-delays
insertion-delays: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/dea_$(corner).spef)
	for corner in $(VIEW_CORNERS); do \
		CORNER=$$corner $(FLOW_ENV) $(ROUTER) flow/insertion_delays.tcl > $(RESULTS)/logs/insertion_delays_$$corner.log 2>&1 \
			|| { tail -20 $(RESULTS)/logs/insertion_delays_$$corner.log; exit 1; }; \
		grep -h "^insertion delay" $(RESULTS)/logs/insertion_delays_$$corner.log; \
	done

# row memory clocks at each corner: the lead over the input registers, the
# clock pin's transition and the inputs' hold, and in the low-power build the
# gate that each clock passes, one session a corner
.PHONY: memory-clocks
memory-clocks: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/dea_$(corner).spef)
	for corner in $(VIEW_CORNERS); do \
		CORNER=$$corner $(FLOW_ENV) $(ROUTER) flow/memory_clocks.tcl > $(RESULTS)/logs/memory_clocks_$$corner.log 2>&1 \
			|| { grep -h "^FAIL\|^Error" $(RESULTS)/logs/memory_clocks_$$corner.log; exit 1; }; \
		grep -h "^memory clocks:" $(RESULTS)/logs/memory_clocks_$$corner.log; \
	done

# the low-power check must refuse the spare base of the same revision,
# whose memories are clocked without gates. The spare base has the part's
# row memory, so the check reads it without a derivative's settings
.PHONY: memory-clocks-broken
memory-clocks-broken: $(SPARE_BUILD)/$(VARIANT)/views/dea_fast.spef
	@mkdir -p $(RESULTS)/logs
	if CORNER=fast $(FLOW_ENV) RESULTS=$(SPARE_BUILD)/$(VARIANT) LOWPOWER=1 DERIVATIVE=none $(ROUTER) flow/memory_clocks.tcl \
		> $(RESULTS)/logs/memory_clocks_broken.log 2>&1; then \
		echo "memory-clocks passed the spare base's ungated memories" >&2; exit 1; fi
	grep -c "^FAIL  memory clocks: .* is not clocked through .*u_clock_gate.gate" $(RESULTS)/logs/memory_clocks_broken.log
	grep -h "^FAIL" $(RESULTS)/logs/memory_clocks_broken.log | head -2

# the check must fail on broken views: color_tvalid as an output in the
# abstract, the fast model and the pin order, a wrong abstract size, a band
# closed in the abstract, a port missing from the fast model, a pin listed
# twice in the pin order and a wire in a band of the GDS
VIEWS_BROKEN = $(RESULTS)/views_broken
VIEWS_BROKEN_FAILS = "lef size" "lef directions" "M7 open in the lef" "liberty fast:" "liberty fast directions" \
	"pin order lists" "pin order directions" "gds with [1-9]"

check-views-broken: views
	rm -rf $(VIEWS_BROKEN)
	mkdir -p $(VIEWS_BROKEN)
	cp -l $(filter-out %/dea.gds %/dea.lef %/dea_fast.lib %/dea_pin_order.txt,$(VIEW_FILES)) $(VIEWS_BROKEN)/
	PLATFORM_DIR=$(PLATFORM_DIR) klayout -zz -r tests/band_shape.py -rd def_file=$(RESULTS)/final.def \
		-rd gds_file=$(VIEWS)/dea.gds -rd copy_file=$(VIEWS_BROKEN)/dea.gds
	sed -e 's/^\( *SIZE\) [0-9.]*/\1 1.0/' -e '/^  PIN color_tvalid$$/,/DIRECTION/s/INPUT/OUTPUT/' \
		-e '/^    LAYER M7 ;/{n;d;}' $(VIEWS)/dea.lef > $(VIEWS_BROKEN)/dea.lef
	sed -e 's/pin("scan_in\[0\]")/pin("scan_in_dropped")/' \
		-e '/pin("color_tvalid")/{n;s/direction : input/direction : output/;}' $(VIEWS)/dea_fast.lib \
		> $(VIEWS_BROKEN)/dea_fast.lib
	sed -e '2p' -e 's/ color_tvalid \( *\)input / color_tvalid \1output/' $(VIEWS)/dea_pin_order.txt \
		> $(VIEWS_BROKEN)/dea_pin_order.txt
	if $(CHECK_VIEWS) $(VIEWS_BROKEN) $(RESULTS)/final.def $(RESULTS)/final.gds \
		> $(RESULTS)/logs/check_views_broken.log; then \
		echo "check-views passed broken views" >&2; exit 1; fi
	for fail in $(VIEWS_BROKEN_FAILS); do \
		grep -q "^FAIL  $$fail" $(RESULTS)/logs/check_views_broken.log \
			|| { echo "check-views missed: $$fail" >&2; exit 1; }; done
	grep -h "^FAIL" $(RESULTS)/logs/check_views_broken.log

# power by group and the saving of the cost stage gates, from the activity
# and parasitics of a sign-off run
ERRATA_NAME = $(if $(ERRATA_PATCH),-errata)
ifeq ($(DERIVATIVE),hw10)
POWER_RUN ?= $(BUILD)/signoff/dea-hw10$(ERRATA_NAME)
POWER_DIR = $(HW10_BUILD)/power/$(VARIANT)
else ifeq ($(DERIVATIVE),m8)
POWER_RUN ?= $(BUILD)/signoff/dea-1g25-m8$(ERRATA_NAME)-$(VARIANT)
POWER_DIR = $(M8_BUILD)/power/$(VARIANT)
else ifeq ($(GRADE)/$(RELEASE)/$(LOWPOWER),1g25/1.2/1)
POWER_RUN ?= $(BUILD)/signoff/dea-1g25-lp$(ERRATA_NAME)-$(VARIANT)
POWER_DIR = $(LP_BUILD)/power/$(VARIANT)
else ifeq ($(GRADE)/$(RELEASE)/$(ERRATA),1g25/1.2/1)
POWER_RUN ?= $(BUILD)/signoff/dea-1g25-errata-$(VARIANT)
POWER_DIR = $(METAL_BUILD)/power/$(VARIANT)
else ifeq ($(GRADE)/$(RELEASE),1g25/1.2)
POWER_RUN ?= $(BUILD)/signoff/dea-1g25-metal-$(VARIANT)
POWER_DIR = $(METAL_BUILD)/power/$(VARIANT)
else ifeq ($(GRADE)/$(SPARES),1g25/1)
POWER_RUN ?= $(BUILD)/signoff/dea-1g25-spare-$(VARIANT)
POWER_DIR = $(SPARE_BUILD)/power/$(VARIANT)
else ifeq ($(GRADE),1g25)
POWER_RUN ?= $(BUILD)/signoff/dea-1g25-$(VARIANT)
POWER_DIR = $(GRADE_BUILD)/power/$(VARIANT)
else ifeq ($(RELEASE),1.1)
POWER_RUN ?= $(BUILD)/signoff/dea-eco-$(VARIANT)
POWER_DIR = $(ECO_BUILD)/power/$(VARIANT)
else
POWER_RUN ?= $(BUILD)/signoff/dea-$(VARIANT)
POWER_DIR = $(BUILD)/power/$(VARIANT)
endif
# fixed power of each row memory in the sign-off limits, which every limits
# file that names the memory must give alike
MACRO_MW = $(shell python3 -c 'import glob, sys, tomllib; \
	values = {tomllib.load(open(path, "rb")).get("power", {}).get("macro_mw", {}).get(sys.argv[1]) \
		for path in sorted(glob.glob("signoff/*.limits.toml"))} - {None}; \
	print(*sorted(values))' $(MEMORY_CELL))
POWER_ENV = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) DERIVATIVE=$(DERIVATIVE) MACRO_MW="$(MACRO_MW)"

.PHONY: power power-broken

power:
	@mkdir -p $(POWER_DIR)
	$(POWER_ENV) SIGNOFF_RUN=$(POWER_RUN) POWER_DIR=$(POWER_DIR) $(VIEWER) scripts/power.tcl \
		> $(POWER_DIR)/power.log 2>&1 || { tail -20 $(POWER_DIR)/power.log; exit 1; }
	grep -h "^clock trees:\|^grouping:\|^power:\|^gating:\|^memory gating: mean\|^open gates:" $(POWER_DIR)/power.log

# the report must refuse a run whose activity leaves out the cost stage gates
POWER_BROKEN = $(POWER_DIR)_broken

power-broken:
	rm -rf $(POWER_BROKEN)
	mkdir -p $(POWER_BROKEN)/run/activity
	ln -s $(abspath $(POWER_RUN))/layout $(abspath $(POWER_RUN))/parasitics $(abspath $(POWER_RUN))/power \
		$(POWER_BROKEN)/run/
	grep -v '^set "::so::activity(u_cost\.gate' $(POWER_RUN)/activity/activity.tcl \
		> $(POWER_BROKEN)/run/activity/activity.tcl || true
	if cmp -s $(POWER_RUN)/activity/activity.tcl $(POWER_BROKEN)/run/activity/activity.tcl; then \
		echo "power-broken: no activity of the cost stage gates found" >&2; exit 1; fi
	if $(POWER_ENV) SIGNOFF_RUN=$(POWER_BROKEN)/run POWER_DIR=$(POWER_BROKEN) $(VIEWER) scripts/power.tcl \
		> $(POWER_BROKEN)/power.log 2>&1; then \
		echo "power passed a run without the activity of the cost stage gates" >&2; exit 1; fi
	grep -h "has no activity from the workload" $(POWER_BROKEN)/power.log

# every level of both revisions from a clean checkout, the sign-off command
# on each, and the project's own checks on the final netlists and layouts
signoff:
	bash scripts/signoff.sh

# constraints and taps of the placed design, by the sign-off command
ERRATA_CONFIG = $(if $(ERRATA_PATCH),_errata)
ifeq ($(DERIVATIVE),hw10)
EARLY_CONFIG = signoff/dea_hw10$(ERRATA_CONFIG).toml
else ifeq ($(DERIVATIVE),m8)
EARLY_CONFIG = signoff/dea_1g25_m8$(ERRATA_CONFIG)$(if $(filter narrow,$(VARIANT)),_narrow).toml
else ifeq ($(LOWPOWER),1)
EARLY_CONFIG = signoff/dea_1g25_lp$(ERRATA_CONFIG)$(if $(filter narrow,$(VARIANT)),_narrow).toml
else ifeq ($(ERRATA),1)
EARLY_CONFIG = signoff/dea_1g25_errata$(if $(filter narrow,$(VARIANT)),_narrow).toml
else ifeq ($(GRADE),1g25)
EARLY_CONFIG = $(if $(filter narrow,$(VARIANT)),signoff/dea_1g25_narrow.toml,signoff/dea_1g25.toml)
else
EARLY_CONFIG = $(if $(filter narrow,$(VARIANT)),signoff/dea_narrow.toml,signoff/dea.toml)
endif

early: $(RESULTS)/4_detail_place.odb
	signoff run $(EARLY_CONFIG) --early $(RESULTS)/4_detail_place.def

# floorplan and scan targets, of the placed layout unless CHECK_LAYOUT=final
CHECK_LAYOUT ?= 4_detail_place
CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) VARIANT=$(VARIANT) NETLIST=$(RELEASE_SYNTH) HALF_WIDTH=$(HALF_WIDTH) DERIVATIVE=$(DERIVATIVE) \
	BASE_LAYOUT=$(dir $(RESULTS))base/$(CHECK_LAYOUT).def \
	SLOT_LAYOUT=$(if $(filter 1g25,$(GRADE)),$(ECO_BUILD)/$(VARIANT)/final.def)

check-floorplan: $(if $(filter final,$(CHECK_LAYOUT)),$(RESULTS)/final.def,$(RESULTS)/$(CHECK_LAYOUT).odb)
	$(CHECK_ENV) LAYOUT=$(RESULTS)/$(CHECK_LAYOUT).def $(VIEWER) scripts/check_floorplan.tcl

# the check must fail on a layout with one memory turned
check-floorplan-test: $(RESULTS)/4_detail_place.odb
	tclsh tests/turn_macro.tcl $(RESULTS)/4_detail_place.def $(RESULTS)/turned.def
	if $(CHECK_ENV) LAYOUT=$(RESULTS)/turned.def $(VIEWER) scripts/check_floorplan.tcl \
		> $(RESULTS)/logs/check_turned.log 2>&1; then \
		echo "check-floorplan passed a turned memory" >&2; exit 1; \
	else grep -h "^FAIL" $(RESULTS)/logs/check_turned.log; fi

# the derivative's check must fail on the part's netlist, built at
# half-width 8 with sixteen row memories
.PHONY: check-floorplan-half-width-broken
check-floorplan-half-width-broken: $(RESULTS)/4_detail_place.odb
	@mkdir -p $(RESULTS)/logs
	$(MAKE) synth DERIVATIVE=none ERRATA=0
	if $(CHECK_ENV) NETLIST=$(SYNTH_DIR)/dea.v LAYOUT=$(RESULTS)/4_detail_place.def $(VIEWER) scripts/check_floorplan.tcl \
		> $(RESULTS)/logs/check_half_width.log 2>&1; then \
		echo "check-floorplan passed a netlist of the wrong half-width" >&2; exit 1; fi
	grep -h "^FAIL  .* row memories placed" $(RESULTS)/logs/check_half_width.log

# the grade's check must fail when the slot is the other revision's
OTHER_VARIANT = $(if $(filter base,$(VARIANT)),narrow,base)

.PHONY: check-floorplan-slot-broken
check-floorplan-slot-broken: $(RESULTS)/final.def
	@mkdir -p $(RESULTS)/logs
	if $(CHECK_ENV) SLOT_LAYOUT=$(ECO_BUILD)/$(OTHER_VARIANT)/final.def LAYOUT=$(RESULTS)/final.def \
		$(VIEWER) scripts/check_floorplan.tcl > $(RESULTS)/logs/check_other_slot.log 2>&1; then \
		echo "check-floorplan passed a layout against the slot of the $(OTHER_VARIANT) revision" >&2; exit 1; fi
	grep -h "^FAIL  die" $(RESULTS)/logs/check_other_slot.log

# the check must fail on a layout with 100 flops moved from chain 0 to chain 1
check-scan-balance-test: $(RESULTS)/4_detail_place.odb
	$(CHECK_ENV) LAYOUT=$(RESULTS)/4_detail_place.def COPY=$(RESULTS)/unbalanced.def $(VIEWER) tests/unbalance_chains.tcl \
		> $(RESULTS)/logs/unbalance_chains.log 2>&1 || { tail -5 $(RESULTS)/logs/unbalance_chains.log; exit 1; }
	if $(CHECK_ENV) LAYOUT=$(RESULTS)/unbalanced.def $(VIEWER) scripts/check_floorplan.tcl \
		> $(RESULTS)/logs/check_unbalanced.log 2>&1; then \
		echo "check-floorplan passed unbalanced scan chains" >&2; exit 1; fi
	grep -q "^FAIL  clk: " $(RESULTS)/logs/check_unbalanced.log
	grep -q "^FAIL  longest chain" $(RESULTS)/logs/check_unbalanced.log
	grep -h "^FAIL" $(RESULTS)/logs/check_unbalanced.log

# layouts with spares: the unused spare flops leave the netlist of the
# equivalence proof, listed with their reason, and their count must be the
# spare base's spare flops less the registers that the change took.
# $(call unused_spare_flops,NETLIST,FOLDER) rewrites NETLIST in place
ifeq ($(WITH_SPARES),1)
SPARE_BASE_DEF = $(RESULTS)/final.def
TAKEN_FLOPS = 0
else ifeq ($(GRADE)/$(RELEASE),1g25/1.2)
SPARE_BASE_DEF = $(SPARE_BUILD)/$(VARIANT)/final.def
TAKEN_FLOPS = $$(sed -n '/^set metal_registers/,/^}/p' $(RESULTS)/patch.tcl | grep -c '^    {')
endif
ifneq ($(SPARE_BASE_DEF),)
define unused_spare_flops
	python3 scripts/spare_flops.py $(1) $(1).used $(2)/unused_spare_flops.txt
	mv $(1).used $(1)
	spares=$$(grep -c '^ *- spare[0-9]*_[0-9]*_SDF[A-Za-z0-9]* SDF' $(SPARE_BASE_DEF)); taken=$(TAKEN_FLOPS); \
		unused=$$(grep -vc '^#' $(2)/unused_spare_flops.txt); \
		echo "spare flops: $$spares in the spare base, $$taken taken, $$unused unused"; \
		[ "$$unused" -eq "$$((spares - taken))" ] || { echo "unused spare flops: $$unused, not $$((spares - taken))" >&2; exit 1; }
endef
endif

# spare reach: each spare type within about 40 um (45 held) of every logic cell, and
# the check's refusal of the grade's layout, which has no spares
SPARE_REACH = 45
SPARE_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/$(MEMORY_CELL).lef

.PHONY: check-spares check-spares-broken
check-spares: $(RESULTS)/final.def
	python3 scripts/check_spares.py $(RESULTS)/final.def $(SPARE_REACH) $(SPARE_LEFS)

# the derivatives' refusal reads a copy of their own layout with every
# spare cell taken out
ifneq ($(filter hw10 m8,$(DERIVATIVE)),)
SPARELESS_DEF = $(RESULTS)/spareless.def
$(SPARELESS_DEF): $(RESULTS)/final.def
	grep -v '^ *- spare[0-9]*_[0-9]*_' $< > $@
	if cmp -s $< $@; then echo "check-spares-broken: no spare cell found in $<" >&2; exit 1; fi
else
SPARELESS_DEF = $(GRADE_BUILD)/$(VARIANT)/final.def
endif

check-spares-broken: $(SPARELESS_DEF)
	@mkdir -p $(RESULTS)/logs
	if python3 scripts/check_spares.py $< $(SPARE_REACH) $(SPARE_LEFS) > $(RESULTS)/logs/check_spares_broken.log; then \
		echo "check-spares passed a layout without spares" >&2; exit 1; fi
	grep -h "^FAIL  no spare cells" $(RESULTS)/logs/check_spares_broken.log

# worst setup slack of each class of paths, in the placed layout with ideal
# clocks and in the routed one with its tree and extracted wires
.PHONY: path-classes
path-classes: $(RESULTS)/4_detail_place.odb $(RESULTS)/$(ROUTED).odb
	@mkdir -p $(RESULTS)/logs
	for stage in 4_detail_place $(ROUTED); do \
		STAGE=$$stage $(FLOW_ENV) $(ROUTER) flow/path_classes.tcl > $(RESULTS)/logs/path_classes_$$stage.log 2>&1 \
			|| { tail -20 $(RESULTS)/logs/path_classes_$$stage.log; exit 1; }; \
		grep -h "^path classes\|^class" $(RESULTS)/logs/path_classes_$$stage.log; \
	done

# global route of a stage's database and the use of each layer in the row
# memories' pin channels, alongside the pins and at the mouths toward the
# strip between the macro rows
CONGESTION_STAGE ?= 5_clock_tree

.PHONY: channel-congestion
channel-congestion: $(RESULTS)/$(CONGESTION_STAGE).odb
	@mkdir -p $(RESULTS)/logs
	STAGE=$(CONGESTION_STAGE) $(FLOW_ENV) $(ROUTER) scripts/channel_congestion.tcl \
		> $(RESULTS)/logs/channel_congestion_$(CONGESTION_STAGE).log 2>&1 \
		|| { tail -20 $(RESULTS)/logs/channel_congestion_$(CONGESTION_STAGE).log; exit 1; }
	grep -h "^channel congestion" $(RESULTS)/logs/channel_congestion_$(CONGESTION_STAGE).log

# picture of the placed design
picture: $(RESULTS)/placed.png

$(RESULTS)/placed.png: $(RESULTS)/4_detail_place.odb flow/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) DERIVATIVE=$(DERIVATIVE) LAYOUT=$(RESULTS)/4_detail_place.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
		$(VIEWER) flow/picture.tcl > $(RESULTS)/logs/picture.log 2>&1

ci:
	bash scripts/ci.sh
