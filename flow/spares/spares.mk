# METAL-ONLY ECO
# Wires spare cells into a copy of a routed level as a change script says,
# routes the changed nets and times the result (flow/spares/metal_eco.tcl),
# for example:
#   make metal-eco ECO_LEVEL=pb_slice ECO_CHANGE=flow/spares/trial_pb_slice.tcl
#   make metal-eco-signoff ECO_LEVEL=pb_slice
# The result stays in build/metal_eco/LEVEL, outside the release, and the
# second target judges it by sign-off's frozen, equivalence and timing checks
# against the routed layout that it started from.
ECO_LEVEL ?= pb_slice
ECO_CHANGE ?= flow/spares/trial_$(ECO_LEVEL).tcl
ECO_CPUS ?= 8-11
METAL_ECO := $(BUILD)/metal_eco/$(ECO_LEVEL)
ECO_START := $(BUILD)/$(ECO_LEVEL)/final.odb
ECO_LEFS := $(if $(filter pb_slice,$(ECO_LEVEL)),$(SLICE_LEFS),$(TOP_LEFS))
ECO_GDS := $(SLICE_CELL_GDS) $(if $(filter pb_slice,$(ECO_LEVEL)),,$(SLICE)/final.gds)

.PHONY: metal-eco metal-eco-signoff
metal-eco: $(METAL_ECO)/eco.gds

$(METAL_ECO)/eco.odb: private CPUS = $(ECO_CPUS)
$(METAL_ECO)/eco.odb: private THREADS = 4

$(METAL_ECO)/eco.stamp: FORCE
	@test -f $(ECO_START) || { echo "$(ECO_START) is missing"; exit 1; }
	@$(call stamp,$(ECO_START) $(ECO_CHANGE) flow/spares/metal_eco.tcl flow/spares/eco_level.tcl flow/spares/eco_outputs.tcl $(SLICE_SETUP) $(TOP_SETUP),)

$(METAL_ECO)/eco.odb: $(METAL_ECO)/eco.stamp
	cp $(ECO_START) $(METAL_ECO)/start.odb
	ECO_LEVEL=$(ECO_LEVEL) ECO_OUT=$(METAL_ECO) ECO_CHANGE=$(ECO_CHANGE) \
	  $(PNR) -log $(METAL_ECO)/logs/eco.log flow/spares/metal_eco.tcl > /dev/null
	@grep -h "^eco:" $(METAL_ECO)/logs/eco.log
	@grep -h "Number of violations" $(METAL_ECO)/logs/eco.log | tail -1
	@cat $(METAL_ECO)/eco_summary.txt

$(METAL_ECO)/eco.def $(METAL_ECO)/eco.v: $(METAL_ECO)/eco.odb

$(METAL_ECO)/eco.gds: $(METAL_ECO)/eco.def
	$(PYTHON_EXE) scripts/gds_merge.py --def $< --top $(ECO_LEVEL) \
	  --tech $(ASAP7)/KLayout/asap7.lyt --lef $(ECO_LEFS) --gds $(ECO_GDS) \
	  --black-box 'fakeram.*' --out $@ > $(METAL_ECO)/logs/gds.log 2>&1

metal-eco-signoff: $(METAL_ECO)/eco.gds
	taskset -c $(ECO_CPUS) $(SIGNOFF) run signoff/$(ECO_LEVEL)_trial.toml --only frozen,equiv,timing \
	  -D layout=$(METAL_ECO)/eco -j 4 --out $(BUILD)/signoff/$(ECO_LEVEL)_trial
