checks_repo := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
checks_makefile := $(firstword $(MAKEFILE_LIST))

FLOW_RESULTS ?= $(checks_repo)/build/flow/results/ihp-sg13g2/binturong/base
PLACED_ODB ?= $(FLOW_RESULTS)/3_place.odb
FINAL_ODB ?= $(FLOW_RESULTS)/6_final.odb
CHECKS_WORK ?= $(checks_repo)/build/checks
SIGNOFF_IR ?= $(checks_repo)/build/signoff/binturong/ir
CHIP_GDS ?= $(FLOW_RESULTS)/binturong_chip.gds
CHIP_TOP ?= binturong_chip
# layouts written by tests/cases/make_layout_cases.py at run time
LAYOUT_CASES ?= $(CHECKS_WORK)/layout_cases

# flat timing inputs, one SPEF per corner. With FLAT_PLACED set to a
# database, that database is timed with parasitics estimated from placement.
FLAT_NETLIST ?= $(FLOW_RESULTS)/6_final.v
FLAT_SPEF_slow ?= $(FLOW_RESULTS)/6_final_slow.spef
FLAT_SPEF_fast ?= $(FLOW_RESULTS)/6_final_fast.spef
FLAT_PLACED ?=
FLAT_TREE ?= 0

own_checks := reset-x-check scan-shift-check pad-order-check utilization-check pad-current-check flat-timing-slow flat-timing-fast \
  antenna-strict-check topmetal2-space-check \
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

.PHONY: antenna-strict-check topmetal2-space-check layout-check-cases

# antenna rules with a diffusion counted from the layer that joins it, gates
# named from the final database; the full chip takes over half an hour
antenna-strict-check:
	python3 $(checks_repo)/scripts/check_antenna_strict.py $(CHIP_GDS) --top $(CHIP_TOP) --database $(FINAL_ODB) \
	  --work $(CHECKS_WORK)/antenna_strict

topmetal2-space-check:
	python3 $(checks_repo)/scripts/check_topmetal2_space.py $(CHIP_GDS) --top $(CHIP_TOP) --work $(CHECKS_WORK)/topmetal2_space

# Generated layouts, each with the verdict it must get: check:case:verdict.
# A FAIL counts only as a verdict on markers, never as a check that could not
# run. The kit's own deck runs on two of them to show what the strict deck adds.
layout_cases := strict:antenna_over:FAIL strict:antenna_standing:PASS strict:antenna_diode_metal1:PASS \
  strict:antenna_diode_metal3:FAIL kit:antenna_over:FAIL kit:antenna_diode_metal3:PASS \
  topmetal2:topmetal2_close:FAIL topmetal2:topmetal2_narrow:FAIL topmetal2:topmetal2_spaced:PASS \
  topmetal2:topmetal2_short:PASS

layout-check-cases:
	python3 $(checks_repo)/tests/cases/make_layout_cases.py --out $(LAYOUT_CASES)
	@failed=""; \
	for entry in $(layout_cases); do \
	  check=$${entry%%:*}; name=$${entry#*:}; name=$${name%:*}; expected=$${entry##*:}; \
	  case $$check in \
	    strict) command="check_antenna_strict.py" ;; \
	    kit) command="check_antenna_strict.py --kit-deck" ;; \
	    topmetal2) command="check_topmetal2_space.py" ;; \
	  esac; \
	  output=$(LAYOUT_CASES)/$$check-$$name.txt; \
	  python3 $(checks_repo)/scripts/$$command $(LAYOUT_CASES)/$$name.gds --top $$name \
	    --work $(LAYOUT_CASES)/$$check-$$name > $$output 2>&1; \
	  status=$$?; verdict=$$(tail -n 1 $$output); \
	  if [ $$status -eq 0 ] && echo "$$verdict" | grep -Eq '^[a-z0-9-]+ PASS '; then got=PASS; \
	  elif [ $$status -eq 1 ] && echo "$$verdict" | grep -Eq '^[a-z0-9-]+ FAIL [0-9]+ .*markers'; then got=FAIL; \
	  else got="no verdict"; fi; \
	  echo "$$check $$name: $$got, expected $$expected ($$verdict)"; \
	  [ "$$got" = "$$expected" ] || failed="$$failed $$check:$$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "layout check cases FAIL:$$failed"; exit 1; fi; \
	echo "layout check cases PASS"
