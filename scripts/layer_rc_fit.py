# ---------------------------------------------------------------------------
# layer_rc_fit.py : wire capacitance per layer fitted to an extraction
# ---------------------------------------------------------------------------
import argparse
import sys

import odb

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
PLATFORM_CAPACITANCE = {"M2": 0.184542, "M3": 0.153955, "M4": 0.189434,
                        "M5": 0.171593, "M6": 0.176146, "M7": 0.147030}


def routed_lengths(block):
    """Routed wire length in um per layer of every signal net"""
    dbu = block.getDefUnits()
    decoder_ops = odb.dbWireDecoder
    lengths = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        length = dict((layer, 0.0) for layer in LAYERS)
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        layer = None
        last = None
        while True:
            op = decoder.next()
            if op == decoder_ops.END_DECODE:
                break
            if op in (decoder_ops.PATH, decoder_ops.JUNCTION, decoder_ops.SHORT, decoder_ops.VWIRE):
                layer = decoder.getLayer().getName()
                last = None
            elif op in (decoder_ops.POINT, decoder_ops.POINT_EXT):
                point = decoder.getPoint()
                if last is not None and layer in length:
                    length[layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / dbu
                last = point
            elif op in (decoder_ops.TECH_VIA, decoder_ops.VIA):
                via = decoder.getTechVia() if op == decoder_ops.TECH_VIA else decoder.getVia()
                bottom = via.getBottomLayer().getName()
                layer = via.getTopLayer().getName() if layer == bottom else bottom
        lengths[net.getName().replace("\\", "")] = length
    return lengths


def extracted_capacitance(path):
    """Total capacitance in fF of every net of a SPEF file"""
    names = {}
    capacitance = {}
    in_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and line[1:2].isdigit():
                    index, name = line.split(None, 1)
                    names[index] = name.strip()
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    raise ValueError("unparsed line: " + line.strip())
                name = names.get(fields[1], fields[1]).replace("\\", "")
                capacitance[name] = float(fields[2]) * 1000.0
    return capacitance


def least_squares(rows, values):
    """Solve the normal equations of rows x = values by elimination"""
    size = len(rows[0])
    matrix = [[0.0] * (size + 1) for _ in range(size)]
    for row, value in zip(rows, values):
        for i in range(size):
            for j in range(size):
                matrix[i][j] += row[i] * row[j]
            matrix[i][size] += row[i] * value
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(matrix[r][column]))
        if abs(matrix[pivot][column]) < 1e-12:
            raise ValueError("no wire on " + LAYERS[column])
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        for r in range(size):
            if r != column:
                factor = matrix[r][column] / matrix[column][column]
                for c in range(column, size + 1):
                    matrix[r][c] -= factor * matrix[column][c]
    return [matrix[i][size] / matrix[i][i] for i in range(size)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--min-length", type=float, default=20.0)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    lengths = routed_lengths(block)
    capacitance = extracted_capacitance(args.spef)

    rows = []
    values = []
    for name, length in lengths.items():
        total = sum(length.values())
        if total < args.min_length:
            continue
        if name not in capacitance:
            raise ValueError("routed net %s has no parasitics" % name)
        rows.append([length[layer] for layer in LAYERS])
        values.append(capacitance[name])
    if len(rows) < 100:
        raise ValueError("only %d nets of %.0f um or more" % (len(rows), args.min_length))
    fitted = least_squares(rows, values)

    ratios = sorted(value / sum(c * l for c, l in zip(fitted, row)) for row, value in zip(rows, values))
    print("nets fitted: %d signal nets of %.0f um or more" % (len(rows), args.min_length))
    for layer, value in zip(LAYERS, fitted):
        print("%-3s %.4f fF/um  platform %.4f  ratio %.2f  wire %9.0f um" % (
            layer, value, PLATFORM_CAPACITANCE[layer], value / PLATFORM_CAPACITANCE[layer],
            sum(row[LAYERS.index(layer)] for row in rows)))
    print("extracted over fitted, per net: median %.2f, 10th percentile %.2f, 90th %.2f" % (
        ratios[len(ratios) // 2], ratios[len(ratios) // 10], ratios[9 * len(ratios) // 10]))


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print("layer_rc_fit: %s" % error)
        sys.exit(1)
