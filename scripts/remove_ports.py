"""Copy a flat netlist from stdin to stdout without the named output ports and without tap cells."""
import re
import sys

ports = set(sys.argv[1:])
text = sys.stdin.read()

header_end = text.index(");")
header = text[:header_end]
for port in ports:
    header = re.sub(r"\n\s*%s,?" % re.escape(port), "", header)
header = re.sub(r",(\s*)$", r"\1", header)
body = text[header_end:]
for port in ports:
    body = re.sub(r"^(\s*)output(\s+\[[^\]]+\])?\s+%s;" % re.escape(port), r"\1wire\2 %s;" % port, body, flags=re.M)
body = re.sub(r"^\s*TAPCELL_\w+\s+\S+\s*\(\s*\);\n", "", body, flags=re.M)
sys.stdout.write(header + body)
