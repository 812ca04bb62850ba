import bisect
import gzip
import os
import re
from functools import cached_property
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
TECH_LEF = KIT / "lef" / "asap7_tech_1x_201209.lef"
CELL_LEFS = [KIT / "lef" / "asap7sc7p5t_28_L_1x_220121a.lef", KIT / "lef" / "asap7sc7p5t_28_SL_1x_220121a.lef"]


class ViewError(Exception):
    pass


# ROUTED TOP
class Top:
    def __init__(self, folder):
        self.folder = Path(folder).absolute()
        self.netlist = self.folder / "final.v"
        self.layout = self.folder / "final.def"
        self.parasitics = self.folder / "final.spef"
        self.abstract = self.folder / "views" / "fsync_top.lef"

    def model(self, corner):
        return self.folder / "views" / f"fsync_top_{corner}.lib"


def top_option(parser):
    parser.add_argument("--top", type=Top, default=Top(ROOT / "build" / "fsync_top"), metavar="DIR",
                        help="folder of the routed top's final.v, final.def, final.spef and views/ "
                             "(default build/fsync_top)")


def flow_settings(*paths):
    """Plain 'set name value' lines of flow scripts; a later line wins."""
    settings = {}
    pattern = re.compile(r"^set (\w+) (\{[^}]*\}|\S+)\s*$")
    for path in paths:
        for line in (ROOT / path).read_text().splitlines():
            match = pattern.match(line.strip())
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def resolve_grade(text, where):
    """A constraint file's text with the grade's clock period in place of
    $clk_period, which constraints/grade.sdc sets once for every mode."""
    if "$clk_period" not in text:
        return text
    grade = (ROOT / "constraints" / "grade.sdc").read_text()
    found = re.findall(r"^set clk_period ([\d.]+)\s*$", grade, re.M)
    if len(found) != 1:
        raise ViewError(f"{where} reads $clk_period, which constraints/grade.sdc does not set once")
    return text.replace("$clk_period", found[0])


# REPORTS
class Report:
    def __init__(self, verbose=True):
        self.results = []
        self.verbose = verbose

    def check(self, name, ok, detail):
        self.results.append((name, bool(ok), detail))
        if self.verbose:
            print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")

    def note(self, text):
        if self.verbose:
            print(f"NOTE {text}")

    @property
    def failed(self):
        return sum(1 for _, ok, _ in self.results if not ok)

    @property
    def passed(self):
        return sum(1 for _, ok, _ in self.results if ok)

    def failures(self, known=()):
        return [(name, detail) for name, ok, detail in self.results if not ok and name not in known]


class SelfTest:
    """Tally of broken copies, each of which the check must fail."""

    def __init__(self):
        self.caught = 0
        self.missed = 0

    def result(self, kind, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {kind}: {detail}", flush=True)
        if ok:
            self.caught += 1
        else:
            self.missed += 1

    def judge(self, kind, report, known, expect=None):
        """A broken copy is caught only by a failure that the intact input does not show (of the check expect, if
        named)."""
        fresh = [failure for failure in report.failures(known) if expect in (None, failure[0])]
        if report.failed and fresh:
            self.result(kind, True, f"the check fails as it must ({fresh[0][0]}: {fresh[0][1]})")
        elif expect:
            self.result(kind, False, f"{expect} passes a broken copy")
        else:
            self.result(kind, False, "the check passes a broken copy")

    def finish(self):
        print(f"{self.caught} passed, {self.missed} failed")
        return 1 if self.missed or not self.caught else 0


def write_figures(path, figures):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("".join(f"{name} {value}\n" for name, value in figures.items()))


# LEF
LEF_TOKEN = re.compile(r'"[^"]*"|#[^\n]*|;|[^\s;"]+')
LEF_BLOCKS = {"MACRO", "PIN", "OBS", "PORT", "LAYER", "VIA", "VIARULE", "SITE", "UNITS", "PROPERTYDEFINITIONS",
              "NONDEFAULTRULE", "SPACING", "DENSITY", "END"}
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ", "LEQ",
                    "FIXEDMASK"}
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "MUSTJOIN", "PROPERTY", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
                  "GROUNDSENSITIVITY"}


class LefBlock:
    def __init__(self, kind, words, line):
        self.kind = kind
        self.name = words[1] if len(words) > 1 else None
        self.line = line
        self.end_line = None
        self.statements = []
        self.blocks = []


def lef_statements(path, text):
    """(line, words, header) of each statement. A block's header and END end at their line, the rest at ';'."""
    tokens = []
    line = 1
    position = 0
    for match in LEF_TOKEN.finditer(text):
        line += text.count("\n", position, match.start())
        position = match.start()
        if not match.group().startswith("#"):
            tokens.append((line, match.group()))
    statements = []
    index = 0
    while index < len(tokens):
        line, word = tokens[index]
        end = index
        while end < len(tokens) and tokens[end][1] != ";" and (tokens[end][0] == line or word not in LEF_BLOCKS):
            end += 1
        words = [token for _, token in tokens[index:end]]
        if end < len(tokens) and tokens[end][1] == ";":
            statements.append((line, words, False))
            index = end + 1
        elif word in LEF_BLOCKS:
            statements.append((line, words, True))
            index = end
        else:
            raise ViewError(f"{path}:{line}: '{' '.join(words[:8])}' does not end")
    return statements


