# Project checks

FLOW_BUILD ?= build/flow/run
SYNTH_NETLIST ?= build/flow/synth.v
PLACED_DB ?= $(FLOW_BUILD)/placed.odb
CTS_DB ?= $(FLOW_BUILD)/cts.odb

CHECKS_BUILD ?= build/checks

# Four-state reset run on the RTL, or on NETLIST when it is given; RTL names a patched copy of rtl/
.PHONY: check-reset-x
check-reset-x:
	python3 -u checks/reset_x.py --build $(CHECKS_BUILD)/reset_x $(if $(NETLIST),--netlist $(NETLIST)) $(if $(RTL),--rtl $(RTL))

# Flush every chain of the scan-stitched design in Verilator, on up to CHECK_THREADS threads
SCAN_DESIGN ?= $(PLACED_DB)
CHECK_THREADS ?= 4
export CHECK_THREADS

.PHONY: check-scan-shift
check-scan-shift:
	python3 -u checks/scan_shift.py --build $(CHECKS_BUILD)/scan_shift $(SCAN_DESIGN)

# SLVT share of the placed design, else of the synthesized netlist
VT_DESIGN ?= $(firstword $(wildcard $(PLACED_DB)) $(SYNTH_NETLIST))

.PHONY: check-vt-mix
check-vt-mix:
	python3 -u checks/vt_mix.py $(VT_DESIGN)

# Idle against full-load standard-cell power from the workload's two windows
POWER_DB ?= $(PLACED_DB)

.PHONY: check-idle-power
check-idle-power:
	python3 checks/idle_power.py $(POWER_DB)

# Insertion delay and skew of each clock at the slow and the fast corner
.PHONY: check-clock-tree
check-clock-tree:
	CHECK_DB=$(CTS_DB) CHECK_CORNER=SS CHECK_SPEF=$(CTS_SPEF) openroad -no_init -no_splash -exit checks/clock_tree.tcl
	CHECK_DB=$(CTS_DB) CHECK_CORNER=FF CHECK_SPEF=$(CTS_SPEF) openroad -no_init -no_splash -exit checks/clock_tree.tcl

# Floorplan, pins, keep-outs, scan chains and layers of the placed design
.PHONY: check-floorplan
check-floorplan:
	CHECK_DB=$(PLACED_DB) openroad -no_init -no_splash -exit checks/floorplan.tcl

# Floorplan check against mutants of the placed design
.PHONY: check-floorplan-selftest
check-floorplan-selftest:
	python3 checks/selftest.py --only floorplan --floorplan-db $(PLACED_DB)

# Every check against a bad input; the idle power case needs a placed database of the design
.PHONY: check-selftest
check-selftest:
	python3 checks/selftest.py $(if $(wildcard $(POWER_DB)),--power-db $(POWER_DB))

.PHONY: checks
checks: check-reset-x check-scan-shift check-vt-mix check-idle-power check-clock-tree
