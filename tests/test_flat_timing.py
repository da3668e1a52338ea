# ==========================================================================
# test_flat_timing.py  Flat timing passes a good pair, stops bad inputs
# ==========================================================================

import os
import re
import subprocess

import pytest


ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
DRIVER = os.path.join(ROOT, "scripts", "flat_timing.sh")
SLICES = 8

# --------------------------------------------------------------------------
# Synthetic design
# --------------------------------------------------------------------------

# A few cells with fixed delays, in ps and fF, enough for registers, an OR
# tree, a clock tree and one SRAM. The SRAM takes the kit's name so that the
# script counts its clock pin.
LIBERTY = """library (flat_case) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, ff);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  nom_process : 1.0;
  nom_voltage : 0.7;
  nom_temperature : 25.0;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
%s
}
"""

DELAY = """      timing () {
        related_pin : "%s";
        %s
        cell_rise (scalar) { values ("%d"); }
        cell_fall (scalar) { values ("%d"); }
        rise_transition (scalar) { values ("10"); }
        fall_transition (scalar) { values ("10"); }
      }
"""

CHECKS = """      timing () {
        related_pin : "%s";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("20"); }
        fall_constraint (scalar) { values ("20"); }
      }
      timing () {
        related_pin : "%s";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("5"); }
        fall_constraint (scalar) { values ("5"); }
      }
"""


def combinational(name, inputs, function, delay):
    pins = "".join('    pin (%s) { direction : input; capacitance : 0.5; }\n' % pin for pin in inputs)
    arcs = "".join(DELAY % (pin, "timing_sense : positive_unate;", delay, delay) for pin in inputs)
    return ("  cell (%s) {\n    area : 1;\n%s    pin (Y) {\n      direction : output;\n"
            "      function : \"%s\";\n%s    }\n  }\n" % (name, pins, function, arcs))


def liberty_text():
    flop = ("  cell (DFF) {\n    area : 4;\n    ff (IQ, IQN) { clocked_on : \"CLK\"; next_state : \"D\"; }\n"
            "    pin (CLK) { direction : input; clock : true; capacitance : 0.5; }\n"
            "    pin (D) {\n      direction : input;\n      capacitance : 0.5;\n%s    }\n"
            "    pin (Q) {\n      direction : output;\n      function : \"IQ\";\n%s    }\n  }\n"
            % (CHECKS % ("CLK", "CLK"), DELAY % ("CLK", "timing_type : rising_edge;", 40, 40)))
    sram = ("  cell (fakeram_256x128) {\n    area : 100;\n"
            "    pin (clk) { direction : input; clock : true; capacitance : 1.0; }\n"
            "    pin (ce_in) {\n      direction : input;\n      capacitance : 0.5;\n%s    }\n"
            "    pin (rd_out) {\n      direction : output;\n%s    }\n  }\n"
            % (CHECKS % ("clk", "clk"), DELAY % ("clk", "timing_type : rising_edge;", 200, 200)))
    scan_flop = ("  cell (SDFH) {\n    area : 5;\n"
                 "    ff (IQ, IQN) { clocked_on : \"CLK\"; next_state : \"(D&!SE)+(SI&SE)\"; }\n"
                 "    pin (CLK) { direction : input; clock : true; capacitance : 0.5; }\n%s"
                 "    pin (QN) {\n      direction : output;\n      function : \"IQN\";\n%s    }\n  }\n"
                 % ("".join("    pin (%s) {\n      direction : input;\n      capacitance : 0.5;\n%s    }\n"
                            % (pin, CHECKS % ("CLK", "CLK")) for pin in ("D", "SI", "SE")),
                    DELAY % ("CLK", "timing_type : rising_edge;", 40, 40)))
    gate = ("  cell (ICGx1_ASAP7_75t_R) {\n    area : 3;\n"
            "    pin (CLK) { direction : input; clock : true; capacitance : 0.5; }\n%s"
            "    pin (GCLK) {\n      direction : output;\n      function : \"CLK\";\n%s    }\n  }\n"
            % ("".join("    pin (%s) {\n      direction : input;\n      capacitance : 0.5;\n%s    }\n"
                       % (pin, CHECKS % ("CLK", "CLK")) for pin in ("ENA", "SE")),
               DELAY % ("CLK", "timing_sense : positive_unate;", 20, 20)))
    cells = (combinational("BUF", ["A"], "A", 20) + combinational("BUFx2_ASAP7_75t_R", ["A"], "A", 20)
             + combinational("OR2", ["A", "B"], "A+B", 25) + flop + scan_flop + gate + sram)
    return LIBERTY % cells