def lef_tree(path, statements):
    root = LefBlock("LIBRARY", ["LIBRARY"], 0)
    stack = [root]
    for line, words, header in statements:
        if header and words[0] == "END":
            block = stack[-1]
            closes_block = words[1:] == ([] if block.kind in ("PORT", "OBS") else [block.name or block.kind])
            if len(stack) > 1 and closes_block:
                block.end_line = line
                stack.pop()
            elif not (len(stack) == 1 and words == ["END", "LIBRARY"]):
                raise ViewError(f"{path}:{line}: '{' '.join(words)}' closes no open {block.kind}")
        elif header:
            block = LefBlock(words[0], words, line)
            stack[-1].blocks.append(block)
            stack.append(block)
        else:
            stack[-1].statements.append((line, words))
    if len(stack) > 1:
        raise ViewError(f"{path}: {stack[-1].kind} {stack[-1].name} from line {stack[-1].line} is not closed")
    return root


def lef_numbers(path, line, words):
    try:
        return tuple(float(word) for word in words)
    except ValueError:
        raise ViewError(f"{path}:{line}: '{' '.join(words)}' are not numbers")


def lef_geometry(path, block):
    """Rectangles of a PORT, OBS or VIA block: [(layer, design rule width or None, rect)]."""
    shapes = []
    layer = rule_width = None
    for line, words in block.statements:
        if words[0] == "LAYER" and (len(words) == 2 or (len(words) == 4 and words[2] == "DESIGNRULEWIDTH")):
            layer = words[1]
            rule_width = lef_numbers(path, line, words[3:])[0] if len(words) == 4 else None
        elif words[0] == "RECT" and len(words) == 5 and layer:
            shapes.append((layer, rule_width, lef_numbers(path, line, words[1:])))
        elif (block.kind == "PORT" and words[0] == "CLASS") or (block.kind == "VIA" and words[0] == "RESISTANCE"):
            continue
        else:
            raise ViewError(f"{path}:{line}: '{' '.join(words[:8])}' is not read")
    return shapes


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []


class Macro:
    def __init__(self, name):
        self.name = name
        self.macro_class = []
        self.size = None
        self.pins = {}
        self.obstructions = []
        self.obstruction_lines = []


class Layer:
    def __init__(self, name):
        self.name = name
        self.type = None
        self.direction = None
        self.width = None
        self.spacing = None
        self.run_lengths = []
        self.rows = []

    def spacing_for(self, width, run_length):
        """Least spacing to a shape of this width over this parallel run, by the spacing table."""
        if not self.rows:
            return self.spacing
        row = [values for threshold, values in self.rows if width >= threshold - 1e-9][-1]
        column = max(index for index, threshold in enumerate(self.run_lengths) if run_length > threshold or index == 0)
        return row[column]


class Lef:
    def __init__(self, path):
        self.path = Path(path)
        if not self.path.is_file():
            raise ViewError(f"{self.path} does not exist")
        text = self.path.read_text()
        self.lines = text.splitlines()
        self.macros = {}
        self.layers = {}
        self.vias = {}
        for block in lef_tree(self.path, lef_statements(self.path, text)).blocks:
            if block.kind == "MACRO":
                self.macros[block.name] = self.read_macro(block)
            elif block.kind == "LAYER":
                self.layers[block.name] = self.read_layer(block)
            elif block.kind == "VIA":
                self.vias[block.name] = [(layer, rect) for layer, _, rect in lef_geometry(self.path, block)]

    def read_macro(self, block):
        macro = Macro(block.name)
        for line, words in block.statements:
            if words[0] == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise ViewError(f"{self.path}:{line}: '{' '.join(words)}'")
                macro.size = lef_numbers(self.path, line, [words[1], words[3]])
            elif words[0] == "CLASS":
                macro.macro_class = words[1:]
            elif words[0] not in MACRO_STATEMENTS:
                raise ViewError(f"{self.path}:{line}: '{' '.join(words[:8])}' is not read")
        for child in block.blocks:
            if child.kind == "PIN":
                if child.name in macro.pins:
                    raise ViewError(f"{self.path}:{child.line}: pin {child.name} stands twice")
                macro.pins[child.name] = self.read_pin(child)
            elif child.kind == "OBS":
                macro.obstructions += lef_geometry(self.path, child)
                layers = [(line, words[1]) for line, words in child.statements if words[0] == "LAYER"]
                ends = [line for line, _ in layers[1:]] + [child.end_line]
                macro.obstruction_lines += [(layer, first - 1, end - 2) for (first, layer), end in zip(layers, ends)]
            else:
                raise ViewError(f"{self.path}:{child.line}: {child.kind} in macro {macro.name} is not read")
        return macro

    def read_pin(self, block):
        pin = Pin(block.name)
        for line, words in block.statements:
            if words[0] == "DIRECTION":
                pin.direction = words[1]
            elif words[0] == "USE":
                pin.use = words[1]
            elif words[0] not in PIN_STATEMENTS and not words[0].startswith("ANTENNA"):
                raise ViewError(f"{self.path}:{line}: '{' '.join(words[:8])}' is not read")
        for child in block.blocks:
            if child.kind != "PORT":
                raise ViewError(f"{self.path}:{child.line}: {child.kind} in pin {pin.name} is not read")
            pin.shapes += [(layer, rect) for layer, _, rect in lef_geometry(self.path, child)]
        return pin

    def read_layer(self, block):
        layer = Layer(block.name)
        for line, words in block.statements:
            if words[0] == "TYPE":
                layer.type = words[1]
            elif words[0] == "DIRECTION":
                layer.direction = words[1]
            elif words[0] == "WIDTH" and len(words) == 2 and layer.width is None:
                layer.width = lef_numbers(self.path, line, words[1:])[0]
            elif words[0] == "SPACING" and len(words) == 2 and layer.spacing is None:
                layer.spacing = lef_numbers(self.path, line, words[1:])[0]
            elif words[:2] == ["SPACINGTABLE", "PARALLELRUNLENGTH"] and not layer.rows:
                first = words.index("WIDTH")
                layer.run_lengths = list(lef_numbers(self.path, line, words[2:first]))
                for chunk in " ".join(words[first:]).split("WIDTH")[1:]:
                    values = lef_numbers(self.path, line, chunk.split())
                    if len(values) != len(layer.run_lengths) + 1:
                        raise ViewError(f"{self.path}:{line}: the spacing table of {layer.name} has a short row")
                    layer.rows.append((values[0], list(values[1:])))
        if layer.type == "ROUTING":
            if layer.width is None:
                raise ViewError(f"{self.path}: the technology gives {layer.name} no width")
            if layer.spacing is None and not layer.rows:
                raise ViewError(f"{self.path}: the technology gives {layer.name} no spacing")
            if layer.spacing is None:
                layer.spacing = layer.rows[0][1][0]
        return layer


