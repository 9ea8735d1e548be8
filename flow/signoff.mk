backend_dir := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
backend_repo := $(abspath $(backend_dir)/..)

# the flow after placement runs in build/flow, or in a copy given by BACKEND_WORK
BACKEND_WORK ?= $(FLOW_WORK)
BACKEND_VARIANT ?= base
backend_results := $(BACKEND_WORK)/results/ihp-sg13g2/binturong/$(BACKEND_VARIANT)
backend_logs := $(BACKEND_WORK)/logs/ihp-sg13g2/binturong/$(BACKEND_VARIANT)
backend_reports := $(BACKEND_WORK)/reports/ihp-sg13g2/binturong/$(BACKEND_VARIANT)
stamps := $(BACKEND_WORK)/stamps
backend_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(backend_dir)/config.mk \
  WORK_HOME=$(BACKEND_WORK) FLOW_VARIANT=$(BACKEND_VARIANT) NUM_CORES=4 TMPDIR=/tmp

CHIP_GDS = $(backend_results)/binturong_chip.gds
SIGNOFF_OUT ?= $(backend_repo)/build/signoff/binturong
GRT_MIN_SETUP_NS ?= -0.3
klayout_kit = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
kit_scripts := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts

.PHONY: cts grt route final gds eco signoff FORCE

# content stamps
# build/ outlives a checkout while the sources get new dates, so a stage runs
# again only when the sha1 of its inputs, or the stamp of the stage before it,
# changes. STAGE.sha1 is rewritten only then, and STAGE.done follows its date.
# backend.mk counts from the clock tree on, whichever stage a change is for.
define stage_stamp
$(stamps)/$(1).sha1: $(if $(2),$(stamps)/$(2).sha1) FORCE
	@mkdir -p $(stamps)
	@{ $(if $(2),cat $(stamps)/$(2).sha1;) $(if $(3),cd $(backend_repo) && sha1sum $(3);) $(if $(4),echo '$(4)';) } | sha1sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# the 133 MHz speed grade synthesises release 1.2's patched copy (rev1.mk), so
