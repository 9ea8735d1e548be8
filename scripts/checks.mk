checks_repo := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
checks_makefile := $(firstword $(MAKEFILE_LIST))

FLOW_RESULTS ?= $(checks_repo)/build/flow/results/ihp-sg13g2/binturong/base
PLACED_ODB ?= $(FLOW_RESULTS)/3_place.odb
FINAL_ODB ?= $(FLOW_RESULTS)/6_final.odb
CHECKS_WORK ?= $(checks_repo)/build/checks
SIGNOFF_IR ?= $(checks_repo)/build/signoff/binturong/ir

# flat timing inputs, one SPEF per corner. With FLAT_PLACED set to a
# database, that database is timed with parasitics estimated from placement.
FLAT_NETLIST ?= $(FLOW_RESULTS)/6_final.v
FLAT_SPEF_slow ?= $(FLOW_RESULTS)/6_final_slow.spef
FLAT_SPEF_fast ?= $(FLOW_RESULTS)/6_final_fast.spef
FLAT_PLACED ?=
FLAT_TREE ?= 0

own_checks := reset-x-check scan-shift-check pad-order-check utilization-check pad-current-check flat-timing-slow flat-timing-fast \
  $(if $(filter 133,$(SPEED_GRADE)),spares-check)

.PHONY: own-checks flat-timing clock-report clock-image spares-check $(own_checks)

# every check runs, and any failure fails the whole
own-checks:
	@failed=""; \
	for check in $(own_checks); do \
	  $(MAKE) --no-print-directory -f $(checks_makefile) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks FAIL:$$failed"; exit 1; fi; \
	echo "own checks PASS"

# the RTL by default; RESET_X_ARGS can name another RTL folder, bench or a netlist
RESET_X_ARGS ?=
reset-x-check:
	python3 $(checks_repo)/scripts/check_reset_x.py $(RESET_X_ARGS) --out $(CHECKS_WORK)/reset_x

# scan shift through every chain of the routed netlist
scan-shift-check:
	python3 $(checks_repo)/scripts/scan_shift_sim.py $(FLAT_NETLIST) --folder $(CHECKS_WORK)/scan_shift

pad-order-check:
	python3 $(checks_repo)/scripts/check_pad_order.py $(FINAL_ODB)

utilization-check: $(PLACED_ODB)
	python3 $(checks_repo)/scripts/check_utilization.py $(PLACED_ODB)

# the speed grade gives its own limits and functional constraints
PAD_CURRENT_ARGS ?=
pad-current-check:
	python3 $(checks_repo)/scripts/check_pad_current.py $(SIGNOFF_IR) --database $(FINAL_ODB) $(PAD_CURRENT_ARGS)

spares-check:
	python3 $(checks_repo)/scripts/check_spares.py $(FINAL_ODB)

flat-timing: flat-timing-slow flat-timing-fast

flat-timing-slow flat-timing-fast: flat-timing-%:
	mkdir -p $(CHECKS_WORK)/flat_timing
	FLAT_CORNER=$* FLAT_NETLIST=$(FLAT_NETLIST) FLAT_SPEF=$(FLAT_SPEF_$*) FLAT_PLACED=$(FLAT_PLACED) FLAT_TREE=$(FLAT_TREE) \
	  FLAT_REPORTS=$(CHECKS_WORK)/flat_timing/$* \
	  $(if $(FLAT_PLACED),openroad -threads 4,sta) -no_init -no_splash -exit $(checks_repo)/scripts/flat_timing.tcl

# clock network and hold cells of the final layout, with sign-off's power of
# each instance on the workload
CLOCK_POWER ?= $(checks_repo)/build/signoff/binturong/power/instances.tsv

clock-report: clock-report-slow clock-report-fast

clock-report-slow clock-report-fast: clock-report-%:
	CLOCK_CORNER=$* CLOCK_ODB=$(FINAL_ODB) CLOCK_SPEF_SLOW=$(FLAT_SPEF_slow) CLOCK_SPEF_FAST=$(FLAT_SPEF_fast) \
	  CLOCK_POWER=$(CLOCK_POWER) CLOCK_REPORTS=$(CHECKS_WORK)/clock_report/$* \
	  openroad -exit -no_init -no_splash -threads 1 $(checks_repo)/scripts/clock_report.tcl

# layout picture of the final layout's clock network
clock-image:
	mkdir -p $(CHECKS_WORK)
	CLOCK_IMAGE_ODB=$(FINAL_ODB) CLOCK_IMAGE=$(CHECKS_WORK)/clock_image.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash $(checks_repo)/scripts/clock_image.tcl
