#!/usr/bin/env python3
import argparse
import contextlib
import io
import re
import sys
import tempfile
from collections import Counter
from pathlib import Path

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\S+')
ROUTE_STATUS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SPECIAL_STATEMENTS = {"ROUTED", "FIXED", "COVER", "SHIELD", "POLYGON", "RECT", "VIA"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class DefError(Exception):
    pass


# DEF SECTIONS
def tokens_of(line):
    tokens = []
    for token in TOKEN.findall(line):
        if token.startswith("#"):
            break
        tokens.append(token)
    return tokens


def read_lines(path):
    try:
        with open(path, encoding="latin-1", newline="") as source:
            return source.read().splitlines(keepends=True)
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")


def section(lines, name, path):
    """Entries of one section by name, each with its first and last line and its tokens."""
    header = re.compile(rf"\s*{name}\s+(\d+)\s*;")
    footer = re.compile(rf"\s*END\s+{name}\s*$")
    start = next((index for index, line in enumerate(lines) if header.match(line)), None)
    if start is None:
        raise DefError(f"{path}: no {name} section")
    declared = int(header.match(lines[start]).group(1))
    entries = {}
    current = None
    for index in range(start + 1, len(lines)):
        line = lines[index]
        if footer.match(line):
            if current is not None:
                raise DefError(f"{path}: {name} entry {current[2][1]} has no closing ';'")
            break
        tokens = tokens_of(line)
        if not tokens:
            continue
        if current is None:
            if tokens[0] != "-" or len(tokens) < 2:
                raise DefError(f"{path}:{index + 1}: unparsed line in {name}")
            current = [index, index, []]
        current[1] = index
        current[2].extend(tokens)
        if ";" in tokens:
            if tokens.index(";") != len(tokens) - 1:
                raise DefError(f"{path}:{index + 1}: a {name} entry ends in the middle of a line")
            entry_name = current[2][1]
            if entry_name in entries:
                raise DefError(f"{path}: {name} has {entry_name} twice")
            entries[entry_name] = tuple(current)
            current = None
    else:
        raise DefError(f"{path}: {name} section has no END {name}")
    if len(entries) != declared:
        raise DefError(f"{path}: {name} declares {declared} entries and holds {len(entries)}")
    return entries


def units(lines, path):
    for line in lines:
        match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
        if match:
            return int(match.group(1))
    raise DefError(f"{path}: no UNITS DISTANCE MICRONS")


def read_net_list(path):
    try:
        names = [line.strip() for line in open(path)]
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")
    names = [name for name in names if name]
    if not names:
        raise DefError(f"{path}: no net listed")
    return list(dict.fromkeys(names))


# NET ENTRIES
class Net:
    def __init__(self, tokens, where):
        self.name = tokens[1]
        self.where = where
        position = 2
        connections = []
        while position < len(tokens) and tokens[position] == "(":
            close = index_of(tokens, ")", position, where)
            connections.append(" ".join(token for token in tokens[position + 1:close] if token not in ("+", "SYNTHESIZED")))
            position = close + 1
        self.connections = sorted(connections)
        self.options = []
        self.routing = []
        option = None
        for token in tokens[position:-1]:
            if token == "+":
                option = []
                self.options.append(option)
            elif option is None:
                raise DefError(f"{where}: unparsed token {token} after the connections")
            else:
                option.append(token)
        for option in self.options:
            if option and option[0] in ROUTE_STATUS:
                self.routing.append(option)
        self.attributes = sorted(" ".join(option) for option in self.options if not option or option[0] not in ROUTE_STATUS)

    def wiring(self):
        """Routing as a multiset of wires, vias and patches, so that order and path breaks do not matter."""
        items = Counter()
        for option in self.routing:
            status = option[0]
            paths = [[]]
            for token in option[1:]:
                if token == "NEW":
                    paths.append([])
                else:
                    paths[-1].append(token)
            for path in paths:
                if path:
                    items.update((status,) + item for item in path_items(path, self.where))
        return items


def index_of(tokens, token, start, where):
    try:
        return tokens.index(token, start)
    except ValueError:
        raise DefError(f"{where}: unclosed '('")


def path_items(path, where):
    layer = path[0]
    position = 1
    rule = ""
    if position < len(path) and path[position] == "TAPER":
        rule = "TAPER"
        position += 1
    elif position < len(path) and path[position] == "TAPERRULE":
        rule = "TAPERRULE " + path[position + 1]
        position += 2
    if position < len(path) and path[position] == "STYLE":
        rule += " STYLE " + path[position + 1]
        position += 2
    items = []
    point = None
    used = False
    mask = ""
    while position < len(path):
        token = path[position]
        if token == "(":
            close = index_of(path, ")", position, where)
            values = path[position + 1:close]
            position = close + 1
            try:
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
            except (TypeError, ValueError, IndexError):
                raise DefError(f"{where}: unparsed point ( {' '.join(values)} )")
            extension = values[2] if len(values) > 2 else ""
            if point is not None:
                ends = sorted([point, (x, y, extension)])
                items.append(("wire", layer, rule, mask, ends[0], ends[1]))
                used = True
                mask = ""
            point = (x, y, extension)
        elif token == "MASK":
            mask = path[position + 1]
            position += 2
        elif token in ("RECT", "VIRTUAL"):
            close = index_of(path, ")", position, where)
            values = path[position + 2:close]
            position = close + 1
            if point is None:
                raise DefError(f"{where}: {token} before any point")
            if token == "RECT":
                try:
                    dx1, dy1, dx2, dy2 = (int(value) for value in values)
                except ValueError:
                    raise DefError(f"{where}: unparsed RECT ( {' '.join(values)} )")
                items.append(("rect", layer, mask, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
            else:
                items.append(("virtual", layer, point, tuple(values)))
                point = None
            used = True
            mask = ""
        elif token in ("+", ";"):
            raise DefError(f"{where}: unparsed token {token} in a path")
        else:
            if point is None:
                raise DefError(f"{where}: via {token} before any point")
            position += 1
            orientation = ""
            if position < len(path) and path[position] in ORIENTATIONS:
                orientation = path[position]
                position += 1
            items.append(("via", token, orientation, mask, point[0], point[1]))
            used = True
            mask = ""
            # A path that goes on after a via lies on the via's other layer,
            # which is named here by the via since the LEF is not read.
            layer = f"{layer}>{token}"
    if point is not None and not used:
        items.append(("point", layer, rule, point))
    return items


def nets_of(lines, path, names=None):
    entries = section(lines, "NETS", path)
    chosen = entries if names is None else {name: entries[name] for name in names if name in entries}
    return entries, {name: Net(tokens, f"{path}: net {name}") for name, (_, _, tokens) in chosen.items()}


def layer_use(net, scale):
    """Wire length in um by layer and via count by name."""
    lengths = Counter()
    vias = Counter()
    for item, count in net.wiring().items():
        kind = item[1]
        if kind == "wire":
            (x1, y1, _), (x2, y2, _) = item[5], item[6]
            lengths[item[2]] += count * (abs(x2 - x1) + abs(y2 - y1)) / scale
        elif kind == "via":
            vias[item[2]] += count
    return lengths, vias


# SPLICE
def splice(patched_path, scratch_path, nets_path, out_path):
    names = read_net_list(nets_path)
    patched = read_lines(patched_path)
    scratch = read_lines(scratch_path)
    patched_entries, patched_nets = nets_of(patched, patched_path, names)
    scratch_entries, scratch_nets = nets_of(scratch, scratch_path, names)
    problems = []
    for name in names:
        if name not in patched_nets:
            problems.append(f"{name} is not in {patched_path}")
        if name not in scratch_nets:
            problems.append(f"{name} is not in {scratch_path}")
        if name not in patched_nets or name not in scratch_nets:
            continue
        old, new = patched_nets[name], scratch_nets[name]
        if old.connections != new.connections:
            problems.append(f"{name} connects other pins in {scratch_path} than in {patched_path}")
        if old.attributes != new.attributes:
            problems.append(f"{name} has '{' + '.join(old.attributes)}' in {patched_path} and "
                            f"'{' + '.join(new.attributes)}' in {scratch_path}")
        if not new.wiring():
            problems.append(f"{name} has no routing in {scratch_path}")
    problems += via_mismatches(patched, patched_path, scratch, scratch_path, scratch_nets.values())
    if problems:
        raise DefError("; ".join(problems))

    replaced = {}
    for name in names:
        first, last, _ = patched_entries[name]
        new_first, new_last, _ = scratch_entries[name]
        replaced[first] = (last, scratch[new_first:new_last + 1])
    out = []
    index = 0
    while index < len(patched):
        if index in replaced:
            last, text = replaced[index]
            out.extend(text)
            index = last + 1
        else:
            out.append(patched[index])
            index += 1
    with open(out_path, "w", encoding="latin-1", newline="") as target:
        target.writelines(out)
    print(f"{out_path}: {len(names)} nets spliced from {scratch_path}, "
          f"{len(patched) - sum(last - first + 1 for first, (last, _) in replaced.items())} lines kept as they were")


def via_mismatches(patched, patched_path, scratch, scratch_path, nets):
    """Vias that the new wiring takes from the scratch DEF's VIAS must be defined alike in the patched DEF."""
    used = {item[2] for net in nets for item in net.wiring() if item[1] == "via"}
    scratch_vias = section(scratch, "VIAS", scratch_path) if any(re.match(r"\s*VIAS\s", line) for line in scratch) else {}
    patched_vias = section(patched, "VIAS", patched_path) if any(re.match(r"\s*VIAS\s", line) for line in patched) else {}
    problems = []
    for via in sorted(used & set(scratch_vias)):
        if via not in patched_vias or patched_vias[via][2] != scratch_vias[via][2]:
            problems.append(f"via {via} of {scratch_path} is not defined alike in {patched_path}")
    return problems


# COMPARE
def compare(start_path, eco_path, nets_path):
    names = read_net_list(nets_path) if nets_path else []
    listed = set(names)
    start = read_lines(start_path)
    eco = read_lines(eco_path)
    start_entries = section(start, "NETS", start_path)
    eco_entries = section(eco, "NETS", eco_path)
    problems = []
    compared = 0
    for name in sorted((set(start_entries) | set(eco_entries)) - listed):
        if name not in eco_entries:
            problems.append(f"{name} is in {start_path} only")
            continue
        if name not in start_entries:
            problems.append(f"{name} is in {eco_path} only")
            continue
        compared += 1
        start_tokens, eco_tokens = start_entries[name][2], eco_entries[name][2]
        if start_tokens == eco_tokens:
            continue
        before = Net(start_tokens, f"{start_path}: net {name}")
        after = Net(eco_tokens, f"{eco_path}: net {name}")
        if before.connections != after.connections:
            problems.append(f"{name} connects other pins")
        if before.wiring() != after.wiring():
            problems.append(f"{name} is routed otherwise")

    start_special = section(start, "SPECIALNETS", start_path)
    eco_special = section(eco, "SPECIALNETS", eco_path)
    special_compared = 0
    for name in sorted((set(start_special) | set(eco_special)) - listed):
        if name not in start_special or name not in eco_special:
            problems.append(f"special net {name} is in one DEF only")
            continue
        special_compared += 1
        if special_wiring(start_special[name][2], f"{start_path}: special net {name}") != \
                special_wiring(eco_special[name][2], f"{eco_path}: special net {name}"):
            problems.append(f"special net {name} is routed otherwise")

    use = {}
    for label, lines, entries, path in (("start", start, start_entries, start_path), ("eco", eco, eco_entries, eco_path)):
        scale = units(lines, path)
        lengths, vias, present = Counter(), Counter(), 0
        for name in names:
            if name not in entries:
                continue
            present += 1
            net = Net(entries[name][2], f"{path}: net {name}")
            net_lengths, net_vias = layer_use(net, scale)
            lengths.update(net_lengths)
            vias.update(net_vias)
            if label == "eco" and len(net.connections) > 1 and not net.wiring():
                problems.append(f"listed net {name} has no routing in {eco_path}")
        use[label] = (present, lengths, vias)
    missing = [name for name in names if name not in eco_entries]
    if missing:
        problems.append(f"{len(missing)} listed nets are not in {eco_path}, {missing[0]} first")

    print(f"compared {compared} nets and {special_compared} special nets outside the list of {len(names)}")
    print(f"listed nets present: {use['start'][0]} in {start_path}, {use['eco'][0]} in {eco_path}")
    layers = sorted(set(use["start"][1]) | set(use["eco"][1]), key=layer_order)
    print(f"{'layer':<10}{'start um':>12}{'eco um':>12}")
    for layer in layers:
        print(f"{layer:<10}{use['start'][1][layer]:>12.1f}{use['eco'][1][layer]:>12.1f}")
    vias = sorted(set(use["start"][2]) | set(use["eco"][2]))
    print(f"{'via':<10}{'start':>12}{'eco':>12}")
    for via in vias:
        print(f"{via:<10}{use['start'][2][via]:>12}{use['eco'][2][via]:>12}")
    for problem in problems[:20]:
        print(f"FAIL {problem}")
    if problems:
        print(f"FAIL {len(problems)} differences outside the listed nets or in their routing")
        return 1
    print(f"PASS routing outside the {len(names)} listed nets is identical")
    return 0


def special_wiring(tokens, where):
    """Special routing as a multiset of its connections and statements, each statement as its tokens."""
    chunks = Counter()
    position = 2
    while position < len(tokens) and tokens[position] == "(":
        close = index_of(tokens, ")", position, where)
        chunks[("connection",) + tuple(tokens[position + 1:close])] += 1
        position = close + 1
    body = tokens[position:-1]
    chunk = []
    for index, token in enumerate(body):
        starts = token == "NEW" or (token == "+" and index + 1 < len(body) and body[index + 1] in SPECIAL_STATEMENTS)
        if starts and chunk:
            chunks[tuple(chunk)] += 1
            chunk = []
        chunk.append(token)
    if chunk:
        chunks[tuple(chunk)] += 1
    return chunks


def layer_order(layer):
    match = re.match(r"[A-Za-z]*(\d+)", layer)
    return (int(match.group(1)) if match else 99, layer)


# SELF TEST
PATCHED = """VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
VIAS 1 ;
    - via_strap + RECT M1 ( -50 -9 ) ( 50 9 ) + RECT V1 ( -9 -9 ) ( 9 9 ) + RECT M2 ( -50 -9 ) ( 50 9 ) ;
END VIAS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 10000 0 ) ;
END SPECIALNETS
NETS 3 ;
    - held ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 1000 2000 ) ( 3000 * )
      NEW M1 ( 1000 2000 ) VIA12 ;
    - changed ( u3 Y ) ( u4 A )
      ( u5 B ) + USE SIGNAL ;
    - clock ( u6 Y ) ( u7 CLK ) + USE CLOCK
      + ROUTED M3 ( 500 500 ) ( * 900 ) ;
END NETS
END DESIGN
"""

SCRATCH = """VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
VIAS 1 ;
    - via_strap + RECT M1 ( -50 -9 ) ( 50 9 ) + RECT V1 ( -9 -9 ) ( 9 9 ) + RECT M2 ( -50 -9 ) ( 50 9 ) ;
END VIAS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 10000 0 ) ;
    - held ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 18 ( 1000 2000 ) ( 3000 * ) ;
END SPECIALNETS
NETS 3 ;
    - held ( u1 Y ) ( u2 A ) + USE SIGNAL ;
    - changed ( u3 Y ) ( u4 A ) ( u5 B ) + USE SIGNAL
      + ROUTED M2 ( 4000 5000 ) ( 4600 * )
      NEW M3 ( 4600 5000 ) ( * 5400 )
      NEW M2 ( 4600 5000 ) VIA23
      NEW M1 ( 4000 5000 ) VIA12 ;
    - clock ( u6 Y ) ( u7 CLK ) + USE CLOCK ;
END NETS
END DESIGN
"""


def self_test():
    """Splices and comparisons of broken inputs, each of which must fail, after a good one that must pass."""
    held_moved = "      + ROUTED M2 ( 1000 2100 ) ( 3000 * )\n"
    splice_cases = [
        ("good splice", PATCHED, SCRATCH, "changed\n", None),
        ("net missing from the patched DEF", PATCHED, SCRATCH, "changed\nother\n", "other is not in"),
        ("net missing from the scratch DEF", PATCHED, SCRATCH.replace("    - clock ( u6 Y ) ( u7 CLK ) + USE CLOCK ;\n", "")
         .replace("NETS 3 ;", "NETS 2 ;"), "changed\nclock\n", "clock is not in"),
        ("connections differ", PATCHED, SCRATCH.replace("( u5 B )", "( u8 B )"), "changed\n", "connects other pins"),
        ("no routing in the scratch DEF", PATCHED, SCRATCH, "changed\nclock\n", "clock has no routing"),
        ("rule differs", PATCHED, SCRATCH.replace("( u5 B ) + USE SIGNAL", "( u5 B ) + USE SIGNAL + NONDEFAULTRULE WIDE"),
         "changed\n", "NONDEFAULTRULE WIDE"),
        ("unparsed line in NETS", PATCHED.replace("END NETS", "    garbage\nEND NETS"), SCRATCH, "changed\n", "unparsed line"),
        ("NETS count off", PATCHED.replace("NETS 3 ;", "NETS 4 ;"), SCRATCH, "changed\n", "declares 4"),
        ("no END NETS", PATCHED.split("END NETS")[0], SCRATCH, "changed\n", "no END NETS"),
        ("via defined otherwise", PATCHED, SCRATCH.replace("NEW M1 ( 4000 5000 ) VIA12", "NEW M1 ( 4000 5000 ) via_strap")
         .replace("( 50 9 ) ;", "( 60 9 ) ;"), "changed\n", "via via_strap"),
        ("empty list", PATCHED, SCRATCH, "\n", "no net listed"),
    ]
    passed = 0
    total = 0
    with tempfile.TemporaryDirectory() as folder:
        scratch_folder = Path(folder)
        for label, patched_text, scratch_text, listing, expected in splice_cases:
            paths = [scratch_folder / name for name in ("patched.def", "scratch.def", "nets.txt", "routed.def")]
            for path, text in zip(paths, (patched_text, scratch_text, listing)):
                path.write_text(text)
            paths[3].unlink(missing_ok=True)
            try:
                with contextlib.redirect_stdout(io.StringIO()):
                    splice(*paths)
                message = None
            except DefError as error:
                message = str(error)
            if expected is None:
                ok = message is None and kept_apart(patched_text, paths[3].read_text())
            else:
                ok = message is not None and expected in message and not paths[3].exists()
            print(f"{'PASS' if ok else 'FAIL'} splice, {label}: {message or 'spliced'}")
            passed += ok
            total += 1

        routed = scratch_folder / "good.def"
        paths = [scratch_folder / name for name in ("patched.def", "scratch.def", "nets.txt")]
        for path, text in zip(paths, (PATCHED, SCRATCH, "changed\n")):
            path.write_text(text)
        with contextlib.redirect_stdout(io.StringIO()):
            splice(*paths, routed)
        good = routed.read_text()
        compare_cases = [
            ("identical outside the list", good, "changed\n", 0),
            ("held net moved", good.replace("      + ROUTED M2 ( 1000 2000 ) ( 3000 * )\n", held_moved), "changed\n", 1),
            ("held net gone", good
             .replace("    - clock ( u6 Y ) ( u7 CLK ) + USE CLOCK\n      + ROUTED M3 ( 500 500 ) ( * 900 ) ;\n", "")
             .replace("NETS 3 ;", "NETS 2 ;"), "changed\n", 1),
            ("held net's wires reordered", good.replace("      + ROUTED M2 ( 1000 2000 ) ( 3000 * )\n      NEW M1 ( 1000 2000 ) VIA12 ;",
                                                       "      + ROUTED M1 ( 1000 2000 ) VIA12\n      NEW M2 ( 3000 2000 ) ( 1000 * ) ;"),
             "changed\n", 0),
            ("power net changed", good.replace("( 10000 0 ) ;", "( 12000 0 ) ;"), "changed\n", 1),
            ("listed net left open", PATCHED, "changed\n", 1),
        ]
        start = scratch_folder / "start.def"
        start.write_text(PATCHED.replace("    - changed ( u3 Y ) ( u4 A )\n      ( u5 B ) + USE SIGNAL ;\n",
                                         "    - changed ( u3 Y ) ( u4 A ) ( u5 B ) + USE SIGNAL\n"
                                         "      + ROUTED M2 ( 4000 5000 ) ( 4600 * ) ;\n"))
        for label, eco_text, listing, expected in compare_cases:
            eco = scratch_folder / "eco.def"
            eco.write_text(eco_text)
            paths[2].write_text(listing)
            output = io.StringIO()
            try:
                with contextlib.redirect_stdout(output):
                    result = compare(start, eco, paths[2])
            except DefError as error:
                output.write(f"FAIL {error}\n")
                result = 1
            verdict = output.getvalue().splitlines()[-1] if result == 0 else next(
                line for line in output.getvalue().splitlines() if line.startswith("FAIL"))
            ok = result == expected
            print(f"{'PASS' if ok else 'FAIL'} compare, {label}: {verdict[5:]}")
            passed += ok
            total += 1
    print(f"{passed} passed, {total - passed} failed")
    return 0 if passed == total else 1


def kept_apart(patched_text, routed_text):
    """The routed copy differs from the patched DEF in the listed net's entry alone."""
    before = patched_text.splitlines(keepends=True)
    after = routed_text.splitlines(keepends=True)
    head = before.index("    - changed ( u3 Y ) ( u4 A )\n")
    return before[:head] == after[:head] and before[head + 2:] == after[head + 5:] and "VIA23" in after[head + 3]


# WIRING AS DATABASE CALLS
# The routed database of the ECO is its patched database with the new
# wiring of the listed nets encoded into it, so that everything else in it
# (the order of its objects, attributes that a DEF does not carry) stays.
def wire_script(scratch_path, nets_path, out_path):
    names = read_net_list(nets_path)
    lines = read_lines(scratch_path)
    entries = section(lines, "NETS", scratch_path)
    out = ["# generated by scripts/def_splice.py from the scratch route; do not edit", "set eco_wires {"]
    for name in names:
        if name not in entries:
            raise DefError(f"listed net {name} is not in {scratch_path}")
        net = Net(entries[name][2], f"{scratch_path}: net {name}")
        if any(not attribute.startswith("USE ") for attribute in net.attributes):
            raise DefError(f"{scratch_path}: net {name} has {net.attributes}, which the script does not write")
        paths = []
        for option in net.routing:
            if option[0] != "ROUTED":
                raise DefError(f"{scratch_path}: net {name} is {option[0]}, not ROUTED")
            path = []
            for token in option[1:] + ["NEW"]:
                if token != "NEW":
                    path.append(token)
                    continue
                if path:
                    paths.append(encoder_path(path, f"{scratch_path}: net {name}"))
                path = []
        if not paths:
            raise DefError(f"{scratch_path}: listed net {name} has no routing")
        out.append(f"    {{{{{name}}} {{{' '.join(paths)}}}}}")
    out.append("}")
    Path(out_path).write_text("\n".join(out) + "\n")
    print(f"{out_path}: wiring of {len(names)} nets")
    return 0


def encoder_path(path, where):
    """One path as {layer {items}}: points {p x y [ext]}, vias {v name} and patches {r dx1 dy1 dx2 dy2}."""
    layer = path[0]
    items = []
    point = None
    position = 1
    while position < len(path):
        token = path[position]
        if token == "(":
            close = index_of(path, ")", position, where)
            values = path[position + 1:close]
            position = close + 1
            try:
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                extension = [int(values[2])] if len(values) > 2 else []
            except (TypeError, ValueError, IndexError):
                raise DefError(f"{where}: unparsed point ( {' '.join(values)} )")
            point = (x, y)
            items.append("{" + " ".join(str(value) for value in ["p", x, y] + extension) + "}")
        elif token == "RECT":
            close = index_of(path, ")", position, where)
            try:
                values = [int(value) for value in path[position + 2:close]]
            except ValueError:
                raise DefError(f"{where}: unparsed RECT")
            if point is None or len(values) != 4:
                raise DefError(f"{where}: RECT without a point or with {len(values)} values")
            items.append("{r " + " ".join(str(value) for value in values) + "}")
            position = close + 1
        elif token in ("MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE") or token in ORIENTATIONS:
            raise DefError(f"{where}: {token} is not written as database calls")
        else:
            if point is None:
                raise DefError(f"{where}: via {token} before any point")
            items.append(f"{{v {token}}}")
            position += 1
    return f"{{{layer} {{{' '.join(items)}}}}}"


def main():
    parser = argparse.ArgumentParser(description="Splices the wiring of rerouted nets into a patched DEF, "
                                                 "or compares the routing of two DEFs outside those nets.")
    parser.add_argument("--patched", help="DEF whose listed nets have no wiring")
    parser.add_argument("--scratch", help="DEF in which the listed nets are routed")
    parser.add_argument("--nets", help="the listed nets, one name a line")
    parser.add_argument("--out", help="the patched DEF with the new wiring")
    parser.add_argument("--compare", nargs=2, metavar=("START", "ECO"),
                        help="checks that every net outside the list is routed alike in both DEFs")
    parser.add_argument("--tcl", help="writes the listed nets' wiring of the scratch DEF as database calls")
    parser.add_argument("--self-test", action="store_true", help="broken inputs, each of which must fail")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    try:
        if args.compare:
            return compare(*args.compare, args.nets)
        if args.tcl:
            if not (args.scratch and args.nets):
                parser.error("--tcl needs --scratch and --nets")
            return wire_script(args.scratch, args.nets, args.tcl)
        if not (args.patched and args.scratch and args.nets and args.out):
            parser.error("a splice needs --patched, --scratch, --nets and --out")
        splice(args.patched, args.scratch, args.nets, args.out)
    except DefError as error:
        print(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
