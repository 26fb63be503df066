#!/usr/bin/env python3
"""Hand-off views against one another"""
import difflib
import functools
import os
import re
import shutil
import subprocess
import sys
import tempfile

USAGE = """Usage: check_views.py [--self-test] [--project DIR] FOLDER

FOLDER holds the views that make handoff writes. DIR is the checkout whose
constraints they came from (default: this script's checkout). With
--self-test, corrupted copies of the views are checked first, and each must
fail."""

TOP = "pmr"
SUPPLY_LAYER = "TopMetal1"
OBSTRUCTION_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}
CHIP_LAYERS = {"TopVia2", "TopMetal2"}
CORNERS = {"slow": (1.08, 125.0), "fast": (1.32, -40.0)}
MODES = ("func", "shift")
SRAMS = ("RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist")
SRAM_PREFIX = "RM_IHPSG13_1P_"
TOOL_TIMEOUT = 600
THREADS = 2
MODEL_TOP = "pmr_model_top"
MODEL_CLOCKS = {"clk_core": 10.0, "clk_cfg": 20.0}

# Ports that need no setup, hold or clock-to-output arc in the functional model, and why
UNCLOCKED = {
    "scan_en": "held at 0 by case analysis",
    "scan_mode": "held at 0 by case analysis",
    "rst_core_n": "asynchronous reset, bounded by set_max_delay with no hold check",
    "rst_cfg_n": "asynchronous reset, bounded by set_max_delay with no hold check",
    "s_axil_awaddr[0]": "byte offset, not decoded",
    "s_axil_awaddr[1]": "byte offset, not decoded",
    "s_axil_araddr[0]": "byte offset, not decoded",
    "s_axil_araddr[1]": "byte offset, not decoded",
    "s_axil_bresp[0]": "constant 0 (OKAY and SLVERR only)",
    "s_axil_rresp[0]": "constant 0 (OKAY and SLVERR only)",
}


class ViewError(Exception):
    pass


def say(line):
    print(f"views: {line}", flush=True)


def read_text(path):
    if not os.path.isfile(path):
        raise ViewError(f"{path} is missing")
    if os.path.getsize(path) == 0:
        raise ViewError(f"{path} is empty")
    with open(path, encoding="utf-8", errors="replace") as file:
        return file.read()


def read_head(path, size=2000):
    if not os.path.isfile(path):
        raise ViewError(f"{path} is missing")
    with open(path, encoding="utf-8", errors="replace") as file:
        head = file.read(size)
    if not head:
        raise ViewError(f"{path} is empty")
    return head


def cached(parse):
    """Parse each file once, however it is named (the self-test links to the views)."""
    parse = functools.lru_cache(maxsize=None)(parse)
    return lambda path: parse(os.path.realpath(path))


def bits(name, width, msb, lsb):
    if width is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# Verilog netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


@cached
def parse_verilog(path):
    """Ports of the top module: {name: (direction, width, msb, lsb)}."""
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    position = 0

    def statement():
        nonlocal position
        try:
            end = tokens.index(";", position)
        except ValueError:
            raise ViewError(f"{path}: statement without ';' at token {position}")
        words = tokens[position:end]
        position = end + 1
        return words

    modules = {}
    while position < len(tokens):
        words = statement()
        if words[:1] != ["module"] or len(words) < 4 or words[2] != "(" or words[-1] != ")":
            raise ViewError(f"{path}: unparsed module header: {' '.join(words[:8])}")
        name = words[1]
        header = [word for word in words[3:-1] if word != ","]
        if any(word in ("input", "output", "inout", "[") for word in header):
            raise ViewError(f"{path}: module {name} has a port list this check does not read")
        declared = {}
        while True:
            if position >= len(tokens):
                raise ViewError(f"{path}: module {name} has no endmodule")
            if tokens[position] == "endmodule":
                position += 1
                break
            words = statement()
            kind = words[0]
            if kind in ("input", "output", "inout", "wire"):
                rest = words[1:]
                if rest[:1] == ["wire"]:
                    rest = rest[1:]
                width = msb = lsb = None
                if rest[:1] == ["["]:
                    if len(rest) < 6 or rest[2] != ":" or rest[4] != "]":
                        raise ViewError(f"{path}: unparsed range in {' '.join(words[:8])}")
                    msb, lsb = int(rest[1]), int(rest[3])
                    width = abs(msb - lsb) + 1
                    rest = rest[5:]
                names = rest[0::2]
                if not names or any(separator != "," for separator in rest[1::2]):
                    raise ViewError(f"{path}: unparsed declaration: {' '.join(words[:8])}")
                if kind != "wire":
                    for port in names:
                        declared[port] = (kind, width, msb, lsb)
            elif kind == "assign":
                if "=" not in words:
                    raise ViewError(f"{path}: unparsed assign: {' '.join(words[:8])}")
            elif re.match(r"[A-Za-z_\\]", kind) and len(words) >= 4 and words[2] == "(" and words[-1] == ")":
                depth = 0
                for word in words[2:]:
                    depth += {"(": 1, ")": -1}.get(word, 0)
                    if depth < 0:
                        break
                if depth != 0:
                    raise ViewError(f"{path}: unbalanced instance {words[1]}")
            else:
                raise ViewError(f"{path}: unparsed statement: {' '.join(words[:8])}")
        if set(header) != set(declared):
            missing = sorted(set(header) ^ set(declared))[:5]
            raise ViewError(f"{path}: module {name}: header and declarations differ on {missing}")
        modules[name] = declared
    if TOP not in modules:
        raise ViewError(f"{path} has no module {TOP}")
    if not modules[TOP]:
        raise ViewError(f"{path}: module {TOP} has no ports")
    return modules[TOP]


# LEF abstract

