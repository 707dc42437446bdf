#!/usr/bin/env python3
"""Generated tables of the bus plan, the partition budgets and the integration notes."""

import argparse
import datetime
import fnmatch
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib
from collections import defaultdict

from measure_common import MeasureError, read_def

LEVELS = ("telesto_wau", "wau_bank", "wau_query")
PARTITIONS = ("wau_bank", "wau_query")
BANKS = ("u_bank0", "u_bank1", "u_bank2", "u_bank3")
CORNER_NAMES = {"slow": "SS", "fast": "FF", "typical": "TT"}

# Top-level legs as scripts/leg_slack.tcl names them: bus, launch, capture, what the leg crosses
LEGS = {
    "wr_bank0": ("write bus", "gather write-bus register", "bank 0 own input", "channel c0"),
    "wr_bank1": ("write bus", "gather write-bus register", "bank 1 own input", "bank 0"),
    "wr_s2": ("write bus", "gather write-bus register", "s2", "banks 0 and 1"),
    "wr_bank2": ("write bus", "s2", "bank 2 own input", "none"),
    "wr_bank3": ("write bus", "s2", "bank 3 own input", "bank 2"),
    "ag_bank0": ("aggregates", "bank 0 own output", "gather input register", "channel c0"),
    "ag_bank1": ("aggregates", "bank 1 own output", "gather input register", "bank 0"),
    "ag_s2": ("aggregates", "s2", "gather input register", "banks 1 and 0"),
    "ag_bank2": ("aggregates", "bank 2 own output", "s2", "none"),
    "ag_bank3": ("aggregates", "bank 3 own output", "s2", "bank 2"),
    "rq_s0": ("requests", "query request register", "s0", "channel cq"),
    "rq_bank0": ("requests", "s0", "bank 0 own input", "channel c0"),
    "rq_bank1": ("requests", "s0", "bank 1 own input", "bank 0"),
    "rq_s2": ("requests", "s0", "s2", "banks 0 and 1"),
    "rq_bank2": ("requests", "s2", "bank 2 own input", "none"),
    "rq_bank3": ("requests", "s2", "bank 3 own input", "bank 2"),
    "rs_bank0": ("responses", "bank 0 own output", "s0", "channel c0"),
    "rs_bank1": ("responses", "bank 1 own output", "s0", "bank 0"),
    "rs_s2": ("responses", "s2", "s0", "banks 1 and 0"),
    "rs_bank2": ("responses", "bank 2 own output", "s2", "none"),
    "rs_bank3": ("responses", "bank 3 own output", "s2", "bank 2"),
    "rs_query": ("responses", "s0", "query response register", "channel cq"),
    "ctl_to_query": ("control", "top control registers", "query partition", "channel cq"),
    "ctl_from_query": ("control", "query partition", "top control registers", "channel cq"),
    "scan_in_bank3": ("scan to bank 3", "scan_in[15:12] ports", "bank 3 chain heads", "south channel"),
    "scan_out_bank3": ("scan to bank 3", "bank 3 chain tails", "scan_out[15:12] ports", "south channel"),
    "scan_in_banks": ("scan", "scan_in ports", "bank chain heads", "south channel"),
    "scan_out_banks": ("scan", "bank chain tails", "scan_out ports", "south channel"),
    "scan_in_query": ("scan", "scan_in ports", "query chain heads", "corner"),
    "scan_out_query": ("scan", "query chain tails", "scan_out ports", "corner"),
    "cfg_op": ("other", "ingest operation register", "bank cfg_op", "south channel"),
    "rst_banks": ("other", "reset pipeline registers", "bank rst_n", "south channel"),
    "rst_query": ("other", "reset pipeline register", "query rst_n", "corner"),
    "rst_async_query": ("other", "reset synchronizer", "query rst_async_n to its stream ports", "corner"),
    "stream_in_query": ("other", "stream input ports", "query west inputs", "west strip"),
    "stream_out_query": ("other", "query west outputs", "stream output ports", "west strip"),
}
BUS_ORDER = ("write bus", "aggregates", "requests", "responses", "control", "scan to bank 3")

# Port budget rules: level, role, port pattern, what the ports are, the legs that they close against
BUDGET_RULES = (
    ("wau_bank", "input", r"(wr_valid\[0\]|wr_addr\[|wr_data\[)", "write bus, own lane, address and data",
     ("wr_bank0", "wr_bank1", "wr_bank2", "wr_bank3")),
    ("wau_bank", "input", r"(rq_valid\[0\]|rq_addr\[[0-8]\]|rq_mask\[[0-3]\])", "requests, own lane",
     ("rq_bank0", "rq_bank1", "rq_bank2", "rq_bank3")),
    ("wau_bank", "input", r"cfg_op\[", "operation", ("cfg_op",)),
    ("wau_bank", "input", r"rst_n$", "reset from the top's pipeline", ("rst_banks",)),
    ("wau_bank", "input", r"scan_in\[", "scan inputs", ("scan_in_banks",)),
    ("wau_bank", "output", r"(ag_valid\[0\]|ag_data\[([0-9]|[1-5][0-9]|6[0-3])\])$", "aggregates, own lane",
     ("ag_bank0", "ag_bank1", "ag_bank2", "ag_bank3")),
    ("wau_bank", "output", r"(rs_valid\[0\]|rs_data\[([0-9]|[1-5][0-9]|6[0-3])\])$", "responses, own lane",
     ("rs_bank0", "rs_bank1", "rs_bank2", "rs_bank3")),
    ("wau_bank", "output", r"(wr_addr_out|wr_data_out)\[", "write address and data, east side",
     ("wr_bank1", "wr_s2", "wr_bank3")),
    ("wau_bank", "output", r"scan_out\[", "scan outputs", ("scan_out_banks",)),
    ("wau_query", "input", r"(s_frame_tdata\[|s_frame_tvalid|s_frame_tlast|m_result_tready)",
     "frame stream and result ready, west side", ("stream_in_query",)),
    ("wau_query", "output", r"(s_frame_tready|m_result_)", "frame ready and result stream, west side",
     ("stream_out_query",)),
    ("wau_query", "input", r"(rs_valid|rs_data)\[", "responses, east side", ("rs_query",)),
    ("wau_query", "output", r"(rq_valid|rq_addr|rq_mask)\[", "requests, east side", ("rq_s0",)),
    ("wau_query", "input", r"ctl_", "control group into the partition", ("ctl_to_query",)),
    ("wau_query", "output", r"ctl_", "control group out of the partition", ("ctl_from_query",)),
    ("wau_query", "input", r"rst_n$", "reset from the top's pipeline", ("rst_query",)),
    ("wau_query", "input", r"rst_async_n$", "unregistered reset from the synchronizer", ("rst_async_query",)),
    ("wau_query", "input", r"scan_in\[", "scan inputs", ("scan_in_query",)),
    ("wau_query", "output", r"scan_out\[", "scan outputs", ("scan_out_query",)),
)
FEEDTHROUGH_LEGS = {
    "wr": ("wr_bank1", "wr_s2", "wr_bank3"),
    "rq": ("rq_bank1", "rq_s2", "rq_bank3"),
    "ag": ("ag_bank1", "ag_s2", "ag_bank3"),
    "rs": ("rs_bank1", "rs_s2", "rs_bank3"),
}


