# ------------------------------------------------------------------
# remove_port.py
# Turns an output port of a netlist into a wire
# ------------------------------------------------------------------

import re
import sys


def main():
    source, target, port = sys.argv[1:4]
    text = open(source).read()
    header, body = text.split(");", 1)
    header = re.sub(r"\s*\b%s\b\s*,?" % port, "", header)
    header = re.sub(r",\s*$", "", header)
    declaration = re.compile(r"\boutput(\s+\[[^\]]*\])?\s+%s\s*;" % port)
    if not declaration.search(body):
        sys.exit("remove_port: no output %s in %s" % (port, source))
    body = declaration.sub(lambda match: "wire%s %s;" % (match.group(1) or "", port), body, count=1)
    open(target, "w").write(header + ");" + body)


if __name__ == "__main__":
    main()
