import argparse
import re
import sys

import numpy

from correlation import read_endpoints

STAGES = ("placement", "clock tree", "global route")


def read_margins(path):
    margins = {}
    pattern = re.compile(r"^\s*(" + "|".join(STAGES) + r")\s+(-?\d+(?:\.\d+)?) ps\s")
    with open(path) as stream:
        for line in stream:
            match = pattern.match(line)
            if match:
                if match.group(1) in margins:
                    sys.exit(f"margins: {path} gives the {match.group(1)} margin twice")
                margins[match.group(1)] = float(match.group(2))
    missing = [stage for stage in STAGES if stage not in margins]
    if missing:
        sys.exit(f"margins: {path} gives no margin for {', '.join(missing)}")
    return margins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--slacks", required=True, nargs=3, help="endpoint files at the end of placement, clock tree and global route")
    parser.add_argument("--next-slacks", required=True, nargs=3,
                        help="endpoint files of the clock tree and global route before their repair, and of the detailed route")
    parser.add_argument("--report", required=True)
    parser.add_argument("--endpoints", type=int, default=1000)
    arguments = parser.parse_args()

    margins = read_margins(arguments.plan)
    slacks = [read_endpoints(path) for path in arguments.slacks]
    next_slacks = [read_endpoints(path) for path in arguments.next_slacks]

    # loss of each stage
    # the endpoints are the worst of the next stage, and a stage's loss on one
    # is its slack there less the next stage's before that stage repairs, since
    # a margin is there so that the next stage starts without a violation
    lines = [f"setup slack lost to the next stage before its repair, on its {arguments.endpoints} worst clk endpoints, func mode, slow corner", ""]
    lines.append("stage         margin  loss at 95%  largest loss  covered  over  result  largest loss at")
    failed = False
    for index, stage in enumerate(STAGES):
        before = slacks[index]
        after = next_slacks[index]
        worst = sorted(after, key=after.get)[:arguments.endpoints]
        if len(worst) < arguments.endpoints:
            sys.exit(f"margins: {arguments.next_slacks[index]} holds {len(worst)} endpoints, {arguments.endpoints} expected")
        missing = [pin for pin in worst if pin not in before]
        held = [pin for pin in worst if pin in before]
        losses = numpy.array([before[pin] - after[pin] for pin in held])
        largest = held[int(losses.argmax())]
        over = int((losses > margins[stage]).sum())
        share = 100 * (len(worst) - over - len(missing)) / len(worst)
        passed = over == 0 and not missing
        failed = failed or not passed
        result = "PASS" if passed else "FAIL"
        if missing:
            result += f", {len(missing)} endpoints not in {arguments.slacks[index]}"
        lines.append(f"{stage:12s} {margins[stage]:4.0f} ps {numpy.percentile(losses, 95):9.1f} ps "
                     f"{losses.max():10.1f} ps {share:7.1f}% {over:5d}  {result}  {largest}")
    lines.append("")
    lines.append(f"margins: {'FAIL' if failed else 'PASS'}")

    with open(arguments.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
