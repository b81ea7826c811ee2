#!/usr/bin/env python3
"""Gate-level scan shift (Verilator) and reset (Icarus, four-state) simulations of a final netlist."""
import argparse
import os
import random
import re
import subprocess
import sys
import tempfile

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
COMBINATIONAL_LIBS = ["SIMPLE_{vt}_TT_nldm_211120.lib.gz", "AO_{vt}_TT_nldm_211120.lib.gz",
                      "OA_{vt}_TT_nldm_211120.lib.gz", "INVBUF_{vt}_TT_nldm_220122.lib.gz"]
SEQUENTIAL = re.compile(r"^(DFFHQN|DFFHQ|SDFH|DLL|ICG)x\w*_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")


class Failure(Exception):
    pass


def run(command, log, cwd=None, timeout=3600):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
    if result.returncode != 0:
        with open(log) as stream:
            tail = stream.read()[-2000:]
        raise Failure(f"{command[0]} failed (exit {result.returncode}), see {log}:\n{tail}")


# Netlist reading

def cell_masters(netlists):
    masters = set()
    for netlist in netlists:
        with open(netlist) as stream:
            for line in stream:
                match = re.match(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", line)
                if match:
                    masters.add(match.group(1))
    return masters


def module_ports(netlist, top):
    with open(netlist) as stream:
        text = stream.read()
    start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        raise Failure(f"module {top} not found in {netlist}")
    end = text.index("endmodule", start.start())
    ports = []
    for direction, high, low, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?(\\?\S+?)\s*;",
            text[start.start():end], re.M):
        width = abs(int(high) - int(low)) + 1 if high else 1
        ports.append((direction, name, width))
    if not ports:
        raise Failure(f"no port declarations found for {top} in {netlist}")
    return ports


# Cell models: combinational cells from the Liberty functions, sequential cells written here with
# a 1 ps clock-to-output delay. Without it a flop behind a deeper branch of the clock tree can
# see the new value of a flop on a shallower branch in the same zero-delay edge.

def sequential_model(master):
    kind, size, vt = re.match(r"^(DFFHQN|DFFHQ|SDFH|DLL|ICG)x(\w+?)_ASAP7_75t_(\w+)$", master).groups()
    if kind == "DFFHQN":
        return (f"module {master}(input CLK, input D, output reg QN);\n"
                f"  always @(posedge CLK) QN <= #0.001 ~D;\nendmodule\n")
    if kind == "DFFHQ":
        return (f"module {master}(input CLK, input D, output reg Q);\n"
                f"  always @(posedge CLK) Q <= #0.001 D;\nendmodule\n")
    if kind == "SDFH":
        return (f"module {master}(input CLK, input D, input SE, input SI, output reg QN);\n"
                f"  always @(posedge CLK) QN <= #0.001 ~(SE ? SI : D);\nendmodule\n")
    if kind == "DLL":
        return (f"module {master}(input CLK, input D, output reg Q);\n"
                f"  always @(CLK or D) if (!CLK) Q <= #0.001 D;\nendmodule\n")
    return (f"module {master}(input CLK, input ENA, input SE, output GCLK);\n"
            f"  reg enable;\n"
            f"  always @(CLK or ENA or SE) if (!CLK) enable <= ENA | SE;\n"
            f"  assign GCLK = CLK & enable;\nendmodule\n")


def write_models(masters, folder):
    combinational = sorted(m for m in masters if not SEQUENTIAL.match(m) and not PHYSICAL.match(m))
    sequential = sorted(m for m in masters if SEQUENTIAL.match(m))
    with open(os.path.join(folder, "sequential_models.v"), "w") as stream:
        stream.write("// Written by scripts/gate_sim.py\n`timescale 1ns/1ps\n")
        for master in sequential:
            stream.write(sequential_model(master))
        for master in sorted(m for m in masters if PHYSICAL.match(m)):
            stream.write(f"module {master};\nendmodule\n")
    flavours = sorted({m.rsplit("_", 1)[1] for m in combinational})
    script = []
    for flavour in flavours:
        for lib in COMBINATIONAL_LIBS:
            script.append(f"read_liberty -ignore_miss_func {os.path.join(LIB_DIR, 'asap7sc7p5t_' + lib.format(vt=FLAVOURS[flavour]))}")
    script.append("select -none")
    for master in combinational:
        script.append(f"select -add {master}")
    script.append(f"write_verilog -noattr -selected {os.path.join(folder, 'cell_models.v')}")
    with open(os.path.join(folder, "models.ys"), "w") as stream:
        stream.write("\n".join(script) + "\n")
    run(["yosys", "-q", "-s", os.path.join(folder, "models.ys")], os.path.join(folder, "models.log"))
    with open(os.path.join(folder, "cell_models.v")) as stream:
        written = set(re.findall(r"^module\s+(\S+?)\(", stream.read(), re.M))
    missing = sorted(set(combinational) - written)
    if missing:
        raise Failure(f"no model for {', '.join(missing[:6])}")
    return [os.path.join(folder, "cell_models.v"), os.path.join(folder, "sequential_models.v")]