class Module:
    """Flat netlist of one module, with the pins of every net for the SPEF."""

    def __init__(self, name, inputs, outputs):
        self.name = name
        self.inputs = inputs
        self.outputs = outputs
        self.wires = []
        self.instances = []
        self.nets = {port: [("*P", port, "I" if port in inputs else "O")] for port in inputs + outputs}

    def net(self, name):
        if name not in self.nets:
            self.nets[name] = []
            self.wires.append(name)
        return name

    def place(self, cell, instance, connections, directions):
        self.instances.append((cell, instance, connections))
        for pin, net in connections.items():
            self.nets[self.net(net)].append(("*I", "%s:%s" % (instance, pin), directions.get(pin, "I")))

    def buffer(self, instance, source, sink):
        self.place("BUF", instance, {"A": source, "Y": sink}, {"Y": "O"})

    def flop(self, instance, clock, data, output):
        self.place("DFF", instance, {"CLK": clock, "D": data, "Q": output}, {"Q": "O"})

    def verilog(self):
        lines = ["module %s (%s);" % (self.name, ", ".join(buses(self.inputs + self.outputs)))]
        for direction, ports in (("input", self.inputs), ("output", self.outputs)):
            lines += ["  %s %s%s;" % (direction, "" if width is None else "[%d:0] " % width, port)
                      for port, width in buses(ports).items()]
        lines += ["  wire %s;" % wire for wire in self.wires]
        for cell, instance, connections in self.instances:
            pins = ", ".join(".%s(%s)" % (pin, net) for pin, net in buses(connections, joined=True).items())
            lines.append("  %s %s (%s);" % (cell, escape(instance), pins))
        lines.append("endmodule")
        return "\n".join(lines) + "\n"

    def spef(self):
        lines = ['*SPEF "IEEE 1481-1998"', '*DESIGN "%s"' % self.name, '*DATE "0"', '*VENDOR "0"',
                 '*PROGRAM "0"', '*VERSION "0"', '*DESIGN_FLOW "NAME_SCOPE LOCAL"', "*DIVIDER /",
                 "*DELIMITER :", "*BUS_DELIMITER []", "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 KOHM",
                 "*L_UNIT 1 HENRY", "", "*PORTS"]
        lines += ["%s %s" % (port, "I" if port in self.inputs else "O") for port in self.inputs + self.outputs]
        # One node a net, with each pin hung on it through a small resistor
        for net, pins in self.nets.items():
            node = "%s:1" % spef_name(net)
            lines += ["", "*D_NET %s 1.0" % spef_name(net), "*CONN"]
            lines += ["%s %s %s" % (kind, spef_name(pin), direction) for kind, pin, direction in pins]
            lines += ["*CAP", "1 %s 1.0" % node, "*RES"]
            lines += ["%d %s %s 0.01" % (index + 1, node, spef_name(pin)) for index, (_, pin, _) in enumerate(pins)]
            lines.append("*END")
        return "\n".join(lines) + "\n"


# Bits named NAME[i] make one bus NAME[n:0]. A bus of connections joins
# its nets, MSB first; a name without a bit stands alone (width None).
def buses(names, joined=False):
    found = {}
    for name in names:
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        if match:
            found.setdefault(match.group(1), {})[int(match.group(2))] = names[name] if joined else name
        else:
            found[name] = names[name] if joined else None
    if joined:
        return {base: "{%s}" % ", ".join(bits[bit] for bit in sorted(bits, reverse=True))
                if isinstance(bits, dict) else bits for base, bits in found.items()}
    return {base: max(bits) if isinstance(bits, dict) else None for base, bits in found.items()}


def escape(name):
    return "\\%s " % name if "." in name else name


def spef_name(name):
    return name.replace(".", "\\.")


# Buffers in a chain, 20 ps each; the last drives sink
def chain(module, name, source, sink, stages):
    for stage in range(stages):
        net = sink if stage == stages - 1 else "%s_net_%d" % (name, stage)
        module.buffer("%s_%d" % (name, stage), source, net)
        source = net
    return source


# Scan chains of a slice, each of CHAIN_FLOPS scan flops, and the top's
# own chain, numbered after the slices'
CHAINS = 2
CHAIN_FLOPS = 3
TOP_CHAIN = SLICES * CHAINS
SCAN_INPUTS = ["scan_in[%d]" % index for index in range(CHAINS)]
SCAN_OUTPUTS = ["scan_out[%d]" % index for index in range(CHAINS)]


