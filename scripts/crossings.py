#!/usr/bin/env python3
import argparse
import json
import re
import sys
import threading
from collections import defaultdict

DEFAULT_CLOCKS = "clk_reg,clk_rxa,clk_rxb,clk_core,clk_tx,term_ref"
RX = ("clk_rxa", "clk_rxb")
ASYNC = "async"
PIN = "pin"
PLL = "pll"
CONSTANTS = ("0", "1", "x", "z")


class CheckError(Exception):
    pass


# cell models

COMB_TYPES = {"LUT4", "LUT2", "PFUMX", "L6MUX21", "CCU2C", "INV", "VLO", "VHI", "TRELLIS_RAMW",
              "MULT18X18D"}
IGNORED_TYPES = {"TRELLIS_ECLKBUF", "$scopeinfo"}
DP16KD_PORT = re.compile(r"^(CLK|DI|AD|DO|CS|CE|OCE|WE|RST)([AB])(\d*)$")
MULT_CLOCK = re.compile(r"^CLK\d$")


def port_roles(cell, constant):
    # endpoints are data, reset and async_in, start points state and source
    kind, parameters, roles = cell["type"], cell["parameters"], {}
    ports = cell["connections"]

    def direction(port):
        return cell["directions"].get(port, "input")

    if kind == "TRELLIS_FF":
        asynchronous = parameters.get("SRMODE", "LSR_OVER_CE").strip() == "ASYNC"
        for port in ports:
            if port == "CLK":
                roles[port] = ("clock",)
            elif port == "Q":
                roles[port] = ("state", "CLK")
            elif port == "LSR":
                roles[port] = ("reset" if asynchronous else "data", "CLK")
            elif port in ("DI", "M", "CE"):
                roles[port] = ("data", "CLK")
            else:
                raise CheckError(f"TRELLIS_FF {cell['name']}: unknown port {port}")
    elif kind == "DP16KD":
        for port in ports:
            match = DP16KD_PORT.match(port)
            if not match:
                raise CheckError(f"DP16KD {cell['name']}: unknown port {port}")
            clock = "CLK" + match[2]
            roles[port] = {"CLK": ("clock",), "DO": ("state", clock), "RST": ("reset", clock)}.get(
                match[1], ("data", clock))
    elif kind in ("TRELLIS_COMB", "TRELLIS_DPR16X4"):
        ram = kind == "TRELLIS_DPR16X4" or parameters.get("MODE") == "DPRAM"
        for port in ports:
            if ram and port == "WCK":
                roles[port] = ("clock",)
            elif ram and re.match(r"^(WD|WAD|WRE|DI)\d*$", port):
                roles[port] = ("data", "WCK")
            elif direction(port) == "output":
                roles[port] = ("comb_out", "state", "WCK") if ram and port in ("F", "DO0", "DO1", "DO2",
                                                                               "DO3") else ("comb_out",)
            else:
                roles[port] = ("comb_in",)
    elif kind in COMB_TYPES:
        if kind == "MULT18X18D" and any(MULT_CLOCK.match(port) and not constant(bits)
                                        for port, bits in ports.items()):
            raise CheckError(f"MULT18X18D {cell['name']}: registered multipliers are not modelled")
        for port in ports:
            roles[port] = ("comb_out",) if direction(port) == "output" else ("comb_in",)
    elif kind == "DCCA":
        for port in ports:
            roles[port] = {"CLKI": ("comb_in",), "CLKO": ("comb_out",)}.get(port, ("async_in",))
    elif kind == "ECLKBRIDGECS":
        for port in ports:
            roles[port] = ("async_in",) if port == "SEL" else ("ignore",)
    elif kind == "EHXPLLL":
        for port in ports:
            if port in ("LOCK", "INTLOCK"):
                roles[port] = ("source", PLL)
            elif port.startswith("CLK") or port in ("REFCLK",):
                roles[port] = ("ignore",)
            else:
                roles[port] = ("async_in",)
    elif kind == "ECLKSYNCB":
        for port in ports:
            roles[port] = ("async_in",) if port == "STOP" else ("ignore",)
    elif kind == "CLKDIVF":
        for port in ports:
            roles[port] = ("async_in",) if port in ("RST", "ALIGNWD") else ("ignore",)
    elif kind == "IOLOGIC":
        for port in ports:
            if port == "CLK":
                roles[port] = ("clock",)
            elif port == "LSR":
                roles[port] = ("async_in",)
            elif re.match(r"^(TXDATA|TSDATA)\d$", port) or port in ("CE", "SLIP", "LOADN", "MOVE",
                                                                      "DIRECTION"):
                roles[port] = ("data", "CLK")
            elif re.match(r"^RXDATA\d$", port):
                roles[port] = ("state", "CLK")
            else:
                roles[port] = ("ignore",)
    elif kind in ("IDDRX2F", "ODDRX2F"):
        for port in ports:
            if port == "SCLK":
                roles[port] = ("clock",)
            elif port in ("RST", "ALIGNWD"):
                roles[port] = ("async_in",)
            elif re.match(r"^Q\d$", port) and kind == "IDDRX2F":
                roles[port] = ("state", "SCLK")
            elif re.match(r"^D\d$", port) and kind == "ODDRX2F":
                roles[port] = ("data", "SCLK")
            else:
                roles[port] = ("ignore",)
    elif kind == "TRELLIS_IO":
        for port in ports:
            roles[port] = ("source", PIN) if port == "O" else ("ignore",)
    elif kind in IGNORED_TYPES:
        for port in ports:
            roles[port] = ("ignore",)
    else:
        raise CheckError(f"cell {cell['name']}: no model for cell type {kind}")
    return roles


# netlist

def base_type(kind):
    # yosys names parameterised copies of library cells $paramod...\NAME
    return kind.rsplit("\\", 1)[-1] if kind.startswith("$paramod") else kind


