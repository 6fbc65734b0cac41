# ---------------------------------------------------------------------------
# check_floorplan.py : floorplan and scan targets of placed and routed levels
# ---------------------------------------------------------------------------
import argparse
import collections
import functools
import glob
import os
import re
import sys

import odb

PROJECT_ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Slice targets
SLICE_SITES           = 816                   # outline 44.064 um wide in 0.054 um sites
SLICE_ROWS            = 580                   # and 156.6 um tall in 0.27 um rows
SLICE_AREA            = (6750.0, 7020.0)      # outline area goal, um2
CORE_MARGIN           = 1.08                  # core inset on every side, um
SLICE_UTILIZATION     = 0.53                  # slice outline set for 53% utilization
UTILIZATION_TOLERANCE = 0.01                  # one point
SRAM_MASTER           = "fakeregfile_128x64"  # memory macro
SRAM_COUNT            = 8                     # eight 128x64 two-port masked SRAMs
SRAM_HEIGHT           = 33.6                  # register file height, um
SRAM_STACKS           = 2                     # two stacks of four along the long edges
SRAM_ORIENTS          = ("MY", "R0")          # west stack mirrored, east stack as drawn
LOGIC_COLUMN_WIDTH    = 20.0                  # logic column between stacks, about 25 um
EDGE_PIN_LAYERS       = ("M3", "M5")          # pin edge (south) on M3 and M5
SIDE_PIN_LAYER        = "M4"                  # the rest on the long edges, within the strip
FAR_FILE_PIN          = re.compile(r"wr_(data\[(\d+)\]|be\[(\d+)\])$")  # write pins of the far files
FAR_FILES             = (2, 3)                # the upper two files of each stack take their pins on M4
PIN_TRACKS            = 2                     # pins of one layer two tracks apart
CLOCK_PIN_OFFSET      = 2.0                   # clk_core from the middle of the pin edge, um
SLICE_SUPPLY_LAYER    = "M6"                  # supply pins on M6
SLICE_TOP_LAYER       = "M6"                  # layers, slice M1 to M6
SLICE_SCAN_PAIRS      = (0, 1)                # the slice has two chains

# Top targets
DIE_WIDTH             = 220.644               # four slices, four 8.1 um channels and the 11.988 um centre one, um
DIE_AREA              = 92000.0               # at most, um2
DIE_RATIO             = (1.8, 2.2)            # about twice as tall as wide
SLICE_COUNT           = 8                     # eight slices under one top
SLICE_SLOTS           = 4                     # slices 2s (upper) and 2s+1 (lower) in slot s
CHANNEL_WIDTH         = 12.0                  # plain channels no wider than 12 um
BAND_HEIGHT           = (72.0, 90.0)          # band between the slice rows, planned, um
PIN_ACCESS            = 1.0                   # top wires over a slice only this close to its own pin, um
KEEPOUT_SIZE          = 30.0                  # 30 x 30 um keep-out
KEEPOUT_LAYERS        = ("M1", "M2", "M3", "M4", "M5")  # no signal routing on M1 to M5
WEST_PINS             = r"^(req_|cpl_|fc_|clk_core$|rst_core_n$)"  # streams on the west edge
NORTH_PINS            = r"^(csr_|scan_|clk_csr$|rst_csr_n$)"      # register port on the north
WEST_PIN_LAYERS       = ("M4", "M6")          # west pins on M4 and M6, within the band
NORTH_PIN_LAYERS      = ("M5", "M7")          # north pins on M5 and M7
TOP_TOP_LAYER         = "M7"                  # layers, top M1 to M7
TOP_SUPPLY_LAYERS     = ("M8", "M9")          # power on M8 and M9
SLICE_SCAN_PORTS      = range(0, 16)          # pairs 2s and 2s+1 carry slice s
TOP_SCAN_PAIRS        = range(16, 24)         # the top's own chains
HALF_PREFIXES         = ("u_wr_fanout.g_half[{}].", "u_ret_path.g_half[{}].")  # write and command half s
RETURN_PREFIX         = "u_ret_path.g_column[{}]."                 # column return register c
PORT_PREFIXES         = ("u_csr.", "u_csr_bridge.", "u_csr_reset.")  # register port and its reset
RESET_PREFIX          = "u_core_reset."           # core reset synchronizer
SCHEDULER_PREFIX      = "u_read_sched."           # table, scheduler and credit counters
WEST_END_PREFIXES     = ("u_ret_path.u_realign.", "u_ret_path.u_cpl_out.")  # realign and output
MERGE_PREFIX          = "u_ret_path.u_merge."     # merge register
SLOT_TOLERANCE        = 4.05                  # half a channel beyond a slot's slices, um
RETURN_REACH          = 24.0                  # return register from its slot boundary, um
PORT_REACH            = 20.0                  # register port from the centre channel's middle, um
RESET_REACH           = 15.0                  # core reset from rst_core_n, in x and in y, um
SCHEDULER_REACH       = 50.0                  # scheduler west of the centre channel's middle, um
WEST_END_REACH        = 44.0                  # realign and output from the band's west end, um

# Both levels
CHAIN_LENGTH          = 1500                  # no chain exceeds 1,500 flip-flops
SYNCHRONIZER_STAGES   = 2                     # two-stage reset synchronizer per domain
RESAMPLING_STAGES     = 2                     # plain flip-flops after each synchronizer
SUPPLY                = ("POWER", "GROUND")
FIXED                 = ("FIRM", "LOCKED")
FILL_TYPE             = "CORE_SPACER"         # fill and decap, left out of routed utilization
GRID_SHAPE            = "STRIPE"              # power grid straps and their vias


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
class NotJudged(Exception):
    pass


class Report:
    def __init__(self, level, stage):
        self.level = level
        self.stage = stage
        self.lines = []

    def item(self, name, target, measure, placed_only=False):
        if placed_only and self.stage == "floorplan":
            self.lines.append(("----", name, "not judged at this stage", target))
            return
        try:
            passed, measured = measure()
        except NotJudged as reason:
            passed, measured = False, f"not measured: {reason}"
        except Exception as error:
            passed, measured = False, f"cannot measure: {type(error).__name__}: {error}"
        self.lines.append(("PASS" if passed else "FAIL", name, measured, target))

    def fail(self, name, measured, target):
        self.lines.append(("FAIL", name, measured, target))

    def print(self):
        for status, name, measured, target in self.lines:
            print(f"{status:4}  {name:36}  {measured:52}  {target}")
        failed = sum(1 for line in self.lines if line[0] == "FAIL")
        deferred = sum(1 for line in self.lines if line[0] == "----")
        passed = len(self.lines) - failed - deferred
        verdict = "FAIL" if failed else "PASS"
        print(f"check_floorplan {self.level} ({self.stage}): {passed} passed, {failed} failed, "
              f"{deferred} not judged: {verdict}")
        return failed == 0


def first_of(names, label="first"):
    return f" ({label} {names[0]})" if names else ""


def outcome(problems, fine):
    return ", ".join(problems) if problems else fine