def lef_macros(paths):
    """Macros of several LEF files; a later file wins."""
    macros = {}
    for path in paths:
        macros.update(Lef(path).macros)
    return macros


# DEF
PLACEMENTS = ("PLACED", "FIXED", "FIRM", "COVER")


class Component:
    def __init__(self, name, master, status, origin, orient):
        self.name = name
        self.master = master
        self.status = status
        self.origin = origin
        self.orient = orient


class DefPin:
    def __init__(self, name):
        self.name = name
        self.special = False
        self.direction = None
        self.use = "SIGNAL"
        self.ports = []

    @property
    def layers(self):
        return [layer for shapes, _ in self.ports for layer, _ in shapes]

    @property
    def placement(self):
        return next((placement for _, placement in self.ports if placement), None)

    @property
    def shape(self):
        return next((shapes[0] for shapes, _ in self.ports if shapes), None)


def def_point(words, index, path, what):
    """The point '( x y )' at index, in database units."""
    if words[index] != "(" or words[index + 3] != ")":
        raise ViewError(f"{path}: {what} has '{' '.join(words[index:index + 4])}' where a point belongs")
    return int(words[index + 1]), int(words[index + 2])


class Def:
    def __init__(self, path):
        self.path = Path(path)
        if not self.path.is_file():
            raise ViewError(f"{self.path} does not exist")
        self.text = self.path.read_text()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", self.text, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", self.text, re.M)
        if not units or not die:
            raise ViewError(f"{self.path} has no units or die area")
        self.units = float(units.group(1))
        self.die = tuple(int(value) / self.units for value in die.groups())
        self.sections = {}
        self.routes = {}

    def microns(self, point):
        return tuple(value / self.units for value in point)

    def section(self, name):
        if name not in self.sections:
            start = re.search(rf"^{name} \d+ ;\n", self.text, re.M)
            end = self.text.find(f"\nEND {name}\n", start.end() - 1) if start else -1
            self.sections[name] = "\n" + self.text[start.end():end + 1] if end >= 0 else ""
        return self.sections[name]

    def statements(self, name):
        for chunk in self.section(name).split(";"):
            words = chunk.split()
            if not words:
                continue
            if words[0] != "-" or len(words) < 2:
                raise ViewError(f"{self.path}: {name} holds '{' '.join(words[:8])}'")
            yield words

    @cached_property
    def components(self):
        return {words[1]: self.read_component(words) for words in self.statements("COMPONENTS")}

    def component(self, name):
        """One component, without reading the others."""
        match = re.search(rf"^\s*- {re.escape(name)} [^;]*;", self.section("COMPONENTS"), re.M)
        return self.read_component(match.group(0).rstrip(";").split()) if match else None

    def read_component(self, words):
        for index in range(3, len(words) - 1):
            if words[index] in PLACEMENTS and words[index - 1] == "+":
                origin = def_point(words, index + 1, self.path, f"component {words[1]}")
                return Component(words[1], words[2], words[index], origin, words[index + 5])
        return Component(words[1], words[2], "UNPLACED", None, None)

    def location(self, component):
        return self.microns(component.origin) if component.origin else None

    @cached_property
    def pins(self):
        found = {}
        for words in self.statements("PINS"):
            pin = DefPin(words[1])
            shapes, placement = [], None
            index = 2
            while index < len(words):
                if words[index] != "+":
                    raise ViewError(f"{self.path}: pin {pin.name} has '{' '.join(words[index:index + 4])}'")
                key = words[index + 1]
                if key == "SPECIAL":
                    pin.special = True
                    index += 2
                elif key == "PORT":
                    if shapes or placement:
                        pin.ports.append((shapes, placement))
                    shapes, placement = [], None
                    index += 2
                elif key in ("NET", "DIRECTION", "USE"):
                    if key == "DIRECTION":
                        pin.direction = words[index + 2]
                    elif key == "USE":
                        pin.use = words[index + 2]
                    index += 3
                elif key == "LAYER":
                    low = def_point(words, index + 3, self.path, f"pin {pin.name}")
                    high = def_point(words, index + 7, self.path, f"pin {pin.name}")
                    shapes.append((words[index + 2], low + high))
                    index += 11
                elif key in PLACEMENTS:
                    placement = def_point(words, index + 2, self.path, f"pin {pin.name}") + (words[index + 6],)
                    index += 7
                else:
                    raise ViewError(f"{self.path}: pin {pin.name} has + {key}, which is not read")
            if shapes or placement:
                pin.ports.append((shapes, placement))
            found[pin.name] = pin
        return found

    @cached_property
    def tracks(self):
        """{(layer, axis): [(start, count, step)]} in database units."""
        found = {}
        for line in re.findall(r"^TRACKS .*$", self.text, re.M):
            match = re.fullmatch(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\w+) ;", line.strip())
            if not match:
                raise ViewError(f"{self.path}: '{line.strip()}' is not read")
            axis, start, count, step, layer = match.groups()
            found.setdefault((layer, axis), []).append((int(start), int(count), int(step)))
        return found

    @cached_property
    def rows(self):
        """Placement rows [(x, y, orient, x_end)] in database units."""
        found = []
        for line in re.findall(r"^ROW .*$", self.text, re.M):
            match = re.fullmatch(r"ROW \S+ \S+ (-?\d+) (-?\d+) (\w+) DO (\d+) BY 1 STEP (\d+) \d+ ;", line.strip())
            if not match:
                raise ViewError(f"{self.path}: '{line.strip()}' is not read")
            x, y, orient, sites, step = match.groups()
            found.append((int(x), int(y), orient, int(x) + int(sites) * int(step)))
        return found

    @cached_property
    def blockages(self):
        """Routing blockages [(layer, rect)] and placement blockages [rect], in microns."""
        layers, placement = [], []
        for words in self.statements("BLOCKAGES"):
            if words[1] not in ("LAYER", "PLACEMENT") or "POLYGON" in words or "RECT" not in words:
                raise ViewError(f"{self.path}: blockage '{' '.join(words[:8])}' is not read")
            for index in [index for index, word in enumerate(words) if word == "RECT"]:
                low = def_point(words, index + 1, self.path, "a blockage")
                high = def_point(words, index + 5, self.path, "a blockage")
                rect = self.microns(low + high)
                if words[1] == "LAYER":
                    layers.append((words[2], rect))
                else:
                    placement.append(rect)
        return layers, placement

    @cached_property
    def connections(self):
        """{net: [(instance or PIN, pin)]}, the routing left out."""
        found = {}
        for words in self.statements("NETS"):
            pairs = []
            index = 2
            while index < len(words) and words[index] == "(":
                if words[index + 3] != ")":
                    raise ViewError(f"{self.path}: net {words[1]} has '{' '.join(words[index:index + 4])}'")
                pairs.append((words[index + 1], words[index + 2]))
                index += 4
            found[words[1]] = pairs
        return found

    def route_layers(self, *sections):
        layers = set()
        for name in sections:
            layers.update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (M\d+|Pad) ", self.section(name)))
        return layers

    # ROUTING SHAPES
    @cached_property
    def vias(self):
        vias = {}
        for words in self.statements("VIAS"):
            words = [word for word in words if word not in ("(", ")")]
            name = words[1]
            shapes = []
            if "VIARULE" in words:
                if any(word in words for word in ("ORIGIN", "OFFSET", "PATTERN")):
                    raise ViewError(f"via {name} has an origin, offset or pattern, which is not read")

                def values(key, count):
                    return [int(value) for value in words[words.index(key) + 1:][:count]]
                cut, spacing, enclosure = values("CUTSIZE", 2), values("CUTSPACING", 2), values("ENCLOSURE", 4)
                rows, columns = values("ROWCOL", 2)
                bottom, _, top = words[words.index("LAYERS") + 1:][:3]
                array_x = columns * cut[0] + (columns - 1) * spacing[0]
                array_y = rows * cut[1] + (rows - 1) * spacing[1]
                for layer, margin_x, margin_y in ((bottom, enclosure[0], enclosure[1]), (top, enclosure[2], enclosure[3])):
                    half_x, half_y = array_x / 2 + margin_x, array_y / 2 + margin_y
                    shapes.append((layer, tuple(value / self.units for value in (-half_x, -half_y, half_x, half_y))))
            else:
                for index in [index for index, word in enumerate(words) if word == "RECT"]:
                    shapes.append((words[index + 1], tuple(int(value) / self.units
                                                           for value in words[index + 2:index + 6])))
                if not shapes:
                    raise ViewError(f"via {name} has no shapes that are read")
            vias[name] = shapes
        return vias

    @cached_property
    def rule_widths(self):
        """Widest non-default wire of each layer, in microns."""
        widths = {}
        for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", self.section("NONDEFAULTRULES")):
            widths[layer] = max(widths.get(layer, 0.0), int(width) / self.units)
        return widths

    def route_shapes(self, name, tech, wanted):
        """Rectangles (um) of the wanted layers in the wiring of NETS or SPECIALNETS: {net: [(layer, rect)]}."""
        key = (name, tuple(sorted(wanted)))
        if key not in self.routes:
            self.routes[key] = self.read_routes(name, tech, wanted)
        return self.routes[key]

    def read_routes(self, name, tech, wanted):
        special = name == "SPECIALNETS"
        found = {}
        net = None
        for line in self.section(name).splitlines():
            stripped = line.strip()
            if stripped.startswith("- "):
                net = stripped.split()[1]
                continue
            match = re.match(r"(?:\+ )?(?:ROUTED|FIXED|COVER|NEW) (\S+)(.*)$", stripped)
            if not match:
                continue
            layer, rest = match.groups()
            words = rest.replace("(", " ( ").replace(")", " ) ").replace(";", " ").split()
            index = 0
            if special:
                width = int(words[0]) / self.units
                index = 1
            elif layer in tech.layers and tech.layers[layer].type == "ROUTING":
                width = max(tech.layers[layer].width, self.rule_widths.get(layer, 0.0))
            else:
                width = 0.0
            last = None
            while index < len(words):
                word = words[index]
                if word == "+":
                    if words[index + 1] not in ("SHAPE", "MASK", "STYLE"):
                        raise ViewError(f"net {net}: + {words[index + 1]} in a wire, which is not read")
                    index += 3
                elif word in ("MASK", "STYLE", "TAPERRULE"):
                    index += 2
                elif word == "TAPER":
                    index += 1
                elif word == "(":
                    close = words.index(")", index)
                    values = words[index + 1:close]
                    x = last[0] if values[0] == "*" else int(values[0]) / self.units
                    y = last[1] if values[1] == "*" else int(values[1]) / self.units
                    extension = int(values[2]) / self.units if len(values) > 2 else (0.0 if special else width / 2)
                    point = (x, y, extension)
                    if last is not None and layer in wanted and width > 0:
                        found.setdefault(net, []).append((layer, wire_rect(last, point, width)))
                    last = point
                    index = close + 1
                elif word == "RECT":
                    if last is None:
                        raise ViewError(f"net {net}: a patch without a point")
                    values = [int(value) / self.units for value in words[index + 2:index + 6]]
                    if layer in wanted:
                        found.setdefault(net, []).append(
                            (layer, (last[0] + values[0], last[1] + values[1], last[0] + values[2], last[1] + values[3])))
                    index += 7
                elif word == "VIRTUAL":
                    values = words[index + 2:index + 4]
                    x = last[0] if values[0] == "*" else int(values[0]) / self.units
                    y = last[1] if values[1] == "*" else int(values[1]) / self.units
                    last = (x, y, 0.0 if special else width / 2)
                    index += 5
                else:
                    shapes = self.vias.get(word) or tech.vias.get(word)
                    if shapes is None:
                        raise ViewError(f"net {net}: via or word {word} is not known")
                    if last is None:
                        raise ViewError(f"net {net}: via {word} without a point")
                    for via_layer, (x0, y0, x1, y1) in shapes:
                        if via_layer in wanted:
                            found.setdefault(net, []).append(
                                (via_layer, (last[0] + x0, last[1] + y0, last[0] + x1, last[1] + y1)))
                    index += 1
        return found


