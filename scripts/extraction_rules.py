#!/usr/bin/env python3
"""Writes the corrected extraction deck of the late kit update: wire capacitance on met1 to met4 raised
by 10%, every other entry unchanged. It corrects OpenRCX rules files and the platform's layer RC
(set_layer_rc), writes each copy under --out with its own name, and checks every copy against its
original before it passes. With --check it only compares an original with a given copy.
"""

import argparse
import os
import re
import sys
from decimal import Decimal, InvalidOperation

FACTOR = Decimal("1.10")
RAISED = ("met1", "met2", "met3", "met4")


def fail(message):
    print("EXTRACTION RULES FAIL: %s" % message)
    sys.exit(1)


def routing_layers(tech_lef):
    """[(name, width)] of the routing layers, bottom up."""
    layers, name, kind, width = [], None, None, None
    for line in open(tech_lef):
        words = line.split('#')[0].replace(';', ' ').split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            name, kind, width = words[1], None, None
        elif name and words[:1] == ["TYPE"] and len(words) >= 2:
            kind = words[1]
        elif name and words[:1] == ["WIDTH"] and len(words) == 2 and width is None:
            width = Decimal(words[1])
        elif name and words == ["END", name]:
            if kind == "ROUTING":
                layers.append((name, width))
            name = None
    return layers


# openrcx rules

def rule_lines(path):
    """Yield (line, layer number, table kind, is a data row) for each line of a rules file."""
    layer = kind = None
    inside = False
    for line in open(path).read().split('\n'):
        words = line.split()
        if words[:1] == ["Metal"] and len(words) >= 3:
            layer, kind = int(words[1]), words[2]
            yield line, layer, kind, False
        elif words[:1] == ["DIST"]:
            inside = True
            yield line, layer, kind, False
        elif words == ["END", "DIST"]:
            inside = False
            yield line, layer, kind, False
        else:
            yield line, layer, kind, inside and bool(words)


def layer_names(path, layers):
    """{rules layer number: layer name}, from LayerCount and the table widths against the technology LEF."""
    count = None
    widths = {}
    for line in open(path):
        words = line.split()
        if words[:1] == ["LayerCount"]:
            count = int(words[1])
        elif words[:1] == ["Metal"] and len(words) >= 2:
            layer = int(words[1])
        elif words[:2] == ["DIST", "count"] and len(words) >= 5:
            widths.setdefault(layer, Decimal(words[4]))
    if count is None:
        raise ValueError("no LayerCount")
    if count != len(layers):
        raise ValueError("LayerCount %d, but the technology LEF has %d routing layers" % (count, len(layers)))
    names = {}
    for number in range(1, count + 1):
        name, width = layers[number - 1]
        if number in widths and widths[number] != width:
            raise ValueError("Metal %d tables are %s um wide, but %s is %s um" % (number, widths[number], name, width))
        names[number] = name
    return names


def is_capacitance(kind):
    return kind is not None and kind != "RESOVER"


def correct_rules(path, names):
    out = []
    for line, layer, kind, row in rule_lines(path):
        if row and is_capacitance(kind) and names[layer] in RAISED:
            fields = line.split()
            if len(fields) != 4:
                raise ValueError("a table row of %d fields: %r" % (len(fields), line))
            fields[1] = scaled(fields[1])
            fields[2] = scaled(fields[2])
            line = " ".join(fields)
        out.append(line)
    return "\n".join(out)


def check_rules(original, copy, names):
    """Counts of raised entries and unchanged lines; raises on the first difference that is not a raise."""
    old, new = list(rule_lines(original)), list(rule_lines(copy))
    if len(old) != len(new):
        raise ValueError("%d lines, against %d in the original" % (len(new), len(old)))
    raised = same = 0
    for number, ((before, layer, kind, row), (after, _, _, _)) in enumerate(zip(old, new), 1):
        where = "line %d (Metal %s %s)" % (number, layer, kind)
        if row and is_capacitance(kind) and names[layer] in RAISED:
            was, now = before.split(), after.split()
            if len(now) != 4 or was[0] != now[0] or was[3] != now[3]:
                raise ValueError("%s: %r, from %r; only the capacitance may differ" % (where, after, before))
            for column in (1, 2):
                if number_of(now[column]) != number_of(was[column]) * FACTOR:
                    raise ValueError("%s, %s capacitance %s: %s times the original %s, not %s" % (
                        where, names[layer], ("coupling", "fringe")[column - 1], now[column],
                        ratio(now[column], was[column]), was[column], FACTOR))
                raised += 1
        elif before != after:
            label = names.get(layer, "no layer") if layer else "no layer"
            raise ValueError("%s, %s: %r, from %r; it must be unchanged" % (where, label, after, before))
        else:
            same += 1
    return raised, same


