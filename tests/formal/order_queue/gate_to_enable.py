import json, sys
# flops behind a clock gate become enable flops on the free-running clock
design = json.load(open(sys.argv[1]))
top = design["modules"][sys.argv[3]]
cells = top["cells"]
gates = {name: cell for name, cell in cells.items() if cell["type"] == "sg13g2_slgcp_1"}
by_clock = {cell["connections"]["GCLK"][0]: cell for cell in gates.values()}
fresh = 1 + max(b for net in top["netnames"].values() for b in net["bits"] if isinstance(b, int))
changed = 0
for name, cell in list(cells.items()):
    if cell["type"] not in ("$dff", "$dffe"):
        continue
    clock = cell["connections"]["CLK"][0]
    gate = by_clock.get(clock)
    if gate is None:
        continue
    if gate["connections"]["SCE"] != ["0"]:
        sys.exit(f"{name}: scan enable of its gate is not tied low")
    enable = gate["connections"]["GATE"]
    polarity = cell["parameters"].get("CLK_POLARITY", 1)
    if cell["type"] == "$dffe":
        both = [fresh]; fresh += 1
        cells[f"$gate_and_{name}"] = {"type": "$and", "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
            "port_directions": {"A": "input", "B": "input", "Y": "output"}, "attributes": {},
            "connections": {"A": enable, "B": cell["connections"]["EN"] if cell["parameters"].get("EN_POLARITY", 1) else None, "Y": both}}
        if cell["parameters"].get("EN_POLARITY", 1) != 1:
            sys.exit(f"{name}: low enable")
        enable = both
    cell["type"] = "$dffe"
    cell["parameters"]["EN_POLARITY"] = 1
    cell["connections"]["EN"] = enable
    cell["port_directions"]["EN"] = "input"
    cell["connections"]["CLK"] = gate["connections"]["CLK"]
    changed += 1
for name in gates:
    del cells[name]
json.dump(design, open(sys.argv[2], "w"))
print(f"{changed} flops moved behind {len(gates)} gates")
