# OWN CHECKS
# Scan flush, reset from X, flat clock figures and timing, and the cell mix of
# both levels. Each level is read from the final netlist and parasitics that
# sign-off writes once they exist, and until then from a netlist and estimated
# wires written from its newest layout (CHECK_PLACED=1 keeps to these). The
# layouts are read as they stand and never rebuilt from here, so the checks
# run beside the flow. REVISION=revb checks the second revision's top in a
# folder of its own (eco1 and revb_eco1, the metal-only levels of release
# 1.3, run at commit 695375d).
CHECK_CPUS ?= 14
SIGNOFF_OUT := $(BUILD)/signoff
ifeq ($(REVISION),a)
CHECKS := $(BUILD)/checks
RUN_skate_pb := skate_pb
else
CHECKS := $(TOP_OUT)/checks
RUN_skate_pb := $(notdir $(TOP_OUT))
endif
RUN_pb_slice := pb_slice

.PHONY: checks check-inputs check-scan check-reset check-clock check-clock-no-tree check-cells check-grant-loop

checks: check-scan check-reset check-clock check-clock-no-tree check-cells check-grant-loop $(if $(filter eco1 revb_eco1,$(REVISION)),check-eco-spares)

# INPUTS
newest = $(firstword $(shell ls -t $(wildcard $(1)) 2>/dev/null) $(lastword $(1)))
SLICE_LAYOUT := $(call newest,$(SLICE)/final.def $(SLICE)/clock.def $(SLICE)/place.def)
TOP_LAYOUT := $(call newest,$(TOP_OUT)/final.def $(TOP_OUT)/clock.def $(TOP_OUT)/place.def)
LAYOUT_pb_slice := $(SLICE_LAYOUT)
LAYOUT_skate_pb := $(TOP_LAYOUT)