# Eight SRAMs as a slice has, on a branch of their own that late_srams
# buffers delay after the registers. With scan, chain 1 runs on a clock
# gate whose test pin scan_en drives.
def slice_module(late_srams=0, scan=False):
    inputs = ["clk", "core_valid", "seam_in_valid", "stat_in_valid", "rel_req", "cfg_left"]
    outputs = ["core_ready", "seam_out_valid", "stat_out_valid", "sb_ready", "ret_valid"]
    if scan:
        inputs += ["scan_en"] + SCAN_INPUTS
        outputs += SCAN_OUTPUTS
    module = Module("frw_slice", inputs, outputs)
    module.buffer("clock_root", "clk", "clock")
    sram_clock = chain(module, "sram_delay", "clock", "sram_clock", late_srams) if late_srams else "clock"
    for bank in range(8):
        module.place("fakeram_256x128", "u_bank_%d" % bank,
                     {"clk": sram_clock, "ce_in": "request", "rd_out": "word" if bank == 0 else "word_%d" % bank},
                     {"rd_out": "O"})
    module.flop("core_ready_q", "clock", "core_valid", "core_ready")
    module.flop("seam_in_q", "clock", "seam_in_valid", "seam_held")
    module.flop("seam_out_q", "clock", "core_valid", "seam_out_valid")
    module.flop("stat_in_q", "clock", "stat_in_valid", "stat_held")
    module.place("OR2", "stat_merge", {"A": "seam_held", "B": "stat_held", "Y": "stat_next"}, {"Y": "O"})
    module.flop("stat_out_q", "clock", "stat_next", "stat_out_valid")
    module.flop("request_q", "clock", "rel_req", "request")
    module.flop("ret_q", "clock", "word", "ret_valid")
    module.flop("ready_q", "clock", "cfg_left", "sb_ready")
    if scan:
        module.buffer("scan_enable_root", "scan_en", "scan_enable")
        module.place("ICGx1_ASAP7_75t_R", "u_gate.u_icg",
                     {"CLK": "clock", "ENA": "request", "SE": "scan_enable", "GCLK": "gated_clock"}, {"GCLK": "O"})
        for index in range(CHAINS):
            scan_chain(module, index, "scan_in[%d]" % index, "scan_out[%d]" % index,
                       "gated_clock" if index else "clock", "stat_next", "scan_enable", "scan_chain_%d" % index)
    return module


# One chain from port to port, each flop's QN into the next one's SI
def scan_chain(module, index, scan_in, scan_out, clock, data, enable, name, flops=CHAIN_FLOPS):
    link = "scan_input_net_%d" % index
    module.buffer("scan_input_%d" % index, scan_in, link)
    for position in range(flops):
        output = "%s_link_%d" % (name, position)
        module.place("SDFH", "%s_q_%d" % (name, position),
                     {"CLK": clock, "D": data, "SI": link, "SE": enable, "QN": output}, {"QN": "O"})
        link = output
    module.buffer("scan_output_%d" % index, link, scan_out)