def contains(outer, inner, slack):
    """True if the rectangle outer holds inner, give or take the slack."""
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def place_rect(rect, size, origin, orient):
    """A rectangle of a macro's own frame, where the macro stands at origin with orient."""
    width, height = size
    transforms = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (width - x, height - y),
        "W": lambda x, y: (height - y, x), "E": lambda x, y: (y, width - x),
        "FN": lambda x, y: (width - x, y), "FS": lambda x, y: (x, height - y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (height - y, width - x),
    }
    if orient not in transforms:
        raise ViewError(f"unknown orientation {orient}")
    corners = [transforms[orient](rect[0], rect[1]), transforms[orient](rect[2], rect[3])]
    xs = sorted(corner[0] + origin[0] for corner in corners)
    ys = sorted(corner[1] + origin[1] for corner in corners)
    return (xs[0], ys[0], xs[1], ys[1])


def wire_rect(start, end, width):
    (x0, y0, e0), (x1, y1, e1) = start, end
    if x0 == x1 and y0 == y1:
        half = width / 2
        return (x0 - half, y0 - half, x0 + half, y0 + half)
    if x0 == x1:
        low, high = sorted([(y0, e0), (y1, e1)], key=lambda point: point[0])
        return (x0 - width / 2, low[0] - low[1], x0 + width / 2, high[0] + high[1])
    if y0 == y1:
        low, high = sorted([(x0, e0), (x1, e1)], key=lambda point: point[0])
        return (low[0] - low[1], y0 - width / 2, high[0] + high[1], y0 + width / 2)
    raise ViewError(f"a diagonal wire from ({x0}, {y0}) to ({x1}, {y1})")


