#!/usr/bin/env python3
# ============================================================================
# check_crossings.py  Clock crossings of the routed design
# ============================================================================
"""Checks every clock crossing of a routed design.

    check_crossings.py REPORT.json --netlist NETLIST.json [--list OUT.txt] [--plant NS]
    check_crossings.py --self-test

REPORT.json is nextpnr-ecp5's --report with --detailed-timing-report and
NETLIST.json the yosys netlist that was placed and routed.
"""

import argparse
import json
import re
import sys

# Clock net name patterns and periods (ns)
CLOCKS = [
    (re.compile(r"rx_a"), "rx_a", 1000 / 120),
    (re.compile(r"rx_b"), "rx_b", 1000 / 120),
    (re.compile(r"acc"), "acc", 1000 / 75),
    (re.compile(r"fit"), "fit", 1000 / 100),
    (re.compile(r"sdr"), "sdram", 1000 / 100),
    (re.compile(r"tx_"), "tx", 1000 / 120),
    (re.compile(r"qspi"), "qspi", 1000 / 50),
    (re.compile(r"board"), "board", 1000 / 25),
]
PERIODS = {label: period for _, label, period in CLOCKS}

# Cell pins by role
COMBINATIONAL = {
    "LUT4": (["A", "B", "C", "D"], ["Z"]),
    "CCU2C": (["A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"], ["S0", "S1", "COUT"]),
    "$_TBUF_": (["A", "E"], ["Y"]),
    "DCCA": (["CLKI", "CE"], ["CLKO"]),
    "DELAYF": (["A"], ["Z"]),
}
CLOCK_PINS = {"TRELLIS_FF": ["CLK"], "TRELLIS_DPR16X4": ["WCK"], "DP16KD": ["CLKA", "CLKB"],
              "MULT18X18D": ["CLK0", "CLK1", "CLK2", "CLK3"], "IDDRX2F": ["SCLK"],
              "ODDRX2F": ["SCLK"]}
GEARING = {"IDDRX2F", "ODDRX2F", "CLKDIVF"}


class CheckError(Exception):
    pass