# ---------------------------------------------------------------------------
# Database helpers
# ---------------------------------------------------------------------------
def load_block(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(f"no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{path} holds no block")
    return database, chip.getBlock()


class Design:
    def __init__(self, database, block):
        self.block = block
        self.tech = database.getTech()
        self.dbu = block.getDbUnitsPerMicron()
        self.die = block.getDieArea()
        self.core = block.getCoreArea()
        self.masters = {}

    def um(self, value):
        return value / self.dbu

    # Track pitch of a layer along x or y
    def pitch(self, layer_name, axis):
        grid = self.block.findTrackGrid(self.tech.findLayer(layer_name))
        if grid is None:
            raise NotJudged(f"no track grid on {layer_name}")
        if axis == "x":
            steps = {grid.getGridPatternX(index)[2] for index in range(grid.getNumGridPatternsX())}
        else:
            steps = {grid.getGridPatternY(index)[2] for index in range(grid.getNumGridPatternsY())}
        if len(steps) != 1:
            raise NotJudged(f"{len(steps)} track steps on {layer_name} along {axis}")
        return steps.pop()

    def level(self, layer_name):
        layer = self.tech.findLayer(layer_name)
        if layer is None or layer.getRoutingLevel() == 0:
            raise ValueError(f"{layer_name} is not a routing layer")
        return layer.getRoutingLevel()

    def kind(self, master):
        name = master.getName()
        if name not in self.masters:
            terms = {term.getName(): term for term in master.getMTerms()}
            signal = [term for term in terms.values() if not is_supply(term)]
            inputs = [term for term in signal if term.getIoType() == "INPUT"]
            outputs = [term for term in signal if term.getIoType() == "OUTPUT"]
            if master.isBlock():
                kind = "block"
            elif "GCLK" in terms:
                kind = "clock_gate"
            elif master.isSequential() and "SI" in terms and "SE" in terms:
                kind = "scan"
            elif master.isSequential():
                kind = "flop"
            elif not inputs and len(outputs) == 1:
                kind = "tie"
            elif len(inputs) == 1 and len(outputs) == 1:
                kind = "repeater"
            else:
                kind = "logic"
            self.masters[name] = kind
        return self.masters[name]

    # Driver through buffers and inverters
    def driver(self, net):
        for _ in range(64):
            if net is None:
                return None
            for bterm in net.getBTerms():
                if bterm.getIoType() == "INPUT":
                    return bterm
            iterm = net.getFirstOutput()
            if iterm is None:
                return None
            inst = iterm.getInst()
            if self.kind(inst.getMaster()) != "repeater":
                return iterm
            net = signal_inputs(inst)[0].getNet()
        raise RuntimeError(f"repeater chain too long at {net.getName()}")

    # Loads through buffers and inverters
    def loads(self, net):
        found = []
        seen = set()
        pending = [net]
        while pending:
            net = pending.pop()
            if net is None or net.getId() in seen:
                continue
            seen.add(net.getId())
            for bterm in net.getBTerms():
                if bterm.getIoType() == "OUTPUT":
                    found.append(bterm)
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                if self.kind(inst.getMaster()) == "repeater":
                    pending.append(signal_outputs(inst)[0].getNet())
                else:
                    found.append(iterm)
        return found

    # Clock port through buffers and clock gates
    def clock_root(self, inst):
        clock = next((iterm for iterm in inst.getITerms() if iterm.getSigType() == "CLOCK"), None)
        if clock is None:
            clock = inst.findITerm("CLK")
        net = clock.getNet() if clock else None
        for _ in range(64):
            source = self.driver(net)
            if source is None:
                return "undriven"
            if isinstance(source, odb.dbBTerm):
                return source.getName()
            gate = source.getInst()
            if self.kind(gate.getMaster()) != "clock_gate":
                return f"{gate.getMaster().getName()} output"
            net = gate.findITerm("CLK").getNet()
        return "unresolved"


def is_supply(item):
    return item.getSigType() in SUPPLY


def signal_inputs(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]


def signal_outputs(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]


def bterms(block, supply=False):
    return [bterm for bterm in block.getBTerms() if is_supply(bterm) == supply]


def pin_boxes(*terms):
    return [box for bterm in terms for bpin in bterm.getBPins() for box in bpin.getBoxes()]


def layer_names(boxes):
    return {box.getTechLayer().getName() for box in boxes}


def special_boxes(nets):
    return [(net, box) for net in nets for swire in net.getSWires() for box in swire.getWires()]


def highest(design, layers):
    return max(layers, key=design.level) if layers else "none"


def layers_above(design, layers, ceiling):
    return sorted(layer for layer in layers if design.level(layer) > design.level(ceiling))


def is_placed(inst):
    return inst.getPlacementStatus() not in ("NONE", "UNPLACED")


def bounds(box):
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def overlaps(box, area):
    return box[0] < area[2] and box[2] > area[0] and box[1] < area[3] and box[3] > area[1]


# Union of boxes over a rectangle
def far_file(name):
    """The register file whose write pin a slice pin is, if that file is a far one"""
    match = FAR_FILE_PIN.match(name)
    if not match:
        return None
    file = int(match[2]) // 64 if match[2] else int(match[3]) // 8
    return file if file % (SRAM_COUNT // SRAM_STACKS) in FAR_FILES else None


def covered(boxes, left, bottom, right, top):
    xs = sorted({left, right} | {b.xMin() for b in boxes if left < b.xMin() < right}
                | {b.xMax() for b in boxes if left < b.xMax() < right})
    ys = sorted({bottom, top} | {b.yMin() for b in boxes if bottom < b.yMin() < top}
                | {b.yMax() for b in boxes if bottom < b.yMax() < top})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            if not any(b.xMin() <= x <= b.xMax() and b.yMin() <= y <= b.yMax() for b in boxes):
                return False
    return True


def slice_index(inst):
    match = re.search(r"(\d+)\D*$", inst.getName())
    if not match:
        raise ValueError(f"no slice index in {inst.getName()}")
    return int(match.group(1))


def check_pin_side(block, pattern, layers, on_edge, side):
    terms = [bterm for bterm in bterms(block) if re.match(pattern, bterm.getName())]
    wrong = [bterm.getName() for bterm in terms
             if not pin_boxes(bterm) or any(box.getTechLayer().getName() not in layers or not on_edge(box)
                                            for box in pin_boxes(bterm))]
    measured = f"{len(terms) - len(wrong)} of {len(terms)} on the {side} edge" + first_of(wrong, "first off:")
    return bool(terms) and not wrong, measured


# ---------------------------------------------------------------------------
# Flow settings
# ---------------------------------------------------------------------------
LAYER_OPTIONS = {
    "set_routing_layers":                  ("-signal", "-clock"),
    "set_global_routing_layer_adjustment": (),
    "global_route":                        ("-layers",),
    "detailed_route":                      ("-bottom_routing_layer", "-top_routing_layer"),
}


def read_joined(path):
    with open(path) as handle:
        return re.sub(r"\\\n", " ", handle.read())


# Stage scripts of a level
# Taken from the makefile rules that build the level's databases, with every
# script that those source, and the layers that those rules pass in the
# environment (SIGNAL_LAYERS=M2-M6).
def level_scripts(level):
    prefixes = ("SLICE_DIR", "SLICE_VIEWS") if level == "cpl_slice" else ("TOP_DIR",)
    makefiles = sorted(glob.glob(os.path.join(PROJECT_ROOT, "flow", "*.mk")))
    makefiles.append(os.path.join(PROJECT_ROOT, "Makefile"))
    pending = []
    environment = {}
    for path in filter(os.path.isfile, makefiles):
        ours = False
        for line in read_joined(path).splitlines():
            if line and not line[0].isspace() and ":" in line and not line.lstrip().startswith("#"):
                target = line.split(":")[0]
                ours = any(f"$({prefix})" in target for prefix in prefixes)
            if ours:
                pending += re.findall(r"flow/tcl/[\w.]+\.tcl", line)
                for name, value in re.findall(r"\b(\w+)=(M\d+(?:-M\d+)?)(?!\S)", line):
                    environment.setdefault(name, set()).add(value)

    scripts = []
    while pending:
        name = pending.pop()
        if name in scripts:
            continue
        scripts.append(name)
        path = os.path.join(PROJECT_ROOT, name)
        if not os.path.isfile(path):
            raise NotJudged(f"{name} named in the makefiles does not exist")
        pending += re.findall(r"^\s*source\s+\S*(flow/tcl/[\w.]+\.tcl)", read_joined(path), re.MULTILINE)
    if not scripts:
        raise NotJudged(f"no stage scripts for {level} in the makefiles")
    return sorted(scripts), environment


def literal_layers(value, environment, script):
    variable = re.fullmatch(r"\$(?:::)?env\((\w+)\)", value)
    layers = sorted(environment.get(variable.group(1), ())) if variable else [value]
    if not layers or not all(re.fullmatch(r"M\d+(-M\d+)?", layer) for layer in layers):
        raise NotJudged(f"layer {value} not literal in {script}")
    return layers


def routing_layer_settings(level):
    settings = []
    scripts, environment = level_scripts(level)
    for name in scripts:
        script = os.path.basename(name)
        for line in read_joined(os.path.join(PROJECT_ROOT, name)).splitlines():
            words = line.split("#")[0].split()
            if not words or words[0] not in LAYER_OPTIONS:
                continue
            options = LAYER_OPTIONS[words[0]]
            values = [(option, value) for option, value in zip(words, words[1:]) if option in options]
            if words[0] == "set_global_routing_layer_adjustment":
                values = [("", value) for value in words[1:2]]
            values = [(option, layer) for option, value in values
                      for layer in literal_layers(value.strip("{}"), environment, script)]
            if words[0] == "set_routing_layers" or values:
                settings.append((script, words[0], values))
    return settings


def check_routing_settings(design, level, top_layer):
    settings = routing_layer_settings(level)
    if not any(command == "set_routing_layers" for _, command, _ in settings):
        return False, "no set_routing_layers in the level's scripts"
    layers = [layer for _, _, values in settings for _, value in values for layer in value.split("-")]
    top = highest(design, layers)
    found = "; ".join(f"{command} {' '.join(f'{option} {value}' for option, value in values)} ({script})"
                      for script, command, values in settings if command == "set_routing_layers")
    return not layers_above(design, [top], top_layer), f"highest {top}: {found}"


# ---------------------------------------------------------------------------
# Routed wires
# ---------------------------------------------------------------------------
def has_wires(block):
    return any(net.getWire() is not None for net in block.getNets())


def via_boxes(via, x, y):
    return [(box.getTechLayer(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
            for box in via.getBoxes()]


# Metal of a routed wire
# Decoded opcode by opcode, because the path iterator of odb skips the
# patches (RECT) that the detailed router adds. Segments take the layer's
# width, or the net's non-default width on that layer.
def wire_boxes(net):
    wire = net.getWire()
    if wire is None:
        return
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    rule = net.getNonDefaultRule()
    start = None
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        layer = decoder.getLayer()
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            start = None
            virtual = False
        elif opcode == odb.dbWireDecoder.VWIRE:
            start = None
            virtual = True
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            width = layer.getWidth()
            layer_rule = rule.getLayerRule(layer) if rule else None
            if layer_rule:
                width = max(width, layer_rule.getWidth())
            half = width // 2
            if opcode == odb.dbWireDecoder.POINT:
                x, y = decoder.getPoint()
                end = (x, y, half)
            else:
                end = tuple(decoder.getPoint_ext())
            if start is not None and not virtual:
                (x0, y0, ext0), (x1, y1, ext1) = sorted((start, end))
                if y0 == y1:
                    yield layer, (x0 - ext0, y0 - half, x1 + ext1, y1 + half)
                else:
                    yield layer, (x0 - half, y0 - ext0, x1 + half, y1 + ext1)
            start = end
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            yield from via_boxes(via, *start[:2])
        elif opcode == odb.dbWireDecoder.RECT:
            # getRect has no Python binding, so the patch is read from the
            # four operands that start at its opcode
            index = decoder.getJunctionId()
            left, bottom, right, top = (wire.getData(index + offset) for offset in range(4))
            yield layer, (start[0] + left, start[1] + bottom, start[0] + right, start[1] + top)
        elif opcode not in (odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM, odb.dbWireDecoder.RULE):
            raise RuntimeError(f"wire opcode {opcode} of {net.getName()} not decoded")
        opcode = decoder.next()


# Routed metal by net kind
# Shapes are counted by net kind, source (wire or special), shape type and
# layer, with the first net seen.
class Wiring:
    def __init__(self, design, keepout=None, slices=()):
        if not has_wires(design.block):
            raise NotJudged("no routed wires in the database")
        self.design = design
        self.shapes = {}
        self.inside = []
        self.unrouted = []
        self.nets = 0
        self.over = []
        self.at_pins = 0
        outlines = [(inst, bounds(inst.getBBox())) for inst in slices]
        access = round(PIN_ACCESS * design.dbu)
        reach = {}
        for inst in slices:
            for iterm in inst.getITerms():
                if iterm.getNet() is not None and not is_supply(iterm):
                    left, bottom, right, top = bounds(iterm.getBBox())
                    reach.setdefault(iterm.getNet().getId(), []).append(
                        (inst.getId(), (left - access, bottom - access, right + access, top + access)))
        for net in design.block.getNets():
            kind = "power" if is_supply(net) else "clock" if net.getSigType() == "CLOCK" else "signal"
            shapes = [("wire", "ROUTED", layer, box) for layer, box in wire_boxes(net)]
            for _, special in special_boxes([net]):
                metal = via_boxes(special.getTechVia() or special.getBlockVia(), *special.getViaXY()) \
                    if special.isVia() else [(special.getTechLayer(), bounds(special))]
                shapes += [("special", special.getWireShapeType(), layer, box) for layer, box in metal]
            if kind != "power":
                self.nets += bool(shapes)
                if not shapes and net.getITermCount() + net.getBTermCount() > 1:
                    self.unrouted.append(net.getName())
            if kind != "power" and outlines:
                self.over_slices(net, shapes, outlines, reach.get(net.getId(), []))
            for source, shape, layer, box in shapes:
                if layer.getRoutingLevel() == 0:
                    continue
                entry = self.shapes.setdefault((kind, source, shape, layer.getName()), [0, net.getName()])
                entry[0] += 1
                if keepout and kind != "power" and layer.getName() in KEEPOUT_LAYERS \
                        and overlaps(box, keepout):
                    self.inside.append(f"{net.getName()} {layer.getName()}")

    # Shapes of a top net over a slice
    # A shape may reach into a slice only where it meets that slice's own
    # pin of the same net, as the router's access to the pin does. Its part
    # over the slice must then lie within the pin access distance of the pin.
    # Cut layers count as well as metal.
    def over_slices(self, net, shapes, outlines, reach):
        for _, _, layer, box in shapes:
            for inst, outline in outlines:
                if not overlaps(box, outline):
                    continue
                part = (max(box[0], outline[0]), max(box[1], outline[1]),
                        min(box[2], outline[2]), min(box[3], outline[3]))
                if any(owner == inst.getId() and part[0] >= area[0] and part[1] >= area[1]
                       and part[2] <= area[2] and part[3] <= area[3] for owner, area in reach):
                    self.at_pins += 1
                else:
                    self.over.append(f"{net.getName()} {layer.getName()} over {inst.getName()}")

    def unrouted_note(self):
        return f", {len(self.unrouted)} nets unrouted{first_of(self.unrouted)}" if self.unrouted else ""

    def highest(self, kind):
        return highest(self.design, [layer for found, _, _, layer in self.shapes if found == kind])

    # Shapes above a layer, less those allowed there
    def above(self, kinds, ceiling, what="shapes", allowed=lambda source, shape, layer: False):
        count = 0
        names = []
        for (kind, source, shape, layer), (number, net) in self.shapes.items():
            if kind in kinds and layers_above(self.design, [layer], ceiling) \
                    and not allowed(source, shape, layer):
                count += number
                names.append(f"{net} {layer}")
        return count, f", {count} {what} above {ceiling}{first_of(names)}" if names else ""


def routed_items(report, design, wiring, ceiling, supply_layers):
    def signal_layers():
        found = wiring()
        count, note = found.above(("signal", "clock"), ceiling)
        measured = f"signal {found.highest('signal')}, clock {found.highest('clock')} over {found.nets} nets"
        return not count and not found.unrouted and found.nets > 0, measured + note + found.unrouted_note()

    report.item("routed signal and clock layers", f"up to {ceiling}", signal_layers)

    # Power above the signal layers only as the grid's straps
    def power_layers():
        found = wiring()
        count, note = found.above(("power",), ceiling, "shapes off the grid", lambda source, shape, layer:
                                  source == "special" and shape == GRID_SHAPE and layer in supply_layers)
        return not count, f"highest {found.highest('power')}" + note

    target = f"above {ceiling} only grid straps on {'/'.join(supply_layers)}" if supply_layers \
        else f"up to {ceiling}"
    report.item("routed power layers", target, power_layers)


# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
# Reset synchronizers by reset port
# Found by structure, not by name: a flip-flop without scan whose
# asynchronous reset comes from a port, the first stage with its D tied and
# the second fed from the first.
def reset_synchronizers(design):
    block = design.block
    stages = {}
    for inst in block.getInsts():
        if design.kind(inst.getMaster()) != "flop":
            continue
        ports = set()
        for name in ("RESETN", "SETN", "RESET", "SET"):
            iterm = inst.findITerm(name)
            source = design.driver(iterm.getNet()) if iterm else None
            if isinstance(source, odb.dbBTerm):
                ports.add(source.getName())
        if len(ports) != 1:
            continue
        data = design.driver(inst.findITerm("D").getNet())
        stages.setdefault(ports.pop(), []).append((inst, data))

    synchronizers = {}
    for port, flops in stages.items():
        first = [inst for inst, data in flops
                 if isinstance(data, odb.dbITerm) and design.kind(data.getInst().getMaster()) == "tie"]
        second = [inst for inst, data in flops
                  if isinstance(data, odb.dbITerm) and first and data.getInst().getId() == first[0].getId()]
        if len(first) == 1 and len(second) == 1 and len(flops) == SYNCHRONIZER_STAGES:
            synchronizers[port] = (first[0], second[0], *resampling_stages(design, second[0]))
    return synchronizers


# Resampling stages
# The plain flip-flops that resample a synchronizer's output, each fed from
# the one before through repeaters only.
def resampling_stages(design, stage):
    found = []
    for _ in range(RESAMPLING_STAGES):
        output = stage.findITerm("QN") or stage.findITerm("Q")
        loads = []
        pending = [output.getNet()] if output and output.getNet() else []
        while pending:
            for iterm in pending.pop().getITerms():
                inst = iterm.getInst()
                kind = design.kind(inst.getMaster())
                if kind == "repeater" and iterm.isInputSignal():
                    net = inst.getFirstOutput().getNet() if inst.getFirstOutput() else None
                    if net:
                        pending.append(net)
                elif kind == "flop" and iterm.getMTerm().getName() == "D":
                    loads.append(inst)
        if len(loads) != 1:
            break
        stage = loads[0]
        found.append(stage)
    return found


# Scan chains
# Each SI pin is followed back, through buffers and inverters, to the QN of
# the flip-flop before it or to a scan_in port.
def trace_chains(design, pairs):
    block = design.block
    successors = {}
    broken = []
    scan_flops = []
    for inst in block.getInsts():
        if design.kind(inst.getMaster()) != "scan":
            continue
        scan_flops.append(inst)
        source = design.driver(inst.findITerm("SI").getNet())
        if isinstance(source, odb.dbBTerm) and source.getName().startswith("scan_in["):
            key = source.getName()
        elif isinstance(source, odb.dbITerm) and design.kind(source.getInst().getMaster()) == "scan":
            key = source.getInst().getName()
        else:
            broken.append(inst.getName())
            continue
        successors.setdefault(key, []).append(inst)

    chains = {}
    reached = set()
    for pair in pairs:
        head = f"scan_in[{pair}]"
        if block.findBTerm(head) is None:
            chains[pair] = {"error": f"no port {head}"}
            continue
        flops = []
        key = head
        error = None
        while key in successors:
            following = successors[key]
            if len(following) > 1:
                error = f"branches after {key}"
                break
            inst = following[0]
            if inst.getName() in reached:
                error = f"loops at {inst.getName()}"
                break
            reached.add(inst.getName())
            flops.append(inst)
            key = inst.getName()
        chains[pair] = {"flops": flops, "error": error}

        scan_out = block.findBTerm(f"scan_out[{pair}]")
        end = design.driver(scan_out.getNet()) if scan_out else None
        chains[pair]["end"] = end.getName() if isinstance(end, odb.dbBTerm) else \
            end.getInst().getName() if isinstance(end, odb.dbITerm) else None

    unstitched = [inst.getName() for inst in scan_flops if inst.getName() not in reached]
    return chains, scan_flops, unstitched, broken


def check_chain(design, chain, pair):
    if chain.get("error") and not chain.get("flops"):
        return False, chain["error"]
    flops = chain["flops"]
    head = f"scan_in[{pair}]"
    expected_end = flops[-1].getName() if flops else head
    clock_counts = collections.Counter(design.clock_root(inst) for inst in flops)
    clocks = sorted(clock_counts)
    problems = []
    if chain["error"]:
        problems.append(chain["error"])
    if not flops:
        problems.append("empty")
    if chain["end"] != expected_end:
        problems.append(f"scan_out[{pair}] driven by {chain['end'] or 'nothing'}")
    if len(flops) > CHAIN_LENGTH:
        problems.append("too long")
    if len(clocks) != 1 or clocks[0] not in ("clk_core", "clk_csr"):
        problems.append("clocks mixed or unknown")
    measured = f"{len(flops)} flip-flops, " + (" + ".join(
        f"{clock} {clock_counts[clock]}" if len(clocks) > 1 else clock for clock in clocks) or "no clock")
    return not problems, measured + ", " + outcome(problems, f"ends at scan_out[{pair}]")


def scan_items(report, design, own_pairs):
    # Traced once, on the first item that needs it
    @functools.cache
    def structure():
        synchronizers = reset_synchronizers(design)
        stages = {inst.getName() for pair in synchronizers.values() for inst in pair}
        return (", ".join(sorted(synchronizers)) or "none", stages, *trace_chains(design, own_pairs))

    def flop_types():
        ports, stages, chains, scan_flops, unstitched, broken = structure()
        others = [inst.getName() for inst in design.block.getInsts()
                  if design.kind(inst.getMaster()) == "flop" and inst.getName() not in stages]
        measured = f"{len(scan_flops)} scan, {len(stages)} synchronizer ({ports})"
        if others:
            measured += f", {len(others)} other{first_of(others)}"
        return not others, measured

    report.item("non-scan flip-flops", "all scan but the reset synchronizers", flop_types, placed_only=True)

    def stitched():
        ports, stages, chains, scan_flops, unstitched, broken = structure()
        measured = f"{len(scan_flops) - len(unstitched)} of {len(scan_flops)} on a chain"
        if broken:
            measured += f", SI of {broken[0]} not from a QN or scan_in"
        elif unstitched:
            measured += f", first off: {unstitched[0]}"
        return not unstitched and bool(scan_flops), measured

    report.item("scan flip-flops stitched", "every scan flip-flop", stitched, placed_only=True)

    for pair in own_pairs:
        report.item(f"scan chain {pair}", f"ends at scan_out[{pair}], <= {CHAIN_LENGTH}, one clock",
                    lambda pair=pair: check_chain(design, structure()[2][pair], pair), placed_only=True)

    def synchronizers_outside():
        ports, stages, chains, scan_flops, unstitched, broken = structure()
        touching = []
        for pair, chain in chains.items():
            nets = [design.block.findBTerm(f"scan_in[{pair}]").getNet()]
            nets += [signal_outputs(inst)[0].getNet() for inst in chain.get("flops", [])]
            for net in nets:
                for load in design.loads(net):
                    if isinstance(load, odb.dbITerm) and load.getInst().getName() in stages:
                        touching.append(load.getInst().getName())
            if chain.get("end") in stages:
                touching.append(chain["end"])
        measured = f"{len(stages)} synchronizer flip-flops, {len(touching)} on a chain"
        return not touching, measured

    report.item("reset synchronizers off the chains", "no chain through or ending on one",
                synchronizers_outside, placed_only=True)


# ---------------------------------------------------------------------------
# Slice
# ---------------------------------------------------------------------------
# Synthesized area
# Flip-flops are counted at the size of their scan twin, which replaces them
# one for one after the floorplan.
def synthesis_area(path):
    database, block = load_block(path)
    dbu = block.getDbUnitsPerMicron()
    cells = 0.0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        scan_name = re.sub(r"^DFFHQN(x\d)", r"SDFH\1", master.getName())
        if scan_name != master.getName():
            master = database.findMaster(scan_name)
            if master is None:
                raise RuntimeError(f"no scan twin {scan_name}")
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macros += area
        else:
            cells += area
    return cells, macros


def check_slice(report, design, synth_path):
    block = design.block
    die = design.die
    core = design.core
    core_area = design.um(core.dx()) * design.um(core.dy())
    site = block.getRows()[0].getSite()
    row_height = site.getHeight()

    # Outline
    def outline():
        sites = die.dx() / site.getWidth()
        rows = die.dy() / site.getHeight()
        margins = {core.xMin() - die.xMin(), core.yMin() - die.yMin(), die.xMax() - core.xMax(),
                   die.yMax() - core.yMax()}
        measured = f"{design.um(die.dx()):.3f} x {design.um(die.dy()):.3f} um ({sites:g} sites by {rows:g} rows), " \
                   f"margin {'/'.join(f'{design.um(margin):.3f}' for margin in sorted(margins))} um"
        exact = (sites, rows) == (SLICE_SITES, SLICE_ROWS) and margins == {round(CORE_MARGIN * design.dbu)}
        return exact, measured

    report.item("outline on the placement grid", f"{SLICE_SITES} sites by {SLICE_ROWS} rows, "
                f"core margin {CORE_MARGIN} um", outline)

    def outline_area():
        area = design.um(die.dx()) * design.um(die.dy())
        return SLICE_AREA[0] <= area <= SLICE_AREA[1], f"{area:.0f} um2"

    report.item("outline area", f"{SLICE_AREA[0]:,.0f} to {SLICE_AREA[1]:,.0f} um2", outline_area)

    # Utilization
    def utilization():
        cells, macros = synthesis_area(synth_path)
        floorplan = (cells + macros) / core_area
        measured = f"{100 * floorplan:.2f}% ({cells:.0f} + {macros:.0f} um2 over {core_area:.0f} um2)"
        if report.stage != "floorplan":
            placed = sum(design.um(inst.getBBox().getDX()) * design.um(inst.getBBox().getDY())
                         for inst in block.getInsts()
                         if is_placed(inst) and inst.getMaster().getType() != FILL_TYPE)
            measured += f", {report.stage} {100 * placed / core_area:.1f}%"
            measured += " without fill" if report.stage == "routed" else ""
        return abs(floorplan - SLICE_UTILIZATION) <= UTILIZATION_TOLERANCE, measured

    report.item("utilization at floorplan", f"{100 * SLICE_UTILIZATION:.0f}% +- "
                f"{100 * UTILIZATION_TOLERANCE:.0f} point", utilization)

    # Register files
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM_MASTER]

    def sram_count():
        statuses = sorted({inst.getPlacementStatus() for inst in srams})
        fixed = all(inst.getPlacementStatus() in FIXED for inst in srams)
        return len(srams) == SRAM_COUNT and fixed, f"{len(srams)} {'/'.join(statuses)}"

    report.item(f"{SRAM_MASTER} placed", f"{SRAM_COUNT}, FIRM or LOCKED", sram_count)

    # Stacks along the long edges
    stacks = {}
    for inst in srams:
        stacks.setdefault(inst.getBBox().xMin(), []).append(inst)
    per_stack = SRAM_COUNT // SRAM_STACKS

    def strip_top():
        if not srams:
            raise NotJudged(f"no {SRAM_MASTER}")
        return min(inst.getBBox().yMin() for inst in srams)

    def stack_shape():
        problems = []
        tops = []
        for x, members in sorted(stacks.items()):
            members.sort(key=lambda inst: inst.getBBox().yMin())
            if len(members) != per_stack:
                problems.append(f"{len(members)} at x {design.um(x):.2f}")
                continue
            for lower, upper in zip(members, members[1:]):
                gap = upper.getBBox().yMin() - lower.getBBox().yMax()
                if not 0 <= gap <= row_height:
                    problems.append(f"{design.um(gap):.2f} um gap at x {design.um(x):.2f}")
            tops.append(core.yMax() - members[-1].getBBox().yMax())
        if tops and max(map(abs, tops)) > row_height:
            problems.append(f"{design.um(max(tops, key=abs)):.2f} um below the north core edge")
        spans = sorted((members[0].getBBox().xMin(), members[0].getBBox().xMax()) for members in stacks.values())
        if spans and abs(spans[0][0] - core.xMin()) > site.getWidth():
            problems.append(f"west stack {design.um(spans[0][0] - core.xMin()):.2f} um off the core edge")
        if spans and abs(core.xMax() - spans[-1][1]) > site.getWidth():
            problems.append(f"east stack {design.um(core.xMax() - spans[-1][1]):.2f} um off the core edge")
        strip = strip_top() - core.yMin()
        if strip <= 0:
            problems.append("no strip below the stacks")
        measured = f"{len(stacks)} stacks of {'/'.join(str(len(m)) for m in stacks.values())}, " \
                   f"strip {design.um(strip):.2f} um, " + outcome(problems, "at the long core edges and the north "
                                                                              "core edge")
        return len(stacks) == SRAM_STACKS and not problems, measured

    report.item("register file stacks", f"{SRAM_STACKS} stacks of {per_stack} against the west, east and "
                "north core edges, strip below", stack_shape)

    # Pin edges into the logic column
    def pin_sides():
        faces = {}
        problems = []
        if len(stacks) != len(SRAM_ORIENTS):
            raise NotJudged(f"{len(stacks)} stacks, not {len(SRAM_ORIENTS)}")
        for expected, (x, members) in zip(SRAM_ORIENTS, sorted(stacks.items())):
            sides = set()
            for inst in members:
                box = inst.getBBox()
                for iterm in inst.getITerms():
                    if not is_supply(iterm):
                        pin = iterm.getBBox()
                        sides.add("west" if pin.xMin() - box.xMin() < box.xMax() - pin.xMax() else "east")
                if inst.getOrient() != expected:
                    problems.append(f"{inst.getName()} {inst.getOrient()}, not {expected}")
            if len(sides) != 1:
                problems.append(f"pins on {'+'.join(sorted(sides))} at x {design.um(x):.2f}")
            faces[x] = sides.pop() if len(sides) == 1 else None

        spans = sorted((members[0].getBBox().xMin(), members[0].getBBox().xMax(), faces[x])
                       for x, members in stacks.items())
        columns = []
        bounds = [(core.xMin(), core.xMin(), "core")] + spans + [(core.xMax(), core.xMax(), "core")]
        for left, right in zip(bounds, bounds[1:]):
            width = right[0] - left[1]
            into_left = left[2] == "east"
            into_right = right[2] == "west"
            if width <= row_height:
                if into_left or into_right:
                    problems.append(f"pins against a neighbour at x {design.um(left[1]):.2f}")
                continue
            if into_left and into_right:
                columns.append(design.um(width))
                if design.um(width) < LOGIC_COLUMN_WIDTH:
                    problems.append(f"column at x {design.um(left[1]):.2f} too narrow")
            elif into_left or into_right:
                problems.append(f"{design.um(width):.1f} um gap at x {design.um(left[1]):.2f} "
                                "not flanked by two facing stacks")
        measured = f"column {', '.join(f'{width:.2f}' for width in columns) or 'none'} um"
        measured += ", " + outcome(problems, "every stack faces one")
        return not problems and 2 * len(columns) == len(stacks), measured

    report.item("register file pins face the column", f"{'/'.join(SRAM_ORIENTS)} west to east, facing "
                f"stacks, column >= {LOGIC_COLUMN_WIDTH:.0f} um", pin_sides)

    # Pins
    # Each signal pin is named by its edge: the pin edge (south) on M3 or
    # M5, or a long edge on M4 below the lowest register file.
    # Write pins of a far file (files 2 and 3 of each stack), by the stack
    # that holds the bits: west for files 0 to 3, east for 4 to 7
    def far_file_side(name):
        file = far_file(name)
        if file is None:
            return None
        return "west" if file < per_stack else "east"

    @functools.cache
    def far_span():
        bottoms = sorted({inst.getBBox().yMin() for inst in srams})
        tops = sorted({inst.getBBox().yMax() for inst in srams})
        if len(bottoms) <= min(FAR_FILES):
            raise NotJudged(f"{len(bottoms)} register file rows")
        return bottoms[min(FAR_FILES)], tops[-1]

    @functools.cache
    def pin_edges():
        top = strip_top()
        far_bottom, far_top = far_span()
        edges = collections.defaultdict(list)
        for bterm in bterms(block):
            boxes = pin_boxes(bterm)
            far_side = far_file_side(bterm.getName())
            for box in boxes:
                layer = box.getTechLayer().getName()
                beside_far = layer == SIDE_PIN_LAYER and box.yMin() >= far_bottom and box.yMax() <= far_top
                if box.yMin() == die.yMin() and layer in EDGE_PIN_LAYERS:
                    edge = "south"
                elif box.xMin() == die.xMin() and layer == SIDE_PIN_LAYER and box.yMax() <= top:
                    edge = "west"
                elif box.xMax() == die.xMax() and layer == SIDE_PIN_LAYER and box.yMax() <= top:
                    edge = "east"
                elif box.xMin() == die.xMin() and beside_far and far_side == "west":
                    edge = "west far"
                elif box.xMax() == die.xMax() and beside_far and far_side == "east":
                    edge = "east far"
                else:
                    edge = "off"
                if far_side and not edge.endswith("far"):
                    edge = "off"
                edges[edge].append((bterm.getName(), layer, box))
            if not boxes:
                edges["off"].append((bterm.getName(), "none", None))
        return edges

    def signal_pins():
        edges = pin_edges()
        layers = collections.Counter(layer for _, layer, _ in edges["south"])
        strays = [name for name, _, _ in edges["off"]]
        measured = f"south {len(edges['south'])} (" + ", ".join(f"{layer} {layers[layer]}" for layer in
                                                                  sorted(layers)) + ")"
        measured += f", west {len(edges['west'])}, east {len(edges['east'])} below " \
                    f"{design.um(strip_top() - die.yMin()):.2f} um, far files' write pins west " \
                    f"{len(edges['west far'])}, east {len(edges['east far'])}, {len(strays)} off" + first_of(strays)
        return not strays and bool(edges["south"]), measured

    report.item("signal pins", f"south edge {'/'.join(EDGE_PIN_LAYERS)}, far files' write pins "
                f"{SIDE_PIN_LAYER} beside them, the rest {SIDE_PIN_LAYER} on west and east within the strip",
                signal_pins)

    def pin_spacing():
        edges = pin_edges()
        found = []
        closest = []
        for edge in ("south", "west", "east", "west far", "east far"):
            axis = "x" if edge == "south" else "y"
            by_layer = collections.defaultdict(list)
            for name, layer, box in edges[edge]:
                centre = (box.xMin() + box.xMax()) / 2 if axis == "x" else (box.yMin() + box.yMax()) / 2
                by_layer[layer].append((centre, name))
            for layer, centres in sorted(by_layer.items()):
                if len(centres) < 2:
                    continue
                centres.sort()
                pitch = design.pitch(layer, axis)
                steps = [(upper[0] - lower[0], f"{lower[1]}/{upper[1]}") for lower, upper in zip(centres, centres[1:])]
                found.append(f"{edge} {layer} {min(steps)[0] / pitch:.2f}")
                closest += [pair for step, pair in steps if step < PIN_TRACKS * pitch]
        if not found:
            raise NotJudged("no two pins on one edge and layer")
        measured = "closest in tracks: " + ", ".join(found)
        if closest:
            measured += f", {len(closest)} pairs closer{first_of(closest)}"
        return not closest, measured

    report.item("pin spacing", f"pins of one layer and edge >= {PIN_TRACKS} tracks apart", pin_spacing)

    def clock_pin():
        clock = block.findBTerm("clk_core")
        boxes = pin_boxes(clock) if clock else []
        if not boxes:
            raise NotJudged("no clk_core pin")
        middle = (die.xMin() + die.xMax()) / 2
        offsets = [design.um((box.xMin() + box.xMax()) / 2 - middle) for box in boxes]
        south = all(box.yMin() == die.yMin() for box in boxes)
        measured = f"{'south edge' if south else 'off the south edge'}, " + \
                   ", ".join(f"{offset:+.3f} um from the middle" for offset in offsets)
        return south and all(abs(offset) <= CLOCK_PIN_OFFSET for offset in offsets), measured

    report.item("core clock pin", f"south edge, within {CLOCK_PIN_OFFSET:.0f} um of its middle", clock_pin)

    def supply_pins():
        supplies = bterms(block, supply=True)
        layers = sorted(layer_names(pin_boxes(*supplies)))
        names = sorted(bterm.getName() for bterm in supplies)
        measured = f"{', '.join(names) or 'none'} on {'/'.join(layers) or 'no layer'}"
        return len(supplies) >= 2 and layers == [SLICE_SUPPLY_LAYER] and \
            all(pin_boxes(bterm) for bterm in supplies), measured

    # The grid stage, after the floorplan, makes the supply pins
    report.item("supply pins", SLICE_SUPPLY_LAYER, supply_pins, placed_only=True)

    # Layers
    report.item("routing layers in the flow", f"up to {SLICE_TOP_LAYER}",
                lambda: check_routing_settings(design, "cpl_slice", SLICE_TOP_LAYER))
    report.item("layers used in the database", f"up to {SLICE_TOP_LAYER}",
                lambda: check_layer_ceiling(design, SLICE_TOP_LAYER))
    if report.stage == "routed":
        routed_items(report, design, functools.cache(lambda: Wiring(design)), SLICE_TOP_LAYER, ())

    scan_items(report, design, SLICE_SCAN_PAIRS)


def check_layer_ceiling(design, top_layer):
    block = design.block
    used = dict.fromkeys(layer_names(pin_boxes(*bterms(block))), "signal pin")
    for obstruction in block.getObstructions():
        layer = obstruction.getBBox().getTechLayer()
        if layer.getRoutingLevel() > 0:
            used.setdefault(layer.getName(), "blockage")
    for _, box in special_boxes(block.getNets()):
        if not box.isVia():
            used.setdefault(box.getTechLayer().getName(), "special wire")
    for master in {inst.getMaster().getName(): inst.getMaster() for inst in block.getInsts()}.values():
        for box in master.getObstructions():
            layer = box.getTechLayer()
            if layer is not None and layer.getRoutingLevel() > 0:
                used.setdefault(layer.getName(), f"{master.getName()} obstruction")
    above = [f"{layer} {used[layer]}" for layer in layers_above(design, used, top_layer)]
    measured = f"highest {highest(design, used)}" + (f", above: {', '.join(above)}" if above else "")
    return not above, measured


# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------
def check_top(report, design):
    block = design.block
    die = design.die
    width = design.um(die.dx())
    height = design.um(die.dy())
    site = block.getRows()[0].getSite()
    step_x = design.um(site.getWidth())
    step_y = design.um(site.getHeight())

    # Die
    def die_width():
        return abs(width - DIE_WIDTH) <= step_x, f"{width:.3f} um ({die.dx() / site.getWidth():g} sites)"

    report.item("die width", f"{DIE_WIDTH} um +- one site ({step_x:.3f} um)", die_width)

    def die_ratio():
        ratio = height / width
        return DIE_RATIO[0] <= ratio <= DIE_RATIO[1], f"{width:.2f} x {height:.2f} um, ratio {ratio:.2f}"

    report.item("die aspect", f"height/width {DIE_RATIO[0]} to {DIE_RATIO[1]}", die_ratio)

    def die_area():
        area = width * height
        return area <= DIE_AREA, f"{area:,.0f} um2"

    report.item("die area", f"<= {DIE_AREA:,.0f} um2", die_area)

    # Slices
    slices = [inst for inst in block.getInsts() if inst.getMaster().getName() == "cpl_slice"]

    def slice_count():
        fixed = sum(1 for inst in slices if inst.getPlacementStatus() in FIXED)
        return len(slices) == SLICE_COUNT and fixed == len(slices), f"{len(slices)}, {fixed} fixed"

    report.item("cpl_slice instances", f"{SLICE_COUNT}, FIRM or LOCKED", slice_count)

    # Slice rows
    # A slice whose centre is above the die's middle is in the upper row.
    middle = (die.yMin() + die.yMax()) / 2
    rows = {True: [], False: []}
    for inst in sorted(slices, key=lambda inst: inst.getBBox().xMin()):
        rows[inst.getBBox().yMin() + inst.getBBox().yMax() >= 2 * middle].append(inst)
    upper, lower = rows[True], rows[False]

    # Band between the rows, bottom and top
    def band():
        if not upper or not lower:
            raise NotJudged(f"{len(upper)} upper and {len(lower)} lower slices")
        return max(inst.getBBox().yMax() for inst in lower), min(inst.getBBox().yMin() for inst in upper)

    # Side pins may stand on the long edges up to the top of the strip. The
    # abstract does not show the register files, so the strip is taken from
    # their height.
    def slice_orientation():
        problems = []
        away = []
        reach = 0
        if slices:
            reach = slices[0].getMaster().getHeight() - design.dbu * (CORE_MARGIN + SRAM_COUNT // SRAM_STACKS *
                                                                     SRAM_HEIGHT)
        far_file_height = design.dbu * SRAM_HEIGHT
        for row, members, orient in (("upper", upper, "R0"), ("lower", lower, "MX")):
            order = [slice_index(inst) for inst in members]
            wanted = [2 * slot + (row == "lower") for slot in range(SLICE_SLOTS)]
            if order != wanted:
                problems.append(f"{row} row {order}")
            for inst in members:
                box = inst.getBBox()
                if inst.getOrient() != orient:
                    problems.append(f"{inst.getName()} {inst.getOrient()}")
                edge = box.yMin() if row == "upper" else box.yMax()
                if edge not in band():
                    away.append(inst.getName())
                off_edge = 0
                pins = [(iterm.getMTerm().getName(), iterm.getBBox()) for iterm in inst.getITerms()
                        if not is_supply(iterm)]
                for name, pin in pins:
                    depth = pin.yMax() - edge if row == "upper" else edge - pin.yMin()
                    height = pin.yMax() - pin.yMin()
                    on_edge = (pin.yMin() if row == "upper" else pin.yMax()) == edge
                    on_side = pin.xMin() == box.xMin() or pin.xMax() == box.xMax()
                    beside_far = far_file(name) is not None and depth - height >= reach + min(FAR_FILES) * far_file_height
                    off_edge += not on_edge and not (on_side and (depth <= reach or beside_far))
                if off_edge or not pins:
                    problems.append(f"{inst.getName()} {off_edge} of {len(pins)} pins off the band edge")
        by_index = {slice_index(inst): inst for inst in slices}
        for slot in range(SLICE_SLOTS):
            pair = [by_index.get(2 * slot), by_index.get(2 * slot + 1)]
            if None not in pair and pair[0].getBBox().xMin() != pair[1].getBBox().xMin():
                problems.append(f"slot {slot} x {design.um(pair[0].getBBox().xMin()):.3f}/"
                                f"{design.um(pair[1].getBBox().xMin()):.3f}")
        if away:
            problems.append(f"{len(away)} pin edges off the band{first_of(away)}")
        measured = f"{len(upper)} upper, {len(lower)} lower, " + outcome(problems, "pin edges face the band")
        return len(upper) == len(lower) == SLICE_SLOTS and not problems, measured

    report.item("slice orientation and order", "upper 0/2/4/6 R0, lower 1/3/5/7 MX west to east, "
                "slot pairs at one x, pins to the band", slice_orientation)

    def band_height():
        bottom, top = band()
        measured = f"{design.um(top - bottom):.2f} um ({design.um(bottom):.3f} to {design.um(top):.3f})"
        if not bottom < middle < top:
            measured += ", off the die's middle"
        return BAND_HEIGHT[0] <= design.um(top - bottom) <= BAND_HEIGHT[1] and bottom < middle < top, measured

    report.item("band between the slice rows", f"{BAND_HEIGHT[0]:.0f} to {BAND_HEIGHT[1]:.0f} um, "
                "across the middle", band_height)

    # Channels
    # Each side of a slice but its pin edge faces a channel, which reaches
    # to the nearest slice across it or to the die's edge.
    def channels():
        band()
        boxes = {inst.getName(): bounds(inst.getBBox()) for inst in slices}
        sides = []
        for inst in slices:
            left, bottom, right, top = boxes[inst.getName()]
            others = [box for name, box in boxes.items() if name != inst.getName()]
            beside = [box for box in others if box[1] < top and box[3] > bottom]
            across = [box for box in others if box[0] < right and box[2] > left]
            gaps = {
                "west": left - max([box[2] for box in beside if box[2] <= left] + [die.xMin()]),
                "east": min([box[0] for box in beside if box[0] >= right] + [die.xMax()]) - right,
                "south": bottom - max([box[3] for box in across if box[3] <= bottom] + [die.yMin()]),
                "north": min([box[1] for box in across if box[1] >= top] + [die.yMax()]) - top,
            }
            del gaps["south" if inst in upper else "north"]
            sides += [(design.um(gap), f"{inst.getName()} {side}") for side, gap in gaps.items()]
        narrowest, widest = min(sides), max(sides)
        measured = f"{len(sides)} slice sides {narrowest[0]:.2f} to {widest[0]:.2f} um (widest {widest[1]})"
        return widest[0] <= CHANNEL_WIDTH and narrowest[0] >= 0, measured

    report.item("plain channels", f"<= {CHANNEL_WIDTH:.0f} um", channels)

    # Keep-out
    blockages = [blockage for blockage in block.getBlockages()
                 if abs(design.um(blockage.getBBox().getDX()) - KEEPOUT_SIZE) <= step_x
                 and abs(design.um(blockage.getBBox().getDY()) - KEEPOUT_SIZE) <= step_y]
    keepouts = [bounds(blockage.getBBox()) for blockage in blockages]

    def keepout():
        if len(keepouts) != 1:
            return False, f"{len(keepouts)} placement blockages of {KEEPOUT_SIZE:.0f} um square"
        left, bottom, right, top = keepouts[0]
        centre_x = design.um(left + right) / 2
        centre_y = design.um(bottom + top) / 2
        target_x = design.um(die.xMin()) + width - width / 3
        target_y = design.um(die.yMin()) + height / 2
        measured = f"{design.um(right - left):.2f} x {design.um(top - bottom):.2f} um at " \
                   f"({centre_x:.3f}, {centre_y:.3f}), wanted ({target_x:.3f}, {target_y:.3f})"
        hard = not blockages[0].isSoft() and blockages[0].getMaxDensity() == 0
        measured += ", hard" if hard else ", soft or partial"
        placed = abs(centre_x - target_x) <= step_x and abs(centre_y - target_y) <= step_y
        return placed and hard, measured

    report.item("keep-out position", f"hard {KEEPOUT_SIZE:.0f} um square at (W - W/3, H/2) "
                f"+- {step_x:.3f}/{step_y:.2f} um", keepout)

    def keepout_area():
        if len(keepouts) != 1:
            raise NotJudged("no single keep-out")
        return keepouts[0]

    def keepout_free():
        area = keepout_area()
        inside = []
        unplaced = 0
        for inst in block.getInsts():
            if not is_placed(inst):
                unplaced += 1
            elif overlaps(bounds(inst.getBBox()), area):
                inside.append(inst.getName())
        if unplaced and report.stage != "floorplan":
            raise NotJudged(f"{unplaced} instances unplaced")
        return not inside, f"{len(inside)} instances inside" + first_of(inside)

    report.item("keep-out free of instances", "none", keepout_free)

    def keepout_routing():
        area = keepout_area()
        by_layer = {}
        for obstruction in block.getObstructions():
            box = obstruction.getBBox()
            by_layer.setdefault(box.getTechLayer().getName(), []).append(box)
        bare = [layer for layer in KEEPOUT_LAYERS if not covered(by_layer.get(layer, []), *area)]
        closed = [layer for layer in KEEPOUT_LAYERS if layer not in bare]
        measured = "covered on " + ("/".join(closed) or "none")
        if bare:
            measured += f", open on {'/'.join(bare)}"
        return not bare, measured

    report.item("keep-out routing blockages", "/".join(KEEPOUT_LAYERS), keepout_routing)

    wiring = functools.cache(lambda: Wiring(design, keepouts[0] if len(keepouts) == 1 else None, slices))

    def keepout_wires():
        keepout_area()
        found = wiring()
        measured = f"{len(found.inside)} signal shapes inside{first_of(found.inside)}{found.unrouted_note()}"
        return not found.inside and not found.unrouted, measured

    if report.stage == "routed":
        report.item("keep-out free of signal wires", f"no wire or via on {'/'.join(KEEPOUT_LAYERS)}",
                    keepout_wires)

    # Band order
    # Placed cells of a register group by name, with their centres in um
    def group_centres(prefixes):
        centres = []
        for inst in block.getInsts():
            name = inst.getName().replace("\\", "")
            if name.startswith(prefixes) and is_placed(inst):
                box = inst.getBBox()
                centres.append((name, design.um(box.xMin() + box.xMax()) / 2, design.um(box.yMin() + box.yMax()) / 2))
        if not centres:
            raise NotJudged(f"no placed cells of {prefixes[0]}")
        return centres

    def slot_span(slot):
        inst = {slice_index(inst): inst for inst in slices}.get(2 * slot)
        if inst is None:
            raise NotJudged(f"no slice {2 * slot}")
        return design.um(inst.getBBox().xMin()), design.um(inst.getBBox().xMax())

    def outside(centres, test):
        return [name for name, x, y in centres if not test(x, y)]

    def away(label, strays, centres):
        mean = sum(x for _, x, _ in centres) / len(centres)
        return f"{label} {len(set(strays))} of {len(centres)} away, mean x {mean:.1f}"

    def half_registers():
        left_edge, _, right_edge, _ = [design.um(value) for value in keepout_area()]
        problems = []
        count = 0
        for slot in range(SLICE_SLOTS):
            left, right = slot_span(slot)
            centres = group_centres(tuple(prefix.format(slot) for prefix in HALF_PREFIXES))
            count += len(centres)
            strays = outside(centres, lambda x, y: left - SLOT_TOLERANCE <= x <= right + SLOT_TOLERANCE)
            if left < right_edge and right > left_edge:
                strays += outside(centres, lambda x, y: x < left_edge)
            if strays:
                problems.append(away(f"slot {slot}", strays, centres))
        return not problems, outcome(problems, f"{count} cells in their slots")

    report.item("column half registers", f"in their slot +- {SLOT_TOLERANCE} um, west of the keep-out "
                "in its slot", half_registers, placed_only=True)

    def return_registers():
        _, _, right_edge, _ = [design.um(value) for value in keepout_area()]
        problems = []
        count = 0
        for column in range(SLICE_SLOTS // 2):
            boundary = (slot_span(2 * column)[1] + slot_span(2 * column + 1)[0]) / 2
            centres = group_centres((RETURN_PREFIX.format(column),))
            count += len(centres)
            if column == 1:
                east = slot_span(2 * column + 1)[1] + SLOT_TOLERANCE
                strays = outside(centres, lambda x, y: right_edge < x <= east)
            else:
                strays = outside(centres, lambda x, y: abs(x - boundary) <= RETURN_REACH)
            if strays:
                problems.append(away(f"column {column}", strays, centres))
        return not problems, outcome(problems, f"{count} cells at their slot boundaries")

    report.item("column return registers", f"west within {RETURN_REACH:.0f} um of its slot boundary, "
                "east between the keep-out and its east slot's edge", return_registers, placed_only=True)

    def register_port():
        bottom, top = band()
        middle_y = design.um(bottom + top) / 2
        centre_x = (slot_span(SLICE_SLOTS // 2 - 1)[1] + slot_span(SLICE_SLOTS // 2)[0]) / 2
        centres = group_centres(PORT_PREFIXES)
        strays = outside(centres, lambda x, y: abs(x - centre_x) <= PORT_REACH and y >= middle_y)
        mean = sum(x for _, x, _ in centres) / len(centres)
        return not strays, f"{len(strays)} of {len(centres)} away, mean x {mean:.1f} (channel {centre_x:.1f})"

    report.item("register port", f"within {PORT_REACH:.0f} um of the centre channel, upper half of the band",
                register_port, placed_only=True)

    def core_reset():
        pin = block.findBTerm("rst_core_n")
        if pin is None:
            raise NotJudged("no rst_core_n")
        pin_x = design.um(pin.getBBox().xMin() + pin.getBBox().xMax()) / 2
        pin_y = design.um(pin.getBBox().yMin() + pin.getBBox().yMax()) / 2
        centres = group_centres((RESET_PREFIX,))
        strays = outside(centres, lambda x, y: abs(x - pin_x) <= RESET_REACH and abs(y - pin_y) <= RESET_REACH)
        mean = sum(x for _, x, _ in centres) / len(centres)
        return not strays, f"{len(strays)} of {len(centres)} away, mean x {mean:.1f}"

    report.item("core reset synchronizer", f"within {RESET_REACH:.0f} um of rst_core_n", core_reset,
                placed_only=True)

    def scheduler():
        east_slot = slot_span(SLICE_SLOTS // 2)
        centre_x = (slot_span(SLICE_SLOTS // 2 - 1)[1] + east_slot[0]) / 2
        centres = group_centres((SCHEDULER_PREFIX,))
        strays = outside(centres, lambda x, y: centre_x - SCHEDULER_REACH - SLOT_TOLERANCE <= x
                         <= east_slot[0] + SLOT_TOLERANCE)
        return not strays, away("scheduler", strays, centres)

    report.item("table and scheduler", f"from {SCHEDULER_REACH:.0f} um west of the centre channel "
                f"to slot {SLICE_SLOTS // 2}'s west edge", scheduler, placed_only=True)

    def west_end():
        left = min(design.um(row.getBBox().xMin()) for row in block.getRows())
        centres = group_centres(WEST_END_PREFIXES)
        strays = outside(centres, lambda x, y: x <= left + WEST_END_REACH + SLOT_TOLERANCE)
        return not strays, away("realign and output", strays, centres)

    report.item("realign and output registers", f"within {WEST_END_REACH:.0f} um of the band's west end",
                west_end, placed_only=True)

    def merge_register():
        boundary = (slot_span(0)[1] + slot_span(1)[0]) / 2
        centres = group_centres((MERGE_PREFIX,))
        strays = outside(centres, lambda x, y: abs(x - boundary) <= RETURN_REACH)
        return not strays, away("merge", strays, centres)

    report.item("merge register", f"within {RETURN_REACH:.0f} um of the west slot boundary", merge_register,
                placed_only=True)

    # Slices free of top wires
    def slices_clear():
        if len(slices) != SLICE_COUNT:
            raise NotJudged(f"{len(slices)} slices")
        found = wiring()
        measured = f"{len(found.over)} shapes over a slice{first_of(found.over)}, {found.at_pins} at their pins"
        return not found.over and not found.unrouted, measured + found.unrouted_note()

    if report.stage == "routed":
        report.item("slices free of top wires", f"signal and clock shapes only within {PIN_ACCESS:.0f} um of "
                    "the slice's own pin", slices_clear)

    # Pins
    def stream_pins():
        bottom, top = band()
        return check_pin_side(block, WEST_PINS, WEST_PIN_LAYERS,
                              lambda box: box.xMin() == die.xMin() and bottom <= box.yMin() and box.yMax() <= top,
                              "west")

    report.item("stream pins", f"west edge within the band, {'/'.join(WEST_PIN_LAYERS)}", stream_pins)
    report.item("register and scan pins", f"north edge, {'/'.join(NORTH_PIN_LAYERS)}",
                lambda: check_pin_side(block, NORTH_PINS, NORTH_PIN_LAYERS,
                                       lambda box: box.yMax() == die.yMax(), "north"))

    def pin_groups():
        strays = [bterm.getName() for bterm in bterms(block)
                  if not re.match(WEST_PINS, bterm.getName()) and not re.match(NORTH_PINS, bterm.getName())]
        return not strays, f"{len(strays)} outside" + first_of(strays)

    report.item("every signal pin in an edge group", "none outside", pin_groups)

    # Layers
    report.item("routing layers in the flow", f"up to {TOP_TOP_LAYER}",
                lambda: check_routing_settings(design, "suricate_cpl", TOP_TOP_LAYER))

    def signal_pin_layers():
        layers = layer_names(pin_boxes(*bterms(block)))
        above = layers_above(design, layers, TOP_TOP_LAYER)
        return not above and bool(layers), f"{'/'.join(sorted(layers, key=design.level))}"

    report.item("signal pin layers", f"up to {TOP_TOP_LAYER}", signal_pin_layers)

    def supply_straps():
        found = {}
        for net, box in special_boxes(filter(is_supply, block.getNets())):
            if not box.isVia() and box.getWireShapeType() == GRID_SHAPE:
                found.setdefault(net.getName(), set()).add(box.getTechLayer().getName())
        missing = [f"{net} {layer}" for net in ("VDD", "VSS") for layer in TOP_SUPPLY_LAYERS
                   if layer not in found.get(net, set())]
        above = layers_above(design, set().union(*found.values()), highest(design, TOP_SUPPLY_LAYERS))
        measured = "; ".join(f"{net} {'/'.join(sorted(layers, key=design.level))}"
                             for net, layers in sorted(found.items())) or "no straps"
        if missing:
            measured += f", missing {', '.join(missing)}"
        return not missing and not above, measured

    # The grid stage, after the floorplan, makes the straps
    report.item("supply straps", f"VDD and VSS on {'/'.join(TOP_SUPPLY_LAYERS)}", supply_straps, placed_only=True)
    if report.stage == "routed":
        routed_items(report, design, wiring, TOP_TOP_LAYER, TOP_SUPPLY_LAYERS)

    # Slice chains through the top
    by_index = {slice_index(inst): inst for inst in slices}

    def through_slice(pair):
        inst = by_index.get(pair // 2)
        if inst is None:
            raise NotJudged(f"no slice {pair // 2}")
        scan_in = block.findBTerm(f"scan_in[{pair}]")
        scan_out = block.findBTerm(f"scan_out[{pair}]")
        if scan_in is None or scan_out is None:
            raise NotJudged(f"no port pair {pair}")
        pin_in = inst.findITerm(f"scan_in[{pair % 2}]")
        pin_out = inst.findITerm(f"scan_out[{pair % 2}]")
        loads = design.loads(scan_in.getNet())
        source = design.driver(scan_out.getNet())
        enters = pin_in is not None and [load.getId() for load in loads] == [pin_in.getId()] \
            and isinstance(loads[0], odb.dbITerm)
        leaves = pin_out is not None and isinstance(source, odb.dbITerm) and source.getId() == pin_out.getId()
        measured = f"scan_in[{pair}] {'reaches' if enters else 'misses'} {inst.getName()}, " \
                   f"scan_out[{pair}] {'from' if leaves else 'not from'} its scan_out[{pair % 2}]"
        return enters and leaves, measured

    for pair in SLICE_SCAN_PORTS:
        report.item(f"scan pair {pair} through slice", f"slice {pair // 2} chain {pair % 2}",
                    lambda pair=pair: through_slice(pair))

    scan_items(report, design, TOP_SCAN_PAIRS)


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Check a level against its floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=("cpl_slice", "suricate_cpl"))
    parser.add_argument("--odb", required=True)
    parser.add_argument("--synth", help="synthesized database of the slice (default: next to --odb)")
    parser.add_argument("--stage", choices=("floorplan", "placed", "routed"),
                        help="default: routed where the database holds wires, else placed")
    arguments = parser.parse_args()

    report = Report(arguments.level, arguments.stage or "placed")
    try:
        database, block = load_block(arguments.odb)
        if block.getName() != arguments.level:
            raise RuntimeError(f"{arguments.odb} holds {block.getName()}, not {arguments.level}")
        report.stage = arguments.stage or ("routed" if has_wires(block) else "placed")
        design = Design(database, block)
        if arguments.level == "cpl_slice":
            synth = arguments.synth or os.path.join(os.path.dirname(arguments.odb), "synth.odb")
            check_slice(report, design, synth)
        else:
            check_top(report, design)
    except Exception as error:
        report.fail("database", f"cannot run: {type(error).__name__}: {error}", arguments.odb)

    return 0 if report.print() else 1


sys.exit(main())