# LIBERTY
LIBERTY_TOKEN = re.compile(r"""\s*(?:
    (?P<group>[A-Za-z_]\w*)\s*\((?P<args>[^)]*)\)\s*\{ |
    (?P<close>\}) |
    (?P<attribute>[A-Za-z_]\w*)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;\n]*);? |
    (?P<complex>[A-Za-z_]\w*)\s*\((?P<values>(?:"(?:[^"\\]|\\.)*"|[^;"])*?)\)\s*;? |
    (?P<comment>/\*.*?\*/) |
    (?P<skip>\\|;)
    )""", re.S | re.X)
LIBERTY_BRACES = re.compile(r"[{}]")
CELL_START = re.compile(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{")


class LibertyGroup:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def attribute(self, name, default=None):
        return self.attributes.get(name, default)

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def walk(self):
        yield self
        for group in self.groups:
            yield from group.walk()


def liberty_values(text):
    values = []
    for piece in re.findall(r'"(?:[^"\\]|\\.)*"|[^,"]+', text):
        piece = piece.strip().strip("\\").strip()
        if piece:
            values.append(piece[1:-1] if piece.startswith('"') else piece)
    return values


class Liberty:
    """A Liberty file's library group and the cells asked for (all by default). Groups not in keep are skipped."""

    def __init__(self, path, cells=None, keep=None):
        self.path = Path(path)
        if not self.path.is_file():
            raise ViewError(f"{self.path} does not exist")
        with (gzip.open if self.path.suffix == ".gz" else open)(self.path, "rt") as handle:
            text = handle.read()
        self.keep = keep
        self.cells = {}
        self.names = []
        starts = [match for match in CELL_START.finditer(text)
                  if match.start() == 0 or not (text[match.start() - 1].isalnum() or text[match.start() - 1] == "_")]
        root = LibertyGroup("root", [])
        depth = self.parse(text, 0, starts[0].start() if starts else len(text), [root])
        if depth != (2 if starts else 1) or root.groups[0].kind != "library":
            raise ViewError(f"{self.path} has no library group around its cells")
        self.library = root.groups[0]
        for index, match in enumerate(starts):
            if cells is not None and match.group(1) not in cells:
                continue
            last = index + 1 == len(starts)
            holder = LibertyGroup("library", [])
            depth = self.parse(text, match.start(), len(text) if last else starts[index + 1].start(), [holder])
            if depth > (0 if last else 1):
                raise ViewError(f"{self.path}: the text ends inside a group" if last
                                else f"{self.path}: cell {match.group(1)} is not closed where the next one starts")
            if depth < (0 if last else 1):
                raise ViewError(f"{self.path}: a group closes after cell {match.group(1)} that is not open")
            for group in holder.groups:
                if group.kind == "cell":
                    self.names.append(group.args[0])
                    self.cells.setdefault(group.args[0], group)
                else:
                    self.library.groups.append(group)
            self.library.attributes.update(holder.attributes)

    def parse(self, text, start, end, stack):
        """Parses text[start:end] into the open groups; returns how deep the groups stand at the end."""
        position = start
        while position < end:
            match = LIBERTY_TOKEN.match(text, position, end)
            if not match or match.end() == position:
                if text[position:end].strip():
                    raise ViewError(f"{self.path}: unreadable Liberty text near {text[position:position + 60]!r}")
                break
            position = match.end()
            if match.group("group"):
                kind = match.group("group")
                if self.keep is not None and kind not in self.keep:
                    position = self.skip(text, position, end)
                    continue
                group = LibertyGroup(kind, liberty_values(match.group("args")))
                stack[-1].groups.append(group)
                stack.append(group)
            elif match.group("close"):
                stack.pop()
                if not stack:
                    if text[position:end].strip():
                        raise ViewError(f"{self.path}: a group closes that is not open, near "
                                        f"{text[position - 60:position]!r}")
                    return 0
            elif match.group("attribute"):
                stack[-1].attributes[match.group("attribute")] = match.group("value").strip().strip('"')
            elif match.group("complex"):
                stack[-1].attributes[match.group("complex")] = liberty_values(match.group("values"))
        return len(stack)

    def skip(self, text, position, end):
        depth = 1
        for brace in LIBERTY_BRACES.finditer(text, position, end):
            depth += 1 if brace.group() == "{" else -1
            if depth == 0:
                return brace.end()
        raise ViewError(f"{self.path}: a Liberty group is not closed")

    def types(self, cell):
        """Bus types of the library and of the cell."""
        groups = [group for group in self.library.children("type")] + [
            group for group in cell.walk() if group.kind == "type"]
        return {group.args[0]: group for group in groups}

    def pins(self, cell):
        """Every pin of a cell, bus bits included: {name: group}. A bus without pin groups takes its type's range."""
        pins = {}
        for group in cell.groups:
            if group.kind == "pin":
                for name in group.args:
                    pins[name] = group
            elif group.kind == "bus" and group.children("pin"):
                for pin in group.children("pin"):
                    pins[pin.args[0]] = pin
                    if pin.attribute("direction") is None:
                        pin.attributes["direction"] = group.attribute("direction")
            elif group.kind == "bus":
                type_name = group.attribute("bus_type", "")
                bus_type = self.types(cell).get(type_name)
                if bus_type is None:
                    raise ViewError(f"bus {group.args[0]} of {cell.args[0]} has no type {type_name!r}")
                first, last = int(bus_type.attribute("bit_from")), int(bus_type.attribute("bit_to"))
                step = 1 if last >= first else -1
                for bit in range(first, last + step, step):
                    pins[f"{group.args[0]}[{bit}]"] = group
        return pins

    @cached_property
    def templates(self):
        return {template.args[0]: template for template in self.library.children("lu_table_template")}

    def table(self, group, kind):
        tables = group.children(kind)
        if len(tables) != 1:
            raise ViewError(f"a timing group has {len(tables)} {kind} tables")
        return Table(tables[0], self.templates)


def liberty_numbers(values):
    return [float(value) for value in ",".join(values).replace("\\", "").split(",") if value.strip()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0]) if group.args else None
        if group.args and group.args[0] == "scalar":
            template = None
        elif group.args and template is None:
            raise ViewError(f"table template {group.args[0]} is not in the library")
        self.variables = []
        self.indices = []
        for number in (1, 2):
            variable = template.attribute(f"variable_{number}") if template else None
            if variable is None:
                break
            index = group.attribute(f"index_{number}") or template.attribute(f"index_{number}")
            if index is None:
                raise ViewError(f"table of {group.kind} has no index_{number}")
            self.variables.append(variable)
            self.indices.append(liberty_numbers(index))
        self.values = liberty_numbers(group.attribute("values") or [])
        expected = 1
        for index in self.indices:
            expected *= len(index)
        if len(self.values) != expected:
            raise ViewError(f"table of {group.kind} has {len(self.values)} values, its indices ask {expected}")

    def __call__(self, **point):
        if not self.indices:
            return self.values[0]
        coordinates = []
        for variable in self.variables:
            if variable not in point:
                raise ViewError(f"a table asks for {variable}, which is not given")
            coordinates.append(point[variable])
        if len(self.indices) == 1:
            return interpolate(self.indices[0], coordinates[0], lambda i: self.values[i])
        columns = len(self.indices[1])
        return interpolate(self.indices[0], coordinates[0], lambda i: interpolate(
            self.indices[1], coordinates[1], lambda j: self.values[i * columns + j]))


def interpolate(index, value, at):
    """Linear between the two nearest points of an index, and beyond its ends along the last two."""
    if len(index) == 1:
        return at(0)
    upper = min(max(bisect.bisect_right(index, value), 1), len(index) - 1)
    lower = upper - 1
    share = (value - index[lower]) / (index[upper] - index[lower])
    return at(lower) + share * (at(upper) - at(lower))


# BOOLEAN FUNCTIONS
# Liberty binds ! and ' first, then ^, then & * and space, then | and +.
class Expression:
    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'^&*|+()]", text)
        if "".join(self.tokens) != re.sub(r"\s+", "", text):
            raise ViewError(f"function {text!r} has characters that are not Liberty operators")
        self.position = 0
        self.tree = self.either()
        if self.position != len(self.tokens):
            raise ViewError(f"function {text!r} does not parse")

    def names(self):
        return sorted({token for token in self.tokens if re.match(r"[A-Za-z_]", token)})

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def either(self):
        node = self.both()
        while self.peek() in ("|", "+"):
            self.take()
            node = ("or", node, self.both())
        return node

    def both(self):
        node = self.differ()
        while self.peek() not in (None, "|", "+", ")", "^", "'"):
            if self.peek() in ("&", "*"):
                self.take()
            node = ("and", node, self.differ())
        return node

    def differ(self):
        node = self.negation()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.negation())
        return node

    def negation(self):
        if self.peek() == "!":
            self.take()
            return ("not", self.negation())
        node = self.atom()
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def atom(self):
        token = self.take()
        if token == "(":
            node = self.either()
            if self.take() != ")":
                raise ViewError("unbalanced parentheses in a function")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise ViewError(f"unexpected {token!r} in a function")
        return ("var", token)

    def table(self, variables):
        """Truth table over the variables, bit m for the minterm m (variable i is bit i of m)."""
        size = 1 << len(variables)
        full = (1 << size) - 1
        masks = {name: sum(1 << minterm for minterm in range(size) if minterm >> index & 1)
                 for index, name in enumerate(variables)}

        def evaluate(node):
            kind = node[0]
            if kind == "var":
                if node[1] not in masks:
                    raise ViewError(f"function uses {node[1]}, which is not an input")
                return masks[node[1]]
            if kind == "const":
                return full if node[1] else 0
            if kind == "not":
                return full ^ evaluate(node[1])
            left, right = evaluate(node[1]), evaluate(node[2])
            return left & right if kind == "and" else left | right if kind == "or" else left ^ right
        return evaluate(self.tree)


