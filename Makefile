FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 12

export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export FLOW_BUILD ?= build/flow
RTL_FILES ?= $(wildcard rtl/*.v)

# libraries and views
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_2048x39.lib
cell_libs = $(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(1)_$(2)_nldm_2*.lib*))
# LVT is the flow's flavor, SLVT the setup repair's and RVT the routed hold
# repair's; the three share every layout but the implant
export SLOW_LIBS := $(call cell_libs,LVT,SS) $(call cell_libs,SLVT,SS) $(call cell_libs,RVT,SS) $(MACRO_LIBS)
export FAST_LIBS := $(call cell_libs,LVT,FF) $(call cell_libs,SLVT,FF) $(call cell_libs,RVT,FF) $(MACRO_LIBS)
export LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
  $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef
export SDC := flow/constraints/func.sdc
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
export REPAIR_TIMING ?= 1
export GPL_TIMING_DRIVEN ?= 1
export SYNTH_NETLIST := $(FLOW_BUILD)/synth.v

OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)
CONSTRAINTS := $(wildcard flow/constraints/*.sdc)
COMMON := flow/scripts/load.tcl flow/scripts/settings.tcl $(CONSTRAINTS)

# synthesis
ORFS_WORK := $(CURDIR)/$(FLOW_BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/doppler_engine/base
ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=base NUM_CORES=$(THREADS) \
  RTL_FILES="$(RTL_FILES)" \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"

.PHONY: synth floorplan global place cts stitch hold route gds views signoff hist-report check-floorplan check-floorplan-bad early ci picture clean-flow

synth: $(SYNTH_NETLIST)

# one job for the platform's synthesis: its netlist and constraints share a
# rule that is no grouped target, so under a parallel make both run yosys
$(SYNTH_NETLIST): $(RTL_FILES) flow/config.mk flow/scripts/synth_keep.tcl
	mkdir -p $(FLOW_BUILD)/logs
	$(ORFS) clean_synth
	$(ORFS) -j1 synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# implementation stages, each restartable from the database before it
floorplan: $(FLOW_BUILD)/pdn.odb

global: $(FLOW_BUILD)/global.odb

$(FLOW_BUILD)/floorplan.odb: $(SYNTH_NETLIST) flow/scripts/floorplan.tcl $(COMMON)
	$(OPENROAD) -log $(FLOW_BUILD)/logs/floorplan.log flow/scripts/floorplan.tcl

$(FLOW_BUILD)/pins.odb: $(FLOW_BUILD)/floorplan.odb flow/scripts/pins.tcl
	$(OPENROAD) -log $(FLOW_BUILD)/logs/pins.log flow/scripts/pins.tcl

$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/pins.odb flow/scripts/pdn.tcl
	$(OPENROAD) -log $(FLOW_BUILD)/logs/pdn.log flow/scripts/pdn.tcl

$(FLOW_BUILD)/scan.odb: $(FLOW_BUILD)/pdn.odb flow/scripts/scan_replace.tcl
	$(OPENROAD) -log $(FLOW_BUILD)/logs/scan_replace.log flow/scripts/scan_replace.tcl

$(FLOW_BUILD)/global.odb: $(FLOW_BUILD)/scan.odb flow/scripts/global_place.tcl
	$(OPENROAD) -log $(FLOW_BUILD)/logs/global_place.log flow/scripts/global_place.tcl

place: $(FLOW_BUILD)/placed.odb

$(FLOW_BUILD)/placed.odb: $(FLOW_BUILD)/global.odb flow/scripts/place.tcl
	$(OPENROAD) -log $(FLOW_BUILD)/logs/place.log flow/scripts/place.tcl

# clock tree, scan chains along its leaves, hold repair, routing
cts: $(FLOW_BUILD)/cts.odb
stitch: $(FLOW_BUILD)/stitched.odb
hold: $(FLOW_BUILD)/hold.odb
route: $(FLOW_BUILD)/final.odb

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/placed.odb flow/scripts/cts.tcl flow/scripts/port_balance.tcl flow/scripts/clock_balance.tcl
	$(OPENROAD) -log $(FLOW_BUILD)/logs/cts.log flow/scripts/cts.tcl

$(FLOW_BUILD)/stitched.odb: $(FLOW_BUILD)/cts.odb flow/scripts/scan_stitch.tcl
	$(OPENROAD) -log $(FLOW_BUILD)/logs/scan_stitch.log flow/scripts/scan_stitch.tcl

$(FLOW_BUILD)/hold.odb: $(FLOW_BUILD)/stitched.odb flow/scripts/hold.tcl flow/constraints/scan_free.sdc
	$(OPENROAD) -log $(FLOW_BUILD)/logs/hold.log flow/scripts/hold.tcl

$(FLOW_BUILD)/grt.odb: $(FLOW_BUILD)/hold.odb flow/scripts/global_route.tcl
	$(OPENROAD) -log $(FLOW_BUILD)/logs/global_route.log flow/scripts/global_route.tcl

$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/grt.odb flow/scripts/detail_route.tcl
	$(OPENROAD) -log $(FLOW_BUILD)/logs/detail_route.log flow/scripts/detail_route.tcl

# extraction into SPEF, in a session that writes no database
$(FLOW_BUILD)/%.spef: $(FLOW_BUILD)/%.odb flow/scripts/extract.tcl
	EXTRACT_STAGE=$* $(OPENROAD) -log $(FLOW_BUILD)/logs/extract_$*.log flow/scripts/extract.tcl

# hold and setup repair on the extracted wires of the routed database by
# flavor swaps, which move no wire: SLVT on setup paths, RVT on hold paths
$(FLOW_BUILD)/eco_swaps.txt: $(FLOW_BUILD)/route.odb flow/scripts/eco.tcl flow/constraints/scan_free.sdc
	$(OPENROAD) -log $(FLOW_BUILD)/logs/eco.log flow/scripts/eco.tcl

$(FLOW_BUILD)/final.v: $(FLOW_BUILD)/final.odb

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/route.odb $(FLOW_BUILD)/eco_swaps.txt flow/scripts/eco_apply.tcl
	$(OPENROAD) -log $(FLOW_BUILD)/logs/eco_apply.log flow/scripts/eco_apply.tcl

# the macros have no layout of their own, so they stay empty in the stream
gds: $(FLOW_BUILD)/final.gds

$(FLOW_BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(LEFS) --reference-dir $(FLOW_BUILD)

$(FLOW_BUILD)/%.gds: $(FLOW_BUILD)/%.odb $(FLOW_BUILD)/klayout.lyt
	cd $(FLOW_BUILD) && GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=doppler_engine \
	  -rd in_def=$*.def -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$*.gds \
	  -rd tech_file=klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	  > logs/gds_$*.log 2>&1 || (tail logs/gds_$*.log; exit 1)

# hand-off views: stream, abstract and netlist, timing models and parasitics
# at each corner, constraints of each mode
VIEWS := $(FLOW_BUILD)/views

views: $(FLOW_BUILD)/final.gds $(VIEWS)/doppler_engine.lef $(VIEWS)/doppler_engine.v \
  $(VIEWS)/doppler_engine_slow.lib $(VIEWS)/doppler_engine_fast.lib \
  $(VIEWS)/doppler_engine_func.sdc $(VIEWS)/doppler_engine_shift.sdc

$(VIEWS)/doppler_engine.lef $(VIEWS)/doppler_engine.v &: $(FLOW_BUILD)/final.odb flow/scripts/views.tcl flow/scripts/settings.tcl
	mkdir -p $(FLOW_BUILD)/logs
	VIEW=abstract $(OPENROAD) -log $(FLOW_BUILD)/logs/views_abstract.log flow/scripts/views.tcl

$(VIEWS)/doppler_engine_%.lib $(VIEWS)/doppler_engine_%.spef: $(FLOW_BUILD)/final.odb flow/scripts/views.tcl $(COMMON)
	mkdir -p $(FLOW_BUILD)/logs
	VIEW=$* $(OPENROAD) -log $(FLOW_BUILD)/logs/views_$*.log flow/scripts/views.tcl

$(VIEWS)/doppler_engine_%.sdc: $(VIEWS)/doppler_engine_slow.spef flow/scripts/views.tcl $(COMMON)
	VIEW=$* $(OPENROAD) -log $(FLOW_BUILD)/logs/views_$*.log flow/scripts/views.tcl

# the hand-off views tried as the top level would take them: the committed
# ones unless told otherwise
INTEGRATION_VIEWS ?= views
INTEGRATION_LEF ?= $(INTEGRATION_VIEWS)/doppler_engine.lef
INTEGRATION_LOG := $(FLOW_BUILD)/logs/integration_check
INTEGRATION_RELEASE ?= views/release_1_0
RELEASE_VIEWS := $(INTEGRATION_RELEASE)/doppler_engine.lef $(INTEGRATION_RELEASE)/doppler_engine_slow.lib \
  $(INTEGRATION_RELEASE)/doppler_engine_fast.lib

.PHONY: integration-check integration-check-bad integration-check-bad-lef

integration-check: scripts/integration_check.tcl $(INTEGRATION_LEF) $(INTEGRATION_VIEWS)/doppler_engine_slow.lib $(INTEGRATION_VIEWS)/doppler_engine_fast.lib \
  $(RELEASE_VIEWS)
	mkdir -p $(FLOW_BUILD)/logs
	INTEGRATION_LEF=$(INTEGRATION_LEF) INTEGRATION_VIEWS=$(INTEGRATION_VIEWS) INTEGRATION_RELEASE=$(INTEGRATION_RELEASE) \
	  INTEGRATION_WORK=$(FLOW_BUILD)/integration $(OPENROAD) -log $(INTEGRATION_LOG).log scripts/integration_check.tcl

# the check must fail on a built abstract with irq left out and ascan_valid
# moved to the east edge
integration-check-bad: scripts/integration_check.tcl tests/cases/abstract_broken/break_abstract.tcl \
  $(VIEWS)/doppler_engine.lef $(VIEWS)/doppler_engine_slow.lib $(VIEWS)/doppler_engine_fast.lib $(RELEASE_VIEWS)
	mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/integration_bad
	tclsh tests/cases/abstract_broken/break_abstract.tcl $(VIEWS)/doppler_engine.lef $(FLOW_BUILD)/integration_bad/doppler_engine.lef
	! INTEGRATION_LEF=$(FLOW_BUILD)/integration_bad/doppler_engine.lef INTEGRATION_VIEWS=$(VIEWS) INTEGRATION_RELEASE=$(INTEGRATION_RELEASE) \
	  INTEGRATION_WORK=$(FLOW_BUILD)/integration_bad $(OPENROAD) -log $(INTEGRATION_LOG)_bad.log scripts/integration_check.tcl
	grep -q "^FAIL pins: .* 1 (irq) missing from the LEF" $(INTEGRATION_LOG)_bad.log
	grep -q "^FAIL pin_sides: .* 1 (ascan_valid (east, wanted west)) misplaced" $(INTEGRATION_LOG)_bad.log
	grep -q "^FAIL link: .* 1 (irq) of its port bits without a wire" $(INTEGRATION_LOG)_bad.log
	grep -q "^integration check: FAIL" $(INTEGRATION_LOG)_bad.log

# the check must fail on release 1.0's abstract with one signal pin moved
# along its edge and one supply strap narrowed, which only the comparison
# with that release sees
integration-check-bad-lef: scripts/integration_check.tcl tests/cases/abstract_broken/move_pin_and_strap.tcl \
  $(INTEGRATION_VIEWS)/doppler_engine_slow.lib $(INTEGRATION_VIEWS)/doppler_engine_fast.lib $(RELEASE_VIEWS)
	mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/integration_bad_lef
	tclsh tests/cases/abstract_broken/move_pin_and_strap.tcl $(INTEGRATION_RELEASE)/doppler_engine.lef \
	  $(FLOW_BUILD)/integration_bad_lef/doppler_engine.lef
	! INTEGRATION_LEF=$(FLOW_BUILD)/integration_bad_lef/doppler_engine.lef INTEGRATION_VIEWS=$(INTEGRATION_VIEWS) \
	  INTEGRATION_RELEASE=$(INTEGRATION_RELEASE) INTEGRATION_WORK=$(FLOW_BUILD)/integration_bad_lef \
	  $(OPENROAD) -log $(INTEGRATION_LOG)_bad_lef.log scripts/integration_check.tcl
	grep -q "^FAIL lef_release_1_0: .* 2 (ascan_offset\[7\] at M4 0.000 138.288 .*, VDD at M9 7.480 1.071 8.680 .*) differences" \
	  $(INTEGRATION_LOG)_bad_lef.log
	grep -q "^integration check: FAIL, 1 failed" $(INTEGRATION_LOG)_bad_lef.log

HIST_STAGE ?= placed

hist-report: $(FLOW_BUILD)/$(HIST_STAGE).odb flow/scripts/hist_report.tcl
	HIST_STAGE=$(HIST_STAGE) $(OPENROAD) -log $(FLOW_BUILD)/logs/hist_report.log flow/scripts/hist_report.tcl

# floorplan and scan targets, on the placed database unless told otherwise
CHECK_ODB ?= $(FLOW_BUILD)/placed.odb

check-floorplan: $(CHECK_ODB) scripts/check_floorplan.tcl
	mkdir -p $(FLOW_BUILD)/logs
	CHECK_INPUT=$(CHECK_ODB) $(OPENROAD) -log $(FLOW_BUILD)/logs/check_floorplan.log scripts/check_floorplan.tcl

# the check must reject a floorplan that breaks the targets, placed or routed
BAD_FLOORPLAN := tests/cases/floorplan_bad/doppler_engine.def
BAD_ROUTED := tests/cases/floorplan_bad/routed/doppler_engine.def
check-floorplan-bad: scripts/check_floorplan.tcl $(BAD_FLOORPLAN) $(BAD_ROUTED)
	mkdir -p $(FLOW_BUILD)/logs
	! CHECK_INPUT=$(BAD_FLOORPLAN) $(OPENROAD) -log $(FLOW_BUILD)/logs/check_floorplan_bad.log scripts/check_floorplan.tcl
	grep -q "^FAIL macro_u_line_buffer: .*drawn MY" $(FLOW_BUILD)/logs/check_floorplan_bad.log
	grep -q "^FAIL macro_overlap" $(FLOW_BUILD)/logs/check_floorplan_bad.log
	grep -q "^FAIL pin_sides: .*ascan_valid (north, wanted west)" $(FLOW_BUILD)/logs/check_floorplan_bad.log
	grep -q "^FAIL scan_flops" $(FLOW_BUILD)/logs/check_floorplan_bad.log
	grep -q "^FAIL supply_pins" $(FLOW_BUILD)/logs/check_floorplan_bad.log
	grep -q "^floorplan check: [0-9]* failed" $(FLOW_BUILD)/logs/check_floorplan_bad.log
	! CHECK_INPUT=$(BAD_ROUTED) $(OPENROAD) -log $(FLOW_BUILD)/logs/check_floorplan_bad_routed.log scripts/check_floorplan.tcl
	grep -q "^FAIL bank_channels: .*u_tile_bank3 under u_tile_bank2 0.00 um" $(FLOW_BUILD)/logs/check_floorplan_bad_routed.log
	grep -q "^FAIL keep_out: .*slvt_inverter" $(FLOW_BUILD)/logs/check_floorplan_bad_routed.log
	grep -q "^FAIL signal_wires: .*1 above M7 slvt_link" $(FLOW_BUILD)/logs/check_floorplan_bad_routed.log
	grep -q "^FAIL scan_chains: 1 of 3 scan inputs open" $(FLOW_BUILD)/logs/check_floorplan_bad_routed.log
	grep -q "^FAIL chain_list: .*3 links differ" $(FLOW_BUILD)/logs/check_floorplan_bad_routed.log
	grep -q "^FAIL vt_mix: 2 of 6 cells SLVT" $(FLOW_BUILD)/logs/check_floorplan_bad_routed.log
	grep -q "^floorplan check: [0-9]* failed" $(FLOW_BUILD)/logs/check_floorplan_bad_routed.log

early: $(CHECK_ODB)
	signoff run signoff/doppler_engine.toml --early $(CHECK_ODB)

# the whole sign-off on the routed design, then the project's own checks;
# RECORD=--record renews runs/signoff.csv
RECORD ?=
signoff: $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/final.spef views
	signoff run signoff/doppler_engine.toml -D flow=$(FLOW_BUILD) $(RECORD)
	$(MAKE) hist-report check-floorplan check-floorplan-bad scan-shift scan-shift-bad reset-xcheck reset-xcheck-bad reset-xcheck-bad-registers \
	  mutant-proofs mutant-proofs-bad clock-report clock-report-bad integration-check integration-check-bad integration-check-bad-lef \
	  rtl-inputs rtl-inputs-bad \
	  HIST_STAGE=final CHECK_ODB=$(FLOW_BUILD)/final.odb SCAN_NETLIST=$(FLOW_BUILD)/final.v CLOCK_ODB=$(FLOW_BUILD)/final.odb

# stand-in for sign-off's rtl check (pending list): the RTL, design.json
# and synthesis netlist are those of route-12, whose rtl check passed; the
# bad case gives the final netlist as the synthesis netlist
RTL_RECORD := runs/rtl_check_route_12.sha256

.PHONY: rtl-inputs rtl-inputs-bad

rtl-inputs: scripts/rtl_inputs.py $(RTL_RECORD)
	mkdir -p $(OWN_CHECKS)
	python3 scripts/rtl_inputs.py check $(RTL_RECORD) --synth $(SYNTH_NETLIST) > $(OWN_CHECKS)/rtl_inputs.log 2>&1 || (cat $(OWN_CHECKS)/rtl_inputs.log; exit 1)
	tail -1 $(OWN_CHECKS)/rtl_inputs.log

rtl-inputs-bad: scripts/rtl_inputs.py $(RTL_RECORD)
	mkdir -p $(OWN_CHECKS)
	! python3 scripts/rtl_inputs.py check $(RTL_RECORD) --synth $(FLOW_BUILD)/final.v > $(OWN_CHECKS)/rtl_inputs_bad.log 2>&1
	grep -q "^FAIL build/flow/synth.v: $(FLOW_BUILD)/final.v has " $(OWN_CHECKS)/rtl_inputs_bad.log
	grep -q "^rtl inputs: FAIL, 1 of 36 files differ" $(OWN_CHECKS)/rtl_inputs_bad.log

# the source checks run beside the flow, which holds the machine's other
# cores from synthesis through global placement
CI_THREADS ?= 10

.PHONY: ci-sources ci-flow

ci:
	$(MAKE) -j2 --output-sync=target ci-sources ci-flow

ci-sources:
	signoff run signoff/doppler_engine.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-sources

ci-flow:
	$(MAKE) global check-floorplan check-floorplan-bad early CHECK_ODB=$(FLOW_BUILD)/global.odb GPL_TIMING_DRIVEN=0 THREADS=$(CI_THREADS)

# own checks: four-state reset, scan shift, clock trees
OWN_CHECKS := build/own_checks
CLOCK_ODB ?= $(FLOW_BUILD)/cts.odb

.PHONY: reset-xcheck reset-xcheck-bad scan-shift scan-shift-bad clock-report clock-report-bad

reset-xcheck: scripts/reset_xcheck.sh tb/reset_xcheck_tb.v
	mkdir -p $(OWN_CHECKS)
	scripts/reset_xcheck.sh > $(OWN_CHECKS)/reset_xcheck.log 2>&1 || (cat $(OWN_CHECKS)/reset_xcheck.log; exit 1)
	grep "^reset xcheck:" $(OWN_CHECKS)/reset_xcheck.log

# the check must find irq unknown when its reset is removed
reset-xcheck-bad: scripts/reset_xcheck.sh tb/reset_xcheck_tb.v
	mkdir -p $(OWN_CHECKS)
	! RESET_XCHECK_WORK=$(OWN_CHECKS)/reset_xcheck_bad scripts/reset_xcheck.sh \
	  tests/cases/irq_without_reset/irq_control.v > $(OWN_CHECKS)/reset_xcheck_bad.log 2>&1
	grep -q "^  irq unknown at" $(OWN_CHECKS)/reset_xcheck_bad.log
	grep -q "^reset xcheck: FAIL, [0-9]* unknown samples" $(OWN_CHECKS)/reset_xcheck_bad.log

# the register check must find a reset register left unknown while every output
# stays known, and the multiplexer form an unknown branch condition that Icarus
# takes as false in the RTL
.PHONY: reset-xcheck-bad-registers
reset-xcheck-bad-registers: scripts/reset_xcheck.sh scripts/reset_registers.py tb/reset_xcheck_tb.v
	mkdir -p $(OWN_CHECKS)
	! RESET_XCHECK_WORK=$(OWN_CHECKS)/reset_xcheck_clear scripts/reset_xcheck.sh \
	  tests/cases/clear_without_reset/irq_control.v > $(OWN_CHECKS)/reset_xcheck_clear.log 2>&1
	grep -q "^form rtl: FAIL, 0 unknown output samples and [1-9][0-9]* unknown register" $(OWN_CHECKS)/reset_xcheck_clear.log
	grep -q "^  dut.u_engine_control.u_irq_control.clear_request unknown at" $(OWN_CHECKS)/reset_xcheck_clear.log
	! RESET_XCHECK_WORK=$(OWN_CHECKS)/reset_xcheck_decode scripts/reset_xcheck.sh \
	  tests/cases/ring_decode_unqualified/ring_node.v > $(OWN_CHECKS)/reset_xcheck_decode.log 2>&1
	grep -q "^form rtl: PASS" $(OWN_CHECKS)/reset_xcheck_decode.log
	grep -q "^form muxes: FAIL, 0 unknown output samples and [1-9][0-9]* unknown register" $(OWN_CHECKS)/reset_xcheck_decode.log
	grep -q "^  dut.u_engine_control.u_ring_node.data_phase unknown at" $(OWN_CHECKS)/reset_xcheck_decode.log
	grep -q "^reset xcheck: FAIL, [0-9]* unknown samples" $(OWN_CHECKS)/reset_xcheck_decode.log

# equivalence proofs and unit tests of the surviving mutants
.PHONY: mutant-proofs mutant-proofs-bad tile-cycles
PROOF_WORK := build/testwork

mutant-proofs: scripts/mutant_proofs.py tests/proofs/mutants.json
	mkdir -p $(PROOF_WORK)
	python3 scripts/mutant_proofs.py --work $(PROOF_WORK)/proofs > $(PROOF_WORK)/mutant_proofs.log 2>&1 || (cat $(PROOF_WORK)/mutant_proofs.log; exit 1)
	grep "^[a-z_0-9]*: \|^mutant proofs:" $(PROOF_WORK)/mutant_proofs.log

# the proof must find the deliberately broken mode_valid not equivalent
mutant-proofs-bad: scripts/mutant_proofs.py tests/proofs/mutants.json
	mkdir -p $(PROOF_WORK)
	! python3 scripts/mutant_proofs.py --list bad --work $(PROOF_WORK)/proofs_bad > $(PROOF_WORK)/mutant_proofs_bad.log 2>&1
	grep -q "^mode_search_early_valid: not equivalent .*, expected equivalent" $(PROOF_WORK)/mutant_proofs_bad.log
	grep -q "^  failed: output_mode_valid" $(PROOF_WORK)/mutant_proofs_bad.log
	grep -q "^mutant proofs: FAIL, 1 of 1" $(PROOF_WORK)/mutant_proofs_bad.log

# tile times of the workload as the RTL gives them, held by the bench from tests/cases/workload/tiles.hex
TILE_BENCH := $(PROOF_WORK)/bench
tile-cycles: tb/doppler_engine_tb.v $(RTL_FILES) scripts/tile_cycles.py
	mkdir -p $(TILE_BENCH)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --x-initial unique --x-assign unique --Mdir $(TILE_BENCH) --top-module doppler_engine_tb -o bench \
	  tb/models/*.v $(RTL_FILES) tb/doppler_engine_tb.v > $(PROOF_WORK)/tile_bench_build.log 2>&1
	$(TILE_BENCH)/bench +verilator+seed+1 +test=workload +case=workload +tiles=off +period_ns=0.941 \
	  > $(PROOF_WORK)/tile_cycles.log 2>&1
	python3 scripts/tile_cycles.py $(PROOF_WORK)/tile_cycles.log tests/cases/workload/tiles.hex

# the stitching stage writes the netlist and the chain list beside its database
SCAN_NETLIST ?= $(FLOW_BUILD)/stitched.v

scan-shift: $(SCAN_NETLIST) scripts/scan_shift.py tb/scan/scan_shift_tb.v
	mkdir -p $(OWN_CHECKS)
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(FLOW_BUILD)/scan_chains.txt \
	  --work $(OWN_CHECKS)/scan_shift > $(OWN_CHECKS)/scan_shift.log 2>&1 || (tail -n 40 $(OWN_CHECKS)/scan_shift.log; exit 1)
	grep "^scan shift:" $(OWN_CHECKS)/scan_shift.log

# the check must fail on a skipped link in chain 3 and a swapped pair in the list of chain 5
scan-shift-bad: $(FLOW_BUILD)/stitched.odb scripts/scan_shift.py tb/scan/scan_shift_tb.v
	mkdir -p $(OWN_CHECKS)/scan_shift_bad
	python3 tests/cases/scan_chain_broken/break_chains.py $(FLOW_BUILD)/stitched.v $(FLOW_BUILD)/scan_chains.txt \
	  $(OWN_CHECKS)/scan_shift_bad
	! python3 scripts/scan_shift.py --netlist $(OWN_CHECKS)/scan_shift_bad/stitched.v \
	  --chains $(OWN_CHECKS)/scan_shift_bad/scan_chains.txt --work $(OWN_CHECKS)/scan_shift_bad \
	  > $(OWN_CHECKS)/scan_shift_bad.log 2>&1
	grep -q "^chain 3: length .* [1-9][0-9]* mismatches" $(OWN_CHECKS)/scan_shift_bad.log
	grep -q "^  chain 3: SI of .* comes from" $(OWN_CHECKS)/scan_shift_bad.log
	grep -q "^  chain 5: SI of .* comes from" $(OWN_CHECKS)/scan_shift_bad.log
	grep -q "^scan shift: FAIL" $(OWN_CHECKS)/scan_shift_bad.log

clock-report: $(CLOCK_ODB) scripts/clock_report.tcl
	mkdir -p $(OWN_CHECKS)
	CHECK_INPUT=$(CLOCK_ODB) $(OPENROAD) -log $(OWN_CHECKS)/clock_report.log scripts/clock_report.tcl

# the check must refuse ideal clocks rather than report them
clock-report-bad: $(FLOW_BUILD)/placed.odb scripts/clock_report.tcl
	mkdir -p $(OWN_CHECKS)
	! CHECK_INPUT=$(FLOW_BUILD)/placed.odb $(OPENROAD) -log $(OWN_CHECKS)/clock_report_bad.log scripts/clock_report.tcl
	grep -q "^FAIL tree_core_clk: 0 buffers" $(OWN_CHECKS)/clock_report_bad.log
	grep -q "^FAIL tree_ring_clk: 0 buffers" $(OWN_CHECKS)/clock_report_bad.log
	grep -q "^clock report: FAIL, no clock tree to measure" $(OWN_CHECKS)/clock_report_bad.log

# a reading of the clock trees, the clock paths of the worst paths and the
# hold repair on a routed database and its SPEF, one corner in each session;
# the power part takes the workload's activity as sign-off annotated it
CLOCK_READING_ODB := $(if $(filter file,$(origin CLOCK_ODB)),$(FLOW_BUILD)/final.odb,$(CLOCK_ODB))
CLOCK_ACTIVITY ?= build/signoff/doppler_engine/activity/activity.tcl
CLOCK_READING := $(OWN_CHECKS)/clock_reading

.PHONY: clock-reading

clock-reading: $(CLOCK_READING_ODB) $(CLOCK_READING_ODB:.odb=.spef) scripts/clock_reading.tcl scripts/clock_reading.py scripts/clock_report.tcl
	mkdir -p $(CLOCK_READING)
	for part in slow fast repair typical; do \
	  READING_PART=$$part CHECK_INPUT=$(CLOCK_READING_ODB) READING_OUT=$(CLOCK_READING) CLOCK_ACTIVITY=$(CLOCK_ACTIVITY) \
	    $(OPENROAD) -log $(CLOCK_READING)/$$part.log scripts/clock_reading.tcl || exit 1; \
	done
	python3 scripts/clock_reading.py $(CLOCK_READING) --signoff $(dir $(CLOCK_ACTIVITY))../report.json > $(CLOCK_READING).log \
	  || (cat $(CLOCK_READING).log; exit 1)
	cat $(CLOCK_READING).log

clean-flow:
	rm -rf $(FLOW_BUILD)

PICTURE_ODB ?= $(FLOW_BUILD)/final.odb

picture: $(PICTURE_ODB) flow/scripts/picture.tcl
	PICTURE_ODB=$(PICTURE_ODB) QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(FLOW_BUILD)/logs/picture.log flow/scripts/picture.tcl
