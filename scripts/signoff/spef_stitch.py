#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spef_stitch.py : one flat SPEF from the top and its partition copies
# -----------------------------------------------------------------------------
"""Usage: spef_stitch.py TOP_SPEF PART_SPEF PART_MASTER OUT_SPEF

OpenSTA keeps one parasitic network per net, named by the highest net it
connects to. A net that crosses a partition's edge is one net in the flat
design but two networks in the two files, and read_spef -path lets the last
file read replace the other's half. Here the partition's half of each such net
is joined to the top's at the partition pin, under the top net's name, and
every other partition net is written under its copy's instance path.
"""

import sys


def read_spef(path):
    with open(path) as stream:
        lines = stream.read().split("\n")
    header, names, ports, nets = [], {}, [], []
    index = 0
    while index < len(lines) and not lines[index].startswith("*NAME_MAP"):
        header.append(lines[index])
        index += 1
    index += 1
    while index < len(lines) and not lines[index].startswith("*PORTS") \
            and not lines[index].startswith("*D_NET"):
        fields = lines[index].split()
        if len(fields) == 2 and fields[0].startswith("*"):
            names[fields[0][1:]] = fields[1]
        index += 1
    if index < len(lines) and lines[index].startswith("*PORTS"):
        index += 1
        while index < len(lines) and not lines[index].startswith("*D_NET"):
            if lines[index].strip():
                ports.append(lines[index])
            index += 1
    while index < len(lines):
        if lines[index].startswith("*D_NET"):
            start = index
            while not lines[index].startswith("*END"):
                index += 1
            nets.append(lines[start:index + 1])
        index += 1
    return header, names, ports, nets


def resolver(names, prefix):
    """Maps a node token to its flat name. Partition ports become the copy's
    hierarchical pins, and partition names take the copy's path."""
    def resolve(token):
        if token.startswith("*"):
            key, colon, rest = token[1:].partition(":")
            name = names.get(key)
            if name is None:
                raise ValueError(f"unknown name index {token}")
            flat = name + colon + rest
            return f"{prefix}/{flat}" if prefix else flat
        return f"{prefix}:{token}" if prefix else token
    return resolve


def parse_net(block):
    """Name token, capacitance, connection lines, cap lines, res lines"""
    head = block[0].split()
    section, conn, caps, ress = None, [], [], []
    for line in block[1:-1]:
        if line.startswith("*CONN"):
            section = conn
        elif line.startswith("*CAP"):
            section = caps
        elif line.startswith("*RES"):
            section = ress
        elif line.strip() and section is not None:
            section.append(line.split())
    return head[1], float(head[2]), conn, caps, ress


def write_net(out, name, cap, conn, caps, ress):
    out.write(f"*D_NET {name} {cap:.6g}\n*CONN\n")
    for fields in conn:
        out.write(" ".join(fields) + "\n")
    out.write("*CAP\n")
    for number, fields in enumerate(caps, 1):
        out.write(f"{number} " + " ".join(fields) + "\n")
    out.write("*RES\n")
    for number, fields in enumerate(ress, 1):
        out.write(f"{number} " + " ".join(fields) + "\n")
    out.write("*END\n\n")


def flat_net(parsed, resolve, hidden_pins=()):
    """The net's sections with flat names. Connections to hidden_pins and
    port lines are left out of *CONN; their nodes stay in *CAP and *RES."""
    name, cap, conn, caps, ress = parsed
    flat_conn = []
    for fields in conn:
        if fields[0] == "*P":
            continue
        pin = resolve(fields[1])
        if pin in hidden_pins:
            continue
        flat_conn.append([fields[0], pin] + fields[2:])
    flat_caps = [[resolve(token) for token in fields[1:-1]] + [fields[-1]] for fields in caps]
    flat_ress = [[resolve(token) for token in fields[1:-1]] + [fields[-1]] for fields in ress]
    return resolve(name), cap, flat_conn, flat_caps, flat_ress


def main(argv):
    if len(argv) != 5:
        sys.exit(__doc__)
    top_path, part_path, part_master, out_path = argv[1:]
    top_header, top_names, top_ports, top_nets = read_spef(top_path)
    part_header, part_names, _, part_nets = read_spef(part_path)
    top_resolve = resolver(top_names, "")
    for unit in ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*DIVIDER", "*DELIMITER"):
        ours = [line for line in top_header if line.startswith(unit)]
        theirs = [line for line in part_header if line.startswith(unit)]
        if ours != theirs:
            sys.exit(f"{unit} differs: {ours} in {top_path}, {theirs} in {part_path}")

    # Partition copies, from the top's connections to the master
    copies = set()
    for block in top_nets:
        for line in block:
            fields = line.split()
            if fields[:1] == ["*I"] and fields[-1] == part_master:
                copies.add(top_resolve(fields[1]).rpartition(":")[0])
    if not copies:
        sys.exit(f"no instance of {part_master} in {top_path}")

    # Partition nets by the port they reach
    parsed_part = [parse_net(block) for block in part_nets]
    by_port = {}
    for number, parsed in enumerate(parsed_part):
        for fields in parsed[2]:
            if fields[0] == "*P":
                by_port.setdefault(fields[1], []).append(number)

    merged = {copy: set() for copy in copies}
    joined_pins = 0
    with open(out_path, "w") as out:
        for line in top_header:
            out.write(line + "\n")
        out.write("*PORTS\n")
        for line in top_ports:
            out.write(line + "\n")
        out.write("\n")

        for block in top_nets:
            parsed = parse_net(block)
            pins = []
            for fields in parsed[2]:
                if fields[0] == "*I" and fields[-1] == part_master:
                    copy, _, port = top_resolve(fields[1]).rpartition(":")
                    pins.append((copy, port))
            hidden = {f"{copy}:{port}" for copy, port in pins}
            name, cap, conn, caps, ress = flat_net(parsed, top_resolve, hidden)
            for copy, port in pins:
                for number in by_port.get(port, []):
                    if number in merged[copy]:
                        continue
                    merged[copy].add(number)
                    joined_pins += 1
                    _, part_cap, part_conn, part_caps, part_ress = \
                        flat_net(parsed_part[number], resolver(part_names, copy))
                    cap += part_cap
                    conn += part_conn
                    caps += part_caps
                    ress += part_ress
            write_net(out, name, cap, conn, caps, ress)

        for copy in sorted(copies):
            resolve = resolver(part_names, copy)
            for number, parsed in enumerate(parsed_part):
                if number not in merged[copy]:
                    write_net(out, *flat_net(parsed, resolve))

    print(f"{len(copies)} copies of {part_master}, {joined_pins} partition nets "
          f"joined to top nets, written to {out_path}")


if __name__ == "__main__":
    main(sys.argv)
