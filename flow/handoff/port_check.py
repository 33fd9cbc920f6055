#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# port_check.py    Timing models against sign-off, port by port
# ----------------------------------------------------------------------------
"""Usage: port_check.py --handoff DIR --figures DIR --signoff DIR --out DIR
                     [--level LEVEL[=CONFIGURATION]]... [--corners C...] [--modes M...]
                     [--one-model] [--readback TSV]

Times each level's models in a wrapper, at every corner and in every mode,
and compares every port's slack with sign-off's (CONFIGURATION/timing/MODE/
CORNER/sta.tsv): setup on LEVEL_CORNER_late.lib, hold on
LEVEL_CORNER_early.lib, or both on LEVEL_CORNER.lib with --one-model. The
check fails unless at every port the model's slack is at most sign-off's.

The wrapper's constraints are sign-off's as it read them, with three
changes. A budget that counts from sign-off's register at the mean clock
arrival counts from the model's clock pin plus that register's arrival
after the pin, late for -max and early for -min (FIGURES/LEVEL_CORNER_
figures.tsv, from flow/handoff/model_figures.tcl). The clock pin itself is
reached after the delay of sign-off's driver, and each input after its own
driver's delay, both from the same figures, so that the comparison judges
the model's arcs rather than a driver timed on its pin capacitance. The
derates are left out, since the models carry them. The register at the
mean is to be sign-off's, and the driver sign-off's. The timer takes an
output delay's reference pin from the clock's capturing side, so the spread
of the clock pin's driver is added back there.

Sign-off's report keeps the worst path at each endpoint, so an output has
a figure of its own, and an input has one where some endpoint's worst path
starts at it. Inputs without one are counted, not compared. A port that
sign-off times and the model does not fails.
"""

import argparse
import csv
import json
import os
import re
import subprocess
import sys
from pathlib import Path

SCENES = {"slow": "SS", "typical": "TT", "fast": "FF"}
KINDS = (("input", "setup"), ("input", "hold"), ("output", "setup"), ("output", "hold"))
SIDES = {"-max": "late", "-min": "early"}


def fail(message):
    sys.exit(f"port_check: {message}")


# ============================================================================
# Inputs
# ============================================================================

def read_ports(netlist, module):
    """Direction and bit names of the module's ports, in declaration order."""
    text = Path(netlist).read_text()
    match = re.search(rf"^module\s+{re.escape(module)}\s*\(", text, re.M)
    if not match:
        fail(f"{netlist} has no module {module}")
    body = text[match.start():text.find("endmodule", match.start())]
    ports = []
    for direction, high, low, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        if high:
            step = 1 if int(low) <= int(high) else -1
            bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step)]
        else:
            bits = [name]
        ports.append((direction, name, high, low, bits))
    if not ports:
        fail(f"no port declarations in module {module} of {netlist}")
    return ports


def read_figures(path):
    if not Path(path).is_file():
        fail(f"no figures {path}")
    lines = Path(path).read_text().splitlines()
    match = re.search(r"driver (\S+)", lines[0]) if lines else None
    if not match:
        fail(f"{path} names no driver")
    figures = {}
    for row in csv.DictReader((line for line in lines if not line.startswith("#")), delimiter="\t"):
        figures[(row["kind"], row["pin"], row["clock"], row["edge"])] = row
    return match.group(1), figures


def figure(figures, kind, pin, clock, edge, column):
    key = (kind, pin, clock, edge)
    if key not in figures:
        fail(f"the figures give no {kind} for {pin} {clock} {edge}")
    return float(figures[key][column])


def read_signoff(path):
    """Constraints, reference registers and port slack of one sign-off run."""
    if not Path(path).is_file():
        fail(f"no sign-off report {path}")
    constraints, references, slacks = [], {}, []
    for line in Path(path).read_text().splitlines():
        words = line.split("\t")
        if words[0] == "sdc":
            constraints.append(words[1:])
        elif words[0] == "reference":
            if len(words) != 4:
                fail(f"{path}: unparsed reference line: {line}")
            references[words[1]] = words[2]
        elif words[0] == "slack":
            if len(words) != 7:
                fail(f"{path}: unparsed slack line: {line}")
            slacks.append(words[1:])
    if not constraints or not slacks:
        fail(f"{path} has no constraints or no slack")
    return constraints, references, slacks


def signoff_ports(slacks, names):
    """Each port's worst slack: outputs at their checks, inputs at the
    endpoints whose worst path starts at them."""
    worst = {}
    for side, role, at_port, slack, end, start in slacks:
        check = "setup" if side == "max" else "hold"
        port = end if at_port == "1" else start
        if port not in names:
            continue
        key = (port, check)
        worst[key] = min(worst.get(key, float("inf")), float(slack) * 1000.0)
    return worst


