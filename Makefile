FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
PYTHON_EXE ?= $(PYTHON)
THREADS := 8
SIGNOFF_ARGS ?=

BUILD_DIR ?= build/flow
SDC_FILE ?= constraints/gnf_engine.sdc
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

export FLOW_HOME
export FLOW_BUILD_DIR := $(abspath $(BUILD_DIR))
export SDC_FILE := $(abspath $(SDC_FILE))

STAGE = $(PYTHON) scripts/stage.py --build $(BUILD_DIR)
OPENROAD = openroad -exit -no_init -threads $(THREADS)
COMMON = flow/common.tcl

# ORFS runs synthesis only. DFFHQx4 goes on its command line, because the
# platform overwrites DONT_USE_CELLS.
ORFS_WORK = $(abspath $(BUILD_DIR))/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/gnf_engine/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
	NUM_CORES=$(THREADS) SDC_FILE=$(SDC_FILE) \
	VERILOG_FILES="$(abspath $(RTL_FILES))" \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*"

.PHONY: all synth floorplan scan slices pdn gpl place report image clean ci \
	stitch cts cts_report grt congestion route eco vt_swap final_report gds views signoff clock_pins window_power

all: report image

synth:
	$(STAGE) synth \
		--inputs flow/config.mk flow/synth_keep.tcl $(RTL_FILES) \
		--outputs $(BUILD_DIR)/1_synth.odb $(BUILD_DIR)/1_synth.v \
		-- sh -c '$(ORFS) clean_synth && $(ORFS) synth && \
		cp $(ORFS_RESULTS)/1_synth.odb $(BUILD_DIR)/1_synth.odb && \
		cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD_DIR)/1_synth.v'
	$(STAGE) cells \
		--inputs scripts/cell_count.py $(BUILD_DIR)/1_synth.v \
		--outputs $(BUILD_DIR)/reports/synth_cells.txt \
		-- sh -c 'mkdir -p $(BUILD_DIR)/reports && \
		$(PYTHON) scripts/cell_count.py $(BUILD_DIR)/1_synth.v > $(BUILD_DIR)/reports/synth_cells.txt'

floorplan: synth
	$(STAGE) floorplan \
		--inputs $(COMMON) flow/floorplan.tcl $(BUILD_DIR)/1_synth.odb $(SDC_FILE) \
		--outputs $(BUILD_DIR)/2_floorplan.odb flow/pin_order_west.txt flow/pin_order_east.txt \
		-- $(OPENROAD) flow/floorplan.tcl

scan: floorplan
	$(STAGE) scan \
		--inputs $(COMMON) flow/scan.tcl $(BUILD_DIR)/2_floorplan.odb \
		--outputs $(BUILD_DIR)/3_scan.odb \
		-- $(OPENROAD) flow/scan.tcl

slices: scan
	$(STAGE) slices \
		--inputs $(COMMON) flow/slices.tcl $(BUILD_DIR)/3_scan.odb \
		--outputs $(BUILD_DIR)/4_slices.odb $(BUILD_DIR)/slots.tsv \
		-- $(OPENROAD) flow/slices.tcl

pdn: slices
	$(STAGE) pdn \
		--inputs $(COMMON) flow/pdn.tcl $(BUILD_DIR)/4_slices.odb \
		--outputs $(BUILD_DIR)/5_pdn.odb \
		-- $(OPENROAD) flow/pdn.tcl

gpl: pdn
	$(STAGE) gpl \
		--inputs $(COMMON) flow/global_place.tcl $(BUILD_DIR)/5_pdn.odb $(SDC_FILE) \
		--outputs $(BUILD_DIR)/6_gpl.odb \
		-- $(OPENROAD) flow/global_place.tcl

place: gpl
	$(STAGE) place \
		--inputs $(COMMON) flow/place.tcl $(BUILD_DIR)/6_gpl.odb $(BUILD_DIR)/slots.tsv $(SDC_FILE) \
		--outputs $(BUILD_DIR)/7_place.odb \
		-- $(OPENROAD) flow/place.tcl

report: place
	$(STAGE) report \
		--inputs $(COMMON) flow/report.tcl $(BUILD_DIR)/7_place.odb $(SDC_FILE) \
		--outputs $(BUILD_DIR)/reports/placed_timing.txt \
		-- $(OPENROAD) flow/report.tcl