@cached
def parse_lef(path):
    """Macro TOP: size, pins {name: {direction, use, shapes: [layer]}}, obstruction layers."""
    tokens = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        line = line.split("#", 1)[0]
        for word in line.replace(";", " ; ").split():
            tokens.append((word, number))
    position = 0

    def statement():
        nonlocal position
        words = []
        while position < len(tokens):
            word, number = tokens[position]
            position += 1
            if word == ";":
                return words, number
            words.append(word)
        raise ViewError(f"{path}: statement without ';' at the end of the file")

    def unparsed(words, number):
        raise ViewError(f"{path}:{number}: unparsed statement: {' '.join(words[:6])}")

    # Block keywords (MACRO, PIN, PORT, OBS, END) are not ended by ';'
    def peek(offset=0):
        if position + offset >= len(tokens):
            raise ViewError(f"{path}: the file ends inside a block")
        return tokens[position + offset]

    def ahead(offset=0):
        return peek(offset)[0]

    macro = None
    while position < len(tokens):
        word, number = peek()
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            statement()
        elif word == "UNITS":
            position += 1
            while ahead() != "END":
                words, number = statement()
                if words[0] not in ("DATABASE", "TIME", "CAPACITANCE", "RESISTANCE", "POWER", "CURRENT",
                                    "VOLTAGE", "FREQUENCY"):
                    unparsed(words, number)
            if ahead(1) != "UNITS":
                unparsed(["END", ahead(1)], peek()[1])
            position += 2
        elif word == "MACRO":
            name = ahead(1)
            position += 2
            macro_found = {"name": name, "size": None, "origin": (0.0, 0.0), "pins": {}, "obstructions": {}}
            while True:
                word, number = peek()
                if word == "END":
                    if ahead(1) != name:
                        unparsed(["END", ahead(1)], number)
                    position += 2
                    break
                if word == "PIN":
                    pin_name = ahead(1)
                    position += 2
                    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                    while True:
                        word, number = peek()
                        if word == "END":
                            if ahead(1) != pin_name:
                                unparsed(["END", ahead(1)], number)
                            position += 2
                            break
                        if word == "PORT":
                            position += 1
                            layer = None
                            while ahead() != "END":
                                words, number = statement()
                                if words[0] == "LAYER" and len(words) >= 2:
                                    layer = words[1]
                                elif words[0] in ("RECT", "POLYGON") and layer:
                                    pin["shapes"].append(layer)
                                elif words[0] != "CLASS":
                                    unparsed(words, number)
                            position += 1
                            continue
                        words, number = statement()
                        if words[0] == "DIRECTION" and len(words) == 2:
                            pin["direction"] = words[1].lower()
                        elif words[0] == "USE" and len(words) == 2:
                            pin["use"] = words[1]
                        elif words[0] in ("SHAPE", "TAPERRULE", "MUSTJOIN") or words[0].startswith("ANTENNA"):
                            pass
                        else:
                            unparsed(words, number)
                    macro_found["pins"][pin_name] = pin
                elif word == "OBS":
                    position += 1
                    layer = None
                    while ahead() != "END":
                        words, number = statement()
                        if words[0] == "LAYER" and len(words) >= 2:
                            layer = words[1]
                            macro_found["obstructions"].setdefault(layer, 0)
                        elif words[0] in ("RECT", "POLYGON") and layer:
                            macro_found["obstructions"][layer] += 1
                        else:
                            unparsed(words, number)
                    position += 1
                else:
                    words, number = statement()
                    if words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                        macro_found["size"] = (float(words[1]), float(words[3]))
                    elif words[0] == "ORIGIN" and len(words) == 3:
                        macro_found["origin"] = (float(words[1]), float(words[2]))
                    elif words[0] in ("FOREIGN", "CLASS", "SYMMETRY", "SITE"):
                        pass
                    else:
                        unparsed(words, number)
            if name == TOP:
                macro = macro_found
        elif word == "END" and position + 1 < len(tokens) and ahead(1) == "LIBRARY":
            position += 2
        else:
            words, number = statement()
            unparsed(words, number)
    if macro is None:
        raise ViewError(f"{path} has no macro {TOP}")
    if macro["size"] is None:
        raise ViewError(f"{path}: macro {TOP} has no SIZE")
    if not macro["pins"]:
        raise ViewError(f"{path}: macro {TOP} has no pins")
    if not macro["obstructions"]:
        raise ViewError(f"{path}: macro {TOP} has no obstructions")
    for name, pin in macro["pins"].items():
        if not pin["shapes"]:
            raise ViewError(f"{path}: pin {name} has no shape")
        if pin["direction"] is None:
            raise ViewError(f"{path}: pin {name} has no direction")
    return macro


# Liberty model

class Group:
    def __init__(self, kind, name, line):
        self.kind, self.name, self.line = kind, name, line
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


@cached
def parse_liberty(path):
    """The library group, as a tree of groups and attributes."""
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), read_text(path), flags=re.S)
    text = text.replace("\\\n", " ")
    root = Group("file", "", 0)
    stack = [root]
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        if line == "}":
            if len(stack) == 1:
                raise ViewError(f"{path}:{number}: '}}' closes no group")
            stack.pop()
            continue
        match = re.fullmatch(r"(\w+)\s*\(([^()]*)\)\s*\{", line)
        if match:
            group = Group(match.group(1), match.group(2).strip().strip('"'), number)
            stack[-1].groups.append(group)
            stack.append(group)
            continue
        match = re.fullmatch(r"(\w+)\s*:\s*(\"[^\"]*\"|[^;\"]+?)\s*;?", line)
        if match:
            stack[-1].attributes[match.group(1)] = match.group(2).strip('"')
            continue
        match = re.fullmatch(r"(\w+)\s*\((.*)\)\s*;", line)
        if match:
            stack[-1].attributes.setdefault(match.group(1), match.group(2))
            continue
        raise ViewError(f"{path}:{number}: unparsed line: {line[:60]}")
    if len(stack) != 1:
        raise ViewError(f"{path}: group {stack[-1].kind}({stack[-1].name}) of line {stack[-1].line} is not closed")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ViewError(f"{path} holds {len(libraries)} library groups, not one")
    return libraries[0]