def read_slacks(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0] != "port\tcheck\tslack_ps":
        fail(f"{path}: no slack table")
    worst = {}
    for line in lines[1:]:
        words = line.split("\t")
        if len(words) != 3:
            fail(f"{path}: unparsed line: {line}")
        key = (words[0], words[1])
        worst[key] = min(worst.get(key, float("inf")), float(words[2]))
    return worst


# ============================================================================
# Wrapper
# ============================================================================

def objects(field):
    """Sign-off's 'ports:a ports:b' as Tcl object lists."""
    groups = {}
    for item in field.split():
        kind, _, name = item.partition(":")
        if kind not in ("ports", "pins", "clocks"):
            fail(f"unknown object {item}")
        groups.setdefault(kind, []).append(name)
    parts = [f"[get_{kind} {{{' '.join(names)}}}]" for kind, names in groups.items()]
    return parts[0] if len(parts) == 1 else "[concat " + " ".join(parts) + "]"


def ps(value):
    return f"{float(value) * 1000.0:.4f}"


def wrapper_sdc(constraints, references, driver, figures, clock_pins, inputs):
    lines = ["# Generated by flow/handoff/port_check.py from sign-off's constraints", ""]
    delayed = set()
    for words in constraints:
        command, arguments = words[0], words[1:]
        if command == "create_clock":
            options = dict(zip(arguments[0::2], arguments[1::2]))
            lines.append(f"create_clock -name {options['-name']} -period {ps(options['-period'])} "
                         f"{objects(arguments[-1])}")
        elif command == "set_clock_uncertainty":
            lines.append(f"set_clock_uncertainty {arguments[0]} {ps(arguments[1])} [get_clocks {{{arguments[2]}}}]")
        elif command == "set_propagated_clock":
            clock = arguments[0].partition(":")[2]
            late = figure(figures, "source", "-", clock, "rise", "late_ps")
            early = figure(figures, "source", "-", clock, "rise", "early_ps")
            lines += [f"set_propagated_clock [get_clocks {{{clock}}}]",
                      f"set_clock_latency -source -late {late:.4f} [get_clocks {{{clock}}}]",
                      f"set_clock_latency -source -early {early:.4f} [get_clocks {{{clock}}}]"]
        elif command in ("set_input_delay", "set_output_delay"):
            value, rest = float(arguments[0]) * 1000.0, arguments[1:]
            options = {}
            while rest and rest[0].startswith("-"):
                flag = rest.pop(0)
                options[flag] = rest.pop(0) if flag in ("-clock", "-reference_pin") else True
            port = rest[-1].partition(":")[2]
            side = "-max" if "-max" in options else "-min"
            clock = options["-clock"].partition(":")[2]
            reference = ""
            if "-reference_pin" in options:
                register = options["-reference_pin"].partition(":")[2]
                if references.get(clock) != register:
                    fail(f"sign-off counts {port} from {register}, not its reference register of {clock}")
                key = ("reference", register, clock, "rise")
                if key not in figures:
                    fail(f"the figures give {clock} another register at the mean than sign-off's {register}")
                after = float(figures[key][f"{SIDES[side]}_ps"])
                if command == "set_input_delay":
                    value += after
                else:
                    # The timer takes a reference pin's arrival for an output
                    # delay from the clock's capturing side: the early source
                    # latency for -max and the late for -min, where sign-off's
                    # register gave the late and early arrival
                    spread = (figure(figures, "source", "-", clock, "rise", "late_ps")
                              - figure(figures, "source", "-", clock, "rise", "early_ps"))
                    value += -after - spread if side == "-max" else -after + spread
                reference = f" -reference_pin [get_pins {{u_block/{clock_pins[clock]}}}]"
            for edge in ("rise", "fall"):
                shifted = value
                if command == "set_input_delay":
                    shifted += figure(figures, "drive", port, "-", edge, f"{SIDES[side]}_ps")
                    delayed.add(port)
                lines.append(f"{command} -clock [get_clocks {{{clock}}}] {side} -{edge} {shifted:.4f}"
                             f"{reference} -add_delay [get_ports {{{port}}}]")
        elif command == "set_driving_cell":
            if arguments[1] != driver:
                fail(f"sign-off drives {arguments[-1]} by {arguments[1]}, the figures by {driver}")
        elif command == "set_load":
            lines.append(f"set_load {arguments[0]} {arguments[1]} {objects(arguments[2])}")
        elif command == "set_case_analysis":
            lines.append(f"set_case_analysis {arguments[0]} {objects(arguments[1])}")
        elif command in ("set_max_delay", "set_min_delay", "set_false_path"):
            words_out = [command]
            rest = list(arguments)
            while rest:
                word = rest.pop(0)
                if word in ("-from", "-to", "-through"):
                    words_out += [word, objects(rest.pop(0))]
                elif word.startswith("-"):
                    words_out.append(word)
                else:
                    words_out.append(ps(word))
            lines.append(" ".join(words_out))
        elif command == "set_timing_derate":
            continue
        else:
            fail(f"sign-off's constraint {command} is not handled")

    # Inputs bounded by set_max_delay alone arrive after their driver
    for port in inputs:
        if port in delayed:
            continue
        for edge in ("rise", "fall"):
            for side in ("-max", "-min"):
                key = ("drive", port, "-", edge)
                if key in figures:
                    lines.append(f"set_input_delay {side} -{edge} {float(figures[key][f'{SIDES[side]}_ps']):.4f} "
                                 f"-add_delay [get_ports {{{port}}}]")
    return "\n".join(lines) + "\n"


