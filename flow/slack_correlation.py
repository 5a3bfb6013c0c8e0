#!/usr/bin/env python3
"""Setup slack of the same endpoints on two parasitic sources.

Reads two endpoint lists written by flow/scripts/endpoint_slack.tcl (one
line per endpoint: name and slack in ns), takes the worst endpoints of the
second (the reference, normally sign-off's extraction) and prints the first
one's slack beside each, with the difference and its mean. Any line that is
not a name and a number, an empty list, or a reference endpoint that the
first list lacks fails the run.

usage: slack_correlation.py ESTIMATE REFERENCE [COUNT]
"""
import sys


def load(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            parts = line.split()
            if len(parts) != 2:
                raise ValueError(f"{path}:{number}: expected an endpoint and a slack: {line.rstrip()}")
            try:
                slacks[parts[0]] = float(parts[1])
            except ValueError:
                raise ValueError(f"{path}:{number}: slack is not a number: {parts[1]}") from None
    if not slacks:
        raise ValueError(f"{path}: no endpoints")
    return slacks


def main(argv):
    if len(argv) not in (3, 4):
        print(__doc__.strip().splitlines()[-1])
        return 2
    count = int(argv[3]) if len(argv) == 4 else 20
    try:
        estimate = load(argv[1])
        reference = load(argv[2])
    except (OSError, ValueError) as error:
        print(f"slack_correlation: FAIL {error}")
        return 1
    worst = sorted(reference.items(), key=lambda item: item[1])[:count]
    missing = [name for name, _ in worst if name not in estimate]
    if missing:
        print(f"slack_correlation: FAIL {len(missing)} of the worst reference endpoints are not in {argv[1]}, "
              f"first {missing[0]} (write more endpoints with SLACK_COUNT)")
        return 1
    print(f"{'endpoint':64s} {'estimate':>9s} {'reference':>9s} {'diff':>7s}")
    diffs = []
    for name, slack in worst:
        diffs.append(slack - estimate[name])
        print(f"{name[:64]:64s} {estimate[name]:9.3f} {slack:9.3f} {diffs[-1]:+7.3f}")
    print(f"mean reference minus estimate over {len(diffs)} endpoints: {sum(diffs) / len(diffs):+.3f} ns, "
          f"from {min(diffs):+.3f} to {max(diffs):+.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
