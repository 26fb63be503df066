#!/usr/bin/env python3
# Release 1.3 ECO: existing nets for the saturation patch
#
# Usage: eco/sat_nets.py NETLIST LIBERTY OUT_JSON
#
# Reads release 1.2's final netlist and writes the nets that the patch
# (eco/sat_patch.sv) reads and the register pins that it takes over. Most
# are register outputs and ports, found by name. Two lane signals have no
# register: bit i of the product shifted by SHIFT[3:0] (the shifter's last
# stage input) and the lane's rounding carry out of window bits 14 to 0. Those are found by
# function: the lane's cone is simulated on random and boundary patterns,
# and the net (or its complement) whose values equal the signal on every
# pattern is taken; a shifter bit that has no net of its own is built from
# the stage below. Equivalence at sign-off proves the result. Each signal
# is written as a Verilog expression with nets in braces.
import json
import random
import re
import sys

OUTPUT_PINS = {"Y", "X", "Q", "L_HI", "L_LO", "GCLK"}
PATTERNS = 8192
# Loads a net may already have and still take two of the patch's pins
FANOUT_ROOM = 6


def load_functions(liberty):
    text = open(liberty).read()
    functions = {}
    for cell_text in re.split(r"\n\s*cell\s*\(", text)[1:]:
        cell = cell_text.split(")")[0].strip().strip('"')
        for pin, function in re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]+)"', cell_text):
            expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"\b([A-Z][A-Z0-9_]*)\b", r'v["\1"]', expression)
            functions.setdefault(cell, {})[pin] = compile(expression, cell, "eval")
    return functions


