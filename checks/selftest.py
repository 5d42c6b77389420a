#!/usr/bin/env python3
# Checks against bad inputs

import argparse
import concurrent.futures
import os
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

PORTS = """module trenchet_beq (
  input core_clk, input core_rst_n, input fab_clk, input fab_rst_n,
  input smp_valid, input [63:0] smp_data,
  output sym_valid, output [39:0] sym_data, output [7:0] sym_onu,
  input ctl_in_valid, input ctl_in_last, input [31:0] ctl_in_data, output ctl_in_ready,
  output ctl_out_valid, output ctl_out_last, output [31:0] ctl_out_data, input ctl_out_ready,
  input scan_en, input scan_mode, input [16:0] scan_in, output [16:0] scan_out);
"""


def reset_design(symbol_reset):
    # Answer each one-word request with two words; the bad design gives the symbol valid flop no reset
    hold = "core_rst_n ? valid_q : 1'b0" if symbol_reset else "valid_q"
    return PORTS + f"""  reg valid_q;
  reg [1:0] pending;
  always @(posedge core_clk) valid_q <= {hold};
  always @(posedge fab_clk)
    if (!fab_rst_n) pending <= 2'd0;
    else if (ctl_out_valid && ctl_out_ready) pending <= pending - 2'd1;
    else if (ctl_in_valid && ctl_in_ready && ctl_in_last && ctl_in_data[31:28] == 4'h3) pending <= 2'd2;
  assign sym_valid = valid_q;
  assign sym_data = 40'h0;
  assign sym_onu = 8'h0;
  assign ctl_in_ready = fab_rst_n & core_rst_n & (pending == 2'd0);
  assign ctl_out_valid = pending != 2'd0;
  assign ctl_out_last = pending == 2'd1;
  assign ctl_out_data = 32'h0;
  assign scan_out = 17'h0;
endmodule
"""