def wrapper_netlist(ports, cell):
    names = ", ".join(name for _, name, _, _, _ in ports)
    lines = ["// Generated by flow/handoff/port_check.py", f"module wrapper ({names});"]
    for direction, name, high, low, _ in ports:
        width = f"[{high}:{low}] " if high else ""
        lines.append(f"  {direction} {width}{name};")
    connections = ", ".join(f".{name}({name})" for _, name, _, _, _ in ports)
    lines += [f"  {cell} u_block ({connections});", "endmodule"]
    return "\n".join(lines) + "\n"


def run_wrapper(model, netlist, sdc, checks, stem):
    environment = {"WRAPPER_MODEL": str(model), "WRAPPER_NETLIST": str(netlist), "WRAPPER_SDC": str(sdc),
                   "WRAPPER_CHECKS": " ".join(checks), "WRAPPER_SLACKS": f"{stem}.tsv"}
    with open(f"{stem}.log", "w") as log:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit",
                                 str(Path(__file__).with_name("wrapper_timing.tcl"))],
                                env={**os.environ, **environment}, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not Path(f"{stem}.tsv").is_file():
        fail(f"OpenSTA failed, see {stem}.log")
    return read_slacks(f"{stem}.tsv")


# ============================================================================
# Comparison
# ============================================================================

def compare(model, signoff, outputs, inputs, kind):
    direction, check = kind
    ports = outputs if direction == "output" else inputs
    differences, unmatched, missing = [], 0, []
    for port in ports:
        judged = signoff.get((port, check))
        timed = model.get((port, check))
        if judged is None:
            unmatched += timed is not None
            continue
        if timed is None:
            missing.append(port)
            continue
        differences.append((round(timed - judged, 2) + 0.0, port, timed, judged))
    return differences, unmatched, missing