def load_netlist(path):
    try:
        with open(path) as handle:
            data = json.load(handle)
        modules = data["modules"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"{path}: {error}")
    tops = [name for name, module in modules.items()
            if str(module.get("attributes", {}).get("top", "0")).strip("0 ") != ""]
    if len(tops) != 1:
        raise CheckError(f"{path}: expected one top module, found {len(tops)}")

    cells, names, pins = {}, defaultdict(list), set()
    next_bit = [1 + max((bit for module in modules.values() for net in module.get("netnames", {}).values()
                         for bit in net.get("bits", []) if isinstance(bit, int)), default=0)]

    def expand(module_name, prefix, mapping):
        module = modules[module_name]
        local = {}

        def bit_of(bit):
            if isinstance(bit, str):
                return bit
            if bit in mapping:
                return mapping[bit]
            if bit not in local:
                local[bit] = next_bit[0]
                next_bit[0] += 1
            return local[bit]

        if not prefix:
            for port in module.get("ports", {}).values():
                if port.get("direction") == "input":
                    top_inputs.update(bit_of(bit) for bit in port["bits"] if isinstance(bit, int))
        for net_name, net in module.get("netnames", {}).items():
            bits = net["bits"]
            for index, bit in enumerate(bits):
                label = prefix + net_name + (f"[{index}]" if len(bits) > 1 else "")
                names[bit_of(bit)].append((label, bool(net.get("hide_name", 0)), prefix))
        for cell_name, cell in module.get("cells", {}).items():
            kind = cell["type"]
            child = modules.get(kind)
            if child is not None and "blackbox" not in child.get("attributes", {}) and child.get("cells"):
                child_map = {}
                for port, bits in cell["connections"].items():
                    for child_bit, bit in zip(child["ports"][port]["bits"], bits):
                        if isinstance(child_bit, int):
                            child_map[child_bit] = bit_of(bit)
                expand(kind, prefix + cell_name + ".", child_map)
                continue
            cells[prefix + cell_name] = {
                "name": prefix + cell_name,
                "type": base_type(kind),
                "parameters": {key: str(value) for key, value in cell.get("parameters", {}).items()},
                "directions": cell.get("port_directions", {}),
                "connections": {port: [bit_of(bit) for bit in bits] for port, bits in cell["connections"].items()},
                "hidden": bool(cell.get("hide_name", 0)),
                "prefix": prefix,
            }

    top_inputs = set()
    try:
        expand(tops[0], "", {})
    except (KeyError, TypeError) as error:
        raise CheckError(f"{path}: unexpected netlist structure ({error})")

    # a synthesized netlist has no pad cells, so its input ports are the pins
    if not any(cell["type"] == "TRELLIS_IO" for cell in cells.values()):
        pins = top_inputs
    return cells, names, pins


# names

def bit_names(names, bit):
    return [label for label, _, _ in names.get(bit, [])]


def clock_name(net, clocks):
    # a promoted clock is $glbnet$clk_core, and a clock from a pad $glbnet$term_ref$TRELLIS_IO_IN
    text = net[len("$glbnet$"):] if net.startswith("$glbnet$") else net
    last = re.sub(r"\[\d+\]$", "", text.split("$", 1)[0]).rsplit(".", 1)[-1]
    return last if last in clocks else None


def clock_of(names, bit, clocks):
    found = {clock_name(label, clocks) for label in bit_names(names, bit)} - {None}
    if len(found) > 1:
        raise CheckError(f"net {bit_names(names, bit)[0]} carries clocks {sorted(found)}")
    return found.pop() if found else None


# a name that synthesis made up from the cells a net connects, such as x_LUT4_Z_3_B
DERIVED = re.compile(r"_(LUT4|TRELLIS_FF|TRELLIS_COMB|CCU2C|DP16KD|MULT18X18D|PFUMX|L6MUX21|TRELLIS_DPR16X4)_[A-Z]")


def plain_name(name, kind):
    name = re.sub(r"_TRELLIS_FF_(Q|DI|M)(_\d+)?(_TRELLIS_FF_Q(_\d+)?)?$", "", name)
    name = name.split("$", 1)[0]
    name = re.sub(r"\[\d+\]$", "", name)
    if kind in ("DP16KD", "TRELLIS_COMB", "TRELLIS_DPR16X4"):
        name = re.sub(r"(\.\d+)+$", "", name)
    # triplicated copies, and the stages of a tmr_sync chain
    name = re.sub(r"\.chain\[\d+\]\.flop\[(\d+)\]\.(first|next)\.copy\.q$", r".flop[\1]", name)
    name = re.sub(r"\.copy[0-2]\.(q|chain|rst)$", "", name)
    return name


