SHELL := /bin/bash

ifndef FLOW_HOME
$(error FLOW_HOME must point at the OpenROAD-flow-scripts flow folder)
endif

# NUM_CORES: threads of synthesis, placement, the trees and global routing; ROUTE_CORES: threads of detailed
# routing and the ECO stages (ECO_STAGES below)
NUM_CORES := 8
ROUTE_CORES := 14
THREADS = $(NUM_CORES)

# Release 1.3 is release 1.0's RTL and testbench with the patches of release 1.1 (bin index rotation) and release
# 1.3 (lane deskew) applied, in a copy under build/src. The flow's variants are deskew (synthesis to GDS) and
# deskew_eco (its ECO rounds).
SRC := build/src
RTL_PATCHES := eco/rotate_rtl.patch eco/deskew/rtl.patch
TB_PATCHES := eco/rotate_tb.patch eco/deskew/tb.patch
RTL_DIR := $(SRC)/rtl
RTL_TOP := $(RTL_DIR)/rutile_mpa.sv

WORK := $(CURDIR)/build/orfs
FLOW_BASE := deskew
RESULTS := $(WORK)/results/sky130hd/rutile_mpa/$(FLOW_BASE)
REPORTS := $(WORK)/reports/sky130hd/rutile_mpa/$(FLOW_BASE)
STAMPS := build/stamps
KIT := build/kit
CONFIG := signoff/rutile_mpa_deskew.toml

orfs_at = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(WORK) NUM_CORES=$(1) FLOW_VARIANT=$(FLOW_BASE) RTL_DIR=$(abspath $(RTL_DIR)) RTL_TOP=$(abspath $(RTL_TOP)) \
  RUNTIME_DIR=$(CURDIR)/$(KIT)
ORFS = $(call orfs_at,$(THREADS))

# The ECO stages' OpenROAD sessions run at ROUTE_CORES threads, as does the flow's detailed routing. Private, so
# that a stage made as their prerequisite keeps NUM_CORES. The thread count is left out of the stage stamps, since
# these stages gave the same databases and lines at every count tried (integration notes, Flow).
ECO_STAGES := $(STAMPS)/eco.done
$(ECO_STAGES): private THREADS = $(ROUTE_CORES)

# own openroad scripts in the flow's environment
define orfs_run
$(ORFS) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2) $(3)
endef

.PHONY: synth floorplan place cts route final eco check-floorplan check-floorplan-fault check-placed-fault \
  check-shift-exceptions check-shift-exceptions-fault check-chains-fault scan-sim scan-sim-fault check-trees trees-table \
  check-trees-fault image clean FORCE

synth: $(STAMPS)/synth.done
src: $(STAMPS)/src.done $(STAMPS)/bench_src.done
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done

route: $(STAMPS)/route.done
final: $(STAMPS)/final.done

cts: $(STAMPS)/cts.done

# sram liberty without the 0.04 ns pin slew limit, which no driver meets at the slow corner
SRAM_MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIBS := $(foreach macro,$(SRAM_MACROS),$(KIT)/$(macro)_TT_1p8V_25C.lib)

$(KIT)/%.lib: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/%.lib
	@mkdir -p $(KIT)
	sed '/max_transition *: *0\.04 *;/d' $< > $@
	@if grep -q 'max_transition *: *0\.04' $@; then echo "$@ still has the 0.04 ns limit"; rm $@; exit 1; fi

# sram lef with an antenna gate area on every input pin, which the kit's view lacks, so that the flow protects them
SRAM_LEFS := $(foreach macro,$(SRAM_MACROS),$(KIT)/$(macro).lef)

$(KIT)/%.lef: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/%.lef
	@mkdir -p $(KIT)
	sed 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@
	@test $$(grep -c 'DIRECTION INPUT' $@) -eq $$(grep -c 'ANTENNAGATEAREA 0.06' $@) || { rm $@; exit 1; }

