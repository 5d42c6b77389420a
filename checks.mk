# Project checks

FLOW_BUILD ?= build/flow/run
SYNTH_NETLIST ?= build/flow/synth.v
PLACED_DB ?= $(FLOW_BUILD)/placed.odb
CTS_DB ?= $(FLOW_BUILD)/cts.odb
FINAL_DB ?= build/final/trenchet_beq.odb
FINAL_NETLIST ?= build/final/trenchet_beq.v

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

# Idle against full-load standard-cell power from the workload's two windows, on the final database
# once it exists, else on the placed one
POWER_DB ?= $(firstword $(wildcard $(FINAL_DB)) $(PLACED_DB))

.PHONY: check-idle-power
check-idle-power:
	python3 -u checks/idle_power.py $(POWER_DB) --build $(CHECKS_BUILD)/idle_power

# Insertion delay and skew of each clock at each corner of CLOCK_CORNERS, on the final database once it
# exists, else on the clock tree stage's. Without CLOCK_SPEF the parasitics are placement estimates. A %
# in CLOCK_SPEF stands for the corner's name in lower case, so that each corner reads its own file, and
# the check fails on a file that leaves a driven net without parasitics. Every corner runs even when
# one fails.
CLOCK_DB ?= $(firstword $(wildcard $(FINAL_DB)) $(CTS_DB))
CLOCK_SPEF ?=
CLOCK_CORNERS ?= SS TT FF

.PHONY: check-clock-tree
check-clock-tree:
	status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  spef='$(CLOCK_SPEF)'; spef=$${spef//'%'/$${corner,,}}; \
	  CHECK_DB=$(CLOCK_DB) CHECK_CORNER=$$corner CHECK_SPEF=$$spef \
	    openroad -threads $(CHECK_THREADS) -no_init -no_splash -exit checks/clock_tree.tcl || status=1; \
	done; \
	exit $$status

# Hand-off views of one corner around an empty top, against the block's own port timing
VIEWS_CORNER ?= ss

.PHONY: check-views
check-views:
	CHECK_VIEWS=$(FLOW_VIEWS) CHECK_CORNER=$(VIEWS_CORNER) CHECK_BUILD=$(CHECKS_BUILD)/views \
	  CHECK_REFERENCE=$(FLOW_BUILD)/views_func_$(VIEWS_CORNER)/port_timing.txt \
	  openroad -threads $(CHECK_THREADS) -no_init -no_splash -exit checks/view_timing.tcl

# Floorplan, pins, keep-outs, scan chains and layers of the placed design
.PHONY: check-floorplan
check-floorplan:
	CHECK_DB=$(PLACED_DB) openroad -no_init -no_splash -exit checks/floorplan.tcl

# Floorplan check against mutants of the placed design
.PHONY: check-floorplan-selftest
check-floorplan-selftest:
	python3 checks/selftest.py --only floorplan --floorplan-db $(PLACED_DB)

# Every check against a bad input; the real design's cases need its databases
# SELFTEST_ONLY can name floorplan, clock-tree, idle-power or views.
SELFTEST_ONLY ?=

.PHONY: check-selftest
check-selftest:
	python3 -u checks/selftest.py $(if $(SELFTEST_ONLY),--only $(SELFTEST_ONLY)) \
	  $(if $(wildcard $(POWER_DB)),--power-db $(POWER_DB)) $(if $(wildcard $(CLOCK_DB)),--clock-db $(CLOCK_DB)) \
	  $(if $(and $(filter $(FINAL_DB),$(CLOCK_DB)),$(wildcard $(FLOW_VIEWS)/trenchet_beq_ss.spef)),--clock-spef $(FLOW_VIEWS)/trenchet_beq_ss.spef) \
	  $(if $(wildcard $(FLOW_VIEWS)/trenchet_beq_ss.lib),--views $(FLOW_VIEWS) --views-build $(FLOW_BUILD))

# Cells, Vt mix and standard-cell power of both workload windows by unit, on the final database
# UNIT_VCD can give replay dumps as load=FILE or idle=FILE in place of replaying those windows.
UNIT_VCD ?=

.PHONY: report-units
report-units:
	python3 -u checks/unit_report.py $(FINAL_DB) --build $(CHECKS_BUILD)/unit_report $(addprefix --vcd ,$(UNIT_VCD))

.PHONY: checks
checks: check-reset-x check-scan-shift check-vt-mix check-idle-power check-clock-tree

# The project's own checks of the final design
FINAL_CHECKS := floorplan scan-shift reset-x vt-mix idle-power clock-tree

.PHONY: final-checks $(addprefix final-check-,$(FINAL_CHECKS))
final-checks: $(addprefix final-check-,$(FINAL_CHECKS))

final-check-floorplan:
	$(MAKE) check-floorplan PLACED_DB=$(FINAL_DB)

final-check-scan-shift:
	$(MAKE) check-scan-shift SCAN_DESIGN=$(FINAL_DB)

final-check-reset-x:
	$(MAKE) check-reset-x NETLIST=$(FINAL_NETLIST)

final-check-vt-mix:
	$(MAKE) check-vt-mix VT_DESIGN=$(FINAL_DB)

final-check-idle-power:
	$(MAKE) check-idle-power POWER_DB=$(FINAL_DB)

# The final design's clock tree is timed on sign-off's extraction of it, which `make views` copies. The
# check builds nothing: a missing file fails it, and so does one of an older database, whose nets
# no longer match.
final-check-clock-tree:
	$(MAKE) check-clock-tree CLOCK_DB=$(FINAL_DB) CLOCK_SPEF=$(FLOW_VIEWS)/trenchet_beq_%.spef