def domain(event):
    if event == "<async>":
        return None
    name = event.split(" ", 1)[-1]
    for pattern, label, _ in CLOCKS:
        if pattern.search(name):
            return label
    raise CheckError("unknown clock in event %r" % event)


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, netlist):
        tops = [module for module in netlist.get("modules", {}).values()
                if module.get("attributes", {}).get("top")]
        if len(tops) != 1:
            raise CheckError("netlist has no single top module")
        top = tops[0]
        self.cells = top.get("cells", {})
        if not self.cells:
            raise CheckError("netlist has no cells")

        names = {}
        for name, net in top.get("netnames", {}).items():
            for bit in net["bits"]:
                names.setdefault(bit, []).append(name)
        self.names = names

        self.driver, self.loads = {}, {}
        for name, port in top.get("ports", {}).items():
            if port["direction"] != "output":
                for bit in port["bits"]:
                    self.driver[bit] = ("<port>", name)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell.get("connections", {}).items():
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if directions.get(pin) == "output":
                        self.driver[bit] = (name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))
        self.domain_cache = {}
        self.stage_cache = {}
        self.reset_stage_cache = {}

    def pin_bit(self, name, pin):
        bits = self.cells[name]["connections"].get(pin)
        return bits[0] if bits else None

    def clock_of(self, name, pin=None):
        cell = self.cells[name]
        pins = [pin] if pin else CLOCK_PINS.get(cell["type"], [])
        for clock_pin in pins:
            bit = cell["connections"].get(clock_pin, [None])[0]
            if bit is None or isinstance(bit, str):
                continue
            aliases = sorted(self.names.get(bit, []), key=lambda alias: ("." in alias, len(alias)))
            for alias in aliases:
                for pattern, label, _ in CLOCKS:
                    if pattern.search(alias):
                        return label
            raise CheckError("clock of %s has no known name (%s)" % (name, aliases[:3]))
        return None

    def is_flop(self, name):
        return name in self.cells and self.cells[name]["type"] == "TRELLIS_FF"

    def has_enable(self, name):
        bit = self.pin_bit(name, "CE")
        return bit is not None and bit != "1" and self.cells[name]["parameters"].get("CEMUX", "").strip() != "1"

    def asynchronous_reset(self, name):
        cell = self.cells[name]
        return (cell["parameters"].get("SRMODE") == "ASYNC" and self.pin_bit(name, "LSR") not in (None, "0")
                and cell["parameters"].get("LSRMUX", "LSR").strip() != "0")

    def source_domain(self, name, pin):
        """Domain in which an output pin changes, or None for an input or a constant."""
        cell = self.cells[name]
        kind = cell["type"]
        if kind == "TRELLIS_FF":
            return self.clock_of(name)
        if kind == "DP16KD":
            # In the 36-bit mode both output halves come from the read port B
            width = str(cell["parameters"].get("DATA_WIDTH_B", "0"))
            wide = int(width, 2) == 36 if set(width) <= {"0", "1"} else width == "36"
            return self.clock_of(name, "CLKA" if pin.startswith("DOA") and not wide else "CLKB")
        if kind in ("MULT18X18D", "IDDRX2F"):
            return self.clock_of(name)
        return None

    def cone(self, bit, through_memory=True):
        """Sequential sources of a bit: (cell, pin, domain, kind) with kind flop, memory or input."""
        found, stack, seen = [], [bit], set()
        while stack:
            current = stack.pop()
            if isinstance(current, str) or current in seen:
                continue
            seen.add(current)
            driver = self.driver.get(current)
            if driver is None:
                raise CheckError("net bit %s has no driver" % current)
            name, pin = driver
            if name == "<port>":
                found.append((pin, "", None, "input"))
                continue
            kind = self.cells[name]["type"]
            if kind in COMBINATIONAL:
                for input_pin in COMBINATIONAL[kind][0]:
                    stack.extend(self.cells[name]["connections"].get(input_pin, []))
            elif kind == "TRELLIS_DPR16X4":
                found.append((name, pin, self.clock_of(name), "memory"))
                if through_memory:
                    for input_pin in ("RAD0", "RAD1", "RAD2", "RAD3"):
                        stack.extend(self.cells[name]["connections"].get(input_pin, []))
            else:
                clock = self.source_domain(name, pin)
                found.append((name, pin, clock, "flop" if kind == "TRELLIS_FF" else "input"
                              if clock is None else "sequential"))
        return found

    def fanin(self, bit):
        """Input bits that a bit follows without a clock, and the domains it changes in."""
        driver = self.driver.get(bit)
        if driver is None:
            raise CheckError("net bit %s has no driver" % bit)
        name, pin = driver
        if name == "<port>":
            return [], ()
        cell = self.cells[name]
        kind = cell["type"]
        if kind in COMBINATIONAL:
            return [bit for input_pin in COMBINATIONAL[kind][0]
                    for bit in cell["connections"].get(input_pin, [])], ()
        if kind == "TRELLIS_DPR16X4":
            return [bit for input_pin in ("RAD0", "RAD1", "RAD2", "RAD3")
                    for bit in cell["connections"].get(input_pin, [])], (self.clock_of(name),)
        clock = self.source_domain(name, pin)
        if clock is None and kind == "MULT18X18D":
            return [bit for input_pin, bits in cell["connections"].items()
                    if cell["port_directions"].get(input_pin) == "input" for bit in bits], ()
        return [], (clock,) if clock else ()

    def domains(self, bit):
        """Domains of every sequential source of a bit, memoized over the whole netlist."""
        memo = self.domain_cache
        stack = [(bit, False)]
        while stack:
            current, expanded = stack.pop()
            if isinstance(current, str):
                continue
            if not expanded:
                if current in memo:
                    continue
                memo[current] = None
                stack.append((current, True))
                inputs, _ = self.fanin(current)
                stack.extend((item, False) for item in inputs
                             if not isinstance(item, str) and item not in memo)
                continue
            inputs, own = self.fanin(current)
            result = set(own)
            for item in inputs:
                if not isinstance(item, str) and memo.get(item):
                    result |= memo[item]
            memo[current] = frozenset(result)
        if memo.get(bit) is None:
            raise CheckError("combinational loop through net bit %s" % bit)
        return memo[bit]

    def direct_flop(self, bit):
        driver = self.driver.get(bit)
        if driver and driver[0] != "<port>" and self.is_flop(driver[0]) and driver[1] == "Q":
            return driver[0]
        return None

    def first_stage(self, name):
        """A synchronizer's first flop: fed straight from another domain, never enabled,
        and read only by flops of its own clock without logic in between."""
        if name in self.stage_cache:
            return self.stage_cache[name]
        result = None
        if self.is_flop(name) and not self.has_enable(name):
            source = self.direct_flop(self.pin_bit(name, "DI"))
            clock = self.clock_of(name)
            if source and self.clock_of(source) != clock:
                loads = self.loads.get(self.pin_bit(name, "Q"), [])
                if loads and all(self.is_flop(load) and pin == "DI" and self.clock_of(load) == clock
                                 for load, pin in loads):
                    result = self.clock_of(source)
        self.stage_cache[name] = result
        return result

    def synchronized_from(self, name):
        """Domains whose synchronizer output feeds this flop, straight or through logic,
        or whose synchronizer output it is."""
        result = set()
        source = self.direct_flop(self.pin_bit(name, "DI"))
        if source and self.first_stage(source) and self.clock_of(source) == self.clock_of(name):
            result.add(self.first_stage(source))
        bit = self.pin_bit(name, "DI")
        if bit is not None:
            for cell, _, clock, kind in self.cone(bit):
                if kind != "flop" or clock != self.clock_of(name):
                    continue
                stage_source = self.direct_flop(self.pin_bit(cell, "DI"))
                if stage_source and self.first_stage(stage_source):
                    result.add(self.first_stage(stage_source))
        return result

    def enable_synchronized(self, name, remote):
        """Whether a flop's enable depends only on flops of its own clock, one of
        them carrying a synchronizer output from domain remote."""
        bit = self.pin_bit(name, "CE")
        if bit is None or not self.has_enable(name):
            return False, "it has no enable"
        clock = self.clock_of(name)
        sources = self.cone(bit)
        foreign = sorted({source[0] for source in sources if source[2] and source[2] != clock})
        if foreign:
            return False, "its enable is driven from %s" % foreign[0]
        if not any(kind == "flop" and remote in self.synchronized_from(cell)
                   for cell, _, _, kind in sources):
            return False, "its enable has no synchronizer output from %s" % remote
        return True, ""

    def reset_stage(self, name):
        """A reset synchronizer flop: asynchronous reset, no enable, loaded with a
        constant one or from the stage before it on the same clock and reset."""
        if name in self.reset_stage_cache:
            return self.reset_stage_cache[name]
        self.reset_stage_cache[name] = False
        result = False
        if self.is_flop(name) and self.asynchronous_reset(name) and not self.has_enable(name):
            data = self.pin_bit(name, "DI")
            if data == "1":
                result = True
            else:
                before = self.direct_flop(data)
                result = bool(before and self.clock_of(before) == self.clock_of(name)
                              and self.pin_bit(before, "LSR") == self.pin_bit(name, "LSR")
                              and self.reset_stage(before))
        self.reset_stage_cache[name] = result
        return result


# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------

def classify_data(netlist, name, launch, capture):
    """Kind of a crossing into the data pin of a flop, or a failure text."""
    data = netlist.pin_bit(name, "DI")
    sources = netlist.cone(data)
    foreign = [source for source in sources if source[2] and source[2] != capture]
    if foreign and all(source[3] == "memory" for source in foreign):
        return "memory read", None
    source = netlist.direct_flop(data)
    if source is None or netlist.clock_of(source) != launch:
        return "logic", "capture flop %s takes %s through logic" % (name, launch)
    if netlist.first_stage(name) == launch:
        return "synchronizer", None

    # Held handshake data
    loaded, reason = netlist.enable_synchronized(name, launch)
    if not loaded:
        return "handshake data", ("capture flop %s is not a synchronizer stage and does not load "
                                  "on a synchronized request (%s)" % (name, reason))
    held, reason = netlist.enable_synchronized(source, capture)
    if not held:
        return "handshake data", ("capture flop %s loads from %s, which does not hold for the "
                                  "acknowledge (%s)" % (name, source, reason))
    return "handshake data", None


def classify_reset(netlist, name, driver, launch, capture):
    """Kind of a reset net into another domain's LSR pin, or a failure text."""
    if name in netlist.cells:
        if netlist.reset_stage(name):
            return "reset synchronizer input", None
        return "reset", ("reset net from %s into the LSR of %s (%s) does not come from a reset "
                         "synchronizer clocked by %s" % (launch, name, capture, capture))

    # Gearing reset, released while the edge clock is stopped
    if netlist.is_flop(driver):
        loads = netlist.loads.get(netlist.pin_bit(driver, "Q"), [])
        gearing = [load for load, pin in loads if netlist.cells[load]["type"] in GEARING]
        stops = [cell for cell, info in netlist.cells.items() if info["type"] == "ECLKSYNCB"
                 and netlist.direct_flop(netlist.pin_bit(cell, "STOP"))
                 and netlist.clock_of(netlist.direct_flop(netlist.pin_bit(cell, "STOP"))) == launch]
        if gearing and stops:
            return "gearing reset", None
    return "reset", ("reset net from %s into %s (%s) is neither from a reset synchronizer of %s "
                     "nor a gearing reset with a stopped edge clock" % (launch, name, capture, capture))


