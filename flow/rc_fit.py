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


def layer_groups(layers, share, least_share):
    # a layer that carries under the least share of the wire cannot be fitted
    # on its own and takes the value of the nearest fitted layer, above where
    # there is one
    fitted = [index for index, value in enumerate(share) if value >= least_share]
    if not fitted:
        sys.exit("rc fit: no layer carries wire")
    groups = {layers[index]: [layers[index]] for index in fitted}
    for index in range(len(layers)):
        if index in fitted:
            continue
        above = [upper for upper in fitted if upper > index]
        below = [lower for lower in reversed(fitted) if lower < index]
        groups[layers[(above or below)[0]]].append(layers[index])
    return groups


def read_delays(path, layers):
    header, rows = read_nets(path)
    if header[:5] != ["net", "load", "class", "extracted", "vias"] or header[5:] != layers:
        sys.exit(f"rc fit: {path} does not list the layers of the nets table")
    return rows


def capacitance_by_class(layers, nets, least_share):
    # capacitance by layer totals
    # a fit over nets weighs every net alike, so the many short M2 nets set the
    # values and a layer's total came out 35% off (runs/10). Each net's
    # extracted capacitance is shared out among its layers in proportion to its
    # routed length on each, weighted by a fit over all nets, and a layer's
    # value is its share over the length that the global route puts on it,
    # for each class of net alone: the data nets, and the clock nets of each
    # routing rule, which have other neighbours and spacing
    routed = numpy.array([[float(net[f"routed_{name}"]) for name in layers] for net in nets])
    routed_global = numpy.array([[float(net[f"global_{name}"]) for name in layers] for net in nets])
    capacitance = numpy.array([float(net["capacitance"]) for net in nets])
    reference, _, _, _, _ = fit_layers(layers, routed, capacitance, None, least_share)
    weights = routed * numpy.array([reference[name][1] for name in layers])
    totals = weights.sum(axis=1)
    shared = totals > 0
    shares = numpy.zeros_like(weights)
    shares[shared] = weights[shared] / totals[shared, None] * capacitance[shared, None]
    classes = {}
    for net_class in sorted(set(net_class_of(net) for net in nets)):
        members = numpy.array([net_class_of(net) == net_class for net in nets])
        extracted = shares[members].sum(axis=0)
        length = routed_global[members].sum(axis=0)
        classes[net_class] = {name: extracted[index] / length[index]
                              for index, name in enumerate(layers) if length[index] > 0 and extracted[index] > 0}
    if "data" not in classes:
        sys.exit("rc fit: no routed data net")
    # a layer without global route in a class takes the data value, and a data
    # layer without a value the value of the nearest layer that has one
    data = classes["data"]
    share = numpy.array([routed_global[:, index].sum() if name in data else 0.0 for index, name in enumerate(layers)])
    for group, members in layer_groups(layers, share / share.sum(), 1e-9).items():
        for name in members:
            data.setdefault(name, data[group])
    for net_class, values in classes.items():
        for name in layers:
            values.setdefault(name, data[name])
    return classes


def net_class_of(net):
    return "data" if net["class"] == "-" else net["class"]


def fit_delays(layers, rows, groups):
    # resistance on wire delays
    # each extracted Elmore delay less the estimate's delay through the vias
    # is fitted as the sum over layer groups of the group's resistance times
    # the group's coefficient, least squares in ps, so that the longer delays,
    # which decide timing, weigh the most
    extracted = numpy.array([float(row["extracted"]) - float(row["vias"]) for row in rows])
    names = list(groups)
    coefficients = numpy.array([[sum(float(row[layer]) for layer in groups[name]) for name in names] for row in rows])
    values, _, rank, _ = numpy.linalg.lstsq(coefficients, extracted, rcond=None)
    if rank < len(names):
        sys.exit("rc fit: the wire delays do not determine every layer")
    estimate = coefficients @ values + numpy.array([float(row["vias"]) for row in rows])
    full = numpy.array([float(row["extracted"]) for row in rows])
    error = numpy.sqrt(numpy.sum((full - estimate)**2) / numpy.sum(full**2))
    resistance = {}
    for name, value in zip(names, values):
        for layer in groups[name]:
            resistance[layer] = value
    return resistance, error


