# DEF nets and their wiring as shapes

import re


class ParseError(Exception):
    pass


class Technology:
    """Routing layers, their default widths and the vias of a technology LEF."""

    def __init__(self, lef_path):
        self.layer_type = {}
        self.routing_layers = []
        self.width = {}
        self.extension = {}
        self.vias = {}
        layer = None
        via = None
        with open(lef_path) as stream:
            for line in stream:
                words = line.split("#")[0].split()
                if not words:
                    continue
                if words[0] == "LAYER" and via is None and layer is None and len(words) == 2:
                    layer = words[1]
                elif words[0] == "VIA" and layer is None and via is None and len(words) >= 2:
                    via = words[1]
                    self.vias[via] = []
                elif words[0] == "END" and len(words) == 2 and words[1] in (layer, via):
                    layer = None
                    via = None
                elif layer and words[0] == "TYPE":
                    self.layer_type[layer] = words[1]
                    if words[1] == "ROUTING":
                        self.routing_layers.append(layer)
                elif layer and words[0] == "WIDTH" and layer not in self.width:
                    self.width[layer] = float(words[1])
                elif layer and words[0] == "WIREEXTENSION":
                    self.extension[layer] = float(words[1])
                elif via and words[0] == "LAYER":
                    self.vias[via].append(words[1])


def statements(tokens, start_index=0):
    """Split the tokens of a section into its '- NAME ... ;' statements, as (first, last) indices."""
    result = []
    index = start_index
    while index < len(tokens):
        if tokens[index] != "-":
            raise ParseError(f"expected '-' at a statement's start, found '{tokens[index]}'")
        end = index
        while end < len(tokens) and tokens[end] != ";":
            end += 1
        if end == len(tokens):
            raise ParseError(f"statement {tokens[index + 1]} has no ';'")
        result.append((index, end))
        index = end + 1
    return result


class Section:
    """One section of a DEF file, such as NETS, with the text span of each statement."""

    def __init__(self, text, name):
        match = re.search(rf"^{name} (\d+) ;[ \t]*\n(.*?)^END {name}\b", text, re.M | re.S)
        if not match:
            raise ParseError(f"no {name} section")
        self.name = name
        self.count = int(match.group(1))
        self.span = match.span()
        self.body_start = match.start(2)
        self.body_end = match.end(2)
        body = match.group(2)
        spans = [(m.start(), m.end(), m.group()) for m in re.finditer(r"\S+", body)]
        tokens = [token for _, _, token in spans]
        self.entries = []
        for first, last in statements(tokens):
            # Each statement keeps its own text, from its line's start to the end of its ';' line
            begin = body.rfind("\n", 0, spans[first][0]) + 1
            finish = body.find("\n", spans[last][1])
            finish = len(body) if finish < 0 else finish + 1
            self.entries.append({
                "name": tokens[first + 1],
                "tokens": tokens[first:last + 1],
                "text": body[begin:finish],
            })
        if len(self.entries) != self.count:
            raise ParseError(f"{name} says {self.count} statements and holds {len(self.entries)}")

    def by_name(self):
        names = {}
        for entry in self.entries:
            if entry["name"] in names:
                raise ParseError(f"{self.name} holds {entry['name']} twice")
            names[entry["name"]] = entry
        return names


def def_units(text):
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        raise ParseError("no UNITS DISTANCE MICRONS line")
    return int(match.group(1))


def def_vias(text):
    """{name: [layers]} of the DEF's own VIAS section."""
    if not re.search(r"^VIAS \d+ ;", text, re.M):
        return {}
    vias = {}
    for entry in Section(text, "VIAS").entries:
        tokens = entry["tokens"]
        if "LAYERS" in tokens:
            at = tokens.index("LAYERS")
            vias[entry["name"]] = tokens[at + 1:at + 4]
        else:
            vias[entry["name"]] = [tokens[i + 1] for i, token in enumerate(tokens) if token in ("RECT", "POLYGON")]
        if not vias[entry["name"]]:
            raise ParseError(f"via {entry['name']} names no layer")
    return vias


def def_rule_widths(text, units):
    """{rule: {layer: width}} of the DEF's NONDEFAULTRULES section, in DEF units."""
    if not re.search(r"^NONDEFAULTRULES \d+ ;", text, re.M):
        return {}
    rules = {}
    for entry in Section(text, "NONDEFAULTRULES").entries:
        tokens = entry["tokens"]
        widths = {}
        for index, token in enumerate(tokens):
            if token == "LAYER" and index + 3 < len(tokens) and tokens[index + 2] == "WIDTH":
                widths[tokens[index + 1]] = int(tokens[index + 3])
        rules[entry["name"]] = widths
    return rules


