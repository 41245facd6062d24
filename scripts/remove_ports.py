#!/usr/bin/env python3
import argparse
import re


# The scan outputs are tied ports in the RTL and the chains' ends in the placed netlist,
# so a check in mode func compares both without them. At the top the chains also run
# through the top's own flip-flops ahead of the first partition, whose scan_in pins are
# joined to the scan_in port again, as the RTL has them.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("--rejoin", action="append", default=[],
                        help="INSTANCE.PIN=NET: connect a pin of an instance to NET")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    start = re.search(r"\bmodule\s+" + re.escape(arguments.top) + r"\b", text)
    if not start:
        raise SystemExit(f"no module {arguments.top} in {arguments.netlist}")
    end = text.index("endmodule", start.end())
    module = text[start.start():end]

    header_end = module.index(";")
    header = module[:header_end]
    body = module[header_end:]
    for port in arguments.port:
        name = re.escape(port)
        header, count = re.subn(r"(\(\s*|,\s*)" + name + r"(\s*(?=[,)]))", r"\1\2", header)
        if not count:
            raise SystemExit(f"no port {port} in module {arguments.top}")
        body = re.sub(r"\boutput(\s+(?:\[[^\]]*\]\s*)?)" + name + r"\s*;", r"wire\1" + port + ";", body)
    for rejoin in arguments.rejoin:
        target, net = rejoin.split("=")
        instance, pin = target.split(".")
        place = re.search(r"\b\w+\s+" + re.escape(instance) + r"\s*\(", body)
        if not place:
            raise SystemExit(f"no instance {instance} in module {arguments.top}")
        at = body.index("." + pin + "(", place.end())
        first = at + len(pin) + 2
        depth = 1
        last = first
        while depth:
            depth += {"(": 1, ")": -1}.get(body[last], 0)
            last += 1
        body = body[:first] + net + body[last - 1:]
    header = re.sub(r",\s*,", ",", header)
    header = re.sub(r"\(\s*,", "(", header)
    header = re.sub(r",\s*\)", ")", header)

    with open(arguments.output, "w") as out:
        out.write(text[:start.start()] + header + body + text[end:])


if __name__ == "__main__":
    main()
