#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys
import time
from collections import Counter
from decimal import Decimal, InvalidOperation
from pathlib import Path

FLAVOURS = ("R", "L", "SL")
FLAVOUR_NAME = re.compile(r"^(?P<base>.+)_ASAP7_75t_(?P<flavour>R|L|SL)$")
IMPLANT_LAYER = re.compile(r"^(?P<flavour>R|L|SL)VT(?P<well>[NP])$")
QUOTED = re.compile(r'"[^"]*"|[^\s"]+')

HEADER_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS",
                     "DIEAREA", "ROW", "TRACKS", "GCELLGRID"}
ITEM_SECTIONS = {"VIAS", "NONDEFAULTRULES", "STYLES", "PROPERTYDEFINITIONS", "REGIONS", "GROUPS",
                 "PINS", "BLOCKAGES", "FILLS"}
NET_SECTIONS = {"SPECIALNETS", "NETS"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING_START = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD", "RECT", "POLYGON", "VIA"}
WIRING_MORE = {"SHAPE", "STYLE", "MASK"}


class ParseError(Exception):
    pass


def tokens_of(line):
    return QUOTED.findall(line) if '"' in line else line.split()


# def statements

def def_statements(path):
    section = None
    buffer = []
    start = 0
    finished = False
    with open(path, encoding="utf-8", errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            tokens = tokens_of(line)
            if not tokens or tokens[0].startswith("#"):
                continue
            if finished:
                raise ParseError(f"{path}:{number}: text after END DESIGN")
            if not buffer:
                start = number
                if tokens[0] == "END":
                    if len(tokens) != 2:
                        raise ParseError(f"{path}:{number}: unparsed line '{line.strip()}'")
                    if section is None and tokens[1] == "DESIGN":
                        finished = True
                    elif tokens[1] == section:
                        yield "end", section, number, None
                        section = None
                    else:
                        raise ParseError(f"{path}:{number}: 'END {tokens[1]}' closes no open section")
                    continue
            if ";" not in line:
                buffer.extend(tokens)
                continue
            for token in tokens:
                if token == ";" or token.endswith(";"):
                    if token != ";":
                        buffer.append(token[:-1])
                    buffer.append(";")
                    if section is None and buffer[0] in ITEM_SECTIONS | NET_SECTIONS | {"COMPONENTS"}:
                        section = buffer[0]
                        yield "begin", section, start, buffer
                    elif section is None and buffer[0] not in HEADER_STATEMENTS:
                        raise ParseError(f"{path}:{start}: unparsed statement or section '{' '.join(buffer[:6])}'")
                    else:
                        yield "statement", section, start, buffer
                    buffer = []
                    start = number
                else:
                    buffer.append(token)
    if buffer:
        raise ParseError(f"{path}:{start}: statement without its closing ';'")
    if section is not None:
        raise ParseError(f"{path}: section {section} is never closed")
    if not finished:
        raise ParseError(f"{path}: no END DESIGN")


def parse_component(tokens, path, line):
    if len(tokens) < 4 or tokens[0] != "-":
        raise ParseError(f"{path}:{line}: unparsed component '{' '.join(tokens[:6])}'")
    rest = tokens[3:-1]
    placement = ("UNPLACED",)
    others = []
    index = 0
    while index < len(rest):
        if rest[index] != "+" or index + 1 >= len(rest):
            raise ParseError(f"{path}:{line}: unparsed component '{' '.join(tokens[:10])}'")
        key = rest[index + 1]
        if key in PLACEMENTS:
            group = rest[index + 2:index + 7]
            if len(group) != 5 or group[0] != "(" or group[3] != ")" or group[4] not in ORIENTATIONS:
                raise ParseError(f"{path}:{line}: unparsed placement of {tokens[1]}")
            try:
                placement = (key, int(group[1]), int(group[2]), group[4])
            except ValueError:
                raise ParseError(f"{path}:{line}: unparsed location of {tokens[1]}") from None
            index += 7
        elif key == "UNPLACED":
            placement = ("UNPLACED",)
            index += 2
        else:
            end = index + 2
            while end < len(rest) and rest[end] != "+":
                end += 1
            others.append(" ".join(rest[index:end]))
            index = end
    return tokens[1], sys.intern(tokens[2]), placement, sys.intern(" ".join(others))


def split_net(tokens, path, line):
    if len(tokens) < 3 or tokens[0] != "-":
        raise ParseError(f"{path}:{line}: unparsed net '{' '.join(tokens[:6])}'")
    index = 2
    connections = []
    while tokens[index] == "(":
        try:
            close = tokens.index(")", index)
        except ValueError:
            raise ParseError(f"{path}:{line}: unclosed connection in net {tokens[1]}") from None
        connections.append(" ".join(tokens[index + 1:close]))
        index = close + 1
    attributes = []
    wiring = []
    in_wiring = False
    last = len(tokens) - 1
    while index < last:
        if tokens[index] != "+" or index + 1 >= last:
            raise ParseError(f"{path}:{line}: unparsed text '{' '.join(tokens[index:index + 6])}' in net {tokens[1]}")
        key = tokens[index + 1]
        try:
            end = tokens.index("+", index + 2, last)
        except ValueError:
            end = last
        if key in WIRING_START or (in_wiring and key in WIRING_MORE):
            wiring.extend(tokens[index:end])
            in_wiring = True
        else:
            attributes.append(" ".join(tokens[index:end]))
            in_wiring = False
        index = end
    return tokens[1], connections, attributes, wiring


def wire_segments(wiring):
    segments = []
    current = []
    for position, token in enumerate(wiring):
        starts = token == "NEW" or (token == "+" and position + 1 < len(wiring) and wiring[position + 1] in WIRING_START)
        if starts and current:
            segments.append(" ".join(current))
            current = []
        current.append(token)
    if current:
        segments.append(" ".join(current))
    return segments


class Design:
    def __init__(self, path):
        self.path = path
        self.header = Counter()
        self.sections = {}
        self.declared = {}
        self.components = {}
        self.nets = {"SPECIALNETS": {}, "NETS": {}}
        self.routed = Counter()

    def read(self):
        for kind, section, line, tokens in def_statements(self.path):
            if kind == "begin":
                if section in self.declared:
                    raise ParseError(f"{self.path}:{line}: second {section} section")
                count = tokens[1] if len(tokens) == 3 else None
                if len(tokens) not in (2, 3) or (count is not None and not count.isdigit()):
                    raise ParseError(f"{self.path}:{line}: unparsed section line '{' '.join(tokens)}'")
                self.declared[section] = int(count) if count is not None else None
                self.sections.setdefault(section, Counter())
            elif kind == "end":
                self.check_count(section, line)
            elif section is None:
                self.header[" ".join(tokens)] += 1
            elif section == "COMPONENTS":
                name, master, placement, others = parse_component(tokens, self.path, line)
                if name in self.components:
                    raise ParseError(f"{self.path}:{line}: component {name} given twice")
                self.components[name] = (master, placement, others)
            elif section in NET_SECTIONS:
                self.add_net(section, tokens, line)
            else:
                if section != "PROPERTYDEFINITIONS" and tokens[0] != "-":
                    raise ParseError(f"{self.path}:{line}: unparsed {section} item '{' '.join(tokens[:6])}'")
                self.sections[section][" ".join(tokens)] += 1
        return self

    def add_net(self, section, tokens, line):
        name, connections, attributes, wiring = split_net(tokens, self.path, line)
        nets = self.nets[section]
        if name in nets:
            raise ParseError(f"{self.path}:{line}: net {name} given twice in {section}")
        digest = hashlib.blake2b(" ".join(wiring).encode(), digest_size=16).digest() if wiring else b""
        nets[name] = (tuple(sorted(connections)), " ".join(attributes), digest)
        if wiring:
            self.routed[section] += 1

    def check_count(self, section, line):
        declared = self.declared[section]
        if section == "COMPONENTS":
            found = len(self.components)
        elif section in NET_SECTIONS:
            found = len(self.nets[section])
        else:
            found = sum(self.sections[section].values())
        if declared is not None and declared != found:
            raise ParseError(f"{self.path}:{line}: {section} declares {declared} items and holds {found}")


def net_wiring(path, section, names):
    found = {}
    for kind, current, line, tokens in def_statements(path):
        if kind == "statement" and current == section and len(tokens) > 1 and tokens[1] in names:
            found[tokens[1]] = wire_segments(split_net(tokens, path, line)[3])
    return found


# lef macros

def lef_tokens(path):
    tokens = []
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            line = line.split("#", 1)[0]
            for token in tokens_of(line):
                if token.endswith(";") and token != ";":
                    tokens.extend((token[:-1], ";"))
                else:
                    tokens.append(token)
    return tokens


def number(token):
    try:
        return str(Decimal(token).normalize())
    except InvalidOperation:
        return token


class LefReader:
    def __init__(self, path):
        self.path = path
        self.tokens = lef_tokens(path)
        self.index = 0

    def take(self):
        if self.index >= len(self.tokens):
            raise ParseError(f"{self.path}: ends inside a statement")
        token = self.tokens[self.index]
        self.index += 1
        return token

    def statement(self, first):
        words = [first]
        while True:
            token = self.take()
            if token == ";":
                return words
            words.append(token)

    def skip_block(self, name):
        while not (self.take() == "END" and self.tokens[self.index:self.index + 1] == [name]):
            pass
        self.index += 1

    def geometry(self, flavour):
        shapes = []
        layer = ""
        while True:
            token = self.take()
            if token == "END":
                return tuple(sorted(shapes))
            words = self.statement(token)
            if words[0] == "LAYER":
                layer = words[1]
                implant = IMPLANT_LAYER.match(layer)
                # the threshold-voltage implant is the one layer that differs between flavours
                if implant and implant.group("flavour") == flavour:
                    layer = f"own VT{implant.group('well')} implant"
                words = ["LAYER", layer, *words[2:]]
            shapes.append((layer, " ".join(number(word) for word in words)))

    def pin(self, name, flavour):
        pin = {"statements": [], "ports": []}
        while True:
            token = self.take()
            if token == "END":
                if self.take() != name:
                    raise ParseError(f"{self.path}: pin {name} is not closed by its own END")
                pin["statements"].sort()
                pin["ports"].sort()
                return pin
            if token == "PORT":
                pin["ports"].append(self.geometry(flavour))
            else:
                words = self.statement(token)
                pin["statements"].append(" ".join(number(word) for word in words))

    def macro(self, name):
        match = FLAVOUR_NAME.match(name)
        flavour = match.group("flavour") if match else None
        macro = {"statements": {}, "pins": {}, "obstructions": ()}
        while True:
            token = self.take()
            if token == "END":
                if self.take() != name:
                    raise ParseError(f"{self.path}: macro {name} is not closed by its own END")
                return macro
            if token == "PIN":
                pin_name = self.take()
                macro["pins"][pin_name] = self.pin(pin_name, flavour)
            elif token == "OBS":
                macro["obstructions"] += self.geometry(flavour)
            else:
                words = self.statement(token)
                words = [f"{match.group('base')}_ASAP7_75t_*" if match and word == name else number(word) for word in words]
                macro["statements"].setdefault(words[0], []).append(" ".join(words))

    def macros(self):
        found = {}
        while self.index < len(self.tokens):
            token = self.take()
            if token == "MACRO":
                name = self.take()
                found[name] = self.macro(name)
            elif token in ("SITE", "PROPERTYDEFINITIONS", "UNITS"):
                self.skip_block(self.take() if token == "SITE" else token)
            elif token == "END" and self.tokens[self.index:self.index + 1] == ["LIBRARY"]:
                return found
            elif token in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                self.statement(token)
            else:
                raise ParseError(f"{self.path}: unparsed LEF statement '{token}'")
        raise ParseError(f"{self.path}: no END LIBRARY")


def macro_differences(old, new):
    problems = []
    for key in sorted(set(old["statements"]) | set(new["statements"])):
        before, after = old["statements"].get(key), new["statements"].get(key)
        if before != after:
            problems.append(f"{key}: {'; '.join(before or ['none'])} against {'; '.join(after or ['none'])}")
    for pin in sorted(set(old["pins"]) | set(new["pins"])):
        before, after = old["pins"].get(pin), new["pins"].get(pin)
        if before is None or after is None:
            problems.append(f"pin {pin} only in {'the new' if before is None else 'the old'} master")
            continue
        if before["statements"] != after["statements"]:
            problems.append(f"pin {pin}: {'; '.join(before['statements'])} against {'; '.join(after['statements'])}")
        if before["ports"] != after["ports"]:
            problems.append(f"pin {pin}: port shapes differ")
    if old["obstructions"] != new["obstructions"]:
        problems.append("obstructions differ")
    return problems


# comparison

class Report:
    def __init__(self, limit):
        self.limit = limit
        self.kinds = Counter()
        self.printed = 0

    def add(self, kind, text):
        self.kinds[kind] += 1
        if self.printed < self.limit:
            print(f"difference: {kind}: {text}")
            self.printed += 1

    @property
    def total(self):
        return sum(self.kinds.values())


def shorten(text, length=160):
    return text if len(text) <= length else text[:length] + " ..."


def place_text(placement):
    return " ".join(str(field) for field in placement)


def compare_counters(report, kind, old, new):
    for item in sorted((old - new).elements()):
        report.add(kind, f"only in the ECO DEF: {shorten(item)}")
    for item in sorted((new - old).elements()):
        report.add(kind, f"only in the swapped DEF: {shorten(item)}")


def compare_components(report, old, new):
    swaps = Counter()
    examples = {}
    for name in sorted(old.keys() - new.keys()):
        report.add("instance removed", f"{name} ({old[name][0]})")
    for name in sorted(new.keys() - old.keys()):
        report.add("instance added", f"{name} ({new[name][0]})")
    for name, (master, placement, others) in old.items():
        other = new.get(name)
        if other is None:
            continue
        if placement != other[1]:
            report.add("placement", f"{name}: {place_text(placement)} became {place_text(other[1])}")
        if others != other[2]:
            report.add("instance attributes", f"{name}: '{others}' became '{other[2]}'")
        if master != other[0]:
            swaps[(master, other[0])] += 1
            examples.setdefault((master, other[0]), name)
    return swaps, examples


def check_swaps(report, swaps, macros, examples):
    flavour_pairs = Counter()
    for (old, new), count in sorted(swaps.items()):
        old_match, new_match = FLAVOUR_NAME.match(old), FLAVOUR_NAME.match(new)
        where = f"{old} to {new} ({count} instance{'s' if count != 1 else ''}, e.g. {examples[(old, new)]})"
        if not old_match or not new_match:
            report.add("master", f"{where}: not a threshold-voltage flavour of an ASAP7 cell")
        else:
            flavour_pairs[(old_match.group("flavour"), new_match.group("flavour"))] += count
            if old_match.group("base") != new_match.group("base"):
                report.add("master", f"{where}: another cell, not another flavour of {old_match.group('base')}")
        missing = [master for master in (old, new) if master not in macros]
        for master in missing:
            report.add("master", f"{where}: {master} is not in the LEFs")
        if not missing:
            for problem in macro_differences(macros[old], macros[new]):
                report.add("master", f"{where}: {problem}")
    return flavour_pairs


def compare_nets(report, section, old_design, new_design):
    old, new = old_design.nets[section], new_design.nets[section]
    label = "special net" if section == "SPECIALNETS" else "net"
    for name in sorted(old.keys() - new.keys()):
        report.add(f"{label} removed", name)
    for name in sorted(new.keys() - old.keys()):
        report.add(f"{label} added", name)
    rewired = []
    for name, (connections, attributes, digest) in old.items():
        other = new.get(name)
        if other is None:
            continue
        if connections != other[0]:
            lost = sorted(set(connections) - set(other[0]))
            gained = sorted(set(other[0]) - set(connections))
            report.add(f"{label} connections", f"{name}: lost {lost or 'none'}, gained {gained or 'none'}")
        if attributes != other[1]:
            report.add(f"{label} attributes", f"{name}: '{attributes}' became '{other[1]}'")
        if digest != other[2]:
            rewired.append(name)
    if not rewired:
        return

    # wire details only for the nets that are printed
    shown = set(rewired[:max(report.limit - report.printed, 0)])
    old_wires = net_wiring(old_design.path, section, shown) if shown else {}
    new_wires = net_wiring(new_design.path, section, shown) if shown else {}
    for name in rewired:
        if name not in shown:
            report.add(f"{label} wiring", name)
            continue
        before, after = Counter(old_wires.get(name, [])), Counter(new_wires.get(name, []))
        lost, gained = sorted((before - after).elements()), sorted((after - before).elements())
        text = f"{name}: {sum(before.values())} segments became {sum(after.values())}"
        if lost:
            text += f", {len(lost)} gone (first '{shorten(lost[0], 80)}')"
        if gained:
            text += f", {len(gained)} new (first '{shorten(gained[0], 80)}')"
        if not lost and not gained:
            text += ", same segments in another order"
        report.add(f"{label} wiring", text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("eco_def")
    parser.add_argument("swapped_def")
    parser.add_argument("--lef-dir", default=None)
    parser.add_argument("--limit", type=int, default=40)
    args = parser.parse_args()
    started = time.monotonic()

    lef_dir = Path(args.lef_dir) if args.lef_dir else \
        Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    lefs = [lef_dir / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in FLAVOURS]
    missing = [path for path in [Path(args.eco_def), Path(args.swapped_def), *lefs] if not path.is_file()]
    if missing:
        for path in missing:
            print(f"check_vt_swap: {path} is missing")
        print("check_vt_swap: FAIL")
        return 1

    try:
        macros = {}
        for path in lefs:
            macros.update(LefReader(path).macros())
        old = Design(args.eco_def).read()
        new = Design(args.swapped_def).read()
    except (ParseError, OSError) as error:
        print(f"check_vt_swap: {error}")
        print("check_vt_swap: FAIL")
        return 1

    report = Report(args.limit)

    # header, vias, rules, pins, blockages
    compare_counters(report, "header", old.header, new.header)
    for section in sorted(set(old.declared) | set(new.declared)):
        if (section in old.declared) != (section in new.declared):
            report.add("section", f"{section} only in the {'ECO' if section in old.declared else 'swapped'} DEF")
        elif old.declared[section] != new.declared[section]:
            report.add("section", f"{section} declares {old.declared[section]} items in the ECO DEF "
                                  f"and {new.declared[section]} in the swapped DEF")
    for section in sorted(ITEM_SECTIONS):
        compare_counters(report, section, old.sections.get(section, Counter()), new.sections.get(section, Counter()))

    # instances and their masters
    swaps, examples = compare_components(report, old.components, new.components)
    flavour_pairs = check_swaps(report, swaps, macros, examples)

    # nets
    for section in ("SPECIALNETS", "NETS"):
        compare_nets(report, section, old, new)

    print(f"instances compared: {len(old.components)} in the ECO DEF, {len(new.components)} in the swapped DEF")
    print(f"masters changed: {sum(swaps.values())} instances, {len(swaps)} master pairs checked against the LEFs")
    for (before, after), count in sorted(flavour_pairs.items()):
        print(f"  {before} to {after}: {count}")
    for section in ("SPECIALNETS", "NETS"):
        label = "special nets" if section == "SPECIALNETS" else "nets"
        print(f"{label} compared: {len(old.nets[section])} ({old.routed[section]} with wiring)")
    if report.total > report.printed:
        print(f"... {report.total - report.printed} more differences not printed")
    for kind, count in sorted(report.kinds.items()):
        print(f"differences of kind '{kind}': {count}")
    print(f"check_vt_swap: {report.total} differences in {time.monotonic() - started:.1f} s")
    print(f"check_vt_swap: {'FAIL' if report.total else 'PASS'}")
    return 1 if report.total else 0


if __name__ == "__main__":
    sys.exit(main())
