#!/usr/bin/env python3
"""How much better the flow reads each endpoint's slack than the sign-off.

    slack_by_stage.py CHECK STA_TSV DUMP_DIR [LIMIT_PS]

CHECK is hold or setup. STA_TSV is the sign-off's timing table of the corner
(timing/func/FF/sta.tsv for hold, SS for setup); DUMP_DIR holds the files
that slack_by_stage.tcl wrote from the same layout. For each wire model it
prints, over the endpoints whose sign-off slack is under LIMIT_PS (30), the
flow's slack less the sign-off's: the median, the 99th and 99.9th
percentiles and the largest. A positive figure is an endpoint that the flow
reads better than the sign-off does. An endpoint that one side has and the
other lacks, a model with no file, or no endpoint under the limit fails.
"""
import sys

MODELS = ("placement", "global_routing", "extracted")


def main():
    if len(sys.argv) not in (4, 5):
        raise SystemExit(__doc__)
    check, tsv, dump = sys.argv[1:4]
    limit = float(sys.argv[4]) if len(sys.argv) == 5 else 30.0
    kind = {"hold": ("min", "hold"), "setup": ("max", "setup")}.get(check)
    if kind is None:
        raise SystemExit("FAIL CHECK is hold or setup")
    signoff = {}
    with open(tsv) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == kind[0] and fields[2] in (kind[1], "output " + kind[1]):
                slack = float(fields[4]) * 1000.0
                signoff[fields[5]] = min(signoff.get(fields[5], slack), slack)
    if not signoff:
        raise SystemExit(f"FAIL no {check} slack rows in {tsv}")
    status = 0
    print(f"{check}: flow less sign-off, ps, over endpoints under {limit:g} ps at sign-off")
    for model in MODELS:
        flow = {}
        with open(f"{dump}/{model}.txt") as handle:
            for line in handle:
                pin, slack = line.rstrip("\n").split("\t")
                flow[pin] = float(slack)
        missing = set(signoff) ^ set(flow)
        if missing:
            print(f"FAIL {model}: {len(missing)} endpoints on one side only, such as {sorted(missing)[0]}")
            status = 1
            continue
        diff = sorted(flow[pin] - signoff[pin] for pin in flow if signoff[pin] < limit)
        if not diff:
            print(f"FAIL {model}: no endpoint under {limit:g} ps")
            status = 1
            continue
        count = len(diff)
        pick = lambda share: diff[min(count - 1, int(count * share))]
        print(f"  {model:<15} {count:>6} endpoints  median {pick(0.5):+6.2f}  p99 {pick(0.99):+6.2f}  "
              f"p99.9 {pick(0.999):+6.2f}  largest {diff[-1]:+6.2f}")
    print("CHECK PASS" if status == 0 else "CHECK FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
