VIEWS ?= build/grado_dpd/views
# the leakage-recovery ECO, whose database the views are written from
eco_dir = $(BUILD)/eco
python = $(or $(PYTHON_EXE),python3)
post_scripts = $(scripts) flow/scripts/vt_mix.tcl

# one session for each mode and corner
define clock_report
CLOCK_REPORT_DB=$(1) CLOCK_REPORT_MODE=$(2) CLOCK_REPORT_CORNER=$(3) $(openroad) flow/scripts/clock_report.tcl 2>&1 \
  | tee $(BUILD)/logs/clock_$(subst /,_,$(basename $(1)))_$(2)_$(3).log
endef

define view
VIEWS=$(VIEWS) VIEW_SOURCE=$(eco_dir) $(1) $(openroad) flow/scripts/views.tcl 2>&1 | tee -a $(BUILD)/logs/7_views.log
endef

.PHONY: cts route hold-eco finish gds views clock-report signoff

cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_2_route.odb
hold-eco: $(BUILD)/5_3_hold.odb
finish: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds
views: $(VIEWS)/grado_dpd.lef

$(BUILD)/4_cts.hash: $(BUILD)/3_3_place.hash flow/scripts/cts.tcl flow/scripts/clock_balance.tcl flow/scripts/clock_split.tcl flow/scripts/scan_order.tcl flow/scripts/scan_ends.tcl flow/scripts/clock_report.tcl $(post_scripts) FORCE
	$(stamp)

$(BUILD)/4_cts.odb: $(BUILD)/4_cts.hash $(BUILD)/3_3_place.odb
	$(call stage,cts)
	$(call clock_report,4_cts.odb,func,slow)
	$(call clock_report,4_cts.odb,func,fast)

$(BUILD)/5_1_grt.hash: $(BUILD)/4_cts.hash flow/scripts/global_route.tcl $(post_scripts) FORCE
	$(stamp)

$(BUILD)/5_1_grt.odb: $(BUILD)/5_1_grt.hash $(BUILD)/4_cts.odb
	$(call stage,global_route)

$(BUILD)/5_2_route.hash: $(BUILD)/5_1_grt.hash flow/scripts/detail_route.tcl $(post_scripts) FORCE
	$(stamp)

$(BUILD)/5_2_route.odb: $(BUILD)/5_2_route.hash $(BUILD)/5_1_grt.odb
	$(call stage,detail_route)

# hold on extracted parasitics, in four sessions (see the script)
$(BUILD)/5_3_hold.hash: $(BUILD)/5_2_route.hash flow/scripts/hold_eco.tcl flow/scripts/clock_split.tcl $(post_scripts) FORCE
	$(stamp)

$(BUILD)/5_3_hold.odb: $(BUILD)/5_3_hold.hash $(BUILD)/5_2_route.odb
	mkdir -p $(BUILD)/logs
	HOLD_ECO_STEP=extract $(openroad) flow/scripts/hold_eco.tcl 2>&1 | tee $(BUILD)/logs/5_3_hold_extract.log
	HOLD_ECO_STEP=clock $(openroad) flow/scripts/hold_eco.tcl 2>&1 | tee $(BUILD)/logs/5_3_clock.log
	HOLD_ECO_STEP=extract_clock $(openroad) flow/scripts/hold_eco.tcl 2>&1 | tee $(BUILD)/logs/5_3_clock_extract.log
	HOLD_ECO_STEP=repair $(openroad) flow/scripts/hold_eco.tcl 2>&1 | tee $(BUILD)/logs/5_3_hold.log

$(BUILD)/6_final.hash: $(BUILD)/5_3_hold.hash flow/scripts/finish.tcl $(post_scripts) FORCE
	$(stamp)

$(BUILD)/6_final.odb: $(BUILD)/6_final.hash $(BUILD)/5_3_hold.odb
	$(call stage,finish)

$(BUILD)/6_gds.hash: $(BUILD)/6_final.hash flow/scripts/gds.py FORCE
	$(stamp)

