SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build/flow
NUM_CORES ?= 8
export BUILD NUM_CORES
export ROOT := $(CURDIR)
export TMPDIR ?= /tmp

orfs_home = $(abspath $(BUILD))/orfs
orfs_results = $(orfs_home)/results/asap7/grado_dpd/base

# the platform overwrites DONT_USE_CELLS, so synthesis gets its list on the command line. DFFHQx4 has no
# scan twin, and rvt and slvt are left to the later stages
synth_dont_use = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* *_ASAP7_75t_R *_ASAP7_75t_SL
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(orfs_home) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(synth_dont_use)"
openroad = openroad -no_init -exit -threads $(NUM_CORES)

rtl = $(sort $(wildcard rtl/*.sv))
scripts = flow/scripts/settings.tcl flow/scripts/open.tcl
# synthesis and every stage read the functional constraints alone
constraints = flow/constraints/common.sdc flow/constraints/func.sdc

# a stage reruns when the hash of its inputs changes, not their dates
define stamp
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); echo '$(stamp_settings)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define stage
mkdir -p $(BUILD)/logs
$(openroad) flow/scripts/$(1).tcl 2>&1 | tee $(BUILD)/logs/$(notdir $(basename $@)).log
endef

.PHONY: synth floorplan place ci picture clean-flow FORCE
FORCE:

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_3_pdn.odb
place: $(BUILD)/3_3_place.odb

$(BUILD)/1_synth.hash: stamp_settings = $(synth_dont_use)
$(BUILD)/1_synth.hash: flow/config.mk flow/scripts/synth_keep.tcl $(constraints) $(rtl) FORCE
	$(stamp)

$(BUILD)/1_synth.v: $(BUILD)/1_synth.hash
	$(orfs) clean_synth
	$(orfs) $(orfs_results)/1_2_yosys.v
	mkdir -p $(BUILD)/logs
	cp $(orfs_home)/logs/asap7/grado_dpd/base/1_2_yosys.log $(BUILD)/logs/1_synth.log
	cp $(orfs_home)/reports/asap7/grado_dpd/base/synth_stat.txt $(BUILD)/1_synth.stat
	cp $(orfs_results)/1_2_yosys.v $@

$(BUILD)/2_1_floorplan.hash: $(BUILD)/1_synth.hash flow/scripts/floorplan.tcl $(scripts) FORCE
	$(stamp)

$(BUILD)/2_1_floorplan.odb: $(BUILD)/2_1_floorplan.hash $(BUILD)/1_synth.v
	$(call stage,floorplan)

$(BUILD)/2_2_scan.hash: $(BUILD)/2_1_floorplan.hash flow/scripts/scan_replace.tcl $(scripts) FORCE
	$(stamp)

$(BUILD)/2_2_scan.odb: $(BUILD)/2_2_scan.hash $(BUILD)/2_1_floorplan.odb
	$(call stage,scan_replace)

$(BUILD)/2_3_pdn.hash: $(BUILD)/2_2_scan.hash flow/scripts/pdn.tcl $(scripts) FORCE
	$(stamp)

$(BUILD)/2_3_pdn.odb: $(BUILD)/2_3_pdn.hash $(BUILD)/2_2_scan.odb
	$(call stage,pdn)

$(BUILD)/3_1_global.hash: $(BUILD)/2_3_pdn.hash flow/scripts/global_place.tcl flow/scripts/vt_mix.tcl $(scripts) FORCE
	$(stamp)

$(BUILD)/3_1_global.odb: $(BUILD)/3_1_global.hash $(BUILD)/2_3_pdn.odb
	$(call stage,global_place)

$(BUILD)/3_2_stitch.hash: $(BUILD)/3_1_global.hash flow/scripts/scan_stitch.tcl $(scripts) FORCE
	$(stamp)

$(BUILD)/3_2_stitch.odb: $(BUILD)/3_2_stitch.hash $(BUILD)/3_1_global.odb
	$(call stage,scan_stitch)

$(BUILD)/3_3_place.hash: $(BUILD)/3_2_stitch.hash flow/scripts/detail_place.tcl flow/scripts/vt_mix.tcl flow/scripts/unit_slack.tcl $(scripts) FORCE
	$(stamp)

$(BUILD)/3_3_place.odb: $(BUILD)/3_3_place.hash $(BUILD)/3_2_stitch.odb
	$(call stage,detail_place)

# layout picture of a built stage, without rebuilding it: make picture STAGE=3_3_place
STAGE ?= 3_3_place
picture:
	PICTURE_ODB=$(STAGE).odb PICTURE_BOXES=$(BUILD)/$(STAGE).boxes $(openroad) flow/scripts/picture.tcl > /dev/null
	python3 flow/scripts/picture.py $(BUILD)/$(STAGE).boxes $(BUILD)/$(STAGE).png

clean-flow:
	rm -rf $(BUILD)

# landing checks: bench, model, and the flow through global placement
ci:
	signoff run signoff/grado_dpd.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci
	python3 -m pytest -q tests/model
	$(MAKE) --no-print-directory $(BUILD)/3_2_stitch.odb
	CHECK_ODB=3_2_stitch.odb $(openroad) flow/scripts/check_plan.tcl 2>&1 | tee $(BUILD)/logs/check_plan.log
	$(MAKE) --no-print-directory check-plan-moved
	signoff run signoff/grado_dpd.toml --early $(BUILD)/3_2_stitch.odb --out build/signoff/ci-early

# the plan check must fail on a die moved by one site: it exits 1 and names the outline
.PHONY: check-plan-moved
check-plan-moved: $(BUILD)/3_2_stitch.odb
	$(openroad) tests/plan/move_outline.tcl > $(BUILD)/logs/check_plan_moved.log 2>&1
	CHECK_ODB=3_2_moved.odb $(openroad) flow/scripts/check_plan.tcl >> $(BUILD)/logs/check_plan_moved.log 2>&1 \
	  && status=0 || status=$$?; \
	grep '^FAIL outline\|^plan check' $(BUILD)/logs/check_plan_moved.log; \
	test $$status -eq 1 && grep -q '^FAIL outline: die is' $(BUILD)/logs/check_plan_moved.log
	rm -f $(BUILD)/3_2_moved.odb

include flow/post_place.mk
include flow/eco.mk

# the project's own checks beside the sign-off run
.PHONY: netlist-checks
netlist-checks: $(BUILD)/6_final.odb
	python3 tests/netlist/four_state.py $(BUILD)/1_synth.v
	python3 tests/netlist/scan_shift.py $(BUILD)/6_final.odb
	$(openroad) flow/scripts/block_report.tcl 2>&1 | tee $(BUILD)/reports/block.rpt

signoff: netlist-checks
