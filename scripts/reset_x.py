#!/usr/bin/env python3
"""Outputs known after reset, gate level"""

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys
import threading
import time

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Clocks and resets of the interface, periods in ps
CLOCKS = {"clk_core": 709.0, "clk_rx": 1551.3, "clk_reg": 4000.0}
RESETS = {"rst_core_n": "clk_core", "rst_rx_n": "clk_rx", "rst_reg_n": "clk_reg"}
RESET_HOLD_PS = 32000.0
PIPELINE_CYCLES = 5

# Checked outputs: domain, first checked cycle, expected value with requests idle.
# A cycle counts edges after the one that ends the domain's reset, and None starts the
# check at the end of the minimum reset hold, while the domain is still in reset.
CHECKS = {
    "pay_valid": ("clk_core", None, 0),
    "pay_frame_start": ("clk_core", PIPELINE_CYCLES, 0),
    "pay_row_start": ("clk_core", PIPELINE_CYCLES, 0),
    "pay_csf": ("clk_core", 0, None),
    "pay_data": ("clk_core", PIPELINE_CYCLES, 0),
    "reg_ack": ("clk_reg", 0, 0),
    "reg_rdata": ("clk_reg", 0, 0),
}
CONTROL_OUTPUTS = ["pay_valid", "pay_frame_start", "pay_row_start", "pay_csf", "reg_ack"]
INFORMATION = {"scan_out": "clk_core"}

KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
CELL_PATTERN = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN_PATTERN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
PORT_PATTERN = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^\s;]+)\s*;", re.M)


def say(text):
    print(f"reset_x: {text}", flush=True)


def fail(text):
    say(f"FAIL, {text}")
    sys.exit(1)


def read_netlist(path, top):
    with open(path) as netlist:
        text = netlist.read()
    header = re.search(rf"^module\s+{re.escape(top)}\b", text, re.M)
    if not header:
        fail(f"no module {top} in {path}")
    body_end = text.find("endmodule", header.end())
    body = text[header.end():body_end]
    ports = {}
    for direction, msb, lsb, name in PORT_PATTERN.findall(body):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        ports[name] = (direction, width, msb, lsb)
    cells = []
    for match in CELL_PATTERN.finditer(body):
        if match.group(1) not in KEYWORDS:
            cells.append(match)
    return text, header.end(), ports, cells


def split_blocks(text, keyword):
    pattern = re.compile(rf"^{keyword}\s+(\w+)\b.*?^end{keyword}\b", re.M | re.S)
    return {match.group(1): match.group(0) for match in pattern.finditer(text)}


def write_cell_models(cell_types, kit_folder, model_folder, path):
    project = {}
    for model in sorted(glob.glob(os.path.join(model_folder, "*.sv"))):
        with open(model) as source:
            for name in re.findall(r"^module\s+(\w+)", source.read(), re.M):
                project[name] = model

    # Collect the kit's modules and tables
    kit_files = sorted(glob.glob(os.path.join(kit_folder, "asap7sc7p5t_*.v"))) + [os.path.join(kit_folder, "empty.v")]
    modules = {}
    primitives = {}
    for kit_file in kit_files:
        if not os.path.isfile(kit_file):
            fail(f"cell models missing: {kit_file}")
        with open(kit_file) as source:
            text = source.read()
        for name, block in split_blocks(text, "primitive").items():
            primitives.setdefault(name, block)
        for name, block in split_blocks(text, "module").items():
            modules.setdefault(name, block)

    # Rename the RVT model of each flavour in use
    used_models = set()
    missing = []
    blocks = []
    for cell in sorted(cell_types):
        if cell in project:
            used_models.add(project[cell])
            continue
        base = re.sub(r"_ASAP7_75t_(R|L|SL)$", "_ASAP7_75t_R", cell)
        if base not in modules:
            missing.append(cell)
            continue
        blocks.append(re.sub(rf"^module\s+{base}\b", f"module {cell}", modules[base], count=1, flags=re.M))
    if missing:
        fail(f"no model for {len(missing)} cell types: {' '.join(missing)}")

    with open(path, "w") as models:
        models.write("`timescale 1ns/10ps\n\n")
        for block in primitives.values():
            models.write(block + "\n\n")
        for block in blocks:
            models.write("`celldefine\n" + block + "\n`endcelldefine\n\n")
    return sorted(used_models)