# VERILOG NETLIST
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
VERILOG_CONSTANT = re.compile(r"\d+'[sS]?[bB]([01xXzZ_]+)$")
VERILOG_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}
INSTANCE_STATEMENT = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S++|[A-Za-z_][\w$]*)\s*\((.*)\)\s*", re.S)
SINGLE_CONNECTION = re.compile(r"\s*\.([A-Za-z_][\w$]*)\s*\(\s*(?:(\\\S++|[A-Za-z_][\w$]*)(?:\s*\[\s*(\d+)\s*\])?"
                               r"|(1'[bB][01xXzZ]))?\s*\)\s*(?:,|$)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class NetlistParser:
    """Structural Verilog: declarations, assigns and instances with named connections, bit by bit.

    An instance whose connections are all single bits is read by pattern, and
    every other statement token by token.
    """

    def __init__(self, text, declarations_only=False):
        self.text = text
        self.declarations_only = declarations_only
        self.tokens = []
        self.position = 0

    def load(self, statement):
        self.tokens = VERILOG_TOKEN.findall(statement) + [";"]
        self.position = 0

    def finish(self, statement):
        if self.position != len(self.tokens):
            raise ViewError(f"netlist: unread '{' '.join(self.tokens[self.position:self.position + 6])}' in "
                            f"'{statement.strip()[:80]}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise ViewError(f"netlist ends early, {expected or 'a token'} expected")
        text = self.tokens[self.position]
        self.position += 1
        if expected is not None and text != expected:
            raise ViewError(f"netlist: '{expected}' expected, '{text}' found in "
                            f"'{' '.join(self.tokens[max(self.position - 6, 0):self.position])}'")
        return text

    def number(self):
        text = self.take()
        if not text.isdigit():
            raise ViewError(f"netlist: number expected, '{text}' found")
        return int(text)

    def modules(self):
        modules = {}
        module = None
        statements = self.text.split(";")
        for index, statement in enumerate(statements):
            match = INSTANCE_STATEMENT.fullmatch(statement) if module is not None else None
            if match and match.group(1) not in VERILOG_KEYWORDS and not self.declarations_only:
                cell, name, body = match.groups()
                if not body or body.isspace():
                    module.instances[name] = (cell, {})
                    continue
                if self.fast_instance(module, cell, name, body):
                    continue
            words = statement.split(None, 1)
            if words and words[0] == "endmodule" and module is not None:
                modules[module.name] = module
                module = None
                if self.declarations_only:
                    return modules
                statement = words[1] if len(words) > 1 else ""
                words = statement.split(None, 1)
            if not words:
                if index + 1 == len(statements) and module is not None:
                    raise ViewError("netlist ends early, endmodule expected")
                if index + 1 < len(statements):
                    raise ViewError("netlist: an empty statement")
                continue
            if module is None:
                module = self.header(statement)
            elif self.declarations_only and words[0] not in ("input", "output", "inout", "wire"):
                modules[module.name] = module
                return modules
            else:
                self.statement(module, statement)
        if module is not None:
            raise ViewError("netlist ends early, endmodule expected")
        return modules

    def header(self, statement):
        self.load(statement)
        self.take("module")
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                module.ports.append(self.take())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        self.finish(statement)
        return module

    def statement(self, module, statement):
        self.load(statement)
        word = self.take()
        if word in ("input", "output", "inout", "wire"):
            self.declaration(module, word)
        elif word == "assign":
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            self.take(";")
            if len(left) != len(right):
                raise ViewError(f"netlist: assign of {len(right)} bits to {len(left)} in {module.name}")
            module.assigns.extend(zip(left, right))
        else:
            self.instance(module, word)
        self.finish(statement)

    def fast_instance(self, module, cell, name, body):
        pins = {}
        position = 0
        while position < len(body):
            connection = SINGLE_CONNECTION.match(body, position)
            if not connection:
                return False
            pin, net, bit, constant = connection.group(1, 2, 3, 4)
            if constant:
                pins[pin] = [f"1'b{constant[-1]}"]
            elif bit is not None:
                pins[pin] = [f"{net}[{int(bit)}]"]
            else:
                pins[pin] = module.bits(net) if net else []
            position = connection.end()
        module.instances[name] = (cell, pins)
        return True

    def declaration(self, module, word):
        width = None
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.take()
            if width:
                module.widths[name] = width
            if word != "wire":
                module.directions[name] = word
            if self.take() == ";":
                return

    def instance(self, module, cell):
        name = self.take()
        if name == "#":
            raise ViewError(f"netlist: parameters on an instance of {cell} are not supported")
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances[name] = (cell, pins)

    def expression(self, module):
        word = self.take()
        if word == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        constant = VERILOG_CONSTANT.match(word)
        if constant:
            digits = constant.group(1).replace("_", "")
            width = int(word.split("'")[0])
            return [f"1'b{digit}" for digit in digits.rjust(width, "0")[-width:]]
        if not re.match(r"\\|[A-Za-z_]", word):
            raise ViewError(f"netlist: signal expected, '{word}' found at token {self.position}")
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            low = high
            if self.peek() == ":":
                self.take(":")
                low = self.number()
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{word}[{index}]" for index in range(high, low + step, step)]
        return module.bits(word)


def read_netlist(path, name, text=None, declarations_only=False):
    """One module of a netlist file, or of its text if given."""
    path = Path(path)
    if text is None:
        if not path.is_file():
            raise ViewError(f"{path} does not exist")
        text = path.read_text()
    modules = NetlistParser(text, declarations_only).modules()
    if name not in modules:
        raise ViewError(f"{path} has no module {name}")
    return modules[name]


def port_bits(module):
    """Every port bit of a module, lowest bit first: {name: direction}."""
    ports = {}
    for name, direction in module.directions.items():
        if name in module.widths:
            msb, lsb = module.widths[name]
            for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports
