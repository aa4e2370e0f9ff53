import argparse
import sys

import numpy

from rc_fit import fit_layers, read_nets


def read_table(path):
    header, rows = read_nets(path)
    return header, {row[header[0]]: row for row in rows}


def read_endpoints(path):
    slacks = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"correlation: {path}: unreadable line: {line.strip()}")
            slacks[fields[0]] = float(fields[1])
    if not slacks:
        sys.exit(f"correlation: {path} holds no endpoint")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True)
    parser.add_argument("--estimate", required=True)
    parser.add_argument("--layers", required=True)
    parser.add_argument("--estimated-endpoints", required=True)
    parser.add_argument("--extracted-endpoints", required=True)
    parser.add_argument("--route-layers", required=True, nargs="+")
    parser.add_argument("--report", required=True)
    parser.add_argument("--capacitance-tolerance", type=float, default=5.0)
    parser.add_argument("--endpoints", type=int, default=1000)
    parser.add_argument("--slack-window", type=float, default=25.0)
    parser.add_argument("--slack-share", type=float, default=95.0)
    arguments = parser.parse_args()

    routed_header, routed = read_table(arguments.routed)
    estimate_header, estimate = read_table(arguments.estimate)
    layers = [name.split("_")[1] for name in routed_header if name.startswith("routed_M")]
    # layer values by class of net: data, and the clock nets of each routing rule
    layer_header, layer_rows = read_nets(arguments.layers)
    if layer_header != ["class", "layer", "resistance", "capacitance"]:
        sys.exit(f"correlation: {arguments.layers} is not a table of layer values by class")
    layer_values = {}
    for row in layer_rows:
        layer_values.setdefault(row["class"], {})[row["layer"]] = float(row["capacitance"])
    if layers != estimate_header[3:] or any(set(layers) != set(values) for values in layer_values.values()):
        sys.exit("correlation: the tables list different layers")
    if set(routed) != set(estimate):
        sys.exit(f"correlation: {len(set(routed) ^ set(estimate))} nets are in one table only")
    names = sorted(routed)

    # both tables must hold the same extraction
    mismatched = [name for name in names
                  if abs(float(routed[name]["capacitance"]) - float(estimate[name]["extracted"])) > 1e-3]
    if mismatched:
        sys.exit(f"correlation: {len(mismatched)} nets differ between the two extractions, {mismatched[0]} first")

    routed_lengths = numpy.array([[float(routed[name][f"routed_{layer}"]) for layer in layers] for name in names])
    estimate_lengths = numpy.array([[float(estimate[name][layer]) for layer in layers] for name in names])
    extracted = numpy.array([float(routed[name]["capacitance"]) for name in names])
    estimated = numpy.array([float(estimate[name]["estimated"]) for name in names])
    # the class whose values the estimate gave each net: a clock net's routing
    # rule, as flow/wire_estimate.tcl assigns it, or data
    classes = ["data" if routed[name]["class"] == "-" else routed[name]["class"] for name in names]
    unknown = set(classes) - set(layer_values)
    if unknown:
        sys.exit(f"correlation: no layer values for the nets of class {' '.join(sorted(unknown))}")
    capacitance = numpy.array([[layer_values[net_class][layer] for layer in layers] for net_class in classes])

    # extracted capacitance by layer
    # extraction gives one wire capacitance a net, which is shared out among
    # the layers in proportion to the net's routed length on each, weighted by
    # a fit of this extraction alone, so the figures do not depend on the
    # values under test
    reference, _, _, _, _ = fit_layers(layers, routed_lengths, extracted)
    weights = routed_lengths * numpy.array([reference[layer][1] for layer in layers])
    totals = weights.sum(axis=1)
    shared = totals > 0
    extracted_by_layer = (weights[shared] / totals[shared, None] * extracted[shared, None]).sum(axis=0)
    estimated_by_layer = (estimate_lengths * capacitance).sum(axis=0)

    lines = []
    failed = False
    lines.append("wire capacitance by layer, estimate against extraction")
    lines.append("")
    lines.append("layer  estimated fF  extracted fF  difference  result")
    for index, layer in enumerate(layers):
        estimate_total = estimated_by_layer[index]
        extract_total = extracted_by_layer[index]
        difference = 100 * (estimate_total / extract_total - 1) if extract_total > 0 else float("inf")
        if estimate_total == 0 and extract_total == 0:
            result = "no wire"
        elif layer not in arguments.route_layers:
            result = "not routed by the estimate"
        elif abs(difference) <= arguments.capacitance_tolerance:
            result = "PASS"
        else:
            result = "FAIL"
            failed = True
        lines.append(f"{layer:5s} {estimate_total:13.1f} {extract_total:13.1f} {difference:+10.1f}%  {result}")
    lines.append(f"all   {estimated_by_layer.sum():13.1f} {extracted_by_layer.sum():13.1f} "
                 f"{100 * (estimated_by_layer.sum() / extracted_by_layer.sum() - 1):+10.1f}%")
    lines.append(f"{len(names)} nets, {int((~shared).sum())} of them without routed length on a layer; "
                 f"the timer's estimate totals {estimated.sum():.1f} fF, "
                 f"extraction {extracted.sum():.1f} fF")
    lines.append("")
    lines.append("wire capacitance by class of net, the timer's estimate against extraction")
    lines.append("")
    lines.append("class          nets  estimated fF  extracted fF  difference")
    for net_class in sorted(set(classes)):
        members = numpy.array([value == net_class for value in classes])
        estimate_total, extract_total = estimated[members].sum(), extracted[members].sum()
        lines.append(f"{net_class:12s} {int(members.sum()):6d} {estimate_total:13.1f} {extract_total:13.1f} "
                     f"{100 * (estimate_total / extract_total - 1):+10.1f}%")
    lines.append("")

    # endpoint slack
    estimated_slack = read_endpoints(arguments.estimated_endpoints)
    extracted_slack = read_endpoints(arguments.extracted_endpoints)
    worst = sorted(extracted_slack, key=extracted_slack.get)[:arguments.endpoints]
    if len(worst) < arguments.endpoints:
        sys.exit(f"correlation: {len(worst)} clk endpoints, {arguments.endpoints} expected")
    missing = [pin for pin in worst if pin not in estimated_slack]
    differences = numpy.array([estimated_slack[pin] - extracted_slack[pin] for pin in worst if pin in estimated_slack])
    within = int((numpy.abs(differences) <= arguments.slack_window).sum())
    share = 100 * within / len(worst)
    slack_passed = share >= arguments.slack_share and not missing
    failed = failed or not slack_passed
    lines.append(f"setup slack on the {len(worst)} worst clk endpoints, func mode, slow corner")
    lines.append("")
    lines.append(f"worst slack extracted {extracted_slack[worst[0]]:.1f} ps, estimated {min(estimated_slack.values()):.1f} ps")
    lines.append(f"estimate minus extraction: mean {differences.mean():+.1f} ps, "
                 f"least {differences.min():+.1f} ps, most {differences.max():+.1f} ps")
    lines.append(f"within {arguments.slack_window:.0f} ps: {within} of {len(worst)} ({share:.1f}%), "
                 f"{arguments.slack_share:.0f}% needed, {len(missing)} endpoints without an estimate  "
                 f"{'PASS' if slack_passed else 'FAIL'}")
    lines.append("")
    lines.append(f"correlation: {'FAIL' if failed else 'PASS'}")

    with open(arguments.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
