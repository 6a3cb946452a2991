import argparse
import json
import os
import pathlib
import re
import subprocess
import sys
import time

sys.dont_write_bytecode = True
HERE = pathlib.Path(__file__).parent
KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = [KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v", KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v"]
SRAM_MODELS = [KIT / f"sg13g2_sram/verilog/RM_IHPSG13_1P_{size}_c2_bm_bist.v" for size in ("256x64", "256x48", "256x32")]
SRAM_CORE = KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
HEADS = ["u_head0", "u_head1", "u_head2", "u_head3"]
PERIODS = {"clk_hi": 7.142, "lclk": 16.0, "mclk": 10.0}
# the late values of the slow corner and the early ones of the fast corner
DELAY_SELECTION = {"slow": "-Tmax", "fast": "-Tmin", "zero": "-Ttyp"}
MUX_NET = "core_mux_clk"
# the pulse checker's switch window comes from each mux's selects and leg enables
MUX_ENABLES = ("\\u_core_mux.hi_on", "\\u_core_mux.lo_on")
TOP_SELECTS = ("top_req_hi", "top_req_lo")
MUXES = ["top"] + [head[2:] for head in HEADS]
PULSE_REPORT = re.compile(r"^PULSE (\S+) check (\w+) bound ([\d.]+) steady_high (\S+) steady_low (\S+) "
                          r"switch_high (\S+) switch_low (\S+) switches (\d+) misses (\d+) switch_misses (\d+)$", re.M)
PULSE_FIELDS = ["check", "bound", "steady_high", "steady_low", "switch_high", "switch_low", "switches", "misses",
                "switch_misses"]
# a planted glitch counts as caught only where the top mux's shortest phase at a switch lies this far
# below its shortest steady-state phase, since the layout's own phases may miss the bound
GLITCH_BELOW_STEADY = 0.1

# planted glitch: the top mux's clk_hi gate without its enable latch, so that hi_on, which changes
# just after a rising edge, cuts the high phase short
FAULT_CELL = "u_core_mux.u_gate_hi"
FAULT_PINS = {"CLK": "A", "GATE": "B", "GCLK": "X"}


def fail(message):
    print(f"{message}\nlayout sim: FAIL")
    sys.exit(1)