# content stamps: a stage runs again only when the hash of its inputs changes
SRC_INPUTS = $(wildcard rtl/*.sv) $(RTL_PATCHES)
BENCH_SRC_INPUTS = $(wildcard tb/*.sv tb/fourstate/*.sv) $(TB_PATCHES)
SYNTH_INPUTS = $(wildcard rtl/*.sv) $(RTL_PATCHES) constraints/func.sdc flow/config.mk $(SRAM_LIBS) $(SRAM_LEFS)
FLOORPLAN_INPUTS = $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.sdc flow/config.mk flow/outline.tcl flow/scan_replace.tcl \
  flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/pins_release_1_0.tcl
PLACE_INPUTS = $(STAMPS)/floorplan.sum flow/config.mk flow/detail_place.tcl flow/sram_pins.tcl flow/lane_fence.tcl flow/conb_padding.tcl flow/scan_stitch.tcl flow/pins.tcl flow/check_placed.tcl flow/report_stage.tcl \
  constraints/func.sdc constraints/shift.sdc scripts/check_floorplan.tcl

$(STAMPS)/synth.sum: $(STAMPS)/src.done $(SRAM_LIBS) $(SRAM_LEFS)
$(STAMPS)/floorplan.sum: $(STAMPS)/synth.done
$(STAMPS)/place.sum: $(STAMPS)/floorplan.done

# make signoff runs sub-makes side by side that judge the same stages, so each writes its own temporary file
$(STAMPS)/%.sum: FORCE
	@mkdir -p $(STAMPS)
	@new=$@.new.$$$$; \
	{ echo "RTL_TOP=$(RTL_TOP) NUM_CORES=$(NUM_CORES)"; $(if $(SETTINGS_$*),echo "$(SETTINGS_$*)";) sha256sum $(INPUTS_$*); } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv -f $$new $@; echo "$*: inputs changed"; fi

CTS_INPUTS = $(STAMPS)/place.sum flow/config.mk flow/clock_trunk.tcl flow/clock_repair.tcl flow/leaf_balance.tcl flow/connect_supplies.tcl flow/conb_padding.tcl \
  constraints/func.sdc
ROUTE_INPUTS = $(STAMPS)/cts.sum flow/config.mk flow/route_layers.tcl flow/scan_enable_tree.tcl flow/antennas.tcl flow/conb_padding.tcl \
  flow/eco_dont_use.tcl
FINAL_INPUTS = $(STAMPS)/route.sum flow/config.mk flow/gds_pins.py

$(STAMPS)/cts.sum: $(STAMPS)/place.done
$(STAMPS)/route.sum: $(STAMPS)/cts.done
$(STAMPS)/final.sum: $(STAMPS)/route.done

INPUTS_cts = $(CTS_INPUTS)
INPUTS_route = $(ROUTE_INPUTS)
INPUTS_final = $(FINAL_INPUTS)
INPUTS_src = $(SRC_INPUTS)
INPUTS_bench_src = $(BENCH_SRC_INPUTS)
INPUTS_synth = $(SYNTH_INPUTS)
INPUTS_floorplan = $(FLOORPLAN_INPUTS)
INPUTS_place = $(PLACE_INPUTS)

# patched sources, the RTL and the testbench apart, so that a change of the tests leaves synthesis as it is
$(STAMPS)/src.done: $(STAMPS)/src.sum $(if $(wildcard $(RTL_DIR)/bin_rotate.sv),,FORCE)
	rm -rf $(RTL_DIR) && mkdir -p $(SRC)
	cp -r rtl $(SRC)/
	$(foreach patch,$(RTL_PATCHES),patch -d $(SRC) -p1 --no-backup-if-mismatch --quiet < $(patch) &&) true
	@touch $@

$(STAMPS)/bench_src.done: $(STAMPS)/bench_src.sum $(if $(wildcard $(SRC)/tb/rutile_mpa_tb.sv),,FORCE)
	rm -rf $(SRC)/tb && mkdir -p $(SRC)
	cp -r tb $(SRC)/
	$(foreach patch,$(TB_PATCHES),patch -d $(SRC) -p1 --no-backup-if-mismatch --quiet < $(patch) &&) true
	@touch $@

$(STAMPS)/synth.done: $(STAMPS)/synth.sum $(if $(wildcard $(RESULTS)/1_synth.odb),,FORCE)
	$(ORFS) clean_synth
	$(ORFS) synth
	grep -E '^ +[0-9]+ +[0-9.E+]+ +cells$$' $(REPORTS)/synth_stat.txt
	@touch $@

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.sum $(if $(wildcard $(RESULTS)/2_floorplan.odb),,FORCE)
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan
	@touch $@

# The pins stand since the floorplan. ORFS's pin step clears FOOTPRINT_TCL before it tests it and would place them
# again, so the database before that step stands for its result.
$(STAMPS)/place.done: $(STAMPS)/place.sum $(if $(wildcard $(RESULTS)/3_place.odb),,FORCE)
	$(ORFS) clean_place
	$(ORFS) do-3_1_place_gp_skip_io
	cp $(RESULTS)/3_1_place_gp_skip_io.odb $(RESULTS)/3_2_place_iop.odb
	$(ORFS) do-3_3_place_gp
	$(call orfs_run,flow/check_placed.tcl,3_3_check_func,CHECK_DB=3_3_place_gp.odb CHECK_SDC=$(CURDIR)/constraints/func.sdc CHECK_MAIN=1 CHECK_LEGAL=0)
	$(call orfs_run,flow/check_placed.tcl,3_3_check_shift,CHECK_DB=3_3_place_gp.odb CHECK_SDC=$(CURDIR)/constraints/shift.sdc CHECK_MAIN=0 CHECK_LEGAL=0)
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call orfs_run,flow/check_placed.tcl,3_5_check_func,CHECK_DB=3_place.odb CHECK_SDC=$(CURDIR)/constraints/func.sdc CHECK_MAIN=1 CHECK_LEGAL=1)
	$(call orfs_run,flow/report_stage.tcl,3_5_report_timing,REPORT_DB=3_place.odb REPORT_STAGE=placed)
	$(call orfs_run,scripts/check_floorplan.tcl,3_5_check_floorplan,FLOORPLAN_DB=$(RESULTS)/3_place.odb)
	@touch $@

$(STAMPS)/cts.done: $(STAMPS)/cts.sum $(if $(wildcard $(RESULTS)/4_cts.odb),,FORCE)
	$(ORFS) clean_cts
	$(ORFS) do-4_1_cts do-4_cts
	@test -s $(RESULTS)/4_cts.odb && test -s $(RESULTS)/4_cts.sdc
	@touch $@

# Release 1.0's pins, as its pin placer put them: release 1.0's own sources (rtl/) taken through the flow to the pin
# placement in a variant of their own, and the pin placement that ORFS writes there. The file is committed, and
# the flow of release 1.3 places its pins from it.
PINS_10 := $(WORK)/results/sky130hd/rutile_mpa/release10
orfs_release10 = $(ORFS) FLOW_VARIANT=release10 RTL_DIR=$(CURDIR)/rtl RTL_TOP=$(CURDIR)/rtl/rutile_mpa.sv FOOTPRINT_TCL=

.PHONY: pins-release-1.0

pins-release-1.0: $(SRAM_LIBS) $(SRAM_LEFS)
	$(orfs_release10) clean_synth clean_floorplan clean_place
	$(orfs_release10) synth
	$(orfs_release10) do-floorplan
	$(orfs_release10) do-3_1_place_gp_skip_io do-3_2_place_iop
	test "$$(grep -c '^place_pin ' $(PINS_10)/3_2_place_iop.tcl)" = 665
	{ echo "# generated by make pins-release-1.0 from the pin placement of release 1.0 (write_pin_placement), not edited"; \
	  cat $(PINS_10)/3_2_place_iop.tcl; } > flow/pins_release_1_0.tcl

# clock trees, one corner per openroad session, then the table and the verdict
TREES_DB ?= $(RESULTS)/4_cts.odb
TREES_PARASITICS ?= placement
TREES_DIR ?= $(CURDIR)/build/trees
TREE_CORNERS := slow typical fast

check-trees: cts
	$(MAKE) --no-print-directory trees-table

trees-table:
	rm -rf $(TREES_DIR) && mkdir -p $(TREES_DIR)
	for corner in $(TREE_CORNERS); do \
	  $(call orfs_run,scripts/check_trees.tcl,trees_$$corner,TREES_DB=$(TREES_DB) TREES_CORNER=$$corner \
	    TREES_PARASITICS=$(TREES_PARASITICS) TREES_OUT=$(TREES_DIR)/$$corner.txt) > $(TREES_DIR)/$$corner.log 2>&1 \
	    || { tail -20 $(TREES_DIR)/$$corner.log; echo "check_trees could not run at the $$corner corner"; exit 1; }; \
	done
	$(call orfs_run,scripts/check_trees.tcl,trees_summary,TREES_SUMMARY=$(TREES_DIR)) > $(TREES_DIR)/summary.log 2>&1; \
	  status=$$?; grep -E '^(tree|core_clk|cfg_clk|rx_clk|corner|slow|typical|fast|FAIL|check_trees)' $(TREES_DIR)/summary.log; \
	  exit $$status

# the check must fail on a copy of the tree where one core register is clocked through an extra chain of delay cells
check-trees-fault: cts
	@mkdir -p build/fault
	$(call orfs_run,scripts/delay_sink.tcl,fault_delay,FAULT_IN=$(TREES_DB) FAULT_OUT=$(CURDIR)/build/fault/late_sink.odb)
	@if $(MAKE) --no-print-directory trees-table TREES_DB=$(CURDIR)/build/fault/late_sink.odb \
	  TREES_DIR=$(CURDIR)/build/fault/trees > build/fault/trees.log 2>&1; then \
	  echo "check_trees passed a tree with a late sink"; exit 1; fi
	@grep -q 'FAIL core_clk skew' build/fault/trees.log || { tail -20 build/fault/trees.log; echo "check_trees failed for another reason"; exit 1; }
	@grep 'FAIL' build/fault/trees.log
	@echo "check_trees rejects the late sink as it should"

$(STAMPS)/route.done: $(STAMPS)/route.sum $(if $(wildcard $(RESULTS)/5_route.odb),,FORCE)
	$(ORFS) clean_route
	$(ORFS) do-5_1_grt
	$(call orfs_run,flow/report_stage.tcl,5_1_report_grt,REPORT_DB=5_1_grt.odb REPORT_STAGE=grt)
	$(call orfs_at,$(ROUTE_CORES)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call orfs_run,flow/eco_dont_use.tcl,5_4_eco_dont_use)
	@touch $@

# the stream's block pins get drawing shapes too, since the flow writes them on the pin datatype alone
$(STAMPS)/final.done: $(STAMPS)/final.sum $(if $(wildcard $(RESULTS)/6_final.gds),,FORCE)
	rm -f $(RESULTS)/6_*
	$(ORFS) do-finish
	$(ORFS) do-gds
	klayout -zz -rd in_gds=$(RESULTS)/6_1_merged.gds -rd out_gds=$(RESULTS)/6_final.gds -r flow/gds_pins.py
	$(call orfs_run,flow/report_stage.tcl,6_report_final,REPORT_DB=6_final.odb REPORT_STAGE=final)
	@touch $@

# ECO rounds on the routed database: the sign-off command extracts its parasitics, the shift mode's edits and then the
# functional mode's are routed in, and the functional repairs run again on parasitics extracted afresh from each
# result until a round finds nothing to repair (three rounds at most). The result is written as the filled database
# of the eco variant, whose final report and GDS the flow then makes as for the base.
ECO_RESULTS := $(WORK)/results/sky130hd/rutile_mpa/deskew_eco
ECO_ROUND_RESULTS := $(WORK)/results/sky130hd/rutile_mpa/deskew_round
ECO_SPEF := build/signoff/eco_input/parasitics
ECO_INPUTS = $(STAMPS)/final.sum flow/config.mk flow/eco.tcl flow/split_nets.tcl flow/leaf_balance.tcl flow/conb_padding.tcl flow/connect_supplies.tcl flow/gds_pins.py \
  flow/report_stage.tcl constraints/func.sdc constraints/shift.sdc
INPUTS_eco = $(ECO_INPUTS)
$(STAMPS)/eco.sum: $(STAMPS)/final.done

eco: $(STAMPS)/eco.done

$(STAMPS)/eco.done: $(STAMPS)/eco.sum $(if $(wildcard $(ECO_RESULTS)/6_final.gds),,FORCE)
	rm -rf $(ECO_RESULTS) $(ECO_ROUND_RESULTS) build/eco build/signoff/eco_input build/signoff/eco_round
	mkdir -p $(ECO_RESULTS) build/eco
	signoff run $(CONFIG) -D variant=$(FLOW_BASE) --only parasitics --out build/signoff/eco_input \
	  > build/eco/parasitics.log 2>&1 || { tail -20 build/eco/parasitics.log; exit 1; }
	grep -q '^PASS  *parasitics' build/eco/parasitics.log || { tail -20 build/eco/parasitics.log; exit 1; }
	test -s $(ECO_SPEF)/ss_100C_1v60.spef && test -s $(ECO_SPEF)/ff_n40C_1v95.spef
	$(call orfs_run,flow/eco.tcl,6_eco_shift,ECO_MODE=shift ECO_IN=$(RESULTS)/6_final.odb ECO_OUT=$(ECO_RESULTS)/6_eco_shift.odb \
	  ECO_SDC=$(CURDIR)/constraints/shift.sdc ECO_SPEF=$(CURDIR)/$(ECO_SPEF) ECO_REPORT=$(CURDIR)/build/eco/shift.txt)
	$(call orfs_run,flow/eco.tcl,6_eco_func,ECO_MODE=func ECO_IN=$(ECO_RESULTS)/6_eco_shift.odb ECO_OUT=$(ECO_RESULTS)/6_eco_func.odb \
	  ECO_SDC=$(CURDIR)/constraints/func.sdc ECO_SPEF=$(CURDIR)/$(ECO_SPEF) ECO_REPORT=$(CURDIR)/build/eco/func.txt)
	cp $(ECO_RESULTS)/6_eco_func.odb $(ECO_RESULTS)/6_eco_round0.odb
	@round=0; \
	for attempt in 1 2 3; do \
	  rm -rf $(ECO_ROUND_RESULTS) build/signoff/eco_round build/eco/clean && mkdir -p $(ECO_ROUND_RESULTS); \
	  ln -sf $(ECO_RESULTS)/6_eco_round$$round.odb $(ECO_ROUND_RESULTS)/6_final.odb; \
	  signoff run $(CONFIG) -D variant=deskew_round --only parasitics --out build/signoff/eco_round \
	    > build/eco/parasitics_round$$attempt.log 2>&1 || { tail -20 build/eco/parasitics_round$$attempt.log; exit 1; }; \
	  grep -q '^PASS  *parasitics' build/eco/parasitics_round$$attempt.log || { tail -20 build/eco/parasitics_round$$attempt.log; exit 1; }; \
	  $(call orfs_run,flow/eco.tcl,6_eco_func_repair_$$attempt,ECO_MODE=func-repair ECO_IN=$(ECO_RESULTS)/6_eco_round$$round.odb \
	    ECO_OUT=$(ECO_RESULTS)/6_eco_round$$attempt.odb ECO_SDC=$(CURDIR)/constraints/func.sdc \
	    ECO_SPEF=$(CURDIR)/build/signoff/eco_round/parasitics ECO_REPORT=$(CURDIR)/build/eco/func_repair_$$attempt.txt \
	    ECO_CLEAN=$(CURDIR)/build/eco/clean) || exit 1; \
	  if [ -f build/eco/clean ]; then echo "eco: round $$attempt found nothing to repair on fresh parasitics" \
	    | tee build/eco/rounds.txt; break; fi; \
	  round=$$attempt; \
	  echo "eco: repair round $$attempt done, without fresh parasitics of its result" > build/eco/rounds.txt; \
	done; \
	cp $(ECO_RESULTS)/6_eco_round$$round.odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=deskew_eco do-6_report
	$(ORFS) FLOW_VARIANT=deskew_eco do-gds
	klayout -zz -rd in_gds=$(ECO_RESULTS)/6_1_merged.gds -rd out_gds=$(ECO_RESULTS)/6_final.gds -r flow/gds_pins.py
	$(call orfs_run,flow/report_stage.tcl,6_report_eco,FLOW_VARIANT=deskew_eco REPORT_DB=6_final.odb REPORT_STAGE=final)
	cat build/eco/shift.txt build/eco/func.txt build/eco/func_repair_*.txt build/eco/rounds.txt
	@touch $@

FLOORPLAN_DB ?= $(RESULTS)/3_place.odb

check-floorplan: place
	$(call orfs_run,scripts/check_floorplan.tcl,check_floorplan,FLOORPLAN_DB=$(abspath $(FLOORPLAN_DB)))

# the check must fail on a copy of the placed database with one window turned by 90 degrees
check-floorplan-fault: place
	@mkdir -p build/fault
	$(call orfs_run,scripts/rotate_macro.tcl,fault_rotate,FAULT_IN=$(RESULTS)/3_place.odb FAULT_OUT=$(CURDIR)/build/fault/rotated.odb)
	@if $(call orfs_run,scripts/check_floorplan.tcl,fault_check,FLOORPLAN_DB=$(CURDIR)/build/fault/rotated.odb) > build/fault/check.log 2>&1; then \
	  echo "check_floorplan passed a rotated macro"; exit 1; fi
	@grep -q 'FAIL .*orientation' build/fault/check.log || { tail -20 build/fault/check.log; echo "check_floorplan failed for another reason"; exit 1; }
	@grep 'FAIL' build/fault/check.log
	@echo "check_floorplan rejects the rotated macro as it should"

# shift-only hold exceptions: every flop they name takes its scan input while scan_en is 1
SHIFT_DB ?= $(RESULTS)/3_place.odb

check-shift-exceptions: place
	$(call orfs_run,scripts/check_shift_exceptions.tcl,check_shift_exceptions,SHIFT_DB=$(abspath $(SHIFT_DB)) \
	  SHIFT_SDC=$(CURDIR)/constraints/shift.sdc)

# the check must fail on a copy of the database in which one synchronizer flop lost its scan enable
check-shift-exceptions-fault: place
	@mkdir -p build/fault
	$(call orfs_run,scripts/break_scan_enable.tcl,fault_scan_enable,FAULT_IN=$(abspath $(SHIFT_DB)) \
	  FAULT_OUT=$(CURDIR)/build/fault/scan_enable.odb)
	@if $(call orfs_run,scripts/check_shift_exceptions.tcl,fault_check_shift,SHIFT_DB=$(CURDIR)/build/fault/scan_enable.odb \
	  SHIFT_SDC=$(CURDIR)/constraints/shift.sdc) > build/fault/check_shift.log 2>&1; then \
	  echo "check_shift_exceptions passed a flop without scan enable"; exit 1; fi
	@grep -q "FAIL u_lane_fifo0.u_wr_ptr_sync.stage1.* SCE is not driven from scan_en" build/fault/check_shift.log || \
	  { tail -20 build/fault/check_shift.log; echo "check_shift_exceptions failed for another reason"; exit 1; }
	@grep '^FAIL' build/fault/check_shift.log
	@echo "check_shift_exceptions rejects the flop without scan enable as it should"

# the placed-design check must fail on constraints with a crossing name that matches nothing
check-placed-fault: place
	@mkdir -p build/fault
	sed 's/u_wr_ptr_sync/u_write_ptr_sync/' constraints/func.sdc > build/fault/misnamed.sdc
	@if $(call orfs_run,flow/check_placed.tcl,fault_check_placed,CHECK_DB=3_3_place_gp.odb \
	  CHECK_SDC=$(CURDIR)/build/fault/misnamed.sdc CHECK_MAIN=1 CHECK_LEGAL=0) > build/fault/check_placed.log 2>&1; then \
	  echo "check_placed passed a constraint that matches nothing"; exit 1; fi
	@grep -q "FAIL .*u_write_ptr_sync.* not found" build/fault/check_placed.log || { tail -20 build/fault/check_placed.log; \
	  echo "check_placed failed for another reason"; exit 1; }
	@grep '^FAIL' build/fault/check_placed.log
	@echo "check_placed rejects the misnamed crossing as it should"

# the check must also fail on a copy in which chains of two domains swap scan inputs after their first flop
check-chains-fault: place
	@mkdir -p build/fault
	$(call orfs_run,scripts/scan_fault.tcl,fault_join,FAULT_IN=$(RESULTS)/3_place.odb FAULT_CHAINS=$(RESULTS)/scan_chains.txt \
	  FAULT_KIND=join FAULT_OUT=$(CURDIR)/build/fault/joined.odb)
	@if $(call orfs_run,scripts/check_floorplan.tcl,fault_chains,FLOORPLAN_DB=$(CURDIR)/build/fault/joined.odb) > build/fault/chains.log 2>&1; then \
	  echo "check_floorplan passed chains joined across clock domains"; exit 1; fi
	@grep -q 'FAIL chain .* crosses clock domains' build/fault/chains.log || { tail -20 build/fault/chains.log; echo "check_floorplan failed for another reason"; exit 1; }
	@grep 'FAIL' build/fault/chains.log
	@echo "check_floorplan rejects the joined chains as it should"

# scan shift simulation, on the placed netlist in CI and on the routed one in make signoff
SCAN_NETLIST ?= $(RESULTS)/3_place.v
SCAN_CHAINS ?= $(RESULTS)/scan_chains.txt

$(RESULTS)/3_place.v: $(STAMPS)/place.done
	$(call orfs_run,scripts/write_netlist.tcl,3_5_write_netlist,NETLIST_DB=$(RESULTS)/3_place.odb NETLIST_OUT=$@)

SCAN_OUT ?= build/scan

scan-sim: $(SCAN_NETLIST)
	scripts/scan_shift.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_OUT)

# the simulation must fail on a netlist in which the first chain skips its second flop
scan-sim-fault: place
	@mkdir -p build/fault
	$(call orfs_run,scripts/scan_fault.tcl,fault_skip,FAULT_IN=$(RESULTS)/3_place.odb FAULT_CHAINS=$(RESULTS)/scan_chains.txt \
	  FAULT_KIND=skip FAULT_OUT=$(CURDIR)/build/fault/skipped.v)
	@if scripts/scan_shift.sh build/fault/skipped.v $(RESULTS)/scan_chains.txt build/fault/scan > build/fault/scan.log 2>&1; then \
	  echo "the scan shift simulation passed a chain that skips a flop"; exit 1; fi
	@grep -q 'SCAN SHIFT FAILED: 1 of ' build/fault/scan.log || { tail -20 build/fault/scan.log; echo "the scan shift simulation failed for another reason"; exit 1; }
	@grep '^chain 0: length' build/fault/scan.log
	@echo "the scan shift simulation rejects the short chain as it should"

image: place
	@mkdir -p build/image
	$(call orfs_run,flow/image.tcl,3_5_image,IMAGE_DB=3_place.odb IMAGE_DUMP=$(CURDIR)/build/image/placed.txt)
	klayout -zz -rd dump_file=build/image/placed.txt -rd out_file=build/image/rutile_mpa_placed.png \
	  -rd width=2400 -rd height=640 -r flow/image.py
	@test -s build/image/rutile_mpa_placed.png

clean:
	rm -rf $(WORK) $(STAMPS) $(KIT) build/eco build/fault build/image build/fourstate build/pointer_skew build/scan build/trees \
	  build/lane_timing build/handoff $(SRC)

# four-state simulation in Icarus
FOURSTATE := build/fourstate
CELL_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
FOURSTATE_MODELS := $(foreach macro,$(SRAM_MACROS),$(FOURSTATE)/$(macro).v)
FOURSTATE_FLAGS := -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s rutile_mpa_fourstate_tb \
  -l $(CELL_VERILOG)/primitives.v -l $(CELL_VERILOG)/sky130_fd_sc_hd.v

.PHONY: fourstate fourstate-fault

# Icarus can't bind a memory that is used before it is declared, so the run-time copy of the kit's
# model declares it first, and its access messages are turned off
$(FOURSTATE)/%.v: $(SRAM_VERILOG)/%.v
	@mkdir -p $(FOURSTATE)
	sed -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
	  -e '/parameter T_HOLD/a reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' \
	  -e 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@
	@test "$$(grep -c 'mem \[0:RAM_DEPTH-1\]' $@)" = 1 && grep -q 'VERBOSE = 0 ;' $@ || { rm $@; echo "$@: kit model not as expected"; exit 1; }

# $(1): rtl folder, $(2): output folder
define fourstate_run
@mkdir -p $(2)
iverilog $(FOURSTATE_FLAGS) -o $(2)/sim.vvp tb/fourstate/rutile_mpa_fourstate_tb.sv $(1)/*.sv \
  $(FOURSTATE_MODELS) > $(2)/compile.log 2>&1 || { cat $(2)/compile.log; exit 1; }
timeout 300 vvp -n $(2)/sim.vvp > $(2)/sim.log 2>&1 || { tail -20 $(2)/sim.log; exit 1; }
@grep '^FOURSTATE' $(2)/sim.log
endef

FOURSTATE_RTL ?= $(RTL_DIR)

fourstate: $(FOURSTATE_MODELS) src
	$(call fourstate_run,$(FOURSTATE_RTL),$(FOURSTATE)/design)
	@tail -n 2 $(FOURSTATE)/design/sim.log | grep -q '^FOURSTATE PASS' || { echo "fourstate: no pass"; exit 1; }

# the check must fail on a copy of the RTL whose axi_bvalid register has lost its reset
fourstate-fault: $(FOURSTATE_MODELS) src
	@rm -rf $(FOURSTATE)/fault && mkdir -p $(FOURSTATE)/fault/rtl
	cp $(RTL_DIR)/*.sv $(FOURSTATE)/fault/rtl/
	sed '/if (!rst_n) begin/{n;/axi_bvalid <= 1.b0;/d}' $(RTL_DIR)/axi_slave.sv > $(FOURSTATE)/fault/rtl/axi_slave.sv
	@if cmp -s $(RTL_DIR)/axi_slave.sv $(FOURSTATE)/fault/rtl/axi_slave.sv; then echo "fourstate-fault: the reset was not removed"; exit 1; fi
	$(call fourstate_run,$(FOURSTATE)/fault/rtl,$(FOURSTATE)/fault)
	@grep -q '^FOURSTATE FAIL: [0-9]* of [0-9]* checked' $(FOURSTATE)/fault/sim.log || { echo "fourstate passed the RTL without the bvalid reset"; exit 1; }
	@grep -q 'bvalid x' $(FOURSTATE)/fault/sim.log || { echo "fourstate failed for another reason"; exit 1; }
	@echo "fourstate rejects the RTL without the bvalid reset as it should"

# gray pointer skew, one openroad session per corner
# a routed database is measured with SKEW_PARASITICS=extract SKEW_CLOCKS=propagated
SKEW_STAGE ?= place
SKEW_DB ?= $(RESULTS)/3_place.odb
SKEW_PARASITICS ?= placement
SKEW_CLOCKS ?= ideal
SKEW_SPEF ?=
SKEW_BIT_LIMIT ?= 6.0
SKEW_BUS_LIMIT ?= 1.5
SKEW_CORNERS ?= ss tt ff
SKEW_THREADS ?= 2
SKEW_OUT ?= build/pointer_skew

.PHONY: pointer-skew pointer-skew-fault

pointer-skew: $(SKEW_STAGE)
	@rm -rf $(SKEW_OUT) && mkdir -p $(SKEW_OUT)
	@test -f $(SKEW_DB) || { echo "pointer-skew: no database $(SKEW_DB)"; exit 1; }
	@status=0; \
	for corner in $(SKEW_CORNERS); do \
	  SKEW_CORNER=$$corner SKEW_DB=$(SKEW_DB) SKEW_SDC=constraints/func.sdc SKEW_PARASITICS=$(SKEW_PARASITICS) \
	    SKEW_SPEF=$(SKEW_SPEF) SKEW_CLOCKS=$(SKEW_CLOCKS) SKEW_BIT_LIMIT=$(SKEW_BIT_LIMIT) SKEW_BUS_LIMIT=$(SKEW_BUS_LIMIT) \
	    SKEW_REPORT=$(SKEW_OUT)/$$corner.txt timeout 3600 openroad -no_splash -no_init -threads $(SKEW_THREADS) \
	    -exit scripts/check_pointer_skew.tcl > $(SKEW_OUT)/$$corner.log 2>&1 || status=1; \
	  if [ -f $(SKEW_OUT)/$$corner.txt ]; then cat $(SKEW_OUT)/$$corner.txt >> $(SKEW_OUT)/report.txt; echo >> $(SKEW_OUT)/report.txt; fi; \
	  grep "^PASS $$corner:" $(SKEW_OUT)/$$corner.txt 2>/dev/null || { status=1; grep -h '^FAIL\|ERROR' $(SKEW_OUT)/$$corner.log; \
	    echo "pointer-skew: $$corner fails, see $(SKEW_OUT)/$$corner.log"; }; \
	done; \
	test "$$(grep -c '^PASS [a-z]*: 8 of 8 buses' $(SKEW_OUT)/report.txt 2>/dev/null)" = "$(words $(SKEW_CORNERS))" || status=1; \
	test "$(words $(SKEW_CORNERS))" = 3 || { echo "pointer-skew: three corners are needed"; status=1; }; \
	exit $$status

# the check must fail on a copy of the database in which one bit of the lane 2 write pointer runs the length of the block
pointer-skew-fault: $(SKEW_STAGE)
	@mkdir -p build/fault
	FAULT_IN=$(SKEW_DB) FAULT_OUT=$(CURDIR)/build/fault/detoured.odb openroad -no_splash -no_init -exit scripts/detour_pointer_bit.tcl
	@if $(MAKE) --no-print-directory pointer-skew SKEW_STAGE= SKEW_DB=build/fault/detoured.odb SKEW_OUT=build/fault/pointer_skew \
	  > build/fault/pointer_skew.log 2>&1; then echo "pointer-skew passed a detoured bit"; exit 1; fi
	@grep -q "FAIL ss lane 2 write pointer: skew" build/fault/pointer_skew.log || { tail -20 build/fault/pointer_skew.log; \
	  echo "pointer-skew failed for another reason"; exit 1; }
	@grep "^FAIL [a-z]* lane" build/fault/pointer_skew.log
	@echo "pointer-skew rejects the detoured bit as it should"

# whole sign-off: the flow to GDS and its ECO rounds, the command, then the project's own checks on the routed design
FINAL_ODB := $(ECO_RESULTS)/6_final.odb

.PHONY: signoff signoff-release signoff-checks

# The flow runs on every core (NUM_CORES threads to global routing, ROUTE_CORES from detailed routing on). The
# checks that read only the final database then run beside the sign-off command, and those that read its
# parasitics after it. Each step's log is build/signoff/NAME.log, and each start and end is printed
# with its time.
signoff: $(SRAM_LIBS) $(SRAM_LEFS)
	@mkdir -p build/signoff
	@status=0; \
	step() { \
	  local name=$$1; shift; echo "signoff: $$(date -u +%H:%M:%S) $$name started: make $$*"; \
	  $(MAKE) --no-print-directory "$$@" > build/signoff/$$name.log 2>&1; local code=$$?; \
	  echo "signoff: $$(date -u +%H:%M:%S) $$name ended, exit $$code"; return $$code; \
	}; \
	step sources src || status=1; \
	if [ $$status = 0 ]; then step flow eco || status=1; fi; \
	if [ $$status = 0 ]; then step release_1.3 signoff-release || status=1; fi; \
	for name in sources flow; do \
	  if test -f build/signoff/$$name.log && grep -q '^make.*Error' build/signoff/$$name.log; then \
	    echo "== $$name"; tail -20 build/signoff/$$name.log; fi; \
	done; \
	if test -f build/signoff/release_1.3.log; then \
	  echo "== release 1.3"; \
	  grep -E '^SIGNOFF |^sign-off command exit|^(PASS|FAIL)[: ]|^FAILED: ' build/signoff/release_1.3.log; \
	fi; \
	exit $$status

DB_CHECKS := "check-floorplan FLOORPLAN_DB=$(FINAL_ODB)" "check-shift-exceptions SHIFT_DB=$(FINAL_ODB)" \
  "scan-sim SCAN_NETLIST=$(ECO_RESULTS)/6_final.v" fourstate
SPEF_CHECKS := trees-final pointer-skew-final

# $(1): the checks, each a make command line
define run_checks
status=0; \
for check in $(1); do \
  echo "== $$check"; \
  $(MAKE) --no-print-directory $$check || { status=1; echo "FAILED: $$check"; }; \
done; \
exit $$status
endef

signoff-release: eco src
	@status=0; \
	( $(call run_checks,$(DB_CHECKS)) ) > build/signoff/db_checks.log 2>&1 & checks=$$!; \
	signoff run $(CONFIG) --record $(SIGNOFF_JOBS) --out build/signoff/full 2>&1 | tee build/signoff/full.log; \
	  command=$${PIPESTATUS[0]}; echo "sign-off command exit $$command" | tee -a build/signoff/full.log; \
	wait $$checks || status=1; cat build/signoff/db_checks.log; \
	( $(call run_checks,$(SPEF_CHECKS)) ) || status=1; \
	test $$command = 0 && exit $$status

signoff-checks: eco src
	@( $(call run_checks,$(DB_CHECKS) $(SPEF_CHECKS)) )

# the routed trees and pointers are measured on the sign-off command's extracted parasitics, one corner a session
SIGNOFF_SPEF := build/signoff/full/parasitics
SPEF_slow := $(SIGNOFF_SPEF)/ss_100C_1v60.spef
SPEF_typical := $(SIGNOFF_SPEF)/tt_025C_1v80.spef
SPEF_fast := $(SIGNOFF_SPEF)/ff_n40C_1v95.spef
SPEF_ss := $(SPEF_slow)
SPEF_tt := $(SPEF_typical)
SPEF_ff := $(SPEF_fast)

.PHONY: trees-final pointer-skew-final

TREES_FINAL ?= build/trees_final

trees-final: eco
	rm -rf $(TREES_FINAL) && mkdir -p $(TREES_FINAL)
	$(foreach corner,$(TREE_CORNERS),test -s $(SPEF_$(corner)) || { echo "no $(corner) parasitics from the sign-off run"; exit 1; };)
	$(foreach corner,$(TREE_CORNERS),$(call orfs_run,scripts/check_trees.tcl,trees_final_$(corner),TREES_DB=$(FINAL_ODB) \
	  TREES_CORNER=$(corner) TREES_PARASITICS=$(CURDIR)/$(SPEF_$(corner)) TREES_OUT=$(CURDIR)/$(TREES_FINAL)/$(corner).txt) \
	  > $(TREES_FINAL)/$(corner).log 2>&1 || { tail -20 $(TREES_FINAL)/$(corner).log; exit 1; };)
	$(call orfs_run,scripts/check_trees.tcl,trees_final_summary,TREES_SUMMARY=$(CURDIR)/$(TREES_FINAL)) \
	  > $(TREES_FINAL)/summary.log 2>&1; status=$$?; \
	  grep -E '^(tree|core_clk|cfg_clk|rx_clk|corner|slow|typical|fast|FAIL|check_trees)' $(TREES_FINAL)/summary.log; exit $$status

SKEW_FINAL ?= build/pointer_skew_final

pointer-skew-final: eco
	rm -rf $(SKEW_FINAL) && mkdir -p $(SKEW_FINAL)
	@status=0; \
	for corner in ss tt ff; do \
	  case $$corner in ss) spef=$(SPEF_ss);; tt) spef=$(SPEF_tt);; ff) spef=$(SPEF_ff);; esac; \
	  test -s $$spef || { echo "no $$corner parasitics from the sign-off run"; status=1; continue; }; \
	  SKEW_CORNER=$$corner SKEW_DB=$(FINAL_ODB) SKEW_SDC=constraints/func.sdc SKEW_PARASITICS=spef SKEW_SPEF=$$spef \
	    SKEW_CLOCKS=propagated SKEW_BIT_LIMIT=$(SKEW_BIT_LIMIT) SKEW_BUS_LIMIT=$(SKEW_BUS_LIMIT) \
	    SKEW_REPORT=$(SKEW_FINAL)/$$corner.txt timeout 3600 openroad -no_splash -no_init -threads 2 \
	    -exit scripts/check_pointer_skew.tcl > $(SKEW_FINAL)/$$corner.log 2>&1 || status=1; \
	  grep "^PASS $$corner: 8 of 8 buses" $(SKEW_FINAL)/$$corner.txt 2>/dev/null || { status=1; \
	    echo "pointer-skew: $$corner fails, see $(SKEW_FINAL)/$$corner.log"; }; \
	done; \
	exit $$status

# continuous integration: model, bench with mutants and coverage, flow through placement and the early sign-off run
PLACED_GP := $(RESULTS)/3_3_place_gp.odb

# cores of one sign-off run, all that the process may use when empty
SIGNOFF_CORES ?=
SIGNOFF_JOBS = $(if $(SIGNOFF_CORES),-j $(SIGNOFF_CORES))

.PHONY: ci test model-tests bench mutants coverage function early

model-tests:
	python3 -m pytest -q tests
	python3 tools/gen_twiddle_rom.py --check

bench: src
	signoff run $(CONFIG) --only lock,design,bench $(SIGNOFF_JOBS) --out build/signoff/bench

mutants: src
	signoff run $(CONFIG) --only lock,design,bench,mutants $(SIGNOFF_JOBS) --out build/signoff/mutants

coverage: src
	signoff run $(CONFIG) --only lock,design,bench,coverage $(SIGNOFF_JOBS) --out build/signoff/coverage

function: src
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage $(SIGNOFF_JOBS) --out build/signoff/function

early: place
	signoff run $(CONFIG) --early $(PLACED_GP) $(SIGNOFF_JOBS) --out build/signoff/early

test: model-tests bench

# CI jobs, each a make of its own with its log in build/ci
CI_LOGS := build/ci
CI_function = model-tests fourstate fourstate-fault function SIGNOFF_CORES=7
CI_placement = place $(SCAN_NETLIST)
CI_early = early SIGNOFF_CORES=4
CI_floorplan-checks = check-floorplan check-floorplan-fault check-chains-fault check-placed-fault check-shift-exceptions \
  check-shift-exceptions-fault
CI_scan-sim = scan-sim
CI_scan-sim-fault = scan-sim-fault
CI_JOBS := function placement
CI_NICE_function := 10
CI_PLACED_JOBS := early floorplan-checks scan-sim scan-sim-fault

# The patched sources are made first. The function run then goes beside the flow: placement keeps its NUM_CORES
# threads, and the sign-off run takes the other seven of the machine's fifteen cores at a lower priority, since
# placement is the longest path. The jobs on the placed database start once placement has passed. Every job takes
# the stamps made before it as made (make -o), because two makes that check the same stamps at once would race on
# them. The early run then takes four of placement's cores and every other job one. Each job runs to its end and
# its log is printed whole when it ends. ci fails when any job fails or is not run.
ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@declare -A running; failed=(); summary=(); \
	start() { \
	  echo "ci: $$1 started: make $$2"; \
	  nice -n $${3:-0} $(MAKE) --no-print-directory $$2 > $(CI_LOGS)/$$1.log 2>&1 & \
	  running[$$!]="$$1 $$SECONDS"; \
	}; \
	trap 'kill $${!running[@]} 2>/dev/null' EXIT; \
	trap 'exit 130' INT TERM; \
	$(MAKE) --no-print-directory src > $(CI_LOGS)/sources.log 2>&1 || { cat $(CI_LOGS)/sources.log; exit 1; }; \
	made="-o $(STAMPS)/src.done -o $(STAMPS)/bench_src.done"; \
	$(foreach job,$(CI_JOBS),start $(job) "$$made $(CI_$(job))" $(CI_NICE_$(job));) \
	while [ $${#running[@]} -gt 0 ]; do \
	  wait -n -p pid; status=$$?; \
	  test -n "$$pid" || { echo "ci: no job left to wait for"; failed+=(ci); break; }; \
	  read job since <<< "$${running[$$pid]}"; \
	  unset "running[$$pid]"; \
	  verdict=passed; \
	  if [ $$status != 0 ]; then verdict="FAILED (exit $$status)"; failed+=($$job); fi; \
	  verdict="$$job $$verdict after $$((SECONDS - since)) s, log $(CI_LOGS)/$$job.log"; \
	  summary+=("$$verdict"); \
	  echo "==== $$job"; cat $(CI_LOGS)/$$job.log; echo "==== $$verdict"; \
	  if [ $$job = placement ] && [ $$status = 0 ]; then \
	    $(foreach job,$(CI_PLACED_JOBS),start $(job) "$$made -o $(STAMPS)/place.done $(CI_$(job))";) \
	  elif [ $$job = placement ]; then \
	    failed+=($(CI_PLACED_JOBS)); \
	    summary+=("$(CI_PLACED_JOBS) not run, since placement failed"); \
	  fi; \
	done; \
	echo "ci: summary after $$SECONDS s"; \
	printf '  %s\n' "$${summary[@]}"; \
	for job in "$${failed[@]}"; do \
	  test -f $(CI_LOGS)/$$job.log || continue; \
	  echo "==== last lines of $(CI_LOGS)/$$job.log"; \
	  tail -n 20 $(CI_LOGS)/$$job.log; \
	done; \
	test $${#failed[@]} = 0

# release hand-off, from the final database, its GDS and the sign-off parasitics of make signoff; other paths are
# named on the command line, and the flow is never run from here
RELEASE ?= 1.3
ifeq ($(RELEASE),1.3)
RELEASE_ODB ?= $(FINAL_ODB)
RELEASE_GDS ?= $(ECO_RESULTS)/6_final.gds
RELEASE_SPEF ?= $(SIGNOFF_SPEF)
LANE_TIMING_DOC ?= doc/lane_timing_1_3.rst
RELEASE_BUILD := build
else
$(error RELEASE is $(RELEASE), and this tree builds release 1.3 only)
endif
RELEASE_RUN ?=
RELEASE_CORNERS := ss tt ff
CORNER_ss := ss_100C_1v60
CORNER_tt := tt_025C_1v80
CORNER_ff := ff_n40C_1v95
release_spef = $(RELEASE_SPEF)/$(CORNER_$(1)).spef
RELEASE_INPUTS = $(RELEASE_ODB) $(RELEASE_GDS) $(foreach corner,$(RELEASE_CORNERS),$(call release_spef,$(corner)))
RELEASE_OPENROAD := timeout 1800 openroad -no_splash -no_init -threads 2 -exit
RELEASE_STA := timeout 1800 sta -no_splash -exit

.PHONY: lane-timing handoff handoff-check handoff-fault

# lane timing sheet, one corner per openroad session
LANE_TIMING := $(RELEASE_BUILD)/lane_timing

lane-timing: | $(RELEASE_INPUTS)
	@test -n "$(strip $(RELEASE_RUN))" || { echo 'lane-timing: name the run of the database, as in RELEASE_RUN="run r6 (commit 23286c1)"'; exit 1; }
	rm -rf $(LANE_TIMING) && mkdir -p $(LANE_TIMING)
	$(foreach corner,$(RELEASE_CORNERS),LANE_CORNER=$(corner) LANE_DB=$(RELEASE_ODB) LANE_SPEF=$(call release_spef,$(corner)) \
	  LANE_SDC=constraints/func.sdc LANE_OUT=$(LANE_TIMING)/$(corner).txt $(RELEASE_OPENROAD) scripts/lane_timing.tcl \
	  > $(LANE_TIMING)/$(corner).log 2>&1 || { grep -h '^FAIL\|ERROR\|^Error' $(LANE_TIMING)/$(corner).log; \
	  echo "lane-timing: $(corner) fails, see $(LANE_TIMING)/$(corner).log"; exit 1; };)
	python3 scripts/lane_timing.py --run "$(RELEASE_RUN)" --out $(LANE_TIMING_DOC) \
	  $(foreach corner,$(RELEASE_CORNERS),$(LANE_TIMING)/$(corner).txt)

# hand-off views, none of them committed
HANDOFF := $(RELEASE_BUILD)/handoff

# $(1): step, $(2): corner, $(3): log name, $(4): further settings
define handoff_view
HANDOFF_STEP=$(1) HANDOFF_CORNER=$(2) HANDOFF_DB=$(RELEASE_ODB) HANDOFF_DIR=$(HANDOFF) $(4) \
  $(RELEASE_OPENROAD) scripts/handoff_views.tcl > $(HANDOFF)/reports/$(3).log 2>&1 || \
  { grep -h '^FAIL\|ERROR\|^Error' $(HANDOFF)/reports/$(3).log; echo "handoff: $(3) fails, see $(HANDOFF)/reports/$(3).log"; exit 1; }
endef

# the timing models are written from constraints without set_driving_cell, since write_timing_model would count the
# clock driver into every arc
handoff: | $(RELEASE_INPUTS)
	rm -rf $(HANDOFF) && mkdir -p $(addprefix $(HANDOFF)/,gds lef lib netlist spef sdc reports)
	cp $(RELEASE_GDS) $(HANDOFF)/gds/rutile_mpa.gds
	$(foreach corner,$(RELEASE_CORNERS),cp $(call release_spef,$(corner)) $(HANDOFF)/spef/rutile_mpa_$(CORNER_$(corner)).spef;)
	sed '/^set_driving_cell /d' constraints/func.sdc > $(HANDOFF)/reports/func_model.sdc
	@if grep -q 'set_driving_cell' $(HANDOFF)/reports/func_model.sdc; then echo "handoff: set_driving_cell left in"; exit 1; fi
	$(call handoff_view,physical,ss,physical)
	$(foreach corner,$(RELEASE_CORNERS),$(call handoff_view,model,$(corner),model_$(corner),HANDOFF_SDC=$(HANDOFF)/reports/func_model.sdc \
	  HANDOFF_SPEF=$(call release_spef,$(corner)));)
	$(foreach mode,func shift,$(call handoff_view,sdc,ss,sdc_$(mode),HANDOFF_SDC=constraints/$(mode).sdc \
	  HANDOFF_SDC_OUT=$(HANDOFF)/sdc/rutile_mpa_$(mode).sdc HANDOFF_SPEF=$(call release_spef,ss));)
	cat $(HANDOFF)/reports/bridge_*.txt
	$(MAKE) --no-print-directory handoff-check

# every view is read back by a tool, and a warning fails it as an error does; the netlist with supplies keeps the
# fill and tap cells, which have no Liberty view and are read as black boxes
HANDOFF_WARNINGS := ^Warning|\[WARNING|^Error|\[ERROR
PHYSICAL_ONLY := Warning 198: .* module sky130_(fd|ef)_sc_hd__(fill|tap)[a-z0-9_]* not found
HANDOFF_LIB ?= $(HANDOFF)/lib
HANDOFF_CHECKS ?= $(HANDOFF)/reports

handoff-check:
	@status=0; \
	check() { \
	  view=$$1; allowed=$$2; shift 2; log=$(HANDOFF_CHECKS)/check_$$view.log; \
	  if "$$@" > $$log 2>&1 && ! grep -E '$(HANDOFF_WARNINGS)' $$log | grep -qvE "$$allowed"; then \
	    grep -h '^handoff_check\|^handoff_gds\|^spef:\|^netlist:' $$log; return; fi; \
	  status=1; grep -hE '^FAIL|$(HANDOFF_WARNINGS)' $$log | head -20; echo "handoff: the $$view view fails its read-back, see $$log"; \
	}; \
	ports=$(HANDOFF)/ports.txt; \
	check gds '^$$' $(PYTHON_EXE) scripts/handoff_gds.py $(HANDOFF)/gds/rutile_mpa.gds $$ports; \
	check lef '^$$' env CHECK_VIEW=lef CHECK_FILE=$(HANDOFF)/lef/rutile_mpa.lef CHECK_PORTS=$$ports \
	  $(RELEASE_OPENROAD) scripts/handoff_check.tcl; \
	check netlist '^$$' env CHECK_VIEW=netlist CHECK_FILE=$(HANDOFF)/netlist/rutile_mpa.v CHECK_PORTS=$$ports \
	  $(RELEASE_STA) scripts/handoff_check.tcl; \
	check netlist_pg '$(PHYSICAL_ONLY)' env CHECK_VIEW=netlist CHECK_SUPPLIES=1 CHECK_FILE=$(HANDOFF)/netlist/rutile_mpa_pg.v \
	  CHECK_PORTS=$$ports $(RELEASE_STA) scripts/handoff_check.tcl; \
	for corner in $(RELEASE_CORNERS); do \
	  case $$corner in ss) name=$(CORNER_ss);; tt) name=$(CORNER_tt);; ff) name=$(CORNER_ff);; esac; \
	  check liberty_$$corner '^$$' env CHECK_VIEW=liberty CHECK_CORNER=$$corner CHECK_FILE=$(HANDOFF_LIB)/rutile_mpa_$$name.lib \
	    CHECK_PORTS=$$ports $(RELEASE_STA) scripts/handoff_check.tcl; \
	  check spef_$$corner '^$$' env CHECK_VIEW=spef CHECK_CORNER=$$corner CHECK_FILE=$(HANDOFF)/spef/rutile_mpa_$$name.spef \
	    CHECK_NETLIST=$(HANDOFF)/netlist/rutile_mpa.v CHECK_PORTS=$$ports $(RELEASE_STA) scripts/handoff_check.tcl; \
	done; \
	for mode in func shift; do \
	  check sdc_$$mode '^$$' env CHECK_VIEW=sdc CHECK_FILE=$(HANDOFF)/sdc/rutile_mpa_$$mode.sdc CHECK_NETLIST=$(HANDOFF)/netlist/rutile_mpa.v \
	    CHECK_SPEF=$(HANDOFF)/spef/rutile_mpa_$(CORNER_ss).spef CHECK_PORTS=$$ports $(RELEASE_STA) scripts/handoff_check.tcl; \
	done; \
	if [ $$status = 0 ]; then echo "handoff: every view read back"; fi; \
	exit $$status

# the read-back must fail on a copy of the slow model that has lost the pin of one lane reset
handoff-fault:
	@rm -rf build/fault/handoff && mkdir -p build/fault/handoff/lib build/fault/handoff/reports
	cp $(HANDOFF)/lib/*.lib build/fault/handoff/lib/
	awk 'index($$0, "pin(\"rx_rst2_n\")") { skip = 1; depth = 0 } \
	  skip { depth += gsub(/\{/, "{"); depth -= gsub(/\}/, "}"); if (depth == 0) skip = 0; next } { print }' \
	  $(HANDOFF)/lib/rutile_mpa_$(CORNER_ss).lib > build/fault/handoff/lib/rutile_mpa_$(CORNER_ss).lib
	@if cmp -s $(HANDOFF)/lib/rutile_mpa_$(CORNER_ss).lib build/fault/handoff/lib/rutile_mpa_$(CORNER_ss).lib; then \
	  echo "handoff-fault: the pin was not removed"; exit 1; fi
	@if $(MAKE) --no-print-directory handoff-check HANDOFF_LIB=build/fault/handoff/lib HANDOFF_CHECKS=build/fault/handoff/reports > build/fault/handoff/check.log 2>&1; then \
	  echo "handoff-check passed a model without rx_rst2_n"; exit 1; fi
	@grep -q 'FAIL liberty: the Liberty model has no port rx_rst2_n' build/fault/handoff/check.log || \
	  { tail -20 build/fault/handoff/check.log; echo "handoff-check failed for another reason"; exit 1; }
	@grep -c 'fails its read-back' build/fault/handoff/check.log | grep -qx 1 || \
	  { grep 'fails its read-back' build/fault/handoff/check.log; echo "handoff-check failed on more than the model"; exit 1; }
	@grep '^FAIL' build/fault/handoff/check.log
	@echo "handoff-check rejects the model without rx_rst2_n as it should"
