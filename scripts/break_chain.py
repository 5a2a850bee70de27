# Netlist copy with one scan chain shortened by a flop

import argparse
import re
import sys

START = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\S+)\s*\(")
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def read_instances(lines):
    # Instances as cell, name, first and last line, and pins
    instances = []
    current = None
    for number, line in enumerate(lines):
        if current is None:
            match = START.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            current = {"cell": match.group(1), "name": match.group(2), "first": number, "text": ""}
        current["text"] += line
        if line.rstrip().endswith(");"):
            current["last"] = number
            current["pins"] = dict(PIN.findall(current["text"]))
            instances.append(current)
            current = None
    return instances


def next_flop(net, by_scan_input, buffers):
    # Follow the net through buffers and inverters to the scan input that it reaches
    queue = [net]
    while queue:
        net = queue.pop(0)
        if net in by_scan_input:
            return by_scan_input[net]
        queue += [item["pins"]["Y"] for item in buffers.get(net, [])]
    return None


def main():
    parser = argparse.ArgumentParser(description="Copy a placed netlist with one flop of a chain bypassed")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--chain", type=int, default=7)
    parser.add_argument("--position", type=int, default=600, help="the bypassed flop, counted from scan_in")
    arguments = parser.parse_args()

    with open(arguments.netlist) as text:
        lines = text.readlines()
    instances = read_instances(lines)
    by_scan_input = {item["pins"]["SI"]: item for item in instances if "SI" in item["pins"]}
    buffers = {}
    for item in instances:
        if re.match(r"(BUF|HB|INV)", item["cell"]) and "A" in item["pins"] and "Y" in item["pins"]:
            buffers.setdefault(item["pins"]["A"], []).append(item)

    # Follow the chain from its input buffer to the flop after the bypassed one
    start = [item for item in instances if item["pins"].get("A") == f"scan_in[{arguments.chain}]"]
    if len(start) != 1:
        print(f"break_chain: FAIL, scan_in[{arguments.chain}] drives {len(start)} cells, not one")
        return 1
    net = start[0]["pins"]["Y"]
    chain = []
    while len(chain) <= arguments.position:
        flop = next_flop(net, by_scan_input, buffers)
        if flop is None:
            break
        chain.append(flop)
        net = flop["pins"]["QN"]
    if len(chain) <= arguments.position:
        print(f"break_chain: FAIL, chain {arguments.chain} ends after {len(chain)} flops")
        return 1
    bypassed = chain[arguments.position - 1]
    target = chain[arguments.position]

    # Connect the next flop's SI to the bypassed flop's SI net
    old = target["pins"]["SI"]
    new = bypassed["pins"]["SI"]
    block = "".join(lines[target["first"]:target["last"] + 1])
    if block.count(f".SI({old})") != 1:
        print(f"break_chain: FAIL, cannot find the SI pin of {target['name']}")
        return 1
    lines[target["first"]:target["last"] + 1] = [block.replace(f".SI({old})", f".SI({new})")]
    with open(arguments.out, "w") as out:
        out.writelines(lines)
    print(f"break_chain: chain {arguments.chain} skips {bypassed['name']} (flop {arguments.position}): "
          f"{target['name']} SI now reads {new}, in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