# late_tap delays one tap, trunk the whole tree, slow_link the seam link
# into one slice and slow_scan the first chain into one, in buffers of
# 20 ps
def top_module(copies, open_pin=None, late_tap=None, trunk=0, slow_link=None, scan=False, slow_scan=None):
    inputs = ["clk", "core0_valid", "out_ready"] + ["core%d_valid" % k for k in range(1, SLICES)]
    outputs = ["core%d_ready" % k for k in range(SLICES)] + ["out_valid"]
    if scan:
        inputs += ["rst_n", "core0_data[0]", "core0_tag[0]", "scan_en"]
        inputs += ["scan_in[%d]" % index for index in range(TOP_CHAIN + 1)]
        outputs += ["out_data[0]", "out_tag[0]"] + ["scan_out[%d]" % index for index in range(TOP_CHAIN + 1)]
    module = Module("frw_top", inputs, outputs)
    if trunk:
        chain(module, "clock_trunk_delay", "clk", "clock_late", trunk)
        module.buffer("clock_root", "clock_late", "clock_trunk")
    else:
        module.buffer("clock_root", "clk", "clock_trunk")
    module.buffer("clock_top", "clock_trunk", "clock_units")
    for k in range(SLICES):
        source = "clock_trunk"
        # Five more buffers put this tap 100 ps after the others
        if k == late_tap:
            for stage in range(5):
                module.buffer("clock_delay_%d" % stage, source, "tap_delay_%d" % stage)
                source = "tap_delay_%d" % stage
        module.buffer("clock_tap_%d" % k, source, "tap_%d" % k)
    module.flop("u_config.value_q", "clock_units", "core0_valid", "config_value")
    module.flop("u_config.accept_q", "clock_units", "ready_0", "config_accept")
    for k in range(SLICES):
        module.flop("u_sequencer.ready_q_%d" % k, "clock_units", "sb_%d" % k, "queued_%d" % k)
        module.flop("u_sequencer.grant_q_%d" % k, "clock_units", "queued_%d" % k, "grant_%d" % k)
    for pair in range(SLICES // 2):
        module.place("OR2", "pair_or_%d" % pair, {"A": "ret_%d" % (2 * pair), "B": "ret_%d" % (2 * pair + 1),
                                                  "Y": "pair_in_%d" % pair}, {"Y": "O"})
        module.flop("u_spine.pair_valid_q_%d" % pair, "clock_units", "pair_in_%d" % pair, "pair_%d" % pair)
    for half in range(2):
        module.place("OR2", "half_or_%d" % half, {"A": "pair_%d" % (2 * half), "B": "pair_%d" % (2 * half + 1),
                                                  "Y": "half_in_%d" % half}, {"Y": "O"})
        module.flop("u_spine.half_valid_q_%d" % half, "clock_units", "half_in_%d" % half, "half_%d" % half)
    module.place("OR2", "out_or", {"A": "half_0", "B": "half_1", "Y": "out_next"}, {"Y": "O"})
    module.flop("u_output.out_valid_q", "clock_units", "out_next", "out_valid")
    if scan:
        # Every port that the shift constraints name
        module.flop("u_reset.sync_q", "clock_units", "rst_n", "reset_sync")
        module.place("OR2", "tag_or", {"A": "core0_tag[0]", "B": "reset_sync", "Y": "tag_next"}, {"Y": "O"})
        module.flop("u_output.tag_q", "clock_units", "tag_next", "out_tag[0]")
        module.flop("u_output.data_q", "clock_units", "core0_data[0]", "out_data[0]")

        chain(module, "scan_enable_top", "scan_en", "scan_enable", 2)
        scan_chain(module, TOP_CHAIN, "scan_in[%d]" % TOP_CHAIN, "scan_out[%d]" % TOP_CHAIN, "clock_units",
                   "core0_valid", "scan_enable", "u_test.chain", flops=2)

    # The shift constraints time every input from the mean clock arrival,
    # so the inputs into the slices pass two buffers, as much as their hold
    # needs.
    slice_inputs = {port: port for port in ["out_ready"] + ["core%d_valid" % k for k in range(SLICES)]}
    if scan:
        for port in slice_inputs:
            slice_inputs[port] = chain(module, "%s_input" % port, port, "%s_buffered" % port, 2)
    for k in copies:
        connections = {"clk": "tap_%d" % k, "core_valid": slice_inputs["core%d_valid" % k],
                       "core_ready": "core%d_ready" % k if k else "ready_0",
                       "seam_in_valid": "seam_%d" % (k + 1) if k + 1 < SLICES else slice_inputs["out_ready"],
                       "stat_in_valid": "stat_%d" % (k - 1) if k else slice_inputs["out_ready"],
                       "rel_req": "release_%d" % k, "cfg_left": "config_value",
                       "sb_ready": "sb_%d" % k, "ret_valid": "ret_%d" % k}
        if k:
            connections["seam_out_valid"] = "seam_%d" % k
        if k + 1 < SLICES:
            connections["stat_out_valid"] = "stat_%d" % k
        # The grant leaves a top register, earlier than the slice's, so
        # a buffer holds it
        module.buffer("grant_buffer_%d" % k, "grant_%d" % k, "release_%d" % k)
        if open_pin and open_pin[0] == k:
            del connections[open_pin[1]]
        if slow_link == k:
            connections["seam_in_valid"] = chain(module, "seam_delay", "seam_%d" % (k + 1), "seam_slow", 25)
        directions = {pin: "O" for pin in ("core_ready", "seam_out_valid", "stat_out_valid", "sb_ready",
                                           "ret_valid") + tuple(SCAN_OUTPUTS)}
        if scan:
            connections["scan_en"] = "scan_enable"
            for index in range(CHAINS):
                number = CHAINS * k + index
                entry = "scan_entry_%d" % number
                stages = 400 if slow_scan == k and index == 0 else 2
                chain(module, "scan_port_%d" % number, "scan_in[%d]" % number, entry, stages)
                connections["scan_in[%d]" % index] = entry
                connections["scan_out[%d]" % index] = "scan_exit_%d" % number
                module.buffer("scan_exit_port_%d" % number, "scan_exit_%d" % number, "scan_out[%d]" % number)
        module.place("frw_slice", "u_slice_%d" % k, connections, directions)
    module.buffer("ready_0_port", "ready_0", "core0_ready")
    return module


def write_case(folder, copies=range(SLICES), open_pin=None, late_tap=None, late_srams=0, trunk=0,
               slow_link=None, scan=False, slow_scan=None):
    os.makedirs(folder, exist_ok=True)
    slice_part = slice_module(late_srams, scan)
    top = top_module(list(copies), open_pin, late_tap, trunk, slow_link, scan, slow_scan)
    files = {"lib": "cells.lib", "slice_v": "slice.v", "slice_spef": "slice.spef", "top_v": "top.v",
             "top_spef": "top.spef", "sdc": "top.sdc"}
    paths = {key: os.path.join(folder, name) for key, name in files.items()}
    texts = {"lib": liberty_text(), "slice_v": slice_part.verilog(), "slice_spef": slice_part.spef(),
             "top_v": top.verilog(), "top_spef": top.spef(),
             "sdc": ("create_clock -name clk -period 1000 [get_ports clk]\n"
                     "set_input_delay 100 -clock clk [delete_from_list [all_inputs] [get_ports clk]]\n"
                     "set_output_delay 100 -clock clk [all_outputs]\n")}
    for key, path in paths.items():
        with open(path, "w") as handle:
            handle.write(texts[key])
    return paths


# --------------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------------

def targets_of(stdout):
    targets = {}
    for line in stdout.splitlines():
        fields = line.split()
        if len(fields) == 5 and fields[0] == "TARGET":
            targets[fields[1]] = fields[4]
    return targets


# Rows by corner and check, each of the one mode
def summary_of(path, mode="func"):
    with open(path) as handle:
        rows = [line.split() for line in handle]
    assert rows[0][:3] == ["mode", "corner", "check"]
    assert {row[0] for row in rows[1:]} == {mode}
    assert {len(row) for row in rows} == {len(rows[0])}
    return {(row[1], row[2]): dict(zip(rows[0], row)) for row in rows[1:]}


# The shift mode reads the committed shift constraints unless sdc is given
def run(paths, *extra, spef=True, session="timing", corner="ss", mode="func", sdc=None, env=None):
    folder = os.path.dirname(paths["lib"])
    summary = {"func": "summary.txt", "shift": "shift.txt"}[mode] if session == "timing" else "clocks.txt"
    command = [DRIVER, corner, "--mode", mode, "--session", session, "--libs", paths["lib"],
               "--slice-netlist", paths["slice_v"], "--top-netlist", paths["top_v"],
               "--out", os.path.join(folder, "out" if mode == "func" else "out_" + mode),
               "--summary", os.path.join(folder, summary), "--threads", "1"]
    if sdc or mode == "func":
        command += ["--sdc", sdc or paths["sdc"]]
    if spef:
        command += ["--slice-spef", paths["slice_spef"], "--top-spef", paths["top_spef"]]
    command += list(extra)
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=120, env=env)
    return result, targets_of(result.stdout)


