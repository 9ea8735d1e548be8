flow_dir := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
repo_dir := $(abspath $(flow_dir)/..)

FLOW_WORK := $(repo_dir)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/binturong/base
FLOW_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/binturong/base
FLOW_SETTINGS := $(FLOW_WORK)/objects/ihp-sg13g2/binturong/base/vars.tcl
PLACED_ODB := $(FLOW_RESULTS)/3_place.odb

# clock tree and scan order, sized or flat (backend.mk)
export CLOCK_PLAN ?= sized

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(flow_dir)/config.mk \
  WORK_HOME=$(FLOW_WORK) NUM_CORES=4 TMPDIR=/tmp

# memory views
# the platform's copy of the memory Liberty gives max_capacitance 6.4e-14 under a pF unit, which
# stops every repair (RSZ-0169), so the flow reads copies that give 0.064 pF.
# The copies also lower the input pins' max_transition to three quarters
# (0.5952, 0.476 and 0.38 ns at slow, typical and fast become 0.45, 0.36 and
# 0.29 ns): on the third sign-off run two memory input pins ended 0.600 and
# 0.613 ns against 0.5952 after the global-route estimate had kept them under
# the limit; the hold repair, which runs after the last slew repair, has no
# slew margin. Sign-off and the project's checks read the kit's own views.
sram_libs := $(foreach m,RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist,\
  $(foreach c,typ_1p20V_25C slow_1p08V_125C fast_1p32V_m55C,$(FLOW_WORK)/lib/$(m)_$(c).lib))

$(FLOW_WORK)/lib/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	mkdir -p $(@D)
	sed -e 's/max_capacitance  : "6.4e-14"/max_capacitance  : "0.064"/' \
	  -e 's/max_transition\( *\): "0.5952"/max_transition\1: "0.45"/' \
	  -e 's/max_transition\( *\): "0.476"/max_transition\1: "0.36"/' \
	  -e 's/max_transition\( *\): "0.38"/max_transition\1: "0.29"/' $< > $@
	! grep -q 'max_transition *: "\(0.5952\|0.476\|0.38\)"' $@

.PHONY: synth floorplan place place-checks

synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(PLACED_ODB)

# the 133 MHz speed grade synthesises release 1.2's patched copy and keeps
# the 115 MHz part's die height
ifeq ($(SPEED_GRADE),133)
flow_rtl = $(wildcard $(REV1_SRC)/rtl/*.sv)
floorplan_args := --die-height 1812
else
flow_rtl = $(wildcard $(repo_dir)/rtl/*.sv)
floorplan_args :=
endif

# stages
# ORFS tracks its own netlist and databases only, so a changed script, setting
# or constraint clears the stage it feeds
$(FLOW_RESULTS)/1_synth.odb: $(sram_libs) $(flow_rtl) $(wildcard $(repo_dir)/constraints/*.sdc) \
    $(flow_dir)/config.mk $(flow_dir)/layer_rc.tcl $(flow_dir)/synth.mk $(wildcard $(flow_dir)/synth.tcl)
	$(ORFS) clean_synth
	$(ORFS) synth

$(FLOW_WORK)/floorplan/floorplan.mk: $(FLOW_RESULTS)/1_synth.odb $(flow_dir)/floorplan.py
	python3 $(flow_dir)/floorplan.py --synth-report $(FLOW_REPORTS)/synth_stat.txt --out $(@D) $(floorplan_args)

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_WORK)/floorplan/floorplan.mk $(flow_dir)/pad.tcl $(flow_dir)/floorplan.tcl \
    $(flow_dir)/macro_place.tcl $(flow_dir)/tapcell.tcl $(flow_dir)/pdn.tcl $(flow_dir)/pad_straps.tcl \
    $(flow_dir)/scan_replace.tcl
	$(ORFS) clean_floorplan
	$(ORFS) floorplan

$(PLACED_ODB): $(FLOW_RESULTS)/2_floorplan.odb $(flow_dir)/place.tcl $(flow_dir)/scan_stitch.tcl $(flow_dir)/detail_place.tcl \
    $(flow_dir)/global_place_post.tcl $(flow_dir)/macro_inputs.tcl $(flow_dir)/memory_pins.tcl $(flow_dir)/depth_clock_driver.tcl $(flow_dir)/row_blockage.tcl
	$(ORFS) clean_place
	$(ORFS) place
	$(ORFS) vars

# pad ring DRC
# the ring of the floorplan is streamed without the core and checked with the
# kit's deck; density is left out, since the ring alone has no fill
padring_dir := $(FLOW_WORK)/padring
platform_dir := $(FLOW_HOME)/platforms/ihp-sg13g2

.PHONY: padring-drc
padring-drc: $(FLOW_RESULTS)/2_floorplan.odb
	mkdir -p $(padring_dir)
	FLOORPLAN_ODB=$< PADRING_DEF=$(padring_dir)/padring.def \
	  openroad -exit -no_init $(flow_dir)/padring.tcl
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(platform_dir)/sg13g2.lyt \
	  --output $(padring_dir)/padring.lyt --reference-dir $(padring_dir) --map-files $(platform_dir)/sg13g2.map \
	  --lef-files $(platform_dir)/lef/sg13g2_tech.lef $(platform_dir)/lef/sg13g2_io.lef $(platform_dir)/lef/bondpad_70x70.lef
	klayout -zz -rd design_name=binturong_chip -rd in_def=$(padring_dir)/padring.def \
	  -rd in_files="$(platform_dir)/gds/sg13g2_io.gds $(platform_dir)/gds/bondpad_70x70.gds" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(padring_dir)/padring.lyt \
	  -rd out_file=$(padring_dir)/padring.gds -r $(FLOW_HOME)/util/def2stream.py
	rm -rf $(padring_dir)/drc
	python3 $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=$(padring_dir)/padring.gds \
	  --topcell=binturong_chip --run_dir=$(padring_dir)/drc --mp=4 --no_density

# placement report and checks
# fails on a constraint that matches nothing, an unconstrained endpoint, an
# illegal macro or a supply pin on no net; timing, congestion and a picture are
# written beside the log
place-checks: $(PLACED_ODB)
	mkdir -p $(FLOW_REPORTS)/place_checks
	FLOW_SETTINGS=$(FLOW_SETTINGS) PLACE_REPORT_DIR=$(FLOW_REPORTS)/place_checks QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -threads 4 -log $(FLOW_REPORTS)/place_checks/place_checks.log $(flow_dir)/place_report.tcl