def liberty_pins(path):
    """{bit: (direction, [timing groups])}, {bus: (width, msb, lsb)}, {pg_pin: pg_type}, clock pins."""
    library = parse_liberty(path)
    cells = [cell for cell in library.children("cell") if cell.name == TOP]
    if len(cells) != 1:
        raise ViewError(f"{path} has {len(cells)} cells named {TOP}, not one")
    cell = cells[0]
    types = {group.name: group.attributes for group in library.children("type")}
    pins, buses, supplies, clocks = {}, {}, {}, set()

    def add_pin(group, direction, inherited):
        if "direction" in group.attributes:
            direction = group.attributes["direction"]
        if direction is None:
            raise ViewError(f"{path}:{group.line}: pin {group.name} has no direction")
        pins[group.name] = (direction, inherited + group.children("timing"))
        if group.attributes.get("clock") == "true":
            clocks.add(group.name)

    for group in cell.groups:
        if group.kind == "pin":
            add_pin(group, None, [])
        elif group.kind == "pg_pin":
            supplies[group.name] = group.attributes.get("pg_type")
        elif group.kind == "bus":
            bus_type = group.attributes.get("bus_type")
            if bus_type not in types:
                raise ViewError(f"{path}:{group.line}: bus {group.name} has no type group")
            attributes = types[bus_type]
            msb, lsb = int(attributes["bit_from"]), int(attributes["bit_to"])
            buses[group.name] = (abs(msb - lsb) + 1, msb, lsb)
            members = group.children("pin")
            if len(members) != abs(msb - lsb) + 1:
                raise ViewError(f"{path}:{group.line}: bus {group.name} has {len(members)} pins for {abs(msb - lsb) + 1} bits")
            for member in members:
                add_pin(member, group.attributes.get("direction"), group.children("timing"))
    if not pins:
        raise ViewError(f"{path}: cell {TOP} has no pins")
    return library, pins, buses, supplies, clocks


# SDC

# Tcl commands that read another file, and what the sign-off helper defines
FILE_COMMANDS = {"source", "open", "read", "gets", "load", "package", "exec", "include", "auto_load"}
HELPER = re.compile(r"\b(?:at_mean_arrival|mean_clock_arrival)\b|clock_arrival::|/opt/signoff")
COMMAND = re.compile(r"(?:^|[;\[{])\s*([A-Za-z_:][A-Za-z0-9_:]*)(?=\s|$|[\];}])")
REFERENCE = re.compile(r"-reference_pin\s+\[get_pins\s+\{([^}]*)\}\]")


def sdc_code(text):
    """The SDC's lines with Tcl comments blanked, so that line numbers stay."""
    lines = []
    comment = False
    for line in text.splitlines():
        if comment or line.lstrip().startswith("#"):
            comment = line.endswith("\\")
            lines.append("")
            continue
        lines.append(re.sub(r";\s*#.*", "", line))
    return lines


def sdc_outside_reads(path):
    """Each place where the SDC reads another file or calls the sign-off helper."""
    name = os.path.basename(path)
    findings = []
    for number, line in enumerate(sdc_code(read_text(path)), 1):
        for match in COMMAND.finditer(line):
            word = match.group(1).split("::")[-1]
            if word in FILE_COMMANDS or word.startswith("read_"):
                findings.append(f"{name}:{number}: '{word}' reads another file, so the SDC does not stand alone")
        match = HELPER.search(line)
        if match:
            findings.append(f"{name}:{number}: '{match.group(0)}' needs the sign-off helper, so the SDC does not stand alone")
    return findings


def kit_liberty():
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    kit = os.environ.get("PDK_ROOT", "/opt/pdk")
    files = [f"{flow}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
    files += [f"{kit}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{macro}_slow_1p08V_125C.lib" for macro in SRAMS]
    for file in files:
        if not os.path.isfile(file):
            raise ViewError(f"{file} is missing")
    return files


def kit_lef():
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    kit = os.environ.get("PDK_ROOT", "/opt/pdk")
    files = [f"{flow}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", f"{flow}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"]
    files += [f"{kit}/ihp-sg13g2/libs.ref/sg13g2_sram/lef/{macro}.lef" for macro in SRAMS]
    for file in files:
        if not os.path.isfile(file):
            raise ViewError(f"{file} is missing")
    return files


def run_tool(label, command, work, marker):
    """The output of a tool run that ends with the marker line and gives no warning or error."""
    if shutil.which(command[0]) is None:
        raise ViewError(f"{label}: {command[0]} is not on the PATH")
    try:
        run = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=TOOL_TIMEOUT)
    except subprocess.TimeoutExpired:
        raise ViewError(f"{label}: {command[0]} did not finish within {TOOL_TIMEOUT} s")
    output = run.stdout + run.stderr
    messages = [line.strip() for line in output.splitlines() if re.search(r"\b(warning|error)s?\b", line, flags=re.I)]
    if messages:
        raise ViewError(f"{label}: {messages[0][:200]} ({len(messages)} messages)")
    if run.returncode != 0 or marker not in output.splitlines():
        raise ViewError(f"{label}: {command[0]} stopped (exit {run.returncode}): {output.strip()[-200:]}")
    return output


def read_sdc_alone(sdc, netlist):
    """Clocks and port delays of the SDC as OpenSTA reads it on the netlist and the kit's slow Liberty."""
    return _read_sdc_alone(os.path.realpath(sdc), os.path.realpath(netlist))