def output_driver(cells, net):
    for match in cells:
        pins = dict((pin, connection.strip()) for pin, connection in PIN_PATTERN.findall(match.group(3)))
        for pin in ("Y", "QN"):
            if pins.get(pin) == net:
                return match, pins, pin
    return None, None, None


def plant_cut(text, body_start, cells, port, path):
    # Follow buffers and inverters back to the register
    net = port
    for _ in range(16):
        match, pins, pin = output_driver(cells, net)
        if match is None:
            fail(f"planted fault: no driver found for {net}")
        if pin == "QN":
            break
        if not re.match(r"(INV|BUF)", match.group(1)):
            fail(f"planted fault: {net} is driven by {match.group(1)}, not by a register")
        net = pins["A"]
    else:
        fail(f"planted fault: no register within 16 cells of {port}")

    # Feed the register its own output, so it never loads its reset value
    instance = match.group(0)
    cut = re.sub(r"\.D\s*\((\\\S+\s|[^()]*?)\s*\)", lambda _: f".D({pins['QN']} )", instance, count=1)
    if cut == instance:
        fail(f"planted fault: register {match.group(2).strip()} has no D pin")
    start = body_start + match.start()
    with open(path, "w") as netlist:
        netlist.write(text[:start] + cut + text[start + len(instance):])
    say(f"planted fault: register {match.group(2).strip()} of {port} holds its own output")


def picoseconds(value):
    return f"{value:.3f}"


def domain_of(clock):
    return clock.replace("clk_", "")