# its stamp takes the RTL and the RTL patch, and a change to the bench or the
# cases alone makes only the copy again
ifeq ($(SPEED_GRADE),133)
$(eval $(call stage_stamp,synth,,$(wildcard rtl/*.sv) eco/rev1/rtl.patch $(wildcard constraints/*.sdc) \
  flow/config.mk flow/layer_rc.tcl flow/synth.mk flow/synth.tcl,SPEED_GRADE=133))
grade_place_inputs := flow/spares.tcl flow/register_clones.tcl
else
$(eval $(call stage_stamp,synth,,$(wildcard rtl/*.sv) $(wildcard constraints/*.sdc) \
  flow/config.mk flow/layer_rc.tcl flow/synth.mk flow/synth.tcl))
grade_place_inputs :=
endif
$(eval $(call stage_stamp,floorplan,synth,flow/floorplan.py flow/pad.tcl flow/floorplan.tcl \
  flow/macro_place.tcl flow/tapcell.tcl flow/pdn.tcl flow/pad_straps.tcl flow/scan_replace.tcl))
$(eval $(call stage_stamp,place,floorplan,flow/place.tcl flow/scan_stitch.tcl flow/detail_place.tcl \
  flow/global_place_post.tcl flow/macro_inputs.tcl flow/memory_pins.tcl flow/depth_clock_driver.tcl \
  flow/row_blockage.tcl $(grade_place_inputs),$(if $(filter-out flat,$(CLOCK_PLAN)),CLOCK_PLAN=$(CLOCK_PLAN))))
$(eval $(call stage_stamp,cts,place,flow/backend.mk flow/macro_clocks.tcl flow/cts.tcl flow/row_blockage.tcl))
$(eval $(call stage_stamp,grt,cts,flow/global_route.tcl flow/congestion_image.tcl flow/macro_diodes.tcl \
  flow/memory_pins.tcl))
$(eval $(call stage_stamp,route,grt,flow/route_repair.tcl flow/extraction.tcl flow/macro_diodes.tcl))
$(eval $(call stage_stamp,final,route,flow/parasitics.tcl flow/extraction.tcl flow/layout_image.tcl scripts/write_netlist.tcl))
$(eval $(call stage_stamp,gds,final,flow/fill.py))

# synthesis to placement
# flow.mk runs these by file dates, so every earlier result is given one date
# first and only the outputs of the stage that changed are removed
define flow_stage
$(stamps)/$(1).done: $(stamps)/$(1).sha1 $(if $(2),| $(stamps)/$(2).done)
	if [ -d $(FLOW_WORK) ]; then \
	  find $(FLOW_WORK) -path $(stamps) -prune -o -type f -exec touch -d @$$$$(date +%s) {} +; \
	fi
	rm -f $(3)
	$$(MAKE) --no-print-directory $(1)
	cp $$< $$@
endef

$(eval $(call flow_stage,synth,$(if $(filter 133,$(SPEED_GRADE)),rev1_src),$(FLOW_RESULTS)/1_synth.odb))
$(eval $(call flow_stage,floorplan,synth,$(FLOW_RESULTS)/2_floorplan.odb $(FLOW_WORK)/floorplan/floorplan.mk))
$(eval $(call flow_stage,place,floorplan,$(PLACED_ODB)))

# clock tree
cts: $(stamps)/cts.done
$(stamps)/cts.done: $(stamps)/cts.sha1 | $(stamps)/place.done
	$(backend_orfs) clean_cts
	$(backend_orfs) do-4_1_cts do-4_cts
	cp $< $@

# global route
# detailed routing starts only without overflow, on which the router fails,
# and with setup no worse than GRT_MIN_SETUP_NS at the global-route estimate
# The 133 MHz grade reads that setup at slow alone: the flow's report, with
# both corners loaded, gives the forwarded depth_clk the slow corner's latency
# at the fast one, and on the grade's second trial it read the depth bus
# 1.3 ns short where the slow corner alone gave +4.1 ns.
ifeq ($(SPEED_GRADE),133)
define grt_gate
	$(MAKE) --no-print-directory FLAT_PLACED=$(backend_results)/5_1_grt.odb FLAT_TREE=1 CHECKS_WORK=$(backend_reports)/grt_flat \
	  flat-timing-slow > $(backend_logs)/5_1_grt_flat.log 2>&1 || true
	python3 -c 'import re, sys; found = re.search(r"flat timing slow setup: WNS (\S+) ns", open(sys.argv[1]).read()); \
	  found or sys.exit("global route: no setup figure in " + sys.argv[1]); slack = float(found[1]); \
	  print(f"global route setup WNS {slack:.3f} ns at slow"); sys.exit(slack < float(sys.argv[2]))' \
	  $(backend_logs)/5_1_grt_flat.log $(GRT_MIN_SETUP_NS)
endef
else
define grt_gate
	python3 -c 'import json, sys; slack = json.load(open(sys.argv[1]))["globalroute__timing__setup__ws"]; \
	  print(f"global route setup WNS {slack:.3f} ns"); sys.exit(slack < float(sys.argv[2]))' \
	  $(backend_logs)/5_1_grt.json $(GRT_MIN_SETUP_NS)
endef
endif

grt: $(stamps)/grt.done
$(stamps)/grt.done: $(stamps)/grt.sha1 | $(stamps)/cts.done
	$(backend_orfs) clean_route
	$(backend_orfs) do-5_1_grt
	$(grt_gate)
	cp $< $@

# detailed route and fill cells
# pinned at eight threads, since detailed routing is most of the run
ROUTE_CORES ?= 8
route: $(stamps)/route.done
$(stamps)/route.done: $(stamps)/route.sha1 | $(stamps)/grt.done
	$(backend_orfs) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $< $@

# final database, netlist and parasitics
# flat timing reads one SPEF per corner, extracted as sign-off extracts them.
# The stock 6_final.v leaves out the antenna diodes, which the SPEF names, so
# it is written again with them.
define final_steps
	$(backend_orfs) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	FINAL_ODB=$(backend_results)/6_final.odb SPEF_PREFIX=$(backend_results)/6_final \
	  openroad -exit -no_init -no_splash -threads 4 -log $(backend_logs)/6_parasitics.log $(backend_dir)/parasitics.tcl
	NETLIST_ODB=$(backend_results)/6_final.odb NETLIST_OUT=$(backend_results)/6_final.v \
	  openroad -exit -no_init -no_splash -log $(backend_logs)/6_netlist.log $(backend_repo)/scripts/write_netlist.tcl
	FINAL_ODB=$(backend_results)/6_final.odb LAYOUT_IMAGE=$(backend_reports)/6_layout.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash -log $(backend_logs)/6_layout_image.log $(backend_dir)/layout_image.tcl
endef

final: $(stamps)/final.done
$(stamps)/final.done: $(stamps)/final.sha1 | $(stamps)/route.done
	$(final_steps)
	cp $< $@

# layout with seal ring and fill
# the kit's sealring.py hands its width to the ring's vertical side, so the
# die's height goes in as the width. Its filler.py then fills the metals, and
# fill.py the active and poly layers, which filler.py takes too long for.
define gds_steps
	$(backend_orfs) do-gds
	die=($$(sed -n 's/^DIEAREA ( 0 0 ) ( \([0-9]*\) \([0-9]*\) ) ;/\1 \2/p' $(backend_results)/6_final.def)); \
	$(klayout_kit) -r $(kit_scripts)/sealring.py -rd input=$(backend_results)/6_final.gds \
	  -rd width=$$(echo "$${die[1]} / 1000" | bc -l) -rd height=$$(echo "$${die[0]} / 1000" | bc -l) \
	  -rd output=$(backend_results)/6_final_seal.gds
	set -o pipefail; $(klayout_kit) -r $(kit_scripts)/filler.py -rd no_activ \
	  -rd output_file=$(backend_results)/6_final_metal_fill.gds $(backend_results)/6_final_seal.gds \
	  2>&1 | tee $(backend_logs)/6_metal_fill.log
	set -o pipefail; python3 $(backend_dir)/fill.py $(backend_results)/6_final_metal_fill.gds $(CHIP_GDS) \
	  2>&1 | tee $(backend_logs)/6_active_fill.log
endef

gds: $(stamps)/gds.done
$(stamps)/gds.done: $(stamps)/gds.sha1 | $(stamps)/final.done
	$(gds_steps)
	cp $< $@

# ECO
# database fixes on the routed layout (eco.tcl says which), written as the
# variant eco, which is then finished like the base
eco_results := $(BACKEND_WORK)/results/ihp-sg13g2/binturong/eco
$(eval $(call stage_stamp,eco,route,flow/eco.tcl flow/parasitics.tcl flow/extraction.tcl flow/layout_image.tcl \
  scripts/write_netlist.tcl flow/fill.py))

eco: $(stamps)/eco.done
$(stamps)/eco.done: $(stamps)/eco.sha1 | $(stamps)/route.done
	rm -rf $(eco_results)
	mkdir -p $(eco_results)
	cp $(backend_results)/5_route.odb $(backend_results)/5_route.sdc $(eco_results)/
	$(backend_orfs) NUM_CORES=$(ROUTE_CORES) FLOW_VARIANT=eco run RUN_SCRIPT=$(backend_dir)/eco.tcl RUN_LOG_NAME_STEM=5_eco
	test -f $(eco_results)/5_eco.ok
	$(MAKE) --no-print-directory BACKEND_VARIANT=eco eco-finish
	cp $< $@

.PHONY: eco-finish
eco-finish:
	$(final_steps)
	$(gds_steps)

# sign-off
# The released layout is the depth_clk tap ECO's (variant depth, eco/depth.mk)
# on the route repair's layout (variant eco). It is signed off under
# DEPTH_SIGNOFF_CONFIG, whose [frozen] table starts from the variant eco, at
# SIGNOFF_CORES_ALONE threads, and then by the project's own checks, with the
# four-state reset simulation on its final netlist. The clock report and the
# hand-off views are SIGNOFF_VARIANT's, by default the released layout. Any
# failure fails the target. SIGNOFF_ARGS = --record renews runs/signoff.csv.
DEPTH_SIGNOFF_CONFIG := signoff/binturong_depth.toml
DEPTH_SIGNOFF_OUT ?= $(backend_repo)/build/signoff/binturong-depth
SIGNOFF_CORES_ALONE ?= 14
SIGNOFF_VARIANT ?= depth
signoff_results := $(BACKEND_WORK)/results/ihp-sg13g2/binturong/$(SIGNOFF_VARIANT)
variant_results = $(BACKEND_WORK)/results/ihp-sg13g2/binturong/$(1)

# own checks of one variant's layout: variant, sign-off folder, checks
# folder, reset check arguments
define own_checks_of
	$(MAKE) --no-print-directory FINAL_ODB=$(call variant_results,$(1))/6_final.odb \
	  FLAT_NETLIST=$(call variant_results,$(1))/6_final.v \
	  FLAT_SPEF_slow=$(call variant_results,$(1))/6_final_slow.spef \
	  FLAT_SPEF_fast=$(call variant_results,$(1))/6_final_fast.spef \
	  CHIP_GDS=$(call variant_results,$(1))/binturong_chip.gds \
	  PLACED_ODB=$(backend_results)/3_place.odb SIGNOFF_IR=$(2)/ir CHECKS_WORK=$(3) \
	  RESET_X_ARGS="$(4)" own-checks
endef

# one configuration's command run: config, variant, folder, jobs
define signoff_of
	signoff run $(1) -D work=$(BACKEND_WORK) -D variant=$(2) \
	  --out $(3) -j $(4) $(SIGNOFF_ARGS) > $(3).log 2>&1
endef

signoff: $(stamps)/depth.done
	status=0; \
	mkdir -p $(dir $(DEPTH_SIGNOFF_OUT)); \
	$(call signoff_of,$(DEPTH_SIGNOFF_CONFIG),depth,$(DEPTH_SIGNOFF_OUT),$(SIGNOFF_CORES_ALONE)) || status=1; \
	cat $(DEPTH_SIGNOFF_OUT).log; \
	echo "own checks of the released layout (variant depth)"; \
	$(call own_checks_of,depth,$(DEPTH_SIGNOFF_OUT),$(backend_repo)/build/checks-depth,--netlist $(call variant_results,depth)/6_final.v) || status=1; \
	$(MAKE) --no-print-directory FINAL_ODB=$(call variant_results,depth)/6_final.odb \
	  FLAT_SPEF_slow=$(call variant_results,depth)/6_final_slow.spef \
	  FLAT_SPEF_fast=$(call variant_results,depth)/6_final_fast.spef \
	  CHECKS_WORK=$(backend_repo)/build/checks-depth \
	  CLOCK_POWER=$(DEPTH_SIGNOFF_OUT)/power/instances.tsv clock-report || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	exit $$status