BUDGET_GROUPS = ["cfg", "core_ready", "core_valid", "rel", "ret", "sb", "seam_in", "seam_out", "stat_in",
                 "stat_out"]


def test_good_pair_passes(tmp_path):
    paths = write_case(str(tmp_path))
    result, targets = run(paths)
    assert result.returncode == 0, result.stdout + result.stderr
    assert len(targets) == 16 + 2 * len(BUDGET_GROUPS)
    assert {"flat_ss_budget_%s_%s_ps" % (group, check) for group in BUDGET_GROUPS
            for check in ("max", "min")} <= set(targets)
    assert set(targets.values()) == {"PASS"}
    assert "FLAT ss PASS" in result.stdout
    summary = summary_of(str(tmp_path / "summary.txt"))
    assert sorted(summary) == [("ss", "hold"), ("ss", "setup")]
    assert {row["result"] for row in summary.values()} == {"PASS"}
    assert summary[("ss", "hold")]["basis"] == "spef,propagated"
    assert "7 timed, 1 unloaded" in result.stdout


def test_late_tap_fails_seam_hold(tmp_path):
    paths = write_case(str(tmp_path), late_tap=3)
    result, targets = run(paths)
    assert result.returncode == 1, result.stdout + result.stderr
    assert targets["flat_ss_seam_hold_ps"] == "FAIL"
    assert targets["flat_ss_status_hold_ps"] == "FAIL"
    assert targets["flat_ss_seam_setup_ps"] == "PASS"
    assert "seam_4_3_hold_ps" in result.stdout
    summary = summary_of(str(tmp_path / "summary.txt"))
    assert summary[("ss", "hold")]["result"] == "FAIL"
    assert float(summary[("ss", "hold")]["seam_ps"]) < 0


# Twenty-five buffers, 500 ps, on the seam link into slice 4
def test_slow_link_fails_its_budgets(tmp_path):
    paths = write_case(str(tmp_path), slow_link=4)
    result, targets = run(paths)
    assert result.returncode == 1, result.stdout + result.stderr
    assert targets["flat_ss_budget_seam_in_max_ps"] == "FAIL"
    assert targets["flat_ss_budget_seam_out_max_ps"] == "PASS"
    assert targets["flat_ss_budget_stat_in_max_ps"] == "PASS"
    assert targets["flat_ss_seam_setup_ps"] == "PASS"
    assert "at u_slice_4/seam_in_valid" in result.stdout
    table = (tmp_path / "out" / "budgets_ss.txt").read_text().splitlines()
    failing = [line.split()[:4] for line in table[1:] if float(line.split()[6]) < 0]
    assert failing == [["4", "seam_in_*", "in", "max"]]


# A port that no budget binds cannot be judged, so its group fails
def test_port_without_budget_fails(tmp_path):
    paths = write_case(str(tmp_path))
    config = tmp_path / "budgets.toml"
    with open(os.path.join(ROOT, "signoff", "frw_slice.toml")) as handle:
        text = handle.read()
    config.write_text(text.replace('name      = ["cfg_*"]', 'name      = ["cfg_right"]'))
    result, targets = run(paths, "--budgets", str(config))
    assert result.returncode == 1, result.stdout + result.stderr
    assert targets["flat_ss_budget_none_max_ps"] == "FAIL"
    assert "FLAT ss budget_missing u_slice_0/cfg_left" in result.stdout