def write_testbench(path, top, ports, released, end_after_ps, limit_ps):
    lines = ["`timescale 1ps/1fs", "", "module tb;", ""]

    # Hold every input low but the resets, which start asserted
    for name, (direction, width, msb, lsb) in ports.items():
        vector = f"[{msb}:{lsb}] " if msb else ""
        if direction == "input":
            lines.append(f"  logic {vector}{name} = '0;")
        else:
            lines.append(f"  wire {vector}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name in ports)
    lines += ["", f"  {top} dut (", connections, "  );", ""]

    # Run the clocks at their functional periods
    for clock, period in CLOCKS.items():
        lines.append(f"  always #{picoseconds(period / 2)} {clock} = ~{clock};")
    lines.append("")

    # Count each domain's edges and find the one that ends its reset
    for reset, clock in RESETS.items():
        domain = domain_of(clock)
        lines += [
            f"  int {domain}_edges = 0;",
            f"  int {domain}_high_edges = 0;",
            f"  int {domain}_end_edge = -1;",
            f"  realtime {domain}_release_ps = -1;",
            f"  always @(posedge {clock}) begin",
            f"    {domain}_edges++;",
            f"    if ({reset} === 1'b1 && {domain}_end_edge < 0) begin",
            f"      {domain}_high_edges++;",
            f"      if ({domain}_high_edges == 3) begin",
            f"        {domain}_end_edge = {domain}_edges;",
            f"        $display(\"RESETX progress {reset} ends at edge %0d of {clock}, %0.1f ps\", {domain}_edges, $realtime);",
            "      end",
            "    end",
            "  end",
            "",
        ]

    # Hold the resets for the minimum time, then release each between edges of its clock
    lines += ["  initial begin", "    fork"]
    for reset, clock in RESETS.items():
        if reset in released:
            lines += [
                "      begin",
                f"        #{picoseconds(RESET_HOLD_PS)};",
                f"        @(negedge {clock});",
                f"        {reset} = 1'b1;",
                f"        {domain_of(clock)}_release_ps = $realtime;",
                f"        $display(\"RESETX progress {reset} released at %0.1f ps\", $realtime);",
                "      end",
            ]
        else:
            lines.append(f"      $display(\"RESETX progress {reset} held asserted for the whole run\");")
    lines += ["    join", "  end", ""]

    # Sample each output between edges of its clock
    sampled = []
    for name, (direction, width, _, _) in ports.items():
        if direction != "output" or (name not in CHECKS and name not in INFORMATION):
            continue
        sampled.append(name)
        clock, first_cycle, expected = CHECKS.get(name, (INFORMATION.get(name), 0, None))
        domain = domain_of(clock)
        if first_cycle is None:
            window = f"$realtime >= {picoseconds(RESET_HOLD_PS)}"
        else:
            window = f"{domain}_end_edge >= 0 && {domain}_edges - {domain}_end_edge >= {first_cycle}"
        lines += [
            f"  int {name}_samples = 0;",
            f"  int {name}_unknown = 0;",
            f"  int {name}_wrong = 0;",
            f"  int {name}_bits_max = 0;",
            f"  int {name}_bits_last = 0;",
            f"  int {name}_first_unknown = -1;",
            f"  int {name}_last_unknown = -1;",
            f"  int {name}_first_wrong = -1;",
            f"  int {name}_last_unknown_any = 0;",
            f"  string {name}_first_bits = \"none\";",
            f"  always @(negedge {clock}) begin",
            "    int bits;",
            "    string listed;",
            "    bits = 0;",
            "    listed = \"\";",
            f"    for (int index = 0; index < {width}; index++) begin",
            f"      if ($isunknown({name}{'[index]' if width > 1 else ''})) begin",
            "        bits++;",
            "        if (bits <= 8) listed = {listed, $sformatf(\"%0s%0d\", bits == 1 ? \"\" : \",\", index)};",
            "      end",
            "    end",
            f"    {name}_bits_last = bits;",
            f"    if (bits > {name}_bits_max) {name}_bits_max = bits;",
            f"    if (bits != 0) {name}_last_unknown_any = {domain}_edges;",
            f"    if ({window}) begin",
            f"      {name}_samples++;",
            "      if (bits != 0) begin",
            f"        {name}_unknown++;",
            f"        {name}_last_unknown = {domain}_edges;",
            f"        if ({name}_unknown == 1) begin",
            f"          {name}_first_unknown = {domain}_edges;",
            f"          {name}_first_bits = listed;",
        ]
        if name in CHECKS:
            lines.append(
                f"          $display(\"RESETX progress {name} unknown in %0d bits after edge %0d of {clock}, %0.1f ps\", "
                f"bits, {domain}_edges, $realtime);"
            )
        lines += ["        end", "      end"]
        if expected is not None:
            lines += [
                f"      else if ({name} !== {width}'d{expected}) begin",
                f"        {name}_wrong++;",
                f"        if ({name}_wrong == 1) {name}_first_wrong = {domain}_edges;",
                "      end",
            ]
        lines += ["    end", "  end", ""]

    # Stop once every released domain has run long enough out of reset
    ended = " && ".join(f"{domain_of(RESETS[reset])}_end_edge >= 0" for reset in released) or "1'b1"
    lines += [
        "  initial begin",
        f"    wait ({ended});",
        f"    #{picoseconds(end_after_ps)};",
        "    report();",
        "  end",
        "",
        "  initial begin",
        f"    #{picoseconds(limit_ps)};",
        "    $display(\"RESETX progress time limit reached\");",
        "    report();",
        "  end",
        "",
        "  task automatic report();",
    ]
    for reset, clock in RESETS.items():
        domain = domain_of(clock)
        lines.append(
            f"    $display(\"RESETX domain {clock} edges=%0d release_ps=%0.1f end_edge=%0d\", "
            f"{domain}_edges, {domain}_release_ps, {domain}_end_edge);"
        )
    for name in sampled:
        width = ports[name][1]
        kind = "check" if name in CHECKS else "info"
        lines.append(
            f"    $display(\"RESETX {kind} {name} width={width} samples=%0d unknown=%0d wrong=%0d first_unknown=%0d "
            f"last_unknown=%0d first_wrong=%0d bits_max=%0d bits_last=%0d last_unknown_any=%0d first_bits=%0s value=%0h\", "
            f"{name}_samples, {name}_unknown, {name}_wrong, {name}_first_unknown, {name}_last_unknown, "
            f"{name}_first_wrong, {name}_bits_max, {name}_bits_last, {name}_last_unknown_any, {name}_first_bits, {name});"
        )
    lines += ["    $display(\"RESETX end\");", "    $finish;", "  endtask", "", "endmodule", ""]

    with open(path, "w") as testbench:
        testbench.write("\n".join(lines))
    return sampled


def run_simulator(command, log_path, timeout):
    say("simulating: " + " ".join(shlex.quote(word) for word in command))
    started = time.monotonic()
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, cwd=REPOSITORY, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                       text=True, errors="replace", start_new_session=True)
        except OSError as error:
            fail(f"simulator did not start: {error}")

        # Echo progress lines as they come
        def follow():
            for line in process.stdout:
                log.write(line)
                log.flush()
                if line.startswith("RESETX progress"):
                    say(line[len("RESETX progress "):].rstrip())

        reader = threading.Thread(target=follow, daemon=True)
        reader.start()
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, 9)
            process.wait()
            fail(f"simulator timed out after {timeout} s, see {log_path}")
        reader.join()
    say(f"simulator exited with {status} after {time.monotonic() - started:.0f} s")
    return status