def endpoint_pin(netlist, name, port):
    if name in netlist.cells and netlist.cells[name]["type"] == "TRELLIS_FF" and port == "M":
        return "DI"
    return port


def check(report, netlist, plant=None):
    nets = report.get("detailed_net_timings")
    if not nets:
        raise CheckError("report has no detailed_net_timings section")

    # Routed arrival of every endpoint; it includes the clock-to-output time
    arrival = {}
    for net in nets:
        for endpoint in net.get("endpoints", []):
            key = (endpoint["cell"], endpoint_pin(netlist, endpoint["cell"], endpoint["port"]))
            arrival[key] = max(arrival.get(key, 0.0), max(endpoint["delay"]))

    crossings, resets, failures = [], [], []
    seen = set()

    def add(record, failure):
        if plant is not None and not crossings and record["kind"] not in ("reset", "gearing reset",
                                                                          "reset synchronizer input"):
            record["delay"] += plant
        (resets if "reset" in record["kind"] else crossings).append(record)
        if failure:
            failures.append("%s -> %s: %s" % (record["from"], record["to"], failure))
        elif "reset" not in record["kind"] and record["delay"] > record["bound"]:
            failures.append("%s -> %s: %s into %s takes %.2f ns, bound %.2f ns"
                            % (record["from"], record["to"], record["source"], record["cell"],
                               record["delay"], record["bound"]))

    # Crossings found in the netlist
    for name, cell in sorted(netlist.cells.items()):
        if cell["type"] != "TRELLIS_FF":
            continue
        capture = netlist.clock_of(name)
        for pin in ("DI", "CE", "LSR"):
            bit = netlist.pin_bit(name, pin)
            if bit is None or isinstance(bit, str):
                continue
            if pin == "LSR" and not netlist.asynchronous_reset(name):
                continue
            for launch in sorted(netlist.domains(bit) - {capture}):
                seen.add((name, pin))
                record = {"cell": name, "pin": pin, "from": launch, "to": capture,
                          "bound": 0.5 * min(PERIODS[launch], PERIODS[capture]),
                          "source": netlist.direct_flop(bit) or "logic"}
                if (name, pin) not in arrival:
                    record.update(kind="unrouted", delay=0.0)
                    add(record, "no routed delay for %s pin %s in the report" % (name, pin))
                    continue
                record["delay"] = arrival[(name, pin)]
                if pin == "LSR":
                    driver = netlist.direct_flop(bit)
                    record["kind"], failure = classify_reset(netlist, name, driver, launch, capture)
                elif pin == "CE":
                    record["kind"] = "logic"
                    failure = "enable of %s is driven from %s" % (name, launch)
                else:
                    record["kind"], failure = classify_data(netlist, name, launch, capture)
                add(record, failure)

    # Crossings the report shows and the netlist walk did not
    for net in nets:
        launch = domain(net["event"])
        if launch is None:
            continue
        for endpoint in net.get("endpoints", []):
            capture = domain(endpoint["event"])
            pin = endpoint_pin(netlist, endpoint["cell"], endpoint["port"])
            if capture is None or capture == launch or (endpoint["cell"], pin) in seen:
                continue
            seen.add((endpoint["cell"], pin))
            record = {"cell": endpoint["cell"], "pin": pin, "from": launch, "to": capture,
                      "bound": 0.5 * min(PERIODS[launch], PERIODS[capture]),
                      "source": net["driver"], "delay": max(endpoint["delay"])}
            if pin in ("LSR", "RST"):
                record["kind"], failure = classify_reset(netlist, endpoint["cell"], net["driver"],
                                                         launch, capture)
            else:
                record["kind"] = "unknown"
                failure = ("net %s into %s pin %s is a crossing in the report that the netlist "
                           "does not explain" % (net["net"], endpoint["cell"], endpoint["port"]))
            add(record, failure)

    if not crossings:
        raise CheckError("no clock crossing found")
    return crossings, resets, failures


