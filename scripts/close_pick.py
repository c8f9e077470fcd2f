"""Picks the best timed route of the closing rounds and copies it to the target database.

Each round's log holds the closing script's line for the route it timed:
close: NAME as extracted, setup S ps, hold H ps, N slew and M capacitance pins over their limits
A route that meets everything wins; otherwise the smaller sum of setup and hold misses, then fewer pins over their
limits. A round without that line fails the pick."""
import argparse
import pathlib
import re
import shutil
import sys

LINE = re.compile(r"^close: (\S+) as extracted, setup (-?[\d.]+) ps, hold (-?[\d.]+) ps, (\d+) slew and (\d+) "
                  r"capacitance pins over their limits$", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--logs", nargs="+", required=True)
    parser.add_argument("--target", required=True)
    args = parser.parse_args()

    routes = []
    for log in args.logs:
        found = LINE.findall(pathlib.Path(log).read_text())
        if len(found) != 1:
            sys.exit(f"close_pick: {log} holds {len(found)} timing lines, 1 expected")
        name, setup, hold, slew, capacitance = found[0]
        setup, hold, pins = float(setup), float(hold), int(slew) + int(capacitance)
        met = setup >= 0 and hold >= 0 and pins == 0
        routes.append(((met, min(setup, 0.0) + min(hold, 0.0), -pins), name))
        print(f"close_pick: {name}, setup {setup} ps, hold {hold} ps, {pins} pins over their limits")

    best = max(routes)[1]
    build = pathlib.Path(args.build)
    shutil.copyfile(build / f"{best}.odb", build / f"{args.target}.odb")
    print(f"close_pick: {best} is the best timed route, written as {args.target}.odb")


if __name__ == "__main__":
    main()