RESULT_PATTERN = re.compile(
    r"^RESETX (check|info) (\w+) width=(\d+) samples=(\d+) unknown=(\d+) wrong=(\d+) first_unknown=(-?\d+) "
    r"last_unknown=(-?\d+) first_wrong=(-?\d+) bits_max=(\d+) bits_last=(\d+) last_unknown_any=(\d+) "
    r"first_bits=(\S+) value=(\S+)$"
)
DOMAIN_PATTERN = re.compile(r"^RESETX domain (\w+) edges=(\d+) release_ps=(-?[\d.]+) end_edge=(-?\d+)$")


def cycle_text(edge, end_edge):
    if end_edge < 0:
        return f"edge {edge}"
    return f"cycle {edge - end_edge}"


def judge(log_path, sampled):
    domains = {}
    results = {}
    unparsed = []
    other = []
    ended = False
    with open(log_path) as log:
        for line in log:
            line = line.rstrip("\n")
            if line.startswith("RESETX progress"):
                continue
            if line == "RESETX end":
                ended = True
            elif line.startswith("RESETX domain"):
                match = DOMAIN_PATTERN.match(line)
                if not match:
                    unparsed.append(line)
                    continue
                domains[match.group(1)] = (int(match.group(2)), float(match.group(3)), int(match.group(4)))
            elif line.startswith("RESETX"):
                match = RESULT_PATTERN.match(line)
                if not match:
                    unparsed.append(line)
                    continue
                fields = match.groups()
                results[fields[1]] = {
                    "kind": fields[0], "width": int(fields[2]), "samples": int(fields[3]), "unknown": int(fields[4]),
                    "wrong": int(fields[5]), "first_unknown": int(fields[6]), "last_unknown": int(fields[7]),
                    "first_wrong": int(fields[8]), "bits_max": int(fields[9]), "bits_last": int(fields[10]),
                    "last_unknown_any": int(fields[11]), "first_bits": fields[12], "value": fields[13],
                }
            elif re.search(r"\b(error|fatal)\b", line, re.I):
                unparsed.append(line)
            elif line.strip():
                other.append(line)

    misses = []
    if other:
        say(f"{len(other)} other lines in the log, the first: {other[0][:200]}")
    for line in unparsed:
        misses.append(f"unexpected line in the log: {line[:200]}")
    if not ended:
        misses.append("the testbench did not report")

    # Each reset must end
    for reset, clock in RESETS.items():
        if clock not in domains:
            misses.append(f"no report of {clock}")
            continue
        edges, release_ps, end_edge = domains[clock]
        if end_edge < 0:
            misses.append(f"{reset} never ended ({edges} edges of {clock}), so outputs after it went unchecked")
        else:
            say(f"{reset} released at {release_ps:.1f} ps, ends at edge {end_edge} of {clock}, {edges - end_edge} edges after it")

    # Outputs checked against the interface
    for name in sampled:
        if name not in results:
            misses.append(f"no result for {name}")
            continue
        result = results[name]
        clock = CHECKS[name][0] if name in CHECKS else INFORMATION[name]
        end_edge = domains.get(clock, (0, 0, -1))[2]
        if result["bits_last"]:
            known_from = "never known"
        else:
            known_from = "known from " + cycle_text(result["last_unknown_any"] + 1, end_edge)
        if result["kind"] == "info":
            say(f"{name}: {result['bits_last']} of {result['width']} bits unknown at the end, "
                f"{result['bits_max']} at most (not checked)")
            continue
        first = CHECKS[name][1]
        window = "end of the reset hold" if first is None else f"cycle {first}"
        if result["samples"] == 0:
            misses.append(f"{name}: no sample from {window} on")
            continue
        line = f"{name}: {result['samples']} samples of {clock} from {window} on, {known_from}, last value {result['value']}"
        if result["unknown"]:
            misses.append(
                f"{name} unknown in {result['unknown']} samples, first at {cycle_text(result['first_unknown'], end_edge)} "
                f"(bits {result['first_bits']}), last at {cycle_text(result['last_unknown'], end_edge)}, "
                f"{result['bits_max']} of {result['width']} bits at most"
            )
            line += ", UNKNOWN"
        if result["wrong"]:
            misses.append(
                f"{name} differs from its idle value {CHECKS[name][2]} in {result['wrong']} samples, "
                f"first at {cycle_text(result['first_wrong'], end_edge)}"
            )
            line += ", WRONG VALUE"
        say(line)

    expected = set(CHECKS) | set(INFORMATION)
    for name in sorted(expected - set(sampled)):
        if name in CONTROL_OUTPUTS:
            misses.append(f"control output {name} is not a port of the netlist")
    return misses


