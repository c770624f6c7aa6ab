#!/usr/bin/env python3
"""Lists the cells that the yield notice of the late kit update bans, from the kit's Liberty and LEF.

The notice bans delay buffers, and exclusive-or and exclusive-nor gates of drive 1. The list goes to
--out, a line for each cell with its class (delay, xor or xnor) and its replacement ("-" for a delay
buffer, which the ECO replaces by permitted buffers).
"""

import argparse
import os
import re
import sys

# Across the kit's corners the permitted buffers reach 1.42 and the delay cells start at 2.43.
TIMING_RATIO = 1.8
INPUT_TOLERANCE = 1.1


def fail(message):
    print("BANNED CELLS FAIL: %s" % message)
    sys.exit(1)


# liberty

GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
SIMPLE = re.compile(r'^\s*(\w+)\s*:\s*(.*?)\s*;?\s*$')
COMPLEX = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*;?\s*$')


def statements(path):
    """Yield (depth, line) for each statement, with comments dropped and continued lines joined."""
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    depth = 0
    for line in text.split('\n'):
        stripped = line.strip()
        if not stripped:
            continue
        outside = re.sub(r'"[^"]*"', '', stripped)
        yield depth, stripped
        depth += outside.count('{') - outside.count('}')
        if depth < 0:
            raise ValueError("unbalanced braces")
    if depth != 0:
        raise ValueError("%d groups are not closed" % depth)


def unquote(value):
    return value.strip().strip('"').strip()


def read_liberty(path):
    """{cell: {"pins": {pin: {attribute: value}}, "attributes": {attribute: value}, "arcs": [timing group]}}, where a
    timing group holds its attributes and the first value of each of its tables."""
    cells = {}
    stack = []
    cell = pin = arc = None
    for depth, line in statements(path):
        while len(stack) > depth:
            stack.pop()
        if len(stack) < depth:
            raise ValueError("a statement outside any group: %s" % line[:60])
        match = GROUP.match(line)
        if match:
            kind, argument = match.group(1), unquote(match.group(2))
            stack.append((kind, argument))
            kinds = [entry[0] for entry in stack]
            if kinds == ["library", "cell"]:
                cell = cells.setdefault(argument, {"pins": {}, "attributes": {}, "arcs": []})
            elif kinds == ["library", "cell", "pin"]:
                pin = cell["pins"].setdefault(argument, {})
            elif kinds[:2] == ["library", "cell"] and len(kinds) == 3 and kind in ("ff", "latch", "ff_bank", "latch_bank", "statetable"):
                cell["sequential"] = True
            elif kinds == ["library", "cell", "pin", "timing"]:
                arc = {"pin": stack[2][1]}
                cell["arcs"].append(arc)
            continue
        if line.startswith('}'):
            continue
        kinds = [entry[0] for entry in stack]
        match = SIMPLE.match(line)
        if match:
            name, value = match.group(1), unquote(match.group(2))
            if kinds == ["library", "cell"]:
                cell["attributes"][name] = value
            elif kinds == ["library", "cell", "pin"]:
                pin[name] = value
            elif kinds == ["library", "cell", "pin", "timing"]:
                arc[name] = value
            continue
        match = COMPLEX.match(line)
        if match and kinds[:4] == ["library", "cell", "pin", "timing"] and len(kinds) == 5 and match.group(1) == "values":
            first = unquote(match.group(2).split(',')[0])
            arc[kinds[4]] = float(first)
    return cells


# boolean functions

TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'&*|+^()])")


def truth_table(function, inputs):
    """Bit i of the result is the function at the input values given by the bits of i."""
    variables = {}
    count = 1 << len(inputs)
    ones = (1 << count) - 1
    for position, name in enumerate(inputs):
        variables[name] = sum(1 << row for row in range(count) if row >> position & 1)
    tokens, end = [], 0
    function = function.strip()
    while end < len(function):
        match = TOKEN.match(function, end)
        if not match:
            raise ValueError("cannot read function %r" % function)
        tokens.append(match.group(1))
        end = match.end()
        while end < len(function) and function[end] == ' ':
            end += 1
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def operand():
        token = take()
        if token == '!':
            value = ones & ~operand()
        elif token == '(':
            value = either()
            if take() != ')':
                raise ValueError("unbalanced parentheses in %r" % function)
        elif token in ('0', '1'):
            value = ones if token == '1' else 0
        elif token in variables:
            value = variables[token]
        else:
            raise ValueError("%r names no input pin" % token)
        while peek() == "'":
            take()
            value = ones & ~value
        return value

    def exclusive():
        value = operand()
        while peek() == '^':
            take()
            value ^= operand()
        return value

    def both():
        value = exclusive()
        while peek() is not None and peek() not in ('|', '+', ')'):
            if peek() in ('&', '*'):
                take()
            value &= exclusive()
        return value

    def either():
        value = both()
        while peek() in ('|', '+'):
            take()
            value |= both()
        return value

    value = either()
    if position != len(tokens):
        raise ValueError("cannot read function %r" % function)
    return value, ones


