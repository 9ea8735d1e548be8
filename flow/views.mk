views_dir := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
views_repo := $(abspath $(views_dir)/..)

# views for the board and package teams
# built from the signed layout, by default the results of SIGNOFF_VARIANT.
# Each input can be given on its own, for instance to build from a copy.
VIEWS_RESULTS ?= $(signoff_results)
VIEWS_OUT ?= $(views_repo)/build/views
VIEWS_ODB ?= $(VIEWS_RESULTS)/6_final.odb
VIEWS_GDS ?= $(VIEWS_RESULTS)/binturong_chip.gds
VIEWS_NETLIST ?= $(VIEWS_RESULTS)/6_final.v
VIEWS_SPEF_slow ?= $(VIEWS_RESULTS)/6_final_slow.spef
VIEWS_SPEF_fast ?= $(VIEWS_RESULTS)/6_final_fast.spef
VIEWS_SPEF_typical ?= $(VIEWS_RESULTS)/6_final.spef

# largest difference in ns between a model figure and flat timing
VIEWS_TOLERANCE ?= 0.010
views_corners := slow typical fast
views_openroad = openroad -no_init -no_splash -exit -threads 1
views_sta = sta -no_init -no_splash -exit

.PHONY: views views-timing pad-table

views_files := binturong_chip.gds binturong_chip.lef binturong_chip.v binturong_chip_physical.v \
  $(foreach corner,$(views_corners),binturong_chip_$(corner).lib) \
  binturong_chip_slow.spef binturong_chip_fast.spef \
  $(or $(FUNC_SDC),binturong_func.sdc) binturong_func_common.sdc binturong_shift.sdc binturong_common.sdc

views: $(addprefix $(VIEWS_OUT)/,$(views_files)) views-timing
	@cd $(VIEWS_OUT) && ls -l $(views_files)

# layout with seal ring and fill, as sign-off reads it
$(VIEWS_OUT)/binturong_chip.gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@

# abstract and netlists
$(VIEWS_OUT)/binturong_chip.lef $(VIEWS_OUT)/binturong_chip.v $(VIEWS_OUT)/binturong_chip_physical.v &: \
    $(VIEWS_ODB) $(views_dir)/views.tcl
	@mkdir -p $(VIEWS_OUT)
	VIEWS_OUT=$(VIEWS_OUT) VIEWS_ODB=$(VIEWS_ODB) $(views_openroad) $(views_dir)/views.tcl \
	  || { rm -f $(VIEWS_OUT)/binturong_chip.lef $(VIEWS_OUT)/binturong_chip.v $(VIEWS_OUT)/binturong_chip_physical.v; exit 1; }

# timing models, one corner to a session, and each against flat timing of
# the same corner
define views_corner
$(VIEWS_OUT)/binturong_chip_$(1).lib: $(VIEWS_ODB) $(VIEWS_SPEF_$(1)) $(views_dir)/views_timing.tcl \
    $(wildcard $(views_repo)/constraints/*.sdc)
	@mkdir -p $(VIEWS_OUT)/check
	VIEWS_STEP=model VIEWS_CORNER=$(1) VIEWS_OUT=$(VIEWS_OUT) VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_SPEF_$(1)) \
	  $(views_openroad) -log $(VIEWS_OUT)/check/model_$(1).log $(views_dir)/views_timing.tcl || { rm -f $$@; exit 1; }

$(VIEWS_OUT)/check/flat_$(1).txt: $(VIEWS_NETLIST) $(VIEWS_SPEF_$(1)) $(views_dir)/views_timing.tcl \
    $(wildcard $(views_repo)/constraints/*.sdc)
	@mkdir -p $(VIEWS_OUT)/check
	VIEWS_STEP=flat VIEWS_CORNER=$(1) VIEWS_OUT=$(VIEWS_OUT) VIEWS_NETLIST=$(VIEWS_NETLIST) VIEWS_SPEF=$(VIEWS_SPEF_$(1)) \
	  $(views_sta) $(views_dir)/views_timing.tcl > $(VIEWS_OUT)/check/flat_$(1).log 2>&1 \
	  || { tail -n 5 $(VIEWS_OUT)/check/flat_$(1).log; rm -f $$@; exit 1; }

$(VIEWS_OUT)/check/compare_$(1).txt: $(VIEWS_OUT)/binturong_chip_$(1).lib $(VIEWS_OUT)/check/flat_$(1).txt
	VIEWS_STEP=compare VIEWS_CORNER=$(1) VIEWS_OUT=$(VIEWS_OUT) VIEWS_TOLERANCE=$(VIEWS_TOLERANCE) \
	  $(views_sta) $(views_dir)/views_timing.tcl || { rm -f $$@; exit 1; }
endef
$(foreach corner,$(views_corners),$(eval $(call views_corner,$(corner))))

views-timing: $(foreach corner,$(views_corners),$(VIEWS_OUT)/check/compare_$(corner).txt)

# parasitics and constraints as the models were made with
$(VIEWS_OUT)/binturong_chip_slow.spef: $(VIEWS_SPEF_slow)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_OUT)/binturong_chip_fast.spef: $(VIEWS_SPEF_fast)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_OUT)/%.sdc: $(views_repo)/constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# pad table
# VIEWS_COMMIT names the commit of the layout in the table's note
VIEWS_COMMIT ?=
pad-table: $(VIEWS_ODB)
	python3 $(views_repo)/scripts/write_pad_table.py $(VIEWS_ODB) $(views_repo)/doc/pad_table.rst \
	  $(if $(VIEWS_COMMIT),--commit $(VIEWS_COMMIT))
	python3 $(views_repo)/scripts/check_pad_order.py $(VIEWS_ODB)