def main():
    parser = argparse.ArgumentParser(description="Outputs known after reset, gate level")
    parser.add_argument("netlist", help="layout netlist of the block")
    parser.add_argument("--top", default="gmp_mapper")
    parser.add_argument("--build", default=os.path.join(REPOSITORY, "build", "resetx"))
    parser.add_argument("--cells", default=os.path.join(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"), "verilog", "stdcell"))
    parser.add_argument("--models", default=os.path.join(REPOSITORY, "tb", "models"))
    parser.add_argument("--after-ns", type=float, default=1000.0, help="run time after the last reset ends")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for the simulator")
    parser.add_argument("--plant", choices=["cut-register", "held-reset"], help="run on a planted fault, which must fail")
    parser.add_argument("--plant-port", default="pay_csf", help="output whose register is cut")
    arguments = parser.parse_args()

    # Take the simulator from the environment
    simulate = shlex.split(os.environ.get("SIMULATE", ""))
    if not simulate:
        fail("SIMULATE is not set")
    if "SIMULATE_NETLIST_OPTIONS" not in os.environ:
        fail("SIMULATE_NETLIST_OPTIONS is not set")
    netlist_options = shlex.split(os.environ["SIMULATE_NETLIST_OPTIONS"])

    # Read the netlist
    netlist = os.path.abspath(arguments.netlist)
    if not os.path.isfile(netlist):
        fail(f"no netlist at {netlist}")
    label = arguments.plant or "run"
    folder = os.path.join(os.path.abspath(arguments.build), label)
    os.makedirs(folder, exist_ok=True)
    say(f"reading {netlist}")
    text, body_start, ports, cells = read_netlist(netlist, arguments.top)
    cell_types = {match.group(1) for match in cells}
    say(f"{len(ports)} ports, {len(cells)} cells of {len(cell_types)} types")
    for name in list(CLOCKS) + list(RESETS) + CONTROL_OUTPUTS:
        if name not in ports:
            fail(f"port {name} missing from {arguments.top}")

    # Plant a fault in a copy when asked
    released = set(RESETS)
    if arguments.plant == "cut-register":
        if arguments.plant_port not in ports:
            fail(f"no port {arguments.plant_port}")
        netlist = os.path.join(folder, "netlist.v")
        plant_cut(text, body_start, cells, arguments.plant_port, netlist)
    elif arguments.plant == "held-reset":
        released.discard("rst_core_n")
        say("planted fault: rst_core_n is never released")

    # Write the cell models, the testbench and the file list
    cell_models = os.path.join(folder, "cells.v")
    project_models = write_cell_models(cell_types, arguments.cells, arguments.models, cell_models)
    end_after_ps = arguments.after_ns * 1000.0
    limit_ps = RESET_HOLD_PS + 8 * max(CLOCKS.values()) + end_after_ps
    testbench = os.path.join(folder, "tb.sv")
    sampled = write_testbench(testbench, arguments.top, ports, released, end_after_ps, limit_ps)
    file_list = os.path.join(folder, "files.f")
    with open(file_list, "w") as listing:
        listing.write("\n".join([cell_models] + project_models + [netlist, testbench]) + "\n")
    say(f"testbench {testbench}, {len(sampled)} outputs sampled, {arguments.after_ns:.0f} ns after the last reset ends")

    # Simulate and judge
    log_path = os.path.join(folder, "sim.log")
    command = simulate + netlist_options + ["-f", file_list, "--top", "tb", "--seed", str(arguments.seed)]
    status = run_simulator(command, log_path, arguments.timeout)
    misses = judge(log_path, sampled)
    if status != 0:
        misses.insert(0, f"simulator exit status {status}")

    if misses:
        for miss in misses:
            say(f"MISS {miss}")
        say(f"FAIL, {len(misses)} misses, see {log_path}")
        return 1
    say("PASS, every checked output known and at its idle value after reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
