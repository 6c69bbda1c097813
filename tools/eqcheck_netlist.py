#!/usr/bin/env python3
"""Netlist copy for the equivalence check."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--drop-cells", default=r"(TAPCELL|FILLER|FILLCELL|DECAP)\w*")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()

    # Find the top module
    start = re.search(r"\bmodule\s+%s\b" % re.escape(arguments.top), text)
    if not start:
        sys.exit("eqcheck_netlist: no module %s in %s" % (arguments.top, arguments.netlist))
    end = text.find("endmodule", start.end())
    header_end = text.find(";", start.end())
    header = text[start.start():header_end + 1]
    body = text[header_end + 1:end]

    # Take each port off the header and declare it a wire
    for port in arguments.remove_port:
        pattern = r"(?<![\w\\$])%s(?![\w$\[])" % re.escape(port)
        header, count = re.subn(r"\s*,\s*" + pattern + r"|" + pattern + r"\s*,\s*|" + pattern, "", header, count=1)
        if count != 1:
            sys.exit("eqcheck_netlist: port %s is not in the header of %s" % (port, arguments.top))
        body, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+%s\s*;" % re.escape(port), r"wire\1 %s;" % port, body)
        if count != 1:
            sys.exit("eqcheck_netlist: no output declaration of %s" % port)
        print("eqcheck_netlist: removed port %s" % port)

    # Drop physical cells, which have no logic
    instance = re.compile(r"^\s*(%s)\s+\S+\s*\((?:[^;]*?)\)\s*;\s*$\n?" % arguments.drop_cells, re.MULTILINE)
    body, dropped = instance.subn("", body)
    print("eqcheck_netlist: dropped %d physical cells" % dropped)

    with open(arguments.copy, "w") as copy:
        copy.write(text[:start.start()] + header + body + text[end:])


if __name__ == "__main__":
    main()