class Figures:
    """Collects what could not be found while the tables are made."""

    def __init__(self):
        self.missing = []

    def miss(self, what):
        self.missing.append(what)
        return "not found"


def sha(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stamp(path):
    return datetime.datetime.fromtimestamp(os.path.getmtime(path)).strftime("%Y-%m-%d %H:%M")


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise MeasureError(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout.rstrip("\n")


def bus_name(port):
    match = re.fullmatch(r"(.*)\[(\d+)\]", port)
    return (match.group(1), int(match.group(2))) if match else (port, None)


def compress(ports):
    """Port names as buses with bit ranges, e.g. wr_data[255:0], in a stable order."""
    bits = defaultdict(list)
    order = []
    for port in ports:
        name, bit = bus_name(port)
        if name not in bits:
            order.append(name)
        bits[name].append(bit)
    parts = []
    for name in order:
        indices = sorted(bit for bit in bits[name] if bit is not None)
        if not indices:
            parts.append(name)
            continue
        runs = []
        start = previous = indices[0]
        for bit in indices[1:] + [None]:
            if bit is not None and bit == previous + 1:
                previous = bit
                continue
            runs.append(f"{name}[{previous}:{start}]" if previous != start else f"{name}[{start}]")
            if bit is not None:
                start = previous = bit
        parts.extend(reversed(runs))
    return ", ".join(parts)


def literal(text):
    return f"``{text}``"


def table(headers, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [headers] + rows:
        for index, cell in enumerate(row):
            text = str(cell).replace("\n", " ") if cell not in (None, "") else ""
            lines.append(f"   {'*' if index == 0 else ' '} - {text}".rstrip())
    return "\n".join(lines) + "\n"


def write(out_dir, name, body, source):
    text = (f".. Generated by scripts/docs_figures.py (make docs-figures) from the build. Do not edit: run the\n"
            f".. target again after the layout or the sign-off changes.\n\n{body}\n{source}\n")
    with open(os.path.join(out_dir, name), "w") as handle:
        handle.write(text)


# Inputs

def read_report(path, figures):
    if not os.path.isfile(path):
        figures.miss(f"sign-off report {path}")
        return None
    with open(path) as handle:
        return json.load(handle)


def read_config(path):
    """A configuration with the files that it includes: the shared parts are merged into it, and
    the limits file is returned on its own."""
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    includes = config.get("include", [])
    ports = list(config.get("timing", {}).get("port", []))
    limits = {}
    for include in [includes] if isinstance(includes, str) else includes:
        with open(include, "rb") as handle:
            included = tomllib.load(handle)
        ports += included.get("timing", {}).get("port", [])
        if include.endswith(".limits.toml"):
            limits = included
            continue
        for key, value in included.items():
            if isinstance(value, list):
                config[key] = config.get(key, []) + value
            elif isinstance(value, dict):
                config[key] = {**value, **config.get(key, {})}
            else:
                config.setdefault(key, value)
    return config, limits, ports


def read_sdc_dump(path):
    """Per port: input and output delays by (clock, min or max), driver, load, and the max delays,
    case analysis values and port lists of the exceptions, from a write_sdc file."""
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    ports = defaultdict(dict)
    max_delays = []
    period = {}
    for line in text.splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        command = words[0]
        names = re.findall(r"get_ports \{([^}]*)\}", line)
        if command == "create_clock":
            period[words[words.index("-name") + 1]] = float(words[words.index("-period") + 1])
        elif command in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"get_clocks \{([^}]*)\}", line).group(1)
            side = "max" if "-max" in words else "min" if "-min" in words else "both"
            key = "input" if command == "set_input_delay" else "output"
            for name in names:
                for which in (("max", "min") if side == "both" else (side,)):
                    ports[name][(key, which)] = (float(words[1]), clock)
        elif command == "set_driving_cell":
            for name in names:
                ports[name]["driver"] = words[words.index("-lib_cell") + 1]
        elif command == "set_load":
            for name in names:
                ports[name]["load"] = float(words[-3]) if words[-3] != "-pin_load" else float(words[2])
        elif command == "set_case_analysis":
            for name in names:
                ports[name]["case"] = words[1]
        elif command == "set_max_delay":
            sources = re.search(r"-from (\[list .*?\]\]|\[get_\w+ \{[^}]*\}\])", line)
            targets = re.search(r"-to (\[list .*?\]\]|\[get_\w+ \{[^}]*\}\])", line)
            value = float(words[-1])
            from_ports = re.findall(r"get_ports \{([^}]*)\}", sources.group(1)) if sources else []
            to_ports = re.findall(r"get_ports \{([^}]*)\}", targets.group(1)) if targets else []
            max_delays.append((from_ports, to_ports, value))
            for name in from_ports + to_ports:
                ports[name].setdefault("max_delay", []).append(value)
    return ports, max_delays, period


def sign_off_budget(entries, port, mode, key):
    """The first [[timing.port]] entry of the configuration that gives this port's budget."""
    for entry in entries:
        if "modes" in entry and mode not in entry["modes"]:
            continue
        if not (fnmatch.fnmatchcase(port, entry["name"]) or fnmatch.fnmatchcase(bus_name(port)[0], entry["name"])):
            continue
        for unit, suffix in (("pct", "%"), ("ns", " ns")):
            if f"{key}_{unit}" in entry:
                low, high = entry[f"{key}_{unit}"]
                return f"{low:g} to {high:g}{suffix}", (unit, float(high))
    return "none", None


def read_legs(paths, figures):
    legs = {}
    flat = {}
    for path in paths:
        if not os.path.isfile(path):
            figures.miss(f"leg slack log {path}")
            continue
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["leg"] and len(words) >= 6:
                    name, mode, corner, check = words[1:5]
                    if words[5] == "none":
                        figures.miss(f"a {check} path of leg {name} ({mode}, {corner})")
                        continue
                    if words[5] == "unclocked":
                        if not any(key[0] == name and key[1] == mode and legs[key][0] is None for key in legs):
                            figures.miss(f"a timed path of leg {name} in the {mode} mode: its paths end at "
                                         f"registers with no clock, such as {words[7]}")
                        legs[(name, mode, corner, check)] = (None, words[6], words[7])
                        continue
                    legs[(name, mode, corner, check)] = (float(words[5]), words[6], words[7])
                elif words[:1] == ["flat"] and len(words) == 6:
                    flat[tuple(words[1:4])] = (float(words[4]), float(words[5]))
                elif words[:1] == ["FAIL"]:
                    figures.miss(f"leg slack in {path}: {line.strip()}")
    return legs, flat


def worst(legs, names, mode, check, figures, note_missing=True):
    """Worst slack over the named legs and the corners, with the leg and corner that set it."""
    found = [(legs[key][0], key[0], key[2]) for key in legs
             if key[0] in names and key[1] == mode and key[3] == check and legs[key][0] is not None]
    if not found and any(key[0] in names and key[1] == mode and key[3] == check for key in legs):
        return "unclocked"
    if not found:
        if note_missing:
            figures.miss(f"{check} slack of {', '.join(names)} in the {mode} mode")
        return None
    return min(found)


def median(values):
    ordered = sorted(values)
    return ordered[len(ordered) // 2] if ordered else 0.0


def slack_text(value, with_leg=False):
    if value is None:
        return "not found"
    if value == "unclocked":
        return "not timed, no clock at the end"
    slack, leg, corner = value
    return f"{slack:+.1f} ({CORNER_NAMES.get(corner, corner)}, {leg})" if with_leg else \
        f"{slack:+.1f} ({CORNER_NAMES.get(corner, corner)})"


# Provenance

class Provenance:
    def __init__(self, args, figures):
        self.commit = git("rev-parse", "--short", "HEAD")
        changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()]
        self.changed = [path for path in changed if not path.startswith("doc/")]
        self.layouts = {}
        for level in LEVELS:
            path = os.path.join(args.build, level, "final.def")
            if os.path.isfile(path):
                self.layouts[level] = (stamp(path), sha(path))
            else:
                figures.miss(f"routed layout {path}")
        self.signoff = {}
        for level in LEVELS:
            path = os.path.join(args.signoff, f"{level}_full", "report.json")
            report = read_report(path, figures)
            if report is None:
                continue
            inputs = report.get("inputs", {})
            layout = os.path.join(args.build, level, "final.def")
            same = level in self.layouts and inputs.get(layout) == self.layouts[level][1]
            self.signoff[level] = (report, stamp(path), same, os.path.dirname(path))
        self.flat = None
        if args.legs and all(os.path.isfile(path) for path in args.legs):
            self.flat = max(stamp(path) for path in args.legs)

    def commit_text(self):
        text = f"commit {self.commit}"
        if self.changed:
            text += f" with uncommitted changes to {len(self.changed)} files"
        return text

    def layout_text(self, levels=LEVELS):
        parts = [f"{level} {self.layouts[level][0]} (DEF {self.layouts[level][1][:8]})"
                 for level in levels if level in self.layouts]
        return "routed layouts " + ", ".join(parts) if parts else "no routed layout"

    def signoff_text(self, level):
        if level not in self.signoff:
            return f"no sign-off report of {level}"
        report, when, same, folder = self.signoff[level]
        text = f"sign-off run {os.path.basename(folder)} of {when} (signoff {report.get('version', '?')}"
        text += ", on this layout)" if same else ", on an earlier layout than the one above)"
        return text


def source_line(provenance, *parts):
    return "Source: " + "; ".join(list(parts) + [f"made by ``make docs-figures`` at {provenance.commit_text()}."])


# Bus plan

def bus_tables(args, provenance, figures, legs, flat):
    out = args.out
    routes = None
    if os.path.isfile(args.bus_routes):
        with open(args.bus_routes) as handle:
            routes = json.load(handle)
    else:
        figures.miss(f"bus routes {args.bus_routes}")
    layout = provenance.layout_text()
    flat_text = f"flat timing of {provenance.flat} on the same netlists and parasitics" if provenance.flat else \
        "no flat timing"

    rows = []
    if routes:
        for bus in routes["buses"]:
            total = bus["wire_top_um"]
            shares = ", ".join(f"{layer} {100 * length / total:.0f}%" for layer, length in bus["layers_top_um"].items()
                               if total and length / total >= 0.005)
            rows.append([bus["bus"], bus["width"], bus["register_to_register"],
                         ", ".join(name.replace("u_", "") for name in bus["stations"]) or "none",
                         f"{total / 1000:.2f}", shares, f"{(bus['wire_um'] - total) / 1000:.2f}",
                         f"{bus['longest_um']:.0f}"])
    write(out, "bus_plan_buses.rst", table(
        ["bus", "bits", "register-to-register bits", "stations", "top wire (mm)", "top layers (share of length)",
         "feedthrough wire in banks (mm)", "longest bit (um)"], rows, [14, 6, 10, 8, 8, 30, 12, 8]),
        source_line(provenance, f"{layout}, measured by ``scripts/bus_routes.py``"))

    rows = []
    if routes:
        prefixes = {"write bus": "wr", "aggregates": "ag", "requests": "rq", "responses": "rs"}
        for bus in routes["buses"]:
            prefix = prefixes.get(bus["bus"])
            if not prefix:
                continue
            groups = {name: group for name, group in routes["bank_feedthroughs"].items() if name.startswith(prefix)}
            bits = sum(group["bits"] for group in groups.values())
            buffers = sorted({group["buffers_min"] for group in groups.values()} |
                             {group["buffers_max"] for group in groups.values()})
            mean = sum(group["wire_mean_um"] * group["bits"] for group in groups.values()) / bits
            longest = max(group["wire_max_um"] for group in groups.values())
            layers = defaultdict(float)
            for group in groups.values():
                for layer, length in group["layers_um"].items():
                    layers[layer] += length
            total = sum(layers.values())
            shares = ", ".join(f"{layer} {100 * length / total:.0f}%" for layer, length in sorted(layers.items())
                               if length / total >= 0.005)
            used = [f"{bus['feedthroughs'][bank]['used']}" if bank in bus["feedthroughs"] else "not found"
                    for bank in BANKS]
            rows.append([bus["bus"], bits, *used,
                         f"{buffers[0]}" if len(buffers) == 1 else f"{buffers[0]} to {buffers[-1]}",
                         f"{mean:.1f} / {longest:.1f}", shares])
    write(out, "bus_plan_feedthroughs.rst", table(
        ["bus", "feedthrough bits of the master", "used in bank 0", "bank 1", "bank 2", "bank 3",
         "buffers a bit", "wire a bit, mean / max (um)", "layers in the bank"], rows,
        [12, 10, 8, 7, 7, 7, 8, 12, 29]),
        source_line(provenance, f"{layout}, measured by ``scripts/bus_routes.py``"))

    rows = []
    for name, (bus, launch, capture, crossing) in LEGS.items():
        if bus not in BUS_ORDER:
            continue
        for mode in ("func", "shift"):
            if mode == "shift" and not name.startswith("scan"):
                continue
            setup = worst(legs, (name,), mode, "setup", figures)
            hold = worst(legs, (name,), mode, "hold", figures)
            rows.append([bus, literal(name), f"{launch} to {capture}" + (" (shift mode)" if mode == "shift" else ""),
                         crossing, slack_text(setup), slack_text(hold)])
    rows.sort(key=lambda row: BUS_ORDER.index(row[0]))
    whole = []
    for mode in ("func", "shift"):
        for check in ("setup", "hold"):
            values = [(flat[key][0], key[1]) for key in flat if key[0] == mode and key[2] == check]
            if values:
                slack, corner = min(values)
                whole.append(f"{mode} {check} {slack:+.1f} ps ({CORNER_NAMES.get(corner, corner)})")
    body = table(["bus", "name", "leg", "crosses", "worst setup slack (ps)", "worst hold slack (ps)"], rows,
                 [11, 12, 33, 12, 11, 11])
    body += ("\nThe whole unit in the same runs, worst over the corners: " + ", ".join(whole) + ".\n"
             if whole else "")
    write(out, "bus_plan_legs.rst", body, source_line(
        provenance, f"{flat_text} (``scripts/leg_slack.tcl``, slow and fast corners)", layout))

    report = provenance.signoff.get("telesto_wau", (None,))[0]
    cycles = limit = None
    run = provenance.signoff_text("telesto_wau")
    if report:
        log = os.path.join(provenance.signoff["telesto_wau"][3], "bench", "run.test=latency.log")
        if os.path.isfile(log):
            with open(log) as handle:
                match = re.search(r"^FIGURE round_trip_cycles (\d+)", handle.read(), re.MULTILINE)
            cycles = int(match.group(1)) if match else figures.miss(f"FIGURE round_trip_cycles in {log}")
        else:
            figures.miss(f"latency test log {log}")
        status = report["checks"].get("bench", {}).get("items", [])
        verdict = next((item["text"] for item in status if item["name"] == "run/test=latency"), "not run")
    else:
        verdict = "not run"
    config, limits, _ = read_config(args.config["telesto_wau"])
    for goal in config.get("goal", []) + limits.get("goal", []):
        if goal.get("figure") == "bench_round_trip_cycles":
            limit = goal.get("max")
    write(out, "bus_plan_round_trip.rst", table(
        ["figure", "value"],
        [["longest read round trip, ``+test=latency`` (cycles)", cycles if cycles is not None else "not found"],
         ["limit in the sign-off configuration (cycles)", limit if limit is not None else figures.miss(
             "the round trip goal in the sign-off configuration")],
         ["test result", verdict]]),
        source_line(provenance, run))


# Budgets

def budget_tables(args, provenance, figures, legs):
    out = args.out
    flat_text = f"flat timing of {provenance.flat}" if provenance.flat else "no flat timing"
    rows = []
    for name, (bus, launch, capture, crossing) in LEGS.items():
        if bus in BUS_ORDER:
            continue
        for mode in ("func", "shift"):
            if mode == "shift" and not name.startswith("scan"):
                continue
            rows.append([literal(name), f"{launch} to {capture}" + (" (shift mode)" if mode == "shift" else ""),
                         crossing, slack_text(worst(legs, (name,), mode, "setup", figures)),
                         slack_text(worst(legs, (name,), mode, "hold", figures))])
    write(out, "budgets_legs.rst", table(["name", "leg", "crosses", "worst setup slack (ps)",
                                          "worst hold slack (ps)"], rows, [16, 40, 14, 15, 15]),
          source_line(provenance, f"{flat_text} (``scripts/leg_slack.tcl``, slow and fast corners)",
                      provenance.layout_text()))

    for level in PARTITIONS:
        dumps = {}
        for mode in ("func", "shift"):
            path = os.path.join(args.measure, f"budgets_{level}_{mode}.sdc")
            if os.path.isfile(path):
                dumps[mode] = read_sdc_dump(path)
            else:
                figures.miss(f"constraints as read by the timer, {path}")
        if "func" not in dumps:
            write(out, f"budgets_{level}.rst", "The constraints of this level were not found.\n",
                  source_line(provenance, flat_text))
            continue
        ports, max_delays, periods = dumps["func"]
        period = periods.get("clk")
        _, _, entries = read_config(args.config[level])
        groups = defaultdict(list)
        for port in sorted(ports, key=lambda name: (bus_name(name)[0], bus_name(name)[1] or 0)):
            attributes = ports[port]
            for role in ("input", "output"):
                if (role, "max") not in attributes:
                    continue
                rule = next((rule for rule in BUDGET_RULES if rule[0] == level and rule[1] == role
                             and re.match(rule[2], port)), None)
                if rule is None:
                    figures.miss(f"a budget rule for {role} {port} of {level}")
                    continue
                value, clock = attributes[(role, "max")]
                low = attributes.get((role, "min"), (None,))[0]
                shift = dumps.get("shift", ({}, None, None))[0].get(port, {}).get((role, "max"))
                budget, high = sign_off_budget(entries, port, "func", role)
                if high and period and clock == "clk":
                    expected = high[1] * (period / 100 if high[0] == "pct" else 1000)
                    if abs(expected - value) > 0.05:
                        budget += f" (the SDC has {value:g} ps)"
                key = (rule, role, value, low, clock, shift[0] if shift else None, budget)
                groups[key].append(port)
        rows = []
        for (rule, role, value, low, clock, shift, budget), members in sorted(
                groups.items(), key=lambda item: BUDGET_RULES.index(item[0][0])):
            if "the SDC has" in budget:
                figures.miss(f"agreement of the SDC and the sign-off budget of {compress(members)} ({level})")
            share = f" ({100 * value / period:.0f}%)" if period and clock == "clk" else ""
            setup = worst(legs, rule[4], "func", "setup", figures)
            hold = worst(legs, rule[4], "func", "hold", figures)
            rows.append([literal(compress(members)), f"{role}, {rule[3]}",
                         f"{value:.1f}{share} / {low:.1f}" if low is not None else f"{value:.1f}{share}",
                         f"{shift:.0f}" if shift is not None else "none", budget,
                         ", ".join(rule[4]), slack_text(setup, True), slack_text(hold, True)])
        drivers = sorted({attributes.get("driver", "none") for attributes in ports.values()
                          if ("input", "max") in attributes})
        loads = sorted({attributes.get("load") for attributes in ports.values() if ("output", "max") in attributes})
        body = table(["ports", "kind", "func delay outside, max / min (ps)", "shift, max (ps)",
                      "sign-off budget (func)", "legs it closes against", "worst setup slack (ps)",
                      "worst hold slack (ps)"], rows, [22, 16, 11, 7, 10, 16, 9, 9])
        body += (f"\nThe clock period is {period:g} ps in the ``func`` mode. Inputs are driven by "
                 f"{', '.join(literal(driver) for driver in drivers)} and outputs loaded with "
                 f"{', '.join(f'{load:g}' for load in loads if load is not None)} fF.\n")
        write(out, f"budgets_{level}.rst", body, source_line(
            provenance, f"constraints read by the timer (``scripts/port_budgets.tcl``), "
                        f"``{args.config[level]}``", flat_text, provenance.layout_text()))

        if level != "wau_bank":
            continue
        rows = []
        for from_ports, to_ports, value in max_delays:
            if not from_ports or not to_ports:
                continue
            prefix = from_ports[0][:2]
            names = FEEDTHROUGH_LEGS.get(prefix)
            if names is None:
                figures.miss(f"the legs of the feedthrough from {from_ports[0]}")
                continue
            shift = [delay for sources, targets, delay in dumps.get("shift", (None, [], None))[1]
                     if sources == from_ports]
            setup = worst(legs, names, "func", "setup", figures)
            rows.append([literal(compress(from_ports)), literal(compress(to_ports)),
                         f"{value:.1f} ({100 * value / period:.0f}%)", f"{shift[0]:.0f}" if shift else "none",
                         ", ".join(names), slack_text(setup, True)])
        east = [port for port in ports if re.match(r"(wr_addr_out|wr_data_out)\[", port)]
        note = ""
        if east:
            value = ports[east[0]][("output", "max")][0]
            note = (f"\nThe write address and data have no pin-to-pin bound. Their west pins carry the own input "
                    f"delay and their east pins {literal(compress(east))} an output delay of {value:.1f} ps, which "
                    f"leaves {period - ports.get('wr_addr[0]', {}).get(('input', 'max'), (0,))[0] - value:.1f} ps "
                    f"from pin to pin before the clock uncertainty.\n")
        write(out, "budgets_feedthroughs.rst", table(
            ["from (west or east)", "to", "func limit, pin to pin (ps)", "shift (ps)", "legs through it",
             "worst setup slack (ps)"], rows, [24, 24, 12, 8, 20, 12]) + note,
            source_line(provenance, "constraints read by the timer (``scripts/port_budgets.tcl``)", flat_text,
                        provenance.layout_text()))


# Integration

def pin_geometry(path, figures):
    if not os.path.isfile(path):
        figures.miss(f"routed layout {path}")
        return {}, None, None
    design = read_def(path, {"PINS"})
    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    steps = [track["step"] / dbu for track in design["tracks"] if track["axis"] == "X" and "M7" in track["layers"]]
    pins = {}
    for _, words in design["PINS"]:
        layers = [words[at + 1] for at, word in enumerate(words) if word == "LAYER"]
        position = None
        for keyword in ("PLACED", "FIXED", "COVER"):
            if keyword in words:
                at = words.index(keyword)
                position = (float(words[at + 2]) / dbu, float(words[at + 3]) / dbu)
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        pins[words[1]] = {"layers": layers, "position": position, "use": use,
                          "direction": words[words.index("DIRECTION") + 1] if "DIRECTION" in words else ""}
    return pins, die, steps[0] if steps else None


def edge_of(position, die):
    x, y = position
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def integration_tables(args, provenance, figures):
    out = args.out
    layout = provenance.layout_text(("telesto_wau",))
    pins, die, tracks_step = pin_geometry(os.path.join(args.build, "telesto_wau", "final.def"), figures)
    dumps = {}
    for mode in ("func", "shift"):
        path = os.path.join(args.measure, f"budgets_telesto_wau_{mode}.sdc")
        if os.path.isfile(path):
            dumps[mode] = read_sdc_dump(path)
        else:
            figures.miss(f"constraints as read by the timer, {path}")
    func = dumps.get("func", ({}, [], {}))[0]
    shift = dumps.get("shift", ({}, [], {}))[0]

    def delay(attributes, mode_ports, port):
        values = []
        for role in ("input", "output"):
            if (role, "max") in mode_ports.get(port, {}):
                value, clock = mode_ports[port][(role, "max")]
                values.append(f"{value:g} ({clock})")
        return ", ".join(values)

    groups = defaultdict(list)
    for port, pin in pins.items():
        if pin["use"] != "SIGNAL":
            continue
        attributes = func.get(port, {})
        notes = []
        if "case" in attributes:
            notes.append(f"held at {attributes['case']}")
        if attributes.get("max_delay"):
            notes.append("bounded by " + " and ".join(f"{value:g}" for value in sorted(set(attributes["max_delay"]))))
        if "case" in shift.get(port, {}):
            notes.append(f"held at {shift[port]['case']} in shift")
        edge = edge_of(pin["position"], die) if pin["position"] else "unplaced"
        key = (bus_name(port)[0], pin["direction"].lower(), edge,
               delay(attributes, func, port) or "none", delay(None, shift, port) or "none", "; ".join(notes))
        groups[key].append(port)
    rows = []
    for key, members in sorted(groups.items(), key=lambda item: min(pins[port]["position"][1]
                                                                      for port in item[1])):
        ys = [pins[port]["position"][1] for port in members]
        span = f"{min(ys):.1f}" if max(ys) - min(ys) < 0.05 else f"{min(ys):.1f} to {max(ys):.1f}"
        layers = ", ".join(sorted({layer for port in members for layer in pins[port]["layers"]}))
        rows.append([literal(compress(members)), key[1], layers, f"{key[2]}, y {span}", key[3], key[4], key[5]])
    drivers = sorted({attributes.get("driver") for attributes in func.values() if attributes.get("driver")})
    loads = sorted({attributes.get("load") for attributes in func.values() if attributes.get("load") is not None})
    minimums = sorted({attributes[key][0] for attributes in func.values() for key in attributes
                       if isinstance(key, tuple) and key[1] == "min"})
    body = table(["ports", "dir", "layers", "edge, y (um)", "func max delay outside (ps, clock)",
                  "shift max delay outside (ps)", "other constraints (ps)"], rows, [22, 5, 7, 14, 16, 14, 22])
    body += (f"\nEvery input is driven by {', '.join(literal(driver) for driver in drivers) or 'no cell'}, every "
             f"output is loaded with {', '.join(f'{load:g}' for load in loads) or 'no'} fF, and every minimum "
             f"delay is {', '.join(f'{value:g}' for value in minimums) or 'unset'} ps.\n")
    write(out, "integration_pins.rst", body, source_line(
        provenance, layout, "constraints read by the timer (``scripts/port_budgets.tcl``)"))

    # Network tracks
    rows = []
    if os.path.isfile(args.tracks):
        with open(args.tracks) as handle:
            for line in handle:
                line = line.strip()
                match = re.match(r"network tracks \(.*\): (\d+) of (\d+) (M\d) tracks, every (\d+) from x = ([\d.]+) um",
                                 line)
                if match:
                    rows.append(["tracks left to the chip", f"{match.group(1)} of the {match.group(2)} "
                                 f"{match.group(3)} tracks, one in {match.group(4)} from x = {match.group(5)} um"])
                elif line.startswith("FAIL network tracks:"):
                    figures.miss(f"network track figures: {line}")
                elif line.startswith(("PASS", "FAIL")):
                    rows.append(["check", line])
        if not rows:
            figures.miss(f"network track figures in {args.tracks}")
    else:
        figures.miss(f"network track check {args.tracks}")
    if tracks_step and rows:
        period = re.search(r"one in (\d+)", rows[0][1])
        if period:
            rows.append(["pitch of the chip's tracks", f"{tracks_step * int(period.group(1)):.3f} um"])
    write(out, "integration_tracks.rst", table(["figure", "value"], rows, [30, 70]),
          source_line(provenance, layout, "checked by ``scripts/measure_network_tracks.py``"))

    # Supply
    rows = []
    for name in ("VDD", "VSS"):
        pin = pins.get(name)
        if pin is None:
            figures.miss(f"supply pin {name}")
            continue
        counts = defaultdict(int)
        for layer in pin["layers"]:
            counts[layer] += 1
        rows.append([literal(name), pin["use"].lower(), ", ".join(f"{count} shapes on {layer}"
                                                                for layer, count in sorted(counts.items()))])
    supply = table(["pin", "use", "shapes"], rows, [10, 10, 80])
    config, limits, _ = read_config(args.config["telesto_wau"])
    sources = config.get("power", {}).get("sources", {})
    rows = []
    volts_of = {}
    for level, entry in provenance.signoff.items():
        log = os.path.join(entry[3], "ir", "VDD.log")
        match = None
        if os.path.isfile(log):
            with open(log) as handle:
                match = re.search(r"Supply voltage\s*:\s*([\d.eE+-]+)", handle.read())
        if match:
            volts_of[level] = float(match.group(1))
        else:
            figures.miss(f"the supply voltage of the sign-off IR analysis of {level} ({log})")
    for level in LEVELS:
        entry = provenance.signoff.get(level)
        if entry is None:
            rows.append([level, "not found", "", "", ""])
            continue
        report = entry[0]
        power = report["figures"].get("power_mw")
        items = {item["name"]: item["text"] for item in report["checks"].get("ir", {}).get("items", [])}
        drops = []
        for rail in ("VDD", "VSS"):
            text = items.get(f"drop/{rail}")
            match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV", text or "")
            drops.append(f"{float(match.group(1)):.2f}% ({match.group(3)} mV), limit {match.group(2)}%" if match
                         else figures.miss(f"IR drop of {rail} in the {level} sign-off report"))
        volts = volts_of.get(level)
        current = f"{power / volts:.1f}" if power is not None and volts else "not found"
        rows.append([level, f"{power:.1f}" if power is not None else figures.miss(f"power of {level}"),
                     current, *drops])
    power_table = table(["level", "power, workload at TT (mW)", "current per rail (mA)", "static drop VDD",
                         "static drop VSS"], rows, [14, 14, 14, 29, 29])
    def clusters(values):
        groups = [[values[0]]]
        for value in values[1:]:
            if value - groups[-1][-1] > 10:
                groups.append([value])
            else:
                groups[-1].append(value)
        return [sum(group) / len(group) for group in groups]

    rails = []
    for rail, points in sorted(sources.items()):
        columns = clusters(sorted({point[1] for point in points}))
        lines = clusters(sorted({point[2] for point in points}))
        sites = {(min(columns, key=lambda x: abs(x - point[1])), min(lines, key=lambda y: abs(y - point[2])))
                 for point in points}
        pitch_x = median([b - a for a, b in zip(columns, columns[1:])])
        pitch_y = median([b - a for a, b in zip(lines, lines[1:])])
        rails.append(f"{rail} {len(points)} feed points on {points[0][0]} under {len(sites)} pad sites about "
                     f"{pitch_x:.0f} um apart in x and {pitch_y:.0f} um in y")
    body = supply + "\n" + power_table
    if volts_of:
        body += ("\nThe sign-off analysis takes the supply at " +
                 ", ".join(sorted({f"{value:g} V" for value in volts_of.values()})) + ". ")
    else:
        body += "\n"
    body += ("Bump assumption of the sign-off configuration: " + "; ".join(rails) + ".\n" if rails else "")
    own = []
    for level in LEVELS:
        path = os.path.join(args.measure_ir, f"ir_{level}.txt")
        if os.path.isfile(path):
            with open(path) as handle:
                for line in handle:
                    match = re.match(r"drop (\S+) (VDD|VSS) ([\d.]+) mV ([\d.]+) %", line)
                    if match:
                        own.append([level, match.group(2), f"{float(match.group(4)):.2f}%",
                                    f"{match.group(3)} mV", stamp(path)])
    if own:
        body += ("\nThe project's own static analysis (``make measure-ir``) reads as follows. It is not "
                 "reconciled with the sign-off figures above (see the pending list).\n\n" +
                 table(["level", "rail", "drop", "drop (mV)", "run"], own, [20, 10, 15, 15, 40]))
    write(out, "integration_power.rst", body, source_line(provenance, layout, provenance.signoff_text("telesto_wau"),
                                                          *(provenance.signoff_text(level) for level in PARTITIONS)))

    # Clocks and corners
    rows = []
    corner_rows = []
    for level in LEVELS:
        entry = provenance.signoff.get(level)
        if entry is None:
            continue
        figures_of = entry[0]["figures"]
        if level == "telesto_wau":
            for clock in ("clk", "pclk"):
                arrivals = [figures_of.get(f"clock_arrival_{clock}_func_{corner}_ns") for corner in ("SS", "TT", "FF")]
                periods = [dumps[mode][2].get(clock) if mode in dumps else None for mode in ("func", "shift")]
                rows.append([literal(clock), *(f"{period:g}" if period is not None else
                                               figures.miss(f"the period of {clock}") for period in periods),
                             " / ".join(f"{1000 * value:.0f}" if value is not None else "n/a" for value in arrivals),
                             f"{1000 * figures_of['clock_skew_ns']:.0f}" if clock == "clk" and
                             "clock_skew_ns" in figures_of else ""])
        for mode in ("func", "shift"):
            cells = []
            for corner in ("SS", "TT", "FF"):
                setup = figures_of.get(f"setup_slack_{mode}_{corner}_ns")
                hold = figures_of.get(f"hold_slack_{mode}_{corner}_ns")
                cells.append(f"{1000 * setup:+.1f} / {1000 * hold:+.1f}" if setup is not None and hold is not None
                             else figures.miss(f"{mode} slack at {corner} of {level}"))
            corner_rows.append([level, mode, *cells])
    write(out, "integration_clocks.rst", table(
        ["clock", "period, func (ps)", "period, shift (ps)", "mean arrival at the registers, SS / TT / FF (ps)",
         "skew (ps)"], rows, [12, 16, 16, 36, 20]),
        source_line(provenance, "constraints read by the timer (``scripts/port_budgets.tcl``)",
                    provenance.signoff_text("telesto_wau")))
    notes = []
    if "telesto_wau" in provenance.signoff:
        notes = provenance.signoff["telesto_wau"][0]["checks"].get("corners", {}).get("notes", [])
    body = table(["level", "mode", "SS setup / hold (ps)", "TT setup / hold (ps)", "FF setup / hold (ps)"],
                 corner_rows, [16, 10, 24, 24, 24])
    if notes:
        body += "\nNote of the sign-off run on the corners: " + "; ".join(notes) + ".\n"
    write(out, "integration_corners.rst", body, source_line(
        provenance, *(provenance.signoff_text(level) for level in LEVELS)))

    # Scan
    rows = []
    for instance, level, first in args.scan_instances + [("top", "telesto_wau", None)]:
        path = os.path.join(args.build, level, "scan_chains.txt")
        if not os.path.isfile(path):
            figures.miss(f"scan chain file {path}")
            continue
        chains = defaultdict(int)
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields and not fields[0].startswith("#"):
                    chains[int(fields[0])] += 1
        if first is None:
            by_clock = defaultdict(list)
            for chain, count in chains.items():
                clock = func.get(f"scan_in[{chain}]", {}).get(("input", "max"), (None, "not found"))[1]
                by_clock[clock].append((chain, count))
            for clock, members in sorted(by_clock.items()):
                bits = [chain for chain, _ in members]
                counts = [count for _, count in members]
                rows.append([literal(f"[{max(bits)}:{min(bits)}]" if len(bits) > 1 else f"[{bits[0]}]"),
                             "top", len(bits), f"{min(counts)} to {max(counts)}" if min(counts) != max(counts)
                             else f"{counts[0]}", literal(clock)])
        else:
            bits = [first + chain for chain in chains]
            counts = list(chains.values())
            clock = func.get(f"scan_in[{bits[0]}]", {}).get(("input", "max"), (None, "not found"))[1]
            rows.append([literal(f"[{max(bits)}:{min(bits)}]"), instance, len(bits),
                         f"{min(counts)} to {max(counts)}" if min(counts) != max(counts) else f"{counts[0]}",
                         literal(clock)])
    total = sum(row[2] for row in rows)
    body = table(["``scan_in`` and ``scan_out`` bits", "chains of", "chains", "flops a chain", "shift clock"], rows,
                 [25, 15, 10, 25, 25])
    body += f"\nThis makes {total} chains.\n"
    write(out, "integration_scan.rst", body, source_line(
        provenance, "the chain files of the stitched netlists (``build/<level>/scan_chains.txt``)",
        provenance.layout_text()))

    # Hand-off views
    handoff = args.handoff
    kinds = (
        ("layout (GDS)", r"\.gds$"),
        ("netlist", r"\.v$"),
        ("abstract (LEF)", r"\.lef$"),
        ("timing, slow", r"_slow\.lib$"),
        ("timing, typical", r"_typical\.lib$"),
        ("timing, fast", r"_fast\.lib$"),
        ("parasitics (SPEF)", r"\.spef$"),
        ("constraints, func", r"\.func(\.\w+)?\.sdc$"),
        ("constraints, shift", r"\.shift(\.\w+)?\.sdc$"),
    )
    rows = []
    built = [level for level in LEVELS if os.path.isdir(os.path.join(handoff, level))]
    if len(built) < len(LEVELS):
        figures.miss(f"hand-off views of {', '.join(sorted(set(LEVELS) - set(built)))} in {handoff} "
                     f"(``make handoff`` makes them)")
    for view, pattern in kinds:
        cells = [view]
        for level in LEVELS:
            folder = os.path.join(handoff, level)
            if level not in built:
                cells.append("not built")
                continue
            names = sorted(name for name in os.listdir(folder) if re.search(pattern, name))
            if names:
                cells.append(", ".join(literal(name) for name in names) + f" ({stamp(os.path.join(folder, names[0]))})")
            else:
                cells.append(figures.miss(f"the {view} view of {level} in {folder}"))
        rows.append(cells)
    body = table(["view", *LEVELS], rows, [16, 28, 28, 28])
    notes = []
    if "telesto_wau" in provenance.signoff:
        notes = provenance.signoff["telesto_wau"][0]["checks"].get("corners", {}).get("notes", [])
    if notes:
        body += "\nNote of the sign-off run on the parasitics: " + "; ".join(notes) + ".\n"
    write(out, "integration_views.rst", body,
          source_line(provenance, f"the files found in ``{handoff}``, which ``make handoff`` fills"))

    # Pending
    rows = []
    reasons = {}
    if os.path.isfile(args.pending):
        with open(args.pending) as handle:
            for line in handle:
                if line.strip():
                    key, _, reason = line.rstrip("\n").partition("  ")
                    reasons[key.strip()] = reason.strip()
    else:
        figures.miss(f"the pending list {args.pending}")
    listed = set()
    for level in LEVELS:
        entry = provenance.signoff.get(level)
        if entry is None:
            continue
        for check, result in entry[0]["checks"].items():
            if result.get("status") not in ("open", "fail"):
                continue
            for item in result.get("items", []):
                if item.get("status") != "fail":
                    continue
                key = f"{level}:{check}:{item['name']}"
                listed.add(key)
                if key in reasons:
                    reason = reasons[key]
                elif item["name"].startswith("pending/"):
                    reason = f"the run reports: {item['text']}"
                else:
                    reason = figures.miss(f"a pending reason for {key}")
                rows.append([literal(key), f"{result['status']} in {os.path.basename(entry[3])}", reason])
    for key, reason in reasons.items():
        if key not in listed:
            rows.append([literal(key), "listed as pending", reason])
    verdicts = ", ".join(f"{level} {provenance.signoff[level][0].get('verdict', '?')}"
                         for level in LEVELS if level in provenance.signoff)
    if rows:
        body = table(["item", "state", "why"], rows, [22, 16, 62])
    else:
        body = "No item is open: the runs report no failing item, and ``signoff/pending`` lists none.\n"
    body += f"\nVerdicts of the last whole runs: {verdicts or 'none found'}.\n"
    write(out, "integration_pending.rst", body, source_line(
        provenance, "``signoff/pending``", *(provenance.signoff_text(level) for level in LEVELS)))


# Input check

def manifest(args):
    paths = []
    for level in LEVELS:
        paths += [os.path.join(args.build, level, "final.def"), os.path.join(args.build, level, "final.v"),
                  args.spef[level]]
    return {path: sha(path) if os.path.isfile(path) else None for path in paths}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build")
    parser.add_argument("--signoff", default="build/signoff", help="folder of the <level>_full sign-off runs")
    parser.add_argument("--measure", required=True, help="folder of this target's own measurements")
    parser.add_argument("--measure-ir", default="build/measure", help="folder of the project's IR measurement")
    parser.add_argument("--bus-routes", required=True)
    parser.add_argument("--legs", nargs="*", default=[])
    parser.add_argument("--tracks", required=True)
    parser.add_argument("--spef", action="append", default=[], metavar="LEVEL=PATH")
    parser.add_argument("--flow-netlist", action="append", default=[], metavar="LEVEL=PATH",
                        help="the netlist that the parasitics were extracted with")
    parser.add_argument("--scan-instance", action="append", default=[], metavar="INSTANCE:LEVEL:FIRST")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--handoff", default="build/handoff", help="folder of the hand-off views")
    parser.add_argument("--config-suffix", default="", help="suffix of the speed grade's sign-off configurations")
    parser.add_argument("--out", required=True)
    parser.add_argument("--write-manifest", metavar="FILE", help="only record the hashes of the layout inputs")
    parser.add_argument("--manifest", metavar="FILE", help="hashes recorded before the timing runs")
    args = parser.parse_args()
    args.spef = dict(entry.split("=", 1) for entry in args.spef)
    args.config = {level: f"signoff/{level}{args.config_suffix}.toml" for level in LEVELS}
    args.scan_instances = [tuple(entry.split(":")) for entry in args.scan_instance]
    args.scan_instances = [(instance, level, int(first)) for instance, level, first in args.scan_instances]
    if set(args.spef) != set(LEVELS):
        print(f"FAIL docs figures: --spef is needed for each of {', '.join(LEVELS)}")
        return 1
    if args.write_manifest:
        with open(args.write_manifest, "w") as handle:
            json.dump(manifest(args), handle, indent=1)
        return 0

    figures = Figures()
    try:
        os.makedirs(args.out, exist_ok=True)
        for entry in args.flow_netlist:
            level, path = entry.split("=", 1)
            netlist = os.path.join(args.build, level, "final.v")
            if not (os.path.isfile(path) and os.path.isfile(netlist)) or sha(path) != sha(netlist):
                figures.miss(f"parasitics of {level} that match its netlist ({args.spef[level]} was extracted "
                             f"with {path}, which is not {netlist})")
        provenance = Provenance(args, figures)
        legs, flat = read_legs(args.legs, figures)
        bus_tables(args, provenance, figures, legs, flat)
        budget_tables(args, provenance, figures, legs)
        integration_tables(args, provenance, figures)
        if args.manifest:
            with open(args.manifest) as handle:
                before = json.load(handle)
            for path, digest in manifest(args).items():
                if before.get(path) != digest:
                    figures.miss(f"an unchanged {path}: it changed while the figures were made")
    except (MeasureError, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL docs figures: {error}")
        return 1

    print(f"docs figures: {provenance.commit_text()}, {provenance.layout_text()}")
    for level in LEVELS:
        print(f"docs figures: {provenance.signoff_text(level)}")
    print(f"docs figures: tables written to {args.out}")
    if figures.missing:
        for what in figures.missing:
            print(f"FAIL docs figures: could not find {what}")
        return 1
    print("PASS docs figures: every figure found")
    return 0


if __name__ == "__main__":
    sys.exit(main())