def test_run_without_spef_fails_its_targets(tmp_path):
    paths = write_case(str(tmp_path))
    result, targets = run(paths, "--no-spef", spef=False)
    assert result.returncode == 1
    assert "NO SPEF READ" in result.stdout
    assert targets["flat_ss_setup_wns_ps"] == "FAIL"
    assert targets["flat_ss_seam_hold_ps"] == "FAIL"
    assert targets["flat_ss_budget_seam_in_max_ps"] == "FAIL"
    assert targets["flat_ss_unannotated_drivers"] == "FAIL"


def test_ideal_clocks_never_pass(tmp_path):
    paths = write_case(str(tmp_path))
    result, targets = run(paths, "--ideal-clocks")
    assert result.returncode == 1
    assert targets["flat_ss_hold_wns_ps"] == "FAIL"
    summary = summary_of(str(tmp_path / "summary.txt"))
    assert summary[("ss", "setup")]["basis"] == "spef,ideal"
    assert summary[("ss", "setup")]["result"] == "FAIL"
    result, targets = run(paths, "--ideal-clocks", session="clocks")
    assert result.returncode == 1
    assert targets["flat_ss_clock_skew_ps"] == "FAIL"


# --------------------------------------------------------------------------
# Clock levels
# --------------------------------------------------------------------------

def test_clock_levels_pass(tmp_path):
    paths = write_case(str(tmp_path))
    for corner in ("ss", "ff"):
        result, targets = run(paths, session="clocks", corner=corner)
        assert result.returncode == 0, result.stdout + result.stderr
        assert targets == {"flat_%s_%s" % (corner, key): "PASS" for key in (
            "unannotated_drivers", "partially_annotated", "slice_pins_open", "black_boxes", "tap_window_ps",
            "clock_insertion_ps", "clock_skew_ps")}
    summary = summary_of(str(tmp_path / "clocks.txt"))
    assert sorted(summary) == [("ff", "clocks"), ("ss", "clocks")]
    assert summary[("ss", "clocks")]["skew_ps"] == "20.1"
    listing = (tmp_path / "out" / "clock_arrivals_ff.txt").read_text().splitlines()
    assert len(listing) == 1 + 89 + 64


@pytest.mark.parametrize("damage, failing", [
    ({"late_tap": 3}, {"tap_window_ps", "clock_skew_ps"}),
    ({"trunk": 30}, {"clock_insertion_ps"}),
    ({"late_srams": 5}, {"clock_skew_ps"}),
])
def test_clock_levels_fail(tmp_path, damage, failing):
    paths = write_case(str(tmp_path), **damage)
    result, targets = run(paths, session="clocks")
    assert result.returncode == 1, result.stdout + result.stderr
    assert {key[len("flat_ss_"):] for key, verdict in targets.items() if verdict == "FAIL"} == failing


def test_clock_levels_need_every_sram(tmp_path):
    paths = write_case(str(tmp_path))
    with open(paths["slice_v"]) as handle:
        text = handle.read()
    with open(paths["slice_v"], "w") as handle:
        handle.write(text.replace("fakeram_256x128 u_bank_7", "DFF u_bank_7").replace(
            ".ce_in(request), .rd_out(word_7)", ".D(request), .Q(word_7)"))
    result, _ = run(paths, session="clocks")
    assert result.returncode == 2, result.stdout + result.stderr
    assert "FLAT ERROR 56 SRAM clock pins, not 64" in result.stdout
    summary = summary_of(str(tmp_path / "clocks.txt"))
    assert summary[("ss", "clocks")]["result"] == "ERROR"


def stopped(result, tmp_path, message, mode="func"):
    assert result.returncode == 2, result.stdout + result.stderr
    assert "FLAT ERROR " + message in result.stdout
    assert not targets_of(result.stdout)
    summary = summary_of(str(tmp_path / {"func": "summary.txt", "shift": "shift.txt"}[mode]), mode)
    assert {row["result"] for row in summary.values()} == {"ERROR"}


def test_absent_slice_copy_stops(tmp_path):
    paths = write_case(str(tmp_path), copies=[k for k in range(SLICES) if k != 5])
    result, _ = run(paths)
    stopped(result, tmp_path, "the top netlist has no instance u_slice_5")


def test_missing_slice_spef_stops(tmp_path):
    paths = write_case(str(tmp_path))
    result, _ = run(paths, "--slice-spef", str(tmp_path / "absent.spef"))
    stopped(result, tmp_path, "FLAT_SLICE_SPEF: no file")