def load_netlist(path):
    text = open(path).read()
    instances = {}
    for match in re.finditer(r"\n\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S):
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", body.strip(), re.S)}
        instances[name.lstrip("\\")] = (cell, pins)
    return instances


class Netlist:
    def __init__(self, instances, functions):
        self.instances = instances
        self.functions = functions
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS or (cell.startswith("RM_") and pin.startswith("A_DOUT")):
                    self.driver[net] = name
                elif "antenna" not in cell:
                    self.loads[net] = self.loads.get(net, 0) + 1

    def register(self, name):
        found = [inst for inst, (cell, _) in self.instances.items()
                 if inst.startswith(name + "$") and "sdfrbpq" in cell]
        if len(found) != 1:
            sys.exit(f"sat_nets: register {name}: {len(found)} matches")
        return self.instances[found[0]][1]

    def cone(self, roots):
        # Gates between the roots and the registers, ports and ties that feed them
        order, seen, leaves = [], set(), set()
        stack = [(root, False) for root in roots]
        while stack:
            net, expanded = stack.pop()
            if expanded:
                order.append(self.driver[net])
                continue
            if net in seen:
                continue
            seen.add(net)
            name = self.driver.get(net)
            cell = self.instances[name][0] if name else ""
            if name is None or "sdfrbpq" in cell or "dllrq" in cell or "tie" in cell or cell.startswith("RM_"):
                leaves.add(net)
                continue
            stack.append((net, True))
            for pin, input_net in self.instances[name][1].items():
                if pin not in OUTPUT_PINS:
                    stack.append((input_net, False))
        return order, leaves

    def simulate(self, order, values, mask):
        values = dict(values)
        for name in order:
            cell, pins = self.instances[name]
            inputs = {pin: values[net] for pin, net in pins.items() if pin not in OUTPUT_PINS}
            for pin, code in self.functions[cell].items():
                if pin in pins:
                    values[pins[pin]] = eval(code, {"v": inputs}) & mask
        return values


def signature(samples, function):
    return sum((function(sample) & 1) << index for index, sample in enumerate(samples))


def find_net(values, target, mask, what):
    # Prefer a true net; a complement is recorded as inverted
    for net, value in values.items():
        if value == target:
            return {"net": net, "inverted": False}
    for net, value in values.items():
        if value == target ^ mask:
            return {"net": net, "inverted": True}
    sys.exit(f"sat_nets: no net matches {what}")


def literal(found):
    return ("~" if found["inverted"] else "") + "{" + found["net"] + "}"


def signed36(value):
    return value - (1 << 36) if value >> 35 else value


def product_samples(generator):
    # Random products, products with long runs of sign bits, all shifts
    samples = []
    for _ in range(PATTERNS):
        shift = generator.randrange(32)
        kind = generator.randrange(3)
        if kind == 0:
            product = generator.getrandbits(36)
        else:
            top = generator.randrange(8, 36)
            product = generator.getrandbits(top)
            if kind == 2:
                product = ((1 << 36) - (1 << top) + product) & ((1 << 36) - 1)
        samples.append((product, shift))
    return samples


def match_lane(netlist, lane, generator):
    prefix = f"u_back.gen_lane[{lane}].u_scale."
    product = [netlist.register(f"{prefix}product[{bit}]")["Q"] for bit in range(36)]
    shift = [netlist.register(f"{prefix}shift[{bit}]")["Q"] for bit in range(5)]
    window = [netlist.register(f"{prefix}window[{bit}]") for bit in range(16)]
    roots = [netlist.register(f"{prefix}in_range")["D"], netlist.register(f"{prefix}increment")["D"]]
    roots += [flop["D"] for flop in window]
    order, leaves = netlist.cone(roots)
    if leaves - set(product) - set(shift):
        sys.exit(f"sat_nets: lane {lane} round stage reads more than product and shift")
    mask = (1 << PATTERNS) - 1
    samples = product_samples(generator)
    values = {}
    for bit in range(36):
        values[product[bit]] = signature(samples, lambda s, bit=bit: s[0] >> bit)
    for bit in range(5):
        values[shift[bit]] = signature(samples, lambda s, bit=bit: s[1] >> bit)
    values = netlist.simulate(order, values, mask)

    # Of the nets that carry a signal, the true one with the fewest loads,
    # so that the patch's pins keep each net within the fanout limit of 8
    by_value = {}
    for inverted in (False, True):
        for net, value in values.items():
            key = value ^ mask if inverted else value
            candidate = {"net": net, "inverted": inverted}
            loads = netlist.loads.get(net, 0)
            best = by_value.get(key)
            if best is None or (loads <= FANOUT_ROOM and netlist.loads.get(best["net"], 0) > FANOUT_ROOM):
                by_value[key] = candidate
            elif loads < netlist.loads.get(best["net"], 0) and loads > FANOUT_ROOM:
                by_value[key] = candidate

    # Bit i of the product shifted by SHIFT & m: a matching net where the
    # shifter has one, else a multiplexer over the stage below it
    def stage(bit, shift_mask):
        bit = min(bit, 35)
        target = signature(samples, lambda s: (signed36(s[0]) >> (s[1] & shift_mask)) >> bit)
        if shift_mask == 0 or bit == 35:
            return literal(by_value[target])
        if target in by_value:
            return literal(by_value[target])
        top = shift_mask.bit_length() - 1
        lower = shift_mask & ~(1 << top)
        return f"({{{shift[top]}}} ? {stage(bit + (1 << top), lower)} : {stage(bit, lower)})"

    roles = {}
    for bit in range(16, 36):
        roles[f"lane{lane}_stage{bit}"] = stage(bit, 15)
    roles[f"lane{lane}_shift4"] = literal(by_value[signature(samples, lambda s: s[1] >> 4)])

    # Rounding carry: window bits 14 to 0 are all ones and the increment is set
    in_range = netlist.register(f"{prefix}in_range")["Q"]
    negative = netlist.register(f"{prefix}negative")["Q"]
    increment = netlist.register(f"{prefix}increment")["Q"]
    window_q = [flop["Q"] for flop in window]
    outputs = [netlist.register(f"u_back.u_output.m_axis_tdata[{16 * lane + bit}]")["D"] for bit in range(16)]
    order, leaves = netlist.cone(outputs)
    final_samples = []
    for _ in range(PATTERNS):
        value = 0x7FFF if generator.random() < 0.5 else generator.getrandbits(16)
        if generator.random() < 0.25:
            value ^= 1 << generator.randrange(16)
        final_samples.append((value, generator.getrandbits(3)))
    values = {}
    for net in leaves:
        values[net] = generator.getrandbits(PATTERNS)
    for bit in range(16):
        values[window_q[bit]] = signature(final_samples, lambda s, bit=bit: s[0] >> bit)
    values[increment] = signature(final_samples, lambda s: s[1])
    values[in_range] = signature(final_samples, lambda s: s[1] >> 1)
    values[negative] = signature(final_samples, lambda s: s[1] >> 2)
    values = netlist.simulate(order, values, mask)
    target = signature(final_samples, lambda s: int(s[0] & 0x7FFF == 0x7FFF and s[1] & 1))
    roles[f"lane{lane}_carry"] = literal(find_net(values, target, mask, f"lane {lane} rounding carry"))
    roles[f"lane{lane}_window15"] = "{" + window_q[15] + "}"
    roles[f"lane{lane}_in_range"] = "{" + in_range + "}"
    return roles


def match_reset(netlist, stage, port, generator):
    # Nets up to three gates after the last stage, simulated on random leaves
    stage_q = netlist.register(stage)["Q"]
    loads = {}
    for name, (cell, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append(name)
    candidates, frontier = {stage_q}, [stage_q]
    for _ in range(3):
        following = []
        for net in frontier:
            for name in loads.get(net, []):
                cell, pins = netlist.instances[name]
                if "sdfrbpq" in cell or "dllrq" in cell:
                    continue
                for pin, output in pins.items():
                    if pin in OUTPUT_PINS and output not in candidates:
                        candidates.add(output)
                        following.append(output)
        frontier = following
    order, leaves = netlist.cone(sorted(candidates))
    if port not in leaves or "scan_mode" not in leaves:
        sys.exit(f"sat_nets: the {port} multiplexer is not within three gates of {stage}")
    mask = (1 << PATTERNS) - 1
    values = {leaf: generator.getrandbits(PATTERNS) for leaf in sorted(leaves)}
    target = (values["scan_mode"] & values[port]) | (~values["scan_mode"] & values[stage_q] & mask)
    values = netlist.simulate(order, values, mask)
    found = sorted(net for net in candidates if values.get(net) == target)
    if not found:
        sys.exit(f"sat_nets: no net carries the synchronized {port}")
    # The first net of the tree is the one that no other match drives
    return min(found, key=lambda net: (netlist.driver.get(net, "") in {netlist.driver.get(n) for n in found}, net))


def main():
    netlist_path, liberty, out = sys.argv[1:4]
    netlist = Netlist(load_netlist(netlist_path), load_functions(liberty))
    generator = random.Random(13)
    roles = {}

    # Lanes
    for lane in range(8):
        print(f"sat_nets: lane {lane}", flush=True)
        roles.update(match_lane(netlist, lane, generator))

    # Synchronized resets: the net of the reset multiplexer, whose buffer
    # tree the patch joins
    for domain, port in (("core", "rst_core_n"), ("cfg", "rst_cfg_n")):
        roles[f"{domain}_rst_n"] = "{" + match_reset(netlist, f"u_{domain}_reset.stage[1]", port, generator) + "}"

    # Registers read by the patch
    plain = {
        "round_valid": "u_back.round_valid",
        "multiply_high": "u_back.multiply_high",
        "core_stage": "u_core_reset.stage[1]",
        "cfg_stage": "u_cfg_reset.stage[1]",
        "write_ready": "u_regs.write_ready",
        "read_ready": "u_regs.read_ready",
    }
    for role, register in plain.items():
        roles[role] = "{" + netlist.register(register)["Q"] + "}"

    # Register inputs that the patch takes over
    takes = {f"rdata_d{bit}": f"u_regs.s_axil_rdata[{bit}]" for bit in range(16)}
    takes["read_error_d"] = "u_regs.read_error_held"
    takes["write_error_d"] = "u_regs.write_error_held"
    cuts = {}
    for role, register in takes.items():
        found = [inst for inst, (cell, _) in netlist.instances.items()
                 if inst.startswith(register + "$") and "sdfrbpq" in cell]
        roles[role] = "{" + netlist.instances[found[0]][1]["D"] + "}"
        cuts[role] = found[0]

    json.dump({"roles": roles, "cuts": cuts}, open(out, "w"), indent=1, sort_keys=True)
    print(f"sat_nets: {len(roles)} nets written to {out}")


if __name__ == "__main__":
    main()
