#!/usr/bin/env python3
"""Copy a netlist with one scan chain broken at its middle register or at its scan_out gate."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("members", help="chain members as written by scan_chains.py --members")
    parser.add_argument("chain", type=int)
    parser.add_argument("fault", choices=["scd", "sce", "gate"],
                        help="scd: the scan input takes the register's own D net; sce: scan enable tied low; "
                             "gate: the scan_out gate's scan_mode input tied high")
    parser.add_argument("output")
    arguments = parser.parse_args()

    members = {}
    with open(arguments.members) as source:
        for line in source:
            fields = line.split()
            members[int(fields[0])] = fields[1:]
    chain = members.get(arguments.chain, [])
    if len(chain) < 3:
        sys.exit("chain %d has %d registers, too few to break" % (arguments.chain, len(chain)))
    register = chain[len(chain) // 2]
    if arguments.fault == "gate":
        register = "scan_out_gate_%d" % arguments.chain

    with open(arguments.netlist) as source:
        text = source.read()

    escaped = not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", register)
    name = ("\\" + register + " ") if escaped else register
    start = re.search(r"\s" + re.escape(name) + r"\s*\(", text)
    if not start:
        sys.exit("instance %s not found" % register)
    end = text.index(");", start.end())
    statement = text[start.start():end]

    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", statement))
    if arguments.fault == "gate":
        statement = statement.replace(".B(%s)" % pins["B"], ".B(1'b1)")
        change = "B tied high in place of %s" % pins["B"].strip()
    elif arguments.fault == "scd":
        statement = statement.replace(".SCD(%s)" % pins["SCD"], ".SCD(%s)" % pins["D"])
        change = "SCD moved from %s to its D net %s" % (pins["SCD"].strip(), pins["D"].strip())
    else:
        statement = statement.replace(".SCE(%s)" % pins["SCE"], ".SCE(1'b0)")
        change = "SCE tied low"

    with open(arguments.output, "w") as output:
        output.write(text[:start.start()] + statement + text[end:])
    if arguments.fault == "gate":
        print("chain %d, %s: %s" % (arguments.chain, register, change))
    else:
        print("chain %d, register %d of %d (%s): %s" % (arguments.chain, len(chain) // 2 + 1, len(chain), register, change))


if __name__ == "__main__":
    main()