def test_corrupt_slice_spef_stops(tmp_path):
    paths = write_case(str(tmp_path))
    with open(paths["slice_spef"]) as handle:
        text = handle.read()
    with open(paths["slice_spef"], "w") as handle:
        handle.write(text.replace("*CAP", "*CAPACITANCE", 1))
    result, _ = run(paths)
    stopped(result, tmp_path, "%s does not read" % paths["slice_spef"])


def test_missing_liberty_stops(tmp_path):
    paths = write_case(str(tmp_path))
    paths["lib"] = str(tmp_path / "absent.lib")
    result, _ = run(paths)
    stopped(result, tmp_path, "no Liberty file")


def test_slice_netlist_of_another_module_stops(tmp_path):
    paths = write_case(str(tmp_path))
    with open(paths["slice_v"]) as handle:
        text = handle.read()
    with open(paths["slice_v"], "w") as handle:
        handle.write(text.replace("module frw_slice ", "module frw_slice_old "))
    result, _ = run(paths)
    stopped(result, tmp_path, "u_slice_0 is a black box")


def test_unreadable_top_netlist_stops(tmp_path):
    paths = write_case(str(tmp_path))
    with open(paths["top_v"]) as handle:
        text = handle.read()
    with open(paths["top_v"], "w") as handle:
        handle.write(text.replace("endmodule", ""))
    result, _ = run(paths)
    stopped(result, tmp_path, "FLAT_TOP_NETLIST: %s does not read" % paths["top_v"])


def test_error_replaces_earlier_result(tmp_path):
    paths = write_case(str(tmp_path))
    result, _ = run(paths)
    assert result.returncode == 0, result.stdout + result.stderr
    result, _ = run(paths, "--top-spef", str(tmp_path / "absent.spef"))
    stopped(result, tmp_path, "FLAT_TOP_SPEF: no file")


def test_open_slice_pin_fails(tmp_path):
    paths = write_case(str(tmp_path), open_pin=(2, "rel_req"))
    result, targets = run(paths)
    assert result.returncode == 1
    assert "FLAT ss open_pin u_slice_2/rel_req" in result.stdout
    assert targets["flat_ss_slice_pins_open"] == "FAIL"


# --------------------------------------------------------------------------
# Scan shift mode
# --------------------------------------------------------------------------

SHIFT_GROUPS = ["enable", "gate", "scan_in", "scan_out", "chain"]
SHIFT_TARGETS = (["unannotated_drivers", "partially_annotated", "slice_pins_open", "black_boxes", "setup_wns_ps",
                  "hold_wns_ps"]
                 + ["%s_%s_ps" % (group, check) for group in SHIFT_GROUPS for check in ("setup", "hold")])


def shift_failures(targets, corner="ss"):
    prefix = "flat_shift_%s_" % corner
    assert set(targets) == {prefix + key for key in SHIFT_TARGETS}
    return {key[len(prefix):] for key, verdict in targets.items() if verdict == "FAIL"}


def test_shift_mode_passes(tmp_path):
    paths = write_case(str(tmp_path), scan=True)
    for corner in ("ss", "ff"):
        result, targets = run(paths, mode="shift", corner=corner)
        assert result.returncode == 0, result.stdout + result.stderr
        assert shift_failures(targets, corner) == set()
        assert "FLAT shift_%s PASS" % corner in result.stdout
    for k in range(SLICES):
        for name in ("enable", "gate", "scan_in", "scan_out", "chain"):
            assert "FLAT shift_ff %s_%d_hold_ps " % (name, k) in result.stdout
    assert "FLAT shift_ff chain_top_hold_ps" in result.stdout
    assert "scan_in[11] -> u_slice_5/scan_chain_1_q_0/SI" in result.stdout
    assert "scan_en -> u_slice_2/u_gate.u_icg/SE" in result.stdout
    summary = summary_of(str(tmp_path / "shift.txt"), "shift")
    assert sorted(summary) == [("ff", "hold"), ("ff", "setup"), ("ss", "hold"), ("ss", "setup")]
    assert {row["result"] for row in summary.values()} == {"PASS"}
    assert {row["failing"] for row in summary.values()} == {"0"}
    assert float(summary[("ss", "setup")]["wns_ps"]) > 7000
    assert not (tmp_path / "summary.txt").exists()


# The functional run of the same design keeps its own summary and targets
def test_modes_keep_apart(tmp_path):
    paths = write_case(str(tmp_path), scan=True)
    result, targets = run(paths, mode="shift")
    assert result.returncode == 0, result.stdout + result.stderr
    result, targets = run(paths)
    assert result.returncode == 0, result.stdout + result.stderr
    assert all(key.startswith("flat_ss_") for key in targets)
    assert "SUMMARY func ss setup " in result.stdout
    assert sorted(summary_of(str(tmp_path / "summary.txt"))) == [("ss", "hold"), ("ss", "setup")]
    assert summary_of(str(tmp_path / "shift.txt"), "shift")[("ss", "hold")]["result"] == "PASS"