$(BUILD)/6_final.gds: $(BUILD)/6_gds.hash $(BUILD)/6_final.odb
	$(python) flow/scripts/gds.py $(BUILD)/6_final.def $@ 2>&1 | tee $(BUILD)/logs/6_gds.log

$(BUILD)/7_views.hash: $(eco_dir)/gds.hash flow/scripts/views.tcl $(wildcard flow/constraints/*.sdc) FORCE
	$(stamp)

$(VIEWS)/grado_dpd.lef: $(BUILD)/7_views.hash $(eco_dir)/6_final.gds $(eco_dir)/leakage.rpt
	mkdir -p $(VIEWS)
	rm -f $(BUILD)/logs/7_views.log
	$(call view,VIEW_CORNER=slow VIEW_MODE=func)
	$(call view,VIEW_CORNER=slow VIEW_MODE=shift)
	$(call view,VIEW_CORNER=fast)
	$(call view,VIEW_CORNER=slow)
	cp $(eco_dir)/6_final.gds $(VIEWS)/grado_dpd.gds
	cp $(eco_dir)/6_final.v $(VIEWS)/grado_dpd.v
	cp $(eco_dir)/6_final.spef $(VIEWS)/grado_dpd.spef
	cp $(eco_dir)/leakage.rpt $(VIEWS)/leakage.rpt
	python3 flow/scripts/pin_table.py $(VIEWS)/grado_dpd.lef > $(VIEWS)/grado_dpd_pins.rst

# the closed block in both modes, and the database handed over, whose insertion delays the integration
# notes give
clock-report: $(BUILD)/6_final.odb $(eco_dir)/6_final.odb
	$(call clock_report,6_final.odb,func,slow)
	$(call clock_report,6_final.odb,func,fast)
	$(call clock_report,6_final.odb,shift,slow)
	$(call clock_report,6_final.odb,shift,fast)
	$(call clock_report,eco/6_final.odb,func,slow)
	$(call clock_report,eco/6_final.odb,func,fast)
	$(call clock_report,eco/6_final.odb,shift,slow)
	$(call clock_report,eco/6_final.odb,shift,fast)
	$(MAKE) --no-print-directory clock-report-lowered

# the slew check must fail on the closed block with the limit lowered to 20 ps
.PHONY: clock-report-lowered
clock-report-lowered: $(BUILD)/6_final.odb
	CLOCK_REPORT_LIMIT=20 CLOCK_REPORT_DB=6_final.odb CLOCK_REPORT_MODE=func CLOCK_REPORT_CORNER=slow \
	  $(openroad) flow/scripts/clock_report.tcl > $(BUILD)/logs/clock_lowered.log 2>&1 && status=0 || status=$$?; \
	grep 'clock-tree pins over' $(BUILD)/logs/clock_lowered.log; \
	test $$status -eq 1 && grep -q 'over the 20 ps limit' $(BUILD)/logs/clock_lowered.log

# the closed block and its leakage-recovery eco are judged one after the other, since with --record both
# runs write runs/signoff.csv. Either verdict fails the target, once both have run. SIGNOFF_ARGS=--record
# renews the run table.
SIGNOFF_ARGS ?=
signoff: gds views clock-report eco
	signoff run signoff/grado_dpd.toml -D build=$(BUILD) --out build/signoff/grado_dpd $(SIGNOFF_ARGS) \
	  > $(BUILD)/logs/signoff.log 2>&1 && block=0 || block=$$?; \
	signoff run signoff/grado_dpd_vt.toml -D build=$(BUILD) --out build/signoff/grado_dpd_vt $(SIGNOFF_ARGS) \
	  > $(BUILD)/logs/signoff_vt.log 2>&1 && recovered=0 || recovered=$$?; \
	cat $(BUILD)/logs/signoff.log $(BUILD)/logs/signoff_vt.log; \
	test $$block -eq 0 -a $$recovered -eq 0
