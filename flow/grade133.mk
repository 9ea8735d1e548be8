# release 2.0, the 133 MHz speed grade
# The flow runs again with SPEED_GRADE=133 in its own folder, build/flow133,
# from its own patched copy of release 1.2's sources, build/grade133, whose
# bench runs clk_core at 7.5 ns. config.mk, flow.mk and signoff.mk switch on
# SPEED_GRADE; every stage keeps its content stamp in build/flow133/stamps.
grade133_repo := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
GRADE133_WORK := $(grade133_repo)/build/flow133
grade133_src := $(grade133_repo)/build/grade133
grade133_stamps := $(GRADE133_WORK)/stamps
grade133_results := $(GRADE133_WORK)/results/ihp-sg13g2/binturong/eco
grade133_placed := $(GRADE133_WORK)/results/ihp-sg13g2/binturong/base/3_place.odb
grade133 = $(MAKE) --no-print-directory -f $(grade133_repo)/Makefile FLOW_WORK=$(GRADE133_WORK) SPEED_GRADE=133 \
  REV1_SRC=$(grade133_src) REV1_DESIGN_ARGS="--period clk_core=7.5" REV1_CASES_ARGS="--core-ps 7500" FUNC_SDC=binturong_133_func.sdc
GRADE133_SIGNOFF_CONFIG := signoff/binturong_133.toml

.PHONY: src-133 synth-133 floorplan-133 place-133 cts-133 grt-133 route-133 final-133 gds-133 eco-133 early-check-133 \
  signoff-133 grade133-signoff

src-133:
	+$(grade133) $(grade133_stamps)/rev1_src.done

synth-133 floorplan-133 place-133 cts-133 grt-133 route-133 final-133 gds-133 eco-133: %-133:
	+$(grade133) $(grade133_stamps)/$*.done

early-check-133: place-133
	signoff run $(GRADE133_SIGNOFF_CONFIG) --early $(grade133_placed) --out build/signoff/early-133 \
	  -j $(SIGNOFF_CORES)

# sign-off
# The grade's layout is the route repair's variant eco in build/flow133, as
# release 1.1's is (its port pins on Metal5), signed off alone at
# SIGNOFF_CORES_ALONE threads, then the own checks (the four-state
# reset check on the final netlist with the copy's bench, which reads ID
# 0xB1D1, and the spare groups), the clock report and the views in
# build/views-133. Any failure fails the target.
GRADE133_SIGNOFF_OUT ?= $(grade133_repo)/build/signoff/binturong-133

signoff-133:
	+$(grade133) PAD_CURRENT_ARGS="--limits signoff/binturong-133.limits.toml --sdc constraints/binturong_133_func.sdc" \
	  grade133-signoff

grade133-signoff: $(GRADE133_WORK)/stamps/eco.done
	status=0; \
	mkdir -p $(dir $(GRADE133_SIGNOFF_OUT)); \
	signoff run $(GRADE133_SIGNOFF_CONFIG) --out $(GRADE133_SIGNOFF_OUT) -j $(SIGNOFF_CORES_ALONE) $(SIGNOFF_ARGS) \
	  > $(GRADE133_SIGNOFF_OUT).log 2>&1 || status=1; \
	cat $(GRADE133_SIGNOFF_OUT).log; \
	echo "own checks of the 133 MHz speed grade's layout"; \
	$(call own_checks_of,eco,$(GRADE133_SIGNOFF_OUT),$(grade133_repo)/build/checks-133,--netlist $(grade133_results)/6_final.v --bench $(grade133_src)/tests/reset_x_tb.sv) || status=1; \
	$(MAKE) --no-print-directory FINAL_ODB=$(grade133_results)/6_final.odb \
	  FLAT_SPEF_slow=$(grade133_results)/6_final_slow.spef FLAT_SPEF_fast=$(grade133_results)/6_final_fast.spef \
	  CHECKS_WORK=$(grade133_repo)/build/checks-133 CLOCK_POWER=$(GRADE133_SIGNOFF_OUT)/power/instances.tsv \
	  clock-report || status=1; \
	$(MAKE) --no-print-directory SIGNOFF_VARIANT=eco VIEWS_OUT=$(grade133_repo)/build/views-133 views || status=1; \
	exit $$status
