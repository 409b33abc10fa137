# rxsec build: synthesis, layout stages, checks and sign-off
#
# A stage runs again when the content of its inputs changes, not their dates. Each stage
# has a hash file of its own scripts and settings and of the stage before it, which is
# rewritten only when that hash changes.

include tools/tools.mk
-include models/model.mk

# rxsec from release 1.3 is laid out from synthesis with its own settings and floorplan
# (flow/rxsec/): release 1.3 on release 1.2's outline and pins, release 2.0 with the notch
# at 45% of the height. RELEASE=1.0, 1.1, 1.2, 1.3, 2.0, 2.1 or 2.2 builds that release's layout from
# its own sources (see below). Derivatives: VARIANT=s32 builds rxsec_s32 (sixteen staging
# banks) from synthesis, in a build folder of its own, with its own settings and
# floorplan. The other stages are rxsec's.
VARIANT ?=
RELEASE ?=
ifeq ($(VARIANT),)
DESIGN := rxsec
DESIGN_JSON := design.json
BUILD ?= build/flow
ifeq ($(RELEASE),)
override ECO :=
FLOORPLAN_SCRIPT := flow/rxsec/floorplan.tcl
export FLOW_SETTINGS := flow/rxsec/settings.tcl
HANDOFF_VIEWS_DIR := views
PREVIOUS_LEF := release/1.3/rxsec.lef
else ifneq ($(filter 1.3 2.0 2.1 2.2,$(RELEASE)),)
override ECO :=
FLOORPLAN_SCRIPT := flow/rxsec/floorplan.tcl
export FLOW_SETTINGS := release/$(RELEASE)/settings.tcl
else
FLOORPLAN_SCRIPT := flow/floorplan.tcl
override FLOW_SETTINGS :=
unexport FLOW_SETTINGS
endif
else ifeq ($(VARIANT),s32)
DESIGN := rxsec_s32
DESIGN_JSON := designs/rxsec_s32.json
BUILD ?= build/s32
override ECO :=
FLOORPLAN_SCRIPT := flow/s32/floorplan.tcl
HANDOFF_VIEWS_DIR := views/rxsec_s32
PREVIOUS_LEF := $(if $(RELEASE),,release/rxsec_s32/rxsec_s32.lef)
# The derivative's first release, RELEASE=1.0, from its own copies of the RTL and settings
ifneq ($(filter-out 1.0,$(RELEASE)),)
$(error VARIANT=s32 RELEASE=$(RELEASE): no such release)
endif
RELEASE_SOURCES := release/rxsec_s32
export FLOW_SETTINGS := $(if $(RELEASE),$(RELEASE_SOURCES)/settings.tcl,flow/s32/settings.tcl)
else
$(error VARIANT=$(VARIANT): no such derivative)
endif
SETTINGS_FILES := flow/settings.tcl $(FLOW_SETTINGS)
# The released LEF whose signal pins the floorplan keeps, where the settings name one
PIN_LEF := $(if $(FLOW_SETTINGS),$(shell sed -n 's/^set frozen_pin_lef //p' $(FLOW_SETTINGS)))

export BUILD_DIR := $(BUILD)
export FLOW_HOME
export DESIGN DESIGN_JSON
RELEASE_SOURCES ?= release/$(RELEASE)
export RTL_FILES := $(if $(RELEASE),$(shell cat $(RELEASE_SOURCES)/files),\
  $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))'))

# Releases 1.0 to 1.2 are built in layers, each from the one before it:
#   release 1.0   from synthesis of its RTL (release/1.0)
#   release 1.1   release 1.0 with the early replay check (eco/rxsec_early_check.*)
#   release 1.2   release 1.1 with the MLD addresses (eco/rxsec_mld.*)
# ECO names the functional ECO that a release applies to its base, which is rebuilt in
# ECO_BASE and checked against that release's digests.
ifeq ($(RELEASE),1.2)
ECO := mld
BASE_RELEASE := 1.1
PATCH := rxsec_mld
PATCH_PREFIX := eco_mld
PATCH_SCOPE := --scope u_parser --scope-of mld_own=u_regs --scope-of mld_ap=u_regs --scope-of ctx_mld=u_regs \
  --scope-of mld_write=u_regs --scope-of core_rdata_mld=u_regs.u_crossing
