import argparse
import collections
import os
import sys

import odb

# the rule's own trace, without its main: the rule file runs its check when it is imported
RULE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rules", "clock_layers.py")
with open(RULE) as handle:
    rule_source = handle.read().split("\ntry:\n    main()")[0]
rule = {}
exec(compile(rule_source, RULE, "exec"), rule)


def read_guides(path, names):
    guides = collections.defaultdict(list)
    with open(path) as handle:
        net = None
        for line in handle:
            words = line.split()
            if not words or words[0] == "(":
                continue
            if words[0] == ")":
                net = None
            elif net is None:
                net = words[0]
            elif net in names:
                guides[net].append((*map(int, words[:4]), words[4]))
    return guides


def db_guides(net):
    return [(guide.getBox().xMin(), guide.getBox().yMin(), guide.getBox().xMax(), guide.getBox().yMax(),
             guide.getLayer().getName()) for guide in net.getGuides()]


def clock_sinks(net):
    # clock pins on the net that are not buffer inputs, by kind
    kinds = collections.Counter()
    for iterm in net.getITerms():
        if iterm.getIoType() != "INPUT" or iterm.getMTerm().getSigType() != "CLOCK":
            continue
        master = iterm.getInst().getMaster()
        if master.isBlock():
            kinds["sram"] += 1
        elif "sdlclkp" in master.getName():
            kinds["gate"] += 1
        else:
            kinds["register"] += 1
    return kinds


def main():
    parser = argparse.ArgumentParser(prog="clock_guides_figures.py")
    parser.add_argument("odb")
    parser.add_argument("--guides", help="route.guide of the global route; the database's own guides without it")
    parser.add_argument("--clocks", default="clk,pclk")
    parser.add_argument("--gcell", type=float, default=6.9, help="gcell size in um")
    parser.add_argument("--list", action="store_true")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()
    gcell = round(args.gcell * micron)

    traced = {}
    for port_name in args.clocks.split(","):
        for net, trunk in rule["trace_clock"](block.findBTerm(port_name).getNet()).values():
            if trunk:
                traced[net.getName()] = net
    file_guides = read_guides(args.guides, set(traced)) if args.guides else None

    with_sinks = collections.Counter()
    long_nets = collections.Counter()
    long_guides = 0
    guide_nets = 0
    for name, net in sorted(traced.items()):
        kinds = clock_sinks(net)
        for kind in kinds:
            with_sinks[kind] += 1
        guides = file_guides.get(name, []) if file_guides is not None else db_guides(net)
        guide_nets += bool(guides)
        long = [guide for guide in guides if guide[4] in ("met1", "met2")
                and max(guide[2] - guide[0], guide[3] - guide[1]) > gcell]
        if long:
            long_guides += len(long)
            long_nets["mixed" if kinds else "buffers only"] += 1
            if args.list:
                runs = ", ".join(f"{guide[4]} {max(guide[2] - guide[0], guide[3] - guide[1]) / micron:.1f}"
                                 for guide in long)
                print(f"long guides {name} ({dict(kinds) or 'buffers only'}): {runs}")
        if args.list and kinds:
            print(f"clock sinks on {name}: {dict(kinds)}")

    print(f"clock_guides: {len(traced)} traced nets above the leaves, {guide_nets} with guides")
    print(f"FIGURE traced_nets {len(traced)}")
    print(f"FIGURE traced_nets_with_gate_clk {with_sinks['gate']}")
    print(f"FIGURE traced_nets_with_register_clk {with_sinks['register']}")
    print(f"FIGURE traced_nets_with_sram_clk {with_sinks['sram']}")
    print(f"FIGURE nets_with_long_met1_met2_guides {sum(long_nets.values())}")
    print(f"FIGURE nets_with_long_met1_met2_guides_mixed {long_nets['mixed']}")
    print(f"FIGURE nets_with_long_met1_met2_guides_buffers_only {long_nets['buffers only']}")
    print(f"FIGURE long_met1_met2_guides {long_guides}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