def summarize(crossings, resets):
    lines = ["%-8s %-8s %-26s %6s %8s %8s" % ("from", "to", "kind", "paths", "worst", "bound")]
    groups = {}
    for record in crossings + resets:
        key = (record["from"], record["to"], record["kind"])
        worst, count, bound = groups.get(key, (0.0, 0, record["bound"]))
        groups[key] = (max(worst, record["delay"]), count + 1, bound)
    for (source, target, kind), (worst, count, bound) in sorted(groups.items()):
        if "reset" in kind:
            lines.append("%-8s %-8s %-26s %6d %8s %8s" % (source, target, kind, count, "-", "-"))
        else:
            lines.append("%-8s %-8s %-26s %6d %8.2f %8.2f" % (source, target, kind, count, worst, bound))
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

class Builder:
    """A small yosys-style netlist and its report."""

    CLOCK_BITS = {"acc": 2, "fit": 3, "tx": 4}

    def __init__(self):
        self.cells, self.next_bit, self.nets = {}, 10, []
        self.netnames = {"acc_clock": {"bits": [2]}, "fit_clock": {"bits": [3]},
                         "tx_word_clock": {"bits": [4]}, "reset_n": {"bits": [5]}}
        self.q = {}

    def bit(self):
        self.next_bit += 1
        return self.next_bit

    def flop(self, name, clock, data, enable=None, reset=None, reset_mode="ASYNC"):
        q = self.q.setdefault(name, self.bit())
        connections = {"CLK": [self.CLOCK_BITS[clock]], "DI": [data], "Q": [q]}
        parameters = {"CEMUX": "1 ", "SRMODE": reset_mode, "LSRMUX": "LSR"}
        if enable is not None:
            connections["CE"] = [enable]
            parameters["CEMUX"] = "CE"
        if reset is not None:
            connections["LSR"] = [reset]
        directions = {pin: "input" for pin in connections}
        directions["Q"] = "output"
        self.cells[name] = {"type": "TRELLIS_FF", "parameters": parameters,
                            "port_directions": directions, "connections": connections}
        return q

    def output(self, name):
        return self.q.setdefault(name, self.bit())

    def lut(self, name, inputs):
        z = self.bit()
        connections = dict(zip("ABCD", ([bit] for bit in inputs)))
        connections["Z"] = [z]
        directions = {pin: "input" for pin in connections}
        directions["Z"] = "output"
        self.cells[name] = {"type": "LUT4", "parameters": {}, "port_directions": directions,
                            "connections": connections}
        return z

    def route(self, source, sink, port, source_clock, sink_clock, delay):
        self.nets.append({"net": source, "driver": source, "port": "Q",
                          "event": "posedge $glbnet$%s" % source_clock,
                          "endpoints": [{"cell": sink, "port": port, "delay": [delay - 0.1, delay],
                                         "event": "posedge $glbnet$%s" % sink_clock}]})

    def documents(self):
        netnames = dict(self.netnames)
        netlist = {"modules": {"top": {"attributes": {"top": 1}, "ports": {
            "reset_n": {"direction": "input", "bits": [5]}}, "cells": self.cells,
            "netnames": netnames}}}
        return {"detailed_net_timings": self.nets}, netlist