image: place
	$(STAGE) image \
		--inputs $(COMMON) flow/image.tcl scripts/layout_image.py $(BUILD_DIR)/7_place.odb $(BUILD_DIR)/slots.tsv \
		--outputs $(BUILD_DIR)/reports/placed.png \
		-- sh -c '$(OPENROAD) flow/image.tcl && \
		$(PYTHON_EXE) scripts/layout_image.py $(BUILD_DIR)/placed_boxes.tsv $(BUILD_DIR)/reports/placed.png'

clean:
	rm -rf $(BUILD_DIR)

# the landing check: function and lock, then the flow through global placement
ci:
	signoff run signoff/gnf_engine.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD_DIR)/signoff/function
	bash scripts/test_check_vt_swap.sh
	$(MAKE) gpl
	signoff run signoff/gnf_engine.toml --early $(BUILD_DIR)/6_gpl.odb -j $(THREADS) --out $(BUILD_DIR)/signoff/early
	$(PYTHON) scripts/check_floorplan.py --before-stitch $(BUILD_DIR)/6_gpl.odb

stitch: place
	$(STAGE) stitch \
		--inputs $(COMMON) flow/stitch.tcl $(BUILD_DIR)/7_place.odb \
		--outputs $(BUILD_DIR)/8_stitch.odb $(BUILD_DIR)/chains.tsv \
		-- $(OPENROAD) flow/stitch.tcl

cts: stitch
	$(STAGE) cts \
		--inputs $(COMMON) flow/corners.tcl flow/cts.tcl $(BUILD_DIR)/8_stitch.odb $(SDC_FILE) \
		--outputs $(BUILD_DIR)/9_cts.odb \
		-- $(OPENROAD) flow/cts.tcl

cts_report: cts
	$(STAGE) cts_report \
		--inputs $(COMMON) flow/corners.tcl flow/flavours.tcl flow/timing_report.tcl $(BUILD_DIR)/9_cts.odb $(SDC_FILE) \
		--outputs $(foreach corner,SS TT FF,$(BUILD_DIR)/reports/cts_timing_$(corner).txt) \
		-- sh -c 'for corner in SS TT FF; do \
		REPORT_STAGE=cts REPORT_CORNER=$$corner $(OPENROAD) flow/timing_report.tcl || exit 1; done'

grt: cts
	$(STAGE) grt \
		--inputs $(COMMON) flow/corners.tcl flow/global_route.tcl $(BUILD_DIR)/9_cts.odb $(SDC_FILE) \
		--outputs $(BUILD_DIR)/10_grt.odb \
		-- $(OPENROAD) flow/global_route.tcl

route: grt
	$(STAGE) route \
		--inputs $(COMMON) flow/route.tcl $(BUILD_DIR)/10_grt.odb \
		--outputs $(BUILD_DIR)/11_route.odb \
		-- $(OPENROAD) flow/route.tcl

eco: route
	$(STAGE) eco \
		--inputs $(COMMON) flow/corners.tcl flow/eco.tcl $(BUILD_DIR)/11_route.odb $(SDC_FILE) \
		--outputs $(BUILD_DIR)/12_eco.odb $(BUILD_DIR)/12_eco.def $(BUILD_DIR)/12_eco.v \
		-- sh -c 'ECO_STEP=parasitics $(OPENROAD) flow/eco.tcl && \
		ECO_ROUND=1 $(OPENROAD) flow/eco.tcl && ECO_ROUND=2 $(OPENROAD) flow/eco.tcl'

# threshold-voltage recovery on the routed block: cells off the clock trees
# go to a slower flavour of the same size where timing allows; nothing moves
vt_swap: eco
	$(STAGE) vt_swap \
		--inputs $(COMMON) flow/corners.tcl flow/flavours.tcl flow/vt_swap.tcl $(BUILD_DIR)/12_eco.odb $(SDC_FILE) \
		constraints/func.sdc constraints/shift.sdc \
		--outputs $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v \
		$(BUILD_DIR)/reports/vt_swap.txt $(BUILD_DIR)/reports/vt_swap.tsv $(BUILD_DIR)/reports/vt_swap_modes.txt \
		-- sh -c 'VT_STEP=parasitics $(OPENROAD) flow/vt_swap.tcl && \
		VT_STEP=swap $(OPENROAD) flow/vt_swap.tcl && VT_STEP=modes $(OPENROAD) flow/vt_swap.tcl'

