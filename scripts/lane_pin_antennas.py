#!/usr/bin/env python3
"""What the antenna checker of the routed top sees at the lanes' pins."""

import re
import sys

PIN = re.compile(r"\s*Pin:\s+(\S+) \((\S+)\)")
LAYER = re.compile(r"\s*Layer:\s+(\S+)")
RATIO = re.compile(r"\s*(Partial|Cumulative) (?:area|side area) ratio:\s+(-?[\d.]+)")
REQUIRED = re.compile(r"\s*Required ratio:\s+(-?[\d.]+) \(([A-Za-z ]+)\)")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lane_pin_antennas.py VERBOSE_REPORT BLOCK_MASTER")
    report, master = sys.argv[1:]
    pins = {}
    current = layer = ratio = None
    with open(report) as lines:
        for line in lines:
            match = PIN.match(line)
            if match:
                current = match.group(1) if match.group(2) == master else None
                if current:
                    pins.setdefault(current, None)
                continue
            if current is None:
                continue
            match = LAYER.match(line)
            if match:
                layer = match.group(1)
                continue
            match = RATIO.match(line)
            if match:
                ratio = float(match.group(2))
                continue
            match = REQUIRED.match(line)
            if match:
                required = float(match.group(1))
                if ratio is None:
                    sys.exit(f"lane_pin_antennas: a required ratio without its ratio at {current}")
                if required > 0:
                    share = ratio / required
                    if pins[current] is None or share > pins[current][0]:
                        pins[current] = (share, layer, ratio, required, match.group(2))
                ratio = None
    if not pins:
        sys.exit(f"lane_pin_antennas: {report} lists no pin of {master}")
    judged = {pin: worst for pin, worst in pins.items() if worst is not None}
    over = [pin for pin, worst in judged.items() if worst[0] > 1.0]
    print(f"FIGURE lane_pins_listed {len(pins)}")
    print(f"FIGURE lane_pins_with_a_limit {len(judged)}")
    print(f"FIGURE lane_pins_over_a_limit {len(over)}")
    for pin, (share, layer, ratio, required, kind) in sorted(judged.items(), key=lambda item: -item[1][0])[:5]:
        print(f"{pin}\t{layer}\t{kind} ratio {ratio:.2f} against {required:.2f}\t{100 * share:.1f}% of the limit")


if __name__ == "__main__":
    main()
