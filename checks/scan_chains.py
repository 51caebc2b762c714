import re
import sys

netlist, out = sys.argv[1], sys.argv[2]
with open(netlist) as file:
    text = file.read()

# NETLIST
instance = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
pin = re.compile(r"\.(\w+)\(\s*(\\\S+|[^)\s]+)\s*\)")
cells = {}
loads = {}
for cell, name, pins in instance.findall(text):
    connections = dict(pin.findall(pins))
    cells[name] = (cell, connections)
    for port, net in connections.items():
        loads.setdefault(net, []).append((name, port))
flops = [name for name, (cell, _) in cells.items() if cell.startswith("sg13g2_sdf")]

# TRACING
# Buffers, delay cells and inverters pass the chain on; the next stop is an SCD pin or the scan output.
def stops(net, inverted, end):
    if net == end:
        return [("port", net, inverted)]
    found = []
    for name, port in loads.get(net, []):
        cell, connections = cells[name]
        if cell.startswith("sg13g2_sdf") and port == "SCD":
            found.append(("flop", name, inverted))
        elif re.match(r"sg13g2_(buf|dlygate)", cell) and port == "A":
            found += stops(connections["X"], inverted, end)
        elif cell.startswith("sg13g2_inv_") and port == "A":
            found += stops(connections["Y"], not inverted, end)
    return found

failures = 0
chain_of = {}
plusargs = []
chain = 0
while f"scan_in[{chain}]" in loads:
    end = f"scan_out[{chain}]"
    net = f"scan_in[{chain}]"
    inverted = False
    length = 0
    problem = ""
    while True:
        found = stops(net, inverted, end)
        if len(found) != 1:
            problem = f"{len(found)} next stops after {length} flops"
            break
        kind, name, inverted = found[0]
        if kind == "port":
            break
        if name in chain_of:
            problem = f"{name} met again"
            break
        chain_of[name] = chain
        length += 1
        net = cells[name][1]["Q"]
    print(f"chain {chain}: {length} flops" + (f", broken: {problem}" if problem else ""))
    failures += bool(problem)
    plusargs.append(f"+chain_length_{chain}={length} +chain_inverted_{chain}={int(inverted)}")
    chain += 1

stray = [name for name in flops if name not in chain_of]
print(f"chains: {chain}, scan flops {len(flops)}, on no chain {len(stray)}")
if stray or failures or chain == 0:
    sys.exit(1)
with open(out, "w") as file:
    file.write(f"+chain_count={chain}\n" + "\n".join(plusargs) + "\n")
