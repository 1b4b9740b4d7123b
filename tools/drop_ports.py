"""Copy a structural netlist with some output ports of its top turned into plain wires."""
import re
import sys


def main():
    source, target, top, *ports = sys.argv[1:]
    text = open(source).read()
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(", text)
    if not start:
        sys.exit(f"{source}: no module {top}")
    end = text.index(");", start.end())
    names = [name.strip() for name in text[start.end():end].split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"{source}: {top} has no port {' '.join(missing)}")
    header = ", ".join(name for name in names if name not in ports)
    body_end = text.index("endmodule", end)
    body = text[end:body_end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + port + ";", body)
        if count != 1:
            sys.exit(f"{source}: no single output declaration of {port}")
    open(target, "w").write(text[:start.end()] + header + body + text[body_end:])


main()
