SHELL := /bin/bash

ifndef FLOW_HOME
$(error FLOW_HOME must point at the OpenROAD-flow-scripts flow folder)
endif

# NUM_CORES: threads of synthesis, placement, the trees and global routing; ROUTE_CORES: threads of detailed
# routing and the ECO stages (ECO_STAGES below)
NUM_CORES := 8
ROUTE_CORES := 14
THREADS = $(NUM_CORES)
RTL_TOP ?= rtl/rutile_mpa.sv

WORK := $(CURDIR)/build/orfs
RESULTS := $(WORK)/results/sky130hd/rutile_mpa/base
REPORTS := $(WORK)/reports/sky130hd/rutile_mpa/base
STAMPS := build/stamps
KIT := build/kit

orfs_at = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(WORK) NUM_CORES=$(1) RTL_TOP=$(abspath $(RTL_TOP)) RUNTIME_DIR=$(CURDIR)/$(KIT)
ORFS = $(call orfs_at,$(THREADS))

# The ECO stages' OpenROAD sessions run at ROUTE_CORES threads, as does the flow's detailed routing. Private, so
# that a stage made as their prerequisite keeps NUM_CORES. The thread count is left out of the stage stamps, since
# these stages gave the same databases and lines at every count tried (integration notes, Flow).
ECO_STAGES := $(addprefix $(STAMPS)/,eco.done rotate_edit.done rotate_rounds.done rotate_eco.done power_edit.done \
  power_rounds.done power_eco.done)
$(ECO_STAGES): private THREADS = $(ROUTE_CORES)

# own openroad scripts in the flow's environment
define orfs_run
$(ORFS) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2) $(3)
endef

.PHONY: synth floorplan place cts route final eco check-floorplan check-floorplan-fault check-placed-fault \
  check-shift-exceptions check-shift-exceptions-fault check-chains-fault scan-sim scan-sim-fault check-trees trees-table \
  check-trees-fault image clean FORCE

