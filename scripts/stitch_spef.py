# Joined parasitics of the nets that cross into hardened blocks
# usage: python3 scripts/stitch_spef.py OUTPUT.spef TOP.spef MODULE=BLOCK.spef ...
#
# sta keeps one parasitic network per flat net, so a net that runs from the
# top through a block pin carries either the top's wire or the block's, and
# its far pins are left unannotated. Each such net is written here with the
# top's part and the part inside every block copy that it reaches, joined at
# the block pin, for sta to read after the level SPEFs.
import sys

HEADER_KEYS = ("*DIVIDER", "*DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT")


def fail(text):
    print(f"FAIL  {text}")
    sys.exit(1)


def read_spef(path, keep):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    header = {"lines": []}
    names = {}
    nets = {}
    index = 0
    while index < len(lines) and not lines[index].startswith("*D_NET"):
        words = lines[index].split()
        if words and words[0] in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS"):
            header["done"] = True
        if "done" not in header:
            header["lines"].append(lines[index])
        if words and words[0] in HEADER_KEYS:
            header[words[0]] = " ".join(words[1:])
        if words and words[0] == "*NAME_MAP":
            index += 1
            while index < len(lines) and lines[index].startswith("*") and not lines[index].startswith(("*PORTS", "*D_NET", "*POWER", "*GROUND")):
                key, value = lines[index].split()[:2]
                names[key] = value
                index += 1
            continue
        index += 1
    for key in ("*DIVIDER", "*DELIMITER"):
        if key not in header:
            fail(f"{path}: no {key} line")
    if header["*DIVIDER"] != "/" or header["*DELIMITER"] != ":":
        fail(f"{path}: divider {header['*DIVIDER']} and delimiter {header['*DELIMITER']}, expected / and :")
    while index < len(lines):
        line = lines[index]
        if not line.strip() or line.startswith("//"):
            index += 1
            continue
        if not line.startswith("*D_NET"):
            fail(f"{path} line {index + 1}: expected *D_NET, found {line[:60]}")
        start = index
        while index < len(lines) and lines[index].strip() != "*END":
            index += 1
        if index == len(lines):
            fail(f"{path}: net at line {start + 1} has no *END")
        body = lines[start:index + 1]
        index += 1
        if keep(body):
            net = parse_net(path, start, body, names)
            nets[net["name"]] = net
    return header, nets


def resolve(token, names):
    if not names or not token.startswith("*"):
        return token
    head, colon, tail = token.partition(":")
    if head not in names:
        return token
    return names[head] + colon + tail


def parse_net(path, start, body, names):
    words = body[0].split()
    if len(words) != 3:
        fail(f"{path} line {start + 1}: {body[0]}")
    net = {"name": resolve(words[1], names), "cap": float(words[2]), "conn": [], "caps": [], "res": []}
    section = None
    for offset, line in enumerate(body[1:-1], start + 2):
        words = line.split()
        if not words:
            continue
        if words[0] in ("*CONN", "*CAP", "*RES"):
            section = words[0]
            continue
        if section == "*CONN" and words[0] in ("*P", "*I"):
            words[1] = resolve(words[1], names)
            net["conn"].append(words)
        elif section == "*CAP" and len(words) in (3, 4):
            net["caps"].append([resolve(word, names) for word in words[1:-1]] + [float(words[-1])])
        elif section == "*RES" and len(words) == 4:
            net["res"].append([resolve(words[1], names), resolve(words[2], names), float(words[3])])
        elif section == "*CONN" and words[0] in ("*C", "*L", "*S", "*D"):
            continue
        else:
            fail(f"{path} line {offset}: not understood: {line.strip()[:80]}")
    return net


if len(sys.argv) < 4:
    fail("usage: stitch_spef.py OUTPUT.spef TOP.spef MODULE=BLOCK.spef ...")
output, top_path = sys.argv[1], sys.argv[2]
blocks = {}
for argument in sys.argv[3:]:
    module, equals, path = argument.partition("=")
    if not equals:
        fail(f"block argument {argument} is not MODULE=FILE")
    blocks[module] = path