# The new registers join the nearest leaves of the core clock tree and the scan chains,
# and so do release 1.1's five registers, which were plain flops
ECO_SETTINGS := ECO_REGISTERS=scan ECO_SCAN_SWAP='u_reorder.probe[0]$$_DFFE_PP_ u_reorder.probe[1]$$_DFFE_PP_ \
  u_reorder.probe_checked$$_DFFE_PP_ u_reorder.early_fail$$_DFFE_PP_ u_reorder.early_replay$$_DFF_P_'
else ifeq ($(RELEASE),1.1)
ECO := early_check
BASE_RELEASE := 1.0
PATCH := rxsec_early_check
PATCH_PREFIX := eco_early_check
PATCH_SCOPE := --scope u_reorder
ECO_SETTINGS :=
else ifneq ($(filter 1.0 1.3 2.0 2.1 2.2,$(RELEASE)),)
override ECO :=
else ifneq ($(RELEASE),)
$(error RELEASE=$(RELEASE): no such release)
endif
ECO_BASE := $(if $(ECO),$(BUILD)/release-$(BASE_RELEASE))
# The placed database of the first layer, which the floorplan checks read
PLACE_BUILD := $(if $(ECO),$(if $(filter 1.2,$(RELEASE)),$(ECO_BASE)/release-1.0,$(ECO_BASE)),$(BUILD))

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.PHONY: all synth floorplan pdn place cts grt route eco final gds early check-floorplan check-layout equivalence check-release check-release-synth pictures layout-picture signoff own-checks ci clean FORCE notch-case unit-picture

all: gds

# Inputs by stage. Synthesis reads the RTL files that the design description lists; the
# rest of it (the bench) enters no stage.
synth_inputs := $(RTL_FILES) tools/synth.tcl tools/tools.mk $(SETTINGS_FILES) constraints/rxsec_func.sdc
layout_inputs := $(SETTINGS_FILES) flow/common.tcl constraints/rxsec_func.sdc tools/tools.mk
floorplan_inputs := $(FLOORPLAN_SCRIPT) flow/scan_swap.tcl flow/frozen_pins.tcl $(PIN_LEF) $(layout_inputs)
pdn_inputs := flow/pdn.tcl $(layout_inputs)
place_inputs := flow/place.tcl flow/scan_stitch.tcl $(layout_inputs)
cts_inputs := flow/cts.tcl $(layout_inputs)
route_inputs := flow/route.tcl $(layout_inputs)
eco_inputs := flow/eco.tcl $(layout_inputs)
final_inputs := flow/finish.tcl $(layout_inputs)
patch_inputs := eco/$(PATCH).sv eco/$(PATCH).sdc tools/synth_patch.tcl tools/tools.mk flow/settings.tcl
functional_eco_inputs := eco/$(PATCH).joins scripts/eco_plan.py flow/functional_eco.tcl $(layout_inputs) \
  $(if $(ECO_SETTINGS),flow/eco_registers.tcl)

# stage, its inputs, the stage before it
define content_hash
$(BUILD)/$(1).hash: $(2) $(if $(3),$(BUILD)/$(3).hash) FORCE
	@mkdir -p $$(@D)
	@cat $(2) $(if $(3),$(BUILD)/$(3).hash) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef
$(eval $(call content_hash,synth,$(synth_inputs),))
$(eval $(call content_hash,floorplan,$(floorplan_inputs),synth))
$(eval $(call content_hash,pdn,$(pdn_inputs),floorplan))
$(eval $(call content_hash,place,$(place_inputs),pdn))
$(eval $(call content_hash,cts,$(cts_inputs),place))
$(eval $(call content_hash,route,$(route_inputs),cts))
$(eval $(call content_hash,final,$(final_inputs),eco))
ifeq ($(ECO),)
$(eval $(call content_hash,eco,$(eco_inputs),route))
else
$(eval $(call content_hash,patch,$(patch_inputs),))
$(eval $(call content_hash,eco,$(functional_eco_inputs) $(BUILD)/patch.hash $(BUILD)/synth.hash \
  $(ECO_BASE)/final.hash,))
endif

