#!/usr/bin/env python3
"""Spread of the flow's parasitics against the sign-off's, from two tables of flow/correlation.tcl."""
import argparse
import sys


def read_table(path):
    endpoints, nets = {}, {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL  {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        try:
            if fields[0] == "endpoint" and len(fields) == 3:
                endpoints[fields[2]] = float(fields[1])
            elif fields[0] == "net" and len(fields) == 4:
                nets[fields[3]] = (float(fields[1]), float(fields[2]))
            else:
                raise ValueError
        except (ValueError, IndexError):
            sys.exit(f"FAIL  {path}:{number}: unparsed line: {line}")
    if not endpoints or not nets:
        sys.exit(f"FAIL  {path}: no endpoint or no net lines")
    return endpoints, nets


def percentile(values, share):
    return values[min(len(values) - 1, int(share * len(values)))]


def summary(values):
    values = sorted(values)
    return (f"n={len(values)} median {percentile(values, 0.5):+.3f} p95 {percentile(values, 0.95):+.3f} "
            f"p99 {percentile(values, 0.99):+.3f} max {values[-1]:+.3f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--flow", required=True)
    parser.add_argument("--below", type=float, default=1.0, help="flow slack under which endpoints count, ns")
    parser.add_argument("--worst", type=int, default=100, help="worst endpoints at sign-off that count")
    parser.add_argument("--wire-floor", type=float, default=100e-15, help="least flow wire load of a counted net, F")
    args = parser.parse_args()
    signoff_endpoints, signoff_nets = read_table(args.signoff)
    flow_endpoints, flow_nets = read_table(args.flow)

    common = [name for name in flow_endpoints if name in signoff_endpoints]
    missing = len(signoff_endpoints) - len(common)
    if missing > 0.01 * len(signoff_endpoints):
        sys.exit(f"FAIL  {missing} of {len(signoff_endpoints)} sign-off endpoints missing from {args.flow}")

    # positive: the flow reads an endpoint better than the sign-off does
    below = [flow_endpoints[name] - signoff_endpoints[name] for name in common if flow_endpoints[name] < args.below]
    worst = sorted(common, key=lambda name: signoff_endpoints[name])[:args.worst]
    if not below:
        sys.exit(f"FAIL  no endpoint under {args.below} ns in {args.flow}")
    print(f"worst slack: flow {min(flow_endpoints.values()):+.3f} ns, sign-off {min(signoff_endpoints.values()):+.3f} ns")
    print(f"flow minus sign-off, endpoints the flow reads under {args.below} ns: {summary(below)}")
    print(f"flow minus sign-off, {args.worst} worst endpoints at sign-off: "
          f"{summary([flow_endpoints[name] - signoff_endpoints[name] for name in worst])}")

    shared = [name for name in flow_nets if name in signoff_nets]
    flow_wire = sum(flow_nets[name][0] for name in shared)
    signoff_wire = sum(signoff_nets[name][0] for name in shared)
    print(f"wire capacitance: sign-off {signoff_wire * 1e12:.1f} pF, flow {flow_wire * 1e12:.1f} pF, "
          f"ratio {signoff_wire / flow_wire:.3f}")
    ratios = sorted(sum(signoff_nets[name]) / sum(flow_nets[name]) for name in shared
                    if flow_nets[name][0] >= args.wire_floor)
    if not ratios:
        sys.exit(f"FAIL  no net with {args.wire_floor * 1e15:.0f} fF of wire in {args.flow}")
    print(f"load at sign-off over the flow's, nets with {args.wire_floor * 1e15:.0f} fF of wire or more: n={len(ratios)} "
          f"median {percentile(ratios, 0.5):.3f} p90 {percentile(ratios, 0.9):.3f} p95 {percentile(ratios, 0.95):.3f} "
          f"p99 {percentile(ratios, 0.99):.3f}")


if __name__ == "__main__":
    main()