def scan_design(fault=None):
    # Three QN-only scan flops a chain, with one fault: a scan enable tied off, a chain cut, or two
    # chains crossed over to each other's output port
    lines = [PORTS]
    for chain in range(17):
        clock = "fab_clk" if chain == 16 else "core_clk"
        previous = f"scan_in[{chain}]"
        for stage in range(3):
            enable = "1'b0" if fault == "enable_off" and chain == 5 and stage == 1 else "scan_en"
            scan_input = "1'b0" if fault == "cut" and chain == 5 and stage == 2 else previous
            lines.append(f"  wire q_{chain}_{stage};")
            lines.append(f"  SDFHx1_ASAP7_75t_R flop_{chain}_{stage} (.CLK({clock}), .D(1'b0), .SE({enable}), "
                         f".SI({scan_input}), .QN(q_{chain}_{stage}));")
            previous = f"q_{chain}_{stage}"
        port = {3: 4, 4: 3}.get(chain, chain) if fault == "crossed" else chain
        lines.append(f"  BUFx2_ASAP7_75t_R out_{chain} (.A({previous}), .Y(scan_out[{port}]));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def vt_design(slvt_cells):
    lines = [PORTS]
    for index in range(10):
        flavour = "SL" if index < slvt_cells else "R"
        lines.append(f"  INVx1_ASAP7_75t_{flavour} inverter_{index} (.A(smp_data[{index}]), .Y(sym_data[{index}]));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def clock_design(balanced, tree=True):
    # Four clock buffers in series ahead of one flop; the balanced design puts both flops behind them.
    # Each clock has a path from one of its flops to another, so that its setup skew is reported.
    direct = "clock_3" if balanced else "core_clk"
    if not tree:
        return PORTS + """  DFFHQNx1_ASAP7_75t_R early (.CLK(core_clk), .D(smp_data[0]), .QN(sym_data[0]));
endmodule
"""
    return PORTS + f"""  wire clock_0, clock_1, clock_2, clock_3, fab_clock;
  BUFx2_ASAP7_75t_R clkbuf_0 (.A(core_clk), .Y(clock_0));
  BUFx2_ASAP7_75t_R clkbuf_1 (.A(clock_0), .Y(clock_1));
  BUFx2_ASAP7_75t_R clkbuf_2 (.A(clock_1), .Y(clock_2));
  BUFx2_ASAP7_75t_R clkbuf_3 (.A(clock_2), .Y(clock_3));
  BUFx2_ASAP7_75t_R clkbuf_fab (.A(fab_clk), .Y(fab_clock));
  DFFHQNx1_ASAP7_75t_R early (.CLK({direct}), .D(smp_data[0]), .QN(sym_data[0]));
  DFFHQNx1_ASAP7_75t_R late (.CLK(clock_3), .D(sym_data[0]), .QN(sym_data[1]));
  DFFHQNx1_ASAP7_75t_R fabric (.CLK(fab_clock), .D(ctl_in_data[0]), .QN(ctl_out_data[0]));
  DFFHQNx1_ASAP7_75t_R fabric_next (.CLK(fab_clock), .D(ctl_out_data[0]), .QN(ctl_out_data[1]));
endmodule
"""


CLOCK_SDC = """create_clock -name core_clk -period 888 [get_ports core_clk]
create_clock -name fab_clk -period 2000 [get_ports fab_clk]
"""

PLACE_TCL = """read_lef {platform}/lef/asap7_tech_1x_201209.lef
read_lef {platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef
source {root}/checks/views.tcl
read_asap7_views TT
read_verilog {netlist}
link_design trenchet_beq
initialize_floorplan -die_area {{0 0 40 40}} -core_area {{2 2 38 38}} -site asap7sc7p5t
source {platform}/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
set x 2.16
foreach inst [[ord::get_db_block] getInsts] {{
  $inst setLocation [expr {{int($x * 1000)}}] 2160
  $inst setPlacementStatus PLACED
  set x [expr {{$x + 3.24}}]
}}
write_db {database}
"""


# Floorplan mutants of the placed database: mutation, what it does, message the check must print
FLOORPLAN_MUTANTS = [
    ("macro_r90", "a tap-store macro turned R90", "has orientation R90"),
    ("macro_lowered", "the training memory 1 um below the north edge", "below the north edge"),
    ("stack_split", "the lower RLS register file 2 um down", "is not stacked under"),
    ("channel_narrow", "the east macro 3 um west", "outside 10 to 12 um"),
    ("macro_overlap", "the east macro 20 um west", " overlaps "),
    ("macro_extra", "a ninth macro", "2 instances of fakeram7_128x64"),
    ("macro_pins_west", "the west macro with its pins on the core edge", "pins face west"),
    ("cell_in_halo", "an inverter 1 um under the training memory", "um halo of"),
    ("blockage_removed", "the first channel mouth without its blockage", "no soft blockage covers the mouth"),
    ("unplaced", "an unplaced inverter", "instances not placed"),
    ("utilization_high", "6% of the core added in cells", "utilization"),
    ("die_wider", "the die 1 um wider", "die margin on the east side"),
    ("die_narrow", "the die 10% narrower", "die aspect ratio"),
    ("pin_north", "smp_data[5] on the north edge", "smp_data[5] has a pin on the north edge"),
    ("pin_m8", "the sym_valid pin on M8", "sym_valid has a pin on M8"),
    ("scan_pin_moved", "scan_in[3] a quarter of the core east", "scan_in[3] at x"),
    ("chain_broken", "chain 3 cut after its first flop", "chain 3 breaks after"),
    ("chain_sync_first", "chain 0 ending on a sync_first flop", "chain 0 ends on synchronizer first stage"),
    ("chain_unbalanced", "a flop moved from chain 0 to chain 1", "core chain lengths differ"),
    ("chain_wrong_clock", "a chain 2 flop clocked from fab_clk", "chain 2 holds flops not clocked from core_clk"),
    ("scan_enable_off", "a scan flop with SE off scan_en", "SE off the scan_en net"),
    ("plain_flop", "a flop without a scan input", "flops without a scan input"),
    ("wire_m8", "a sym_valid wire on M8", "wires above M7"),
    ("routing_layer_m8", "M8 stored as the top routing layer", "database gives M8"),
    ("strap_removed", "the VDD straps on M8 removed", "VDD has no straps on M8"),
    ("supply_pins_removed", "the VSS pins removed", "VSS has no pins on M9"),
]

# Flow settings added to a copy of flow/: files, what they do, message the check must print
FLOORPLAN_FLOWS = [
    ({"route.tcl": "set_routing_layers -signal M2-M8 -clock M4-M7\n"}, "signals routed up to M8",
     "gives M8 as the top routing layer"),
    ({"route.tcl": "set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)\n",
      "route.mk": "export MIN_ROUTING_LAYER = M2\nexport MAX_ROUTING_LAYER ?= M9\n"},
     "M9 as the top routing layer through a Make variable", "gives M9 as the top routing layer"),
    ({"route_global.tcl": "global_route -allow_congestion\n", "route_detail.tcl": "detailed_route\n",
      "eco.tcl": "global_route -end_incremental\n", "eco_route.tcl": "detailed_route\n"},
     "routing stages with no top layer set", "sets no top routing layer"),
]


# Clock tree mutants of the real database: mutation, what it does, message the check must print
CLOCK_MUTANTS = [
    ("flop_open", "a flop's clock pin disconnected", "clock pins get no clock"),
    ("sram_open", "an SRAM clock pin disconnected", "clock pins get no clock"),
    ("buffer_removed", "a leaf clock buffer removed", "clock pins get no clock"),
    ("flop_on_port", "a flop moved onto the core_clk port net", "hang on a clock port's net"),
]

CLOCK_MUTANT_TCL = """read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Take the first flop, SRAM or leaf clock buffer in the database's own order
proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK clk rclk}} {
      return $iterm
    }
  }
  return ""
}

proc first_flop {block} {
  foreach inst [$block getInsts] {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && [clock_pin $inst] ne ""} {
      return $inst
    }
  }
  error "no flop"
}

set mutation $::env(MUTATION)
if {$mutation eq "flop_open"} {
  set inst [first_flop $block]
  puts "disconnecting [$inst getName]"
  [clock_pin $inst] disconnect
} elseif {$mutation eq "sram_open"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      break
    }
  }
  puts "disconnecting [$inst getName]"
  [clock_pin $inst] disconnect
} elseif {$mutation eq "buffer_removed"} {
  set found ""
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]]} {
          set found $inst
        }
      }
    }
    if {$found ne ""} {
      break
    }
  }
  if {$found eq ""} {
    error "no clock buffer drives a flop"
  }
  puts "removing [$found getName]"
  odb::dbInst_destroy $found
} elseif {$mutation eq "flop_on_port"} {
  set inst [first_flop $block]
  set iterm [clock_pin $inst]
  puts "moving [$inst getName] onto core_clk"
  $iterm disconnect
  $iterm connect [$block findNet core_clk]
} else {
  error "unknown mutation $mutation"
}
write_db $::env(MUTANT_DB)
"""


def run(command, log, env=None):
    result = subprocess.run([str(part) for part in command], capture_output=True, text=True, cwd=ROOT,
                            env={**os.environ, **(env or {})})
    log.write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.startswith(("check-", "report-units"))]
    return result.returncode, lines


def placed_database(build, name, netlist_text):
    netlist = build / f"{name}.v"
    netlist.write_text(netlist_text)
    database = build / f"{name}.odb"
    script = build / f"{name}_place.tcl"
    script.write_text(PLACE_TCL.format(platform=PLATFORM, root=ROOT, netlist=netlist, database=database))
    code, _ = run(["openroad", "-no_init", "-no_splash", "-exit", script], build / f"{name}_place.log")
    if code != 0 or not database.is_file():
        print(f"selftest: could not place {name}, see {build / f'{name}_place.log'}")
        return None
    return database


def floorplan_cases(build, database):
    # The good database sets the baseline, and each mutant must add a failure of its own. A run that
    # hangs is cut off after ten minutes and counts as a wrong case.
    check = ["timeout", "600", "openroad", "-no_init", "-no_splash", "-exit", ROOT / "checks" / "floorplan.tcl"]
    mutate = ["timeout", "600", "openroad", "-no_init", "-no_splash", "-exit", ROOT / "checks" / "floorplan_selftest.tcl"]
    wrong = 0
    print(f"selftest: floorplan, placed database {database}: running")
    code, lines = run(check, build / "floorplan_good.log", {"CHECK_DB": str(database)})
    baseline = {line for line in lines if ": FAIL" in line}
    if code == 0 and lines and lines[-1].startswith("check-floorplan: PASS"):
        print(f"selftest: floorplan, placed database: PASS as expected ({lines[-1]})")
    else:
        wrong += 1
        print(f"selftest: floorplan, placed database: FAIL, expected PASS, see {build / 'floorplan_good.log'}")
        for line in sorted(baseline)[:10]:
            print(f"selftest:   {line}")

    # Each case: name, environment, message
    cases = [("missing database", {"CHECK_DB": str(build / "missing.odb")}, "not found")]
    for mutation, what, message in FLOORPLAN_MUTANTS:
        cases.append((what, {"MUTATION": mutation}, message))
    for number, (files, what, message) in enumerate(FLOORPLAN_FLOWS):
        flow = build / f"floorplan_flow_{number}"
        flow.mkdir(exist_ok=True)
        for source in list((ROOT / "flow").glob("*.tcl")) + list((ROOT / "flow").glob("*.mk")):
            (flow / source.name).write_text(source.read_text())
        for name, text in files.items():
            (flow / name).write_text(text)
        cases.append((what, {"CHECK_DB": str(database), "CHECK_FLOW": str(flow)}, message))

    # The cases run side by side, each on its own mutant and log, and report in their own order.
    def one_case(number, what, env, message):
        name = f"floorplan, {what}"
        log = build / f"floorplan_{number}.log"
        out = [f"selftest: {name}: running"]
        mutant = None
        if "MUTATION" in env:
            mutant = build / f"floorplan_{env['MUTATION']}.odb"
            made, _ = run(mutate, log.with_suffix(".mutant.log"),
                          {"CHECK_DB": str(database), "MUTANT_DB": str(mutant), **env})
            if made != 0 or not mutant.is_file():
                return [f"selftest: {name}: NOT RUN, the mutant could not be made, see {log.with_suffix('.mutant.log')}"], 1
            env = {"CHECK_DB": str(mutant)}
        code, lines = run(check, log, env)
        if mutant:
            mutant.unlink()
        found = [line for line in lines if ": FAIL" in line and message in line and line not in baseline]
        if code != 0 and lines and lines[-1].startswith("check-floorplan: FAIL") and found:
            out.append(f"selftest: {name}: FAIL as expected ({found[0]})")
            return out, 0
        shown = lines[-1] if lines else "no output"
        out.append(f"selftest: {name}: no new failure matching '{message}' ({shown}), see {log}")
        return out, 1

    jobs = max(1, int(os.environ.get("SELFTEST_JOBS", "4")))
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(one_case, number, *case) for number, case in enumerate(cases)]
        for future in futures:
            out, miss = future.result()
            print("\n".join(out), flush=True)
            wrong += miss
    return len(cases) + 1, wrong