# A tap 100 ps late leaves the scan inputs and the scan enable of that
# slice early for hold; the hops inside it and its scan outputs keep theirs
def test_shift_late_tap_fails_hold(tmp_path):
    paths = write_case(str(tmp_path), scan=True, late_tap=3)
    result, targets = run(paths, mode="shift")
    assert result.returncode == 1, result.stdout + result.stderr
    assert {"hold_wns_ps", "enable_hold_ps", "gate_hold_ps", "scan_in_hold_ps"} <= shift_failures(targets)
    assert not {"chain_hold_ps", "scan_out_hold_ps"} & shift_failures(targets)
    assert not {key for key in shift_failures(targets) if "setup" in key}
    assert re.search(r"^FLAT shift_ss scan_in_3_hold_ps +-\d", result.stdout, re.M)
    assert re.search(r"^FLAT shift_ss scan_in_4_hold_ps +\d", result.stdout, re.M)
    summary = summary_of(str(tmp_path / "shift.txt"), "shift")
    assert summary[("ss", "hold")]["result"] == "FAIL"
    assert int(summary[("ss", "hold")]["failing"]) >= 2 * CHAINS + 1
    assert summary[("ss", "setup")]["failing"] == "0"


# Four hundred buffers, 8 ns, on the first chain into slice 5
def test_shift_slow_scan_input_fails_setup(tmp_path):
    paths = write_case(str(tmp_path), scan=True, slow_scan=5)
    result, targets = run(paths, mode="shift")
    assert result.returncode == 1, result.stdout + result.stderr
    assert shift_failures(targets) == {"setup_wns_ps", "scan_in_setup_ps"}
    assert "scan_in[10] -> u_slice_5/scan_chain_0_q_0/SI" in result.stdout
    summary = summary_of(str(tmp_path / "shift.txt"), "shift")
    assert summary[("ss", "setup")]["failing"] == "1"
    assert summary[("ss", "hold")]["result"] == "PASS"


def test_shift_netlist_without_scan_stops(tmp_path):
    paths = write_case(str(tmp_path))
    result, _ = run(paths, mode="shift", sdc=paths["sdc"])
    stopped(result, tmp_path, "the top has no port scan_en", mode="shift")


def test_shift_error_replaces_earlier_result(tmp_path):
    paths = write_case(str(tmp_path), scan=True)
    result, _ = run(paths, mode="shift", corner="ff")
    assert result.returncode == 0, result.stdout + result.stderr
    result, _ = run(paths, "--slice-spef", str(tmp_path / "absent.spef"), mode="shift", corner="ff")
    stopped(result, tmp_path, "FLAT_SLICE_SPEF: no file", mode="shift")


# A session in place of sta that crashes, runs past its time limit or
# leaves out the summary line of a check
@pytest.mark.parametrize("body, message", [
    ("kill -SEGV $$", "sta stopped with status 139 and no verdict"),
    ("sleep 10", "sta ran past 1 s"),
    ("echo 'FLAT shift_ss PASS'; echo 'SUMMARY ss setup 1 0 0 1 1 1 1 1 PASS spef,propagated'",
     "the summary lines of"),
])
def test_shift_session_that_stops_fails(tmp_path, body, message):
    paths = write_case(str(tmp_path), scan=True)
    tool = tmp_path / "bin" / "sta"
    tool.parent.mkdir()
    tool.write_text("#!/bin/sh\n%s\n" % body)
    tool.chmod(0o755)
    env = dict(os.environ, PATH="%s:%s" % (tool.parent, os.environ["PATH"]))
    result, _ = run(paths, "--time-limit", "1", mode="shift", env=env)
    stopped(result, tmp_path, message, mode="shift")


@pytest.mark.parametrize("arguments", [["--mode", "capture"], ["--mode", "shift", "--session", "clocks"]])
def test_unknown_mode_stops(arguments):
    result = subprocess.run([DRIVER, "ss"] + arguments, cwd=ROOT, capture_output=True, text=True, timeout=60)
    assert result.returncode == 2
    assert "usage:" in result.stderr


# --------------------------------------------------------------------------
# Final databases
# --------------------------------------------------------------------------

# Both corners on the final netlists and SPEFs of both levels, which only
# the whole flow builds. A missing file stops the script, so this test then
# fails.
@pytest.mark.final_netlist
@pytest.mark.parametrize("mode, session", [("func", "timing"), ("func", "clocks"), ("shift", "timing")])
@pytest.mark.parametrize("corner", ["ss", "ff"])
def test_final_databases_pass(tmp_path, corner, mode, session):
    command = [DRIVER, corner, "--mode", mode, "--session", session, "--out", str(tmp_path / corner),
               "--summary", str(tmp_path / "summary.txt")]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=3600)
    assert result.returncode == 0, result.stdout + result.stderr
    label = corner if mode == "func" else "%s_%s" % (mode, corner)
    assert "FLAT %s PASS" % label in result.stdout
