import re

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:(?:wire|logic|reg)\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)


def module_text(text, name):
    match = re.search(rf"^\s*module\s+{re.escape(name)}\s*[(#;]", text, re.M)
    if not match:
        return None
    end = text.find("endmodule", match.end())
    return text[match.start():end if end >= 0 else len(text)]


def ports(text, name):
    """[(direction, name, width)] of a netlist module, in declaration order, or None."""
    body = module_text(text, name)
    if body is None:
        return None
    found = []
    for direction, high, low, names in DECLARATION.findall(body):
        width = abs(int(high) - int(low)) + 1 if high else 1
        for port in names.split(","):
            found.append((direction, port.strip(), width))
    return found
