#!/usr/bin/env python3
import argparse
import sys
import tomllib


def sources_of(table, name):
    found = table.get("sources")
    if not isinstance(found, dict) or not found:
        raise ValueError(f"{name}: no sources")
    return {net: [tuple(point) for point in points] for net, points in found.items()}


def main():
    parser = argparse.ArgumentParser(description="The sign-off configuration feeds the grid where the layout put its pads.")
    parser.add_argument("--config", required=True, help="sign-off configuration with [power] sources")
    parser.add_argument("--report", required=True, help="power_sources.toml written by the top's final stage")
    args = parser.parse_args()
    try:
        with open(args.config, "rb") as source:
            configured = sources_of(tomllib.load(source).get("power", {}), args.config)
        with open(args.report, "rb") as source:
            written = sources_of(tomllib.load(source), args.report)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"FAIL {error}")
    problems = []
    for net in sorted(set(configured) | set(written)):
        have = configured.get(net, [])
        want = written.get(net, [])
        if sorted(have) != sorted(want):
            stray = sorted(set(have) - set(want))
            missing = sorted(set(want) - set(have))
            problems.append(f"{net}: {len(have)} points configured, {len(want)} in the layout; "
                            f"not in the layout {stray[:3]}, not configured {missing[:3]}")
        else:
            print(f"{net}: {len(have)} points, as in the layout")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