def handshake(capture_enable_synchronized=True, source_holds=True, capture_logic=False):
    """A toggle handshake from acc into fit with its request and acknowledge synchronizers."""
    build = Builder()
    clocks = {"acc": "acc_clock", "fit": "fit_clock"}

    # Request, acc to fit
    ready = build.lut("ready", [build.output("acknowledge_stable"), build.output("request")])
    request = build.flop("request", "acc", build.lut("toggle", [build.output("request"), ready]))
    build.flop("request_meta", "fit", request)
    build.flop("request_stable", "fit", build.output("request_meta"))
    build.route("request", "request_meta", "M", clocks["acc"], clocks["fit"], 2.0)

    # Acknowledge, fit to acc
    build.flop("acknowledge", "fit", build.output("request_stable"))
    build.flop("acknowledge_meta", "acc", build.output("acknowledge"))
    build.flop("acknowledge_stable", "acc", build.output("acknowledge_meta"))
    build.route("acknowledge", "acknowledge_meta", "M", clocks["fit"], clocks["acc"], 2.5)

    # Held word and its capture
    source_enable = ready if source_holds else build.lut("free", [build.output("valid")])
    build.flop("valid", "acc", build.output("valid"))
    held = build.flop("held", "acc", build.output("word"), enable=source_enable)
    build.flop("word", "acc", build.output("word"))
    local = build.flop("count", "fit", build.output("count"))
    load = (build.lut("load", [build.output("request_stable"), build.output("acknowledge")])
            if capture_enable_synchronized else build.lut("load", [local]))
    data = build.lut("mix", [held, local]) if capture_logic else held
    build.flop("captured", "fit", data, enable=load)
    build.flop("user", "fit", build.lut("use", [build.output("captured")]))
    build.route("held", "captured", "M", clocks["acc"], clocks["fit"], 3.0)
    return build


