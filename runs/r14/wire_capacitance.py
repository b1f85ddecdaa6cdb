"""Routed wire length against extracted capacitance, net by net (run r14 record).

Usage: python3 runs/r14/wire_capacitance.py build/bonito_hcf/6_final.def build/signoff/bonito_hcf/parasitics/typ_1p20V_25C.spef

Sums the Manhattan length of each net's routed segments in the DEF and reads each net's total capacitance
from the SPEF (scaled by its C_UNIT), then prints the capacitance per micron over the nets longer than 50 um.
Vias and patches add no length. Exits with an error when either file yields no net.
"""
import re
import statistics
import sys

def net_segments(def_path):
    """Each net's routed length in database units, layer by layer, and the USE keywords of its entry."""
    point = re.compile(r'\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)')
    nets, name, per_layer, uses = {}, None, None, None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith('NETS'):
                break
        for line in handle:
            if line.startswith('END NETS'):
                break
            text = line.strip()
            if text.startswith('- '):
                name, per_layer, uses = text.split()[1], {}, set(re.findall(r'\+ USE (\w+)', text))
            elif name:
                uses.update(re.findall(r'\+ USE (\w+)', text))
            for segment in re.split(r'\b(?:ROUTED|NEW|FIXED)\b', text)[1:]:
                words = segment.split()
                layer = words[0] if words else '?'
                previous = None
                for x, y in point.findall(segment):
                    if previous is None:
                        previous = (int(x), int(y))
                        continue
                    nx = previous[0] if x == '*' else int(x)
                    ny = previous[1] if y == '*' else int(y)
                    per_layer[layer] = per_layer.get(layer, 0) + abs(nx - previous[0]) + abs(ny - previous[1])
                    previous = (nx, ny)
            if text.endswith(';') and name:
                nets[name.replace('\\', '')] = (per_layer, uses)
                name = None
    return nets

def wire_lengths(def_path):
    return {name: sum(per_layer.values()) / 1000.0 for name, (per_layer, _) in net_segments(def_path).items()}

def capacitances(spef_path):
    names, caps, scale = {}, {}, 1.0
    with open(spef_path) as handle:
        for line in handle:
            if line.startswith('*C_UNIT'):
                scale = float(line.split()[1])
            entry = re.match(r'^\*(\d+) (\S+)$', line.strip())
            if entry:
                names[entry.group(1)] = entry.group(2).replace('\\', '')
            elif line.startswith('*D_NET'):
                _, index, value = line.split()
                caps[names[index[1:]]] = float(value) * scale * 1000.0  # fF, with C_UNIT in pF
    return caps

def main():
    lengths, caps = wire_lengths(sys.argv[1]), capacitances(sys.argv[2])
    if not lengths or not caps:
        sys.exit('wire_capacitance: no nets read')
    ratios, length, cap = [], 0.0, 0.0
    for name, value in caps.items():
        routed = lengths.get(name)
        if routed and routed > 50:
            ratios.append(value / routed)
            length += routed
            cap += value
    if not ratios:
        sys.exit('wire_capacitance: no net longer than 50 um in both files')
    print(f'nets {len(ratios)} length {length:.0f} um capacitance {cap:.0f} fF '
          f'mean {cap / length:.3f} fF/um median {statistics.median(ratios):.3f} fF/um')

if __name__ == '__main__':
    main()
