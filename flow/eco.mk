.PHONY: eco
eco: $(eco_dir)/6_final.gds $(eco_dir)/timing.rpt $(eco_dir)/leakage.rpt

# leakage recovery on the closed database: setup at the slow corner, then hold at the fast one
$(eco_dir)/6_final.hash: $(BUILD)/6_final.hash eco/open.tcl eco/vt_recovery.tcl eco/vt_hold.tcl $(constraints) $(post_scripts) FORCE
	$(stamp)

$(eco_dir)/6_final.odb: $(eco_dir)/6_final.hash $(BUILD)/6_final.odb
	mkdir -p $(BUILD)/logs
	ECO_DIR=$(eco_dir) $(openroad) eco/vt_recovery.tcl 2>&1 | tee $(BUILD)/logs/eco_vt_recovery.log
	ECO_DIR=$(eco_dir) $(openroad) eco/vt_hold.tcl 2>&1 | tee $(BUILD)/logs/eco_vt_hold.log

$(eco_dir)/gds.hash: $(eco_dir)/6_final.hash flow/scripts/gds.py FORCE
	$(stamp)

$(eco_dir)/6_final.gds: $(eco_dir)/gds.hash $(eco_dir)/6_final.odb
	$(python) flow/scripts/gds.py $(eco_dir)/6_final.def $@ 2>&1 | tee $(BUILD)/logs/eco_gds.log

# a fresh session a corner, against the endpoints of the closed database
$(eco_dir)/timing.hash: $(eco_dir)/6_final.hash eco/vt_timing.tcl FORCE
	$(stamp)

$(eco_dir)/timing.rpt: $(eco_dir)/timing.hash $(eco_dir)/6_final.odb
	ECO_DIR=$(eco_dir) ECO_CORNER=slow $(openroad) eco/vt_timing.tcl 2>&1 | tee $(BUILD)/logs/eco_timing_slow.log
	ECO_DIR=$(eco_dir) ECO_CORNER=fast $(openroad) eco/vt_timing.tcl 2>&1 | tee $(BUILD)/logs/eco_timing_fast.log
	cat $(eco_dir)/timing_slow.rpt $(eco_dir)/timing_fast.rpt > $@

# the vt mix check fails the second session where the targets are missed
$(eco_dir)/leakage.hash: $(eco_dir)/6_final.hash eco/leakage.tcl FORCE
	$(stamp)

$(eco_dir)/leakage.rpt: $(eco_dir)/leakage.hash $(eco_dir)/6_final.odb
	ECO_DIR=$(eco_dir) LEAKAGE_DB=$(BUILD)/6_final.odb LEAKAGE_REPORT=$(eco_dir)/leakage_start.rpt \
	  $(openroad) eco/leakage.tcl 2>&1 | tee $(BUILD)/logs/eco_leakage_start.log
	ECO_DIR=$(eco_dir) LEAKAGE_DB=$(eco_dir)/6_final.odb LEAKAGE_REPORT=$@ LEAKAGE_START=$(eco_dir)/leakage_start.rpt \
	  VT_MIX_CHECK=1 $(openroad) eco/leakage.tcl 2>&1 | tee $(BUILD)/logs/eco_leakage.log