synth: $(STAMPS)/synth.done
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
SYNTH_INPUTS = $(RTL_TOP) $(filter-out rtl/rutile_mpa.sv,$(wildcard rtl/*.sv)) constraints/func.sdc flow/config.mk $(SRAM_LIBS) \
  $(SRAM_LEFS)
FLOORPLAN_INPUTS = $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.sdc flow/config.mk flow/outline.tcl flow/scan_replace.tcl \
  flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl
PLACE_INPUTS = $(STAMPS)/floorplan.sum flow/config.mk flow/detail_place.tcl flow/sram_pins.tcl flow/lane_fence.tcl flow/conb_padding.tcl flow/scan_stitch.tcl flow/pins.tcl flow/check_placed.tcl flow/report_stage.tcl \
  constraints/func.sdc constraints/shift.sdc scripts/check_floorplan.tcl

$(STAMPS)/synth.sum: $(SRAM_LIBS) $(SRAM_LEFS)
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
INPUTS_synth = $(SYNTH_INPUTS)
INPUTS_floorplan = $(FLOORPLAN_INPUTS)
INPUTS_place = $(PLACE_INPUTS)

$(STAMPS)/synth.done: $(STAMPS)/synth.sum $(if $(wildcard $(RESULTS)/1_synth.odb),,FORCE)
	$(ORFS) clean_synth
	$(ORFS) synth
	grep -E '^ +[0-9]+ +[0-9.E+]+ +cells$$' $(REPORTS)/synth_stat.txt
	@touch $@

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.sum $(if $(wildcard $(RESULTS)/2_floorplan.odb),,FORCE)
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan
	@touch $@

$(STAMPS)/place.done: $(STAMPS)/place.sum $(if $(wildcard $(RESULTS)/3_place.odb),,FORCE)
	$(ORFS) clean_place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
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
ECO_RESULTS := $(WORK)/results/sky130hd/rutile_mpa/eco
ECO_ROUND_RESULTS := $(WORK)/results/sky130hd/rutile_mpa/eco_round
ECO_SPEF := build/signoff/eco_input/parasitics
ECO_INPUTS = $(STAMPS)/final.sum flow/config.mk flow/eco.tcl flow/split_nets.tcl flow/leaf_balance.tcl flow/conb_padding.tcl flow/connect_supplies.tcl flow/gds_pins.py \
  flow/report_stage.tcl constraints/func.sdc constraints/shift.sdc
INPUTS_eco = $(ECO_INPUTS)
$(STAMPS)/eco.sum: $(STAMPS)/final.done

eco: $(STAMPS)/eco.done

$(STAMPS)/eco.done: $(STAMPS)/eco.sum $(if $(wildcard $(ECO_RESULTS)/6_final.gds),,FORCE)
	rm -rf $(ECO_RESULTS) $(ECO_ROUND_RESULTS) build/eco build/signoff/eco_input build/signoff/eco_round
	mkdir -p $(ECO_RESULTS) build/eco
	signoff run signoff/rutile_mpa.toml -D variant=base --only parasitics --out build/signoff/eco_input \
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
	  signoff run signoff/rutile_mpa.toml -D variant=eco_round --only parasitics --out build/signoff/eco_round \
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
	$(ORFS) FLOW_VARIANT=eco do-6_report
	$(ORFS) FLOW_VARIANT=eco do-gds
	klayout -zz -rd in_gds=$(ECO_RESULTS)/6_1_merged.gds -rd out_gds=$(ECO_RESULTS)/6_final.gds -r flow/gds_pins.py
	$(call orfs_run,flow/report_stage.tcl,6_report_eco,FLOW_VARIANT=eco REPORT_DB=6_final.odb REPORT_STAGE=final)
	cat build/eco/shift.txt build/eco/func.txt build/eco/func_repair_*.txt build/eco/rounds.txt
	@touch $@

# Release 1.1, bin index rotation: the patches under eco/ applied to a copy of the sources, the copy synthesized
# with release 1.0's script (the netlist that the ECO database is proved equal to), the patch module synthesized on
# its own for the ECO's cells, and the ECO rounds on release 1.0's final database. The edit round splices the patch
# in and routes it, the shift round mends hold in shift mode, repair rounds follow on parasitics extracted afresh
# until one finds nothing to repair (three at most), the antenna round repairs the last database's antennas, and
# closing rounds repair what fresh parasitics of the antenna-repaired database show (three at most).
ROTATE := build/rotate
ROTATE_SRC := $(ROTATE)/src
ROTATE_PATCHES := $(sort $(wildcard eco/*.patch))
ROTATE_SYNTH := $(WORK)/results/sky130hd/rutile_mpa/rotate_synth
ROTATE_PATCH := $(WORK)/results/sky130hd/rutile_mpa/rotate_patch
ROTATE_RESULTS := $(WORK)/results/sky130hd/rutile_mpa/rotate
ROTATE_ROUND_RESULTS := $(WORK)/results/sky130hd/rutile_mpa/rotate_round
ROTATE_FINAL := $(ROTATE_RESULTS)/6_final.odb
ROTATE_SPEF := build/signoff/rotate/parasitics

.PHONY: rotate-src rotate-synth rotate-eco rotate-signoff rotate-signoff-checks rotate-function rotate-image

INPUTS_rotate_src = $(ROTATE_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/fourstate/*.sv)
INPUTS_rotate_synth = eco/rotate_rtl.patch $(wildcard rtl/*.sv) constraints/func.sdc flow/config.mk flow/patch_netlist.py $(SRAM_LIBS) \
  $(SRAM_LEFS)
ROTATE_SCRIPTS = flow/config.mk flow/rotate_eco.tcl flow/rotate_route.tcl flow/conb_padding.tcl flow/connect_supplies.tcl
INPUTS_rotate_edit = $(STAMPS)/eco.sum $(STAMPS)/rotate_synth.sum $(ROTATE_SCRIPTS) constraints/func.sdc
INPUTS_rotate_rounds = $(STAMPS)/rotate_edit.sum $(ROTATE_SCRIPTS) constraints/func.sdc constraints/shift.sdc
INPUTS_rotate_eco = $(STAMPS)/rotate_rounds.sum $(ROTATE_SCRIPTS) flow/gds_pins.py flow/report_stage.tcl
# Antenna rounds of the last stage, which its stamp records: with three, run r14 kept one patch net at a ratio of 771
# on met3 (limit 400) after 35, 8 and 2 violations; the rounds stop early once none is left.
ROTATE_ANTENNA_ROUNDS := 5
ROTATE_CLOSING_ROUNDS := 3
SETTINGS_rotate_eco = ROTATE_ANTENNA_ROUNDS=$(ROTATE_ANTENNA_ROUNDS) ROTATE_CLOSING_ROUNDS=$(ROTATE_CLOSING_ROUNDS)
$(STAMPS)/rotate_synth.sum: $(STAMPS)/rotate_src.done
$(STAMPS)/rotate_edit.sum: $(STAMPS)/rotate_synth.done $(STAMPS)/eco.done
$(STAMPS)/rotate_rounds.sum: $(STAMPS)/rotate_edit.done
$(STAMPS)/rotate_eco.sum: $(STAMPS)/rotate_rounds.done

rotate-src: $(STAMPS)/rotate_src.done

$(STAMPS)/rotate_src.done: $(STAMPS)/rotate_src.sum $(if $(wildcard $(ROTATE_SRC)/rtl/bin_rotate.sv),,FORCE)
	@test -n "$(ROTATE_PATCHES)" || { echo "rotate-src: no patch under eco/"; exit 1; }
	rm -rf $(ROTATE_SRC) && mkdir -p $(ROTATE_SRC)
	cp -r rtl tb $(ROTATE_SRC)/
	$(foreach patch,$(ROTATE_PATCHES),patch -d $(ROTATE_SRC) -p1 --no-backup-if-mismatch --quiet < $(patch) &&) true
	@touch $@

rotate-synth: $(STAMPS)/rotate_synth.done

$(STAMPS)/rotate_synth.done: $(STAMPS)/rotate_synth.sum $(if $(wildcard $(ROTATE_PATCH)/patch.tcl),,FORCE)
	$(ORFS) FLOW_VARIANT=rotate_synth clean_synth
	$(ORFS) FLOW_VARIANT=rotate_synth VERILOG_FILES="$(abspath $(ROTATE_SRC)/rtl/rutile_mpa.sv) \
	  $(filter-out %/rutile_mpa.sv,$(abspath $(wildcard $(ROTATE_SRC)/rtl/*.sv)))" synth
	rm -rf $(ROTATE_PATCH)
	$(ORFS) FLOW_VARIANT=rotate_patch DESIGN_NAME=bin_rotate VERILOG_FILES=$(abspath $(ROTATE_SRC)/rtl/bin_rotate.sv) \
	  $(ROTATE_PATCH)/1_2_yosys.v
	yosys -q -p "read_liberty -lib $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib; \
	  read_verilog $(ROTATE_PATCH)/1_2_yosys.v; hierarchy -top bin_rotate; write_json $(ROTATE_PATCH)/patch.json"
	python3 flow/patch_netlist.py $(ROTATE_PATCH)/patch.json bin_rotate $(ROTATE_PATCH)/patch.tcl
	@touch $@

rotate-eco: $(STAMPS)/rotate_eco.done

# $(1): variant, $(2): output folder, $(3): log
define rotate_parasitics
signoff run signoff/rutile_mpa_rotate.toml -D variant=$(1) --only parasitics --out $(2) > $(3) 2>&1 || { tail -20 $(3); exit 1; }; \
grep -q '^PASS  *parasitics' $(3) || { tail -20 $(3); exit 1; }
endef

# $(1): mode, $(2): input, $(3): output, $(4): constraints, $(5): parasitics, $(6): further settings, $(7): name of
# the report (the mode's by default)
define rotate_round
$(call orfs_run,flow/rotate_eco.tcl,6_rotate_$(or $(7),$(1)),ROTATE_MODE=$(1) ROTATE_IN=$(2) ROTATE_OUT=$(3) \
  ROTATE_SDC=$(CURDIR)/constraints/$(4).sdc ROTATE_SPEF=$(CURDIR)/$(5) ROTATE_START=$(CURDIR)/$(ROTATE)/start_insts.txt \
  ROTATE_REPORT=$(CURDIR)/$(ROTATE)/$(or $(7),$(1)).txt $(6))
endef

# each stage keeps its database and is made again when its inputs' content changes
$(STAMPS)/rotate_edit.done: $(STAMPS)/rotate_edit.sum $(if $(wildcard $(ROTATE_RESULTS)/6_rotate_edit.odb),,FORCE)
	rm -rf $(ROTATE_RESULTS) $(ROTATE_ROUND_RESULTS) $(ROTATE)/*.txt $(ROTATE)/*.rpt $(ROTATE)/*.log $(ROTATE)/clean build/signoff/rotate_*
	mkdir -p $(ROTATE_RESULTS) $(ROTATE_ROUND_RESULTS)
	ln -sf $(ECO_RESULTS)/6_final.odb $(ROTATE_ROUND_RESULTS)/6_final.odb
	$(call rotate_parasitics,rotate_round,build/signoff/rotate_start,$(ROTATE)/parasitics_start.log)
	$(call rotate_round,edit,$(ECO_RESULTS)/6_final.odb,$(ROTATE_RESULTS)/6_rotate_edit.odb,func,build/signoff/rotate_start/parasitics,\
	  ROTATE_PATCH=$(ROTATE_PATCH)/patch.tcl ROTATE_CHAINS=$(RESULTS)/scan_chains.txt ROTATE_CHAINS_OUT=$(ROTATE_RESULTS)/scan_chains.txt)
	@touch $@

$(STAMPS)/rotate_rounds.done: $(STAMPS)/rotate_rounds.sum $(if $(wildcard $(ROTATE_RESULTS)/6_rotate_last.odb),,FORCE)
	rm -rf $(ROTATE_RESULTS)/6_rotate_round* $(ROTATE_RESULTS)/6_rotate_last.odb $(ROTATE)/shift* $(ROTATE)/repair* \
	  $(ROTATE)/rounds.txt $(ROTATE)/clean build/signoff/rotate_edit build/signoff/rotate_round*
	mkdir -p $(ROTATE_ROUND_RESULTS)
	ln -sf $(ROTATE_RESULTS)/6_rotate_edit.odb $(ROTATE_ROUND_RESULTS)/6_final.odb
	$(call rotate_parasitics,rotate_round,build/signoff/rotate_edit,$(ROTATE)/parasitics_edit.log)
	$(call rotate_round,shift,$(ROTATE_RESULTS)/6_rotate_edit.odb,$(ROTATE_RESULTS)/6_rotate_round0.odb,shift,build/signoff/rotate_edit/parasitics,\
	  ROTATE_CLEAN=$(CURDIR)/$(ROTATE)/clean)
	if [ -f $(ROTATE)/clean ]; then cp $(ROTATE_RESULTS)/6_rotate_edit.odb $(ROTATE_RESULTS)/6_rotate_round0.odb; fi
	@round=0; \
	for attempt in 1 2 3; do \
	  ln -sf $(ROTATE_RESULTS)/6_rotate_round$$round.odb $(ROTATE_ROUND_RESULTS)/6_final.odb; \
	  rm -f $(ROTATE)/clean; \
	  $(call rotate_parasitics,rotate_round,build/signoff/rotate_round$$attempt,$(ROTATE)/parasitics_round$$attempt.log); \
	  previous=$(ROTATE_RESULTS)/6_rotate_round$$round.odb; next=$(ROTATE_RESULTS)/6_rotate_round$$attempt.odb; \
	  $(call rotate_round,repair,$$previous,$$next,func,build/signoff/rotate_round$$attempt/parasitics,ROTATE_CLEAN=$(CURDIR)/$(ROTATE)/clean) \
	    || exit 1; \
	  mv $(ROTATE)/repair.txt $(ROTATE)/repair_$$attempt.txt; \
	  if [ -f $(ROTATE)/clean ]; then echo "rotate: repair round $$attempt found nothing to repair on fresh parasitics" \
	    | tee $(ROTATE)/rounds.txt; break; fi; \
	  round=$$attempt; \
	  echo "rotate: repair round $$attempt done, without fresh parasitics of its result" > $(ROTATE)/rounds.txt; \
	done; \
	cp $(ROTATE_RESULTS)/6_rotate_round$$round.odb $(ROTATE_RESULTS)/6_rotate_last.odb
	@touch $@

# The antenna round's routes move patch wires (run r14 ended with one patch net over the slew limit after it), so
# closing rounds follow on the antenna-repaired database: each extracts it afresh and, where that shows anything to
# repair, repairs, routes and repairs antennas again, until one finds nothing to repair ($(ROTATE_CLOSING_ROUNDS) at most).
$(STAMPS)/rotate_eco.done: $(STAMPS)/rotate_eco.sum $(if $(wildcard $(ROTATE_RESULTS)/6_final.gds),,FORCE)
	rm -rf $(ROTATE_RESULTS)/6_1_* $(ROTATE_RESULTS)/6_final.* $(ROTATE_RESULTS)/6_rotate_closing* $(ROTATE)/antenna* \
	  $(ROTATE)/closing* $(ROTATE)/parasitics_closing* $(ROTATE)/clean build/signoff/rotate_closing*
	mkdir -p $(ROTATE_ROUND_RESULTS)
	$(call rotate_round,antenna,$(ROTATE_RESULTS)/6_rotate_last.odb,$(ROTATE_RESULTS)/6_rotate_closing0.odb,func,build/signoff/rotate_start/parasitics,\
	  ROTATE_ANTENNA_ROUNDS=$(ROTATE_ANTENNA_ROUNDS))
	@round=0; closed=0; \
	for attempt in $(shell seq $(ROTATE_CLOSING_ROUNDS)); do \
	  ln -sf $(ROTATE_RESULTS)/6_rotate_closing$$round.odb $(ROTATE_ROUND_RESULTS)/6_final.odb; \
	  rm -f $(ROTATE)/clean; \
	  $(call rotate_parasitics,rotate_round,build/signoff/rotate_closing$$attempt,$(ROTATE)/parasitics_closing$$attempt.log); \
	  previous=$(ROTATE_RESULTS)/6_rotate_closing$$round.odb; next=$(ROTATE_RESULTS)/6_rotate_closing$$attempt.odb; \
	  $(call rotate_round,repair,$$previous,$$next,func,build/signoff/rotate_closing$$attempt/parasitics,\
	    ROTATE_CLEAN=$(CURDIR)/$(ROTATE)/clean ROTATE_ANTENNA_ROUNDS=$(ROTATE_ANTENNA_ROUNDS),closing_$$attempt) || exit 1; \
	  if [ -f $(ROTATE)/clean ]; then closed=1; break; fi; \
	  round=$$attempt; \
	done; \
	if [ $$closed = 1 ]; then echo "rotate: closing round $$attempt found nothing to repair on fresh parasitics"; \
	else echo "rotate: closing round $$round done, without fresh parasitics of its result"; fi | tee $(ROTATE)/closing.txt; \
	cp $(ROTATE_RESULTS)/6_rotate_closing$$round.odb $(ROTATE_RESULTS)/6_1_fill.odb
	cp $(RESULTS)/6_final.sdc $(ROTATE_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/6_final.sdc $(ROTATE_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=rotate do-6_report
	$(ORFS) FLOW_VARIANT=rotate do-gds
	klayout -zz -rd in_gds=$(ROTATE_RESULTS)/6_1_merged.gds -rd out_gds=$(ROTATE_RESULTS)/6_final.gds -r flow/gds_pins.py
	$(call orfs_run,flow/report_stage.tcl,6_report_rotate,FLOW_VARIANT=rotate REPORT_DB=6_final.odb REPORT_STAGE=final)
	cat $(ROTATE)/edit.txt $(ROTATE)/shift.txt $(ROTATE)/repair_*.txt $(ROTATE)/rounds.txt $(ROTATE)/antenna.txt \
	  $(ROTATE)/closing_[0-9].txt $(ROTATE)/closing.txt
	@touch $@

# picture of the ECO database with its added cells marked
rotate-image: rotate-eco
	@mkdir -p $(ROTATE)/image
	$(call orfs_run,flow/image.tcl,6_rotate_image,FLOW_VARIANT=rotate IMAGE_DB=6_final.odb IMAGE_DUMP=$(CURDIR)/$(ROTATE)/image/final.txt)
	klayout -zz -rd dump_file=$(ROTATE)/image/final.txt -rd start_file=$(ROTATE)/start_insts.txt \
	  -rd out_file=$(ROTATE)/image/rotate_cells.png -rd width=2400 -rd height=640 -r scripts/eco_cells_image.py
	@test -s $(ROTATE)/image/rotate_cells.png

# the bench, mutants and coverage of the patched design
rotate-function: rotate-src
	signoff run signoff/rutile_mpa_rotate.toml --only lock,design,bench,mutants,coverage $(SIGNOFF_JOBS) \
	  --out build/signoff/rotate_function

rotate-signoff: rotate-eco
	signoff run signoff/rutile_mpa_rotate.toml --record $(SIGNOFF_JOBS) --out build/signoff/rotate 2>&1 | tee build/signoff/rotate.log; \
	  echo "sign-off command exit $${PIPESTATUS[0]}" | tee -a build/signoff/rotate.log
	$(MAKE) --no-print-directory rotate-signoff-checks

rotate-signoff-checks: rotate-eco
	@status=0; \
	for check in "check-floorplan FLOORPLAN_DB=$(ROTATE_FINAL) SCAN_CHAINS=$(ROTATE_RESULTS)/scan_chains.txt" \
	  "trees-final FINAL_ODB=$(ROTATE_FINAL) SIGNOFF_SPEF=$(ROTATE_SPEF) TREES_FINAL=$(ROTATE)/trees_final" \
	  "pointer-skew-final FINAL_ODB=$(ROTATE_FINAL) SIGNOFF_SPEF=$(ROTATE_SPEF) SKEW_FINAL=$(ROTATE)/pointer_skew_final" \
	  "check-shift-exceptions SHIFT_DB=$(ROTATE_FINAL)" \
	  "scan-sim SCAN_NETLIST=$(ROTATE_RESULTS)/6_final.v SCAN_CHAINS=$(ROTATE_RESULTS)/scan_chains.txt SCAN_OUT=$(ROTATE)/scan" \
	  "fourstate FOURSTATE_RTL=$(ROTATE_SRC)/rtl FOURSTATE=$(ROTATE)/fourstate"; do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || { status=1; echo "FAILED: $$check"; }; \
	done; \
	exit $$status

# Release 1.2, power recovery on release 1.1's final database. The measurement is the sign-off command's power of
# that database by instance, under release 1.1's configuration, and ranks the cells. The edit sizes cells down and
# routes their nets after planning passes, the repair rounds follow on parasitics extracted afresh (release 1.1's
# repair mode, holding every cell of release 1.1), then the floor, hold and clock leaf rounds, the antenna and
# closing rounds as in release 1.1, the setup rounds against the goals, fill and GDS.
POWER := build/power
POWER_RESULTS := $(WORK)/results/sky130hd/rutile_mpa/power
POWER_ROUND_RESULTS := $(WORK)/results/sky130hd/rutile_mpa/power_round
POWER_FINAL := $(POWER_RESULTS)/6_final.odb
POWER_SPEF := build/signoff/power/parasitics
POWER_START := build/signoff/power_start
POWER_SCRIPTS = flow/config.mk flow/power_eco.tcl flow/power_lib.tcl flow/rotate_eco.tcl flow/rotate_route.tcl \
  flow/conb_padding.tcl flow/connect_supplies.tcl
# setup floor at ss for a cell that is sized down, and the number of cells tried, largest internal power first
POWER_SETUP_FLOOR := 0.5
# slack above the floor that the edit keeps on release 1.1's parasitics, for the routes that follow
POWER_ROUTE_MARGIN := 0.1
# margin over the floor that the floor round restores to on the routed database's parasitics
POWER_FLOOR_MARGIN := 0.05
POWER_SIZE_CANDIDATES := 3000
POWER_LEVERS := size
# hold at ff that the hold rounds restore before the antenna round, above the goal of +0.060 ns
POWER_HOLD_TARGET := 0.08
# register clock pin slew at tt above which a leaf net is routed at twice the spacing (limit 0.150 ns)
POWER_CLOCK_GUARD := 0.147
# The setup rounds judge the closed database on fresh parasitics: setup at ss at least the goal of +0.070 ns with 5 ps
# for the sign-off command's reading, hold at ff at least the goal of +0.060 ns, and every sized-down cell at the
# floor. Below that they size up cells on the paths under the aim, one cell a move, and route them again.
POWER_SETUP_GOAL := 0.075
POWER_SETUP_AIM := 0.1
POWER_HOLD_GOAL := 0.06
POWER_SETUP_MOVES := 40
POWER_SETUP_ROUNDS := 3

.PHONY: power-measure power-eco power-signoff power-signoff-checks power-image

INPUTS_power_measure = $(STAMPS)/rotate_eco.sum signoff/rutile_mpa_rotate.toml scripts/power_breakdown.py
INPUTS_power_edit = $(STAMPS)/power_measure.sum $(POWER_SCRIPTS) constraints/func.sdc
INPUTS_power_rounds = $(STAMPS)/power_edit.sum $(POWER_SCRIPTS) constraints/func.sdc constraints/shift.sdc
INPUTS_power_eco = $(STAMPS)/power_rounds.sum $(POWER_SCRIPTS) flow/power_floor.tcl flow/power_hold.tcl flow/power_clock.tcl \
  flow/power_setup.tcl scripts/clock_pin_slew.tcl \
  flow/gds_pins.py flow/report_stage.tcl
SETTINGS_power_edit = POWER_SETUP_FLOOR=$(POWER_SETUP_FLOOR) POWER_ROUTE_MARGIN=$(POWER_ROUTE_MARGIN) POWER_SIZE_CANDIDATES=$(POWER_SIZE_CANDIDATES) POWER_LEVERS=$(POWER_LEVERS)
SETTINGS_power_eco = ROTATE_ANTENNA_ROUNDS=$(ROTATE_ANTENNA_ROUNDS) ROTATE_CLOSING_ROUNDS=$(ROTATE_CLOSING_ROUNDS) POWER_HOLD_TARGET=$(POWER_HOLD_TARGET) \
  POWER_CLOCK_GUARD=$(POWER_CLOCK_GUARD) POWER_FLOOR_MARGIN=$(POWER_FLOOR_MARGIN) POWER_SETUP_GOAL=$(POWER_SETUP_GOAL) \
  POWER_SETUP_AIM=$(POWER_SETUP_AIM) POWER_HOLD_GOAL=$(POWER_HOLD_GOAL) POWER_SETUP_MOVES=$(POWER_SETUP_MOVES) \
  POWER_SETUP_ROUNDS=$(POWER_SETUP_ROUNDS)
$(STAMPS)/power_measure.sum: $(STAMPS)/rotate_eco.done
$(STAMPS)/power_edit.sum: $(STAMPS)/power_measure.done
$(STAMPS)/power_rounds.sum: $(STAMPS)/power_edit.done
$(STAMPS)/power_eco.sum: $(STAMPS)/power_rounds.done

# $(1): variant, $(2): output folder, $(3): log
define power_parasitics
signoff run signoff/rutile_mpa_power.toml -D variant=$(1) --only parasitics --out $(2) > $(3) 2>&1 || { tail -20 $(3); exit 1; }; \
grep -q '^PASS  *parasitics' $(3) || { tail -20 $(3); exit 1; }
endef

# $(1): mode, $(2): input, $(3): output, $(4): constraints, $(5): parasitics, $(6): further settings, $(7): report name
define power_round
$(call orfs_run,flow/rotate_eco.tcl,6_power_$(or $(7),$(1)),ROTATE_MODE=$(1) ROTATE_IN=$(2) ROTATE_OUT=$(3) \
  ROTATE_SDC=$(CURDIR)/constraints/$(4).sdc ROTATE_SPEF=$(CURDIR)/$(5) ROTATE_START=$(CURDIR)/$(POWER)/start_insts.txt \
  ROTATE_REPORT=$(CURDIR)/$(POWER)/$(or $(7),$(1)).txt $(6))
endef

power-measure: $(STAMPS)/power_measure.done

$(STAMPS)/power_measure.done: $(STAMPS)/power_measure.sum $(if $(wildcard $(POWER)/measure.txt),,FORCE)
	rm -rf $(POWER) $(POWER_START) $(POWER_ROUND_RESULTS)
	mkdir -p $(POWER) $(POWER_ROUND_RESULTS)
	ln -sf $(ROTATE_FINAL) $(POWER_ROUND_RESULTS)/6_final.odb
	ln -sf $(ROTATE_RESULTS)/6_final.gds $(POWER_ROUND_RESULTS)/6_final.gds
	signoff run signoff/rutile_mpa_rotate.toml -D variant=power_round --only parasitics,power --out $(POWER_START) \
	  > $(POWER)/measure.log 2>&1 || { tail -20 $(POWER)/measure.log; exit 1; }
	grep -q '^PASS  *power' $(POWER)/measure.log || { tail -20 $(POWER)/measure.log; exit 1; }
	test -s $(ROTATE_RESULTS)/6_final.v
	python3 scripts/power_breakdown.py --instances $(POWER_START)/power/instances.tsv --netlist $(ROTATE_RESULTS)/6_final.v \
	  --report $(POWER_START)/report.json --run "release 1.1's final database" --out $(POWER)/measure.txt
	@touch $@

power-eco: $(STAMPS)/power_eco.done

# $(1): pass (plan or route), $(2): report name
define power_edit
$(call orfs_run,flow/power_eco.tcl,6_power_$(2),POWER_PASS=$(1) POWER_IN=$(ROTATE_FINAL) \
  POWER_OUT=$(POWER_RESULTS)/6_power_edit.odb POWER_SDC=$(CURDIR)/constraints/func.sdc \
  POWER_SPEF=$(CURDIR)/$(POWER_START)/parasitics POWER_TABLE=$(CURDIR)/$(POWER_START)/power/instances.tsv \
  POWER_REPORT=$(CURDIR)/$(POWER)/$(2).txt POWER_CHANGES=$(CURDIR)/$(POWER)/changes.txt \
  POWER_START=$(CURDIR)/$(POWER)/start_insts.txt POWER_UNCHANGED=$(CURDIR)/$(POWER)/unchanged_insts.txt \
  POWER_EXCLUDE=$(CURDIR)/$(POWER)/excluded.txt POWER_SETUP_FLOOR=$(POWER_SETUP_FLOOR) POWER_ROUTE_MARGIN=$(POWER_ROUTE_MARGIN) \
  POWER_SIZE_CANDIDATES=$(POWER_SIZE_CANDIDATES) POWER_LEVERS="$(POWER_LEVERS)")
endef

# planning passes route globally and exclude the cells of nets that go far round, until one excludes none (three
# at most); the edit then routes
POWER_PLAN_PASSES := 3
SETTINGS_power_edit += POWER_PLAN_PASSES=$(POWER_PLAN_PASSES)

$(STAMPS)/power_edit.done: $(STAMPS)/power_edit.sum $(if $(wildcard $(POWER_RESULTS)/6_power_edit.odb),,FORCE)
	rm -rf $(POWER_RESULTS) $(POWER)/edit* $(POWER)/plan* $(POWER)/excluded.txt $(POWER)/start_insts.txt \
	  $(POWER)/unchanged_insts.txt $(POWER)/changes.txt
	mkdir -p $(POWER_RESULTS)
	touch $(POWER)/excluded.txt
	@for pass in $(shell seq $(POWER_PLAN_PASSES)); do \
	  before=$$(wc -l < $(POWER)/excluded.txt); \
	  $(call power_edit,plan,plan_$$pass) > $(POWER)/plan_$$pass.log 2>&1 || { tail -20 $(POWER)/plan_$$pass.log; exit 1; }; \
	  grep 'plan: .* nets go far round' $(POWER)/plan_$$pass.txt; \
	  if [ $$(wc -l < $(POWER)/excluded.txt) = $$before ]; then break; fi; \
	done
	$(call power_edit,route,edit)
	@touch $@

$(STAMPS)/power_rounds.done: $(STAMPS)/power_rounds.sum $(if $(wildcard $(POWER_RESULTS)/6_power_last.odb),,FORCE)
	rm -rf $(POWER_RESULTS)/6_power_round* $(POWER_RESULTS)/6_power_last.odb $(POWER)/shift* $(POWER)/repair* \
	  $(POWER)/rounds.txt $(POWER)/clean build/signoff/power_edit build/signoff/power_round*
	mkdir -p $(POWER_ROUND_RESULTS)
	ln -sf $(POWER_RESULTS)/6_power_edit.odb $(POWER_ROUND_RESULTS)/6_final.odb
	$(call power_parasitics,power_round,build/signoff/power_edit,$(POWER)/parasitics_edit.log)
	$(call power_round,shift,$(POWER_RESULTS)/6_power_edit.odb,$(POWER_RESULTS)/6_power_round0.odb,shift,build/signoff/power_edit/parasitics,\
	  ROTATE_CLEAN=$(CURDIR)/$(POWER)/clean)
	if [ -f $(POWER)/clean ]; then cp $(POWER_RESULTS)/6_power_edit.odb $(POWER_RESULTS)/6_power_round0.odb; fi
	@round=0; \
	for attempt in 1 2 3; do \
	  ln -sf $(POWER_RESULTS)/6_power_round$$round.odb $(POWER_ROUND_RESULTS)/6_final.odb; \
	  rm -f $(POWER)/clean; \
	  $(call power_parasitics,power_round,build/signoff/power_round$$attempt,$(POWER)/parasitics_round$$attempt.log); \
	  previous=$(POWER_RESULTS)/6_power_round$$round.odb; next=$(POWER_RESULTS)/6_power_round$$attempt.odb; \
	  $(call power_round,repair,$$previous,$$next,func,build/signoff/power_round$$attempt/parasitics,ROTATE_CLEAN=$(CURDIR)/$(POWER)/clean) \
	    || exit 1; \
	  mv $(POWER)/repair.txt $(POWER)/repair_$$attempt.txt; \
	  if [ -f $(POWER)/clean ]; then echo "power: repair round $$attempt found nothing to repair on fresh parasitics" \
	    | tee $(POWER)/rounds.txt; break; fi; \
	  round=$$attempt; \
	  echo "power: repair round $$attempt done, without fresh parasitics of its result" > $(POWER)/rounds.txt; \
	done; \
	cp $(POWER_RESULTS)/6_power_round$$round.odb $(POWER_RESULTS)/6_power_last.odb
	@touch $@

$(STAMPS)/power_eco.done: $(STAMPS)/power_eco.sum $(if $(wildcard $(POWER_RESULTS)/6_final.gds),,FORCE)
	rm -rf $(POWER_RESULTS)/6_1_* $(POWER_RESULTS)/6_final.* $(POWER_RESULTS)/6_power_closing* $(POWER_RESULTS)/6_power_hold* \
	  $(POWER_RESULTS)/6_power_clock* $(POWER_RESULTS)/6_power_floor* $(POWER)/floor* $(POWER)/parasitics_floor* \
	  $(POWER)/clock* $(POWER)/antenna* $(POWER)/hold* $(POWER)/closing* $(POWER)/parasitics_closing* $(POWER)/parasitics_hold* $(POWER)/clean \
	  $(POWER_RESULTS)/6_power_setup* $(POWER)/setup* $(POWER)/parasitics_setup* \
	  build/signoff/power_closing* build/signoff/power_hold* build/signoff/power_clock build/signoff/power_floor build/signoff/power_setup*
	mkdir -p $(POWER_ROUND_RESULTS)
	ln -sf $(POWER_RESULTS)/6_power_last.odb $(POWER_ROUND_RESULTS)/6_final.odb
	$(call power_parasitics,power_round,build/signoff/power_floor,$(POWER)/parasitics_floor.log)
	$(call orfs_run,flow/power_floor.tcl,6_power_floor,POWER_IN=$(POWER_RESULTS)/6_power_last.odb \
	  POWER_OUT=$(POWER_RESULTS)/6_power_floor.odb POWER_START_DB=$(ROTATE_FINAL) POWER_SDC=$(CURDIR)/constraints/func.sdc \
	  POWER_SPEF=$(CURDIR)/build/signoff/power_floor/parasitics POWER_REPORT=$(CURDIR)/$(POWER)/floor.txt \
	  POWER_SETUP_FLOOR=$(POWER_SETUP_FLOOR) POWER_FLOOR_MARGIN=$(POWER_FLOOR_MARGIN))
	@previous=$(POWER_RESULTS)/6_power_floor.odb; \
	for mode in func shift; do \
	  ln -sf $$previous $(POWER_ROUND_RESULTS)/6_final.odb; \
	  $(call power_parasitics,power_round,build/signoff/power_hold_$$mode,$(POWER)/parasitics_hold_$$mode.log); \
	  $(call orfs_run,flow/power_hold.tcl,6_power_hold_$$mode,POWER_IN=$$previous POWER_OUT=$(POWER_RESULTS)/6_power_hold_$$mode.odb \
	    POWER_SDC=$(CURDIR)/constraints/$$mode.sdc POWER_SPEF=$(CURDIR)/build/signoff/power_hold_$$mode/parasitics \
	    POWER_REPORT=$(CURDIR)/$(POWER)/hold_$$mode.txt POWER_HOLD_TARGET=$(POWER_HOLD_TARGET)) || exit 1; \
	  previous=$(POWER_RESULTS)/6_power_hold_$$mode.odb; \
	done
	ln -sf $(POWER_RESULTS)/6_power_hold_shift.odb $(POWER_ROUND_RESULTS)/6_final.odb
	$(call power_parasitics,power_round,build/signoff/power_clock,$(POWER)/parasitics_clock.log)
	CLOCK_LIBS="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib $(SRAM_LIBS)" \
	  CLOCK_DB=$(POWER_RESULTS)/6_power_hold_shift.odb CLOCK_SPEF=build/signoff/power_clock/parasitics/tt_025C_1v80.spef \
	  CLOCK_SDC=constraints/func.sdc CLOCK_GUARD=$(POWER_CLOCK_GUARD) CLOCK_OUT=$(POWER)/clock_nets.txt \
	  timeout 1800 openroad -no_splash -no_init -threads 2 -exit scripts/clock_pin_slew.tcl > $(POWER)/clock_nets.log 2>&1 || \
	  { tail -20 $(POWER)/clock_nets.log; exit 1; }
	grep '^clock_pin_slew: ' $(POWER)/clock_nets.log
	$(call orfs_run,flow/power_clock.tcl,6_power_clock,POWER_IN=$(POWER_RESULTS)/6_power_hold_shift.odb \
	  POWER_OUT=$(POWER_RESULTS)/6_power_clock.odb POWER_CLOCK_NETS=$(CURDIR)/$(POWER)/clock_nets.txt \
	  POWER_REPORT=$(CURDIR)/$(POWER)/clock.txt)
	$(call power_round,antenna,$(POWER_RESULTS)/6_power_clock.odb,$(POWER_RESULTS)/6_power_closing0.odb,func,$(POWER_START)/parasitics,\
	  ROTATE_ANTENNA_ROUNDS=$(ROTATE_ANTENNA_ROUNDS))
	@round=0; closed=0; \
	for attempt in $(shell seq $(ROTATE_CLOSING_ROUNDS)); do \
	  ln -sf $(POWER_RESULTS)/6_power_closing$$round.odb $(POWER_ROUND_RESULTS)/6_final.odb; \
	  rm -f $(POWER)/clean; \
	  $(call power_parasitics,power_round,build/signoff/power_closing$$attempt,$(POWER)/parasitics_closing$$attempt.log); \
	  previous=$(POWER_RESULTS)/6_power_closing$$round.odb; next=$(POWER_RESULTS)/6_power_closing$$attempt.odb; \
	  $(call power_round,repair,$$previous,$$next,func,build/signoff/power_closing$$attempt/parasitics,\
	    ROTATE_CLEAN=$(CURDIR)/$(POWER)/clean ROTATE_ANTENNA_ROUNDS=$(ROTATE_ANTENNA_ROUNDS),closing_$$attempt) || exit 1; \
	  if [ -f $(POWER)/clean ]; then closed=1; break; fi; \
	  round=$$attempt; \
	done; \
	if [ $$closed = 1 ]; then echo "power: closing round $$attempt found nothing to repair on fresh parasitics"; \
	else echo "power: closing round $$round done, without fresh parasitics of its result"; fi | tee $(POWER)/closing.txt; \
	cp $(POWER_RESULTS)/6_power_closing$$round.odb $(POWER_RESULTS)/6_power_setup0.odb
	@round=0; closed=0; \
	for attempt in $(shell seq $(POWER_SETUP_ROUNDS)); do \
	  ln -sf $(POWER_RESULTS)/6_power_setup$$round.odb $(POWER_ROUND_RESULTS)/6_final.odb; \
	  rm -f $(POWER)/clean; \
	  $(call power_parasitics,power_round,build/signoff/power_setup$$attempt,$(POWER)/parasitics_setup$$attempt.log); \
	  $(call orfs_run,flow/power_setup.tcl,6_power_setup_$$attempt,POWER_IN=$(POWER_RESULTS)/6_power_setup$$round.odb \
	    POWER_OUT=$(POWER_RESULTS)/6_power_setup$$attempt.odb POWER_START_DB=$(ROTATE_FINAL) POWER_SDC=$(CURDIR)/constraints/func.sdc \
	    POWER_SPEF=$(CURDIR)/build/signoff/power_setup$$attempt/parasitics POWER_REPORT=$(CURDIR)/$(POWER)/setup_$$attempt.txt \
	    POWER_CLEAN=$(CURDIR)/$(POWER)/clean POWER_SETUP_FLOOR=$(POWER_SETUP_FLOOR) POWER_FLOOR_MARGIN=$(POWER_FLOOR_MARGIN) \
	    POWER_SETUP_GOAL=$(POWER_SETUP_GOAL) POWER_SETUP_AIM=$(POWER_SETUP_AIM) POWER_HOLD_GOAL=$(POWER_HOLD_GOAL) \
	    POWER_HOLD_TARGET=$(POWER_HOLD_TARGET) POWER_SETUP_MOVES=$(POWER_SETUP_MOVES) \
	    ROTATE_ANTENNA_ROUNDS=$(ROTATE_ANTENNA_ROUNDS)) || exit 1; \
	  if [ -f $(POWER)/clean ]; then closed=1; break; fi; \
	  round=$$attempt; \
	done; \
	if [ $$closed = 1 ]; then echo "power: setup round $$attempt judged the database of round $$round: $$(cat $(POWER)/clean)"; \
	else echo "power: setup round $$round done, without fresh parasitics of its result"; fi | tee $(POWER)/setup.txt; \
	cp $(POWER_RESULTS)/6_power_setup$$round.odb $(POWER_RESULTS)/6_1_fill.odb
	cp $(RESULTS)/6_final.sdc $(POWER_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/6_final.sdc $(POWER_RESULTS)/6_final.sdc
	cp $(ROTATE_RESULTS)/scan_chains.txt $(POWER_RESULTS)/scan_chains.txt
	$(ORFS) FLOW_VARIANT=power do-6_report
	$(ORFS) FLOW_VARIANT=power do-gds
	klayout -zz -rd in_gds=$(POWER_RESULTS)/6_1_merged.gds -rd out_gds=$(POWER_RESULTS)/6_final.gds -r flow/gds_pins.py
	$(call orfs_run,flow/report_stage.tcl,6_report_power,FLOW_VARIANT=power REPORT_DB=6_final.odb REPORT_STAGE=final)
	cat $(POWER)/edit.txt $(POWER)/shift.txt $(POWER)/repair_*.txt $(POWER)/rounds.txt $(POWER)/floor.txt $(POWER)/hold_*.txt $(POWER)/clock.txt $(POWER)/antenna.txt \
	  $(POWER)/closing_[0-9].txt $(POWER)/closing.txt $(POWER)/setup_[0-9].txt $(POWER)/setup.txt
	@touch $@

# picture of the power ECO database with the cells marked that differ from release 1.1 in size or are new
power-image: power-eco
	@mkdir -p $(POWER)/image
	$(call orfs_run,flow/image.tcl,6_power_image,FLOW_VARIANT=power IMAGE_DB=6_final.odb IMAGE_DUMP=$(CURDIR)/$(POWER)/image/final.txt)
	$(call orfs_run,flow/power_unchanged.tcl,6_power_unchanged,UNCHANGED_START=$(ROTATE_FINAL) UNCHANGED_FINAL=$(POWER_FINAL) \
	  UNCHANGED_OUT=$(CURDIR)/$(POWER)/image/unchanged.txt)
	klayout -zz -rd dump_file=$(POWER)/image/final.txt -rd start_file=$(POWER)/image/unchanged.txt \
	  -rd out_file=$(POWER)/image/power_cells.png -rd width=2400 -rd height=640 -r scripts/eco_cells_image.py
	@test -s $(POWER)/image/power_cells.png

# The checks that read only the database run beside the sign-off command, and those that read its parasitics after it.
POWER_DB_CHECKS := "check-floorplan FLOORPLAN_DB=$(POWER_FINAL) SCAN_CHAINS=$(POWER_RESULTS)/scan_chains.txt" \
  "check-shift-exceptions SHIFT_DB=$(POWER_FINAL)" \
  "scan-sim SCAN_NETLIST=$(POWER_RESULTS)/6_final.v SCAN_CHAINS=$(POWER_RESULTS)/scan_chains.txt SCAN_OUT=$(POWER)/scan" \
  "fourstate FOURSTATE_RTL=$(ROTATE_SRC)/rtl FOURSTATE=$(POWER)/fourstate"
POWER_SPEF_CHECKS := "trees-final FINAL_ODB=$(POWER_FINAL) SIGNOFF_SPEF=$(POWER_SPEF) TREES_FINAL=$(POWER)/trees_final" \
  "pointer-skew-final FINAL_ODB=$(POWER_FINAL) SIGNOFF_SPEF=$(POWER_SPEF) SKEW_FINAL=$(POWER)/pointer_skew_final" \
  check-resized check-resized-fault

# $(1): the checks, each a make command line
define power_checks
status=0; \
for check in $(1); do \
  echo "== $$check"; \
  $(MAKE) --no-print-directory $$check || { status=1; echo "FAILED: $$check"; }; \
done; \
exit $$status
endef

power-signoff: power-eco
	@status=0; \
	( $(call power_checks,$(POWER_DB_CHECKS)) ) > build/signoff/power_db_checks.log 2>&1 & checks=$$!; \
	signoff run signoff/rutile_mpa_power.toml --record --out build/signoff/power 2>&1 | tee build/signoff/power.log; \
	  command=$${PIPESTATUS[0]}; echo "sign-off command exit $$command" | tee -a build/signoff/power.log; \
	wait $$checks || status=1; cat build/signoff/power_db_checks.log; \
	( $(call power_checks,$(POWER_SPEF_CHECKS)) ) || status=1; \
	test $$command = 0 && exit $$status

power-signoff-checks: power-eco
	@( $(call power_checks,$(POWER_DB_CHECKS) $(POWER_SPEF_CHECKS)) )

# every cell that the power ECO sized down keeps the setup floor at ss on the sign-off parasitics
.PHONY: check-resized check-resized-fault

check-resized: power-eco
	test -s $(POWER_SPEF)/ss_100C_1v60.spef || { echo "no ss parasitics from the sign-off run"; exit 1; }
	$(call orfs_run,scripts/check_resized.tcl,check_resized,RESIZED_DB=$(POWER_FINAL) RESIZED_START=$(ROTATE_FINAL) \
	  RESIZED_SPEF=$(CURDIR)/$(POWER_SPEF)/ss_100C_1v60.spef RESIZED_SDC=$(CURDIR)/constraints/func.sdc \
	  RESIZED_FLOOR=$(POWER_SETUP_FLOOR) RESIZED_REPORT=$(CURDIR)/$(POWER)/resized.txt)

# the check must fail when a cell on release 1.1's worst setup path counts as sized down, and name that cell
check-resized-fault: power-eco
	@mkdir -p build/fault
	test -s $(POWER_SPEF)/ss_100C_1v60.spef || { echo "no ss parasitics from the sign-off run"; exit 1; }
	$(call orfs_run,scripts/resize_worst.tcl,fault_resize,FAULT_IN=$(ROTATE_FINAL) FAULT_FINAL=$(POWER_FINAL) \
	  FAULT_OUT=$(CURDIR)/build/fault/start_resized.odb \
	  FAULT_SPEF=$(CURDIR)/$(POWER_START)/parasitics/ss_100C_1v60.spef FAULT_SDC=$(CURDIR)/constraints/func.sdc) \
	  > build/fault/resize.log 2>&1 || { tail -20 build/fault/resize.log; exit 1; }
	@cell=$$(sed -n 's/^fault: \([^ ]*\) made .*/\1/p' build/fault/resize.log); test -n "$$cell" || { echo "no cell was changed"; exit 1; }; \
	if $(call orfs_run,scripts/check_resized.tcl,fault_check_resized,RESIZED_DB=$(POWER_FINAL) \
	  RESIZED_START=$(CURDIR)/build/fault/start_resized.odb RESIZED_SPEF=$(CURDIR)/$(POWER_SPEF)/ss_100C_1v60.spef \
	  RESIZED_SDC=$(CURDIR)/constraints/func.sdc RESIZED_FLOOR=$(POWER_SETUP_FLOOR) \
	  RESIZED_REPORT=$(CURDIR)/build/fault/resized.txt) > build/fault/check_resized.log 2>&1; then \
	  echo "check_resized passed $$cell below the floor"; exit 1; fi; \
	grep -F "FAIL $$cell (" build/fault/check_resized.log || { tail -20 build/fault/check_resized.log; \
	  echo "check_resized failed without naming $$cell"; exit 1; }; \
	echo "check_resized rejects $$cell below the floor as it should"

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
	  build/lane_timing build/handoff $(ROTATE)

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

FOURSTATE_RTL ?= rtl

fourstate: $(FOURSTATE_MODELS)
	$(call fourstate_run,$(FOURSTATE_RTL),$(FOURSTATE)/design)
	@tail -n 2 $(FOURSTATE)/design/sim.log | grep -q '^FOURSTATE PASS' || { echo "fourstate: no pass"; exit 1; }

# the check must fail on a copy of the RTL whose axi_bvalid register has lost its reset
fourstate-fault: $(FOURSTATE_MODELS)
	@rm -rf $(FOURSTATE)/fault && mkdir -p $(FOURSTATE)/fault/rtl
	cp rtl/*.sv $(FOURSTATE)/fault/rtl/
	sed '/if (!rst_n) begin/{n;/axi_bvalid <= 1.b0;/d}' rtl/axi_slave.sv > $(FOURSTATE)/fault/rtl/axi_slave.sv
	@if cmp -s rtl/axi_slave.sv $(FOURSTATE)/fault/rtl/axi_slave.sv; then echo "fourstate-fault: the reset was not removed"; exit 1; fi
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

# whole sign-off: the flow to GDS and its ECO round, the command, then the project's own checks on the routed design
FINAL_ODB := $(ECO_RESULTS)/6_final.odb

.PHONY: signoff signoff-checks

# Release 1.0 first, with release 1.1's sources and synthesis beside its flow. Release 1.0's sign-off and checks then
# run beside release 1.1's ECO, and release 1.1's beside release 1.2's ECO; release 1.2's sign-off comes last. The
# chain of flows and ECO stages may use every core (NUM_CORES threads to global routing, ROUTE_CORES from detailed
# routing on), and what goes beside it runs at the lowest priority on seven of them, with a sign-off run at seven
# jobs, so that it takes only what the chain leaves idle; release 1.2's sign-off has every core. Each step's log is
# build/signoff/NAME.log, each start and end is printed with its time, and the checks of every release run even
# where one fails.
SIGNOFF_CHAIN_CPUS := 0-14
SIGNOFF_SIDE_CPUS := 8-14
SIGNOFF_SIDE_NICE := 19
SIGNOFF_SIDE_JOBS := 7

signoff: $(SRAM_LIBS) $(SRAM_LEFS)
	@mkdir -p build/signoff
	@status=0; \
	step() { \
	  local cpus=$$1 level=$$2 name=$$3; shift 3; echo "signoff: $$(date -u +%H:%M:%S) $$name started: make $$*"; \
	  nice -n $$level taskset -c $$cpus $(MAKE) --no-print-directory "$$@" > build/signoff/$$name.log 2>&1; local code=$$?; \
	  echo "signoff: $$(date -u +%H:%M:%S) $$name ended, exit $$code"; return $$code; \
	}; \
	side="$(SIGNOFF_SIDE_CPUS) $(SIGNOFF_SIDE_NICE)"; chain="$(SIGNOFF_CHAIN_CPUS) 0"; jobs=SIGNOFF_CORES=$(SIGNOFF_SIDE_JOBS); \
	step $$side rotate_synth rotate-synth & synth=$$!; \
	step $$chain release_1.0_flow eco || status=1; \
	wait $$synth || status=1; \
	if [ $$status = 0 ]; then \
	  step $$side release_1.0 signoff-base $$jobs & base=$$!; \
	  step $$chain rotate_eco rotate-eco || status=1; \
	  if [ $$status = 0 ]; then \
	    step $$side release_1.1 rotate-signoff $$jobs & rotate=$$!; \
	    step $$chain power_eco power-eco || status=1; \
	    wait $$rotate || status=1; \
	    if [ $$status = 0 ]; then step 0-14 0 release_1.2 power-signoff || status=1; fi; \
	  fi; \
	  wait $$base || status=1; \
	fi; \
	for name in rotate_synth release_1.0_flow rotate_eco power_eco; do \
	  if test -f build/signoff/$$name.log && grep -q '^make.*Error' build/signoff/$$name.log; then \
	    echo "== $$name"; tail -20 build/signoff/$$name.log; fi; \
	done; \
	for release in 1.0 1.1 1.2; do \
	  test -f build/signoff/release_$$release.log || continue; \
	  echo "== release $$release"; \
	  grep -E '^SIGNOFF |^sign-off command exit|^(PASS|FAIL)[: ]|^FAILED: ' build/signoff/release_$$release.log; \
	done; \
	exit $$status

.PHONY: signoff-base

signoff-base: eco
	signoff run signoff/rutile_mpa.toml --record $(SIGNOFF_JOBS) --out build/signoff/full 2>&1 | tee build/signoff/full.log; \
	  echo "sign-off command exit $${PIPESTATUS[0]}" | tee -a build/signoff/full.log
	$(MAKE) --no-print-directory signoff-checks

signoff-checks: eco
	@status=0; \
	for check in "check-floorplan FLOORPLAN_DB=$(FINAL_ODB)" trees-final pointer-skew-final \
	  "check-shift-exceptions SHIFT_DB=$(FINAL_ODB)" \
	  "scan-sim SCAN_NETLIST=$(ECO_RESULTS)/6_final.v" \
	  fourstate; do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || { status=1; echo "FAILED: $$check"; }; \
	done; \
	exit $$status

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

bench:
	signoff run signoff/rutile_mpa.toml --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run signoff/rutile_mpa.toml --only lock,design,bench,mutants --out build/signoff/mutants

coverage:
	signoff run signoff/rutile_mpa.toml --only lock,design,bench,coverage --out build/signoff/coverage

function:
	signoff run signoff/rutile_mpa.toml --only lock,design,bench,mutants,coverage $(SIGNOFF_JOBS) --out build/signoff/function

early: place
	signoff run signoff/rutile_mpa.toml --early $(PLACED_GP) $(SIGNOFF_JOBS) --out build/signoff/early

test: model-tests bench

# CI jobs, each a make of its own with its log in build/ci
CI_LOGS := build/ci
CI_function = model-tests fourstate fourstate-fault function SIGNOFF_CORES=3
CI_rotate-function = rotate-function SIGNOFF_CORES=4
CI_placement = place $(SCAN_NETLIST)
CI_early = early SIGNOFF_CORES=4
CI_floorplan-checks = check-floorplan check-floorplan-fault check-chains-fault check-placed-fault check-shift-exceptions \
  check-shift-exceptions-fault
CI_scan-sim = scan-sim
CI_scan-sim-fault = scan-sim-fault
CI_JOBS := function rotate-function placement
CI_NICE_function := 10
CI_NICE_rotate-function := 10
CI_PLACED_JOBS := early floorplan-checks scan-sim scan-sim-fault

# The function runs go beside the flow. Placement keeps its NUM_CORES threads, and the two sign-off runs share the
# other seven of the machine's fifteen cores at a lower priority, since placement is the longest path. The jobs on
# the placed database start once placement has passed, and they take its stamp as made (make -o), because two makes
# that check the same stamps at once would race on them. The early run then takes four of placement's cores and
# every other job one. Each job runs to its end and its log is printed whole when it ends. ci fails when any job
# fails or is not run.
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
	$(foreach job,$(CI_JOBS),start $(job) "$(CI_$(job))" $(CI_NICE_$(job));) \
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
	    $(foreach job,$(CI_PLACED_JOBS),start $(job) "-o $(STAMPS)/place.done $(CI_$(job))";) \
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

# release hand-off, from the final database, its GDS and the sign-off parasitics: RELEASE=1.0 (the default) takes
# the eco variant and the sign-off of signoff/rutile_mpa.toml, RELEASE=1.1 the rotate variant and the sign-off of
# signoff/rutile_mpa_rotate.toml; other paths are named on the command line, and the flow is never run from here
RELEASE ?= 1.0
ifeq ($(RELEASE),1.0)
RELEASE_ODB ?= $(FINAL_ODB)
RELEASE_GDS ?= $(ECO_RESULTS)/6_final.gds
RELEASE_SPEF ?= $(SIGNOFF_SPEF)
LANE_TIMING_DOC ?= doc/lane_timing.rst
RELEASE_BUILD := build
else ifeq ($(RELEASE),1.1)
RELEASE_ODB ?= $(ROTATE_FINAL)
RELEASE_GDS ?= $(ROTATE_RESULTS)/6_final.gds
RELEASE_SPEF ?= $(ROTATE_SPEF)
LANE_TIMING_DOC ?= doc/lane_timing_1_1.rst
RELEASE_BUILD := $(ROTATE)
else ifeq ($(RELEASE),1.2)
RELEASE_ODB ?= $(POWER_FINAL)
RELEASE_GDS ?= $(POWER_RESULTS)/6_final.gds
RELEASE_SPEF ?= $(POWER_SPEF)
LANE_TIMING_DOC ?= doc/lane_timing_1_2.rst
RELEASE_BUILD := $(POWER)
else
$(error RELEASE is $(RELEASE), not 1.0, 1.1 or 1.2)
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