@functools.lru_cache(maxsize=None)
def _read_sdc_alone(sdc, netlist):
    if shutil.which("sta") is None:
        raise ViewError("OpenSTA (sta) is not on the PATH")
    name = os.path.basename(sdc)
    with tempfile.TemporaryDirectory(prefix="check_views_sta_") as work:
        written = os.path.join(work, "written.sdc")
        script = os.path.join(work, "read.tcl")
        with open(script, "w") as file:
            for liberty in kit_liberty():
                file.write(f"read_liberty {{{liberty}}}\n")
            file.write(f"read_verilog {{{netlist}}}\n")
            file.write(f"link_design {TOP}\n")
            file.write("set ::clock_tree_built 1\n")
            file.write(f"read_sdc {{{sdc}}}\n")
            file.write(f"write_sdc -no_timestamp {{{written}}}\n")
            file.write('puts "views: sdc read complete"\n')
        try:
            run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script], cwd=work,
                                 capture_output=True, text=True, timeout=TOOL_TIMEOUT)
        except subprocess.TimeoutExpired:
            raise ViewError(f"{name}: OpenSTA did not finish within {TOOL_TIMEOUT} s")
        output = run.stdout + run.stderr
        messages = [line for line in output.splitlines() if re.search(r"\b(Warning|Error)\b", line)]
        if messages:
            raise ViewError(f"{name}: OpenSTA: {messages[0]} ({len(messages)} messages)")
        if run.returncode != 0 or "views: sdc read complete" not in output or not os.path.isfile(written):
            raise ViewError(f"{name}: OpenSTA stopped (exit {run.returncode}): {output.strip()[-200:]}")
        with open(written) as file:
            constraints = file.read()
    clocks = re.findall(r"^create_clock\b[^\n]*\[get_ports \{(\S+)\}\]", constraints, flags=re.M)
    delays = re.findall(r"^set_(?:input|output)_delay\b[^\n]*", constraints, flags=re.M)
    return clocks, delays


def written_constraints(sdc, netlist, parasitics):
    """The SDC as OpenROAD writes it back on the finished block at the slow corner, and the unannotated drivers."""
    return _written_constraints(*(os.path.realpath(path) for path in (sdc, netlist, parasitics)))


