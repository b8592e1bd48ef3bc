#!/usr/bin/env python3
import argparse
import re
import sys


class SpefError(Exception):
    pass


def read_spef(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise SpefError(f"cannot read {path}: {error.strerror}")
    if not text.startswith("*SPEF"):
        raise SpefError(f"{path} is not a SPEF file")

    header_end = text.find("\n*D_NET")
    if header_end < 0:
        raise SpefError(f"{path} has no *D_NET section")
    header = text[:header_end]

    names = {}
    if "*NAME_MAP" in header:
        block = header.split("*NAME_MAP", 1)[1].split("\n*PORTS", 1)[0]
        for line in block.splitlines():
            fields = line.split()
            if len(fields) == 2:
                names[fields[0]] = fields[1]

    units = {}
    for key in ("T_UNIT", "C_UNIT", "R_UNIT", "DIVIDER", "DELIMITER"):
        found = re.search(rf"^\*{key}\s+(.+)$", header, re.M)
        if not found:
            raise SpefError(f"{path} has no *{key} line")
        units[key] = found.group(1).strip()
    if units["DIVIDER"] != "/" or units["DELIMITER"] != ":":
        raise SpefError(f"{path}: divider and delimiter must be / and :")

    def expand(token):
        if not names or "*" not in token:
            return token
        return re.sub(r"\*\d+", lambda match: names.get(match.group(0), match.group(0)), token)

    nets = []
    body = text[header_end + 1:]
    for match in re.finditer(r"^\*D_NET\s+(\S+)\s+(\S+)\s*\n(.*?)^\*END\s*$", body, re.S | re.M):
        name, total, content = match.groups()
        sections = {"CONN": [], "CAP": [], "RES": []}
        current = None
        for line in content.splitlines():
            fields = line.split()
            if not fields:
                continue
            if fields[0] in ("*CONN", "*CAP", "*RES"):
                current = fields[0][1:]
                continue
            if current is None:
                raise SpefError(f"{path}: net {name} has a line outside its sections: {line.strip()}")
            sections[current].append([expand(field) for field in fields])
        nets.append({"name": expand(name), "total": float(total), **sections})
    if body.count("*D_NET") != len(nets):
        raise SpefError(f"{path}: read {len(nets)} of {body.count('*D_NET')} nets")
    return header, units, nets


def node_fields(section, entry):
    if section == "CAP":
        return range(1, len(entry) - 1)
    if section == "RES":
        return (1, 2)
    return ()


def rename(token, prefix):
    if ":" in token:
        return f"{prefix}/{token}"
    return f"{prefix}:{token}"


def prefixed(net, prefix, offset):
    copy = {"name": f"{prefix}/{net['name']}", "total": net["total"], "CONN": [], "CAP": [], "RES": []}
    for entry in net["CONN"]:
        if entry[0] == "*P":
            continue
        copy["CONN"].append([entry[0], f"{prefix}/{entry[1]}"] + entry[2:])
    for section in ("CAP", "RES"):
        for entry in net[section]:
            changed = list(entry)
            changed[0] = str(int(entry[0]) + offset)
            for index in node_fields(section, entry):
                changed[index] = rename(entry[index], prefix)
            copy[section].append(changed)
    return copy


def write_net(out, net):
    out.write(f"\n*D_NET {net['name']} {net['total']:.6g}\n")
    for section in ("CONN", "CAP", "RES"):
        if net[section]:
            out.write(f"*{section}\n")
            for entry in net[section]:
                out.write(" ".join(entry) + "\n")
    out.write("*END\n")


def write_header(out, header):
    """The header up to the name map, since every name is written out in full."""
    out.write(header.split("*NAME_MAP", 1)[0].split("\n*PORTS", 1)[0].rstrip("\n") + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--instances", required=True, nargs="+")
    parser.add_argument("--out-top", required=True, help="the top's nets, each crossing net with both halves")
    parser.add_argument("--out-partition", required=True, help="the partition's nets less its port nets")
    args = parser.parse_args()

    try:
        top_header, top_units, top_nets = read_spef(args.top)
        point_header, point_units, point_nets = read_spef(args.partition)
    except SpefError as error:
        sys.exit(f"stitch-spef: {error}")
    for key in ("T_UNIT", "C_UNIT", "R_UNIT"):
        if top_units[key] != point_units[key]:
            sys.exit(f"stitch-spef: *{key} differs: {top_units[key]} and {point_units[key]}")

    port_nets = {}
    inner_nets = []
    shorted = []
    for net in point_nets:
        ports = [entry for entry in net["CONN"] if entry[0] == "*P"]
        if len(ports) == 1:
            port_nets[ports[0][1]] = net
        else:
            inner_nets.append(net)
            if ports:
                shorted.append(net["name"])

    # OpenSTA keeps one network for a net, under its highest net, so a port net
    # read with read_spef -path gives way to the top's half. Each crossing net is
    # written here whole instead, the partition's half joined at the pin.
    instances = set(args.instances)
    joined = set()
    for net in top_nets:
        halves = []
        for entry in net["CONN"]:
            if entry[0] != "*I" or ":" not in entry[1]:
                continue
            instance, pin = entry[1].split(":", 1)
            # a pin that nothing inside reads has no port net
            if instance not in instances or pin not in port_nets:
                continue
            halves.append(prefixed(port_nets[pin], instance, 100000 * (len(halves) + 1)))
            joined.add((instance, pin))
        for half in halves:
            for section in ("CONN", "CAP", "RES"):
                net[section] = net[section] + half[section]
            net["total"] += half["total"]

    with open(args.out_top, "w") as out:
        write_header(out, top_header)
        for net in top_nets:
            write_net(out, net)
        # port nets of a copy whose pin the top leaves open
        for instance in args.instances:
            for pin, net in sorted(port_nets.items()):
                if (instance, pin) not in joined:
                    write_net(out, prefixed(net, instance, 0))
    with open(args.out_partition, "w") as out:
        write_header(out, point_header)
        for net in inner_nets:
            write_net(out, net)

    open_pins = len(port_nets) * len(args.instances) - len(joined)
    print(f"stitch-spef: {len(top_nets)} top nets, {len(inner_nets)} inner and {len(port_nets)} port nets of the "
          f"partition, {len(joined)} pins joined over {len(args.instances)} copies, {open_pins} left open")
    if shorted:
        print(f"stitch-spef: {len(shorted)} partition nets join two ports and stay inside: {', '.join(shorted[:5])}")


if __name__ == "__main__":
    main()