def check_cases(build):
    # Write the inputs
    (build / "reset_good.v").write_text(reset_design(symbol_reset=True))
    (build / "reset_bad.v").write_text(reset_design(symbol_reset=False))
    for fault in (None, "enable_off", "cut", "crossed"):
        (build / f"scan_{fault or 'good'}.v").write_text(scan_design(fault))
    (build / "unreadable.odb").write_text("not a database\n")
    (build / "vt_good.v").write_text(vt_design(slvt_cells=2))
    (build / "vt_bad.v").write_text(vt_design(slvt_cells=3))

    # Each case: name, expected outcome, command, environment
    python = sys.executable
    return [
        ("reset-x, symbol valid with reset", "PASS",
         [python, ROOT / "checks" / "reset_x.py", "--netlist", build / "reset_good.v", "--build", build / "reset_good"],
         None),
        ("reset-x, symbol valid without reset", "FAIL",
         [python, ROOT / "checks" / "reset_x.py", "--netlist", build / "reset_bad.v", "--build", build / "reset_x"], None),
        ("scan-shift, 17 good chains", "PASS",
         [python, ROOT / "checks" / "scan_shift.py", build / "scan_good.v", "--build", build / "scan_good"], None),
        ("scan-shift, a flop with its scan enable tied off", "FAIL",
         [python, ROOT / "checks" / "scan_shift.py", build / "scan_enable_off.v", "--build", build / "scan_bad"], None),
        ("scan-shift, chain 5 cut before its last flop", "FAIL",
         [python, ROOT / "checks" / "scan_shift.py", build / "scan_cut.v", "--build", build / "scan_cut"], None),
        ("scan-shift, chains 3 and 4 on each other's output port", "FAIL",
         [python, ROOT / "checks" / "scan_shift.py", build / "scan_crossed.v", "--build", build / "scan_crossed"], None),
        ("scan-shift, missing database", "FAIL",
         [python, ROOT / "checks" / "scan_shift.py", build / "missing.odb", "--build", build / "scan_missing"], None),
        ("vt-mix, 20% SLVT", "PASS", [python, ROOT / "checks" / "vt_mix.py", build / "vt_good.v"], None),
        ("vt-mix, 30% SLVT", "FAIL", [python, ROOT / "checks" / "vt_mix.py", build / "vt_bad.v"], None),
        ("vt-mix, missing database", "FAIL", [python, ROOT / "checks" / "vt_mix.py", build / "missing.odb"], None),
        ("vt-mix, unreadable database", "FAIL", [python, ROOT / "checks" / "vt_mix.py", build / "unreadable.odb"], None),
        ("report-units, missing database", "FAIL",
         [python, ROOT / "checks" / "unit_report.py", build / "missing.odb", "--build", build / "units_missing"], None,
         "is not an .odb database"),
        ("report-units, missing idle dump", "FAIL",
         [python, ROOT / "checks" / "unit_report.py", build / "missing.odb", "--build", build / "units_missing",
          "--vcd", f"idle={build / 'missing_idle.vcd'}"], None, "missing_idle.vcd not found"),
    ]