# Run OpenROAD with the kit's LEF, not OpenSTA: the sign-off helper leaves the
# SRAMs out of the mean clock arrival only when it finds them as blocks in
# the OpenROAD database, and OpenSTA alone picks other reference pins.
@functools.lru_cache(maxsize=None)
def _written_constraints(sdc, netlist, parasitics):
    for path in (sdc, netlist, parasitics):
        if not os.path.isfile(path):
            raise ViewError(f"{path} is missing")
    with tempfile.TemporaryDirectory(prefix="check_views_sdc_") as work:
        written = os.path.join(work, "written.sdc")
        script = os.path.join(work, "write.tcl")
        with open(script, "w") as file:
            # Drop the warning for each supply connection of the netlist, which no Liberty cell has a pin for
            file.write("suppress_message STA 201\n")
            for lef in kit_lef():
                file.write(f"read_lef {{{lef}}}\n")
            for liberty in kit_liberty():
                file.write(f"read_liberty {{{liberty}}}\n")
            file.write(f"read_verilog {{{netlist}}}\n")
            file.write(f"link_design {TOP}\n")
            file.write(f"read_spef {{{parasitics}}}\n")
            file.write("report_parasitic_annotation\n")
            file.write("set ::clock_tree_built 1\n")
            file.write(f"read_sdc {{{sdc}}}\n")
            file.write(f"write_sdc -no_timestamp {{{written}}}\n")
            file.write('puts "views: sdc written"\n')
        command = ["openroad", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit", script]
        output = run_tool(f"{sdc} in OpenROAD", command, work, "views: sdc written")
        unannotated = re.search(r"^Found (\d+) unannotated drivers", output, flags=re.M)
        if unannotated is None:
            raise ViewError(f"{sdc} in OpenROAD: no parasitic annotation report")
        lines = [line.rstrip() for line in read_text(written).splitlines()]
    lines = [line for line in lines if line and not line.lstrip().startswith("#")]
    return lines, int(unannotated.group(1))


# GDS layout

def klayout():
    try:
        import klayout.db as kdb
    except ImportError:
        raise ViewError("the klayout Python module is not available")
    return kdb


@cached
def gds_box(path):
    """Top cell name and its bounding box in um."""
    if not os.path.isfile(path):
        raise ViewError(f"{path} is missing")
    kdb = klayout()
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ViewError(f"{path} has {len(tops)} top cells, not one")
    box = tops[0].dbbox()
    if box.empty():
        raise ViewError(f"{path}: top cell {tops[0].name} is empty")
    return tops[0].name, (box.left, box.bottom, box.right, box.top)


def kit_sram_gds(macro):
    kit = os.environ.get("PDK_ROOT", "/opt/pdk")
    return f"{kit}/ihp-sg13g2/libs.ref/sg13g2_sram/gds/{macro}.gds"


@cached
def sram_differences(path):
    """{SRAM cell placed in the top cell: (layers compared, {(layer, datatype): XOR shapes})}, each against the kit."""
    if not os.path.isfile(path):
        raise ViewError(f"{path} is missing")
    kdb = klayout()
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ViewError(f"{path} has {len(tops)} top cells, not one")
    placed = sorted({instance.cell.name for instance in tops[0].each_inst() if instance.cell.name.startswith(SRAM_PREFIX)})
    for macro in SRAMS:
        if macro not in placed:
            raise ViewError(f"{path}: the top cell places no {macro}")
    results = {}
    for macro in placed:
        kit_path = kit_sram_gds(macro)
        if not os.path.isfile(kit_path):
            raise ViewError(f"{kit_path} is missing")
        kit = kdb.Layout()
        kit.read(kit_path)
        if not kit.has_cell(macro):
            raise ViewError(f"{kit_path} has no cell {macro}")
        if abs(kit.dbu - layout.dbu) > 1e-9:
            raise ViewError(f"{kit_path} has a database unit of {kit.dbu} um, {path} one of {layout.dbu} um")
        sides = ((kit, kit.cell(macro)), (layout, layout.cell(macro)))

        # Find the layers drawn on either side
        keys = set()
        for source, cell in sides:
            for index in source.layer_indexes():
                shapes = cell.begin_shapes_rec(index)
                shapes.shape_flags = kdb.Shapes.SRegions
                if not shapes.at_end():
                    info = source.get_info(index)
                    keys.add((info.layer, info.datatype))

        # XOR each layer
        # Deep regions keep the hierarchy, which makes this many times faster
        # than flat ones. Booleans merge their inputs, so a shape that the
        # merge of the two macros' files doubled counts once. The result is
        # merged too, since a XOR against an empty layer returns the other
        # side unmerged.
        store = kdb.DeepShapeStore()
        store.threads = THREADS

        def region(source, cell, key):
            index = source.find_layer(*key)
            if index is None:
                return kdb.Region()
            return kdb.Region(cell.begin_shapes_rec(index), store)

        differences = {}
        for key in sorted(keys):
            count = (region(*sides[0], key) ^ region(*sides[1], key)).merged().count()
            if count:
                differences[key] = count
        results[macro] = (len(keys), differences)
    return results


# Model in the tools

def model_top(ports):
    """Verilog of a top with one pmr instance, each port wired to a top port of its name."""
    lines = [f"module {MODEL_TOP} ({', '.join(ports)});"]
    for name, (direction, width, msb, lsb) in ports.items():
        span = f" [{msb}:{lsb}]" if width is not None else ""
        lines.append(f"  {direction}{span} {name};")
    lines.append(f"  {TOP} block (")
    lines.append(",\n".join(f"    .{name}({name})" for name in ports))
    lines.append("  );")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def model_in_yosys(liberty, netlist):
    return _model_in_yosys(os.path.realpath(liberty), os.path.realpath(netlist))


@functools.lru_cache(maxsize=None)
def _model_in_yosys(liberty, netlist):
    name = os.path.basename(liberty)
    top = model_top(parse_verilog(netlist))
    with tempfile.TemporaryDirectory(prefix="check_views_yosys_") as work:
        with open(os.path.join(work, "top.v"), "w") as file:
            file.write(top)
        commands = f"read_liberty -lib {liberty}; read_verilog top.v; hierarchy -check -top {MODEL_TOP}; log views: model linked"
        output = run_tool(f"{name} in Yosys", ["yosys", "-p", commands], work, "views: model linked")
    imported = re.search(r"^Imported (\d+) cell types from liberty file", output, flags=re.M)
    if imported is None:
        raise ViewError(f"{name} in Yosys: no count of imported cells")
    return f"Yosys imports {imported.group(1)} cell and links {MODEL_TOP}"


@cached
def model_in_openroad(liberty):
    name = os.path.basename(liberty)
    with tempfile.TemporaryDirectory(prefix="check_views_openroad_") as work:
        script = os.path.join(work, "read.tcl")
        with open(script, "w") as file:
            file.write(f"read_liberty {{{liberty}}}\n")
            file.write('puts "views: model cells [llength [get_lib_cells *]]"\n')
            file.write('puts "views: model read"\n')
        command = ["openroad", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit", script]
        output = run_tool(f"{name} in OpenROAD", command, work, "views: model read")
    cells = re.search(r"^views: model cells (\d+)$", output, flags=re.M)
    if cells is None or cells.group(1) == "0":
        raise ViewError(f"{name} in OpenROAD: no cell read")
    return f"OpenROAD reads {cells.group(1)} cell"


def model_timed(liberty, netlist):
    return _model_timed(os.path.realpath(liberty), os.path.realpath(netlist))


@functools.lru_cache(maxsize=None)
def _model_timed(liberty, netlist):
    name = os.path.basename(liberty)
    top = model_top(parse_verilog(netlist))
    with tempfile.TemporaryDirectory(prefix="check_views_timing_") as work:
        with open(os.path.join(work, "top.v"), "w") as file:
            file.write(top)
        script = os.path.join(work, "time.tcl")
        with open(script, "w") as file:
            file.write(f"read_liberty {{{liberty}}}\n")
            file.write("read_verilog top.v\n")
            file.write(f"link_design {MODEL_TOP}\n")
            for clock, period in MODEL_CLOCKS.items():
                file.write(f"create_clock -name {clock} -period {period} [get_ports {clock}]\n")
            for clock in MODEL_CLOCKS:
                file.write(f"set_input_delay 1 -clock {clock} -add_delay [all_inputs -no_clocks]\n")
                file.write(f"set_output_delay 1 -clock {clock} -add_delay [all_outputs]\n")
            for clock in MODEL_CLOCKS:
                for delay in ("max", "min"):
                    file.write(f'puts "views: paths {clock} {delay}"\n')
                    file.write(f"report_checks -path_delay {delay} -from [get_clocks {clock}] -to [get_clocks {clock}] -format end\n")
            file.write('puts "views: timing done"\n')
        output = run_tool(f"{MODEL_TOP} on {name} in OpenSTA", ["sta", "-no_init", "-no_splash", "-exit", script], work,
                          "views: timing done")
    slacks = []
    sections = re.split(r"^views: paths (\S+) (max|min)$", output, flags=re.M)
    for clock, delay, report in zip(sections[1::3], sections[2::3], sections[3::3]):
        slack = re.search(r"(-?\d+\.\d+) \((?:MET|VIOLATED)\)", report)
        if slack is None:
            raise ViewError(f"{MODEL_TOP} on {name} in OpenSTA: no {delay} slack to {clock}: {report.strip()[:100]}")
        slacks.append(f"{clock} {'setup' if delay == 'max' else 'hold'} {slack.group(1)}")
    if len(slacks) != 2 * len(MODEL_CLOCKS):
        raise ViewError(f"{MODEL_TOP} on {name} in OpenSTA: {len(slacks)} slacks, not {2 * len(MODEL_CLOCKS)}")
    return f"OpenSTA times {MODEL_TOP}, worst slacks (ns) {', '.join(slacks)}"


# Checks

def check(folder, project, quiet=False):
    """Return the list of failures for the views in folder, made from the checkout project."""
    failures = []

    def fail(line):
        failures.append(line)
        if not quiet:
            say(f"FAIL: {line}")

    def note(line):
        if not quiet:
            say(line)

    paths = {name: os.path.join(folder, name) for name in (
        "pmr.v", "pmr_logic.v", "pmr.lef", "pmr_slow.lib", "pmr_fast.lib", "pmr.gds",
        "pmr_slow.spef", "pmr_fast.spef", "pmr_func.sdc", "pmr_shift.sdc")}
    compare_views(paths, fail, note)
    compare_srams(paths, fail, note)
    compare_constraints(paths, project, fail, note)
    read_models(paths, fail, note)
    return failures


def compare_views(paths, fail, note):
    # Read every view
    try:
        ports = parse_verilog(paths["pmr_logic.v"])
        physical_ports = parse_verilog(paths["pmr.v"])
        lef = parse_lef(paths["pmr.lef"])
        libraries = {corner: liberty_pins(paths[f"pmr_{corner}.lib"]) for corner in CORNERS}
        top_cell, box = gds_box(paths["pmr.gds"])
        for name in ("pmr_slow.spef", "pmr_fast.spef"):
            if f'*DESIGN "{TOP}"' not in read_head(paths[name]):
                fail(f"{name} has no *DESIGN \"{TOP}\" header")
        clock_ports = re.findall(r"create_clock\b[^\n]*\[get_ports\s+\{?(\w+)\}?\]", read_text(paths["pmr_func.sdc"]))
        read_text(paths["pmr_shift.sdc"])
    except ViewError as error:
        fail(str(error))
        return
    if not clock_ports:
        fail("pmr_func.sdc creates no clock on a port")
    note(f"read {len(ports)} ports from pmr_logic.v, {len(lef['pins'])} LEF pins, clocks {', '.join(clock_ports)}")

    port_bits = {}
    for name, (direction, width, msb, lsb) in ports.items():
        for bit in bits(name, width, msb, lsb):
            port_bits[bit] = direction
    for name in UNCLOCKED:
        if name not in port_bits:
            fail(f"{name}, listed as unclocked, is no port of pmr_logic.v")

    # Netlist with supplies: the same ports and the LEF's supply pins
    supplies = {name for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    extra = set(physical_ports) - set(ports)
    if extra != supplies:
        fail(f"pmr.v has ports {sorted(extra)} beyond pmr_logic.v's, and the LEF has supply pins {sorted(supplies)}")
    for name, port in ports.items():
        if physical_ports.get(name) != port:
            fail(f"port {name} is {physical_ports.get(name)} in pmr.v and {port} in pmr_logic.v")
    if not supplies:
        fail("the LEF has no supply pin")

    # LEF pins against the netlist
    lef_bits = {name: pin for name, pin in lef["pins"].items() if name not in supplies}
    for bit, direction in port_bits.items():
        if bit not in lef_bits:
            fail(f"port {bit} is no LEF pin")
        elif lef_bits[bit]["direction"] != direction:
            fail(f"port {bit} is {direction} in the netlist and {lef_bits[bit]['direction']} in the LEF")
    for name in sorted(set(lef_bits) - set(port_bits)):
        fail(f"LEF pin {name} is no port of the netlist")
    for name in sorted(supplies):
        layers = set(lef["pins"][name]["shapes"])
        if layers != {SUPPLY_LAYER}:
            fail(f"supply pin {name} is on {sorted(layers)}, not on {SUPPLY_LAYER} alone")
    chip = CHIP_LAYERS & ({layer for pin in lef["pins"].values() for layer in pin["shapes"]} | set(lef["obstructions"]))
    if chip:
        fail(f"the LEF draws on {sorted(chip)}, which belong to the chip")
    if set(lef["obstructions"]) != OBSTRUCTION_LAYERS:
        fail(f"the LEF obstructs {sorted(lef['obstructions'])}, not {sorted(OBSTRUCTION_LAYERS)}")
    note(f"LEF: {len(lef_bits)} signal pins, supply pins {', '.join(sorted(supplies))}, obstructions on {', '.join(sorted(lef['obstructions']))}")

    # LEF size against the GDS
    width, height = lef["size"]
    if lef["origin"] != (0.0, 0.0):
        fail(f"the LEF's ORIGIN is {lef['origin']}, not 0 0")
    if top_cell != TOP:
        fail(f"the GDS's top cell is {top_cell}, not {TOP}")
    if any(abs(a - b) > 0.0005 for a, b in zip(box, (0.0, 0.0, width, height))):
        fail(f"the GDS spans {box} um, the LEF's SIZE is {width} BY {height}")
    note(f"LEF size {width} x {height} um, GDS box {box}")

    # Liberty pins and arcs against the netlist
    for corner, (voltage, temperature) in CORNERS.items():
        name = f"pmr_{corner}.lib"
        library, pins, buses, pg_pins, clocks = libraries[corner]
        try:
            corner_found = (float(library.attributes.get("nom_voltage")), float(library.attributes.get("nom_temperature")))
        except (TypeError, ValueError):
            corner_found = None
        if corner_found != (voltage, temperature):
            fail(f"{name} is at {corner_found}, not at {voltage} V and {temperature} C")
        for bit, direction in port_bits.items():
            if bit not in pins:
                fail(f"port {bit} is no pin of {name}")
            elif pins[bit][0] != direction:
                fail(f"port {bit} is {direction} in the netlist and {pins[bit][0]} in {name}")
        for bit in sorted(set(pins) - set(port_bits)):
            fail(f"{name} pin {bit} is no port of the netlist")
        for port, (direction, port_width, msb, lsb) in ports.items():
            if port_width is not None and buses.get(port) != (port_width, msb, lsb):
                fail(f"bus {port} is [{msb}:{lsb}] in the netlist and {buses.get(port)} in {name}")
        for bus in sorted(set(buses) - {port for port, value in ports.items() if value[1] is not None}):
            fail(f"{name} bus {bus} is no bus of the netlist")
        if set(pg_pins) != supplies:
            fail(f"{name} has pg_pins {sorted(pg_pins)}, the LEF supply pins {sorted(supplies)}")
        for supply in sorted(supplies & set(pg_pins)):
            expected = "primary_power" if lef["pins"][supply]["use"] == "POWER" else "primary_ground"
            if pg_pins[supply] != expected:
                fail(f"{name} pg_pin {supply} is {pg_pins[supply]}, the LEF makes it {expected}")
        if clocks != set(clock_ports):
            fail(f"{name} marks {sorted(clocks)} as clocks, the SDC creates {sorted(clock_ports)}")

        # Clock insertion and clocked arcs
        counts = {}
        for clock in clock_ports:
            kinds = {arc.attributes.get("timing_type") for arc in pins.get(clock, ("", []))[1]}
            if not {"min_clock_tree_path", "max_clock_tree_path"} <= kinds:
                fail(f"{name}: clock {clock} has no min and max clock tree path")
        for bit, direction in sorted(port_bits.items()):
            if bit in clock_ports or bit in UNCLOCKED or bit not in pins:
                continue
            arcs = [(arc.attributes.get("timing_type", "combinational"), arc.attributes.get("related_pin"))
                    for arc in pins[bit][1]]
            related = {pin for kind, pin in arcs if pin in clock_ports}
            kinds = {kind.split("_")[0] for kind, pin in arcs if pin in clock_ports}
            if direction == "input":
                needed = {"setup", "hold"}
            elif direction == "output":
                needed = {"rising"} if "rising" in kinds else {"falling"}
            else:
                fail(f"{name}: port {bit} is {direction}, which this check does not time")
                continue
            if not needed <= kinds:
                fail(f"{name}: port {bit} has arcs {sorted(arcs)}, missing {sorted(needed - kinds)} to a clock")
            for clock in related:
                counts[(clock, direction)] = counts.get((clock, direction), 0) + 1
        summary = ", ".join(f"{clock} {count} {direction}s" for (clock, direction), count in sorted(counts.items()))
        note(f"{name}: {len(pins)} pins, pg_pins {', '.join(sorted(pg_pins))}, clocked ports: {summary}")

    # SDC alone: no other file, and every port delay from its reference pin
    for mode in MODES:
        name = f"pmr_{mode}.sdc"
        try:
            findings = sdc_outside_reads(paths[name])
            for finding in findings:
                fail(finding)
            if findings:
                continue
            named = set(REFERENCE.findall(read_text(paths[name])))
            clocks, delays = read_sdc_alone(paths[name], paths["pmr_logic.v"])
        except ViewError as error:
            fail(str(error))
            continue
        if set(clocks) != set(clock_ports):
            fail(f"{name} read in OpenSTA creates clocks on {sorted(clocks)}, not on {sorted(clock_ports)}")
        if not delays:
            fail(f"{name} read in OpenSTA sets no port delay")
        referenced = set()
        for delay in delays:
            match = REFERENCE.search(delay)
            if match is None:
                fail(f"{name}: a port delay counts from the clock edge, not from a reference pin: {delay[:100]}")
                break
            referenced.add(match.group(1))
        if referenced != named:
            fail(f"{name} names reference pins {sorted(named)}, OpenSTA read {sorted(referenced)}")
        note(f"{name}: reads alone in OpenSTA on pmr_logic.v, clocks {', '.join(sorted(clocks))}, "
             f"{len(delays)} port delays from reference pins {', '.join(sorted(referenced))}")


def compare_srams(paths, fail, note):
    try:
        compared = sram_differences(paths["pmr.gds"])
    except ViewError as error:
        fail(str(error))
        return
    layers = shapes = 0
    for macro, (count, differences) in sorted(compared.items()):
        for (layer, datatype), found in sorted(differences.items()):
            fail(f"pmr.gds: {macro} differs from the kit's GDS on layer {layer}/{datatype}: {found} XOR shapes")
        layers += count
        shapes += sum(differences.values())
        note(f"pmr.gds: {macro} against the kit's GDS on {count} layers, {sum(differences.values())} XOR shapes")
    note(f"pmr.gds: {len(compared)} SRAM cells, {layers} layers compared, {shapes} XOR shapes")


def compare_constraints(paths, project, fail, note):
    """Each hand-off SDC against the project's, both written back by OpenROAD on the block at the slow corner."""
    for mode in MODES:
        name = f"pmr_{mode}.sdc"
        source = os.path.join(project, "constraints", name)
        try:
            # Run no SDC that reads other files; the stand-alone check fails it
            if sdc_outside_reads(paths[name]):
                fail(f"{name} is not compared with {source}, since it reads other files")
                continue
            expected, unannotated = written_constraints(source, paths["pmr.v"], paths["pmr_slow.spef"])
            found, _ = written_constraints(paths[name], paths["pmr.v"], paths["pmr_slow.spef"])
        except ViewError as error:
            fail(str(error))
            continue
        changes = list(difflib.unified_diff(expected, found, lineterm="", n=0))[2:]
        removed = [line[1:] for line in changes if line.startswith("-")] or ["nothing"]
        added = [line[1:] for line in changes if line.startswith("+")] or ["nothing"]
        if changes:
            fail(f"{name} differs from {source} on {max(len(removed), len(added))} of {len(expected)} written lines; "
                 f"first, {name} gives {added[0][:150]} and {source} {removed[0][:150]}")
            continue
        note(f"{name}: {len(found)} written lines, the same as {source}'s on pmr.v with pmr_slow.spef "
             f"({unannotated} drivers unannotated)")


def read_models(paths, fail, note):
    for corner in CORNERS:
        name = f"pmr_{corner}.lib"
        liberty, netlist = paths[name], paths["pmr_logic.v"]
        figures = []
        for read, arguments in ((model_in_yosys, (liberty, netlist)), (model_in_openroad, (liberty,)),
                                (model_timed, (liberty, netlist))):
            try:
                figures.append(read(*arguments))
            except ViewError as error:
                fail(str(error))
        if len(figures) == 3:
            note(f"{name}: {'; '.join(figures)}")


# Self-test on corrupted copies

def corrupt(source, target, pattern, replacement, count=1):
    text = read_text(source)
    changed, made = re.subn(pattern, replacement, text, count=count, flags=re.S)
    if made != count:
        raise ViewError(f"self-test: {os.path.basename(source)} has no match for {pattern!r}")
    with open(target, "w") as file:
        file.write(changed)


def edit_sram(source, target, change):
    """Write a copy of the GDS with one Metal2 shape added to or moved in an SRAM cell."""
    kdb = klayout()
    layout = kdb.Layout()
    layout.read(source)
    macro = SRAMS[-1]
    if not layout.has_cell(macro):
        raise ViewError(f"self-test: {os.path.basename(source)} has no cell {macro}")
    cell = layout.cell(macro)
    metal2 = layout.layer(10, 0)
    shapes = cell.shapes(metal2)
    if change == "add":
        center = cell.dbbox().center()
        shapes.insert(kdb.DBox(center.x - 0.5, center.y - 0.5, center.x + 0.5, center.y + 0.5))
    elif shapes.is_empty():
        raise ViewError(f"self-test: {macro} has no Metal2 shape of its own")
    else:
        next(iter(shapes.each())).transform(kdb.DTrans(1.0, 0.0))
    layout.write(target)


def self_test(folder, project):
    cases = [
        ("a LEF pin left out", "pmr.lef",
         r"  PIN s_axis_tdata\[5\]\n.*?END s_axis_tdata\[5\]\n", ""),
        ("the LEF one site wider than the GDS", "pmr.lef",
         r"SIZE (\d+\.?\d*) BY", lambda match: f"SIZE {float(match.group(1)) + 0.48:.3f} BY"),
        ("a supply pin on TopMetal2", "pmr.lef",
         r"(PIN VDD.*?LAYER )TopMetal1", r"\1TopMetal2"),
        ("an output turned into an input in the slow model", "pmr_slow.lib",
         r'(pin\("m_axis_tvalid"\) \{\s*direction : )output', r"\1input"),
        ("a hold arc left out of the fast model", "pmr_fast.lib",
         r'(pin\("s_axis_tlast"\) \{.*?)timing\(\) \{\s*related_pin : "clk_core";\s*timing_type : hold_rising;.*?\n      \}\n',
         r"\1"),
        ("an unparsed line in the slow model", "pmr_slow.lib",
         r'(pin\("scan_en"\) \{)', r"\1\n      this line is no Liberty"),
        ("a bus one bit narrower in the netlist", "pmr_logic.v",
         r"input \[79:0\] s_axis_tdata;", "input [78:0] s_axis_tdata;"),
        ("an SDC that sources the sign-off helper", "pmr_func.sdc",
         r"\n(set core_arrival )", r"\nsource /opt/signoff/sdc.tcl\n\1"),
        ("an SDC that reads another file", "pmr_shift.sdc",
         r"\n(set core_arrival )", r"\nset budgets [read [open budgets.tcl]]\n\1"),
        ("a helper call left in the shift SDC", "pmr_shift.sdc",
         r"set core_arrival \[list [^\n]*", "set core_arrival [at_mean_arrival clk_core]"),
        ("a reference pin that matches nothing", "pmr_func.sdc",
         r"(set core_arrival \[list [^\n]*-reference_pin \[get_pins \{)", r"\1missing."),
        ("a port budget from the clock edge", "pmr_func.sdc",
         r"(set cfg_arrival \[list -clock clk_cfg) -reference_pin \[get_pins \{[^}\n]*\}\]", r"\1"),
        ("a port delay changed in the functional SDC", "pmr_func.sdc",
         r"(-max )4\.7273( \$stream_inputs)", r"\g<1>4.8273\2", r"differs from"),
        ("a Metal2 box added to an SRAM", "pmr.gds", edit_sram, "add", r"XOR shapes"),
        ("a Metal2 shape moved in an SRAM", "pmr.gds", edit_sram, "move", r"XOR shapes"),
        ("a syntax fault in the slow model", "pmr_slow.lib",
         r'(pin\("scan_en"\) \{\s*direction) : input;', r"\1 input;", r"in (Yosys|OpenROAD|OpenSTA)"),
    ]
    say(f"self-test: {len(cases)} corrupted copies, each of which must fail")
    passed = True
    with tempfile.TemporaryDirectory(prefix="check_views_") as work:
        for label, name, pattern, replacement, *expected in cases:
            copy = os.path.join(work, label.replace(" ", "_"))
            os.makedirs(copy)
            for other in os.listdir(folder):
                if os.path.isfile(os.path.join(folder, other)) and other != name:
                    os.symlink(os.path.abspath(os.path.join(folder, other)), os.path.join(copy, other))
            source, target = os.path.join(folder, name), os.path.join(copy, name)
            if callable(pattern):
                pattern(source, target, replacement)
            else:
                corrupt(source, target, pattern, replacement)
            failures = check(copy, project, quiet=True)

            # Require the failure of the check that a case names
            meant = [failure for failure in failures if not expected or re.search(expected[0], failure)]
            if meant:
                more = f", and {len(meant) - 1} more" if expected and len(meant) > 1 else ""
                say(f"self-test: {label}: fails, as it must ({meant[0]}{more})")
            elif failures:
                say(f"FAIL: self-test: {label}: fails on another check only ({failures[0]})")
                passed = False
            else:
                say(f"FAIL: self-test: {label}: passed")
                passed = False
    return passed


def main(argv):
    args, options = [], []
    project = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    words = iter(argv[1:])
    for word in words:
        if word == "--project":
            project = next(words, None)
        elif word.startswith("--project="):
            project = word.split("=", 1)[1]
        elif word.startswith("--"):
            options.append(word)
        else:
            args.append(word)
    if len(args) != 1 or not project or any(option != "--self-test" for option in options):
        print(USAGE)
        say("FAIL: give one folder")
        return 1
    folder = args[0]
    say(f"checking {folder} against the constraints in {project}")
    try:
        if "--self-test" in options and not self_test(folder, project):
            say("FAIL")
            return 1
        failures = check(folder, project)
    except ViewError as error:
        say(f"FAIL: {error}")
        return 1
    except Exception as error:
        say(f"FAIL: {type(error).__name__}: {error}")
        return 1
    if failures:
        say(f"FAIL: {len(failures)} findings in {folder}")
        return 1
    say(f"PASS: {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