final_report: vt_swap
	$(STAGE) final_report \
		--inputs $(COMMON) flow/corners.tcl flow/flavours.tcl flow/timing_report.tcl $(BUILD_DIR)/final.odb $(SDC_FILE) \
		--outputs $(foreach corner,SS TT FF,$(BUILD_DIR)/reports/final_timing_$(corner).txt) \
		-- sh -c 'for corner in SS TT FF; do \
		REPORT_STAGE=final REPORT_CORNER=$$corner $(OPENROAD) flow/timing_report.tcl || exit 1; done'

gds: vt_swap
	$(STAGE) gds \
		--inputs scripts/stream_gds.py scripts/routed_image.py $(BUILD_DIR)/final.def \
		--outputs $(BUILD_DIR)/final.gds $(BUILD_DIR)/reports/routed.png \
		-- sh -c '$(PYTHON_EXE) scripts/stream_gds.py $(BUILD_DIR)/final.def $(BUILD_DIR)/final.gds $(BUILD_DIR)/gds && \
		$(PYTHON_EXE) scripts/routed_image.py $(BUILD_DIR)/final.gds $(BUILD_DIR)/reports/routed.png'

# hand-off views: abstract LEF, late and early Liberty at each corner, netlist,
# SPEF, SDC. The routed figures of the three corners are read side by side, at
# four threads each.
VIEW_ARRIVAL_THREADS := 4
views: vt_swap final_report
	$(STAGE) views \
		--inputs $(COMMON) flow/corners.tcl flow/flavours.tcl flow/final_corner.tcl flow/views.tcl flow/view_arrivals.tcl flow/views_arrival.sdc \
		scripts/bound_views.py $(BUILD_DIR)/final.odb \
		constraints/gnf_engine.sdc constraints/func.sdc constraints/shift.sdc \
		$(foreach corner,SS TT FF,$(BUILD_DIR)/final_$(corner).spef) \
		--outputs $(foreach corner,SS TT FF,$(foreach side,late early,$(BUILD_DIR)/views/gnf_engine_$(corner)_$(side).lib)) \
		$(BUILD_DIR)/views/gnf_engine.lef $(foreach mode,func shift,$(BUILD_DIR)/views/gnf_engine_$(mode).sdc) \
		-- sh -c 'for corner in SS TT FF; do \
		VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl || exit 1; done; \
		pids=; for corner in SS TT FF; do \
		VIEW_CORNER=$$corner FLOW_THREADS=$(VIEW_ARRIVAL_THREADS) \
		openroad -exit -no_init -threads $(VIEW_ARRIVAL_THREADS) flow/view_arrivals.tcl \
		> $(BUILD_DIR)/views_arrivals_$$corner.log 2>&1 & pids="$$pids $$!"; done; \
		status=0; for pid in $$pids; do wait $$pid || status=1; done; \
		for corner in SS TT FF; do tail -n 3 $(BUILD_DIR)/views_arrivals_$$corner.log; done; \
		[ $$status = 0 ] || exit 1; \
		for corner in SS TT FF; do \
		$(PYTHON) scripts/bound_views.py --corner $$corner --model $(BUILD_DIR)/views_single_$$corner.lib \
		--arrivals $(BUILD_DIR)/views_arrivals_$$corner.tsv \
		--late $(BUILD_DIR)/views/gnf_engine_$${corner}_late.lib \
		--early $(BUILD_DIR)/views/gnf_engine_$${corner}_early.lib || exit 1; done'