def parity(inputs):
    count = 1 << len(inputs)
    return sum(1 << row for row in range(count) if bin(row).count('1') % 2)


# lef

def read_lef(path):
    macros = {}
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
            macros[name] = {}
        elif name and words[:1] == ["CLASS"]:
            macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
        elif name and words[:1] == ["SIZE"] and len(words) >= 4:
            macros[name]["size"] = (float(words[1]), float(words[3]))
        elif name and words == ["END", name]:
            name = None
    return macros


# classes

def short(cell):
    return cell.split("__")[-1]


def drive(cell):
    match = re.search(r"_(\d+)$", cell)
    return int(match.group(1)) if match else None


def family(cell):
    return re.sub(r"_\d+$", "", short(cell))


def signal_pins(cell, direction):
    return sorted(name for name, pin in cell["pins"].items() if pin.get("direction") == direction)


def describe(cells):
    """{cell: (kind, data)} for buffers and for exclusive-or and exclusive-nor gates.

    A buffer has one signal input and one output of the same truth table, and is no level shifter or
    isolation cell. An exclusive-or (exclusive-nor) gate has one output whose truth table over all of
    its two or more inputs is their parity (inverted parity).
    """
    found = {}
    for name, cell in cells.items():
        inputs, outputs = signal_pins(cell, "input"), signal_pins(cell, "output")
        if len(outputs) != 1 or not inputs or "function" not in cell["pins"][outputs[0]]:
            continue
        attributes = cell["attributes"]
        if cell.get("sequential") or attributes.get("is_level_shifter") == "true" or attributes.get("is_isolation_cell") == "true":
            continue
        table, ones = truth_table(cell["pins"][outputs[0]]["function"], inputs)
        if len(inputs) == 1 and table == truth_table(inputs[0], inputs)[0]:
            delays = [0.5 * (arc["cell_rise"] + arc["cell_fall"]) for arc in cell["arcs"]
                      if "cell_rise" in arc and "cell_fall" in arc and arc.get("related_pin") == inputs[0]]
            if not delays:
                raise ValueError("buffer %s has no delay table" % name)
            found[name] = ("buffer", {
                "delay": max(delays),
                "input_cap": float(cell["pins"][inputs[0]].get("capacitance", "nan")),
                "max_cap": float(cell["pins"][outputs[0]].get("max_capacitance", "nan")),
                "footprint": attributes.get("cell_footprint", ""),
            })
        elif len(inputs) >= 2 and table in (parity(inputs), ones & ~parity(inputs)):
            kind = "xor" if table == parity(inputs) else "xnor"
            found[name] = (kind, {"inputs": tuple(inputs), "table": table})
    return found


def judge_timing(buffers):
    """{buffer: (ratio, reference)}: its intrinsic delay over that of the quickest buffer that drives at
    least its max_capacitance from at most 1.1 times its input capacitance. A buffer that is beaten on
    drive and input load, and slower by far, serves only to add delay."""
    ratios = {}
    for name, data in buffers.items():
        best = (0.0, None)
        for other, rival in buffers.items():
            if other == name:
                continue
            if rival["max_cap"] >= data["max_cap"] and rival["input_cap"] <= INPUT_TOLERANCE * data["input_cap"]:
                ratio = data["delay"] / rival["delay"]
                best = max(best, (ratio, other))
        ratios[name] = best
    return ratios


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()

    for path in [arguments.lef] + arguments.liberty:
        if not os.path.isfile(path):
            fail("%s does not exist" % path)

    # every liberty file, classes compared across them
    kinds, timing, buffer_data = {}, {}, {}
    for path in arguments.liberty:
        try:
            cells = read_liberty(path)
            found = describe(cells)
        except (ValueError, KeyError, IndexError) as error:
            fail("%s: %s" % (path, error))
        if not cells:
            fail("%s holds no cell" % path)
        print("read %s: %d cells, %d buffers, %d exclusive-or and exclusive-nor gates" % (
            os.path.basename(path), len(cells), sum(kind == "buffer" for kind, _ in found.values()),
            sum(kind in ("xor", "xnor") for kind, _ in found.values())))
        for name, (kind, data) in found.items():
            if kinds.setdefault(name, kind) != kind:
                fail("%s is a %s in one Liberty file and a %s in another" % (name, kinds[name], kind))
        buffers = {name: data for name, (kind, data) in found.items() if kind == "buffer"}
        corner = re.sub(r"^.*__|\.lib$", "", os.path.basename(path))
        for name, (ratio, reference) in judge_timing(buffers).items():
            if name not in timing or ratio > timing[name][0]:
                timing[name] = (ratio, reference, buffers[name]["delay"], corner)
            buffer_data.setdefault(name, buffers[name])
        for name, (kind, data) in found.items():
            if kind != "buffer":
                buffer_data.setdefault(name, data)

    macros = read_lef(arguments.lef)
    if not macros:
        fail("%s holds no macro" % arguments.lef)

    # delay buffers, by family name, by the kit's delay footprint or by timing
    banned = []
    print()
    for name in sorted(n for n, kind in kinds.items() if kind == "buffer"):
        data = buffer_data[name]
        ratio, reference, delay, corner = timing[name]
        reasons = []
        if "dly" in family(name):
            reasons.append("name")
        if data["footprint"].endswith("delay"):
            reasons.append("footprint")
        if ratio > TIMING_RATIO:
            reasons.append("timing")
        against = "%.2f times %s" % (ratio, short(reference)) if reference else "no buffer dominates it"
        verdict = "delay buffer by %s" % " and ".join(reasons) if reasons else "permitted"
        print("buffer %-28s %s (intrinsic %.3f ns at %s, %s)" % (short(name), verdict, delay, corner, against))
        if reasons:
            banned.append((name, "delay", "-"))
    delay_count = len(banned)

    # exclusive-or and exclusive-nor gates of drive 1
    print()
    for name in sorted(n for n, kind in kinds.items() if kind in ("xor", "xnor")):
        kind, data = kinds[name], buffer_data[name]
        strength = drive(name)
        if strength != 1:
            print("%-4s   %-28s permitted (drive %s)" % (kind, short(name), strength))
            continue
        stronger = sorted((drive(other), other) for other, other_kind in kinds.items()
                          if other_kind == kind and buffer_data[other]["table"] == data["table"]
                          and buffer_data[other]["inputs"] == data["inputs"] and (drive(other) or 0) > 1 and other in macros)
        if not stronger:
            fail("%s has no stronger drive of the same function in the LEF" % name)
        replacement = stronger[0][1]
        print("%-4s   %-28s banned, %d-input %s of drive 1; replaced by %s" % (
            kind, short(name), len(data["inputs"]), "parity" if kind == "xor" else "inverted parity", short(replacement)))
        banned.append((name, kind, replacement))

    # the lef
    print()
    for name, kind, replacement in banned:
        if name in macros:
            width, height = macros[name].get("size", (0.0, 0.0))
            print("lef    %-28s %s, %.2f x %.2f um" % (short(name), macros[name].get("class", "no class"), width, height))
        else:
            print("lef    %-28s not in the LEF, so no instance of it can be placed" % short(name))

    if delay_count == 0:
        fail("no delay buffer found in %d Liberty files" % len(arguments.liberty))
    if len(banned) == delay_count:
        fail("no exclusive-or or exclusive-nor gate of drive 1 found in %d Liberty files" % len(arguments.liberty))

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out + ".tmp", "w") as out:
        for line in banned:
            out.write("%s\t%s\t%s\n" % line)
    os.replace(arguments.out + ".tmp", arguments.out)
    print()
    print("BANNED CELLS PASS: %d delay buffers and %d exclusive-or and exclusive-nor gates of drive 1, listed in %s"
          % (delay_count, len(banned) - delay_count, arguments.out))


if __name__ == "__main__":
    main()
