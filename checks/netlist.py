import re


class NetlistError(Exception):
    pass


def top_module(text, name="toe"):
    found = re.search(r"^module %s\s*\((.*?)\);(.*?)^endmodule" % name, text, re.S | re.M)
    if not found:
        raise NetlistError(f"no module {name} in the netlist")
    return found.group(2)


def ports(body):
    """(direction, range, name) for each port declared in a module body."""
    found = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            found.append((direction, width or "", name.strip()))
    if not found:
        raise NetlistError("the module declares no ports")
    return found


def instances(body):
    names = re.findall(r"^\s*\w+\s+(\\\S+|\w+)\s*\(", body, re.M)
    return {name[1:] if name.startswith("\\") else name for name in names}


def escaped(name):
    return "\\" + name + " "


def instance_ports(ports_found):
    return ", ".join(f".{name}({name})" for _, _, name in ports_found)