# slew at every pin of the clock trees and the clock-path limit of each clock,
# at each corner in each mode
CLOCK_PIN_TABLES = $(foreach mode,func shift,$(foreach corner,SS TT FF,$(BUILD_DIR)/reports/clock_pins_$(mode)_$(corner).tsv))
clock_pins: vt_swap final_report
	$(STAGE) clock_pins \
		--inputs $(COMMON) flow/corners.tcl flow/flavours.tcl flow/final_corner.tcl flow/clock_pins.tcl scripts/clock_pins.py \
		scripts/clock_slew_image.py scripts/layout_image.py $(BUILD_DIR)/final.odb \
		constraints/gnf_engine.sdc constraints/func.sdc constraints/shift.sdc \
		$(foreach corner,SS TT FF,$(BUILD_DIR)/final_$(corner).spef) \
		--outputs $(CLOCK_PIN_TABLES) $(BUILD_DIR)/reports/clock_pins.tsv $(BUILD_DIR)/reports/clock_pins.txt \
		$(BUILD_DIR)/reports/clock_slew_TT.png \
		-- sh -c 'for mode in func shift; do for corner in SS TT FF; do \
		CLOCK_PINS_MODE=$$mode REPORT_CORNER=$$corner FLOW_THREADS=$(THREADS) $(OPENROAD) flow/clock_pins.tcl || exit 1; \
		done; done && \
		$(PYTHON) scripts/clock_pins.py --reports $(BUILD_DIR)/reports --table $(BUILD_DIR)/reports/clock_pins.tsv \
		> $(BUILD_DIR)/reports/clock_pins.txt && cat $(BUILD_DIR)/reports/clock_pins.txt && \
		$(PYTHON_EXE) scripts/clock_slew_image.py $(BUILD_DIR)/reports/clock_pins.tsv $(BUILD_DIR)/reports/clock_slew_TT.png'

# The whole sign-off: every stage from synthesis to GDS, the sign-off
# command, and the project's own checks. Each failure not listed in
# signoff/pending makes the target fail, after all of them have run.
signoff: gds final_report cts_report congestion clock_pins
	status=0; \
	$(MAKE) --no-print-directory views || status=1; \
	signoff run signoff/gnf_engine.toml -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff/gnf_engine || status=1; \
	$(PYTHON) scripts/own_checks.py --build $(BUILD_DIR) || status=1; \
	exit $$status

# guide demand per global-routing cell, over the die and between the weight macros
congestion: grt
	$(STAGE) congestion \
		--inputs $(COMMON) flow/congestion.tcl scripts/congestion_image.py $(BUILD_DIR)/10_grt.odb \
		--outputs $(BUILD_DIR)/reports/congestion.txt $(BUILD_DIR)/reports/congestion_die.png $(BUILD_DIR)/reports/congestion_weights.png \
		-- sh -c 'CONGESTION_ODB=$(BUILD_DIR)/10_grt.odb CONGESTION_TSV=$(BUILD_DIR)/reports/congestion.tsv $(OPENROAD) flow/congestion.tcl && \
		$(PYTHON) scripts/congestion_image.py $(BUILD_DIR)/reports/congestion.tsv $(BUILD_DIR)/reports/congestion_die.png > $(BUILD_DIR)/reports/congestion.txt && \
		$(PYTHON) scripts/congestion_image.py $(BUILD_DIR)/reports/congestion.tsv $(BUILD_DIR)/reports/congestion_weights.png \
		--window 150 35 229.5 80 --scale 8 >> $(BUILD_DIR)/reports/congestion.txt'

# power at SS over the workload's event window and over the whole simulation,
# from a simulation of the final netlist; the damaged window record must fail
WINDOW_POWER_DIR = $(BUILD_DIR)/window_power
window_power: vt_swap final_report
	bad=$$(mktemp -d) && cp tests/cases/window_power_bad/whole.log $$bad/ && \
		! $(PYTHON) scripts/window_power.py --work $$bad --from tables && rm -rf $$bad
	POWER_KINDS_ODB=$(BUILD_DIR)/final.odb POWER_KINDS_TSV=$(BUILD_DIR)/reports/power_kinds.tsv \
		openroad -exit -no_init -threads 4 flow/power_kinds.tcl
	$(PYTHON) scripts/window_power.py --netlist $(BUILD_DIR)/final.v --odb $(BUILD_DIR)/final.odb \
		--spef $(BUILD_DIR)/final_SS.spef --kinds $(BUILD_DIR)/reports/power_kinds.tsv \
		$(if $(wildcard build/signoff/gnf_engine/report.json),--report build/signoff/gnf_engine/report.json \
		--signoff-instances build/signoff/gnf_engine/power/instances.tsv) \
		--work $(WINDOW_POWER_DIR) --threads 4