class Net:
    """One statement of the NETS section: its connections, other attributes and wiring."""

    WIRE_STATUS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
    KEPT = ("USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE")

    def __init__(self, tokens):
        self.tokens = tokens
        self.name = tokens[1]
        self.connections = []
        self.attributes = []
        self.wiring = []
        self.rule = None
        index = 2
        while tokens[index] == "(":
            close = tokens.index(")", index)
            inner = tokens[index + 1:close]
            if len(inner) == 4 and inner[2:] == ["+", "SYNTHESIZED"]:
                inner = inner[:2]
            if len(inner) != 2:
                raise ParseError(f"net {self.name}: connection '{' '.join(tokens[index:close + 1])}' not understood")
            self.connections.append(tuple(inner))
            index = close + 1
        while tokens[index] != ";":
            if tokens[index] != "+":
                raise ParseError(f"net {self.name}: '{tokens[index]}' where '+' was expected")
            keyword = tokens[index + 1]
            end = index + 2
            while tokens[end] not in ("+", ";"):
                end += 1
            if keyword in self.WIRE_STATUS:
                self.wiring.append((keyword, split_paths(self.name, tokens[index + 2:end])))
            elif keyword in self.KEPT and end == index + 3:
                self.attributes.append((keyword, tokens[index + 2]))
                if keyword == "NONDEFAULTRULE":
                    self.rule = tokens[index + 2]
            else:
                raise ParseError(f"net {self.name}: '+ {' '.join(tokens[index + 1:end])}' not understood")
            index = end

    def header(self):
        """The statement without wiring, as DEF lines."""
        lines = [f"    - {self.name}"]
        for instance, pin in self.connections:
            lines.append(f"      ( {instance} {pin} )")
        for keyword, value in self.attributes:
            lines.append(f"      + {keyword} {value}")
        return lines


def split_paths(net, tokens):
    paths = []
    current = []
    for token in tokens:
        if token == "NEW":
            if not current:
                raise ParseError(f"net {net}: empty path before NEW")
            paths.append(current)
            current = []
        else:
            current.append(token)
    if current:
        paths.append(current)
    return paths


class Geometry:
    """Shapes of regular wiring: segments at their width with their end extensions, patches and vias."""

    def __init__(self, technology, text):
        self.technology = technology
        self.units = def_units(text)
        self.vias = {name: list(layers) for name, layers in technology.vias.items()}
        self.vias.update(def_vias(text))
        self.rules = def_rule_widths(text, self.units)

    def width(self, layer, rule):
        if rule is not None and rule not in self.rules:
            raise ParseError(f"non-default rule {rule} is not in the DEF")
        if rule is not None and layer in self.rules[rule]:
            width = self.rules[rule][layer]
        elif layer in self.technology.width:
            width = round(self.technology.width[layer] * self.units)
        else:
            raise ParseError(f"layer {layer} has no width in the technology LEF")
        # A segment's edges lie half a width from its centre line, which must be a whole unit
        if width % 2:
            raise ParseError(f"layer {layer}: width {width} has no whole half")
        return width

    def extension(self, layer, width):
        if layer in self.technology.extension:
            return round(self.technology.extension[layer] * self.units)
        return width // 2

    def shapes(self, net):
        """Rectangles (layer, x0, y0, x1, y1) and vias (layer, via, x, y) of a net's wiring."""
        rects = []
        vias = []
        for _, paths in net.wiring:
            for path in paths:
                self.path_shapes(net, path, rects, vias)
        return rects, vias

    def path_shapes(self, net, path, rects, vias):
        layer = path[0]
        if layer not in self.technology.routing_layers:
            raise ParseError(f"net {net.name}: path on '{layer}', not a routing layer")
        width = self.width(layer, net.rule)
        last = None
        index = 1
        while index < len(path):
            token = path[index]
            if token == "(":
                close = path.index(")", index)
                values = path[index + 1:close]
                if len(values) not in (2, 3):
                    raise ParseError(f"net {net.name}: point '{' '.join(path[index:close + 1])}' not understood")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) == 3 else None
                point = (x, y, extension)
                if last is not None and last[3] == layer:
                    rects.append(self.segment(net, layer, width, last, point))
                last = (x, y, extension, layer)
                index = close + 1
            elif token == "RECT":
                if last is None or path[index + 1] != "(" or path[index + 6] != ")":
                    raise ParseError(f"net {net.name}: RECT not understood")
                dx0, dy0, dx1, dy1 = (int(value) for value in path[index + 2:index + 6])
                rects.append((layer, last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1))
                index += 7
            elif token in self.vias:
                if last is None:
                    raise ParseError(f"net {net.name}: via {token} before any point")
                routing = [name for name in self.vias[token] if name in self.technology.routing_layers]
                if layer not in routing or len(routing) != 2:
                    raise ParseError(f"net {net.name}: via {token} does not join {layer}")
                vias.append((layer, token, last[0], last[1]))
                layer = routing[1] if routing[0] == layer else routing[0]
                width = self.width(layer, net.rule)
                last = (last[0], last[1], None, layer)
                index += 1
            else:
                raise ParseError(f"net {net.name}: '{token}' in a path not understood")

    def segment(self, net, layer, width, start, end):
        (x0, y0, extension0, _), (x1, y1, extension1) = start, end
        if x0 != x1 and y0 != y1:
            raise ParseError(f"net {net.name}: diagonal segment on {layer}")
        default = self.extension(layer, width)
        extension0 = default if extension0 is None else extension0
        extension1 = default if extension1 is None else extension1
        half = width // 2
        if (x0, y0) > (x1, y1):
            (x0, y0, extension0), (x1, y1, extension1) = (x1, y1, extension1), (x0, y0, extension0)
        if y0 == y1:
            return (layer, x0 - extension0, y0 - half, x1 + extension1, y0 + half)
        return (layer, x0 - half, y0 - extension0, x0 + half, y1 + extension1)

    def layers(self, net):
        """Every layer that a net's wiring draws on, cuts included."""
        rects, vias = self.shapes(net)
        found = {rect[0] for rect in rects}
        for _, name, _, _ in vias:
            found.update(self.vias[name])
        return found


def read_nets(text):
    section = Section(text, "NETS")
    nets = []
    for entry in section.entries:
        net = Net(entry["tokens"])
        net.text = entry["text"]
        nets.append(net)
    return section, nets