# layer rc

LAYER_RC = re.compile(r'^(\s*set_layer_rc\s+-layer\s+(\S+)\s+-capacitance\s+)(\S+)(.*)$')


def correct_layer_rc(path):
    out = []
    for line in open(path).read().split('\n'):
        match = LAYER_RC.match(line)
        if match and match.group(2) in RAISED:
            line = match.group(1) + scaled(match.group(3)) + match.group(4)
        out.append(line)
    return "\n".join(out)


def check_layer_rc(original, copy):
    old, new = open(original).read().split('\n'), open(copy).read().split('\n')
    if len(old) != len(new):
        raise ValueError("%d lines, against %d in the original" % (len(new), len(old)))
    raised, same, seen = 0, 0, set()
    for number, (before, after) in enumerate(zip(old, new), 1):
        was, now = LAYER_RC.match(before), LAYER_RC.match(after)
        if was and was.group(2) in RAISED:
            if not now or (now.group(1), now.group(4)) != (was.group(1), was.group(4)):
                raise ValueError("line %d: %r, from %r; only the capacitance may differ" % (number, after, before))
            if number_of(now.group(3)) != number_of(was.group(3)) * FACTOR:
                raise ValueError("line %d, %s capacitance %s: %s times the original %s, not %s" % (
                    number, was.group(2), now.group(3), ratio(now.group(3), was.group(3)), was.group(3), FACTOR))
            raised += 1
            seen.add(was.group(2))
        elif before != after:
            raise ValueError("line %d: %r, from %r; it must be unchanged" % (number, after, before))
        else:
            same += 1
    if seen != set(RAISED):
        raise ValueError("no set_layer_rc capacitance for %s" % ", ".join(sorted(set(RAISED) - seen)))
    return raised, same


# numbers

def number_of(text):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise ValueError("%r is no number" % text) from None


def scaled(text):
    """The exact decimal product, so that the check can ask for equality."""
    value = number_of(text) * FACTOR
    return "0" if value == 0 else str(value.normalize())


def ratio(now, was):
    return "%.6g" % (float(number_of(now) / number_of(was))) if number_of(was) != 0 else "inf"


def compare(original, copy, layers):
    if copy.endswith(".tcl"):
        return check_layer_rc(original, copy)
    return check_rules(original, copy, layer_names(original, layers))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out")
    parser.add_argument("--layer-rc")
    parser.add_argument("--check", nargs=2, metavar=("ORIGINAL", "COPY"))
    parser.add_argument("rules", nargs="*")
    arguments = parser.parse_args()

    inputs = [arguments.tech_lef] + arguments.rules + ([arguments.layer_rc] if arguments.layer_rc else [])
    inputs += arguments.check or []
    for path in inputs:
        if not os.path.isfile(path):
            fail("%s does not exist" % path)
    layers = routing_layers(arguments.tech_lef)
    if not layers:
        fail("%s has no routing layer" % arguments.tech_lef)

    if arguments.check:
        original, copy = arguments.check
        try:
            raised, same = compare(original, copy, layers)
        except ValueError as error:
            fail("%s against %s: %s" % (copy, original, error))
        print("EXTRACTION RULES PASS: %s has %d capacitance entries of %s at %s times %s, and %d other lines unchanged"
              % (copy, raised, "-".join((RAISED[0], RAISED[-1])), FACTOR, original, same))
        return

    if not arguments.out or not (arguments.rules or arguments.layer_rc):
        fail("give --out and the rules files or --layer-rc to correct, or --check")
    os.makedirs(arguments.out, exist_ok=True)
    written = []
    for path in arguments.rules:
        try:
            names = layer_names(path, layers)
            text = correct_rules(path, names)
        except ValueError as error:
            fail("%s: %s" % (path, error))
        print("%s: layers %s" % (os.path.basename(path), ", ".join("Metal %d %s" % item for item in sorted(names.items()))))
        written.append((path, os.path.join(arguments.out, os.path.basename(path)), text))
    if arguments.layer_rc:
        written.append((arguments.layer_rc, os.path.join(arguments.out, os.path.basename(arguments.layer_rc)),
                        correct_layer_rc(arguments.layer_rc)))

    for original, copy, text in written:
        with open(copy + ".tmp", "w") as out:
            out.write(text)
        os.replace(copy + ".tmp", copy)
        try:
            raised, same = compare(original, copy, layers)
        except ValueError as error:
            fail("%s against %s: %s" % (copy, original, error))
        print("%s: %d capacitance entries of %s-%s raised to %s times, %d other lines unchanged"
              % (copy, raised, RAISED[0], RAISED[-1], FACTOR, same))
    print("EXTRACTION RULES PASS: %d corrected files in %s" % (len(written), arguments.out))


if __name__ == "__main__":
    main()