def cut_spef(spef, cut):
    # Keep the header, the name map and the first half of the nets, ending on a whole net, so that the
    # file still reads and leaves the other half of the nets without parasitics
    lines = spef.read_text().splitlines(keepends=True)
    starts = [number for number, line in enumerate(lines) if line.startswith("*D_NET")]
    if len(starts) < 2:
        return None
    cut.write_text("".join(lines[:starts[len(starts) // 2]]))
    return cut


def clock_tree_cases(build, clock_db, clock_spef=None):
    # Small trees first, then mutants of the real database, each of which must fail for its own reason
    (build / "clock.sdc").write_text(CLOCK_SDC)
    print("selftest: placing two small clock trees")
    clock_good = placed_database(build, "clock_good", clock_design(balanced=True))
    clock_none = placed_database(build, "clock_none", clock_design(balanced=False, tree=False))
    check = ["openroad", "-threads", os.environ.get("CHECK_THREADS", "4"), "-no_init", "-no_splash", "-exit",
             ROOT / "checks" / "clock_tree.tcl"]
    small = {"CHECK_CORNER": "SS", "CHECK_SDC": str(build / "clock.sdc")}
    cases = [
        ("clock-tree, small tree", "PASS", check, {"CHECK_DB": str(clock_good), **small}),
        ("clock-tree, database without a tree", "FAIL", check, {"CHECK_DB": str(clock_none), **small},
         "has no clock tree"),
        ("clock-tree, missing database", "FAIL", check,
         {"CHECK_DB": str(build / "missing.odb"), "CHECK_CORNER": "SS"}, "not found"),
    ]
    if not clock_db:
        return cases
    clock_db = Path(clock_db).resolve()
    cases.append(("clock-tree, real tree at SS", "PASS", check, {"CHECK_DB": str(clock_db), "CHECK_CORNER": "SS"}))
    cases.append(("clock-tree, real tree at FF", "PASS", check, {"CHECK_DB": str(clock_db), "CHECK_CORNER": "FF"}))
    if clock_spef:
        clock_spef = Path(clock_spef).resolve()
        cut = cut_spef(clock_spef, build / "clock_half.spef") if clock_spef.is_file() else None
        cases.append(("clock-tree, real tree at SS on its extraction", "PASS", check,
                      {"CHECK_DB": str(clock_db), "CHECK_CORNER": "SS", "CHECK_SPEF": str(clock_spef)}))
        cases.append(("clock-tree, real tree at SS on half of its extraction", "FAIL", check,
                      {"CHECK_DB": str(clock_db), "CHECK_CORNER": "SS", "CHECK_SPEF": str(cut)},
                      "not this database's extraction"))
    mutate = ["openroad", "-no_init", "-no_splash", "-exit", build / "clock_mutant.tcl"]
    (build / "clock_mutant.tcl").write_text(CLOCK_MUTANT_TCL)
    for mutation, what, message in CLOCK_MUTANTS:
        mutant = build / f"clock_{mutation}.odb"
        print(f"selftest: making the clock tree mutant with {what}")
        code, _ = run(mutate, build / f"clock_{mutation}.mutant.log",
                      {"CHECK_DB": str(clock_db), "MUTANT_DB": str(mutant), "MUTATION": mutation})
        made = mutant if code == 0 and mutant.is_file() else None
        cases.append((f"clock-tree, {what}", "FAIL", check,
                      {"CHECK_DB": str(made), "CHECK_CORNER": "SS"}, message))
    return cases


def idle_power_cases(build, power_db):
    # The real design's cases share one build of the simulations and must fail before power is judged
    python = sys.executable
    check = [python, ROOT / "checks" / "idle_power.py"]
    print("selftest: placing a small design that cannot run the workload")
    small = placed_database(build, "power_small", clock_design(balanced=False))
    cases = [
        ("idle-power, database that cannot run the workload", "FAIL",
         check + [small, "--build", build / "power_small"], None),
        ("idle-power, missing database", "FAIL", check + [build / "missing.odb", "--build", build / "power_missing"],
         None, "is not an .odb database"),
    ]
    if not power_db:
        return cases
    power_db = Path(power_db).resolve()
    shared = ["--build", build / "power"]

    # Write a dump that covers only the first microsecond, so that it holds no idle window
    early = build / "power_early.vcd"
    early.write_text("$timescale 1ps $end\n$scope module power_replay $end\n$scope module dut $end\n"
                     "$var wire 1 ! core_clk $end\n$upscope $end\n$upscope $end\n$enddefinitions $end\n"
                     "#0\n0!\n#1000000\n1!\n")

    # Write an idle dump that names every net as OpenDB does (x\[3\]), so that no bracketed net matches
    # Its bounds and nets come from one run of the check, cut short by a swapped window.
    print("selftest: running the workload for the bounds of the idle window")
    _, lines = run(check + [power_db] + shared + ["--idle-window", "idle_end_ns", "idle_start_ns"],
                   build / "power_bounds.log")
    figures = dict(line.split()[-2:] for line in lines if " FIGURE idle_" in line)
    nets = build / "power" / "nets.txt"
    escaped = None
    if "idle_start_ns" in figures and "idle_end_ns" in figures and nets.is_file():
        escaped = build / "power_escaped.vcd"
        names = [line.split()[0] for line in nets.read_text().splitlines() if line.strip()]
        start, end = (round(float(figures[name]) * 1000) for name in ("idle_start_ns", "idle_end_ns"))
        escaped.write_text("$timescale 1ps $end\n$scope module power_replay $end\n$scope module dut $end\n"
                           + "".join(f"$var wire 1 n{index} {name} $end\n" for index, name in enumerate(names))
                           + f"$upscope $end\n$upscope $end\n$enddefinitions $end\n#{start}\n"
                           + "".join(f"0n{index}\n" for index in range(len(names))) + f"#{end}\n")
    cases += [
        ("idle-power, full-load window taken as idle", "FAIL",
         check + [power_db] + shared + ["--idle-window", "load_start_ns", "load_end_ns"], None,
         "overlaps the full-load window"),
        ("idle-power, idle window with start and end swapped", "FAIL",
         check + [power_db] + shared + ["--idle-window", "idle_end_ns", "idle_start_ns"], None,
         "not after its start"),
        ("idle-power, idle window bounded by a figure the bench never prints", "FAIL",
         check + [power_db] + shared + ["--idle-window", "idle_start_ns", "idle_stop_ns"], None,
         "printed no idle_stop_ns"),
        ("idle-power, a dump without the idle window", "FAIL",
         check + [power_db] + shared + ["--vcd", f"idle={early}"], None, "not the idle window"),
        ("idle-power, a dump with escaped brackets in its net names", "FAIL",
         check + [power_db] + shared + ["--vcd", f"idle={escaped}" if escaped else None], None,
         "take their activity from the idle dump"),
    ]
    return cases


def views_cases(build, views, views_build):
    # The slow corner's views must pass, and fail with the fast corner's model, with a reference line
    # that is no port group or with a constraint on a port that does not exist
    check = ["openroad", "-threads", os.environ.get("CHECK_THREADS", "4"), "-no_init", "-no_splash", "-exit",
             ROOT / "checks" / "view_timing.tcl"]
    missing = {"CHECK_VIEWS": str(build / "missing_views"), "CHECK_CORNER": "ss",
               "CHECK_REFERENCE": str(build / "missing_views" / "port_timing.txt"), "CHECK_BUILD": str(build / "views")}
    cases = [("views, missing views", "FAIL", check, missing, "not found")]
    if not views:
        return cases
    views = Path(views).resolve()
    reference = Path(views_build).resolve() / "views_func_ss" / "port_timing.txt"
    slow = {"CHECK_VIEWS": str(views), "CHECK_CORNER": "ss", "CHECK_REFERENCE": str(reference),
            "CHECK_BUILD": str(build / "views")}
    unparsed = None
    if reference.is_file():
        unparsed = build / "views_unparsed.txt"
        unparsed.write_text(reference.read_text() + "smp_ input setup 10.0 hold\n")

    # Give a copy of the views a constraint on a port that the block does not have
    constraints = views / "trenchet_beq_func_ss.sdc"
    misnamed = build / "views_misnamed"
    misnamed.mkdir(exist_ok=True)
    for name in ("trenchet_beq.lef", "trenchet_beq_ss.lib"):
        (misnamed / name).unlink(missing_ok=True)
        (misnamed / name).symlink_to(views / name)
    if constraints.is_file():
        (misnamed / constraints.name).write_text(
            constraints.read_text() + "set_input_delay 100 -clock [get_clocks {core_clk}] [get_ports {smp_ready}]\n")
    cases += [
        ("views, slow corner", "PASS", check, slow),
        ("views, slow corner with the fast corner's model", "FAIL", check,
         {**slow, "CHECK_LIBERTY": str(views / "trenchet_beq_ff.lib")}, "differs from the block's"),
        ("views, a reference line that is no port group", "FAIL", check,
         {**slow, "CHECK_REFERENCE": str(unparsed)}, "is not a port group"),
        ("views, constraints on a port that the block does not have", "FAIL", check,
         {**slow, "CHECK_VIEWS": str(misnamed)}, "does not read cleanly"),
    ]
    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power-db", help="placed or final database of the real design, for the idle power cases")
    parser.add_argument("--clock-db", help="database of the real design with its clock tree, for the clock tree cases")
    parser.add_argument("--clock-spef", help="slow-corner SPEF of the clock tree database, for the cases on extracted wires")
    parser.add_argument("--floorplan-db", help="placed database of the real design, for the floorplan cases; "
                        "defaults to the idle power database")
    parser.add_argument("--views", help="hand-off views folder with the slow and fast corners, for the view cases")
    parser.add_argument("--views-build", help="flow build folder that holds the block's own port timing of the views")
    parser.add_argument("--only", choices=["floorplan", "clock-tree", "idle-power", "views"], help="run only these cases")
    parser.add_argument("--build", default=str(ROOT / "build" / "checks" / "selftest"))
    arguments = parser.parse_args()
    build = Path(arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    (build / "missing.odb").unlink(missing_ok=True)

    cases = []
    if not arguments.only:
        cases += check_cases(build)
    if arguments.only in (None, "clock-tree"):
        cases += clock_tree_cases(build, arguments.clock_db, arguments.clock_spef)
    if arguments.only in (None, "idle-power"):
        cases += idle_power_cases(build, arguments.power_db)
    if arguments.only in (None, "views"):
        cases += views_cases(build, arguments.views, arguments.views_build or "build/flow/run")

    # Run them
    # A case that must fail may name the message of its failure, so that a failure for another reason
    # does not count.
    wrong = 0
    not_run = 0
    for number, (name, expected, command, env, *message) in enumerate(cases):
        message = message[0] if message else None
        if any(part is None for part in command) or (env and "None" in env.values()):
            print(f"selftest: {name}: NOT RUN, its input could not be made")
            not_run += 1
            continue
        print(f"selftest: {name}: running", flush=True)
        started = time.monotonic()
        code, lines = run(command, build / f"case_{number}.log", env)
        verdict = "PASS" if code == 0 and any(" PASS" in line for line in lines) else "FAIL"
        failures = [line for line in lines if ": FAIL" in line]
        shown = failures[-1] if failures else (lines[-1] if lines else "no output")
        if message and verdict == "FAIL":
            matching = [line for line in failures if message in line]
            if matching:
                shown = matching[0]
            else:
                verdict = f"FAIL without '{message}'"
        seconds = f"{time.monotonic() - started:.0f} s"
        if verdict == expected:
            print(f"selftest: {name}: {verdict} as expected in {seconds} ({shown})", flush=True)
        else:
            wrong += 1
            print(f"selftest: {name}: {verdict}, expected {expected} ({shown}), see {build / f'case_{number}.log'}",
                  flush=True)
    for option, check, what in (("power_db", "idle-power", "a database"), ("clock_db", "clock-tree", "a database"),
                                ("views", "views", "a views folder")):
        if not getattr(arguments, option) and arguments.only in (None, check):
            print(f"selftest: {check} on the real design: NOT RUN, give --{option.replace('_', '-')} {what}")
            not_run += 1

    # Run the floorplan cases on the placed design
    floorplan_db = arguments.floorplan_db or arguments.power_db
    floorplan_count = 0
    if arguments.only not in (None, "floorplan"):
        pass
    elif floorplan_db:
        floorplan_count, floorplan_wrong = floorplan_cases(build, Path(floorplan_db).resolve())
        wrong += floorplan_wrong
    else:
        print("selftest: floorplan cases: NOT RUN, give --floorplan-db a placed database")
        not_run += 1

    if wrong or not_run:
        print(f"selftest: FAIL {wrong} cases wrong, {not_run} not run")
        sys.exit(1)
    print(f"selftest: PASS {len(cases) + floorplan_count} cases")


if __name__ == "__main__":
    main()