def cell_of(words):
    return words[words.index("*D") + 1] if "*D" in words[:-1] else None


# Top nets with a pin on a block instance
def crosses(body):
    return any(line.startswith("*I ") and cell_of(line.split()) in blocks for line in body)


top_header, top_nets = read_spef(top_path, crosses)


# Block nets with a port
def has_port(body):
    return any(line.startswith("*P ") for line in body)


block_nets = {}
for module, path in blocks.items():
    header, nets = read_spef(path, has_port)
    for key in ("*T_UNIT", "*C_UNIT", "*R_UNIT"):
        if header.get(key) != top_header.get(key):
            fail(f"{path}: {key} {header.get(key)} differs from the top's {top_header.get(key)}")
    ports = {}
    for net in nets.values():
        for words in net["conn"]:
            if words[0] == "*P":
                if words[1] in ports:
                    fail(f"{path}: port {words[1]} on two nets")
                ports[words[1]] = net
    block_nets[module] = ports


def inner_node(node, port, junction, instance, inner_name, renamed, next_number):
    if node == port:
        return junction
    head, _, tail = node.rpartition(":")
    if head == inner_name:
        if node not in renamed:
            renamed[node] = next_number()
        return renamed[node]
    if not head:
        return f"{instance}:{node}"
    return f"{instance}/{node}"


joined = 0
with open(output, "w") as out:
    # The top's own header, so that names and units read alike
    out.write("\n".join(top_header["lines"]) + "\n\n")
    for name, net in top_nets.items():
        # New internal nodes are numbered past the top net's own
        used = [int(node.rpartition(":")[2]) for entry in net["caps"] + net["res"] for node in entry[:-1]
                if node.rpartition(":")[0] == name and node.rpartition(":")[2].isdigit()]
        counter = [max(used + [0])]

        def next_number():
            counter[0] += 1
            return f"{name}:{counter[0]}"

        conn = []
        caps = []
        res = []
        total = net["cap"]
        junctions = {}
        for words in net["conn"]:
            module = cell_of(words)
            if words[0] != "*I" or module not in blocks:
                conn.append(words)
                continue
            instance, _, port = words[1].rpartition(":")
            inner = block_nets[module].get(port)
            if inner is None:
                # A port without parasitics inside is left as it is; sta's
                # annotation count shows whether anything hangs on it
                conn.append(words)
                continue
            junction = next_number()
            junctions[words[1]] = junction
            for entry in inner["conn"]:
                if entry[0] == "*P" and entry[1] != port:
                    fail(f"{blocks[module]}: net {inner['name']} joins ports {port} and {entry[1]}")
                if entry[0] == "*I":
                    conn.append([entry[0], f"{instance}/{entry[1]}"] + entry[2:])
            renamed = {}
            for entry in inner["caps"]:
                caps.append([inner_node(node, port, junction, instance, inner["name"], renamed, next_number)
                             for node in entry[:-1]] + [entry[-1]])
            for entry in inner["res"]:
                res.append([inner_node(node, port, junction, instance, inner["name"], renamed, next_number)
                            for node in entry[:-1]] + [entry[-1]])
            total += inner["cap"]

        # The block pin becomes an inner node of the joined net
        for entry in net["caps"]:
            caps.append([junctions.get(node, node) for node in entry[:-1]] + [entry[-1]])
        for entry in net["res"]:
            res.append([junctions.get(node, node) for node in entry[:-1]] + [entry[-1]])

        out.write(f"*D_NET {name} {total:.6g}\n*CONN\n")
        for words in conn:
            out.write(" ".join(words) + "\n")
        out.write("*CAP\n")
        for count, entry in enumerate(caps, 1):
            out.write(f"{count} {' '.join(entry[:-1])} {entry[-1]:.6g}\n")
        out.write("*RES\n")
        for count, entry in enumerate(res, 1):
            out.write(f"{count} {' '.join(entry[:-1])} {entry[-1]:.6g}\n")
        out.write("*END\n\n")
        joined += 1
print(f"stitch_spef: {joined} nets joined across {', '.join(blocks)} into {output}")
