import argparse
import os
import sys

import numpy


def read_nets(path):
    nets = []
    header = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("#"):
                continue
            fields = line.split()
            if header is None:
                header = fields
                continue
            if len(fields) != len(header):
                sys.exit(f"rc fit: {path}: unreadable line: {line.strip()}")
            nets.append(dict(zip(header, fields)))
    if not nets:
        sys.exit(f"rc fit: {path} holds no net")
    return header, nets


def kit_via_resistance(setrc_path):
    vias = {}
    with open(setrc_path) as stream:
        for line in stream:
            fields = line.split()
            if fields[:2] == ["set_layer_rc", "-via"]:
                vias[fields[2]] = float(fields[fields.index("-resistance") + 1])
    return vias


def fit(lengths, values, weights=None):
    if weights is not None:
        lengths = lengths * weights[:, None]
        values = values * weights
    coefficients, _, rank, _ = numpy.linalg.lstsq(lengths, values, rcond=None)
    if rank < lengths.shape[1]:
        sys.exit("rc fit: the layer lengths do not determine every layer")
    residual = values - lengths @ coefficients
    error = numpy.sqrt(numpy.sum(residual**2) / numpy.sum(values**2))
    return coefficients, error


def fit_layers(layers, lengths, capacitance, resistance=None, least_share=0.01, resistance_weights=None):
    # layers with little wire
    # a layer that carries under 1% of the wire cannot be fitted on its own,
    # so it takes the value of the nearest fitted layer, above where there is one
    share = lengths.sum(axis=0) / lengths.sum()
    fitted = [index for index, value in enumerate(share) if value >= least_share]
    if not fitted:
        sys.exit("rc fit: no layer carries wire")
    layer_capacitance, capacitance_error = fit(lengths[:, fitted], capacitance)
    layer_resistance, resistance_error = numpy.zeros(len(fitted)), 0.0
    if resistance is not None:
        layer_resistance, resistance_error = fit(lengths[:, fitted], resistance, resistance_weights)
    values = {}
    for index, layer_index in enumerate(fitted):
        values[layers[layer_index]] = (layer_resistance[index], layer_capacitance[index])
    for index in range(len(layers)):
        if layers[index] not in values:
            above = [layers[upper] for upper in fitted if upper > index]
            below = [layers[lower] for lower in reversed(fitted) if lower < index]
            values[layers[index]] = values[(above or below)[0]]
    return values, share, [layers[index] for index in fitted], capacitance_error, resistance_error


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--nets", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--setrc", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--route-layers", required=True, nargs="+")
    parser.add_argument("--least-share", type=float, default=0.01)
    parser.add_argument("--route", choices=["global", "routed"], default="global")
    arguments = parser.parse_args()

    header, nets = read_nets(arguments.nets)
    layers = [name.split("_")[1] for name in header if name.startswith("routed_M")]
    cuts = [name.split("_")[1] for name in header if name.startswith("routed_V")]
    kit_vias = kit_via_resistance(arguments.setrc)
    missing = [cut for cut in cuts if cut not in kit_vias]
    if missing:
        sys.exit(f"rc fit: {arguments.setrc} gives no resistance for {' '.join(missing)}")

    # lengths of the global route
    # the estimate multiplies these values by the global route's own lengths,
    # which differ from the detailed route's by detours and layer changes, so
    # the fit is made against the global route of the same netlist
    route = arguments.route
    lengths = numpy.array([[float(net[f"{route}_{name}"]) for name in layers] for net in nets])
    vias = numpy.array([[float(net[f"{route}_{name}"]) for name in cuts] for net in nets])
    capacitance = numpy.array([float(net["capacitance"]) for net in nets])
    resistance = numpy.array([float(net["resistance"]) for net in nets]) / 1000.0
    clock = numpy.array([net["type"] == "clock" for net in nets])

    # capacitance and resistance by layer
    # extraction takes the kit's via resistance, so the vias are taken out of
    # each net's resistance and keep the kit's values. The estimate leaves the
    # via from each pin up to the lowest routing layer hanging from the pin's
    # node instead of in series with it (15,577 of 32,677 via resistors on the
    # worst paths of run 14), so that via stays in the resistance fitted to the
    # wire, which the pin's own wire on that layer carries.
    if arguments.route_layers[0] not in layers[1:]:
        sys.exit(f"rc fit: {arguments.route_layers[0]} is not a layer above the lowest of {' '.join(layers)}")
    pin_cut = cuts[layers.index(arguments.route_layers[0]) - 1]
    via_resistance = numpy.array([0.0 if cut == pin_cut else kit_vias[cut] for cut in cuts])
    # nets weighted by capacitance
    # a net's wire delay grows with its resistance times its capacitance, and a
    # fit over nets alone is set by the many short nets, whose resistance
    # delays little; on run 14 it left the worst paths' buffer nets of 17 and
    # more loads 13% short of their extracted resistance to the load
    values, share, fitted, capacitance_error, resistance_error = fit_layers(
        layers, lengths, capacitance, resistance - vias @ via_resistance, arguments.least_share, capacitance)
    # capacitance by layer totals
    # a fit over nets weighs every net alike, so the many short M2 nets set the
    # values and a layer's total came out 35% off (runs/10). Each net's
    # extracted capacitance is shared out among its layers in proportion to its
    # routed length on each, weighted by that fit, and a layer's value is its
    # share over the length that the global route puts on it.
    routed_lengths = numpy.array([[float(net[f"routed_{name}"]) for name in layers] for net in nets])
    reference, _, _, _, _ = fit_layers(layers, routed_lengths, capacitance, None, arguments.least_share)
    weights = routed_lengths * numpy.array([reference[name][1] for name in layers])
    totals = weights.sum(axis=1)
    shared = totals > 0
    extracted_by_layer = (weights[shared] / totals[shared, None] * capacitance[shared, None]).sum(axis=0)
    global_by_layer = lengths.sum(axis=0)
    # a layer with too little wire for the fit over nets still has a total
    for index, name in enumerate(layers):
        if global_by_layer[index] > 0 and extracted_by_layer[index] > 0:
            values[name] = (values[name][0], extracted_by_layer[index] / global_by_layer[index])
    capacitance_error = numpy.sqrt(numpy.sum((capacitance - lengths @ numpy.array([values[name][1] for name in layers]))**2)
                                   / numpy.sum(capacitance**2))

    for name, (r, c) in values.items():
        if r <= 0 or c <= 0:
            sys.exit(f"rc fit: {name} fits to {r:.4g} kohm/um and {c:.4g} fF/um, which is not physical")

    # single values for the placement estimate
    # each is the extracted total over the routed length of its nets
    total_length = lengths.sum(axis=1)
    wire = {}
    for kind, members in (("signal", ~clock), ("clock", clock)):
        if not members.any():
            sys.exit(f"rc fit: no routed {kind} net")
        length = total_length[members].sum()
        wire[kind] = (resistance[members].sum() / length, capacitance[members].sum() / length)

    database = os.path.relpath(arguments.database)
    with open(arguments.output, "w") as stream:
        stream.write(f"# generated by flow/rc_fit.py from the extraction of {database} of {arguments.run}, do not edit\n")
        stream.write(f"# fitted against the lengths of the {route} route\n")
        stream.write(f"# capacitance by layer totals, within {100 * capacitance_error:.1f}% rms, resistance weighted by capacitance, within {100 * resistance_error:.1f}% rms\n")
        stream.write(f"# {pin_cut} resistance in the fitted wire, since the estimate leaves the pin vias out of the path\n")
        for name in layers:
            r, c = values[name]
            source = "" if name in fitted else f" ;# {100 * share[layers.index(name)]:.2f}% of the wire, resistance not fitted"
            stream.write(f"set_layer_rc -layer {name} -resistance {r:.5e} -capacitance {c:.5e}{source}\n")
        for cut in cuts:
            stream.write(f"set_layer_rc -via {cut} -resistance {kit_vias[cut]:.5e}\n")
        for kind in ("signal", "clock"):
            r, c = wire[kind]
            stream.write(f"set_wire_rc -{kind} -resistance {r:.5e} -capacitance {c:.5e}\n")

    print(f"rc fit: {len(nets)} nets, {int(clock.sum())} of them clock nets")
    print("layer  share  resistance kohm/um  capacitance fF/um")
    for index, name in enumerate(layers):
        r, c = values[name]
        print(f"{name:5s} {100 * share[index]:5.1f}%  {r:18.5e}  {c:17.5e}")
    for kind in ("signal", "clock"):
        r, c = wire[kind]
        print(f"{kind:6s}        {r:18.5e}  {c:17.5e}")
    print(f"rc fit: capacitance within {100 * capacitance_error:.1f}% rms, resistance weighted by capacitance within {100 * resistance_error:.1f}% rms")
    print(f"rc fit: wrote {arguments.output}")


if __name__ == "__main__":
    main()