# Synthesis
$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth.hash
	@mkdir -p $(@D) $(BUILD)/reports $(BUILD)/logs
	SDC_FILE=constraints/rxsec_func.sdc NETLIST=$@ $(synthesize) 2>&1 | tee $(BUILD)/logs/synth.log
synth: $(BUILD)/synth/$(DESIGN).v

# Layout stages, each from the database of the one before
$(BUILD)/floorplan.odb: $(BUILD)/floorplan.hash $(BUILD)/synth/$(DESIGN).v
$(BUILD)/pdn.odb: $(BUILD)/pdn.hash $(BUILD)/floorplan.odb
$(BUILD)/place.odb: $(BUILD)/place.hash $(BUILD)/pdn.odb
$(BUILD)/cts.odb: $(BUILD)/cts.hash $(BUILD)/place.odb
$(BUILD)/route.odb: $(BUILD)/route.hash $(BUILD)/cts.odb
$(BUILD)/final.odb: $(BUILD)/final.hash $(BUILD)/eco.odb
ifeq ($(ECO),)
$(BUILD)/eco.odb: $(BUILD)/eco.hash $(BUILD)/route.odb
endif
$(BUILD)/%.odb:
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	$(call layout,$(call stage_script,$*)) 2>&1 | tee $(BUILD)/logs/$*.log
stage_script = $(if $(filter floorplan,$(1)),$(FLOORPLAN_SCRIPT),flow/$(if $(filter final,$(1)),finish,$(1)).tcl)

# Global route with its timing repair, saved before detailed routing, for judging a
# floorplan
$(BUILD)/grt.odb: $(BUILD)/route.hash $(BUILD)/cts.odb
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	GLOBAL_ROUTE_ONLY=1 $(call layout,flow/route.tcl) 2>&1 | tee $(BUILD)/logs/grt.log

# The base rebuilt from its release's RTL and ECOs, which must give its released layout
# exactly
ifneq ($(ECO),)
$(ECO_BASE)/final.hash: $(ECO_BASE)/final.odb ;
$(ECO_BASE)/final.def $(ECO_BASE)/final.v: $(ECO_BASE)/final.odb ;
$(ECO_BASE)/final.odb: FORCE
	$(MAKE) final BUILD=$(ECO_BASE) RELEASE=$(BASE_RELEASE)
	cd $(ECO_BASE) && sha256sum --check --strict $(CURDIR)/release/$(BASE_RELEASE)/layout.sha256
$(PLACE_BUILD)/place.odb $(PLACE_BUILD)/floorplan.def: $(ECO_BASE)/final.odb ;

# The functional ECO: the patch synthesized alone, planned against the base's netlist, and
# placed and routed into the base's routed database
$(BUILD)/patch/$(PATCH).v: $(BUILD)/patch.hash
	@mkdir -p $(@D) $(BUILD)/logs
	PATCH_RTL=eco/$(PATCH).sv PATCH_TOP=$(PATCH) PATCH_SDC=eco/$(PATCH).sdc \
	  NETLIST=$@ $(synthesize_patch) 2>&1 | tee $(BUILD)/logs/patch.log
$(BUILD)/eco.odb: $(BUILD)/eco.hash $(ECO_BASE)/final.odb $(BUILD)/synth/$(DESIGN).v $(BUILD)/patch/$(PATCH).v
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	python3 scripts/eco_plan.py --base $(ECO_BASE)/final.v --patch $(BUILD)/patch/$(PATCH).v \
	  --joins eco/$(PATCH).joins --reference $(BUILD)/synth/$(DESIGN).v $(PATCH_SCOPE) \
	  --prefix $(PATCH_PREFIX) --tcl $(BUILD)/patch/edits.tcl --added $(BUILD)/patch/added.txt
	$(ECO_SETTINGS) ECO_BASE_DIR=$(ECO_BASE) ECO_EDITS=$(BUILD)/patch/edits.tcl \
	  $(call layout,flow/functional_eco.tcl) 2>&1 | tee $(BUILD)/logs/eco.log
endif

floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
grt: $(BUILD)/grt.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
final: $(BUILD)/final.odb
$(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.spef: $(BUILD)/final.odb ;

# Stream of the final layout, with the cells' layouts merged in
$(BUILD)/final.gds: $(BUILD)/final.odb flow/merge_gds.sh
	flow/merge_gds.sh 2>&1 | tee $(BUILD)/logs/gds.log
gds: $(BUILD)/final.gds

# Checks on the placed and routed design
early: $(PLACE_BUILD)/place.odb
	signoff run signoff/$(DESIGN).toml --early $(PLACE_BUILD)/place.def --out $(BUILD)/signoff/early

check-floorplan: $(PLACE_BUILD)/place.odb
	BUILD_DIR=$(PLACE_BUILD) $(call layout,scripts/check_floorplan.tcl) 2>&1 | tee $(BUILD)/logs/check_floorplan.log
	BUILD=$(PLACE_BUILD) tests/floorplan/run_bad_inputs.sh

check-layout: $(BUILD)/final.odb
	python3 scripts/check_layout.py $(BUILD) $(if $(ECO),--base $(PLACE_BUILD)) 2>&1 | tee $(BUILD)/logs/check_layout.log
	DEF_FILE=$(BUILD)/final.def FLOORPLAN_DEF=$(PLACE_BUILD)/floorplan.def $(call layout,scripts/check_floorplan.tcl) 2>&1 | tee $(BUILD)/logs/check_floorplan_final.log
	BUILD=$(BUILD) BASE=$(if $(ECO),$(PLACE_BUILD)) tests/floorplan/run_bad_layouts.sh

# Equivalence of the final netlist to the RTL
equivalence: $(BUILD)/final.odb
	$(equivalence) 2>&1 | tee $(BUILD)/logs/equivalence.log

# Released layouts rebuilt byte for byte from their own sources, each in a folder of its
# own: releases 1.2, 1.3, 2.0 and 2.1 of rxsec, and release 1.0 of rxsec_s32, whose synthesis
# must also give its released netlist. Each rebuild runs its stages one at a time.
ifeq ($(VARIANT),)
$(BUILD)/release-%/final.odb: FORCE
	$(MAKE) -j 1 final BUILD=$(BUILD)/release-$* RELEASE=$*
check-release-%: $(BUILD)/release-%/final.odb
	cd $(BUILD)/release-$* && sha256sum --check --strict $(CURDIR)/release/$*/layout.sha256
check-release: check-release-1.2 check-release-1.3 check-release-2.0 check-release-2.1
else
check-release-synth:
	$(MAKE) -j 1 synth BUILD=$(BUILD)/release-1.0 RELEASE=1.0
	cd $(BUILD)/release-1.0 && sha256sum --check --strict $(CURDIR)/$(RELEASE_SOURCES)/synth.sha256
check-release:
	$(MAKE) -j 1 final BUILD=$(BUILD)/release-1.0 RELEASE=1.0
	cd $(BUILD)/release-1.0 && sha256sum --check --strict $(CURDIR)/$(RELEASE_SOURCES)/synth.sha256
	cd $(BUILD)/release-1.0 && sha256sum --check --strict $(CURDIR)/$(RELEASE_SOURCES)/layout.sha256
endif

# Pictures of the placed and finished layouts, drawn by OpenROAD from the DEF
$(BUILD)/%.png: $(BUILD)/%.odb scripts/layout_picture.tcl
	DEF_FILE=$(BUILD)/$*.def PNG_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/layout_picture.tcl
pictures: $(BUILD)/place.png $(BUILD)/final.png

# The small picture of the finished layout that doc/ keeps, and a derivative's beside it
picture_suffix := $(if $(VARIANT),_$(VARIANT))
layout-picture: $(BUILD)/final.odb
	DEF_FILE=$(BUILD)/final.def PNG_FILE=doc/layout$(picture_suffix).png RESOLUTION=0.5 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash scripts/layout_picture.tcl

# The README's picture: final placement, cells coloured by unit, SRAMs darker, no wires
unit-picture: $(BUILD)/final.odb scripts/unit_picture.py
	python3 scripts/unit_picture.py $(BUILD)/final.def doc/units$(picture_suffix).png --um-per-pixel 0.35 \
	  $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	  $(wildcard $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x*.lef)

# Sign-off of the finished layout, then the project's own measures
SIGNOFF_OUT := $(BUILD)/signoff
# SIGNOFF_FLAGS=--release applies the release bars, which compare the figures with the
# record instead of writing it
SIGNOFF_FLAGS ?= --record

# The layout and the rebuilds of earlier releases run side by side, three at a time on
# four threads each; the frozen check compares the layout with the rebuilt last release.
signoff:
	$(MAKE) -j 3 --output-sync=target gds check-release
	$(MAKE) handoff
	signoff run signoff/$(DESIGN).toml -D build=$(BUILD) -j 4 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(DESIGN)
	$(MAKE) own-checks handoff-check

# The project's own scripts: floorplan and layout targets, equivalence, Vt mix, the
# CCMP-128 tail, scan shift through every chain and the four-state reset check. rxsec's
# also rebuild release 1.2 and the derivative's release, byte for byte.
own-checks: $(BUILD)/final.gds
	$(MAKE) check-floorplan check-layout equivalence check-release
	$(if $(VARIANT),,$(MAKE) check-release VARIANT=s32)
	python3 scripts/vt_mix.py $(BUILD)/final.def
	tests/lane_tail/run.sh
	tools/scan_shift.sh $(BUILD)/final.v $(BUILD)/scan
	tools/reset_xcheck.sh $(BUILD)/xcheck

# CI runs two groups side by side, on four threads each, and fails when either fails.
# ci-function: the model's tests, function, coverage and mutants, the lane tail, the
# four-state bench and reset check, the units, throughput by MPDU length, then the
# derivative's bench and its synthesis against its release.
# ci-layout: the layout through routing with its checks, the constraints on the placed
# design, the equivalence of the final netlist, the hand-off views against the committed
# ones, the notch case and the own checks' bad inputs.
# Release 1.2's rebuild and the derivative's layout are left to make signoff, for time.
# Each group's output is printed whole when it ends, and its own make calls run one
# target at a time.
.PHONY: ci-function ci-layout
ci:
	$(MAKE) -j 2 --output-sync=target ci-function ci-layout

ci-function:
	python3 -m pytest -q model
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage -j 4 --out $(SIGNOFF_OUT)/ci-function
	tests/lane_tail/run.sh
	tests/run_bench.sh four-state
	tests/unit/run.sh
	tools/reset_xcheck.sh $(BUILD)/xcheck
	tests/throughput/run.sh $(BUILD)/throughput
	signoff run signoff/rxsec_s32.toml --only lock,design,bench -j 4 --out $(SIGNOFF_OUT)/ci-s32-function
	$(MAKE) -j 1 check-release-synth VARIANT=s32

ci-layout:
	$(MAKE) -j 1 final
	$(MAKE) -j 1 check-layout
	$(MAKE) -j 1 early
	$(MAKE) -j 1 check-floorplan
	$(MAKE) -j 1 equivalence
	python3 scripts/vt_mix.py $(BUILD)/final.def
	tools/scan_shift.sh $(BUILD)/final.v $(BUILD)/scan
	$(MAKE) -j 1 handoff
	signoff run signoff/$(DESIGN).toml --only rebuilt -D build=$(BUILD) --out $(SIGNOFF_OUT)/ci-rebuilt
	flow/handoff/lef_bad_inputs.sh $(BUILD)/final.def $(BUILD)/handoff/$(DESIGN).lef $(BUILD)/handoff/lef_bad_inputs
	flow/handoff/corner_bad_inputs.sh $(BUILD)/handoff/$(DESIGN).lef $(BUILD)/handoff/corner_bad_inputs
	$(MAKE) -j 1 notch-case
	BUILD=$(BUILD) PLACE_BUILD=$(PLACE_BUILD) tests/own_checks_fail.sh

# Router markers at M5 pins on the notch edge of a small L die, against a plain die and
# the L with its notch obstructions redrawn
notch-case:
	@mkdir -p $(BUILD)/notch_pins
	for case in l rect l_redrawn; do \
	  NOTCH_DIR=$(BUILD)/notch_pins CASE=$$case $(call layout,tests/notch_pins/notch_case.tcl) \
	    2>&1 | tee $(BUILD)/notch_pins/$$case.log > /dev/null || exit 1; \
	done
	grep -h '^MARKERS' $(BUILD)/notch_pins/{l,rect,l_redrawn}.log

clean:
	rm -rf $(BUILD)

FORCE:

include flow/handoff.mk