# Chain reports

def read_chains(path):
    chains = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if fields and fields[0] == "chain":
                chains[int(fields[1])] = int(fields[5])
    if not chains:
        raise Failure(f"no chain in {path}")
    return chains


# Shift

def shift(arguments):
    folder = arguments.work
    os.makedirs(folder, exist_ok=True)
    lengths = read_chains(arguments.chains)
    if arguments.partition_chains:
        inner = read_chains(arguments.partition_chains)
        for port in range(8):
            for chain, length in inner.items():
                lengths[2 * port + chain] = length
    netlists = [arguments.netlist] + arguments.extra
    models = write_models(cell_masters(netlists), folder)

    ports = module_ports(arguments.netlist, arguments.top)
    names = {name: (direction, width) for direction, name, width in ports}
    for name in ("scan_in", "scan_out", "scan_en", "scan_mode"):
        if name not in names:
            raise Failure(f"{arguments.top} has no port {name}")
    scan_width = names["scan_in"][1]
    for chain in lengths:
        if chain >= scan_width:
            raise Failure(f"chain {chain} has no scan_in bit")
    clocks = arguments.clock
    for clock in clocks:
        if clock not in names:
            raise Failure(f"{arguments.top} has no port {clock}")

    cycles = max(lengths.values()) + arguments.extra_cycles
    generator = random.Random(arguments.seed)
    stimulus = [[generator.randint(0, 1) for _ in range(scan_width)] for _ in range(cycles)]
    with open(os.path.join(folder, "stimulus.mem"), "w") as stream:
        for row in stimulus:
            stream.write("".join(str(bit) for bit in reversed(row)) + "\n")

    connections = []
    declarations = []
    randomized = []
    for direction, name, width in ports:
        signal = f"port_{len(connections)}"
        vector = f"[{width - 1}:0] " if width > 1 else ""
        declarations.append(f"  logic {vector}{signal};")
        connections.append(f"    .{name}({signal})")
        if direction != "input":
            continue
        if name in clocks:
            value = "clock"
        elif name in ("scan_en", "scan_mode") or name.endswith("_rst_n"):
            value = "1'b1" if width == 1 else f"{{{width}{{1'b1}}}}"
        elif name == "scan_in":
            value = "scan_in"
        else:
            # A functional input takes a new random value every cycle: in shift no register
            # may store it (the shift SDC's hold exception on these inputs rests on that)
            words = ", ".join(["$urandom"] * ((width + 31) // 32))
            randomized.append(f"      {signal} = {width}'({{{words}}});")
            continue
        declarations.append(f"  assign {signal} = {value};")
    scan_out = f"port_{[p[1] for p in ports].index('scan_out')}"
    bench = f"""// Written by scripts/gate_sim.py
`timescale 1ns/1ps
module shift_bench;
  logic clock = 1'b0;
  logic [{scan_width - 1}:0] scan_in;
  logic [{scan_width - 1}:0] stimulus [0:{cycles - 1}];
{chr(10).join(declarations)}
  {arguments.top} dut (
{("," + chr(10)).join(connections)}
  );
  integer cycle;
  integer file;
  initial begin
    $readmemb("{os.path.join(folder, 'stimulus.mem')}", stimulus);
    file = $fopen("{os.path.join(folder, 'response.txt')}", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = stimulus[cycle];
{chr(10).join(randomized)}
      #5 clock = 1'b1;
      #5 clock = 1'b0;
      $fwrite(file, "%b\\n", {scan_out});
    end
    $fclose(file);
    $finish;
  end
endmodule
"""
    with open(os.path.join(folder, "shift_bench.sv"), "w") as stream:
        stream.write(bench)

    # A partition placed eight times is compiled once rather than inlined into each copy, which
    # ran the C++ compiler out of memory at the tile
    modules = set()
    for extra in arguments.extra:
        with open(extra) as stream:
            modules.update(re.findall(r"^\s*module\s+(\w+)", stream.read(), re.M))
    config = os.path.join(folder, "shift.vlt")
    with open(config, "w") as stream:
        stream.write("`verilator_config\n" + "".join(f'no_inline -module "{m}"\n' for m in sorted(modules)))
    sources = [config, os.path.join(folder, "shift_bench.sv")] + models + netlists
    run(["verilator", "--binary", "--timing", "-j", "3", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-Wno-MULTIDRIVEN", "-Wno-PINMISSING", "--top-module", "shift_bench", "-Mdir",
         os.path.join(folder, "obj"), "-O1", "--x-assign", "unique", "--x-initial", "unique",
         "--output-split", "20000", "--output-split-cfuncs", "2000", "--output-groups", "0", "-MAKEFLAGS", "OPT_FAST=-O1"] + sources,
        os.path.join(folder, "verilator.log"))
    run([os.path.join(folder, "obj", "Vshift_bench"), f"+verilator+seed+{arguments.seed}",
         "+verilator+rand+reset+2"], os.path.join(folder, "run.log"))

    with open(os.path.join(folder, "response.txt")) as stream:
        response = [[int(bit) for bit in reversed(line.strip())] for line in stream if line.strip()]
    if len(response) != cycles:
        raise Failure(f"{len(response)} cycles recorded, {cycles} expected")

    failures = 0
    for chain, length in sorted(lengths.items()):
        inversion = length % 2
        expected = [stimulus[t - length + 1][chain] ^ inversion for t in range(length - 1, cycles)]
        seen = [response[t][chain] for t in range(length - 1, cycles)]
        wrong = sum(a != b for a, b in zip(expected, seen))
        if wrong == 0:
            print(f"PASS chain {chain}: {cycles - length + 1} bits out after {length} flops, inverted {inversion} times")
            continue
        failures += 1
        found = None
        for latency in range(1, cycles):
            for parity in (0, 1):
                if all(response[t][chain] == stimulus[t - latency + 1][chain] ^ parity
                       for t in range(latency - 1, cycles)):
                    found = (latency, parity)
                    break
            if found:
                break
        detail = f"shifts through {found[0]} flops with inversion {found[1]}" if found else "no shift of the input seen"
        print(f"FAIL chain {chain}: {wrong} of {cycles - length + 1} bits wrong for {length} flops; {detail}")
    print(f"scan shift {arguments.top}: {len(lengths) - failures} passed, {failures} failed")
    return 1 if failures else 0


# Reset

def reset(arguments):
    folder = arguments.work
    os.makedirs(folder, exist_ok=True)
    netlists = [arguments.netlist] + arguments.extra
    models = write_models(cell_masters(netlists), folder)
    ports = module_ports(arguments.netlist, arguments.top)
    periods = {}
    for item in arguments.clock_period:
        name, period = item.split("=")
        periods[name] = float(period)
    control = [re.compile(pattern) for pattern in arguments.control]

    declarations = []
    connections = []
    clock_lines = []
    resets = []
    checks = []
    for index, (direction, name, width) in enumerate(ports):
        signal = f"port_{index}"
        vector = f"[{width - 1}:0] " if width > 1 else ""
        connections.append(f"    .{name}({signal})")
        if direction == "input":
            if name in periods:
                declarations.append(f"  logic {signal} = 1'b0;")
                clock_lines.append(f"  always #{periods[name] / 2:.4f} {signal} = ~{signal};")
            elif name.endswith("_rst_n"):
                declarations.append(f"  logic {vector}{signal} = '0;")
                resets.append(signal)
            else:
                declarations.append(f"  logic {vector}{signal} = '0;")
        else:
            declarations.append(f"  wire {vector}{signal};")
            kind = "control" if any(p.search(name) for p in control) else "data"
            checks.append(f"      if ($isunknown({signal})) $fwrite(file, \"{kind} {name} %0t\\n\", $time);")
    missing = [name for name in periods if name not in [p[1] for p in ports]]
    if missing:
        raise Failure(f"{arguments.top} has no port {', '.join(missing)}")
    if not resets:
        raise Failure(f"{arguments.top} has no reset port")
    bench = f"""// Written by scripts/gate_sim.py
`timescale 1ns/1ps
module reset_bench;
{chr(10).join(declarations)}
{chr(10).join(clock_lines)}
  {arguments.top} dut (
{("," + chr(10)).join(connections)}
  );
  integer file;
  initial begin
    file = $fopen("{os.path.join(folder, 'unknown.txt')}", "w");
    #{arguments.reset_ns};
{chr(10).join(f"    {signal} = '1;" for signal in resets)}
    #{arguments.settle_ns};
    repeat ({arguments.samples}) begin
      #{arguments.sample_ns};
{chr(10).join(checks)}
    end
    $fwrite(file, "done\\n");
    $fclose(file);
    $finish;
  end
endmodule
"""
    with open(os.path.join(folder, "reset_bench.v"), "w") as stream:
        stream.write(bench)
    sources = [os.path.join(folder, "reset_bench.v")] + models + netlists
    run(["iverilog", "-g2012", "-o", os.path.join(folder, "reset_bench.vvp"), "-s", "reset_bench"] + sources,
        os.path.join(folder, "iverilog.log"))
    run(["vvp", "-n", os.path.join(folder, "reset_bench.vvp")], os.path.join(folder, "run.log"))
    with open(os.path.join(folder, "unknown.txt")) as stream:
        lines = stream.read().split("\n")
    if "done" not in lines:
        raise Failure("the reset bench did not finish")
    unknown = {}
    for line in lines:
        fields = line.split()
        if len(fields) == 3:
            unknown.setdefault((fields[0], fields[1]), []).append(fields[2])
    outputs = [p for p in ports if p[0] == "output"]
    failures = 0
    for direction, name, width in outputs:
        kind = "control" if any(p.search(name) for p in control) else "data"
        times = unknown.get((kind, name), [])
        if not times:
            print(f"PASS {kind} {name}: known at every sample after reset")
        elif kind == "control":
            failures += 1
            print(f"FAIL control {name}: unknown at {len(times)} of {arguments.samples} samples, first at {times[0]}")
        else:
            print(f"INFO data {name}: unknown at {len(times)} of {arguments.samples} samples, first at {times[0]}")
    passed = sum(1 for p in outputs if any(c.search(p[1]) for c in control)) - failures
    print(f"reset unknowns {arguments.top}: {passed} passed, {failures} failed")
    return 1 if failures else 0


# Self-test on the small partition of the floorplan cases. The good netlist must pass, and a report
# one flop off, a chain that skips a flop and an undriven control output must fail.

def selftest(arguments):
    folder = arguments.work
    os.makedirs(folder, exist_ok=True)
    case = os.path.join(REPO, "tests", "cases", "floorplan", "port")
    platform = os.path.dirname(os.path.dirname(LIB_DIR))
    netlists = {}
    with open(os.path.join(case, "design.def")) as stream:
        good_def = stream.read()
    broken = good_def.replace(
        "( u_ingress.state_reg QN ) ( u_ingress.count_reg SI )",
        "( u_ingress.state_reg QN ) ( u_port_regs.cfg_sel_reg SI )").replace(
        "( u_ingress.count_reg QN ) ( u_port_regs.cfg_sel_reg SI )",
        "( u_ingress.count_reg QN ) ( u_ingress.count_reg SI )")
    if broken == good_def:
        raise Failure("the chain edit matches nothing in the case")
    undriven = good_def.replace("- tx_valid + NET n_tx_valid +", "- tx_valid + NET tx_valid +").replace(
        "( u_link_tx.tx_last_reg SI ) ( PIN tx_valid ) ;", "( u_link_tx.tx_last_reg SI ) ;\n  - tx_valid ( PIN tx_valid ) ;")
    if undriven.count("tx_valid") != good_def.count("tx_valid") + 1:
        raise Failure("the tx_valid edit matches nothing in the case")
    input_on_chain = good_def.replace(
        "( u_ingress.count_reg QN ) ( u_port_regs.cfg_sel_reg SI )", "( u_ingress.count_reg QN )").replace(
        "( PIN rx_data[0] ) ( u_link_rx.rx_valid_reg D ) ;",
        "( PIN rx_data[0] ) ( u_link_rx.rx_valid_reg D ) ( u_port_regs.cfg_sel_reg SI ) ;")
    if input_on_chain.count("cfg_sel_reg SI") != 1 or "rx_valid_reg D ) ( u_port_regs" not in input_on_chain:
        raise Failure("the rx_data[0] edit matches nothing in the case")
    for name, text in (("good", good_def), ("skipped", broken), ("undriven", undriven),
                       ("input_on_chain", input_on_chain)):
        path = os.path.join(folder, f"{name}.def")
        with open(path, "w") as stream:
            stream.write(text)
        script = os.path.join(folder, f"{name}.tcl")
        with open(script, "w") as stream:
            stream.write(f"read_lef {platform}/lef/asap7_tech_1x_201209.lef\n"
                         f"read_lef {platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef\n"
                         f"read_def {path}\nwrite_verilog {os.path.join(folder, name + '.v')}\nexit\n")
        run(["openroad", "-no_init", "-exit", script], os.path.join(folder, f"{name}_netlist.log"))
        netlists[name] = os.path.join(folder, f"{name}.v")
    with open(os.path.join(case, "scan_chains.txt")) as stream:
        report = stream.read()
    off_by_one = os.path.join(folder, "off_by_one.txt")
    with open(off_by_one, "w") as stream:
        stream.write(report.replace("chain 0 scan_in[0] scan_out[0] flops 5", "chain 0 scan_in[0] scan_out[0] flops 6"))

    runs = [
        ("good netlist shifts", 0, ["shift", "--netlist", netlists["good"], "--chains", os.path.join(case, "scan_chains.txt")]),
        ("report one flop long", 1, ["shift", "--netlist", netlists["good"], "--chains", off_by_one]),
        ("chain skips a flop", 1, ["shift", "--netlist", netlists["skipped"], "--chains", os.path.join(case, "scan_chains.txt")]),
        ("functional input reaches a chain", 1, ["shift", "--netlist", netlists["input_on_chain"], "--chains", os.path.join(case, "scan_chains.txt")]),
        ("reset known", 0, ["reset", "--netlist", netlists["good"]]),
        ("tx_valid undriven", 1, ["reset", "--netlist", netlists["undriven"]]),
    ]
    passed = 0
    failed = 0
    for index, (label, expected, words) in enumerate(runs):
        words = words[:1] + ["--top", "sms_port", "--work", os.path.join(folder, f"run{index}")] + words[1:]
        if words[0] == "shift":
            words += ["--clock", "core_clk", "--clock", "port_clk", "--extra-cycles", "40"]
        else:
            words += ["--clock-period", "core_clk=0.941", "--clock-period", "port_clk=1.2045",
                      "--control", "^(tx_valid|wr_req|scan_out)$", "--samples", "20"]
        result = subprocess.run([sys.executable, os.path.abspath(__file__)] + words, capture_output=True, text=True)
        summary = [line for line in result.stdout.splitlines() if line.startswith(("FAIL", "scan shift", "reset unknowns"))]
        good = (result.returncode != 0) == bool(expected) and summary
        print(f"{'PASS' if good else 'FAIL'} {label}: exit {result.returncode}, {summary[0] if summary else 'no summary'}")
        passed += bool(good)
        failed += not good
    print(f"gate_sim selftest: {passed} passed, {failed} failed")
    return 1 if failed else 0


def main(argv):
    parser = argparse.ArgumentParser(prog="gate_sim")
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("shift", "reset"):
        command = commands.add_parser(name)
        command.add_argument("--top", required=True)
        command.add_argument("--netlist", required=True)
        command.add_argument("--extra", action="append", default=[], help="more Verilog: partitions, macro models")
        command.add_argument("--work", required=True, help="folder for models, bench and logs")
    shift_command = commands.choices["shift"]
    shift_command.add_argument("--chains", required=True)
    shift_command.add_argument("--partition-chains", help="chain report of sms_port, for the tile")
    shift_command.add_argument("--clock", action="append", required=True, help="port driven by the shift clock")
    shift_command.add_argument("--seed", type=int, default=1)
    shift_command.add_argument("--extra-cycles", type=int, default=200)
    reset_command = commands.choices["reset"]
    reset_command.add_argument("--clock-period", action="append", required=True, help="PORT=NS")
    reset_command.add_argument("--control", action="append", required=True, help="regular expression of control outputs")
    reset_command.add_argument("--reset-ns", type=float, default=100.0)
    reset_command.add_argument("--settle-ns", type=float, default=100.0)
    reset_command.add_argument("--sample-ns", type=float, default=1.0)
    reset_command.add_argument("--samples", type=int, default=200)
    commands.add_parser("selftest").add_argument("--work", required=True)
    arguments = parser.parse_args(argv)
    if arguments.command == "selftest":
        try:
            return selftest(arguments)
        except (Failure, OSError) as error:
            print(f"FAIL selftest: {error}")
            return 1
    for path in [arguments.netlist] + arguments.extra + ([arguments.chains] if arguments.command == "shift" else []):
        if not os.path.isfile(path):
            print(f"FAIL input: {path} does not exist")
            return 1
    try:
        return shift(arguments) if arguments.command == "shift" else reset(arguments)
    except (Failure, subprocess.TimeoutExpired, OSError, ValueError) as error:
        print(f"FAIL {arguments.command}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
