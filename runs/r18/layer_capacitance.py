"""Extracted capacitance per micron of each routing layer, fitted net by net (run r18 record).

Usage: python3 runs/r18/layer_capacitance.py ROUTED.def EXTRACTED.spef

Sums the Manhattan length of each net's routed segments in the DEF layer by layer, reads each net's total
capacitance from the SPEF (scaled by its C_UNIT), and fits capacitance = sum of (fF/um of the layer x length on
the layer) + a constant per net, by least squares over the signal nets longer than 20 um. Prints the fitted figure
of each layer beside the flow's estimate (the platform's set_layer_rc values) and the fit's spread. Exits with
an error when either file yields no net or the fit has fewer nets than layers.
"""
import importlib.util
import os
import re
import sys

import numpy

# the DEF and SPEF readers of the r14 record
_SPEC = importlib.util.spec_from_file_location(
    'wire_capacitance', os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'r14', 'wire_capacitance.py'))
_R14 = importlib.util.module_from_spec(_SPEC)
_SPEC.loader.exec_module(_R14)
capacitances = _R14.capacitances

LAYERS = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1']
# the platform's setRC.tcl, in pF/um
ESTIMATE = {'Metal1': 1e-10, 'Metal2': 1.69121e-4, 'Metal3': 1.82832e-4, 'Metal4': 1.66454e-4,
            'Metal5': 8.57431e-5}


def wire_lengths(def_path):
    """Each signal net's routed length in um on each layer; clock and supply nets are left out."""
    lengths = {}
    for name, (per_layer, uses) in _R14.net_segments(def_path).items():
        if uses & {'CLOCK', 'POWER', 'GROUND'}:
            continue
        lengths[name] = {layer: per_layer.get(layer, 0) / 1000.0 for layer in LAYERS}
    return lengths


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    lengths, caps = wire_lengths(sys.argv[1]), capacitances(sys.argv[2])
    if not lengths or not caps:
        sys.exit('layer_capacitance: no nets read')
    used = [layer for layer in LAYERS if layer != 'TopMetal1']
    rows, values = [], []
    for name, value in caps.items():
        routed = lengths.get(name)
        if routed and sum(routed.values()) > 20:
            rows.append([routed[layer] for layer in used] + [1.0])
            values.append(value)
    if len(rows) <= len(used) + 1:
        sys.exit('layer_capacitance: too few nets for the fit')
    matrix, target = numpy.array(rows), numpy.array(values)
    fit, _, _, _ = numpy.linalg.lstsq(matrix, target, rcond=None)
    residual = target - matrix @ fit
    print(f'nets {len(rows)}, capacitance {target.sum():.0f} fF, length '
          f'{matrix[:, :-1].sum():.0f} um, rms residual {numpy.sqrt((residual ** 2).mean()):.2f} fF')
    for index, layer in enumerate(used):
        length = matrix[:, index].sum()
        print(f'{layer:8s} length {length:10.0f} um  fitted {fit[index]:.4f} fF/um  '
              f'estimate {ESTIMATE[layer] * 1000:.4f} fF/um')
    print(f'constant per net {fit[-1]:.2f} fF')
    # the nets' estimate with the platform's figures against their extraction
    estimate = matrix[:, :-1] @ numpy.array([ESTIMATE[layer] * 1000 for layer in used])
    print(f'sum of the estimate over these nets {estimate.sum():.0f} fF, extracted {target.sum():.0f} fF '
          f'(ratio {target.sum() / estimate.sum():.3f})')


main()
