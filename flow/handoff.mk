# Hand-off views of the finished block, built from the final layout and its own
# extraction. Included at the end of the Makefile, after BUILD and DESIGN. The wrapper
# check compares the models with a sign-off run of the same layout.

HANDOFF ?= $(BUILD)/handoff
HANDOFF_LAYOUT ?= $(BUILD)
HANDOFF_SIGNOFF_TIMING ?= $(SIGNOFF_OUT)/$(DESIGN)/timing
HANDOFF_VIEWS_DIR ?= views

.PHONY: handoff handoff-check handoff-views

handoff_corners := SS TT FF
handoff_modes := func shift
handoff_env = HANDOFF_DIR=$(HANDOFF) LAYOUT_DIR=$(HANDOFF_LAYOUT)
handoff_inputs := flow/handoff/session.tcl flow/settings.tcl tools/tools.mk
handoff_logs := $(HANDOFF)/logs

handoff_lef := $(HANDOFF)/$(DESIGN).lef
handoff_libs := $(foreach corner,$(handoff_corners),$(HANDOFF)/$(DESIGN)_$(corner).lib)
handoff_views := $(HANDOFF)/$(DESIGN).gds $(handoff_lef) $(handoff_libs) \
  $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_physical.v \
  $(foreach corner,$(handoff_corners),$(HANDOFF)/$(DESIGN)_$(corner).spef) \
  $(foreach mode,$(handoff_modes),$(HANDOFF)/$(DESIGN)_$(mode).sdc) \
  $(HANDOFF)/vt_mix.rpt

handoff: $(handoff_views) $(HANDOFF)/lef_check.log $(HANDOFF)/corner_check.log \
  $(if $(PREVIOUS_LEF),$(HANDOFF)/lef_pins.log)

# Stream and netlists
$(HANDOFF)/$(DESIGN).gds: $(HANDOFF_LAYOUT)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN).v: $(HANDOFF_LAYOUT)/final.v $(HANDOFF_LAYOUT)/final.odb
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN)_physical.v: $(HANDOFF_LAYOUT)/final.odb flow/handoff/netlist.tcl $(handoff_inputs)
	@mkdir -p $(@D) $(handoff_logs)
	$(handoff_env) $(call layout,flow/handoff/netlist.tcl) 2>&1 | tee $(handoff_logs)/netlist.log

# LEF abstract and its check against the layout
$(handoff_lef): $(HANDOFF_LAYOUT)/final.odb flow/handoff/lef.tcl $(handoff_inputs)
	@mkdir -p $(@D)/work $(handoff_logs)
	$(handoff_env) $(call layout,flow/handoff/lef.tcl) 2>&1 | tee $(handoff_logs)/lef.log

$(HANDOFF)/lef_check.log: $(handoff_lef) $(HANDOFF_LAYOUT)/final.def $(HANDOFF_LAYOUT)/final.odb scripts/lef_check.py
	python3 scripts/lef_check.py $< $(HANDOFF_LAYOUT)/final.def 2>&1 | tee $@

# The signal pins against the previous release's LEF: only the notch-edge pins may move,
# together, in y (PREVIOUS_LEF, set by the Makefile for rxsec)
$(HANDOFF)/lef_pins.log: $(handoff_lef) $(PREVIOUS_LEF) scripts/lef_pins.py scripts/lef_check.py
	python3 scripts/lef_pins.py $(PREVIOUS_LEF) $< 2>&1 | tee $@.new
	mv $@.new $@

# The corner that the chip gives the MAC controller's memories: no shape of the LEF or the
# GDS in it, and the die's notch holds it
$(HANDOFF)/corner_check.log: $(handoff_lef) $(HANDOFF)/$(DESIGN).gds $(HANDOFF_LAYOUT)/final.def scripts/corner_check.py
	python3 scripts/corner_check.py --lef $< --def $(HANDOFF_LAYOUT)/final.def --gds $(HANDOFF)/$(DESIGN).gds 2>&1 | tee $@.new
	mv $@.new $@

# Parasitics: the flow's extraction of the final layout, one file a corner. The kit has
# one set of extraction rules, so the three files are the same.
$(HANDOFF)/$(DESIGN)_%.spef: $(HANDOFF_LAYOUT)/final.spef
	@mkdir -p $(@D)
	cp $< $@

# Liberty lists of the sign-off corners, with the clock gates' arcs mended as sign-off does
$(foreach corner,$(handoff_corners),$(HANDOFF)/libs/$(corner).list) &: flow/handoff/libs.tcl flow/settings.tcl
	@mkdir -p $(HANDOFF)/libs
	HANDOFF_DIR=$(HANDOFF) tclsh flow/handoff/libs.tcl

# Liberty models, one session a corner, from the functional SDC without its driving cells
$(HANDOFF)/work/$(DESIGN)_func_model.sdc: constraints/rxsec_func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF)/$(DESIGN)_%.lib: $(HANDOFF_LAYOUT)/final.odb $(HANDOFF)/$(DESIGN)_%.spef $(HANDOFF)/libs/%.list \
    $(HANDOFF)/work/$(DESIGN)_func_model.sdc flow/handoff/liberty.tcl $(handoff_inputs)
	@mkdir -p $(handoff_logs)
	CORNER=$* SPEF_FILE=$(HANDOFF)/$(DESIGN)_$*.spef SDC_FILE=$(HANDOFF)/work/$(DESIGN)_func_model.sdc $(handoff_env) \
	  $(call layout,flow/handoff/liberty.tcl) 2>&1 | tee $(handoff_logs)/liberty_$*.log