def fit_stages(paths, base_values, groups):
    # resistance on stage delays
    # A path's delay is the sum of its stages, so a bias of the estimate's
    # stage delays adds up along a path while their scatter averages out. The
    # wire delays set the ratios between the layers' resistance, and one
    # factor on all of them is taken so that the estimate's stage delays
    # (driving cell and wire) are unbiased over every load of the data nets:
    # the mean extracted stage delay less the estimate's at the wire delay
    # fit, over the mean change that a change of the factor gives, from the
    # pass that raised every layer's resistance by the step.
    steps = set()
    rows = []
    for path in paths:
        with open(path) as stream:
            first = stream.readline().split()
        if len(first) < 2 or first[-2] != "step":
            sys.exit(f"rc fit: {path} does not give the step of its passes")
        steps.add(float(first[-1]))
        header, path_rows = read_nets(path)
        if header != ["net", "load", "extracted", "base", "raised"]:
            sys.exit(f"rc fit: {path} is not a table of stage delays")
        rows += path_rows
    if len(steps) != 1:
        sys.exit("rc fit: the stage tables were made with different steps")
    step = steps.pop()
    names = list(groups)
    extracted = numpy.array([float(row["extracted"]) for row in rows])
    base = numpy.array([float(row["base"]) for row in rows])
    # change of each stage delay for a change of the factor by one
    sensitivity = (numpy.array([float(row["raised"]) for row in rows]) - base) / step
    if sensitivity.mean() <= 0:
        sys.exit("rc fit: the stage delays do not grow with the wire resistance")
    factor = 1 + (extracted - base).mean() / sensitivity.mean()
    estimate = base + (factor - 1) * sensitivity
    errors = (numpy.sqrt(numpy.mean((base - extracted)**2)), numpy.sqrt(numpy.mean((estimate - extracted)**2)),
              numpy.mean(base - extracted), numpy.mean(estimate - extracted))
    resistance = {}
    for name in names:
        for layer in groups[name]:
            resistance[layer] = factor * base_values[name]
    return resistance, len(rows), factor, errors


def clock_table(classes, clock_resistance, layers):
    lines = ["set clock_layer_rc {"]
    for net_class, values in classes.items():
        if net_class == "data":
            continue
        pairs = " ".join(f"{name} {{{clock_resistance[name]:.5e} {values[name]:.5e}}}" for name in layers)
        lines.append(f"  {net_class} {{{pairs}}}")
    lines.append("}")
    return "\n".join(lines) + "\n"


def write_capacitance_values(path, classes, layers):
    with open(path, "w") as stream:
        stream.write("# generated by flow/rc_fit.py, capacitance by class of net for the delay passes of flow/rc_fit.tcl\n")
        stream.write("set fit_capacitance {\n")
        for net_class, values in classes.items():
            stream.write(f"  {net_class} {{{' '.join(f'{name} {values[name]:.5e}' for name in layers)}}}\n")
        stream.write("}\n")