def run(command, log, timeout):
    started = time.time()
    with open(log, "w") as output:
        try:
            result = subprocess.run([str(item) for item in command], stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            return f"timed out after {timeout} s", time.time() - started
        except FileNotFoundError as error:
            return f"cannot start {command[0]}: {error}", time.time() - started
    return (None if result.returncode == 0 else f"exit status {result.returncode}"), time.time() - started


def plant_fault(source, target):
    text = pathlib.Path(source).read_text()
    pattern = re.compile(r"^ sg13g2_lgcp_1 \\" + re.escape(FAULT_CELL) + r" +\((.*?)\);\n", re.M | re.S)
    found = pattern.findall(text)
    if len(found) != 1:
        fail(f"fault: {len(found)} clock gates named {FAULT_CELL} in {source}")
    pins = re.sub(r"\.(CLK|GATE|GCLK)\(", lambda match: f".{FAULT_PINS[match.group(1)]}(", found[0])
    text = pattern.sub(lambda match: f" sg13g2_and2_1 \\{FAULT_CELL}  ({pins});\n", text)
    pathlib.Path(target).write_text(text)


def fault_sdf(path):
    plain = re.sub(r"[^A-Za-z0-9_]", "_", FAULT_CELL)
    text = pathlib.Path(path).read_text()
    text, cells = re.subn(r" \(CELL\n  \(CELLTYPE \"sg13g2_lgcp_1\"\)\n  \(INSTANCE " + plain + r"\)\n.*?\n \)\n", "",
                          text, flags=re.S)
    text, pins = re.subn(plain + r"/(CLK|GATE|GCLK)\b", lambda match: f"{plain}/{FAULT_PINS[match.group(1)]}", text)
    # wires under 0.5 ps are gone from the copy, so the gate may have none left; a pin name left
    # over would be an SDF error of the run
    if cells != 1:
        fail(f"fault: {cells} cells and {pins} pins of {plain} changed in {path}")
    print(f"fault: the clock gate and {pins} of its wires changed in {path}")
    pathlib.Path(path).write_text(text)


def ports(netlist):
    text = pathlib.Path(netlist).read_text()
    header = re.search(r"^module \w+ \((.*?)\);", text, re.M | re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    declared = {}
    for match in re.finditer(r"^ (input|output|inout) (\[\d+:\d+\] )?(\w+);", text, re.M):
        declared[match.group(3)] = (match.group(1), match.group(2) or "")
    if set(names) != set(declared):
        fail(f"{netlist}: ports of the header and the declarations differ")
    return [(name, *declared[name]) for name in names]


# the bench's clocks reach the layout one period less the mean arrival later, so that the registers
# with port budgets see an edge where the bench has one, as the port constraints reference them
def wrapper(path, top_ports, shifts, wires, sdf_files):
    lines = ["`timescale 1ns/1ps", "module fss_top ("]
    lines.append(",\n".join(f"  {name}" for name, _, _ in top_ports))
    lines.append(");")
    for name, direction, width in top_ports:
        lines.append(f"  {direction} {'logic ' if direction == 'output' else ''}{width}{name};")
    lines.append("")
    # The wires at the top's ports that Icarus cannot take (prepare.py) are put here as transport
    # delays, the slowest bit for a whole bus.
    connections = []
    for name, direction, width in top_ports:
        delay = shifts.get(name, 0.0)
        delay += max([0.0] + [value for bit, value in wires.items() if bit == name or bit.startswith(name + "[")])
        if delay == 0.0:
            connections.append(f"    .{name}({name})")
            continue
        lines.append(f"  logic {width}{name}_layout;")
        source, target = (name, f"{name}_layout") if direction == "input" else (f"{name}_layout", name)
        lines.append(f"  initial {target} <= {source};")
        lines.append(f"  always @({source}) {target} <= #({delay:.4f}) {source};")
        lines.append(f"  initial $display(\"LAYOUT PORT {name} delayed by {delay:.4f} ns\");")
        connections.append(f"    .{name}({name}_layout)")
    lines += ["", "  fss_top_layout layout (", ",\n".join(connections), "  );", ""]
    checkers = [("top", "layout.", f"layout.{TOP_SELECTS[0]}", f"layout.{TOP_SELECTS[1]}")]
    checkers += [(head[2:], f"layout.{head}.", f"layout.{head}.hsel == 2'd1", f"layout.{head}.hsel == 2'd2")
                 for head in HEADS]
    # an escaped name in a hierarchical reference ends at the space before its bracket
    for name, scope, select_hi, select_lo in checkers:
        lines.append(f"  fss_pulse_check u_{name}_mux (.clk_hi(clk_hi), .clk_out({scope}{MUX_NET}), "
                     f".select_hi({select_hi}), .select_lo({select_lo}),")
        lines.append(f"    .enable_hi({scope}{MUX_ENABLES[0]} ), .enable_lo({scope}{MUX_ENABLES[1]} ));")
    if sdf_files:
        lines += ["", "  initial begin"]
        for sdf, scope in sdf_files:
            lines.append(f"    $sdf_annotate(\"{sdf}\", {scope});")
            lines.append(f"    $display(\"LAYOUT SDF {sdf} annotated at {scope}\");")
        lines.append("  end")
    lines += ["", "endmodule", ""]
    pathlib.Path(path).write_text("\n".join(lines))


def declared(netlist, names):
    text = pathlib.Path(netlist).read_text()
    return [name for name in names
            if not re.search(r"^\s*(wire|input)\s+(\[\d+:\d+\]\s+)?" + re.escape(name) + r"\s*;", text, re.M)]


def pulse_reports(text):
    reports = {}
    for match in PULSE_REPORT.finditer(text):
        values = dict(zip(PULSE_FIELDS, match.groups()[1:]))
        for field in ("bound", "steady_high", "steady_low", "switch_high", "switch_low"):
            values[field] = None if values[field] == "none" else float(values[field])
        for field in ("switches", "misses", "switch_misses"):
            values[field] = int(values[field])
        reports.setdefault(match.group(1), []).append(values)
    return reports


def shortest(*values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def figure(value):
    return "none" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--test", required=True)
    parser.add_argument("--corner", required=True, choices=["slow", "fast", "zero"], help="zero for no delays")
    parser.add_argument("--out", required=True)
    parser.add_argument("--sdf-dir", default="build/layout_sim/sdf")
    parser.add_argument("--fault", action="store_true")
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("--plusargs", default="")
    parser.add_argument("--pulse-margin", type=float, help="ns below half the clk_hi period that a phase may be")
    parser.add_argument("top_netlist")
    parser.add_argument("head_netlist")
    options = parser.parse_args()

    out = pathlib.Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    label = f"{options.test}, {options.corner}{', planted glitch' if options.fault else ''}"
    # a run with the bound lowered is a diagnosis of the phases, never a pass of the requirement
    diagnosis = options.pulse_margin is not None
    if diagnosis:
        label += f", diagnosis with the pulse bound lowered by {options.pulse_margin:.3f} ns"
        options.plusargs += f" +pulse_margin_ns={options.pulse_margin}"
    timed = options.corner != "zero"
    needed = CELL_MODELS + SRAM_MODELS + [SRAM_CORE, pathlib.Path(options.top_netlist),
                                          pathlib.Path(options.head_netlist)]
    sdf_dir = pathlib.Path(options.sdf_dir)
    if timed:
        needed += [sdf_dir / f"fss_top_{options.corner}.sdf", sdf_dir / f"fss_head_{options.corner}.sdf",
                   sdf_dir / f"arrival_{options.corner}.txt", sdf_dir / f"reset_assert_{options.corner}.txt"]
    for path in needed:
        if not path.is_file():
            fail(f"{label}: missing input {path}")
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()
    if not version or not re.search(r"version (1[3-9]|[2-9][0-9])\.", version[0]):
        fail(f"{label}: icarus 13 or later needed, found {version[0] if version else 'none'}")

    # bench and netlist copies that Icarus reads
    prepare = [sys.executable, HERE / "prepare.py"]
    error, _ = run([sys.executable, HERE / "bench_copy.py", out / "bench"], out / "bench_copy.log", 60)
    if error:
        fail(f"{label}: bench copy {error}, see {out / 'bench_copy.log'}")
    top_source = options.top_netlist
    if options.fault:
        top_source = out / "fault_top.v"
        plant_fault(options.top_netlist, top_source)
    for level, source, extra in (("fss_top", top_source, ["--module", "fss_top_layout"]),
                                 ("fss_head", options.head_netlist, [])):
        error, _ = run(prepare + ["netlist", source, out / f"{level}.v", out / f"{level}.map.json"] + extra,
                       out / f"{level}.prepare.log", 300)
        if error:
            fail(f"{label}: netlist copy of {level} {error}, see {out / f'{level}.prepare.log'}")
    for level, names in (("fss_top", list(TOP_SELECTS) + list(MUX_ENABLES)), ("fss_head", ["hsel"] + list(MUX_ENABLES))):
        missing = declared(out / f"{level}.v", names)
        if missing:
            fail(f"{label}: the pulse checker's nets {' '.join(missing)} are not declared in {out / f'{level}.v'}")

    shifts = {}
    sdf_files = []
    if timed:
        # the top first, whose wires into the heads' bus pins go into each head copy's own SDF
        head_pins = out / "fss_top.head_pins.json"
        copies = [("fss_top", "fss_top", "layout", ["--netlist", top_source, "--drop-celltype", "fss_head",
                                                     "--design", "fss_top_layout",
                                                     "--port-wires", out / "fss_top.port_wires.json",
                                                     "--head-pins", head_pins])]
        copies += [("fss_head", head, f"layout.{head}", ["--netlist", options.head_netlist, "--head-pins", head_pins,
                                                          "--copy", head]) for head in HEADS]
        for level, name, scope, extra in copies:
            target = out / f"{name}_{options.corner}.sdf"
            error, _ = run(prepare + ["sdf", sdf_dir / f"{level}_{options.corner}.sdf", target, out / f"{level}.map.json"]
                           + extra, out / f"{name}.sdf.log", 600)
            if error:
                fail(f"{label}: SDF copy for {name} {error}, see {out / f'{name}.sdf.log'}")
            sdf_files.append((target, scope))
        if options.fault:
            fault_sdf(out / f"fss_top_{options.corner}.sdf")
        arrival = {}
        for line in (sdf_dir / f"arrival_{options.corner}.txt").read_text().splitlines():
            match = re.match(r"^(\w+) ([\d.]+)$", line)
            if not match:
                fail(f"{label}: unparsed line '{line}' in arrival_{options.corner}.txt")
            arrival[match.group(1)] = float(match.group(2))
        for clock, period in PERIODS.items():
            if clock not in arrival or arrival[clock] <= 0.0:
                fail(f"{label}: no mean arrival of {clock} in arrival_{options.corner}.txt")
            shifts[clock] = period - arrival[clock] % period
        wires = json.loads((out / "fss_top.port_wires.json").read_text())
    else:
        wires = {}
    wrapper(out / "wrapper.v", ports(out / "fss_top.v"), shifts, wires, sdf_files)

    # build and run
    timescale = out / "timescale.v"
    timescale.write_text("`timescale 1ns/1ps\n")

    # The kit's cell models round every delay to 10 ps, which is as much as the phase bound allows
    # over a whole clock path, so the build reads copies at 1 ps.
    models = []
    for source in CELL_MODELS:
        text, count = re.subn(r"^`timescale 1ns/10ps$", "`timescale 1ns/1ps", source.read_text(), flags=re.M)
        if not count:
            fail(f"{label}: no timescale of 1ns/10ps in {source}")
        models.append(out / source.name)
        models[-1].write_text(text)
    bench = [out / "bench" / name for name in ("fss_tb_pkg.sv", "fss_link_partner.sv", "fss_tb.sv", "fss_pulse_check.sv")]
    command = ["iverilog", "-g2012", "-gspecify", DELAY_SELECTION[options.corner]] + \
        (["-ginterconnect"] if timed else []) + \
        ["-s", "fss_tb", "-o", out / "bench.vvp"] + models + SRAM_MODELS + [SRAM_CORE, timescale,
         out / "fss_top.v", out / "fss_head.v", out / "wrapper.v", "rtl/fss_pkg.sv"] + bench
    error, seconds = run(command, out / "build.log", 1800)
    if error:
        fail(f"{label}: build {error}, see {out / 'build.log'}")
    print(f"{label}: built in {seconds:.0f} s")
    # line-buffered, so that a long run can be followed in its log
    simulate = ["stdbuf", "-oL", "vvp", "-n", "-M", out, "-m", "start_state"]
    # the include and library paths of the installed Icarus, without its tuning flags
    flags = []
    for kind, prefixes in (("--cflags", ("-I",)), ("--ldflags", ("-L",)), ("--ldlibs", ("-l", "-L"))):
        found = subprocess.run(["iverilog-vpi", kind], capture_output=True, text=True)
        if found.returncode:
            fail(f"{label}: iverilog-vpi {kind} failed")
        flags += [flag for flag in found.stdout.split() if flag.startswith(prefixes)]
    error, _ = run(["gcc", "-shared", "-fPIC", "-O2", "-o", out / "start_state.vpi", HERE / "start_state.c"] + flags,
                   out / "start_state.log", 120)
    if error:
        fail(f"{label}: start state module {error}, see {out / 'start_state.log'}")
    if not timed:
        error, _ = run(["bash", "tests/scan/register_delay.sh", out], out / "vpi.log", 120)
        if error:
            fail(f"{label}: register delay module {error}, see {out / 'vpi.log'}")
        simulate += ["-m", "register_delay"]
    log = out / f"{options.test}.log"
    plusargs = [f"+test={options.test}", "+clock_monitor"] + options.plusargs.split() + ["+period_ns=7.142"]
    if timed:
        # a reset closes a port through its register's asynchronous clear, this long after the pin
        # falls at the worst (reset_assert.tcl); the bench judges the port closed from then on
        worst = None
        for line in (sdf_dir / f"reset_assert_{options.corner}.txt").read_text().splitlines():
            match = re.fullmatch(r"(\w+) (\w+ )?([\d.]+)", line)
            if not match:
                fail(f"{label}: unparsed line '{line}' in reset_assert_{options.corner}.txt")
            if match.group(1) == "worst":
                worst = float(match.group(3))
        if worst is None or worst <= 0.0:
            fail(f"{label}: no worst reset assertion time in reset_assert_{options.corner}.txt")
        plusargs.append(f"+reset_assert_ns={worst:.4f}")
    error, seconds = run(["timeout", "-k", "30", str(options.timeout)] + simulate + [out / "bench.vvp"] + plusargs, log,
                         options.timeout + 60)
    text = log.read_text(errors="replace")

    # verdict
    problems = []
    if error:
        problems.append(f"simulation {error}")
    if timed:
        annotated = len(re.findall(r"^LAYOUT SDF .* annotated", text, re.M))
        if annotated != len(sdf_files):
            problems.append(f"{annotated} of {len(sdf_files)} SDF files annotated")
        sdf_messages = re.findall(r"^.*SDF (?:ERROR|WARNING).*$", text, re.M)
        if sdf_messages:
            problems.append(f"{len(sdf_messages)} SDF messages, the first: {sdf_messages[0]}")
    elif not re.search(r"^REGISTER DELAY .* of [1-9]\d* registers", text, re.M):
        problems.append("no register delay applied")
    if not re.search(r"^START STATE .* in [1-9]\d* registers", text, re.M):
        problems.append("no start state applied")
    sorry = re.findall(r"^sorry: .*$", text, re.M)
    if sorry:
        problems.append(f"{len(sorry)} messages of what Icarus does not support, the first: {sorry[0]}")
    reports = pulse_reports(text)
    for name in MUXES:
        found = reports.get(name, [])
        if len(found) != 1:
            problems.append(f"{len(found)} pulse reports of the {name} mux, 1 expected")
        elif found[0]["check"] != ("diagnosis" if diagnosis else "requirement"):
            problems.append(f"the {name} mux reports the {found[0]['check']} bound")
    for name in sorted(set(reports) - set(MUXES)):
        problems.append(f"a pulse report of an unknown mux {name}")
    (out / "pulse.json").write_text(json.dumps(reports, indent=1) + "\n")

    # the bench's own verdict; a pulse miss with BENCH PASS would be a failed check turned into a pass
    failures = re.findall(r"^BENCH FAIL.*$", text, re.M)
    # the report lines may follow the bench's verdict, as the simulator orders the final blocks
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")
             and not PULSE_REPORT.match(line)]
    passed = bool(lines) and lines[-1] == "BENCH PASS"
    bench = [line for line in failures if not line.startswith("BENCH FAIL: ")] or failures
    missed = []
    for name, found in reports.items():
        least = shortest(*[report[field] for report in found for field in PULSE_FIELDS[2:6]])
        if any(report["misses"] for report in found) or (least is not None and least < found[0]["bound"]):
            missed.append(name)
    turned = passed and bool(failures or missed)
    if turned:
        problems.append("BENCH PASS after a failed check")
    elif not failures and not passed:
        bench.append(f"no BENCH PASS at the end of {log}")

    print(f"{label}: simulated in {seconds:.0f} s")
    for name in MUXES:
        if len(reports.get(name, [])) != 1:
            print(f"{label}: pulse {name}: not reported")
            continue
        found = reports[name][0]
        print(f"{label}: pulse {name}: steady {figure(found['steady_high'])} high, {figure(found['steady_low'])} low; "
              f"at a switch {figure(found['switch_high'])} high, {figure(found['switch_low'])} low; "
              f"{found['switches']} switches, {found['misses']} misses ({found['switch_misses']} at a switch) "
              f"under the {found['check']} bound of {found['bound']:.3f} ns")

    if options.fault:
        top = reports["top"][0] if len(reports.get("top", [])) == 1 else None
        steady = shortest(top["steady_high"], top["steady_low"]) if top else None
        switch = shortest(top["switch_high"], top["switch_low"]) if top else None
        caught = bool(top and top["switch_misses"] and switch is not None
                      and (steady is None or switch < steady - GLITCH_BELOW_STEADY))
        print(f"{label}: planted glitch {'caught' if caught else 'missed'} at the top mux, its shortest phase "
              f"{figure(switch)} ns at a switch and {figure(steady)} ns in steady state")
        message = re.search(r"^BENCH FAIL at [\d.]+ ns: clock mux top: .*$", text, re.M)
        if message:
            print(f"{label}: {message.group(0)}")
        # The glitch may also break the streams, so the bench's own failures are expected here. A catch
        # counts only on a run that is sound apart from the glitch, such as one whose SDF annotated cleanly.
        for problem in problems:
            print(f"{label}: {problem}")
        print(f"layout sim: {'PASS' if caught and not problems else 'FAIL'}")
        sys.exit(0 if caught and not problems else 1)

    problems += bench
    for problem in problems:
        print(f"{label}: {problem}")
    if problems:
        print(f"{label}: fail")
        print("layout sim: FAIL")
        sys.exit(1)
    if diagnosis:
        print(f"{label}: no phase under the lowered bound, a diagnosis and not a pass of the requirement")
        print(f"layout sim: DIAGNOSIS, pulse bound lowered by {options.pulse_margin:.3f} ns")
        sys.exit(0)
    print(f"{label}: pass")
    print("layout sim: PASS")
    sys.exit(0)


if __name__ == "__main__":
    main()