def self_test():
    def failures_of(build, plant=None):
        report, netlist = build.documents()
        return check(report, Netlist(netlist), plant)

    # Accepted handshake
    crossings, _, failures = failures_of(handshake())
    kinds = sorted(record["kind"] for record in crossings)
    assert not failures, failures
    assert kinds == ["handshake data", "synchronizer", "synchronizer"], kinds

    # Planted faults
    _, _, failures = failures_of(handshake(), plant=8.0)
    assert any("bound" in failure for failure in failures), "planted 8 ns crossing not caught"
    _, _, failures = failures_of(handshake(capture_enable_synchronized=False))
    assert any("synchronized request" in failure for failure in failures), \
        "capture register loading without the synchronized request not caught"
    _, _, failures = failures_of(handshake(source_holds=False))
    assert any("does not hold" in failure for failure in failures), "source without hold not caught"
    _, _, failures = failures_of(handshake(capture_logic=True))
    assert any("through logic" in failure for failure in failures), "crossing through logic not caught"

    # Unsynchronized crossing: a flag read straight into logic
    build = handshake()
    build.flop("flag", "tx", build.output("flag"))
    build.flop("flag_capture", "fit", build.output("flag"))
    build.flop("flag_user", "fit", build.lut("flag_use", [build.output("flag_capture")]))
    build.route("flag", "flag_capture", "M", "tx_word_clock", "fit_clock", 1.0)
    _, _, failures = failures_of(build)
    assert any("flag_capture is not a synchronizer stage" in failure for failure in failures), \
        "unsynchronized crossing not caught"

    # Resets: a synchronizer of the destination clock passes, a foreign one fails
    build = handshake()
    build.flop("fit_reset0", "fit", "1", reset=5)
    build.flop("fit_reset1", "fit", build.output("fit_reset0"), reset=5)
    build.flop("acc_reset0", "acc", "1", reset=build.output("fit_reset1"))
    build.flop("acc_reset1", "acc", build.output("acc_reset0"), reset=build.output("fit_reset1"))
    build.flop("victim", "fit", build.output("victim"), reset=build.output("acc_reset1"))
    for sink in ("acc_reset0", "acc_reset1"):
        build.route("fit_reset1", sink, "LSR", "fit_clock", "acc_clock", 1.0)
    build.route("acc_reset1", "victim", "LSR", "acc_clock", "fit_clock", 1.0)
    _, resets, failures = failures_of(build)
    assert sum(record["kind"] == "reset synchronizer input" for record in resets) == 2, resets
    assert len(failures) == 1 and "victim" in failures[0], failures

    # A crossing without a routed delay, and reports that cannot be read
    build = handshake()
    build.nets = [net for net in build.nets if net["endpoints"][0]["cell"] != "captured"]
    _, _, failures = failures_of(build)
    assert any("no routed delay" in failure for failure in failures), "missing delay accepted"
    for report in ({"critical_paths": []}, {"detailed_net_timings": []}):
        try:
            check(report, Netlist(handshake().documents()[1]))
        except CheckError:
            continue
        raise AssertionError("report without detailed timing accepted")
    print("check_crossings: self-test passed (handshake accepted; planted 8 ns, unsynchronized "
          "crossing, capture without synchronized request, source without hold, logic, foreign "
          "reset and missing delay each rejected)")


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", nargs="?")
    parser.add_argument("--netlist")
    parser.add_argument("--list")
    parser.add_argument("--plant", type=float)
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        self_test()
        return 0
    if not arguments.report or not arguments.netlist:
        parser.error("a report and a netlist are needed")
    try:
        with open(arguments.report) as handle:
            report = json.load(handle)
        with open(arguments.netlist) as handle:
            netlist = Netlist(json.load(handle))
        crossings, resets, failures = check(report, netlist, arguments.plant)
    except (OSError, ValueError, KeyError, TypeError, CheckError) as error:
        print("check_crossings: cannot check: %s" % error)
        return 2
    summary = summarize(crossings, resets)
    print(summary)
    if arguments.list:
        with open(arguments.list, "w") as handle:
            handle.write(summary + "\n")
            for record in crossings + resets:
                handle.write("%(from)s %(to)s %(kind)s %(delay).2f %(source)s -> %(cell)s.%(pin)s\n"
                             % record)
    for failure in failures:
        print("FAIL " + failure)
    if failures:
        print("check_crossings: %d crossing(s) failed" % len(failures))
        return 1
    print("check_crossings: %d crossing paths and %d reset nets pass" % (len(crossings), len(resets)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