def main():
    parser = argparse.ArgumentParser()
    for name in ("handoff", "figures", "signoff", "out"):
        parser.add_argument(f"--{name}", required=True)
    parser.add_argument("--level", action="append", required=True)
    parser.add_argument("--corners", nargs="+", default=list(SCENES))
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--one-model", action="store_true")
    parser.add_argument("--readback")
    options = parser.parse_args()

    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    rows, failures, summary = [], [], {}
    for entry in options.level:
        level, _, configuration = entry.partition("=")
        configuration = configuration or level
        ports = read_ports(Path(options.handoff) / level / f"{level}.v", level)
        inputs = [port for direction, _, _, _, bits in ports if direction == "input" for port in bits]
        outputs = [port for direction, _, _, _, bits in ports if direction == "output" for port in bits]
        netlist = out / f"wrapper_{level}.v"
        netlist.write_text(wrapper_netlist(ports, level))
        for corner in options.corners:
            driver, figures = read_figures(Path(options.figures) / f"{level}_{corner}_figures.tsv")
            clock_pins = {}
            for mode in options.modes:
                constraints, references, slacks = read_signoff(
                    Path(options.signoff) / configuration / "timing" / mode / SCENES[corner] / "sta.tsv")
                for words in constraints:
                    if words[0] == "create_clock":
                        clock_pins[words[words.index("-name") + 1]] = words[-1].partition(":")[2]
                clocks = set(clock_pins.values())
                stem = out / f"{level}_{mode}_{corner}"
                sdc = Path(f"{stem}.sdc")
                sdc.write_text(wrapper_sdc(constraints, references, driver, figures, clock_pins,
                                           [port for port in inputs if port not in clocks]))
                judged = signoff_ports(slacks, set(inputs) | set(outputs))
                if options.one_model:
                    timed = run_wrapper(Path(options.handoff) / level / f"{level}_{corner}.lib", netlist, sdc,
                                        ["setup", "hold"], f"{stem}_model")
                else:
                    timed = run_wrapper(Path(options.handoff) / level / f"{level}_{corner}_late.lib", netlist,
                                        sdc, ["setup"], f"{stem}_late")
                    timed.update(run_wrapper(Path(options.handoff) / level / f"{level}_{corner}_early.lib",
                                             netlist, sdc, ["hold"], f"{stem}_early"))
                for kind in KINDS:
                    differences, unmatched, missing = compare(timed, judged, outputs,
                                                              [port for port in inputs if port not in clocks], kind)
                    label = f"{level} {mode} {corner} {kind[0]} {kind[1]}"
                    if missing:
                        failures.append(f"{label}: sign-off times {len(missing)} ports that the model does not, "
                                        f"first {missing[0]}")
                    if not differences:
                        rows.append([level, mode, corner, *kind, "0", str(unmatched), "-", "-", "-", "-", "-", "-",
                                     "-", "-", "pass" if not missing else "FAIL"])
                        continue
                    model_worst = min((timed_value, port) for _, port, timed_value, _ in differences)
                    signoff_worst = min((judged_value, port) for _, port, _, judged_value in differences)
                    highest, lowest = max(differences), min(differences)
                    verdict = "pass" if highest[0] <= 0.0 and not missing else "FAIL"
                    if highest[0] > 0.0:
                        failures.append(f"{label}: the model reads {highest[0]:+.2f} ps above sign-off at {highest[1]}")
                    rows.append([level, mode, corner, *kind, str(len(differences)), str(unmatched),
                                 f"{model_worst[0]:.1f}", model_worst[1], f"{signoff_worst[0]:.1f}", signoff_worst[1],
                                 f"{highest[0]:+.2f}", highest[1], f"{lowest[0]:+.2f}", lowest[1], verdict])
                    best = summary.get(kind)
                    summary[kind] = (max(best[0], highest[:2]) if best else highest[:2],
                                     min(best[1], lowest[:2] + (label,)) if best else lowest[:2] + (label,))

    model_name = "LEVEL_CORNER.lib for both checks" if options.one_model else \
        "setup on LEVEL_CORNER_late.lib, hold on LEVEL_CORNER_early.lib"
    report = ["# Generated by flow/handoff/port_check.py",
              f"# Port slack of the models in a wrapper ({model_name}) against sign-off's, in ps.",
              "# diff is the model's slack less sign-off's at one port, to 0.01 ps; the check fails where it",
              "# is above 0.00. Sign-off gives slack to 0.001 ps and the figures are rounded to 0.0001 ps.",
              "level\tmode\tcorner\tkind\tcheck\tports\tno_signoff_figure\tmodel_ps\tmodel_port\tsignoff_ps"
              "\tsignoff_port\thighest_diff_ps\thighest_port\tlowest_diff_ps\tlowest_port\tverdict"]
    report += ["\t".join(row) for row in rows]
    for kind in KINDS:
        if kind in summary:
            highest, lowest = summary[kind]
            report.append(f"# {kind[0]} {kind[1]}: model less sign-off at most {highest[0]:+.2f} ps "
                          f"({highest[1]}), most pessimistic {lowest[0]:+.2f} ps ({lowest[1]}, {lowest[2]})")
    if options.readback:
        lines = Path(options.readback).read_text().splitlines()
        found = dict(line.split("\t") for line in lines[1:])
        if set(found) != {"setup", "hold"}:
            fail(f"{options.readback}: setup and hold expected")
        top = options.level[0].partition("=")
        figures = json.loads((Path(options.signoff) / (top[2] or top[0]) / "report.json").read_text())["figures"]
        for check in ("setup", "hold"):
            judged = figures.get(f"{check}_slack_func_SS_ns")
            if judged is None:
                fail(f"sign-off's report gives no {check}_slack_func_SS_ns")
            report.append(f"# {top[0]} func: the written SDC alone gives {check} {float(found[check]):.1f} ps, "
                          f"sign-off {judged * 1000.0:.1f} ps")
    report += [f"# FAIL {failure}" for failure in failures]
    report.append(f"# port_check: {'FAIL' if failures else 'PASS'}, {len(rows)} rows, {len(failures)} failures")
    text = "\n".join(report) + "\n"
    (out / "port_comparison.tsv").write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
