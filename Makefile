include tools/tools.mk

BUILD := build
SLICE := $(BUILD)/pb_slice
TOP := $(BUILD)/skate_pb

RTL := rtl/pb_pkg.sv $(filter-out rtl/pb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
COMMON := $(sort $(wildcard flow/common/*.tcl))

.DELETE_ON_ERROR:
.PHONY: all synth-slice floorplan-slice place-slice clock-slice route-slice final-slice gds-slice abstract-slice views-slice image-slice signoff-slice synth-top model lint FORCE

all: place-slice

# CONTENT STAMPS
# A stamp is rewritten only when the hash of its inputs changes, so a stage
# reruns when the content of an input changes, not its date.
stamp = mkdir -p $(@D)/logs; \
	{ sha256sum $(1); echo '$(TOOL_VERSIONS) $(2)'; } | sha256sum > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SLICE SYNTHESIS
# Synthesis reads the package and the top module, and takes the other modules
# from rtl/ as the hierarchy needs them.
SLICE_SDC := constraints/pb_slice.func.sdc

synth-slice: $(SLICE)/synth.v

$(SLICE)/synth.stamp: FORCE
	@$(call stamp,$(RTL) $(SLICE_SDC) tools/synth.tcl $(COMMON),$(SYNTH))

$(SLICE)/synth.v: $(SLICE)/synth.stamp
	SYNTH_TOP=pb_slice SYNTH_OUT=$(SLICE) SYNTH_RTL="rtl/pb_pkg.sv rtl/pb_slice.sv" SYNTH_SDC=$(SLICE_SDC) \
	SYNTH_BLACKBOXES= SYNTH_BOX_LIBS= \
	$(SYNTH) > $(SLICE)/logs/synth.log 2>&1
	@grep -h -E "^(cells|registers|area|worst slack)" $(SLICE)/synth_results.txt || true

# SLICE LAYOUT
SLICE_SETUP := flow/pb_slice/setup.tcl $(COMMON) $(SLICE_SDC)

floorplan-slice: $(SLICE)/pdn.odb
place-slice: $(SLICE)/place.odb
abstract-slice: $(SLICE)/pb_slice.lef
views-slice: $(SLICE)/pb_slice_slow.lib

$(SLICE)/floorplan.stamp: $(SLICE)/synth.v FORCE
	@$(call stamp,$< $(SLICE_SETUP) flow/pb_slice/floorplan.tcl $(wildcard views/pb_slice/pb_slice_*.pins),$(PNR))

$(SLICE)/floorplan.odb: $(SLICE)/floorplan.stamp
	$(PNR) -log $(SLICE)/logs/floorplan.log flow/pb_slice/floorplan.tcl > /dev/null

$(SLICE)/pdn.stamp: $(SLICE)/floorplan.odb FORCE
	@$(call stamp,$< $(SLICE_SETUP) flow/pb_slice/pdn.tcl,$(PNR))

$(SLICE)/pdn.odb: $(SLICE)/pdn.stamp
	$(PNR) -log $(SLICE)/logs/pdn.log flow/pb_slice/pdn.tcl > /dev/null

$(SLICE)/abstract.stamp: $(SLICE)/final.odb FORCE
	@$(call stamp,$< $(SLICE_SETUP) flow/pb_slice/abstract.tcl,$(PNR))

$(SLICE)/pb_slice.lef: $(SLICE)/abstract.stamp
	$(PNR) -log $(SLICE)/logs/abstract.log flow/pb_slice/abstract.tcl > /dev/null

$(SLICE)/scan.stamp: $(SLICE)/pdn.odb FORCE
	@$(call stamp,$< $(SLICE_SETUP) flow/scan/swap.tcl flow/pb_slice/scan.tcl,$(PNR))

$(SLICE)/scan.odb: $(SLICE)/scan.stamp
	$(PNR) -log $(SLICE)/logs/scan.log flow/pb_slice/scan.tcl > /dev/null

$(SLICE)/place.stamp: $(SLICE)/scan.odb FORCE
	@$(call stamp,$< $(SLICE_SETUP) flow/scan/stitch.tcl flow/spares/spares.tcl flow/pb_slice/place.tcl tools/hooks/timing_aim.tcl,$(PNR))

$(SLICE)/place.odb: $(SLICE)/place.stamp
	$(PNR) -log $(SLICE)/logs/place.log flow/pb_slice/place.tcl > /dev/null
	@grep -h -E "^(wns|tns|hold|utilization)" $(SLICE)/reports/place_summary.txt || true

clock-slice: $(SLICE)/clock.odb

$(SLICE)/clock.stamp: $(SLICE)/place.odb FORCE
	@$(call stamp,$< $(SLICE_SETUP) flow/pb_slice/clock.tcl tools/hooks/timing_aim.tcl,$(PNR))

$(SLICE)/clock.odb: $(SLICE)/clock.stamp
	$(PNR) -log $(SLICE)/logs/clock.log flow/pb_slice/clock.tcl > /dev/null
	@cat $(SLICE)/reports/clock_summary.txt

# SLICE ROUTING
# Global route and its repair are judged before the detailed route starts:
# that stage stops on overflow, and its summary gives the slack.
route-slice: $(SLICE)/route.odb
final-slice: $(SLICE)/final.odb
gds-slice: $(SLICE)/final.gds

$(SLICE)/grt.stamp: $(SLICE)/clock.odb FORCE
	@$(call stamp,$< $(SLICE_SETUP) flow/pb_slice/grt.tcl,$(PNR))

$(SLICE)/grt.odb: $(SLICE)/grt.stamp
	$(PNR) -log $(SLICE)/logs/grt.log flow/pb_slice/grt.tcl > /dev/null
	@cat $(SLICE)/reports/grt_summary.txt

$(SLICE)/route.stamp: $(SLICE)/grt.odb FORCE
	@$(call stamp,$< $(SLICE_SETUP) flow/pb_slice/route.tcl,$(PNR))

$(SLICE)/route.odb: $(SLICE)/route.stamp
	$(PNR) -log $(SLICE)/logs/route.log flow/pb_slice/route.tcl > /dev/null
	@grep -h "Number of violations" $(SLICE)/logs/route.log | tail -1

# The ECO works on the routed database, so that the earlier stages stay as
# they are and their results repeat.
$(SLICE)/eco.stamp: $(SLICE)/route.odb FORCE
	@$(call stamp,$< $(SLICE_SETUP) flow/pb_slice/eco.tcl,$(PNR))

$(SLICE)/eco.odb: $(SLICE)/eco.stamp
	$(PNR) -log $(SLICE)/logs/eco.log flow/pb_slice/eco.tcl > /dev/null
	@grep -h "^buffered" $(SLICE)/logs/eco.log
	@grep -h "Number of violations" $(SLICE)/logs/eco.log | tail -1

$(SLICE)/final.stamp: $(SLICE)/eco.odb FORCE
	@$(call stamp,$< $(SLICE_SETUP) flow/pb_slice/final.tcl,$(PNR))

$(SLICE)/final.odb: $(SLICE)/final.stamp
	$(PNR) -log $(SLICE)/logs/final.log flow/pb_slice/final.tcl > /dev/null
	@cat $(SLICE)/reports/final_summary.txt

$(SLICE)/final.def $(SLICE)/final.v $(SLICE)/final.spef: $(SLICE)/final.odb

# GDS
# The memories have no layout in the kit, so they stay black boxes.
PYTHON_EXE ?= python3
ASAP7 := $(FLOW_HOME)/platforms/asap7
SLICE_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(ASAP7)/lef/fakeram_256x128.lef $(ASAP7)/lef/fakeram7_256x32.lef
SLICE_CELL_GDS := $(ASAP7)/gds/asap7sc7p5t_28_L_220121a.gds $(ASAP7)/gds/asap7sc7p5t_28_R_220121a.gds \
  $(ASAP7)/gds/asap7sc7p5t_28_SL_220121a.gds

$(SLICE)/gds.stamp: $(SLICE)/final.def FORCE
	@$(call stamp,$< scripts/gds_merge.py,)

$(SLICE)/final.gds: $(SLICE)/gds.stamp
	$(PYTHON_EXE) scripts/gds_merge.py --def $(SLICE)/final.def --top pb_slice \
	  --tech $(ASAP7)/KLayout/asap7.lyt --lef $(SLICE_LEFS) --gds $(SLICE_CELL_GDS) \
	  --black-box 'fakeram.*' --out $@ > $(SLICE)/logs/gds.log 2>&1

# TIMING VIEWS
# The views leave out the input drivers, which the top gives itself, and the
# case analysis on scan_en, so that the top's shift mode finds the arcs to
# scan_out.
$(SLICE)/views.stamp: $(SLICE)/final.odb FORCE
	@$(call stamp,$< $(SLICE)/final.spef $(SLICE_SETUP) flow/pb_slice/views.tcl,$(PNR))

$(SLICE)/pb_slice_slow.lib: $(SLICE)/views.stamp
	grep -v -e set_driving_cell -e "set_case_analysis 0 \[get_ports scan_en\]" $(SLICE_SDC) > $(SLICE)/view.sdc
	for corner in slow typical fast; do \
	  VIEW_CORNER=$$corner $(PNR) -log $(SLICE)/logs/views_$$corner.log flow/pb_slice/views.tcl > /dev/null || exit 1; \
	done

# MEAN CLOCK LATENCY
# The slice's registers' mean clock latency behind its pin, at each corner,
# for the top's ECO.
$(SLICE)/clock_means.stamp: $(SLICE)/final.odb FORCE
	@$(call stamp,$< $(SLICE)/final.spef $(SLICE_SETUP) flow/pb_slice/clock_means.tcl,$(PNR))

$(SLICE)/clock_means.txt: $(SLICE)/clock_means.stamp $(SLICE)/pb_slice_slow.lib
	for corner in slow fast; do \
	  MEANS_CORNER=$$corner $(PNR) -log $(SLICE)/logs/clock_means_$$corner.log flow/pb_slice/clock_means.tcl > /dev/null || exit 1; \
	done
	cat $(SLICE)/clock_means_slow.txt $(SLICE)/clock_means_fast.txt > $@

# SLICE SIGN-OFF
# The whole run, on eight pinned cores. It empties its output folder first.
signoff-slice: $(SLICE)/final.gds $(SLICE)/final.def $(SLICE)/synth.v
	$(PIN) $(SIGNOFF) run signoff/pb_slice.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/pb_slice

# WHOLE SIGN-OFF
# The slice, then the top's first and second revisions, each after its own
# layout and hand-off, one at a time, and then the own checks of both tops on
# the netlists and parasitics that those runs wrote. Every step
# runs even after a failing one; the target then names each failing step at
# its end and exits non-zero. RECORD=1 writes each run's figures to
# runs/signoff.csv, and RELEASE=1 applies the release bars, which compare the
# figures with that file. Sign-off writes the record only in a run of its
# own, so the two are refused together: record, commit runs/signoff.csv, and
# run the release from that commit.
ifneq ($(and $(RECORD),$(RELEASE)),)
$(error RECORD=1 and RELEASE=1 need runs of their own: sign-off writes the record only in a run without --release)
endif
SIGNOFF_FLAGS := $(if $(RECORD),--record) $(if $(RELEASE),--release)
SIGNOFF_STEPS := signoff-slice signoff-top signoff-top:revb checks checks:revb
.PHONY: signoff
signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  target=$${step%%:*}; revision=$${step#$$target}; revision=$${revision#:}; \
	  echo "make signoff: $$target$${revision:+ REVISION=$$revision}"; \
	  $(MAKE) -k $$target $${revision:+REVISION=$$revision} || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: FAIL in$$failed"; exit 1; fi; \
	echo "make signoff: PASS (every sign-off run and own check)"

image-slice: doc/images/pb_slice_place.png doc/images/pb_slice_route.png

doc/images/pb_slice_place.png: $(SLICE)/place.odb flow/pb_slice/image.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen IMAGE=$@ openroad -no_splash -exit flow/pb_slice/image.tcl > $(SLICE)/logs/image.log 2>&1

doc/images/pb_slice_route.png: $(SLICE)/final.def flow/pb_slice/image_route.tcl flow/spares/markers.tcl
	QT_QPA_PLATFORM=offscreen IMAGE=$@ openroad -no_splash -exit flow/pb_slice/image_route.tcl > $(SLICE)/logs/image_route.log 2>&1

# TOP SYNTHESIS
# The slice is hardened, so the top reads it as a box with its timing view.
TOP_SDC := constraints/skate_pb.func.sdc
TOP_BOX_LIBS := $(SLICE)/pb_slice_slow.lib

synth-top: $(TOP)/synth.v

$(TOP)/synth.stamp: FORCE
	@$(call stamp,$(RTL) $(TOP_SDC) tools/synth.tcl $(COMMON) $(wildcard $(TOP_BOX_LIBS)),$(SYNTH))

$(TOP)/synth.v: $(TOP)/synth.stamp
	SYNTH_TOP=skate_pb SYNTH_OUT=$(TOP) SYNTH_RTL="rtl/pb_pkg.sv rtl/skate_pb.sv" SYNTH_SDC=$(TOP_SDC) \
	SYNTH_BLACKBOXES=pb_slice SYNTH_BOX_LIBS="$(TOP_BOX_LIBS)" \
	$(SYNTH) > $(TOP)/logs/synth.log 2>&1
	@grep -h -E "^(cells|registers|area|worst slack)" $(TOP)/synth_results.txt || true

-include flow/skate_pb/skate_pb.mk

# CHECKS
model:
	$(MAKE) -C murphi model

lint:
	$(LINT) --top skate_pb $(RTL)

# SHARED SIGN-OFF SETTINGS
# The base levels' configurations take their common part from an include of
# their own; resolved, each must equal its state at commit 4b72c43 of release
# 1.4, which added the RTL check's retimed list to release 1.2's settings.
.PHONY: check-configs
check-configs:
	python3 scripts/config_resolved.py signoff/skate_pb.toml signoff/skate_pb_revb.toml signoff/skate_pb_trial.toml \
	  --against 4b72c43

# CONTINUOUS INTEGRATION
# The benches and mutants of both levels, the slice's flow through placement
# with its equivalence, floorplan and spare checks, and the early sign-off of
# both levels. Each sign-off run has its own output folder, since a run
# empties it.
SIGNOFF ?= signoff
CI := $(BUILD)/signoff/ci
.PHONY: test test-bench-slice test-bench-top test-flow test-splice check-place-slice

# The placed slice: constraints complete and every name matched, macros
# inside the die and apart, cells legal, every supply pin on a joined grid.
check-place-slice: $(SLICE)/place.odb
	CHECK_STAGE=place $(PNR) -log $(SLICE)/logs/checks.log flow/pb_slice/checks.tcl > /dev/null
	! $(UNMATCHED_SDC) $(SLICE)/logs/checks.log

test: test-bench-slice test-bench-top test-flow test-splice

test-bench-slice:
	$(SIGNOFF) run signoff/pb_slice.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI)/pb_slice

test-bench-top:
	$(SIGNOFF) run signoff/skate_pb.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI)/skate_pb
	$(SIGNOFF) run signoff/skate_pb_revb.toml --only lock,design -j 4 --out $(CI)/skate_pb_revb

test-flow: check-place-slice $(TOP)/synth.v
	mkdir -p $(CI)
	$(SIGNOFF) run signoff/pb_slice.toml --early $(SLICE)/place.def --out $(CI)/pb_slice.early
	$(SIGNOFF) run signoff/skate_pb.toml --early $(TOP)/synth.v --out $(CI)/skate_pb.early
	$(EQUIV) pb_slice place
	python3 scripts/check_floorplan.py pb_slice $(SLICE)/place.def
	python3 scripts/check_floorplan.py pb_slice $(SLICE)/place.def --self-test-spares
	python3 scripts/check_floorplan.py skate_pb tests/cases/floorplan_bad.def --lef tests/cases/floorplan_bad_slice.lef \
	  --no-spares > $(CI)/check_bad_case.log; test $$? -eq 1 && grep -q "^4 failed" $(CI)/check_bad_case.log
# The splice of a metal-only change's routed nets (scripts/def_splice.py) on a
# small case, whose result must equal the one written out, and on a routed
# DEF in which a net's connections differ, where it must fail.
test-splice:
	mkdir -p $(CI)
	python3 scripts/def_splice.py --patched tests/cases/splice_patched.def --routed tests/cases/splice_routed.def \
	  --nets tests/cases/splice_nets.txt --out $(CI)/splice.def
	tail -n +2 tests/cases/splice_expected.def | cmp - $(CI)/splice.def
	! python3 scripts/def_splice.py --patched tests/cases/splice_patched.def --routed tests/cases/splice_routed_bad.def \
	  --nets tests/cases/splice_nets.txt --out $(CI)/splice_bad.def 2> $(CI)/splice_bad.log
	grep -q "other connections" $(CI)/splice_bad.log
	test ! -e $(CI)/splice_bad.def

-include scripts/checks.mk
include scripts/handoff.mk
include flow/spares/spares.mk