# A sign-off run's netlist and parasitics count only while they are newer
# than the level's routed layout. Until then the flow's own final netlist and
# extracted parasitics (one file for every corner) stand in.
FLOW_pb_slice := $(SLICE)
FLOW_skate_pb := $(TOP_OUT)
newer = $(if $(shell test -f $(1) && test $(1) -nt $(2) && echo yes),$(1))
signed = $(if $(CHECK_PLACED),,$(call newer,$(SIGNOFF_OUT)/$(RUN_$(1))/layout/final.v,$(FLOW_$(1))/final.def))
routed = $(if $(CHECK_PLACED)$(call signed,$(1)),,$(wildcard $(FLOW_$(1))/final.spef))
final = $(or $(call signed,$(1)),$(if $(call routed,$(1)),$(FLOW_$(1))/final.v))
netlist = $(or $(call final,$(1)),$(CHECKS)/placed/$(1).v)
spef = $(if $(call signed,$(1)),$(SIGNOFF_OUT)/$(RUN_$(1))/parasitics/$(2).spef,$(if $(call routed,$(1)),$(FLOW_$(1))/final.spef,$(CHECKS)/placed/$(1).spef))
source = $(if $(call signed,$(1)),$(1) from its sign-off netlist and extracted parasitics,$(if $(call routed,$(1)),$(1) from $(FLOW_$(1))/final.v with the flow's extracted parasitics,$(1) from $(LAYOUT_$(1)) with estimated parasitics))
SLICE_NETLIST := $(call netlist,pb_slice)
TOP_NETLIST := $(call netlist,skate_pb)

check-inputs check-clock check-clock-no-tree check-grant-loop: private CPUS = $(CHECK_CPUS)
check-inputs check-clock check-clock-no-tree check-grant-loop: private THREADS = 2

check-inputs:
	mkdir -p $(CHECKS)/placed
	test -f $(SLICE)/pb_slice.lef
	$(foreach level,pb_slice skate_pb,$(if $(call final,$(level)), \
	  test -f $(call spef,$(level),SS) && test -f $(call spef,$(level),FF), \
	  test -f $(LAYOUT_$(level)) && CHECK_DESIGN=$(level) CHECK_DEF=$(LAYOUT_$(level)) CHECK_OUT=$(CHECKS)/placed \
	  $(PNR) scripts/export_placed.tcl > $(CHECKS)/placed/$(level).log 2>&1) &&) true

# SCAN FLUSH AND RESET FROM X
# Each also runs on copies that it breaks itself, and fails unless those
# copies fail.
check-scan: check-inputs
	CHECK_CPUS=$(CHECK_CPUS) python3 scripts/scan_flush.py pb_slice $(SLICE_NETLIST) \
	  --out $(CHECKS)/scan/pb_slice --self-test
	CHECK_CPUS=$(CHECK_CPUS) python3 scripts/scan_flush.py skate_pb $(TOP_NETLIST) $(SLICE_NETLIST) \
	  --out $(CHECKS)/scan/skate_pb --self-test

check-reset: check-inputs
	CHECK_CPUS=$(CHECK_CPUS) python3 scripts/reset_x.py pb_slice $(SLICE_NETLIST) \
	  --out $(CHECKS)/reset/pb_slice --self-test
	CHECK_CPUS=$(CHECK_CPUS) python3 scripts/reset_x.py skate_pb $(TOP_NETLIST) $(SLICE_NETLIST) \
	  --out $(CHECKS)/reset/skate_pb --self-test

# FLAT CLOCK FIGURES AND TIMING
# One timer session for each mode and corner, with the slices read as
# netlists, then the figures from all four.
check-clock: check-inputs
	mkdir -p $(CHECKS)/flat
	for mode in func shift; do \
	  for corner in slow fast; do \
	    FLAT_DESIGN=skate_pb FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_REPORT=$(CHECKS)/flat/$${mode}_$$corner.txt \
	    FLAT_NETLIST=$(TOP_NETLIST) FLAT_SLICE_NETLIST=$(SLICE_NETLIST) \
	    FLAT_SPEF=$$(test $$corner = slow && echo $(call spef,skate_pb,SS) || echo $(call spef,skate_pb,FF)) \
	    FLAT_SLICE_SPEF=$$(test $$corner = slow && echo $(call spef,pb_slice,SS) || echo $(call spef,pb_slice,FF)) \
	    $(PNR) scripts/flat_timing.tcl > $(CHECKS)/flat/$${mode}_$$corner.log 2>&1 || exit 1; \
	  done; \
	done
	python3 scripts/clock_figures.py skate_pb $(CHECKS)/flat $(TOP_NETLIST) $(SLICE_NETLIST) \
	  --source "$(call source,pb_slice) and $(call source,skate_pb)"

# The placed top from before its clock tree must fail on the missing tree.
NO_TREE := $(CHECKS)/no_tree

check-clock-no-tree:
	mkdir -p $(NO_TREE)
	test -f $(TOP_BASE)/place.def && test -f $(SLICE_LAYOUT)
	CHECK_DESIGN=pb_slice CHECK_DEF=$(SLICE_LAYOUT) CHECK_OUT=$(NO_TREE) \
	  $(PNR) scripts/export_placed.tcl > $(NO_TREE)/pb_slice.log 2>&1
	CHECK_DESIGN=skate_pb CHECK_DEF=$(TOP_BASE)/place.def CHECK_OUT=$(NO_TREE) \
	  $(PNR) scripts/export_placed.tcl > $(NO_TREE)/skate_pb.log 2>&1
	FLAT_DESIGN=skate_pb FLAT_MODE=func FLAT_CORNER=slow FLAT_REPORT=$(NO_TREE)/func_slow.txt \
	FLAT_NETLIST=$(NO_TREE)/skate_pb.v FLAT_SLICE_NETLIST=$(NO_TREE)/pb_slice.v \
	FLAT_SPEF=$(NO_TREE)/skate_pb.spef FLAT_SLICE_SPEF=$(NO_TREE)/pb_slice.spef \
	  $(PNR) scripts/flat_timing.tcl > $(NO_TREE)/func_slow.log 2>&1
	python3 scripts/clock_figures.py skate_pb $(NO_TREE) $(NO_TREE)/skate_pb.v $(NO_TREE)/pb_slice.v \
	  --runs func_slow --source "the placed top before its clock tree" > $(NO_TREE)/figures.log; \
	  test $$? -eq 1 && grep -q "^FAIL clk slow: the port's net reaches" $(NO_TREE)/figures.log
	@echo "clock figures fail on the top without a tree, as they should"

# GRANT LOOP
# The top's part of each slice's grant loop against the top's share of the
# slice's budgets, 700 ps out plus 725 ps in less the 915 ps of the loop
# (Slice floorplan, Port budgets). With a share of 300 ps it must fail.
GRANT_TOP_SHARE := 510

check-grant-loop:
	mkdir -p $(CHECKS)
	test -f $(TOP_OUT)/final.odb && test -f $(TOP_OUT)/final.spef
	GRANT_TOP_SHARE=$(GRANT_TOP_SHARE) TOP_BUILD=$(TOP_OUT) $(PNR) scripts/grant_loop.tcl > $(CHECKS)/grant_loop.log 2>&1; \
	  status=$$?; grep -E "top part" $(CHECKS)/grant_loop.log; exit $$status
	GRANT_TOP_SHARE=300 TOP_BUILD=$(TOP_OUT) $(PNR) scripts/grant_loop.tcl > $(CHECKS)/grant_loop_bad.log 2>&1; \
	  test $$? -ne 0 && grep -q "slices over the top's share" $(CHECKS)/grant_loop_bad.log
	@echo "the grant loop check fails with a share of 300 ps, as it should"

# CELL MIX
check-cells:
	mkdir -p $(CHECKS)
	test -f $(SLICE_LAYOUT) && test -f $(TOP_LAYOUT) && test -f $(SLICE)/pb_slice.lef
	python3 scripts/cell_mix.py --slice $(SLICE_LAYOUT) --top $(TOP_LAYOUT) --lef $(SLICE)/pb_slice.lef
	python3 scripts/cell_mix.py --slice tests/cases/cell_mix_bad.def > $(CHECKS)/cell_mix_bad.log; \
	  test $$? -eq 1 && grep -q "^FAIL pb_slice: SLVT" $(CHECKS)/cell_mix_bad.log && \
	  grep -q "^FAIL pb_slice: utilization" $(CHECKS)/cell_mix_bad.log
	@echo "cell mix fails on tests/cases/cell_mix_bad.def, as it should"

# SPARES OF A METAL-ONLY CHANGE
# The used spares are exactly those that the change script wired, every other
# spare is tied, fixed and in its place as in the base layout, and the
# level's spare list marks the used ones with their nets. The check also runs
# on broken copies that it makes itself, and fails unless those fail.
.PHONY: check-eco-spares
check-eco-spares:
	test -f $(TOP_OUT)/spares_used.tsv
	python3 scripts/eco_spares.py --base $(TOP_BASE)/final.def --eco $(TOP_OUT)/final.def \
	  --used $(TOP_OUT)/spares_used.tsv --list $(HANDOFF)/$(RUN_skate_pb)/$(RUN_skate_pb)_spares.txt --self-test

# HOLD BUFFER TRACE
# Not a check: the table of the top's hold buffers by the repair that
# inserted them, the class of their ends and the terms of those ends' paths,
# and of its repair and port buffers by net class (run record "Top hold
# buffers"). It reads the final layout as built, and the clock-tree stage as
# built and with its hold buffers taken out, and fails on anything it cannot
# read.
TRACE := $(TOP_OUT)/trace

.PHONY: hold-trace
hold-trace: private CPUS = $(CHECK_CPUS)
hold-trace: private THREADS = 2
hold-trace:
	test -f $(TOP_OUT)/final.odb && test -f $(TOP_OUT)/clock.odb
	mkdir -p $(TRACE)
	TRACE_BUILD=$(TOP_OUT) TRACE_STAGE=final TRACE_OUT=$(TRACE)/final \
	  $(PNR) scripts/hold_trace.tcl > $(TRACE)/final.log 2>&1
	TRACE_BUILD=$(TOP_OUT) TRACE_STAGE=clock TRACE_OUT=$(TRACE)/clock \
	  $(PNR) scripts/hold_trace.tcl > $(TRACE)/clock.log 2>&1
	cut -f 7 $(TRACE)/clock/chains.tsv | tail -n +2 | tr ',' '\n' | sed 's/:[^:]*$$//' | sort -u > $(TRACE)/ends.txt
	TRACE_BUILD=$(TOP_OUT) TRACE_STAGE=clock TRACE_BEFORE=1 TRACE_ENDS=$(TRACE)/ends.txt TRACE_OUT=$(TRACE)/before \
	  $(PNR) scripts/hold_trace.tcl > $(TRACE)/before.log 2>&1
	python3 scripts/hold_trace.py --build $(TOP_OUT) --final $(TRACE)/final --before $(TRACE)/before \
	  --out $(TRACE)/table.txt