# Each mode's SDC with its values resolved, all corners in one session
$(HANDOFF)/$(DESIGN)_%.sdc: constraints/rxsec_%.sdc $(HANDOFF_LAYOUT)/final.odb \
    $(foreach corner,$(handoff_corners),$(HANDOFF)/$(DESIGN)_$(corner).spef $(HANDOFF)/libs/$(corner).list) \
    flow/handoff/sdc.tcl $(handoff_inputs)
	@mkdir -p $(@D)/work $(handoff_logs)
	MODE=$* SDC_FILE=$< $(handoff_env) \
	  $(call layout,flow/handoff/sdc.tcl) 2>&1 | tee $(handoff_logs)/sdc_$*.log

# The block at each corner with the functional SDC view: port slack, and slack and
# leakage by cell, with the view's own reference registers
$(HANDOFF)/timing/%.tsv: $(HANDOFF_LAYOUT)/final.odb $(HANDOFF)/$(DESIGN)_%.spef $(HANDOFF)/libs/%.list \
    $(HANDOFF)/$(DESIGN)_func.sdc flow/handoff/block_timing.tcl $(handoff_inputs)
	@mkdir -p $(handoff_logs)
	CORNER=$* SPEF_FILE=$(HANDOFF)/$(DESIGN)_$*.spef SDC_FILE=$(HANDOFF)/$(DESIGN)_func.sdc $(handoff_env) \
	  TIMING_DIR=$(HANDOFF)/timing REFERENCE_PINS= \
	  $(call layout,flow/handoff/block_timing.tcl) 2>&1 | tee $(handoff_logs)/block_timing_$*.log

# The same with the port budgets counted from the registers that sign-off took as
# reference, for the wrapper check
$(HANDOFF)/check_timing/%.tsv: $(HANDOFF_LAYOUT)/final.odb $(HANDOFF)/$(DESIGN)_%.spef $(HANDOFF)/libs/%.list \
    $(HANDOFF_SIGNOFF_TIMING)/func/%/sta.tsv $(HANDOFF)/$(DESIGN)_func.sdc flow/handoff/block_timing.tcl $(handoff_inputs)
	@mkdir -p $(handoff_logs)
	CORNER=$* SPEF_FILE=$(HANDOFF)/$(DESIGN)_$*.spef SDC_FILE=$(HANDOFF)/$(DESIGN)_func.sdc $(handoff_env) \
	  TIMING_DIR=$(HANDOFF)/check_timing \
	  REFERENCE_PINS="$$(awk -F'\t' '$$1 == "reference" { printf "%s {%s} ", $$2, $$3 }' $(HANDOFF_SIGNOFF_TIMING)/func/$*/sta.tsv)" \
	  $(call layout,flow/handoff/block_timing.tcl) 2>&1 | tee $(handoff_logs)/check_timing_$*.log

$(HANDOFF_SIGNOFF_TIMING)/func/%/sta.tsv:
	@echo "$@ is missing: run the sign-off on the final layout first"; exit 1

$(HANDOFF)/vt_mix.rpt: $(foreach corner,$(handoff_corners),$(HANDOFF)/timing/$(corner).tsv) $(HANDOFF_LAYOUT)/final.v \
    scripts/handoff_vt_mix.py scripts/vt_mix.py signoff/$(DESIGN).limits.toml
	python3 scripts/handoff_vt_mix.py --timing $(HANDOFF)/timing --netlist $(HANDOFF_LAYOUT)/final.v \
	  --limits signoff/$(DESIGN).limits.toml 2>&1 | tee $@

# Checks of the views: each Liberty in a bare wrapper against the block's own port slack,
# and both own checks on their bad inputs
$(HANDOFF)/wrapper_check.rpt: $(handoff_libs) $(HANDOFF)/$(DESIGN)_func.sdc $(HANDOFF_LAYOUT)/final.v \
    $(foreach corner,$(handoff_corners),$(HANDOFF)/check_timing/$(corner).tsv $(HANDOFF_SIGNOFF_TIMING)/func/$(corner)/sta.tsv) \
    scripts/handoff_wrapper_check.py
	@mkdir -p $(handoff_logs)
	python3 scripts/handoff_wrapper_check.py --handoff $(HANDOFF) --timing $(HANDOFF)/check_timing --design $(DESIGN) \
	  --netlist $(HANDOFF_LAYOUT)/final.v --signoff-timing $(HANDOFF_SIGNOFF_TIMING) 2>&1 | tee $(handoff_logs)/wrapper_check.log

handoff-check: handoff $(HANDOFF)/wrapper_check.rpt
	flow/handoff/lef_bad_inputs.sh $(HANDOFF_LAYOUT)/final.def $(handoff_lef) $(HANDOFF)/lef_bad_inputs
	flow/handoff/corner_bad_inputs.sh $(handoff_lef) $(HANDOFF)/corner_bad_inputs
	DESIGN=$(DESIGN) flow/handoff/wrapper_bad_input.sh $(HANDOFF) $(HANDOFF_LAYOUT)/final.v $(HANDOFF_SIGNOFF_TIMING)

# The views that the repository keeps, copied from the build; sign-off holds them equal
handoff-views: handoff
	@mkdir -p $(HANDOFF_VIEWS_DIR)
	cp $(handoff_lef) $(handoff_libs) $(HANDOFF_VIEWS_DIR)/
