#!/usr/bin/env python3
"""Find, in the frozen slice's netlist, the bit-5 compare gate of every byte of every bank.

Each history macro output bit drives one XOR or XNOR gate whose other input is
the aligned needle bit. For bit 5 of each byte we write the gate, the history
bits of that byte, and the polarity of the gate's output: 'equal' when a 1
means that the needle and history bits agree, 'differ' when a 1 means that
they differ. The polarity is found by evaluating the needle side of the gate
from the cell functions, with the turn register at offset 0, no carry and the
other start points at random values.
"""

import gzip
import random
import re
import sys

netlist_path, out_path = sys.argv[1], sys.argv[2]
lib_paths = sys.argv[3:]

# Cell functions and pin directions
functions = {}
outputs = {}
for path in lib_paths:
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    parts = re.split(r"\n\s*cell\s*\(", text)[1:]
    for part in parts:
        name = part[:part.index(")")].strip().strip('"')
        body = part
        pins = {}
        for pin in re.finditer(r"\n\s*(?:pin|bus)\s*\(([^)]+)\)\s*\{", body):
            pin_body = body[pin.end():pin.end() + 400]
            direction = re.search(r"direction\s*:\s*(\w+)\s*;", pin_body)
            function = re.search(r'function\s*:\s*"([^"]+)"\s*;', pin_body)
            pins[pin.group(1).strip()] = (direction.group(1) if direction else None,
                                          function.group(1) if function else None)
        # Functions of internal state (flip-flops) make start points
        functions[name] = {p: f for p, (d, f) in pins.items() if d == "output" and f
                           and set(re.findall(r"\b([A-Z][A-Z0-9]*)\b", f)) <= set(pins)}
        outputs[name] = {p for p, (d, f) in pins.items() if d == "output"}

# Netlist instances
with open(netlist_path) as handle:
    text = handle.read()
instances = {}
driver = {}
loads = {}
for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
    if master in ("module", "input", "output", "wire"):
        continue
    pins = {}
    for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
        net = net.strip()
        if net.startswith("{"):
            bits = [bit.strip().lstrip("\\").strip() for bit in net.strip("{}").split(",")]
            for index, bit in enumerate(reversed(bits)):
                pins[f"{pin}[{index}]"] = bit
        elif net:
            pins[pin] = net.lstrip("\\").strip()
    name = name.lstrip("\\")
    instances[name] = (master, pins)
    for pin, net in pins.items():
        if master in outputs and pin.split("[")[0] in outputs[master]:
            driver[net] = (name, pin)
        else:
            loads.setdefault(net, []).append((name, pin))