def main():
    parser = argparse.ArgumentParser()
    # several databases of one netlist can be fitted together, each with its
    # own tables, database and run name
    parser.add_argument("--nets", required=True, nargs="+")
    parser.add_argument("--delays", nargs="+")
    parser.add_argument("--database", nargs="+")
    parser.add_argument("--run", nargs="+")
    parser.add_argument("--setrc", required=True)
    parser.add_argument("--output")
    parser.add_argument("--capacitance-values")
    parser.add_argument("--wire-delay-values")
    parser.add_argument("--stages", nargs="+")
    parser.add_argument("--route-layers", required=True, nargs="+")
    parser.add_argument("--least-share", type=float, default=0.01)
    parser.add_argument("--route", choices=["global", "routed"], default="global")
    arguments = parser.parse_args()

    header, nets = read_nets(arguments.nets[0])
    for path in arguments.nets[1:]:
        other_header, other_nets = read_nets(path)
        if other_header != header:
            sys.exit(f"rc fit: {path} has other columns than {arguments.nets[0]}")
        nets += other_nets
    layers = [name.split("_")[1] for name in header if name.startswith("routed_M")]
    cuts = [name.split("_")[1] for name in header if name.startswith("routed_V")]
    kit_vias = kit_via_resistance(arguments.setrc)
    missing = [cut for cut in cuts if cut not in kit_vias]
    if missing:
        sys.exit(f"rc fit: {arguments.setrc} gives no resistance for {' '.join(missing)}")
    classes = capacitance_by_class(layers, nets, arguments.least_share)
    if arguments.capacitance_values:
        write_capacitance_values(arguments.capacitance_values, classes, layers)
        return
    for option in ("delays",) if arguments.wire_delay_values else ("delays", "stages", "database", "run", "output"):
        if getattr(arguments, option) is None:
            sys.exit(f"rc fit: --{option} is needed for the layer values")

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
    data = numpy.array([net_class_of(net) == "data" for net in nets])

    # resistance on extracted resistance, for comparison
    # the earlier objective: each data net's extracted resistance less the
    # kit's vias, least squares over nets weighted by extracted capacitance.
    # The estimate leaves the via from each pin up to the lowest routing layer
    # hanging from the pin's node instead of in series with it, so that via
    # stays in the resistance fitted to the wire.
    if arguments.route_layers[0] not in layers[1:]:
        sys.exit(f"rc fit: {arguments.route_layers[0]} is not a layer above the lowest of {' '.join(layers)}")
    pin_cut = cuts[layers.index(arguments.route_layers[0]) - 1]
    via_resistance = numpy.array([0.0 if cut == pin_cut else kit_vias[cut] for cut in cuts])
    resistance_values, share, _, _, resistance_error = fit_layers(
        layers, lengths[data], capacitance[data], resistance[data] - vias[data] @ via_resistance,
        arguments.least_share, capacitance[data])

    # resistance on wire delays, data nets and clock nets apart
    delay_rows = [row for path in arguments.delays for row in read_delays(path, layers)]
    families = {"data": [row for row in delay_rows if row["class"] == "data"],
                "clock": [row for row in delay_rows if row["class"] != "data"]}
    delay_values = {}
    delay_errors = {}
    family_shares = {}
    for family, rows in families.items():
        if not rows:
            sys.exit(f"rc fit: no wire delay of the {family} nets")
        members = data if family == "data" else ~data
        family_share = lengths[members].sum(axis=0) / lengths[members].sum()
        family_shares[family] = family_share
        groups = layer_groups(layers, family_share, arguments.least_share)
        delay_values[family], delay_errors[family] = fit_delays(layers, rows, groups)
        for name, value in delay_values[family].items():
            if value <= 0:
                sys.exit(f"rc fit: {name} fits to {value:.4g} kohm/um on the {family} wire delays, which is not physical")
    for net_class, values in classes.items():
        for name, value in values.items():
            if value <= 0:
                sys.exit(f"rc fit: {name} fits to {value:.4g} fF/um for the {net_class} nets, which is not physical")
    data_groups = layer_groups(layers, family_shares["data"], arguments.least_share)
    if arguments.wire_delay_values:
        with open(arguments.wire_delay_values, "w") as stream:
            stream.write("# generated by flow/rc_fit.py, data resistance on wire delays for the stage passes of flow/rc_fit.tcl\n")
            data_resistance = delay_values["data"]
            resistance_list = " ".join(f"{name} {data_resistance[name]:.6e}" for name in layers)
            group_list = " ".join(f"{name} {{{' '.join(members)}}}" for name, members in data_groups.items())
            stream.write(f"set fit_resistance {{{resistance_list}}}\n")
            stream.write(f"set fit_groups {{{group_list}}}\n")
            stream.write(clock_table(classes, delay_values["clock"], layers))
        return

    # resistance on stage delays, data nets
    wire_delay_values = dict(delay_values["data"])
    stage_values, stage_count, stage_factor, stage_errors = fit_stages(
        arguments.stages, {name: wire_delay_values[name] for name in data_groups}, data_groups)
    for name, value in stage_values.items():
        if value <= 0:
            sys.exit(f"rc fit: {name} fits to {value:.4g} kohm/um on the stage delays, which is not physical")
    delay_values["data"] = stage_values

    # single values for the placement estimate
    # each is the extracted total over the global route's length of its nets
    total_length = lengths.sum(axis=1)
    wire = {}
    for kind, members in (("signal", ~clock), ("clock", clock)):
        if not members.any():
            sys.exit(f"rc fit: no routed {kind} net")
        length = total_length[members].sum()
        wire[kind] = (resistance[members].sum() / length, capacitance[members].sum() / length)

    data_share = family_shares["data"]
    fitted = layer_groups(layers, data_share, arguments.least_share)
    if not len(arguments.nets) == len(arguments.delays) == len(arguments.stages) == len(arguments.database) == len(arguments.run):
        sys.exit("rc fit: each database needs its nets, delays and stages tables and a run name")
    sources = " and ".join(f"{os.path.basename(database)} of {run}" for database, run in zip(arguments.database, arguments.run))
    with open(arguments.output, "w") as stream:
        stream.write(f"# generated by flow/rc_fit.py from the extraction of {sources}, do not edit\n")
        stream.write(f"# fitted against the lengths of the {route} route\n")
        stream.write("# capacitance by layer totals of each class of net; data resistance by least squares on the\n")
        stream.write(f"# extracted wire delays, times {stage_factor:.3f} so that the stage delays of {stage_count} loads are "
                     f"unbiased (mean {stage_errors[2]:+.2f} -> {stage_errors[3]:+.2f} ps);\n")
        stream.write(f"# clock resistance by least squares on the extracted wire delays of the clock nets\n")
        stream.write("# vias at the kit's resistance; the estimate lumps each pin's via with the pin's wire, which the fitted delays carry\n")
        for index, name in enumerate(layers):
            r, c = delay_values["data"][name], classes["data"][name]
            source = "" if name in fitted else f" ;# {100 * data_share[index]:.2f}% of the wire, resistance not fitted"
            stream.write(f"set_layer_rc -layer {name} -resistance {r:.5e} -capacitance {c:.5e}{source}\n")
        for cut in cuts:
            stream.write(f"set_layer_rc -via {cut} -resistance {kit_vias[cut]:.5e}\n")
        for kind in ("signal", "clock"):
            r, c = wire[kind]
            stream.write(f"set_wire_rc -{kind} -resistance {r:.5e} -capacitance {c:.5e}\n")
        stream.write("# clock nets by routing rule, estimated on their own values by flow/wire_estimate.tcl\n")
        stream.write(clock_table(classes, delay_values["clock"], layers))

    print(f"rc fit: {len(nets)} nets, {int(clock.sum())} of them clock nets, "
          f"{len(families['data'])} data and {len(families['clock'])} clock wire delays")
    print("data nets: layer  share  resistance kohm/um in the table, on wire delays, on resistance;  capacitance fF/um")
    for index, name in enumerate(layers):
        print(f"{name:5s} {100 * data_share[index]:5.1f}%  {delay_values['data'][name]:12.5e}  "
              f"{wire_delay_values[name]:12.5e}  {resistance_values[name][0]:12.5e}  {classes['data'][name]:12.5e}")
    print(f"rc fit: stage delays on {stage_count} loads, rms {stage_errors[0]:.2f} ps and mean {stage_errors[2]:+.2f} ps "
          f"at the wire delay fit, rms {stage_errors[1]:.2f} ps and mean {stage_errors[3]:+.2f} ps at {stage_factor:.3f} times it (linearised)")
    for net_class, values in classes.items():
        if net_class == "data":
            continue
        members = numpy.array([net_class_of(net) == net_class for net in nets])
        print(f"clock nets of rule {net_class} ({int(members.sum())} nets): layer  share  resistance on delays  capacitance")
        class_share = lengths[members].sum(axis=0) / lengths[members].sum()
        for index, name in enumerate(layers):
            print(f"{name:5s} {100 * class_share[index]:5.1f}%  {delay_values['clock'][name]:12.5e}  {values[name]:12.5e}")
    for kind in ("signal", "clock"):
        r, c = wire[kind]
        print(f"{kind:6s} placement  {r:12.5e}  {c:12.5e}")
    print(f"rc fit: wire delays within {100 * delay_errors['data']:.1f}% rms (data) and {100 * delay_errors['clock']:.1f}% (clock); "
          f"resistance on extracted resistance within {100 * resistance_error:.1f}% rms")
    print(f"rc fit: wrote {arguments.output}")


if __name__ == "__main__":
    main()
