# depth_clk tap ECO (depth_clk.tcl)
# a flow variant of its own, depth, on the route repair's final database
# (variant eco), finished like that variant; it is the released layout
depth_mk_dir := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
depth_results := $(BACKEND_WORK)/results/ihp-sg13g2/binturong/depth
$(eval $(call stage_stamp,depth,eco,eco/depth_clk.tcl eco/depth.mk flow/row_blockage.tcl \
  flow/macro_diodes.tcl flow/memory_pins.tcl))

.PHONY: depth
depth: $(stamps)/depth.done
$(stamps)/depth.done: $(stamps)/depth.sha1 | $(stamps)/eco.done
	rm -rf $(depth_results)
	mkdir -p $(depth_results)
	cp $(eco_results)/6_final.odb $(depth_results)/5_depth_start.odb
	cp $(eco_results)/6_final.sdc $(depth_results)/5_depth_start.sdc
	cp $(eco_results)/6_final_slow.spef $(depth_results)/5_depth_start_slow.spef
	cp $(eco_results)/6_final_fast.spef $(depth_results)/5_depth_start_fast.spef
	$(backend_orfs) NUM_CORES=$(ROUTE_CORES) FLOW_VARIANT=depth run RUN_SCRIPT=$(depth_mk_dir)/depth_clk.tcl RUN_LOG_NAME_STEM=5_depth
	test -f $(depth_results)/5_depth.ok
	$(MAKE) --no-print-directory BACKEND_VARIANT=depth eco-finish
	cp $< $@

# layout picture of the ECO's wiring
.PHONY: depth-image
depth-image:
	mkdir -p $(CHECKS_WORK)
	DEPTH_IMAGE_ODB=$(depth_results)/6_final.odb DEPTH_IMAGE=$(CHECKS_WORK)/depth_image.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash $(depth_mk_dir)/depth_image.tcl