def register_name(cell, port, names, bit):
    name = cell["name"]
    # A flip-flop named after its data input, or after another cell, takes the name of its
    # output net instead where that net has a name from the source.
    if DERIVED.search(re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", name)):
        plain = [(label, prefix) for label, hidden, prefix in names.get(bit, [])
                 if not hidden and not DERIVED.search(label)]
        own = [label for label, prefix in plain if prefix == cell["prefix"]]
        pool = own or [label for label, _ in plain]
        if pool:
            name = max(pool, key=lambda label: (label.count("."), label))
    if cell["hidden"] or name.startswith("$"):
        visible = [(label, prefix) for label, hidden, prefix in names.get(bit, []) if not hidden]
        own = [label for label, prefix in visible if prefix == cell["prefix"]]
        pool = own or [label for label, _ in visible]
        if pool:
            name = max(pool, key=lambda label: (label.count("."), label))
    return plain_name(name, cell["type"])


def register_aliases(cell, names, bit):
    # Synthesis can name a flip-flop after any net that it drives or that drives it, so a
    # destination is also matched by the source names of its output net.
    return {plain_name(label, cell["type"]) for label, hidden, _ in names.get(bit, [])
            if not hidden and not DERIVED.search(label)}


# delays

class Sdf:
    TRIPLE = r"\((-?[\d.]*):(-?[\d.]*):(-?[\d.]*)\)"
    INTERCONNECT = re.compile(r"^\(INTERCONNECT (\S+) (\S+) " + TRIPLE + r" " + TRIPLE + r"\)$")
    IOPATH = re.compile(r"^\(IOPATH (\S+) (\S+) " + TRIPLE + r" " + TRIPLE + r"\)$")
    CHECK = re.compile(r"^\((SETUPHOLD|SETUP|HOLD) \((posedge|negedge) (\S+)\) \((posedge|negedge) (\S+)\) "
                       + TRIPLE + r"(?: " + TRIPLE + r")?\)$")

    def __init__(self, path):
        self.wires, self.arcs, self.setup, self.missing = {}, defaultdict(dict), defaultdict(float), []
        scale, instance = None, None
        try:
            handle = open(path)
        except OSError as error:
            raise CheckError(f"{path}: {error}")
        with handle:
            for number, raw in enumerate(handle, 1):
                line = raw.strip()
                if not line or line == ")":
                    continue
                if line.startswith("(INTERCONNECT"):
                    match = self.INTERCONNECT.match(line)
                    if not match:
                        raise CheckError(f"{path}:{number}: unparsed line: {line}")
                    self.wires[(self.pin(match[1]), self.pin(match[2]))] = self.figures(match, 3, scale)
                elif line.startswith("(IOPATH"):
                    match = self.IOPATH.match(line)
                    if not match or instance is None:
                        raise CheckError(f"{path}:{number}: unparsed line: {line}")
                    known = self.arcs[instance].get((match[1], match[2]))
                    value = self.figures(match, 3, scale)
                    self.arcs[instance][(match[1], match[2])] = value if known is None else (
                        min(known[0], value[0]), max(known[1], value[1]))
                elif line.startswith(("(SETUPHOLD", "(SETUP ", "(HOLD ")):
                    match = self.CHECK.match(line)
                    if not match or instance is None:
                        raise CheckError(f"{path}:{number}: unparsed line: {line}")
                    if match[1] != "HOLD":
                        key = (instance, match[3])
                        self.setup[key] = max(self.setup[key], self.figures(match, 6, scale)[1])
                elif line.startswith("(INSTANCE"):
                    instance = self.unescape(line[len("(INSTANCE"):-1].strip())
                elif line.startswith("(TIMESCALE"):
                    unit = re.match(r"^\(TIMESCALE (1|10|100)(ps|ns)\)$", line)
                    if not unit:
                        raise CheckError(f"{path}:{number}: unparsed line: {line}")
                    scale = int(unit[1]) * (1e-3 if unit[2] == "ps" else 1.0)
                elif re.match(r"^\((DELAYFILE|SDFVERSION|DESIGN|VENDOR|PROGRAM|DIVIDER|CELL|CELLTYPE|DELAY|"
                              r"ABSOLUTE|TIMINGCHECK)\b", line):
                    pass
                else:
                    raise CheckError(f"{path}:{number}: unparsed line: {line}")
        if scale is None or not self.wires:
            raise CheckError(f"{path}: no timescale or no interconnect delays")

    @staticmethod
    def unescape(text):
        return re.sub(r"\\(.)", r"\1", text)

    def pin(self, text):
        split = re.match(r"^(.*[^\\])/([^/]+)$", text)
        if not split:
            raise CheckError(f"SDF pin without a port: {text}")
        return self.unescape(split[1]), split[2]

    @staticmethod
    def figures(match, first, scale):
        if scale is None:
            raise CheckError("SDF delay before its timescale")
        values = [float(match[first + index] or 0.0) for index in range(3)]
        return values[0] * scale, values[2] * scale

    def wire(self, driver, sink):
        value = self.wires.get((driver, sink))
        if value is None:
            self.missing.append(f"{driver[0]}/{driver[1]} to {sink[0]}/{sink[1]}")
        return value

    def arc(self, cell, source, target):
        return self.arcs.get(cell, {}).get((source, target))


class Report:
    def __init__(self, path, clocks):
        try:
            with open(path) as handle:
                data = json.load(handle)
        except (OSError, ValueError) as error:
            raise CheckError(f"{path}: {error}")
        nets = data.get("detailed_net_timings")
        if not isinstance(nets, list) or not nets:
            raise CheckError(f"{path}: no detailed_net_timings section (run nextpnr with --detailed-timing-report)")
        self.arrivals, self.captures = defaultdict(list), defaultdict(set)
        for record in nets:
            try:
                launch = self.domain(record["event"], clocks)
                for endpoint in record["endpoints"]:
                    delay = endpoint["delay"]
                    low, high = (delay, delay) if isinstance(delay, (int, float)) else (delay[0], delay[-1])
                    key = (endpoint["cell"], endpoint["port"])
                    self.arrivals[key].append((launch, float(low), float(high)))
                    self.captures[key].add(self.domain(endpoint["event"], clocks))
            except (KeyError, TypeError, IndexError, ValueError) as error:
                raise CheckError(f"{path}: unparsed net record {json.dumps(record)[:200]} ({error})")
        self.setup = 0.0
        for path_record in data.get("critical_paths", []):
            for segment in path_record.get("path", []):
                if segment.get("type") == "setup":
                    self.setup = max(self.setup, float(segment["delay"]))

    @staticmethod
    def domain(event, clocks):
        if event == "<async>":
            return ASYNC
        match = re.match(r"^(posedge|negedge) (.+)$", event)
        if not match or clock_name(match[2], clocks) is None:
            raise ValueError(f"launch event {event} is not a domain clock")
        return clock_name(match[2], clocks)

    def crossing_endpoints(self):
        # endpoints that nextpnr reaches from exactly one clock, and that clock is not their own
        return {key for key, records in self.arrivals.items()
                if len(records) == 1 and self.captures[key] != {records[0][0]}}

    def arrival(self, cell, port, launch):
        # the per-sink figure is the arrival time at a timing endpoint, clock-to-q, logic and
        # routing summed by nextpnr. Only the first record of a net names its launch clock, so
        # an endpoint reached from several clocks gets the envelope of all its arrivals.
        records = self.arrivals.get((cell, port), [])
        if not records:
            return None, False
        if len(records) == 1:
            if records[0][0] != launch and not (launch in (PIN, PLL) and records[0][0] == ASYNC):
                return None, False
            return records[0][1:], True
        return (min(record[1] for record in records), max(record[2] for record in records)), False


# crossings

RULES = [
    # name, kind, source domains, destination domains, destination, sources, bound, figure
    ("store write pointer", "gray", RX, ("clk_core",),
     r"^(?P<unit>(.*\.)?store)\.write_sync\.flop\[0\]$", r"store\.write_export$", "skew", 6.67),
    ("store read pointer", "gray", ("clk_core",), RX,
     r"^(?P<unit>(.*\.)?store)\.read_sync\.flop\[0\]$", r"store\.read_export$", "skew", 6.67),
    ("store data", "dp16kd", RX, ("clk_core",),
     r"^(?P<unit>(.*\.)?store)\.memory(\.mem)?$", None, "pointer", "store write pointer"),
    ("store crossing reset, write to read", "tmr_sync", RX, ("clk_core",),
     r"^(?P<unit>(.*\.)?store)\.crossing\.a_view\.flop\[0\]$", r"store\.crossing\.a_export$", "delay", 10.67),
    ("store crossing reset, read to write", "tmr_sync", ("clk_core",), RX,
     r"^(?P<unit>(.*\.)?store)\.crossing\.b_view\.flop\[0\]$", r"store\.crossing\.b_export$", "delay", 6.67),
    ("slip toggles", "tmr_sync", RX, ("clk_core",),
     r"^(?P<unit>(.*\.)?rate_cross)\.toggle_sync\.flop\[0\]$", r"(^|\.)slip_toggles$", "delay", 10.67),
    ("loss of signal", "tmr_sync", RX, ("clk_core",),
     r"^(?P<unit>(.*\.)?rate_cross)\.los_sync\.flop\[0\]$", r"(^|\.)los_state$", "delay", 10.67),
    ("local time", "gray", ("clk_reg",), ("clk_core",),
     r"^(?P<unit>(.*\.)?time_base)\.core_sync\.flop\[0\]$", r"time_base\.counter$", "skew", 10.67),
    ("reference count into reg", "gray", ("term_ref",), ("clk_reg",),
     r"^(?P<unit>(.*\.)?monitor)\.reg_sync\.flop\[0\]$", r"monitor\.edge_counter$", "skew", 13.33),
    ("reference count into core", "gray", ("term_ref",), ("clk_core",),
     r"^(?P<unit>(.*\.)?timing)\.ref_sync\.flop\[0\]$", r"monitor\.edge_counter$", "skew", 10.67),
    ("qualified and holdover", "tmr_sync", ("clk_reg",), ("clk_core",),
     r"^(?P<unit>(.*\.)?monitor)\.core_sync\.flop\[0\]$", r"monitor\.monitor_state$", "skew", 10.67),
    ("PLL lock", "tmr_sync", (PLL,), ("clk_reg",),
     r"^(?P<unit>(.*\.)?clocks)\.lock_sync\.flop\[0\]$", r"\.pll_\w+\.LOCK$", "none", None),
    ("PLL phase direction", "async_input", ("clk_core",), (ASYNC,),
     r"^(?P<unit>.*\.pll_\w+)\.PHASEDIR$", r"timing\.port_state$", "lead", ("PLL phase step", 27.0)),
    ("PLL phase step", "async_input", ("clk_core",), (ASYNC,),
     r"^(?P<unit>.*\.pll_\w+)\.PHASESTEP$", r"timing\.port_state$", "none", None),
    ("gearbox write pointer", "gray", ("clk_core",), ("clk_tx",),
     r"^(?P<unit>(.*\.)?gear)\.write_view\.flop\[0\]$", r"gear\.write_pointer$", "skew", 6.67),
    ("gearbox read pointer", "gray", ("clk_tx",), ("clk_core",),
     r"^(?P<unit>(.*\.)?gear)\.read_view\.flop\[0\]$", r"gear\.read_pointer$", "skew", 6.67),
    ("gearbox running", "tmr_sync", ("clk_tx",), ("clk_core",),
     r"^(?P<unit>(.*\.)?gear)\.running_view\.flop\[0\]$", r"gear\.running_export$", "skew", 6.67),
    ("gearbox crossing reset, write to read", "tmr_sync", ("clk_core",), ("clk_tx",),
     r"^(?P<unit>(.*\.)?gear)\.crossing\.a_view\.flop\[0\]$", r"gear\.crossing\.a_export$", "delay", 6.67),
    ("gearbox crossing reset, read to write", "tmr_sync", ("clk_tx",), ("clk_core",),
     r"^(?P<unit>(.*\.)?gear)\.crossing\.b_view\.flop\[0\]$", r"gear\.crossing\.b_export$", "delay", 10.67),
    ("gearbox entries", "held", ("clk_core",), ("clk_tx",),
     r"^(?P<unit>(.*\.)?gear)\.fetched$", r"gear\.lane_store\[\d+\]\.entries$", "setup", 68.7),
    ("domain reset request", "reset_sync", ("clk_reg", PIN), ("clk_reg", "clk_rxa", "clk_rxb", "clk_core",
                                                                "clk_tx", "term_ref"),
     r"^(?P<unit>(.*\.)?\w+_sync)$", r"(sequence_state|por_n|soft_timer\[\d\]\.state)$", "none", None),
    ("DDR reset and edge clock stop", "async_input", ("clk_reg",), (ASYNC,),
     r"^(?P<unit>.*)\.(RST|LSR|STOP)$", r"sequence_state$", "delay", 320.0),
    ("SPI pins", "tmr_sync", (PIN,), ("clk_reg",),
     r"^(?P<unit>(.*\.)?slave)\.pin_sync\.flop\[0\]$", r"(^|\.)spi_(sclk|cs_n|mosi)$", "none", None),
    ("register file status", "tmr_sync", RX + ("clk_core",), ("clk_reg",),
     r"^(?P<unit>(.*\.)?registers)\.(core_view|alarm_rx[ab]_sync|los_rx[ab]_sync)\.flop\[0\]$", r".",
     "delay", 20.0),
    ("alarm discrete", "tmr_sync", RX + ("clk_core",), ("clk_reg",),
     r"^(?P<unit>alarm_view_sync)\.flop\[0\]$", r"alarm_(rxa|rxb|core)_reg", "delay", 20.0),
    ("domain reset status", "tmr_sync", RX + ("clk_core", "clk_tx", "term_ref"), ("clk_reg",),
     r"^(?P<unit>(.*\.)?registers)\.reset_status\.flop\[0\]$", r"_sync$", "delay", 20.0),
    ("host request toggle", "tmr_sync", ("clk_reg",), ("clk_core",),
     r"^(?P<unit>(.*\.)?host)\.request_sync\.flop\[0\]$", r"host\.reg_state$", "delay", 10.67),
    ("host answer toggle", "tmr_sync", ("clk_core",), ("clk_reg",),
     r"^(?P<unit>(.*\.)?host)\.answer_sync\.flop\[0\]$", r"host\.core_state$", "delay", 20.0),
    ("host request word", "held", ("clk_reg",), ("clk_core",),
     r"^(?P<unit>(.*\.)?(host\.bus_word|bus_(write|addr|wdata)))$", r"host\.request_word$", "setup", 21.33),
    ("host answer word", "held", ("clk_core",), ("clk_reg",),
     r"^(?P<unit>(.*\.)?host)\.(reply|ack_valid)$", r"host\.answer_word$", "setup", 40.0),
    ("configuration request toggle", "tmr_sync", ("clk_reg",), ("clk_core",),
     r"^(?P<unit>(.*\.)?configuration)\.request_sync\.flop\[0\]$", r"configuration\.request_toggle$",
     "delay", 10.67),
    ("configuration answer and running", "tmr_sync", ("clk_core",), ("clk_reg",),
     r"^(?P<unit>(.*\.)?configuration)\.(answer|running)_sync\.flop\[0\]$", r"configuration\.core_state$",
     "delay", 20.0),
    ("configuration value", "held", ("clk_reg",), ("clk_core",),
     r"^(?P<unit>(.*\.)?configuration)\.core_value_reg$", r"configuration\.held_value$", "setup", 21.33),
    ("trace enable", "tmr_sync", ("clk_reg",), ("clk_core",),
     r"^(?P<unit>(.*\.)?trace_enable_sync)\.flop\[0\]$", r"registers\.enable_reg$", "delay", 10.67),
    ("pulse toggle into core", "tmr_sync", ("clk_reg", "clk_tx", "term_ref") + RX, ("clk_core",),
     r"^(?P<unit>(.*\.)?\w+)\.toggle_view\.flop\[0\]$", r"\.source_toggle$", "delay", 10.67),
    ("pulse toggle into rx", "tmr_sync", ("clk_reg",), RX,
     r"^(?P<unit>(.*\.)?\w+)\.toggle_view\.flop\[0\]$", r"\.source_toggle$", "delay", 6.67),
    ("pulse payload into core", "held", ("clk_reg", "clk_tx", "term_ref") + RX, ("clk_core",),
     r"^(?P<unit>(.*\.)?\w+)\.captured$", r"\.payload$", "setup", 21.33),
    ("disagreement flags", "tmr_sync", RX + ("clk_reg", "term_ref", "clk_tx"), ("clk_core",),
     r"^(?P<unit>(.*\.)?\w+_flags)\.level_view\.flop\[0\]$", r"_flags\.flag_bit\[\d+\]\.stretch$", "delay", 10.67),
]

ENDPOINT_ROLE = {"gray": "data", "tmr_sync": "data", "held": "data",
                 "reset_sync": "reset", "async_input": "async_in", "dp16kd": "ram"}


def classify(crossing):
    for rule in RULES:
        name, kind, sources, targets, target, source, bound, figure = rule
        match = re.search(target, crossing["destination"])
        if not match:
            match = next((found for found in (re.search(target, alias) for alias in sorted(crossing["aliases"]))
                          if found), None)
        if not match or ENDPOINT_ROLE[kind] != crossing["role"]:
            continue
        if crossing["from"] not in sources or crossing["to"] not in targets:
            continue
        if source is not None and not all(re.search(source, register) for register in crossing["sources"]):
            continue
        return rule, match["unit"]
    return None, None


def analyse(cells, names, pins, clocks, delays):
    roles, driver, sinks = {}, {}, defaultdict(list)

    def constant(bits):
        return all(isinstance(bit, str) for bit in bits)

    for name, cell in cells.items():
        roles[name] = port_roles(cell, constant)
        for port, bits in cell["connections"].items():
            output = roles[name][port][0] in ("state", "comb_out", "source")
            for bit in bits:
                if bit in CONSTANTS or isinstance(bit, str):
                    continue
                if output:
                    if bit in driver:
                        raise CheckError(f"net {bit_names(names, bit)[:1]} has two drivers")
                    driver[bit] = (name, port)
                else:
                    sinks[bit].append((name, port))

    # clock domain of every clock port, and the registers whose clock is not a domain clock
    clock_domain, strays, clock_bits = {}, defaultdict(int), {}
    for name, cell in cells.items():
        for port, role in roles[name].items():
            if role[0] != "clock":
                continue
            bits = cell["connections"][port]
            if constant(bits):
                continue
            if bits[0] not in clock_bits:
                clock_bits[bits[0]] = clock_of(names, bits[0], clocks)
            domain = clock_bits[bits[0]]
            if domain is None:
                strays[(bit_names(names, bits[0]) or ["?"])[0]] += 1
            clock_domain[(name, port)] = domain
    if strays:
        raise CheckError("registers on clocks that are not domain clocks: "
                         + ", ".join(f"{net} ({count} cells)" for net, count in sorted(strays.items())))

    def start_domain(name, port):
        role = roles[name][port]
        if "state" in role:
            return clock_domain.get((name, role[role.index("state") + 1]))
        if role[0] == "source":
            return role[1]
        return None

    # launch domains reaching every net
    domains = defaultdict(set)
    work = []
    for bit, (name, port) in driver.items():
        domain = start_domain(name, port)
        if domain is not None:
            domains[bit].add(domain)
            work.append(bit)
    for bit in pins:
        domains[bit].add(PIN)
        work.append(bit)
    comb_inputs = {name: [port for port, role in ports.items() if role[0] == "comb_in"]
                   for name, ports in roles.items()}
    comb_outputs = {name: [port for port, role in ports.items() if role[0] == "comb_out"]
                    for name, ports in roles.items()}
    while work:
        bit = work.pop()
        for name, port in sinks.get(bit, []):
            if roles[name][port][0] != "comb_in":
                continue
            for output in comb_outputs[name]:
                for target in cells[name]["connections"][output]:
                    if isinstance(target, str):
                        continue
                    before = len(domains[target])
                    domains[target] |= domains[bit]
                    if len(domains[target]) != before:
                        work.append(target)

    # sources of every crossing endpoint, with depth and, from an SDF, path delay
    memo = {}

    def trace(bit, endpoint_domain):
        key = (bit, endpoint_domain)
        if key in memo:
            return memo[key]
        memo[key] = {}
        found = {}
        if bit in pins and endpoint_domain != PIN:
            found[bit] = (0, None, None)
        if bit in driver:
            name, port = driver[bit]
            role = roles[name][port]
            domain = start_domain(name, port)
            if domain is not None and domain != endpoint_domain:
                launch = (0.0, 0.0)
                if delays.sdf is not None and "state" in role:
                    clock_port = role[role.index("state") + 1]
                    launch = delays.sdf.arc(name, clock_port, port)
                    if launch is None:
                        raise CheckError(f"SDF has no clock-to-output arc {clock_port} to {port} on {name}")
                found[bit] = (0,) + tuple(launch) if delays.sdf is not None else (0, None, None)
            if role[0] == "comb_out":
                for input_port in comb_inputs[name]:
                    for source_bit in cells[name]["connections"][input_port]:
                        if isinstance(source_bit, str) or not (domains[source_bit] - {endpoint_domain}):
                            continue
                        upstream = trace(source_bit, endpoint_domain)
                        step = None
                        if delays.sdf is not None and upstream:
                            # an input with no arc to this output has no timed path through the cell
                            arc = delays.sdf.arc(name, input_port, port)
                            wire = delays.sdf.wire(driver[source_bit], (name, input_port)) if arc else None
                            if wire is not None:
                                step = (wire[0] + arc[0], wire[1] + arc[1])
                        for source, (depth, low, high) in upstream.items():
                            timed = step is not None and low is not None
                            merge(found, source, (depth + 1, low + step[0] if timed else None,
                                                  high + step[1] if timed else None))
        memo[key] = found
        return found

    groups = {}

    def group_for(source_domain, target_domain, target, role):
        key = (source_domain, target_domain, target, role)
        if key not in groups:
            groups[key] = {"from": source_domain, "to": target_domain, "destination": target, "role": role,
                           "aliases": set(), "sources": set(), "bits": set(), "depth": 0, "paths": []}
        return groups[key]

    for name, cell in sorted(cells.items()):
        for port, role in sorted(roles[name].items()):
            if role[0] not in ("data", "reset", "async_in"):
                continue
            endpoint_domain = ASYNC if role[0] == "async_in" else clock_domain.get((name, role[1]))
            if endpoint_domain is None:
                continue
            for bit in cell["connections"][port]:
                if isinstance(bit, str) or not (domains[bit] - {endpoint_domain}):
                    continue
                if role[0] == "async_in":
                    target = register_name(cell, port, names, bit) + "." + port
                else:
                    state_bits = [q for p, r in roles[name].items() if "state" in r for q in cell["connections"][p]]
                    target = register_name(cell, port, names, state_bits[0] if state_bits else bit)
                    aliases = register_aliases(cell, names, state_bits[0]) if state_bits else set()
                for source, (depth, low, high) in trace(bit, endpoint_domain).items():
                    source_cell, source_port = driver.get(source, (None, None))
                    if source_cell is None:
                        source_domain, register = PIN, (bit_names(names, source) or ["pin"])[0]
                        register = re.sub(r"\[\d+\]$", "", register)
                    else:
                        source_domain = start_domain(source_cell, source_port)
                        register = register_name(cells[source_cell], source_port, names, source)
                        if roles[source_cell][source_port][0] == "source" and cells[source_cell]["type"] != "TRELLIS_IO":
                            register += "." + source_port
                    if delays.sdf is not None and low is not None:
                        wire = delays.sdf.wire(driver[bit], (name, port))
                        low, high = (low + wire[0], high + wire[1]) if wire else (None, None)
                    group = group_for(source_domain, endpoint_domain, target, role[0])
                    if role[0] != "async_in":
                        group["aliases"] |= aliases
                    group["sources"].add(register)
                    group["bits"].add((name, port, bit))
                    group["depth"] = max(group["depth"], depth)
                    group["paths"].append({"cell": name, "port": port, "source": register,
                                           "delay": (low, high) if low is not None else None})

    # dual-clock block RAMs
    for name, cell in sorted(cells.items()):
        if cell["type"] != "DP16KD":
            continue
        side_domain = {side: clock_domain.get((name, "CLK" + side)) for side in "AB"}
        if None in side_domain.values() or side_domain["A"] == side_domain["B"]:
            continue
        written = [side for side in "AB" if any(not constant(bits) for port, bits in cell["connections"].items()
                                                 if re.match(rf"^DI{side}\d+$", port))]
        read = [side for side in "AB" if any(sinks.get(bit) for port, bits in cell["connections"].items()
                                              if re.match(rf"^DO{side}\d+$", port) for bit in bits
                                              if not isinstance(bit, str))]
        if len(written) != 1 or len(read) != 1 or written == read:
            raise CheckError(f"DP16KD {name}: cannot tell its write port from its read port")
        group = group_for(side_domain[written[0]], side_domain[read[0]], register_name(cell, "", names, None), "ram")
        group["sources"].add(group["destination"])
        for port, bits in cell["connections"].items():
            if re.match(rf"^DO{read[0]}\d+$", port):
                group["bits"].update((name, port, bit) for bit in bits if not isinstance(bit, str) and sinks.get(bit))
    return list(groups.values())


def merge(found, source, value):
    known = found.get(source)
    if known is None or known[1] is None:
        found[source] = (max(value[0], known[0] if known else 0),) + value[1:]
    elif value[1] is None:
        found[source] = (max(known[0], value[0]),) + known[1:]
    else:
        found[source] = (max(known[0], value[0]), min(known[1], value[1]), max(known[2], value[2]))


class Delays:
    def __init__(self, sdf, report):
        self.sdf, self.report = sdf, report

    def settle(self, crossing):
        # worst and earliest arrival over every bit of a crossing, and where they came from
        if crossing["role"] == "ram":
            crossing.update(worst=None, earliest=None, note="", mismatch=0.0)
            return
        lows, highs, inexact, mismatch = [], [], False, 0.0
        latest = defaultdict(float)
        for path in crossing["paths"]:
            if path["delay"] is not None:
                key = (path["cell"], path["port"])
                latest[key] = max(latest[key], path["delay"][1])
        for path in crossing["paths"]:
            value = path["delay"]
            if self.report is not None:
                reported, exact = self.report.arrival(path["cell"], path["port"], crossing["from"])
                if reported is not None and value is not None and exact:
                    mismatch = max(mismatch, abs(reported[1] - latest[(path["cell"], path["port"])]))
                if value is None and reported is not None:
                    value = reported
                    inexact |= not exact
            path["settled"] = value
            if value is None:
                continue
            lows.append(value[0])
            highs.append(value[1])
        complete = len(highs) == len(crossing["paths"]) and highs
        crossing.update(worst=max(highs) if complete else None, earliest=min(lows) if complete else None,
                        note="envelope" if inexact else "", mismatch=mismatch)

    def setup(self, crossing):
        figures = []
        for path in crossing["paths"]:
            if self.sdf is not None:
                figures.append(self.sdf.setup.get((path["cell"], path["port"]), 0.0))
        if not figures and self.report is not None:
            figures.append(self.report.setup)
        return max(figures) if figures else None


def judge(crossings, delays):
    by_rule = defaultdict(dict)
    for crossing in crossings:
        rule, unit = classify(crossing)
        crossing.update(rule=rule, unit=unit, kind=rule[1] if rule else "NONE")
        delays.settle(crossing)
        worst, earliest = crossing["worst"], crossing["earliest"]
        crossing["skew"] = worst - earliest if worst is not None else None
        if rule:
            by_rule[rule[0]][unit] = crossing

    # RAMs last, because they take the result of their pointer
    for crossing in sorted(crossings, key=lambda crossing: crossing["kind"] == "dp16kd"):
        rule = crossing["rule"]
        if rule is None:
            crossing.update(bound="listed crossing", measure=None, result="NONE")
            continue
        bound, figure, measure = rule[6], rule[7], None
        if bound == "none":
            crossing.update(bound="none", measure=None, result="met")
            continue
        if bound == "pointer":
            partner = by_rule.get(figure, {}).get(crossing["unit"])
            met = partner is not None and partner["result"] == "met"
            crossing.update(bound="pointer bound", measure=None, result="met" if met else "NOT MET")
            continue

        if bound == "skew":
            measure, limit, text = crossing["skew"], figure, f"skew < {figure:.2f}"
        elif bound == "delay":
            measure, limit, text = crossing["worst"], figure, f"delay < {figure:.2f}"
        elif bound == "setup":
            setup = delays.setup(crossing)
            if crossing["worst"] is not None and setup is not None:
                measure = crossing["worst"] + setup
            limit, text = figure, f"delay + setup < {figure:.2f}"
        elif bound == "lead":
            partner_rule, limit = figure
            partner = by_rule.get(partner_rule, {}).get(crossing["unit"])
            if partner is not None and crossing["worst"] is not None and partner["earliest"] is not None:
                measure = crossing["worst"] - partner["earliest"]
            text = f"delay - {partner_rule.rsplit(' ', 1)[-1]} < {limit:.2f}"
        else:
            raise CheckError(f"rule {rule[0]}: unknown bound {bound}")
        result = "NOT MEASURED" if measure is None else "met" if measure < limit else "NOT MET"
        crossing.update(bound=text, measure=measure, result=result)
    return by_rule


def number(value):
    return "-" if value is None else f"{value:.3f}"


def write_table(path, crossings, by_rule, header, failures):
    columns = ("kind", "from", "to", "source", "destination", "bits", "depth", "worst ns", "skew ns",
               "bound", "measure", "result")
    rows = []
    order = {kind: index for index, kind in enumerate(
        ("NONE", "gray", "tmr_sync", "held", "dp16kd", "reset_sync", "async_input"))}
    for crossing in sorted(crossings, key=lambda c: (order[c["kind"]], c["destination"], c["from"])):
        sources = sorted(crossing["sources"])
        source = sources[0] if len(sources) == 1 else f"{sources[0]} and {len(sources) - 1} more"
        rows.append((crossing["kind"], crossing["from"], crossing["to"], source, crossing["destination"],
                     str(len(crossing["bits"])), str(crossing["depth"]), number(crossing["worst"]),
                     number(crossing["skew"]), crossing["bound"], number(crossing["measure"]),
                     crossing["result"] + (" (envelope)" if crossing.get("note") else "")))
    widths = [max(len(columns[index]), *(len(row[index]) for row in rows)) if rows else len(columns[index])
              for index in range(len(columns))]
    lines = list(header) + [""]
    for row in [columns] + rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())

    absent = [rule[0] for rule in RULES if rule[0] not in by_rule]
    lines.append("")
    if absent:
        lines.append("Listed in the specification but not found in this netlist: " + ", ".join(absent) + ".")
    counts = defaultdict(int)
    for crossing in crossings:
        counts[crossing["kind"]] += 1
    lines.append(f"{len(crossings)} crossings: " + ", ".join(f"{kind} {counts[kind]}" for kind in order
                                                             if counts[kind]) + ".")
    lines.extend(failures)
    lines.append("crossings: " + ("FAIL" if failures else "PASS"))
    text = "\n".join(lines) + "\n"
    if path:
        with open(path, "w") as handle:
            handle.write(text)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="routed nextpnr --write JSON, or a synthesized yosys JSON")
    parser.add_argument("--report", help="nextpnr --report JSON written with --detailed-timing-report")
    parser.add_argument("--sdf", help="nextpnr --sdf output")
    parser.add_argument("--clocks", default=DEFAULT_CLOCKS, help="domain clock nets, comma separated")
    parser.add_argument("--structure-only", action="store_true",
                        help="list and classify the crossings without routed delays")
    parser.add_argument("--output", help="table to write")
    args = parser.parse_args()

    clocks = [clock for clock in args.clocks.split(",") if clock]
    failures = []
    try:
        if not args.structure_only and not (args.report or args.sdf):
            raise CheckError("no routed delays given (--report and/or --sdf)")
        cells, names, pins = load_netlist(args.netlist)
        delays = Delays(Sdf(args.sdf) if args.sdf else None, Report(args.report, clocks) if args.report else None)
        crossings = analyse(cells, names, pins, clocks, delays)
        by_rule = judge(crossings, delays)
    except CheckError as error:
        print(f"crossings: FAIL {error}")
        if args.output:
            with open(args.output, "w") as handle:
                handle.write(f"crossings: FAIL {error}\n")
        return 1

    if not crossings:
        failures.append("FAIL no clock crossing found")
    for crossing in sorted(crossings, key=lambda crossing: crossing["kind"] != "NONE"):
        if crossing["kind"] == "NONE":
            sources = sorted(crossing["sources"])
            listed = ", ".join(sources[:3]) + (f" and {len(sources) - 3} more" if len(sources) > 3 else "")
            failures.append(f"FAIL not a listed crossing: {crossing['from']} {listed} to {crossing['to']} "
                            f"{crossing['destination']}")
        elif args.structure_only:
            continue
        elif crossing["result"] == "NOT MEASURED":
            failures.append(f"FAIL not measured, no routed delay for every bit: {crossing['destination']} "
                            f"({crossing['bound']})")
        elif crossing["result"] != "met":
            failures.append(f"FAIL bound not met: {crossing['destination']} "
                            f"({crossing['bound']}, measure {number(crossing['measure'])})")
    if delays.report is not None:
        traced = {(path["cell"], path["port"]) for crossing in crossings for path in crossing["paths"]}
        missed = sorted(key for key in delays.report.crossing_endpoints() - traced
                        if key[0] not in cells or cells[key[0]]["type"] != "TRELLIS_IO")
        if missed:
            failures.append(f"FAIL the report has {len(missed)} crossing endpoints that the netlist trace did not "
                            f"find, first {missed[0][0]} {missed[0][1]}")
    if delays.sdf is not None and delays.sdf.missing:
        failures.append(f"FAIL SDF has no interconnect for {len(delays.sdf.missing)} connections of the netlist, "
                        f"first {delays.sdf.missing[0]}")
    mismatch = max((crossing.get("mismatch", 0.0) for crossing in crossings), default=0.0)
    if args.report and args.sdf and mismatch > 0.1:
        failures.append(f"FAIL report and SDF disagree by {mismatch:.3f} ns on one endpoint")

    sources = [f"SDF {args.sdf}" if args.sdf else "", f"report {args.report}" if args.report else ""]
    header = [f"Clock crossings of {args.netlist}, bounds from the specification, section Clock-domain crossings.",
              "Structure only, no bound was checked." if args.structure_only else
              "Delays from " + " and ".join(item for item in sources if item) + ".",
              "Worst is the latest arrival at a destination input after the launching clock edge (clock-to-output,"
              " logic and routing), skew the worst less the earliest arrival over every bit and copy.",
              "Kinds: gray (Gray pointer into a tmr_sync), tmr_sync (level into a tmr_sync), held (data held by a"
              " handshake), dp16kd (dual-clock block RAM), reset_sync (request into a reset_sync3), async_input"
              " (asynchronous primitive input), NONE (not listed)."]
    if args.report and args.sdf:
        header.append(f"Report and SDF differ by at most {mismatch:.3f} ns where both give a figure.")
    if args.structure_only:
        for crossing in crossings:
            if crossing["kind"] != "NONE":
                crossing.update(result="unchecked", measure=None)
    text = write_table(args.output, crossings, by_rule, header, failures)
    print(text if not args.output else "\n".join(text.splitlines()[-(len(failures) + 2):]))
    return 1 if failures else 0


if __name__ == "__main__":
    # the trace recurses along carry chains and multiplier arrays, so it runs on a large stack
    threading.stack_size(512 * 1024 * 1024)
    sys.setrecursionlimit(200000)
    outcome = []
    worker = threading.Thread(target=lambda: outcome.append(main()))
    worker.start()
    worker.join()
    sys.exit(outcome[0] if outcome else 1)