def to_python(function):
    """Liberty boolean expression to Python on 0/1 values, with !, ^, * and + in that precedence."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!^*&+|()']", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(1^{primary()})"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError(function)
            value = f"({inner})"
        elif token in ("0", "1"):
            value = token
        else:
            value = f"v['{token}']"
        while peek() == "'":
            take()
            value = f"(1^{value})"
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value}^{primary()})"
        return value

    def conjunction():
        value = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            value = f"({value}&{exclusive()})"
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = f"({value}|{conjunction()})"
        return value

    expression = disjunction()
    if position != len(tokens):
        raise ValueError(function)
    return expression


compiled = {}


def evaluate(net, fixed, memo):
    if net in memo:
        return memo[net]
    if net in fixed:
        value = fixed[net]
    elif net in ("1'b0", "1'h0"):
        value = 0
    elif net in ("1'b1", "1'h1"):
        value = 1
    else:
        name, pin = driver[net]
        master, pins = instances[name]
        function = functions.get(master, {}).get(pin)
        if function is None:
            raise KeyError(net)
        key = (master, pin)
        if key not in compiled:
            compiled[key] = compile(to_python(function), master, "eval")
        names = set(re.findall(r"\b([A-Z][A-Z0-9]*)\b", function))
        v = {p: evaluate(pins[p], fixed, memo) for p in names}
        value = eval(compiled[key]) & 1
    memo[net] = value
    return value


def start_points(net, seen, found):
    if net in seen:
        return
    seen.add(net)
    if net not in driver:
        found.add(net)
        return
    name, pin = driver[net]
    master, pins = instances[name]
    function = functions.get(master, {}).get(pin)
    if function is None:
        found.add(net)
        return
    for p in set(re.findall(r"\b([A-Z][A-Z0-9]*)\b", function)):
        start_points(pins[p], seen, found)


def register_output(name):
    master, pins = instances[name]
    if "QN" in pins:
        return pins["QN"], True
    if "Q" in pins:
        return pins["Q"], False
    return None, False


rows = []
for bank in range(8):
    prefix = f"bank[{bank}].u_bank."
    history = instances[prefix + "u_history.u_macro"][1]
    needle = instances[prefix + "u_needle.u_macro"][1]
    turn = {}
    carry = {}
    for name in instances:
        found = re.fullmatch(re.escape(prefix) + r"check_turn\[(\d)\]\$\S*", name)
        if found:
            turn.setdefault(int(found.group(1)), []).append(register_output(name))
        found = re.fullmatch(re.escape(prefix) + r"check_carry\[(\d)\]\$\S*", name)
        if found:
            carry.setdefault(int(found.group(1)), []).append(register_output(name))
    if len(turn) != 8 or len(carry) < 1:
        sys.exit(f"nocase_sites: bank {bank}: turn or carry registers not found ({len(turn)}, {len(carry)})")
    for byte in range(8):
        bits = [history[f"rdata_out[{8 * byte + b}]"] for b in range(8)]
        gates = [(n, p) for n, p in loads.get(bits[5], []) if instances[n][0].startswith(("XOR2", "XNOR2"))]
        if len(gates) != 1 or len(loads[bits[5]]) != 1:
            sys.exit(f"nocase_sites: bank {bank} byte {byte}: history bit 5 does not drive one XOR or XNOR gate")
        gate, pin = gates[0]
        master, pins = instances[gate]
        other = pins["B" if pin == "A" else "A"]
        starts = set()
        start_points(other, set(), starts)
        needle_bit = needle[f"rd_out[{8 * byte + 5}]"]
        if needle_bit not in starts:
            sys.exit(f"nocase_sites: bank {bank} byte {byte}: needle bit does not reach {gate}")
        polarities = set()
        rng = random.Random(8 * bank + byte)
        for trial in range(16):
            fixed = {net: rng.randint(0, 1) for net in starts}
            for offset, copies in turn.items():
                for net, inverted in copies:
                    if net is not None:
                        fixed[net] = (offset == 0) ^ inverted
            for offset, copies in carry.items():
                for net, inverted in copies:
                    if net is not None:
                        fixed[net] = 0 ^ inverted
            for value in (0, 1):
                fixed[needle_bit] = value
                polarities.add(evaluate(other, fixed, {}) ^ value)
        if len(polarities) != 1:
            sys.exit(f"nocase_sites: bank {bank} byte {byte}: the needle side of {gate} is not the needle bit")
        inverted = polarities.pop()
        xnor = master.startswith("XNOR2")
        meaning = "equal" if xnor != bool(inverted) else "differ"
        rows.append((bank, byte, gate, pins["Y"], meaning, bits))

with open(out_path, "w") as handle:
    handle.write("# bank byte gate output meaning history_bits_0_to_7 (generated by flow/eco/nocase_sites.py)\n")
    for bank, byte, gate, output, meaning, bits in rows:
        handle.write(" ".join([str(bank), str(byte), "{" + gate + "}", "{" + output + "}", meaning]
                              + ["{" + b + "}" for b in bits]) + "\n")
print(f"nocase_sites: {len(rows)} bytes, {sum(r[4] == 'equal' for r in rows)} equal and "
      f"{sum(r[4] == 'differ' for r in rows)} differ gates")
