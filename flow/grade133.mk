# release 2.0, the 133 MHz speed grade
# The flow runs again with SPEED_GRADE=133 in its own folder, build/flow133,
# from its own patched copy of release 1.2's sources, build/grade133, whose
# bench runs clk_core at 7.5 ns. config.mk, flow.mk and signoff.mk switch on
# SPEED_GRADE; every stage keeps its content stamp in build/flow133/stamps.
grade133_repo := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
GRADE133_WORK := $(grade133_repo)/build/flow133
grade133_src := $(grade133_repo)/build/grade133
grade133_stamps := $(GRADE133_WORK)/stamps
grade133_results := $(GRADE133_WORK)/results/ihp-sg13g2/binturong/base
grade133 = $(MAKE) --no-print-directory -f $(grade133_repo)/Makefile FLOW_WORK=$(GRADE133_WORK) SPEED_GRADE=133 \
  REV1_SRC=$(grade133_src) REV1_DESIGN_ARGS="--period clk_core=7.5"
GRADE133_SIGNOFF_CONFIG := signoff/binturong_133.toml

.PHONY: src-133 synth-133 floorplan-133 place-133 cts-133 grt-133 route-133 final-133 gds-133 early-check-133

src-133:
	+$(grade133) $(grade133_stamps)/rev1_src.done

synth-133 floorplan-133 place-133 cts-133 grt-133 route-133 final-133 gds-133: %-133:
	+$(grade133) $(grade133_stamps)/$*.done

early-check-133: place-133
	signoff run $(GRADE133_SIGNOFF_CONFIG) --early $(grade133_results)/3_place.odb --out build/signoff/early-133 \
	  -j $(SIGNOFF_CORES)
