ifndef FLOW_HOME
$(error FLOW_HOME must point at the OpenROAD-flow-scripts flow folder)
endif

NUM_CORES := 8
RTL_TOP ?= rtl/rutile_mpa.sv

WORK := $(CURDIR)/build/orfs
RESULTS := $(WORK)/results/sky130hd/rutile_mpa/base
REPORTS := $(WORK)/reports/sky130hd/rutile_mpa/base
STAMPS := build/stamps
KIT := build/kit

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES) RTL_TOP=$(abspath $(RTL_TOP)) RUNTIME_DIR=$(CURDIR)/$(KIT)

# own openroad scripts in the flow's environment
define orfs_run
$(ORFS) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2) $(3)
endef

.PHONY: synth floorplan place cts route final check-floorplan check-floorplan-fault image clean FORCE

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done

cts route final:
	@echo "$@: not built yet, the flow stops after detailed placement"
	@exit 1

# sram liberty without the 0.04 ns pin slew limit, which no driver meets at the slow corner
SRAM_MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIBS := $(foreach macro,$(SRAM_MACROS),$(KIT)/$(macro)_TT_1p8V_25C.lib)

$(KIT)/%.lib: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/%.lib
	@mkdir -p $(KIT)
	sed '/max_transition *: *0\.04 *;/d' $< > $@
	@if grep -q 'max_transition *: *0\.04' $@; then echo "$@ still has the 0.04 ns limit"; rm $@; exit 1; fi

# content stamps: a stage runs again only when the hash of its inputs changes
SYNTH_INPUTS = $(RTL_TOP) $(filter-out rtl/rutile_mpa.sv,$(wildcard rtl/*.sv)) constraints/func.sdc flow/config.mk $(SRAM_LIBS)
FLOORPLAN_INPUTS = $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.sdc flow/config.mk flow/outline.tcl flow/scan_replace.tcl \
  flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl
PLACE_INPUTS = $(STAMPS)/floorplan.sum flow/config.mk flow/pins.tcl flow/check_placed.tcl flow/report_placed.tcl \
  constraints/func.sdc constraints/shift.sdc scripts/check_floorplan.tcl

$(STAMPS)/synth.sum: $(SRAM_LIBS)
$(STAMPS)/floorplan.sum: $(STAMPS)/synth.done
$(STAMPS)/place.sum: $(STAMPS)/floorplan.done

$(STAMPS)/%.sum: FORCE
	@mkdir -p $(STAMPS)
	@{ echo "RTL_TOP=$(RTL_TOP) NUM_CORES=$(NUM_CORES)"; sha256sum $(INPUTS_$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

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
	$(call orfs_run,flow/report_placed.tcl,3_5_report_timing,REPORT_DB=3_place.odb)
	$(call orfs_run,scripts/check_floorplan.tcl,3_5_check_floorplan,FLOORPLAN_DB=$(RESULTS)/3_place.odb)
	@touch $@

check-floorplan: place
	$(call orfs_run,scripts/check_floorplan.tcl,check_floorplan,FLOORPLAN_DB=$(RESULTS)/3_place.odb)

# the check must fail on a copy of the placed database with one window turned by 90 degrees
check-floorplan-fault: place
	@mkdir -p build/fault
	$(call orfs_run,scripts/rotate_macro.tcl,fault_rotate,FAULT_IN=$(RESULTS)/3_place.odb FAULT_OUT=$(CURDIR)/build/fault/rotated.odb)
	@if $(call orfs_run,scripts/check_floorplan.tcl,fault_check,FLOORPLAN_DB=$(CURDIR)/build/fault/rotated.odb) > build/fault/check.log 2>&1; then \
	  echo "check_floorplan passed a rotated macro"; exit 1; fi
	@grep -q 'FAIL .*orientation' build/fault/check.log || { tail -20 build/fault/check.log; echo "check_floorplan failed for another reason"; exit 1; }
	@grep 'FAIL' build/fault/check.log
	@echo "check_floorplan rejects the rotated macro as it should"

image: place
	@mkdir -p build/image
	$(call orfs_run,flow/image.tcl,3_5_image,IMAGE_DB=3_place.odb IMAGE_DUMP=$(CURDIR)/build/image/placed.txt)
	klayout -zz -rd dump_file=build/image/placed.txt -rd out_file=build/image/rutile_mpa_placed.png \
	  -rd width=2400 -rd height=640 -r flow/image.py
	@test -s build/image/rutile_mpa_placed.png

clean:
	rm -rf $(WORK) $(STAMPS) $(KIT) build/fault build/image

# continuous integration: model, bench, flow through placement and the early sign-off run
PLACED_GP := $(RESULTS)/3_3_place_gp.odb

.PHONY: ci test model-tests bench early

model-tests:
	python3 -m pytest -q tests
	python3 tools/gen_twiddle_rom.py --check

bench:
	signoff run signoff/rutile_mpa.toml --only lock,design,bench --out build/signoff/function

early: place
	signoff run signoff/rutile_mpa.toml --early $(PLACED_GP) --out build/signoff/early

test: model-tests bench

ci: model-tests bench place check-floorplan check-floorplan-fault early
